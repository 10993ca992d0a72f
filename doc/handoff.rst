Hand-off
========

horncastle-nsb is handed to the chip as two hardened levels, the top ``nsb_top`` and the beam partition ``nsb_beam`` that it places four times, each with its layout, views, netlist, parasitics and constraints, and the grade that both were built on. The chip's side of the interface is in :doc:`integration`.

Views
-----

``make handoff`` copies each level's files into ``build/handoff/LEVEL/`` and the grade into ``build/handoff/grade/``, and writes the SHA-256 of every file into ``build/handoff/SHA256SUMS``. Where the routed layout is out of date it runs the flow first, so a release is gathered only after its layout has been built and signed off. ``HANDOFF=FOLDER`` gathers into another folder, and ``make clean`` removes ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``LEVEL/final.gds``
   * - abstract
     - ``LEVEL/LEVEL.lef``
   * - timing under the grade, one file a corner
     - ``LEVEL/LEVEL.CORNER.lib`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist with the scan chains stitched
     - ``LEVEL/final.v``
   * - parasitics, one file a corner
     - ``LEVEL/final.CORNER.spef``
   * - constraints of the functional and shift modes
     - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
   * - pin order
     - ``LEVEL/LEVEL.pins.txt``
   * - supply pins
     - ``LEVEL/LEVEL.supply.txt``
   * - scan chains
     - ``LEVEL/LEVEL.scan_chains.txt``
   * - grade script and the graded Liberty of the cells and SRAMs that it wrote
     - ``grade/grade.py``, ``grade/CORNER/*.lib``

The LEF and Liberty views are written from the routed layout and its extracted parasitics, one corner a session, because a view written with several corners loaded takes the slow delays. The top's session reads the partition's views of the same corner. Both read the functional SDC without its ``set_driving_cell`` lines, which name the slow library. The LEF is written in the slow corner's session and holds the die outline, every port and the supply straps.

The Liberty views carry the grade: ``max_capacitance`` at 80% of the kit's value and ``max_transition`` at most 0.8 ns. Timing with them needs the SDC's derates, 1.134 late and 0.95 early on cells and 5% on nets, so that the aging derate is not lost at the chip. The views already hold these derates in their setup and hold values, but not in their clock-to-output delays, which the chip's derates scale as those of any cell.

The pin order lists every signal pin and every supply strap, edge by edge (N, E, S, W) and in order along each edge, with its layer, its position in um from the west end of a north or south edge or from the south end of an east or west edge, and its width along the edge. A strap that runs across the die is listed at both edges that it reaches. The supply pin file gives every shape of ``VDD`` and ``VSS`` as a rectangle in die coordinates.

The scan chain file has a line ``chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH`` for each chain, followed by its cells from ``scan_in`` to ``scan_out``, each flop as ``flop NAME`` and each lockup latch as ``lockup NAME`` where it stands. A top chain that runs through a partition ends its line with ``partition INSTANCE CHAIN`` and a length of 0, and its cells are those of that chain in the partition's file.

The SDCs source the sign-off helper ``/opt/signoff/sdc.tcl``, which sets the port budgets against the layout's mean clock arrival, so a timing run on another machine needs that file or fixed delays in its place.

Figures
-------

The figures below were taken on the layout of commit 9b03674, which was being reshaped when they were taken. Every figure in a column marked release is filled by the integrator from the runs of the release layout that the last section lists.

Static IR drop
~~~~~~~~~~~~~~

The top is fed from the flip-chip bumps that :doc:`integration` assumes, which its sign-off configuration lists as ``[power] sources``. Without them sign-off feeds each supply over the whole length of every TopMetal2 strap, which is the block's boundary and not the chip's supply, and that figure is given for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - 9b03674
     - release
     - limit
   * - top, fed over every TopMetal2 strap
     - 0.193% (2.31 mV, ``VSS``)
     - to be filled from the release run
     -
   * - top, fed from the bumps
     - 0.274% (3.28 mV, ``VDD``, 2.97 mV on ``VSS``)
     - to be filled from the release run
     - 1.0%
   * - partition, its own run
     - 0.100% (layout of fe9d503)
     - to be filled from the release run
     - 1.5%
   * - both levels added, the top fed from the bumps
     - 0.374%
     - to be filled from the release run
     - 2.5%

The top's figures come from ``signoff run signoff/nsb_top.toml --only ir -j 3``, without and with the ``[power] sources``, and the partition's from its third whole sign-off run, which judged the layout of fe9d503. The worst point from the bumps is an input buffer at the west edge of the band (x = 7.4 um), 93 um from the nearest bump column.

Sign-off counts each partition with the power of its own run under ``build/signoff/nsb_beam``, and with 0 mW when that run is missing or judged another GDS. Both runs above found none, so each was repeated with the partition's 50.471 mW (third whole sign-off run) given per instance. The worst drop did not move in either case, because it lies in the band and not over a partition. In the release run, ``build/signoff/nsb_top/power/instances.tsv`` must show ``u_beam0`` to ``u_beam3`` with their power.

Known risks
~~~~~~~~~~~

``make risks`` measures the three known risks on what the build folder holds and writes each one's figures into ``build/risks/``. It starts no flow step. ``make risk-bus``, ``make risk-timing`` and ``make risk-latency`` run one each. Timing is flat across the hierarchy at the slow corner with the graded Liberty and the committed functional SDC, loaded as the layout checks load it.

.. list-table::
   :header-rows: 1

   * - risk
     - figure
     - 9b03674
     - release
     - limit
   * - input bus
     - wire of all 160 bits, port to partition pins, by layer
     - 661 mm: Metal5 49%, Metal4 24%, Metal3 16%, Metal2 8%, TopMetal1 3%
     - to be filled from the release run
     -
   * -
     - longest bit, port to input register, to hub register, to the four partitions
     - 6.64 mm (bit 31: 0.18, 3.10 and 3.35 mm)
     - to be filled from the release run
     -
   * -
     - hub registers west of the band SRAMs' east end
     - 131 of 160 (median at x = 64 um)
     - to be filled from the release run
     -
   * -
     - Metal5 and Metal3 tracks taken by the bus past the band SRAMs, of 1,448 each
     - 714 and 564
     - to be filled from the release run
     -
   * -
     - supply on Metal5 past the band SRAMs: stripes over the SRAMs, via stacks of the 22 TopMetal1 straps
     - 20 stripes on 58 tracks, 2,908 via pads and 1,076 patches on 500 tracks, which 217 of the bus tracks pass
     - to be filled from the release run
     -
   * -
     - bus wire on the track next to a clock trunk wire past the band SRAMs
     - 69.6 um over 23 bits, at most 27.1 um (bit 65)
     - to be filled from the release run
     -
   * -
     - global-route overflow on gcells that a bus wire crosses, global route and detailed route stages
     - 13 tracks on 33 gcells, at most 2, and 5 tracks on 8 gcells, at most 1
     - to be filled from the release run
     -
   * -
     - worst setup slack, ``s_axis_tdata`` to the lanes
     - +0.187 ns from the partition's input register to a lane register, after +1.334, +3.132 and +0.659 ns in the stages to the input register, the hub register and the partition's input register
     - to be filled from the release run
     - 0
   * - lanes under aging
     - worst setup slack, multipliers and adder tree
     - +0.073 ns (``second_pass`` to a lane product register), +0.144 ns (lane product to accumulator)
     - to be filled from the release run
     - 0
   * -
     - share of the period that the 8% aging derate takes on the worst lane path
     - 0.503 ns, 7.6%
     - to be filled from the release run
     -
   * -
     - largest transition on the worst path of each of the 2,232 lane and adder endpoints
     - 0.507 ns
     - to be filled from the release run
     - 0.8 ns
   * - latency
     - input register to FIFO write, every start of frame of the ``workload`` run
     - 11 clocks
     - to be filled from the release run
     - 13 clocks

The hub registers were planned at the die centre, beside the partitions' pins. The placement left most of them at the west end next to the input registers, so the four partitions' copies of the bus, and not one bus, run past the band SRAMs. The figures of the bus and its slack are for that placement. The worst lane path, at +0.073 ns, is within 1 ps of the partition's worst setup slack in its third whole sign-off run. The latency stages are measured by a probe in the testbench that follows each start of frame through the pipeline of ``u_beam0``.

.. list-table::
   :header-rows: 1

   * - register stage, taking the bin
     - clock edge after the input register
   * - hub register
     - 1
   * - partition input register
     - 2
   * - lane product of pass 0 (elements 0 to 3)
     - 3
   * - lane product of pass 1 (elements 4 to 7)
     - 4
   * - accumulator, both passes summed over the lanes
     - 5
   * - rounding, first output stage
     - 6
   * - partition output register, after two more stages
     - 9
   * - beam packing
     - 10
   * - FIFO write
     - 11

Scan chain flush
~~~~~~~~~~~~~~~~

``make scan-shift`` shifts a pattern through every chain of each level's routed netlist and checks that it leaves ``scan_out`` after exactly the chain's length.

.. list-table::
   :header-rows: 1

   * - level
     - 9b03674
     - release
   * - partition
     - ``SCAN PASS``, 8 chains of 619 to 623 flops (4,980), 4 lockup latches
     - to be filled from the release run
   * - top with the partitions
     - ``SCAN PASS``, 41 chains (27,751 flops, the longest 960), 38 lockup latches in the top's own chains
     - to be filled from the release run

The project gives no fault-coverage figure. No ATPG run has been made on either level, and the chain flush shows only that the chains shift.

Open misses
~~~~~~~~~~~

Every miss stands in ``signoff/pending`` with its figure and cause. At the hand-off of 9b03674 these were open.

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - cause
   * - outline and ``nsb_top:goals:die_area_um2``
     - 7.83 mm2 (3,000.48 x 2,609.46 um, 1.15:1) at 2327972, against under 7 mm2 at about 1.5:1
     - the partition (0.62 mm2 of cells at synthesis) and the solver (0.51 mm2) stay near twice their planned sizes after three rounds of area cuts each
   * - ``layout-clock-rule``
     - 10 narrow clock trunk segments of 0.41 to 2.51 um away from any pin at 2327972 (4 nets in the partition, 6 at the top)
     - the router leaves the trunk rule for a via or a jog
   * - ``nsb_top:levels``, ``nsb_top:lvs``
     - no partition run on the partition's GDS, so the top's LVS could not take the partition as clean (2327972)
     - the rebuild wrote the partition's GDS again after the partition's own run had judged it
   * - ``nsb_top:drc``
     - 10,240 Metal1 pin shapes off the 5 nm grid from (2972.55, 2496.90) in ``u_beam1`` (2327972)
     - the top's DRC read into the unjudged partition; not studied
   * - ``nsb_top:rtl:registers``
     - 677 of 7,828 registers at 9b03674
     - the RTL check reads the CORDIC's unpacked valid pipe in reverse, and the equivalence proof of ``make equiv`` stands in

The flow change of 4873167 widens the narrow trunk segments after detailed routing, so the release run must show ``layout-clock-rule`` closed.

Release run
-----------

The integrator takes every figure again on the release layout, in this order, and fills the release columns above.

#. Build both levels and their views (``make route views``).
#. Write the bumps of the release die into the top's configuration with ``python3 scripts/risks/supply_sources.py --toml signoff/nsb_top.toml``, and commit the change if the die has moved.
#. Run the whole sign-off of the partition and then of the top (``make signoff``). The top's ``ir_drop_pct`` in ``build/signoff/nsb_top/report.json`` is the drop from the bumps, and the partition's is in ``build/signoff/nsb_beam/report.json``. The figure over every strap comes from a copy of the top's configuration without the sources, run with ``--only ir`` and an ``--out`` folder of its own.
#. ``make risks`` gives the risks' figures in ``build/risks/bus_route.txt``, ``congestion.txt``, ``timing.txt`` and ``latency.txt``.
#. ``make scan-shift`` gives the chain flush of both levels.
#. ``make handoff`` gathers the folder, and ``signoff/pending`` gives the misses that are still open.
