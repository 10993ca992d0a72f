Runs
====

Each row is a run that decided something. Slacks are at the slow corner with the grade, before the clock tree unless the stage says otherwise. From detailed route on they are on extracted wires with the built tree, hold is the worst of the slow and fast corners, and the overflow is that of the global route ahead of detailed routing. The records beside this file give the reports and the decisions.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - first synthesis
     - ``nsb_beam``
     - synthesis
     -
     -
     -
     -
     -
     - 0.909
     - :doc:`2026-12-22-first-synthesis`
   * - first synthesis
     - ``nsb_top``
     - synthesis
     - -0.78 (estimate)
     -
     -
     -
     -
     - 1.15
     - :doc:`2026-12-22-first-synthesis`
   * - 4630cd4
     - ``nsb_beam``
     - global route
     - +0.087
     - 0
     - not run
     - 0
     - not run
     - 0.82
     - :doc:`2026-12-22-first-placement`
   * - 4630cd4
     - ``nsb_top``
     - global route
     - -0.019
     - -0.019
     - not run
     - 14
     - not run
     -
     - :doc:`2026-12-22-first-placement`
   * - 2be51ea
     - ``nsb_beam``
     - global route
     - +0.087
     - 0
     - not run
     - 0
     - not run
     - 0.82
     - :doc:`2026-12-22-first-placement`
   * - 2be51ea
     - ``nsb_top``
     - global route
     - -0.021
     - -0.023
     - not run
     - 28
     - not run
     -
     - :doc:`2026-12-22-first-placement`
   * - 5929555
     - ``nsb_beam``
     - detailed route, GDS
     - +0.032
     - 0
     - +0.029
     - 113 (67 before the tree)
     - 0
     - 0.760
     - :doc:`2026-12-22-first-route`
   * - 5929555
     - ``nsb_top``
     - detailed route, GDS
     - -0.092
     - -0.716
     - +0.149
     - 276 (824 before the tree)
     - 0
     - 1.13
     - :doc:`2026-12-22-first-route`
   * - even densities and layer shares
     - ``nsb_beam``
     - detailed route, GDS
     - -0.053
     - -0.066
     - +0.055
     - 4 (1 before the tree)
     - 0
     - 0.750
     - :doc:`2026-12-22-first-route`
   * - even densities and layer shares
     - ``nsb_top``
     - detailed route, GDS
     - -0.155
     - -1.450
     - +0.143
     - 14 (28 before the tree)
     - 0
     - 1.09
     - :doc:`2026-12-22-first-route`
   * - repair margin behind the tree
     - ``nsb_beam``
     - detailed route, GDS
     - +0.064
     - 0
     - +0.053
     - 3 (1 before the tree)
     - 0
     - 0.753
     - :doc:`2026-12-22-first-route`
   * - repair margin behind the tree
     - ``nsb_top``
     - detailed route, GDS
     - +0.032
     - 0
     - +0.149
     - 5 (28 before the tree)
     - 0
     - 1.08
     - :doc:`2026-12-22-first-route`
   * - chains turned toward their ports, no wire limit
     - ``nsb_beam``
     - detailed route, GDS
     - -0.027
     - -0.130
     - +0.046
     - 4 (3 before the tree)
     - 0
     - 0.763
     - :doc:`2026-12-22-first-route`
   * - chains turned toward their ports, no wire limit
     - ``nsb_top``
     - detailed route, GDS
     - +0.070
     - 0
     - +0.154
     - 7 (120 before the tree)
     - 0
     - 1.09
     - :doc:`2026-12-22-first-route`
   * - repair on the extracted layout
     - ``nsb_beam``
     - detailed route, GDS
     - +0.031
     - 0
     - +0.102
     - 2 (1 before the tree)
     - 0
     - 0.773
     - :doc:`2026-12-22-first-route`
   * - repair on the extracted layout
     - ``nsb_top``
     - detailed route, GDS
     - -0.062
     - -0.133
     - +0.133
     - 5 (180 before the tree)
     - 0
     - 1.09
     - :doc:`2026-12-22-first-route`
   * - first whole sign-off, layout of a6038d8
     - ``nsb_beam``
     - sign-off (23 passed, 6 failed)
     - -0.037
     - -0.113
     - +0.099
     -
     - 0
     - 0.773
     - :doc:`2026-12-22-first-signoff`
   * - first whole sign-off, layout of a6038d8
     - ``nsb_top``
     - sign-off (5 failed)
     - -0.144
     - -1.986
     -
     -
     - 0
     -
     - :doc:`2026-12-22-first-signoff`
   * - tie cells, trunk rule, corner capacitance
     - ``nsb_beam``
     - detailed route, GDS
     - -0.006
     - -0.006
     - +0.091
     - 10
     - 0
     - 0.771
     - :doc:`2026-12-22-ties-trunks-corner-capacitance`
   * - tie cells, trunk rule, corner capacitance
     - ``nsb_top``
     - detailed route, GDS
     - +0.013
     - 0
     - +0.137
     - 4
     - 0
     - 1.08
     - :doc:`2026-12-22-ties-trunks-corner-capacitance`
   * - extraction as sign-off does it
     - ``nsb_beam``
     - detailed route, GDS
     - -0.043
     - -0.089
     - +0.063
     - 10
     - 0
     - 0.771
     - :doc:`2026-12-22-signoff-extraction`
   * - extraction as sign-off does it
     - ``nsb_top``
     - detailed route, GDS
     - -0.262
     - -7.152
     - +0.138
     - 16
     - 0
     - 1.10
     - :doc:`2026-12-22-signoff-extraction`
   * - second whole sign-off, layout of 3011bdd
     - ``nsb_beam``
     - sign-off (27 passed, 1 failed)
     - -0.040
     - -0.069
     - +0.092
     -
     - 0
     - 0.771
     - :doc:`2026-12-22-second-signoff`
   * - second whole sign-off, layout of 3011bdd
     - ``nsb_top``
     - sign-off (27 passed, 2 failed, 1 open)
     - -0.261
     - -7.15
     - +0.098
     - 16 before detailed route
     - 0
     - 1.10
     - :doc:`2026-12-22-second-signoff`
   * - third whole sign-off, layout of fe9d503
     - ``nsb_beam``
     - sign-off (28 passed, SIGNOFF PASS)
     - +0.074
     - 0
     - +0.073
     - 0
     - 0
     - 0.773
     - :doc:`2026-12-22-third-signoff`
   * - third whole sign-off, layout of fe9d503
     - ``nsb_top``
     - sign-off (29 passed, 1 failed: clocks)
     - +0.141
     - 0
     - +0.100
     - 3 before detailed route
     - 0
     - 1.10
     - :doc:`2026-12-22-third-signoff`
   * - third whole sign-off, layout of 2327972
     - ``nsb_top``
     - sign-off (27 passed, 3 failed: drc, lvs, levels)
     - +0.041
     - 0
     - +0.099
     - 3 before detailed route
     - 0
     - 1.11
     - :doc:`2026-12-22-third-signoff`
   * - area breakdown by unit, synthesis of 9b03674
     - ``nsb_beam``
     - synthesis
     - -1.35
     - 
     - 
     - 
     - 
     - 0.627
     - :doc:`2026-12-22-area-breakdown`
   * - closure trial 1, 1,650.24 um partition, band at 80%
     - ``nsb_top``
     - detailed route
     - +0.001
     - 0
     - +0.140
     - 63
     - 0
     - 
     - :doc:`2026-12-22-closure`
   * - closure trial 2, rotator narrowed (A1)
     - ``nsb_top``
     - detailed route
     - -0.021
     - -0.061
     - +0.142
     - 63
     - 0
     - 
     - :doc:`2026-12-22-closure`
   * - closure trial 3, SRAM halos inside, partitions on the core's edge
     - ``nsb_top``
     - detailed route
     - +0.047
     - 0
     - +0.138
     - 69
     - 0
     - 
     - :doc:`2026-12-22-closure`
   * - closure trial 4, weights of 15 bits (A2), scan_en timed as in shift
     - ``nsb_top``
     - detailed route
     - +0.131
     - 0
     - +0.129
     - 
     - 0
     - 
     - :doc:`2026-12-22-closure`
   * - closure trial 5, forward differences (A3), 1,586.88 um partition
     - ``nsb_beam``
     - detailed route
     - +0.222
     - 0
     - +0.066
     - 1
     - 0
     - 0.684
     - :doc:`2026-12-22-closure`
   * - closure trial 5, forward differences (A3), 1,586.88 um partition
     - ``nsb_top``
     - detailed route
     - +0.116
     - 0
     - +0.132
     - 25
     - 0
     - 1.077
     - :doc:`2026-12-22-closure`
   * - fourth whole sign-off, layout of 2b5d53e
     - ``nsb_beam``
     - sign-off (28 passed, SIGNOFF PASS)
     - +0.271
     - 0
     - +0.066
     - 1 before detailed route
     - 0
     - 0.684
     - :doc:`2026-12-22-closure`
   * - fourth whole sign-off, layout of 2b5d53e
     - ``nsb_top``
     - sign-off (28 passed, OPEN: gatesim, rtl)
     - +0.156
     - 0
     - +0.055
     - 25 before detailed route
     - 0
     - 1.077
     - :doc:`2026-12-22-closure`
   * - trial of the trunk layers (route.tcl of e76cc37) on a copy of the build folder, adopted
     - ``nsb_beam``
     - detailed route
     - +0.285
     - 0
     - +0.061
     - 3
     - 0
     - 0.683
     - :doc:`2026-12-23-release-1.0`
   * - trial of the trunk layers (route.tcl of e76cc37) on a copy of the build folder, adopted
     - ``nsb_top``
     - detailed route
     - +0.323
     - 0
     - +0.123
     - 13
     - 0
     - 1.069
     - :doc:`2026-12-23-release-1.0`
   * - release 1.0, layout of 6f05408 (clock trunks on Metal4 and Metal5), clean clone
     - ``nsb_beam``
     - sign-off (27 passed, SIGNOFF PASS; with ``--release`` 28 passed, PASS)
     - +0.307
     - 0
     - +0.061
     - 3 before detailed route
     - 0
     - 0.683
     - :doc:`2026-12-23-release-1.0`
   * - release 1.0, layout of 6f05408 (clock trunks on Metal4 and Metal5), clean clone
     - ``nsb_top``
     - sign-off (28 passed, OPEN: rtl; with ``--release`` 29 passed, FAIL: rtl)
     - +0.323
     - 0
     - +0.062
     - 13 before detailed route
     - 0
     - 1.069
     - :doc:`2026-12-23-release-1.0`
   * - release 1.1 candidate, packed CORDIC pipe (c4f83a5), clean clone
     - ``nsb_top``
     - sign-off (30 passed, PASS); ``make layout-checks`` 5 of 7: flat skew 0.931 ns, flat hold -0.095 ns
     - +0.163
     - 0
     - +0.062
     -
     - 0
     - 1.057
     - :doc:`2026-12-23-release-1.1`
   * - release 1.1, layout of 31ad128 (partitions' clock pins delayed), clean clone
     - ``nsb_beam``
     - sign-off (28 passed, PASS; with ``--release`` 29 passed, PASS)
     - +0.307
     - 0
     - +0.061
     -
     - 0
     - 0.683
     - :doc:`2026-12-23-release-1.1`
   * - release 1.1, layout of 31ad128, clean clone
     - ``nsb_top``
     - sign-off (29 passed, OPEN: gatesim; with ``--release`` 30 passed, FAIL: gatesim)
     - +0.263
     - 0
     - +0.068
     -
     - 0
     - 1.062
     - :doc:`2026-12-23-release-1.1`
   * - ECO trial, stage before fa3221b on release 1.1's first top, working build
     - ``nsb_top_eco1``
     - sign-off (29 passed, FAIL: clocks, electrical, record)
     -
     - 0
     -
     -
     - 0
     -
     - :doc:`2026-12-23-release-1.2-trials`
   * - ECO trial, stage of 7fcdffc on release 1.1's top, working build
     - ``nsb_top_eco1``
     - ``make eco-checks`` passed; whole sign-off not run
     - +0.202
     - 0
     - +0.131
     -
     -
     -
     - :doc:`2026-12-23-release-1.2-trials`
   * - ECO trial, b0cb133, clean clone
     - ``nsb_top_eco1``
     - sign-off (30 passed, OPEN: gatesim); ``eco-checks`` flat skew 0.726 ns FAIL
     -
     - 0
     -
     -
     - 0
     -
     - :doc:`2026-12-23-release-1.2-trials`
   * - release 1.2, build of a049ccc, released as d499de9, clean clone
     - ``nsb_beam``
     - sign-off (28 passed, PASS; with ``--release`` 29 passed, PASS)
     - +0.307
     - 0
     - +0.061
     -
     - 0
     - 0.683
     - :doc:`2026-12-23-release-1.2`
   * - release 1.2, the ECO's start (release 1.1's top), clean clone
     - ``nsb_top``
     - sign-off (29 passed, OPEN: gatesim; with ``--release`` 30 passed, FAIL: gatesim)
     - +0.263
     - 0
     - +0.068
     -
     - 0
     - 1.062
     - :doc:`2026-12-23-release-1.2`
   * - release 1.2, the ECO's top, clean clone
     - ``nsb_top_eco1``
     - sign-off (31 passed, PASS; with ``--release`` 32 passed, PASS)
     - +0.204
     - 0
     - +0.068
     -
     - 0
     - 1.063
     - :doc:`2026-12-23-release-1.2`
   * - release 1.3 trial, 2104cb4, clean clone (die one row taller than release 1.2's, top's pins moved)
     - ``nsb_beam``
     - sign-off (28 passed, PASS)
     - +0.202
     - 0
     - +0.061
     - 0
     - 0
     - 0.694
     - :doc:`2026-12-23-release-1.3`
   * - release 1.3 trial, 2104cb4, clean clone (die one row taller than release 1.2's, top's pins moved)
     - ``nsb_top``
     - sign-off (30 passed, PASS); not released, outline and pins not release 1.2's
     - +0.138
     - 0
     - +0.016
     - 19
     - 0
     - 1.092
     - :doc:`2026-12-23-release-1.3`
   * - release 1.3, build of be1bb6a, released as 8da843d, clean clone
     - ``nsb_beam``
     - sign-off (28 passed, PASS; with ``--release`` 29 passed, PASS)
     - +0.202
     - 0
     - +0.061
     - 0
     - 0
     - 0.694
     - :doc:`2026-12-23-release-1.3`
   * - release 1.3, build of be1bb6a, released as 8da843d, clean clone
     - ``nsb_top``
     - sign-off (30 passed, PASS; with ``--release`` 31 passed, PASS)
     - +0.135
     - 0
     - +0.064
     - 20
     - 0
     - 1.100
     - :doc:`2026-12-23-release-1.3`
   * - release 1.3 measurements on the release build (8da843d), nothing rebuilt
     - ``nsb_top``
     - ``make risks`` (3 passed), IR drop over every strap and from the bumps of release 1.3's die, stricter antenna deck (no violation)
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-24-release-1.3-measurements`
   * - release 1.4 trial, working build, ECO with 15 spares (first choice of flop)
     - ``nsb_top_eco2``
     - sign-off (29 passed; lvs and levels need the partition's run, record needs --record); an earlier layout failed ``electrical`` on 9 slew pins and a fanout of 9
     - +0.156
     - 0
     - +0.064
     -
     - 0
     - 1.100
     - :doc:`2026-12-24-release-1.4`
   * - release 1.4, clean clone of c4d72d9, released as 792651e
     - ``nsb_beam``
     - sign-off (28 passed, PASS; with ``--release`` 29 passed, PASS)
     - +0.202
     - 0
     - +0.061
     - 0
     - 0
     - 0.694
     - :doc:`2026-12-24-release-1.4`
   * - release 1.4, clean clone of c4d72d9, released as 792651e
     - ``nsb_top``
     - sign-off (30 passed, PASS; with ``--release`` 31 passed, PASS)
     - +0.135
     - 0
     - +0.064
     - 20
     - 0
     - 1.100
     - :doc:`2026-12-24-release-1.4`
   * - release 1.4, the same clone at b4d3b96, released as 792651e
     - ``nsb_top_eco2``
     - metal-only ECO and sign-off (31 passed, PASS; with ``--release`` 32 passed, PASS)
     - +0.155
     - 0
     - +0.064
     -
     - 0
     - 1.100
     - :doc:`2026-12-24-release-1.4`
   * - release 1.4 power breakdown on the release build (792651e), nothing rebuilt
     - ``nsb_beam``, ``nsb_top_eco2``
     - power by unit, class of cell and gating candidate from the ``--release`` runs (47.74 and 267.74 mW)
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-24-release-1.4-power`
   * - release 1.4 ECO with the clock rule check's spacing, dev build of d75d062
     - ``nsb_top_eco2``
     - metal-only ECO, 1 trunk piece with signal wire at 0.216 um before the keep-outs, 0 after
     - +0.155
     - 0
     - +0.064
     -
     - 0
     - 1.100
     - :doc:`2026-12-24-release-1.4.1`
   * - release 1.4.1, clean clone at d75d062, released as 2d2027d
     - ``nsb_beam``, ``nsb_top``, ``nsb_top_eco2``
     - sign-off (28, 30 and 31 passed, PASS; with ``--release`` 29, 31 and 32 passed, PASS)
     - +0.155
     - 0
     - +0.064
     -
     - 0
     - 1.100
     - :doc:`2026-12-24-release-1.4.1`
   * - release 1.5 trials, partition gates on the working build (p1_beam)
     - ``nsb_beam``
     - routed, ``--only power,slack``: 41.644 mW
     - +0.120
     - 0
     - +0.061
     - 0
     - 0
     - 0.709
     - :doc:`2026-12-24-release-1.5-trials`
   * - release 1.5 trials, top with the repair at 0.15 ns and downsizing
     - ``nsb_top``
     - routed, ``--only slack,electrical``: ``port_buffers`` failed
     - +0.102
     - 0
     - +0.062
     -
     - 0
     -
     - :doc:`2026-12-24-release-1.5-trials`
   * - release 1.5 candidate, clean clone of abf012c
     - ``nsb_beam``, ``nsb_top``
     - sign-off: partition PASS (29 passed, with ``--release`` 30); top FAIL (28 passed, ``gatesim`` and ``parasitics`` failed); 41.64 and 218.75 mW
     - +0.163
     - 0
     - +0.055
     - 16
     - 0
     - 1.093
     - :doc:`2026-12-24-release-1.5`
   * - release 1.6 trial, the restoring reduction in the partition
     - ``nsb_beam``, ``nsb_top``
     - final; partition placed at 79.9%, 41.64 mW
     - -0.790 (top), +0.212 (partition)
     -
     - +0.060
     -
     - 0
     - 0.905 (partition at synthesis)
     - :doc:`2026-12-25-release-1.6`
   * - release 1.6 trial, the top's tree without 1x buffers
     - ``nsb_top``
     - final
     - -0.083
     - -0.455
     - +0.114
     -
     - 0
     -
     - :doc:`2026-12-25-release-1.6`
   * - release 1.6 trial, registered operands of the loading bound
     - ``nsb_top``
     - final
     - -0.210
     - -4.395
     - +0.130
     -
     - 0
     -
     - :doc:`2026-12-25-release-1.6`
   * - release 1.6 trial, skew bound 0.3 ns at the top
     - ``nsb_top``
     - final
     - -0.559
     - -39.101
     - +0.137
     -
     - 0
     -
     - :doc:`2026-12-25-release-1.6`
   * - release 1.6 trial, shared exponent, band of 128 rows
     - ``nsb_beam``, ``nsb_top``
     - final; the top placed at 85.0% of the band
     - -0.134 (top), +0.203 (partition)
     - -0.918
     - +0.058
     -
     - 0
     - 0.824 (partition at synthesis)
     - :doc:`2026-12-25-release-1.6`
   * - release 1.6 trial, band of 130 rows
     - ``nsb_beam``, ``nsb_top``
     - final; layout checks 6 passed, ir-drop not judged
     - +0.168 (top), +0.203 (partition)
     - 0
     - +0.058
     -
     - 0
     -
     - :doc:`2026-12-25-release-1.6`
   * - release 1.6 candidate, clean clone of 69173fd
     - ``nsb_beam``, ``nsb_top``
     - sign-off: partition PASS (29 passed, with ``--release`` 30); top OPEN (29 passed, ``gatesim`` open); 41.27 and 218.58 mW
     - +0.169
     - 0
     - +0.083
     -
     - 0
     - 1.127 (top), 0.743 (partition)
     - :doc:`2026-12-25-release-1.6`
   * - release 1.6 trial, 61455af, the partition's gates open during reset
     - ``nsb_beam``, ``nsb_top``
     - final; top ``gatesim`` 24 of 24 (``--only``); flat hold failed, -0.023 ns on the input bus
     - +0.160 (top), +0.180 (partition)
     - 0
     - +0.048
     -
     - 0
     - 0.744 (partition)
     - :doc:`2026-12-25-release-1.6-second-candidate`
   * - release 1.6 trial, da51532, the top's input ports against the flat budget
     - ``nsb_top``
     - final; flat hold +0.084 ns; clock trunk check failed on one narrow piece
     - +0.152
     - 0
     - +0.124
     -
     - 0
     -
     - :doc:`2026-12-25-release-1.6-second-candidate`
   * - release 1.6 trial, the partition's inputs 0.03 ns earlier
     - ``nsb_beam``, ``nsb_top``
     - final; not kept
     - -0.675 (top), +0.183 (partition)
     - -34.492 (top)
     - +0.069 (partition)
     -
     - 0
     -
     - :doc:`2026-12-25-release-1.6-second-candidate`
   * - release 1.6 second candidate, clean clone of 4e04414
     - ``nsb_beam``, ``nsb_top``
     - sign-off: partition PASS (29 passed), top PASS (30 passed); the project's checks passed; 41.70 and 220.49 mW
     - +0.154
     - 0
     - +0.040
     -
     - 0
     - 1.128 (top), 0.744 (partition)
     - :doc:`2026-12-25-release-1.6-second-candidate`
   * - release 1.6 second candidate, clean clone of 6f87eaa
     - ``nsb_beam``, ``nsb_top``
     - sign-off: partition PASS (29 passed), top PASS (30 passed); the four-state reset check failed on ``gate_shut_fit``
     - +0.154
     - 0
     - +0.040
     -
     - 0
     - 1.128 (top), 0.744 (partition)
     - :doc:`2026-12-25-release-1.6-second-candidate`
   * - release 1.6 second candidate, clean clone of c5b49db
     - ``nsb_beam``, ``nsb_top``
     - sign-off: partition PASS (29 passed), top PASS (30 passed); the project's checks passed; 41.70 and 220.49 mW
     - +0.154
     - 0
     - +0.040
     -
     - 0
     - 1.128 (top), 0.744 (partition)
     - :doc:`2026-12-25-release-1.6-second-candidate`
   * - release 1.7, 274a391 with the band at 130 rows
     - ``nsb_top``
     - final; not kept, the band's rows 88.0% full
     - -0.227
     - -5.174
     - +0.147
     -
     -
     - 1.158 (top)
     - :doc:`2026-12-25-release-1.7-small-gains`
   * - release 1.7, 720802b, the band at 135 rows
     - ``nsb_beam``, ``nsb_top``
     - final; partition power 42.06 mW over the goal
     - +0.068 (top), +0.089 (partition)
     - 0
     - +0.113 (top), +0.070 (partition)
     -
     -
     - 1.172 (top), 0.766 (partition)
     - :doc:`2026-12-25-release-1.7-small-gains`
   * - release 1.7, clean clone of 97135b1
     - ``nsb_beam``, ``nsb_top``
     - sign-off: partition PASS (29 passed), top PASS (30 passed), 41.85 and 222.38 mW; flat skew 0.719 ns failed ``layout-checks``
     - +0.090 (top), +0.054 (partition)
     - 0
     - +0.110 (top), +0.060 (partition)
     -
     - 0
     - 1.178 (top), 0.776 (partition)
     - :doc:`2026-12-25-release-1.7-small-gains`
   * - release 1.7 candidate, clean clone of 6de4bd3
     - ``nsb_beam``, ``nsb_top``
     - sign-off: partition PASS (29 passed), top PASS (30 passed), 41.85 and 222.17 mW; the project's checks passed (flat skew 0.521 ns)
     - +0.062 (top), +0.054 (partition)
     - 0
     - +0.112 (top), +0.060 (partition)
     -
     - 0
     - 1.171 (top), 0.776 (partition)
     - :doc:`2026-12-25-release-1.7-small-gains`
