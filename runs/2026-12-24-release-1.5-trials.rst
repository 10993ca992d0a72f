Release 1.5 trials
==================

These runs judged the clock gates of release 1.5 on routed levels of a working build and decided the flow changes that came with them. None of them is a release. Power is sign-off's own check (``--only power``, typical corner, mode ``func``, the ``workload`` run), each run with its own ``--out``. Slack is sign-off's ``slack`` check at the slow corner unless the row says the flow's own final timing.

Power of the partition
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - ``power_mw``
     - setup, hold (ns)
   * - ``p0_beam``, the main line with ``CARRIER_FAULT`` and no new gate
     - nothing in the partition, which the flag does not touch
     - 47.743, equal to release 1.4's 47.74
     - not run
   * - ``p1_beam``, after 9f91306
     - the partition's gates, the engines held by their gates alone
     - 41.644
     - +0.120, +0.061
   * - ``pw5_beam``, after 6214971's flow with the downsizing step
     - cells on paths with slack downsized after routing
     - 41.487
     - +0.169, +0.082

The first run reproduced release 1.4's figure to the last digit, so the flow and the power check repeat. ``make power-breakdown``'s script on ``p1_beam`` gave the saving by part: the pilot store fell from 3.31 to 0.51 mW (the periods behind their write), the interpolator from 7.38 to 5.55 mW (the engines at half the edges), the clock tree from 6.65 to 5.22 mW, and the combinational cells rose from 11.84 to 13.17 mW, mostly the engines' pass multiplexer and the gates' enables.

A trial of the downsizing step on a copy of the routed partition (``rec6``) gave 41.51 mW against 41.60 mW without it, with setup +0.165 ns against +0.148 ns. ``repair_timing -recover_power`` changed nothing at a floor of 0.15 ns, since the session read less slack than that everywhere, and 2,016 cells smaller and 310 larger at 0.12 ns. The routed repair after it took back the paths that the new wires had cost.

Power of the top
----------------

``pw_top`` (``--only power,slack`` on the build after 9f91306) ran without a whole run of the partition in the build folder, so it counted the partitions at what Liberty states, nothing. The top's own cells drew 53.68 mW against release 1.4's 76.77 mW: the egress 2.58 mW against 13.23 mW, the solver 16.04 mW against 22.30 mW and the clock tree 8.43 mW against 13.28 mW (sums of ``power/instances.tsv`` by name). With four partitions at 41.60 mW the top comes to about 220 mW, an estimate until a whole run of both levels.

Area and the outline
--------------------

The first synthesis of the partition's gates gave 40,790 cells against release 1.4's 36,592, and the floorplan sizes the partition's rows from its cell area at 66%, so the die would have grown. The partition is held at release 1.2's 215 rows, as the band is at its 128. The engines' states then dropped their hold multiplexers, which the gates make redundant (38,651 cells, 19,000 um2 less), and the placed partition came to 68.5% of its rows, within the floorplan check's 62% to 70%. Gating the CORDIC's twelve stages gave the top 5,272 cells more (59,422 against 54,150), which the band's rows at 80% cannot take, and was taken back.

Sign-off's RTL reader
---------------------

``--only rtl`` at the top stopped with ``$mem_v2`` cells in no Liberty file: the solver's accumulators, norms and memory write data, written element by element on clocks of their own, read as memories with several write clocks (``Not mapping memory \u_solver.accumulator_re ... write clock 2 is incompatible``). Commit 130603b packs them, as the output FIFO's entries were packed before, and the reader then maps every memory.

Route and clock trunks
----------------------

.. list-table::
   :header-rows: 1

   * - build
     - finding
     - change
   * - partition, 9f91306
     - 2 router violations, Metal spacing on ``clk_core``: the root trunk ran 300 um along the die's edge on Metal5 beside its own jog into the clock pin, and the taper widening brought the two within 0.02 um
     - a Metal5 keep-out within 2 um of each edge that holds a clock pin while the nets are routed (28a920d); 0 violations and no narrow trunk
   * - partition with the keep-out
     - sign-off setup +0.061 ns, on ``scan_in[7]`` into a chain's first flop through a hold delay cell
     - the routed repair aims 0.15 ns (``routed_setup_margin``); +0.148 ns, then +0.169 ns with the downsizing
   * - top, 6214971's flow
     - flat clock slew 0.421 ns at ``clkbuf_4_0_0_clk_core/A``, over the 0.4 ns limit, on a 1,200 um trunk net; later builds read 0.391 and 0.409 ns
     - the tree is built to a tighter clock slew (``cts_clock_slew``); the constraints' 0.4 ns is read again for the port budgets
   * - both levels, the tree at 0.3 ns (425dbd5)
     - flat clock slew 0.279 ns, but the top's tree took 0.55 ns of skew into a solver path and the flow's setup fell to +0.068 ns (flat skew 0.604 ns); the partition's power rose to 41.636 mW and its hold to +0.055 ns at sign-off (``pw11_beam``)
     - two trials of the top from its placement: the tree at 0.35 ns gave the flow's setup +0.200 ns, hold +0.096 ns, flat skew 0.468 ns and flat clock slew 0.376 ns; the tree at 0.3 ns with the repair aiming 0.10 ns gave +0.129 ns. With the top's tree at 0.35 ns and the partition's back at the constraints' 0.4 ns, the flat skew came to 0.791 ns, over the 0.7 ns limit, between a phase unit register of ``u_beam1`` (2.268 ns) and the capture's SRAM read register (3.058 ns), while the partition alone read 41.601 mW and setup +0.148 ns (``pw12_beam``). The release builds the top's tree to 0.35 ns and the partition's to 0.3 ns, the pair of the first trial
   * - top
     - the clock rule check found short narrow trunk pieces: a 1.9 um Metal5 jog 0.2 um from a VSS via stack, and leaf pieces that the routed repair's routing narrowed again after the widening
     - the routed repair runs ahead of the widening, a piece that fixed metal keeps narrow has its net routed again with a keep-out over its place, and the edge keep-outs no longer count as fixed metal; 0 narrow pieces at both levels
   * - top, with the repair at 0.15 ns and the downsizing
     - the repair's own extraction never reached the margin (0.007 ns after every round, on ``u_solver.u_divider.held_divisor``), sign-off read +0.102 ns, and ``electrical`` failed on ``port_buffers``: ``rst_link_n`` had lost its buffer
     - the top's repair aims 0.05 ns as before, the top is not downsized, and every repair keeps the ports' buffers (``set_opt_config -keep_port_buffers 1``)

The top with the repair at 0.05 ns and no downsizing (the build after 9f91306) read setup +0.192 ns and hold +0.068 ns at sign-off.

Not run
-------

No whole sign-off ran on a working build. ``--only`` runs covered lock, design, bench, mutants, coverage, gatesim (partition), size, equiv, rtl, structure, crossings, clocks, electrical, slack and power, each on the build named.
