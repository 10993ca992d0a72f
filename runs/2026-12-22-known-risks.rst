Known risks, supply and scan flush at the hand-off
==================================================

The three known risks of the release, the top's static IR drop from the chip's supply and the scan chain flush were measured on the routed layout of 9b03674 in the build folder, while that layout was being reshaped. The scripts are written to run unchanged on the release layout, whose figures fill the release columns of the hand-off document (sections Figures and Release run). Every run used at most three cores. The flow's inputs in the working tree had moved on by then, so every ``make`` run was made in an export of 9b03674 with the new scripts, on a folder of links to the build folder's files, and wrote only under ``/var/cache/nsb-handoff``.

Input bus
---------

``make risk-bus`` traces each of the 160 bits from its port through buffers to the input register, on to the hub register and from the hub to the four partitions' pins in the top's ``final.odb``, and sums each net's wires by layer. Past the band SRAMs (x from 80.58 to 953.70 um) it counts the Metal3 and Metal5 tracks that the bus takes, the supply shapes on Metal5 and the bus wire on the track next to a clock trunk wire. ``scripts/risks/congestion.py`` then takes the gcells of both congestion reports that a bus wire crosses.

.. code-block:: text

   bus_route: longest_bit 31 total_um 6635.93 port 181.34 band 3104.25 hub 3350.34
   bus_route: hub_register_x_um min 34.08 median 64.32 max 1723.68 west_of_stretch_end 131 of 160
   bus_route: stretch_tracks Metal5 band 1448 bus 714 port_tracks 107 port_um 13142.03 band_tracks 197 band_um 23178.73 hub_tracks 638 hub_um 116803.65
   bus_route: stretch_supply Metal5_stripes 20 Metal5_stripe_tracks 58 Metal5_via_pads 2908 Metal5_patches 1076 Metal5_via_tracks 500 bus_tracks_past_vias 217 TopMetal1_straps 22
   bus_route: stretch_beside_trunk_um 69.63 bits 23 worst_bit 65 27.08
   congestion: 8_global_route.congestion gcells 47 overflow 22 bus_nets 8 overflow 2 on_bus_wires 33 overflow 13 worst 2 at 1274.4 1332.0

The hub registers were planned beside the partitions' pins at the die centre, but 131 of them sit west of the band SRAMs' east end, most beside the input registers. The four copies that the hub sends to the partitions therefore run past the SRAMs in place of one bus, and they take 638 of the bus's 714 Metal5 tracks there. Slack is not hurt by it (+0.659 ns from the hub to the partitions), but half of the Metal5 tracks past the SRAMs are the bus's. The release layout must be checked for the same placement.

``make risk-timing`` gives +1.334 ns from the port to the input register, +3.132 ns from there to the hub, +0.659 ns from the hub to the partition's input register and +0.187 ns from there to a lane, all at the slow corner with the grade, flat across the hierarchy.

Lanes under aging
-----------------

The worst lane path runs from ``second_pass`` through the operand select and the multiplier into ``g_lane[0].u_lane.out_real[23]`` of ``u_beam1`` at +0.073 ns. The adder tree's worst path, from a lane product into ``u_combine.sum_real[28]``, has +0.144 ns. Timed again with the late cell derate at 1.05, the 5% of variation without the 8% of aging, the lane path gains 0.503 ns, so aging takes 7.6% of the period on it. The largest transition on the worst path of each of the 2,232 lane and adder endpoints is 0.507 ns, against 0.8 ns.

Latency
-------

``make risk-latency`` builds the testbench with ``scripts/risks/latency_probe.sv`` bound into ``nsb_top`` and runs ``workload``. The probe follows every start of frame from the input register to the FIFO write, since no other bin can be taken for it within 512 clocks. All four frames took 11 clocks (limit 13), in the stages that Top-level units (Latency) and Beam partition (Data path and latency) give. The specification's latency table gives the same total with other stages (two clocks of multiply, a clock of adder tree, two of accumulation), which the RTL does not have.

Supply
------

The top was fed from flip-chip bumps at 200 um in a checkerboard, placed by ``scripts/risks/supply_sources.py`` from the DEF's die and TopMetal2 straps and written into ``[power] sources`` of the top's configuration (22c6b8b). The reasons for that supply are in the integration notes (Power). Before that, sign-off fed each supply along every TopMetal2 strap.

.. list-table::
   :header-rows: 1

   * - run
     - ``VDD``
     - ``VSS``
     - ``ir_drop_pct``
   * - ``signoff run signoff/nsb_top.toml --only ir -j 3 --out .../ir_before``, every strap
     - 2.23 mV
     - 2.31 mV
     - 0.193%
   * - the same with the bumps, ``--out .../ir_after``
     - 3.28 mV
     - 2.97 mV
     - 0.274%

With the partition's 0.100% from its own run the levels add to 0.374% against 2.5%. Both runs counted the partitions at 0 mW, since no partition run stood under ``build/signoff``. Repeated from copies of the configuration with ``macro_mw.nsb_beam = 50.471`` (the partition's power in its third whole sign-off run), both gave the same worst drops to 1 uV, because the worst point is an input buffer at the band's west edge, 93 um from the first bump column.

Scan flush
----------

``make scan-shift`` passed at both levels in 110 s on three cores: ``SCAN PASS 8 chains`` in the partition (619 to 623 flops, 4,980 in all) and ``SCAN PASS 41 chains`` at the top (27,751 flops, the longest 960).

Failures seen
-------------

Each check was seen to fail once on a bad input: the latency probe with its limit at 10 clocks (``LATENCY FAIL 4 problems``), the timing script with a transition limit of 0.3 ns (``timing: 6 over their limits``, exit 1), the congestion script on an unparsed wire list, and the bump script on the partition's DEF, which has no TopMetal2 strap.

Not checked
-----------

No figure here is from the release layout. The bus was traced through buffers, inverters and delay cells only, so a bit's band part ends at the first logic cell that it meets. The drop leaves out the bumps, the redistribution layer and the package. No fault coverage was measured, since no ATPG run has been made.
