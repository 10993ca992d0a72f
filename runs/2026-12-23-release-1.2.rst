Release 1.2: the weight hold as a functional ECO
================================================

Release 1.2 adds the weight hold (:doc:`../doc/interface`, "Weight hold (release 1.2)") to release 1.1's routed top by the ECO stage of :doc:`../doc/eco`, and hands off the ECO's top, ``nsb_top_eco1``, as the top view. The partition is release 1.1's. Release 1.2 is commit **d499de9**.

How it was built
----------------

1. A clean clone of a049ccc, with ``build`` a link to an empty folder, ran ``make signoff`` (the sign-off command 1.6d, ``SIGNOFF_FLAGS=--record``, 8 jobs a level) beside the locked limits, so that sign-off's ``lock`` check was judged. It built both levels from the grade to routed GDS and views, ran the whole sign-off of ``nsb_beam`` and ``nsb_top``, applied the ECO to the routed top with the top's sign-off parasitics, ran the whole sign-off of ``nsb_top_eco1``, and then ``make checks layout-checks eco-checks``. It took 100 minutes and ended with exit 0.
2. The clone was moved forward to 75bf133 and then to d499de9. Both times ``make -n route views eco`` printed "Nothing to be done" for all three targets, so the build is that of the release commit. The commits between a049ccc and d499de9 add the ECO's picture and path report, the hand-off change list from the two DEFs, the wording of two pending rows and the recorded figures of ``nsb_top_eco1``.
3. At 75bf133, each level ran with ``--release`` and an ``--out`` folder of its own, and ``make eco-paths``, ``make eco-picture``, ``make handoff``, ``make handoff-check``, ``make risks`` and ``make equiv`` ran on the same build. At d499de9, the three ``--release`` runs were made again, each with a new ``--out`` folder. ``make handoff``, which then wrote the change list from the two DEFs, ``make eco-picture`` and ``make eco-mutants`` ran there too. Both sets of ``--release`` runs gave the same verdicts (below).

The partition's DEF, GDS, netlist, LEF and Liberty views are byte-equal to release 1.1's (clean clone of 31ad128), and its SPEF files differ only in the date line. The top's DEF, GDS and netlist are byte-equal to release 1.1's, so the ECO started from release 1.1's routed top. The ECO's DEF, GDS and netlist are byte-equal to those of the working build of 7fcdffc, which :doc:`2026-12-23-release-1.2-trials` describes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record`` (a049ccc)
     - run with ``--release`` (d499de9)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top`` (release 1.1's top, the ECO's start)
     - ``SIGNOFF OPEN``, 29 passed, open: ``gatesim``
     - ``SIGNOFF FAIL``, 30 passed, failed: ``gatesim``
   * - ``nsb_top_eco1``, the top of release 1.2
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 32 passed

The ``--release`` runs at 75bf133 gave ``SIGNOFF PASS nsb_beam: 29 passed``, ``SIGNOFF FAIL nsb_top (not signed off): 30 passed; failed: gatesim`` and ``SIGNOFF PASS nsb_top_eco1: 32 passed``.

``nsb_top``'s open item is the gate-level check's fault that release 1.1 records: from random start 3 its final netlist fails all 12 runs (beam 3 reads 0 in the first beat of frame 2). The sign-off command of this session, 1.6d, asked for its tool rows to be tried again. On release 1.1's netlist it gives the same 12 failures. A probe on that netlist, built from sign-off's own flattened netlist with two display statements, showed the core reset synchronizer at 0 from power-on and the partitions' reset rising at 123 ns with no falling edge before it. From start 1 the same reset falls at 17 ns. The row stays in ``signoff/pending``.

``nsb_top_eco1`` passes all 24 gate-level runs, from starts 1 to 3 and all ones. A random start's values follow the netlist's names, and the ECO's netlist has other names. That is the likely reason why start 3 passes there, but no probe was run on the ECO's netlist. The fault of the check stands, and its pending row for the ECO level is kept, unused.

The whole run of ``nsb_top_eco1``, in excerpt: the verdict lines, with the text of the items shown beside some of them.

.. code-block:: text

   PASS  equiv        6 of 6 items passed      7833 of 7833 registers' next states proved equal to the synthesised netlist
   PASS  frozen       5 of 5 items passed      pins, pin_order, outline, placement: 0 changes; 0 except names that match no change
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed      the kit's main rules; nsb_beam a black box, passed in its own run
   PASS  lvs          11 of 11 items passed
   PASS  goals        9 of 9 items passed      cells_added 134 (at most 176), cells_removed 32 (at most 32),
                                               cells_resized 0, cells_moved 0, nets_rerouted 622 (at most 800)
   SIGNOFF PASS nsb_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The goals are derived in :doc:`../doc/eco`. The frozen check counts 134 added cells where the change list below lists 136 cells other than filler. The two-cell difference was not looked into.

Before and after
----------------

Sign-off's figures of the whole runs. "Before" is release 1.1's top, the ECO's start, judged with release 1.1's RTL and testbench. "After" is the ECO's top, judged with the patched RTL and testbench. Cell counts at synthesis are those of each level's ``files.synth``: the start's synthesis netlist, and the patched RTL synthesized again.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``nsb_top``)
     - after (``nsb_top_eco1``)
   * - setup slack, slow corner, func
     - +0.263 ns
     - +0.204 ns
   * - hold slack, fast corner
     - +0.068 ns
     - +0.068 ns
   * - setup slack, slow corner, shift
     - +4.282 ns
     - +4.282 ns
   * - placed cells
     - 67,918
     - 68,022
   * - registers
     - 7,831
     - 7,833
   * - cells at synthesis
     - 54,405
     - 54,938
   * - cell area
     - 1,062,164 um2
     - 1,063,267 um2
   * - wire
     - 4,809.6 mm
     - 4,834.0 mm
   * - wire on Metal2, Metal3, Metal4, Metal5, TopMetal1
     - 804.9, 1,309.6, 1,252.9, 1,379.3, 63.0 mm
     - 806.6, 1,318.9, 1,256.2, 1,389.1, 63.2 mm
   * - vias
     - 560,402
     - 562,465
   * - DRC (main rules) and router violations
     - 0 and 0
     - 0 and 0
   * - power, typical corner, with the four partitions
     - 267.6 mW
     - 266.8 mW
   * - IR drop from the bumps
     - 0.305%
     - 0.304%
   * - clock transition at register pins, typical
     - 113 ps
     - 119 ps

The power figures come from each level's own ``workload`` run. The patched bench's run holds the weights for part of it, so the two are not the same activity.

The project's checks on the ECO's layout (``make eco-checks``, part of ``make signoff``), with the same checks on the start (``make layout-checks``):

.. code-block:: text

   start   clock_tree: clk_core registers 26533 insertion 3.187 limit 5.1 skew 0.475 limit 0.7 pass
   ECO     check_floorplan: 0 failed
   ECO     flat_timing: func slow_1p08V_125C clk_core setup wns 0.380 tns 0.000 pass
   ECO     flat_timing: func fast_1p32V_m40C clk_core hold wns 0.062 tns 0.000 pass
   ECO     flat_timing: shift 0 failed
   ECO     clock_tree: clk_core registers 26535 insertion 3.200 limit 5.1 skew 0.479 limit 0.7 pass
   ECO     clock_slew: clk_core nets 4781 pins 36171 worst 0.282 at clkbuf_4_0__f_clk_core/A limit 0.4 over 0 pass
   ECO     nsb_top_eco1: SCAN PASS 41 chains (exit 0)
   ECO     nsb_top_eco1 final: BENCH PASS (exit 0), null_shortfall_db -9.76 against 3.0: NULL PASS

``make checks`` (chain flush of both levels, four-state reset, null run of both final netlists) and ``make layout-checks`` (7 passed, 0 failed) passed on the start in the same run.

The change
----------

The patch script found 129 changed points and three entry nets, as in the trials. The ECO stage added 84 cells (81 gates of the patch, the two flops ``u_config.hold`` and ``u_config.hold_shadow``, and the clock gate ``u_config.u_gate_hold``), moved 5 pins of the start to the new nets and removed 32 gates left dead. Splicing the two flops into scan added two lockup latches. Repair, antenna diodes and ties added the rest. Every cell of the start that stayed kept its place.

The hand-off change list (``nsb_top/nsb_top.eco_changes.txt``, written by ``scripts/handoff/eco_changes.py`` from the start's and the ECO's DEF):

.. code-block:: text

   summary cells_added 312
   summary cells_removed 229
   summary cells_resized 0
   summary cells_moved 0
   summary nets_rerouted 622
   layers base 541 cells added, removed or resized (373 of them filler cells) change the layers drawn inside the cells
   layers Metal2 399 nets      layers Via1 303 nets
   layers Metal3 427 nets      layers Via2 357 nets
   layers Metal4 413 nets      layers Via3 271 nets
   layers Metal5 249 nets      layers Via4 237 nets
   layers TopMetal1 18 nets    layers TopVia1 18 nets

Without filler cells, 136 cells were added and 32 removed. The ECO changed the base layers and every metal from Metal2 to TopMetal1, so it is not a metal-only change: release 1.1's layout holds no spare cells (:doc:`../doc/eco`). No net's wiring changed on Metal1 or TopMetal2, and the supply nets did not change. The layout stage's own list (``reports/eco.changes.txt``) compares each net's wire length and finds 360 rerouted nets. The hand-off list compares wire and via segments, as sign-off's frozen check does, and finds 622.

.. figure:: ../doc/images/nsb_top_eco1.png

   The ECO's top, with its 136 added cells (filled squares, filler cells aside) and 32 removed cells (rings), drawn by ``make eco-picture`` at d499de9 from the release build. The new cells stand in the band between the partitions, most of them near its middle and east of the factor memories.

Worst paths through the added cells
-----------------------------------

``make eco-paths`` times the ECO's top with its own extraction of each corner and the functional SDC. It reports the three worst paths through the 132 added cells that carry logic, leaving out filler cells, antenna diodes and ties. There is one path for each endpoint, at each corner and in each path group. Slack in ns:

.. list-table::
   :header-rows: 1

   * - check, corner
     - ``clk_core``
     - asynchronous (reset recovery and removal)
   * - setup, slow
     - +0.355 ``u_ingress.in_data[14]`` to ``u_config.response_value[0]``; +0.384 and +0.585 to ``response_value[3]`` and ``[24]``
     - +2.438 ``core_reset_q`` to three ``u_solver.u_cordic`` registers
   * - setup, fast
     - +2.683 ``scan_lockup_eco_1`` to ``u_ingress.in_data[9]/SCD``; +2.757 ``scan_lockup_eco_0`` to ``u_config.hold_shadow/SCD``; +2.813 ``hold_shadow`` to ``scan_lockup_eco_1``
     - +4.885, the same three
   * - hold, fast
     - +0.202 ``u_config.hold_shadow`` to ``scan_lockup_eco_1/D``; +0.223 and +0.241 from ``u_ingress.in_data[9]`` and ``[8]`` to scan inputs
     - +0.493 and +0.494 ``core_reset_q`` to ``u_config.hold`` and two ``g_look_delay[9]`` shadow registers
   * - hold, slow
     - +0.645 ``hold_shadow`` to ``scan_lockup_eco_1/D``; +0.669 and +0.671
     - +1.352 to +1.389, the same three

The worst setup path through the new logic is the register read of ``HOLD``. Its 0.355 ns are 0.151 ns more than the level's worst, +0.204 ns, which lies outside the change. These figures come from the flow's extraction, which is not sign-off's. Sign-off's worst setup and hold of the level are in the table above.

Other runs on the ECO's layout
------------------------------

- The kit's antenna deck, made stricter as the sign-off command's closing notes describe, so that a diode joined only through a higher metal is not counted, ran on the ECO's GDS in KLayout (``klayout -b``, top cell ``nsb_top``). The GDS read was the one that the working build of 7fcdffc wrote, which is byte-equal to the release's. The run took 41 minutes and gave 0 items in all 31 of its rules. The stricter deck was written to a scratch folder for this run and is not kept in the repository. It was not seen to fail on a bad input.
- The kit's extra rules, from a scratch copy of the ECO level's configuration with ``extra_rules = true``, run with ``--only drc -j 8`` and an ``--out`` folder of its own, with the partitions as signed-off black boxes. It took 51 minutes, beside the ``--release`` runs:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 3079 s
             note: black boxes, not checked inside: nsb_beam (passed in build/signoff/nsb_beam/report.json)
             note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
             note: density was not checked
- ``make handoff`` gathered 39 files. ``make handoff-check`` passed both levels in both modes: 59,706 slack lines equal for the partition in each mode, and for the ECO's top 112,344 in func and 102,411 in shift.
- ``make equiv`` ended with exit 0. It proves the partition's and release 1.1's top's last netlists equal to release 1.1's RTL. The ECO's netlist is proved against the patched RTL by sign-off's ``equiv`` above.
- ``make eco-mutants`` at d499de9 caught 10 of 11 mutants of the hold logic with the patched testbench, and exited 1 on the survivor ``periods_held``, which cannot be seen under the specification (:doc:`../doc/testbench`). It took 69 s:

  .. code-block:: text

     mutant factor_written_back: caught, failing runs: solver
     mutant periods_held: SURVIVED, every run passes
     mutant init_periods_held: caught, failing runs: stall_limit
     eco mutants: 10 of 11 caught

- ``make risks``: 3 passed, 0 failed. It measures release 1.1's top, the ECO's start, and was not pointed at the ECO's layout.

Not run
-------

- No ATPG. The chain flush shows only that the chains shift, with the two new flops in them.
- The IR drop with every strap as a source, and the top's DRC with the kit's extra rules on release 1.1's top itself.
- No second clean-clone build was made at d499de9. ``make -n`` was taken to show that the build is that commit's.

Continuous integration
----------------------

A clean clone of f81ce0c, which adds this record to d499de9, ran ``.ci/run`` with an empty HOME and ``CI_JOBS=4``, after the release runs had ended: ``16 passed, 0 failed`` in 2,072 s. The steps include the patched model (49 tests), the patched bench and unit bench, and the ECO level's function checks.
