Release 1.3: the known risks, the IR drop over every strap, the bumps and the stricter antenna deck
===================================================================================================

These measurements were left open by the release (:doc:`2026-12-23-release-1.3`). They were made on release 1.3's own build folder, the clean-clone build of be1bb6a, from a detached tree at the release commit 8da843d whose ``build`` is a link to that folder. Nothing was rebuilt. ``make -n risks`` was read first and holds no synthesis, layout, extraction or sign-off step, and every new output went to a new folder beside the release's files. The runs used five cores at most.

What was run
------------

.. code-block:: text

   make -n risks RISKS=build/risks-1.3
   taskset -c 0 make risks RISKS=build/risks-1.3 RISK_THREADS=1
   signoff run signoff/nsb_top.straps.toml --only ir -j 2 --out build/signoff/ir_straps
   python3 scripts/risks/supply_sources.py --def build/nsb_top/final.def --output bumps.txt --toml nsb_top.bumps.toml
   signoff run signoff/nsb_top.bumps.toml --only ir -j 2 --out build/signoff/ir_bumps_new
   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc >/tmp/strict.drc
   klayout -b -r /tmp/strict.drc -rd input=build/nsb_top/final.gds -rd topcell=nsb_top \
       -rd report=build/antenna-1.3/nsb_top.strict.lyrdb -rd threads=2
   sed -e 's/^ant_b_ratio = .*/ant_b_ratio = 100.0/; s/^ant_d_ratio = .*/ant_d_ratio = 10.0/' /tmp/strict.drc >/tmp/strict_half.drc
   klayout -b -r /tmp/strict_half.drc -rd input=build/nsb_top/final.gds -rd topcell=nsb_top \
       -rd report=build/antenna-1.3/nsb_top.strict-half-limits.lyrdb -rd threads=2

``nsb_top.straps.toml`` is a copy of the top's configuration without the ``sources.VDD`` and ``sources.VSS`` lines, and ``nsb_top.bumps.toml`` a copy whose sources the generator rewrote from release 1.3's die. ``bumps.txt`` is the generator's list of bumps in a scratch folder. Neither copy is committed. ``/tmp/strict.drc`` is the kit's ``antenna.drc`` changed by the ``sed`` line of the sign-off command's closing notes (section ihp-sg13g2), and ``/tmp/strict_half.drc`` the same deck with the limits of Ant.b and Ant.d halved. Neither deck is committed.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make risks``
     - 3 passed, 0 failed
     - 38 s, the simulator build included
   * - IR drop, top over every TopMetal2 strap
     - ``PASS ir 2 of 2 items passed``
     - 278 s
   * - IR drop, top from the bumps written from release 1.3's die
     - ``PASS ir 2 of 2 items passed``
     - 375 s
   * - stricter antenna deck, top GDS with the four partitions
     - no violation in any of the deck's 31 rules
     - 1,610 s (26 min 50 s), one core busy with two threads allowed, 5.0 GB at most
   * - the same deck with Ant.b and Ant.d at half their limits
     - 10,844 reports over Ant.b on Metal2 to TopMetal2, none over Ant.d
     - 1,769 s

Known risks
-----------

``make risks`` read the top's ``final.odb``, reports, netlists and SPEF of both levels and ran the testbench's ``workload`` with the latency probe on the release commit's RTL. The hand-off notes (:doc:`../doc/handoff`, "Known risks") give every figure beside release 1.0's.

.. code-block:: text

   bus_route: length_um port total 126108.09 Metal2 4514.36 Metal3 43596.93 Metal4 10892.88 Metal5 65798.85 TopMetal1 1305.07
   bus_route: length_um band total 93766.32 Metal2 10923.93 Metal3 25493.12 Metal4 20404.91 Metal5 36099.09 TopMetal1 845.27
   bus_route: length_um hub total 412560.09 Metal2 35753.59 Metal3 87122.82 Metal4 111637.41 Metal5 164759.19 TopMetal1 13287.09
   bus_route: longest_bit 16 total_um 6640.56 port 137.22 band 2826.16 hub 3677.18
   bus_route: hub_register_x_um min 22.56 median 99.84 max 1926.72 west_of_stretch_end 86 of 160
   bus_route: stretch_tracks Metal3 band 1151 bus 562 ...
   bus_route: stretch_tracks Metal5 band 1151 bus 679 ...
   bus_route: stretch_supply Metal5_stripes 20 Metal5_stripe_tracks 58 Metal5_via_pads 2306 Metal5_patches 765 Metal5_via_tracks 401 bus_tracks_past_vias 210 TopMetal1_straps 28
   bus_route: stretch_trunk nets 32 Metal3 192.49 Metal2 115.92 Metal5 6938.06 Metal4 3729.32
   bus_route: stretch_beside_trunk_um 24.12 bits 28 worst_bit 23 2.88
   congestion: 10_routed.congestion gcells 23 overflow 19 bus_nets 17 overflow 14 on_bus_wires 17 overflow 15 worst 2 at 1303.2 1029.6
   congestion: 8_global_route.congestion gcells 40 overflow 22 bus_nets 12 overflow 8 on_bus_wires 24 overflow 17 worst 2 at 1382.4 979.2
   timing: bus_worst_slack_ns 0.285
   timing: lane slack_ns 0.202 ... from u_beam2/second_pass$_DFF_PN0_/Q to u_beam2/g_lane[3].u_lane.out_imag[21]$_DFF_P_/D
   timing: adder_tree slack_ns 0.372 ... to u_beam3/u_combine.sum_real[28]$_DFF_P_/D
   timing: lane_and_adder_slew_ns 0.454 limit_ns 0.8 paths 2152 at u_beam0/load_slew10277/A
   timing: lane_aging slack_with_ns 0.202 slack_without_ns 0.678 aging_ns 0.476 period_pct 7.1
   timing: adder_tree_aging slack_with_ns 0.372 slack_without_ns 0.837 aging_ns 0.465 period_pct 7.0
   LATENCY frame 1 total 11 limit 13
   LATENCY PASS 4 frames

- **Input bus.** The 160 bits take 632.4 mm of wire from the ports to the partitions' pins, 24.0 mm less than in release 1.0. The longest bit, bit 16, is 6.64 mm. 86 hub registers stand west of the band SRAMs' east end, where release 1.0 had 131. The stages to the input register, the hub register, the partition's input register and a lane have +0.897, +3.101, +0.625 and +0.285 ns at the slow corner.
- **Overflow.** 17 tracks of the global route's 22 and 15 of the route stage's 19 are on gcells that a bus wire crosses, at most 2 a gcell, at the band's centre east of the band SRAMs. Release 1.0 had 2 and none.
- **Lanes under aging.** The worst lane path has +0.202 ns and the worst adder-tree path +0.372 ns. The aging derate takes 0.476 ns (7.1% of the period) and 0.465 ns (7.0%). The largest transition on the 2,152 endpoints' worst paths is 0.454 ns, against 0.8 ns.
- **Latency.** 11 clocks from the input register to the FIFO write in all four frames, against 13.

Static IR drop
--------------

The top's drop from the bumps and the partition's are those of the whole sign-off runs of the build (``build/signoff/nsb_top/report.json`` and ``build/signoff/nsb_beam/report.json``), which the ``--release`` runs repeat.

.. list-table::
   :header-rows: 1

   * - figure
     - worst ``VDD``
     - worst ``VSS``
     - run
   * - top, over every TopMetal2 strap
     - 0.170% (2.04 mV)
     - 0.182% (2.19 mV)
     - ``build/signoff/ir_straps``
   * - top, from the bumps of the release runs
     - 0.279% (3.34 mV)
     - 0.284% (3.41 mV)
     - whole run of ``nsb_top``
   * - top, from the bumps written from release 1.3's die
     - 0.279% (3.34 mV)
     - 0.282% (3.38 mV)
     - ``build/signoff/ir_bumps_new``
   * - partition
     - 0.120% (1.44 mV)
     - 0.108% (1.29 mV)
     - whole run of ``nsb_beam``

Both levels added, the top from the bumps of the release runs, give 0.404% against 2.5%, as ``make layout-checks`` reported in the release build.

Bump sources
------------

The top's configuration said that its bumps were written from a die of 2,143.26 um height. Release 1.3's die is 3,224.16 x 2,139.48 um, release 1.2's outline. ``scripts/risks/supply_sources.py`` on release 1.3's ``final.def`` gave 16 x 10 bumps, 80 on each rail, each at most 36.08 um from its strap point, and differed from the committed sources in one row. The eight ``VSS`` bumps at y = 969.74 um (x from 312.08 to 3,112.08 um) now feed the strap at y = 933.66 um, 36.08 um away, in place of the one at 1,009.26 um, 39.52 um away, a move of 75.60 um south for each. The other 152 sources are unchanged. The generator's output replaced the sources in 25d1d09, and the drop with them is in the table above.

Stricter antenna deck
---------------------

The deck counts a protecting diffusion only where the metal up to the layer in hand joins it, so a net that only a higher metal joins to its driver is judged against the limit without protection. On release 1.3's top GDS, which holds the four partitions, it reported no violation in any rule: Ant.a, Ant.c, Ant.b and Ant.e on Metal1 to TopMetal2, Ant.d and Ant.f on Via1 to TopVia2, and Ant.g to Ant.i. The report is ``build/antenna-1.3/nsb_top.strict.lyrdb``.

To see how near the limit the ratios come, and that the deck reports a net above its limit, the same deck ran again with the limits of Ant.b and Ant.d halved, to 100 and 10 (``nsb_top.strict-half-limits.lyrdb``, 1,769 s). It reported gate shapes on every metal from Metal2 up and none on the vias. The partition's shapes are reported once, in its own cell.

.. list-table::
   :header-rows: 1

   * - rule at half its limit
     - gate shapes at the top
     - in the partition
     - largest cumulative ratio
   * - Ant.b, Metal2
     - 4
     - 48
     - 181.4
   * - Ant.b, Metal3
     - 403
     - 60
     - 198.2
   * - Ant.b, Metal4
     - 1,547
     - 877
     - 199.98
   * - Ant.b, Metal5
     - 1,750
     - 877
     - 199.98
   * - Ant.b, TopMetal1 and TopMetal2
     - 1,762
     - 877
     - 199.98
   * - Ant.d, Via1 to TopVia2
     - 0
     - 0
     - under 10

The largest ratio is 199.98 at the top and 199.89 in the partition, against the limit of 200. 107 of the top's gate shapes and 102 of the partition's are at 180 or more. The ratios stop just under 200, so none falls in the band from 200 to 220 that the notes let stand.

What was not run
----------------

- No whole sign-off ran with the new bump sources. Only the IR check ran with them, and the release's own figure from the bumps stays 0.284%.
- The kit's own antenna deck was not run. Sign-off's antenna check passed in the whole runs of both levels (0 nets break an antenna rule).
- The stricter deck ran on the top's GDS only. The partition was judged inside it, and the partition's own GDS was not run alone.
- The latency probe ran on the RTL, not on a netlist. No ATPG was run.
