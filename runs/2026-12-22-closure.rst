Closure on the 1.5:1 outline
============================

The die of 2327972 was 3,000.48 x 2,609.46 um, 7.83 mm2 at 1.15:1, against the specification's outline of under 7 mm2 at about 1.5:1. The partition had kept the first plan's width and grown in height, so the aspect ratio had never been tried. Five trial layouts were taken through detailed routing in a folder of their own, each with the flow of the commit named, and the fifth became the layout of the whole runs below.

Trials
------

The first trial widened the partition to 1,650.24 um and planned the band at 80% of its rows. That gave 1.49:1 but no area, since the partition's rows and the band's follow from their cell counts whatever their shape, and the denser band took only 0.26 mm2 off. The area breakdown (:doc:`2026-12-22-area-breakdown`) then set the RTL changes A1 to A3 of the review table, which narrowed the partition's rotators, weights and forward differences and took its synthesized cells from 621,779 to 547,873 um2.

Three floorplan changes followed from reading the outline itself. Every SRAM had counted a 10 um halo on all four sides in the rows' sizing, although each stands on the edge of its rows, so the halo on its outer side held no rows at all. The SRAMs now stand on the core's edge and count their halo on the inner side only. The partition's core margin above and below went from two rows to one, and the partitions now stand on the edges of the top's core, which the site and row grid puts 5.28 um and 7.56 um inside the die. A first try at a common gap of 6.72 um stopped at macro placement, because the grid had moved the core's edge to 7.56 um (``MPL-0034 Cannot place u_beam2 ... outside of the core``).

The top's route stage read -0.78 ns in the fourth trial, on paths from ``scan_en`` to the egress registers on ``clk_link``. The flow's repair leaves ``scan_en`` free so that shift paths get hold repair, and so timed it at the functional period and at the crossings' bound of 6.666 ns, while sign-off holds it low in the functional mode and times it at 40 ns in the shift mode. The flow now times it over six core clocks (767d7e6), and the top's final setup rose from +0.047 to +0.131 ns on the same outline. The last trial narrowed the partition to 1,586.88 um, because the smaller partitions had taken the die to 1.60:1.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - die (um)
     - area (mm2)
     - ratio
     - setup, partition / top (ns)
     - top overflow at global route
   * - 1
     - partition 1,650.24 um wide, band at 80%, RTL of 9b03674
     - 3,360.48 x 2,254.14
     - 7.57
     - 1.49
     - +0.108 / +0.001
     - 63
   * - 2
     - rotator narrowed (A1), trunk widening
     - 3,360.48 x 2,170.98
     - 7.30
     - 1.55
     - +0.110 / -0.021
     - 63
   * - 3
     - SRAM halos on the inner side, partitions on the core's edge
     - 3,350.88 x 2,147.04
     - 7.19
     - 1.56
     - +0.150 / +0.047
     - 69
   * - 4
     - weights of 15 bits (A2), one-row core margin, ``scan_en`` timed as in the shift mode
     - 3,350.88 x 2,094.12
     - 7.02
     - 1.60
     - +0.134 / +0.131
     - not kept
   * - 5
     - three fraction bits in the forward differences (A3), partition 1,586.88 um wide
     - 3,224.16 x 2,143.26
     - 6.91
     - 1.50
     - +0.222 / +0.116
     - 25

Setup is the flow's final timing on extracted wires at the slow corner. Every trial routed with no router violation and no unrouted net. The first trial's top was also judged by sign-off's slack, clocks and electrical checks alone, which gave setup +0.103 ns and hold +0.101 ns. The band's measured utilization at placement was 78.5% in the first trial.

The fifth trial's top first left two narrow pieces of clock trunk on Metal4 along the die's edge, 9.9 um from ``clk_core``'s port and 24.6 um from ``clk_link``'s, which the trunk widening had skipped because they touched a pin. It now widens a piece on a pin too when it is longer than the one-row taper that the trunk-rule check counts apart (57ce5cf). The partition's layout came out the same byte for byte, and the top's setup and hold stayed as they were.

Fourth whole sign-off runs
--------------------------

Both levels were judged by whole runs with ``--record`` on commit 2b5d53e, the partition first and the top on the same partition GDS and views, with the layout of the fifth trial (the partition's DEF and GDS byte for byte those of trial 5, the top's rerouted with the trunk widening of 57ce5cf). The partition signs off. The top meets every limit and ends OPEN on two items of the pending list, both faults of the sign-off command, with the project's own checks standing in.

.. code-block:: text

   nsb_beam, 26 minutes with 8 cores
   PASS  slack        42 of 42 items passed, 119 s
   PASS  lvs          11 of 11 items passed, 404 s
   PASS  drc          3 of 3 items passed, 1227 s
   SIGNOFF PASS nsb_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

   nsb_top, 14 minutes with 12 cores
   OPEN  gatesim      12 of 24 items passed, 351 s
           fail final/test=workload: fails from seed3: BENCH FAIL beam beat 0 differs from the model
   OPEN  rtl          5 of 6 items passed, 658 s
           fail registers: 677 of 7828 registers' next states differ from the RTL: u_solver.back_im[0], ...
   PASS  lvs          11 of 11 items passed, 768 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN nsb_top (not signed off): 28 passed; open: gatesim, rtl; not applicable: frozen, rebuilt, faults, record

The worst three setup paths at the slow corner and hold paths at the fast corner, in the functional mode:

.. code-block:: text

   nsb_beam setup  +0.271 ns  bin_valid (input port) -> input_data[45]
                   +0.280 ns  bin_valid (input port) -> input_data[133]
                   +0.281 ns  bin_valid (input port) -> input_data[46]
   nsb_beam hold   +0.066 ns  u_combine.stage_data[3][23] -> u_combine.stage_valid[2]
                   +0.072 ns  u_pilot_store.u_pilot.rdata[1] -> u_pilot_store.u_pilot.rdata[4]
                   +0.074 ns  u_combine.stage_data[3][22] -> u_combine.stage_data[3][9]
   nsb_top setup   +0.156 ns  u_solver.operand_a_im[13] -> u_solver.partial_high[3][26]
                   +0.159 ns  u_solver.operand_a_im[13] -> u_solver.partial_high[3][24]
                   +0.160 ns  u_solver.operand_a_im[12] -> u_solver.partial_low[1][27]
   nsb_top hold    +0.055 ns  scan_in[36] (input port) -> u_solver.product_im[34]
                   +0.094 ns  u_solver.u_cordic.y[7][1] -> u_solver.u_cordic.y[7][0]
                   +0.096 ns  u_solver.u_cordic.y[7][1] -> u_solver.u_cordic.y[8][1]

The partition's GDS is written by the writer of cdb304f, which puts the kit's one off-grid Metal1 pin box of ``RM_IHPSG13_1P_BLDRV`` on the grid. Both runs treat the kit's SRAMs as black boxes, and the top's run took the signed-off partition as one, so neither DRC read into the SRAMs. A run of the top's DRC alone on a copy of the layout of 9b03674, which read into the unjudged partition copies, found 10,240 off-grid markers with the kit's box and none with the box on the grid (3,024 and 3,529 s with 3 cores).

The top's gate-level check had passed on the layout of 2327972. On this layout every run from random start 3 of the final netlist fails. Sign-off takes the partition from its RTL at the top, seeds every variable from a hash of its name, and gives the netlist's own flops, but not the partition's RTL, a power-on event. From start 3 the three registers of the core reset synchronizer all power up at 0, so the partitions' reset is low from the first instant and never has an edge, and flops behind a clock gate that starts closed keep their random values: ``phase_valid`` of ``u_beam3`` holds 0x28 and blocks its weight generator, so beam 3 reads 0 in the first beat of frame 2. The synthesized netlist fails the same way on other starts of ``init_random`` (7, 11, 15, 16, 21 and 22 of 24), so the layout is not its cause. In a trial with the partition's routed netlist as its simulation model, all 24 runs passed, but sign-off then uses that model in the bench, mutant and coverage checks too, which CI runs before any layout exists, so the model was taken out again and the item stands on the pending list. The cells' reset is level-sensitive, so the silicon clears these flops.

.. list-table::
   :header-rows: 1

   * - figure
     - third runs (2327972)
     - fourth runs (2b5d53e)
   * - die
     - 3,000.48 x 2,609.46 um, 7.83 mm2, 1.15:1
     - 3,224.16 x 2,143.26 um, 6.91 mm2, 1.50:1
   * - partition cells at synthesis
     - 42,944
     - 36,592
   * - setup, partition and top
     - +0.074 and +0.041 ns
     - +0.271 and +0.156 ns
   * - hold, partition and top
     - +0.073 and +0.099 ns
     - +0.066 and +0.055 ns
   * - power, partition and top with the partitions
     - 50.5 and 278.9 mW (first top run)
     - 48.2 and 269.3 mW
   * - IR drop, partition and top
     - 0.100% and 0.193% over every strap
     - 0.102% and 0.333% from the bumps (0.224% over every strap)
   * - mutants caught, partition and top
     - 93% and not recorded
     - 100% (30 of 30) and 93% (28 of 30, 18 of 20 in control logic)
   * - clock trunk segments off the rule
     - 10
     - 0
   * - verdicts
     - PASS and FAIL (drc, lvs, levels)
     - PASS and OPEN (gatesim, rtl)

``make layout-checks`` passes all seven checks on this layout, ``make checks`` passes the chain flush, the four-state reset check and the null check of both netlists, ``make equiv`` proves both final netlists equal to the RTL, and ``make risks`` passes its three measurements (:doc:`../doc/handoff`). A clean clone of 2b5d53e ran CI to ``11 passed, 0 failed``.

The top's configuration runs the kit's main rules alone, since the extra rules had run out of memory after 90 minutes on the whole die when they read into the partitions. With the partitions signed off and taken as black boxes, the extra rules were run once more on this layout, from a copy of the configuration with ``extra_rules = true`` and ``--only drc -j 8``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2331 s
           note: black boxes, not checked inside: nsb_beam (passed in build/signoff/nsb_beam/report.json)
           note: density was not checked

The committed configuration still runs the main rules alone, so that the top's whole run stays within CI's and a session's time.

Not run
-------

Each level was also run with ``--release`` on the same commit and layout, with an ``--out`` folder of its own and without ``--record``. The partition gave ``SIGNOFF PASS nsb_beam: 29 passed``. The top gave ``SIGNOFF FAIL nsb_top (not signed off): 29 passed; failed: gatesim, rtl``, because the release bars fail an open item. Release 1.0 was not built from a clean checkout. The top's mutant check still has four survivors (:doc:`../doc/testbench`). Two are steps whose results nothing reads, and one keeps a memory's read enable high during writes, which sign-off sets aside in the partition but not at the top. For the fourth, a busy flag without its reset, every run starts from a state in which the flag is set. None was shown to be equivalent.
