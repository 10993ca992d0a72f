Release 1.0
===========

Release 1.0 is commit 6f05408. Every figure below comes from that commit, built from a clean clone with an empty build folder, unless a line names another run. The release note is :doc:`../doc/release`.

Changes since the fourth whole runs
-----------------------------------

The fourth whole runs judged the layout of 2b5d53e (:doc:`2026-12-22-closure`). Four commits follow it up to the release.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - effect on the layout
   * - 6148849
     - The hand-off SDCs are written with every value resolved on the routed layout, and ``make handoff-check`` compares their slack with the project's SDCs.
     - none
   * - 0ea6a2b
     - The tools notes name the tool of the layout checks, the risks and the hand-off SDCs.
     - none
   * - e76cc37
     - The router's clock layers are Metal4 and Metal5, and the trunk check gives the trunk wire by layer.
     - both levels routed again from the route stage, and the top from its floorplan, since its partition's views changed
   * - 6f05408
     - The trunk check takes its taper length from the flow's row height.
     - none

The trunk change answers a reading of the specification's clock rule. On the layout of 2b5d53e every trunk carried the rule of double width and spacing, but 19.3% of the partition's trunk wire and 20.2% of the top's ran on Metal2, Metal3 or TopMetal1, where the rule has no entry. The router's ``set_routing_layers -clock Metal4-Metal5`` applies to every clock net that reaches no clock pin of a register or macro. The leaf nets and the nets into the SRAMs' and partitions' clock pins keep the signal layers. The change was first tried on a copy of the build folder. That trial gave the same DEF as the release, and its trunk figures are those of the table below.

How the release was built
-------------------------

.. code-block:: text

   git clone <repository> src && cd src && git checkout 6f05408 && mkdir build
   make signoff SIGNOFF_JOBS=8                  # 61 min: flow 7, partition 23, top 17, project checks 14
   signoff run signoff/nsb_beam.toml --release -j 6 --out <own folder>
   signoff run signoff/nsb_top.toml --release -j 8 --out <own folder>
   make risks; make handoff; make handoff-check; make equiv

``make signoff`` built both levels from the grade and synthesis to GDS and their views, ran the partition's whole sign-off and then the top's, both with ``--record``, and then ran ``make checks`` and ``make layout-checks``. The clone has no folder beside it with the specification's locked limits, so sign-off's ``lock`` check had nothing to compare there (N/A). ``signoff lock`` in the working copy at the same commit gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

The clone's DEF and GDS of both levels are byte for byte those that the working copy built from the same commit.

Whole sign-off runs
-------------------

.. code-block:: text

   nsb_beam, with --record, 8 cores
   PASS  slack        42 of 42 items passed, 112 s
   PASS  gatesim      24 of 24 items passed, 363 s
   PASS  lvs          11 of 11 items passed, 464 s
   PASS  rtl          7 of 7 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1266 s
   SIGNOFF PASS nsb_beam: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

   nsb_top, with --record, 8 cores
   PASS  gatesim      24 of 24 items passed, 534 s
           note: nothing fails under the pending row nsb_top:gatesim in signoff 1.6d: remove the row if its fault is mended
   PASS  ir           2 of 2 items passed, 777 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  lvs          11 of 11 items passed, 950 s
   OPEN  rtl          5 of 6 items passed, 960 s
           fail registers: 678 of 7828 registers' next states differ from the RTL: u_solver.back_im[0], ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN nsb_top (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, rebuilt, faults, record

The top's gate-level runs all pass on this netlist, from all of sign-off's random starts. The check's fault stays: sign-off still gives a partition taken from RTL no power-on event. The layout of 2b5d53e failed every run from random start 3, and the values that a random start gives change with the netlist's names. The row therefore stays on the pending list, which sign-off's note allows only while the fault is not mended. It is not counted as open in the verdict.

Runs with ``--release``, each with its own ``--out`` folder and without ``--record``:

.. code-block:: text

   SIGNOFF PASS nsb_beam: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL nsb_top (not signed off): 29 passed; failed: rtl; not applicable: lock, frozen, rebuilt, faults

The release bars fail every open item, so the top's one open item, the RTL check's fault on the CORDIC's unpacked ``valid`` pipe, fails it there. ``make equiv`` stands in for that check.

The worst three setup paths at the slow corner and hold paths at the fast corner, in the functional mode:

.. code-block:: text

   nsb_beam setup  +0.307 ns  scan_in[7] (input port) -> u_interp.delay_words[6][37]
                   +0.325 ns  scan_in[5] (input port) -> u_pilot_store.periods[7][11]
                   +0.342 ns  second_pass -> g_lane[1].u_lane.out_real[23]
   nsb_beam hold   +0.061 ns  u_combine.stage_data[3][23] -> u_combine.stage_valid[2]
                   +0.066 ns  scan_in[0] (input port) -> g_phase[0].u_phase.g_stage[3].x[8]
                   +0.072 ns  u_combine.stage_data[3][22] -> u_combine.stage_data[3][9]
   nsb_top setup   +0.323 ns  u_solver.product_re[0] -> u_solver.scaled_re[16]
                   +0.326 ns  scan_in[25] (input port) -> u_beam3
                   +0.344 ns  u_solver.operand_a_re[1] -> u_solver.partial_low[0][20]
   nsb_top hold    +0.062 ns  s_axis_tdata[27] (input port) -> u_ingress.in_data[27]
                   +0.083 ns  s_axis_tdata[26] (input port) -> u_ingress.in_data[26]
                   +0.088 ns  u_capture.held_bin[100] -> u_capture.held_bin[68]

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth runs (2b5d53e)
     - release 1.0 (6f05408)
   * - die
     - 3,224.16 x 2,143.26 um, 6.91 mm2, 1.50:1
     - the same
   * - cells at synthesis, partition and top
     - 36,592 and 54,674
     - the same
   * - setup, partition and top
     - +0.271 and +0.156 ns
     - +0.307 and +0.323 ns
   * - hold, partition and top
     - +0.066 and +0.055 ns
     - +0.061 and +0.062 ns
   * - clock transition at register pins, typical, partition and top
     - 97 and 108 ps
     - 97 and 112 ps
   * - power, partition and top with the partitions
     - 48.2 and 269.3 mW
     - 48.0 and 267.9 mW
   * - IR drop, partition, and top from the bumps
     - 0.102% and 0.333%
     - 0.123% and 0.357%
   * - IR drop, top over every TopMetal2 strap
     - 0.224%
     - 0.218%
   * - lines and branches, partition and top
     - 99.0% and 98.3%, 99.8% and 98.7%
     - the same
   * - mutants caught, partition and top
     - 30 of 30, and 28 of 30 (18 of 20 in control logic)
     - the same, with the same four survivors at the top
   * - trunk wire off Metal4 and Metal5, partition and top
     - 19.3% and 20.2%
     - 2.1% (949 of 45,001 um) and 4.0% (2,933 of 73,606 um)
   * - verdicts of the whole runs
     - PASS and OPEN (gatesim, rtl)
     - PASS and OPEN (rtl)
   * - verdicts with ``--release``
     - PASS (29) and FAIL (gatesim, rtl)
     - PASS (28) and FAIL (rtl)

The figure over every strap comes from a copy of the top's configuration without ``[power] sources``, run with ``--only ir -j 2`` and an ``--out`` folder of its own. The partition run's count of passed checks is one lower than on 2b5d53e, because the ``lock`` check had nothing to compare in the clone.

Known risks
-----------

``make risks`` on the release layout, 3 passed and 0 failed. The hand-off notes (:doc:`../doc/handoff`) give each figure beside that of 2b5d53e.

- **Input bus.** The 160 bits take 656.4 mm of wire from the west ports to the partitions' pins: 44% on Metal5, 23% on Metal4, 25% on Metal3, 7% on Metal2 and 2% on TopMetal1. The longest bit, bit 45, is 6.57 mm. Past the band SRAMs the bus takes 660 of 1,160 Metal5 tracks and 586 of 1,160 Metal3 tracks. There the grid has 20 Metal5 stripes on 58 tracks and via pads on 404 tracks, which 206 bus tracks pass. The clock trunks there are 6,779 um on Metal5 and 3,531 um on Metal4. Global route left 2 tracks of overflow on 2 gcells that bus wires cross at its first stage and none at the route stage. The worst setup slack from ``s_axis_tdata`` to the lanes at the slow corner is +0.444 ns.
- **Lanes under aging.** The worst lane path has +0.342 ns, of which the 8% aging derate takes 0.477 ns (7.2% of the period). The worst adder-tree path has +0.415 ns, of which the derate takes 0.469 ns (7.0%). The largest transition over the 2,152 lane and adder endpoints' worst paths is 0.605 ns, against 0.8 ns.
- **Latency.** From the input register to the FIFO write is 11 clocks in every start of frame of the ``workload`` run, against 13.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result on the release layout
   * - ``make checks``: chain flush
     - ``SCAN PASS``: partition 8 chains, 4,714 flops, the longest 590; top 41 chains, 26,687 flops, the longest 960
   * - ``make checks``: four-state reset
     - ``RESET-X PASS`` on the RTL and the synthesized netlist, 4 of 4 partitions clean
   * - ``make checks``: null depth on the netlists
     - ``NULL PASS`` on the synthesized and the final netlists, null shortfall -9.76 dB against 3 dB
   * - ``make layout-checks``
     - 7 passed, 0 failed: flat setup +0.448 ns (slow) and hold +0.004 ns (fast) on ``clk_core``; skew 0.677 ns and insertion 2.788 ns over 26,533 registers; clock transition 0.265 ns; hold buffers 0.82% and 0.45%; partition utilization 67.4%; channels 39.84 um; IR drop added 0.480%
   * - ``make equiv``
     - both final netlists equal to the RTL: ``equiv-nsb_beam: exit 0 after 43 s``, ``equiv-nsb_top: exit 0 after 156 s``
   * - ``make risks``
     - 3 passed, 0 failed (:doc:`../doc/handoff`)
   * - ``make handoff``, ``make handoff-check``
     - 38 files gathered; the hand-off SDC of each level and mode gives the same slack as the project's at every endpoint (59,706 lines in the partition, 112,290 and 102,369 at the top)
   * - the top's hand-off files in OpenSTA alone
     - the graded Liberty, the partition's Liberty, the top's netlist, slow-corner SPEF and functional SDC from ``build/handoff`` read with no warning, and gave worst setup +0.32 ns and hold +0.31 ns at the slow corner
   * - top DRC with the kit's extra rules, the partitions as signed-off black boxes
     - ``PASS  drc  3 of 3 items passed, 2794 s``, from a copy of the top's configuration with ``extra_rules = true``, run with ``--only drc -j 8``; the partition taken as a black box, passed in the partition's ``--release`` run on the same GDS; density not checked

The flat hold of +0.004 ns at the fast corner is on ``s_axis_tdata[27]`` into ``u_ingress.in_data[27]``. The flat timing takes the port budgets against the mean clock arrival of both levels' registers, which lies later than the top's own, so the same path reads +0.062 ns in the top's sign-off. The flat skew of 0.677 ns is 23 ps inside the limit of 0.7 ns, against 78 ps on 2b5d53e. Both are the margins that the trunk change cost.

CI
--

A clean clone of 6f05408 ran ``.ci/run`` with an empty HOME and ``CI_JOBS=4``, beside the release build: ``11 passed, 0 failed`` in 1,342 s. A clean clone of 12e0e56, which adds the records, ran it the same way, beside the top's DRC with the extra rules: ``11 passed, 0 failed`` in 1,376 s.
