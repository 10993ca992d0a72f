Release 1.5: power recovery, not signed off
===========================================

Release 1.5's candidate is commit **abf012c**. It lays both levels out again with clock gates written in the RTL and with ``CARRIER_FAULT`` in the sources. Both levels meet their locked power goals: the partition draws 41.64 mW against at most 42.0 mW (release 1.4: 47.74 mW) and the top with its four partitions 218.75 mW against at most 235.0 mW (267.74 mW). The partition signs off whole and with ``--release``. The top's whole run fails two checks, ``gatesim`` and ``parasitics``, so release 1.5 is not signed off and release 1.4.1 (2d2027d) stays the last signed-off release. The trials that led to this layout are in :doc:`2026-12-24-release-1.5-trials`.

How it was built
----------------

A clean clone of abf012c, with ``build`` a link to an empty folder, ran ``make signoff`` with sign-off 1.6d. A first try gave ``--record --release`` together, which sign-off refuses (``write it in a run of your own``), so the flow's layouts of that call were kept and the runs were then started one by one on them in the same clone:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``nsb_beam``, whole, ``--record``, 8 jobs
     - ``SIGNOFF PASS nsb_beam: 29 passed``
   * - ``nsb_beam``, ``--release``, its own ``--out``, 6 jobs
     - ``SIGNOFF PASS nsb_beam: 30 passed``
   * - ``nsb_top``, whole, ``--record``, 8 jobs
     - ``SIGNOFF FAIL nsb_top (not signed off): 28 passed; failed: gatesim, parasitics``
   * - ``nsb_top``, ``--release``
     - stopped, since the whole run had failed
   * - the project's checks of ``make signoff`` (``checks``, ``layout-checks``, ``hold-mutants``, ``flag-mutants``, ``gate-faults``, ``spare-check``, ``spare-check-faults``)
     - ``layout-checks`` 7 passed, 0 failed; ``hold-mutants`` 10 of 11 with the listed survivor, ``flag-mutants`` 13 of 13, ``gate-faults`` 13 of 13; the scan flush passed 8 and 41 chains, and the four-state reset check passed
   * - ``make handoff handoff-check``, ``make equiv``, ``make route-pictures spare-pictures``
     - see "Hand-off" below

A clean clone of the same commit ran ``.ci/run`` with an empty HOME beside these runs: 19 passed, 0 failed, in 865 s.

Commit 8ab4907 changes only simulation code of the interpolator (below). Its synthesized netlists are those of abf012c, byte for byte, so its layouts are abf012c's, but its whole sign-off runs were not made.

What fails at the top
---------------------

``gatesim`` failed all 12 runs on ``synth`` and ``final`` from random starts 1 to 3. The engines' ungated copies, which exist in simulation alone, fired at 3 ns, before any reset had acted:

.. code-block:: text

   %Error: nsb_interp.sv:310: Assertion failed in nsb_tb.dut.u_u_beam0.u_interp.g_engine[1].gate_holds_low

At the top the partitions run as RTL beside the top's netlist, and a random start can hold the partition's reset high and the copies' valid flags at 1 before the first reset. Commit 8ab4907 compares the copies only once a reset has acted. ``--only gatesim,parasitics`` on the same layouts (the working build, ``gs_top``) then passed 12 of 24 items: every run on the final netlist passed from every start, and on the synthesis netlist every run from starts 1 and 2 and from all ones passed and every run from start 3 failed in the first beat of frame 2, in one beam's word:

.. code-block:: text

   [7202417] expected beam line 0: frame 2 bin 0 tlast 0 tuser 1 tdata ff730c09ff730c09ff730c09ff730c09
   [7202417] received beam beat: tlast 0 tuser 1 tdata 608d8664ff730c09ff730c09ff730c09

This is the failure that release 1.1's pending row described for start 3 (beam 3 in the first beat of frame 2), where the core reset synchronizer powers up at 0, the partitions' reset is low from the first instant with no edge, and asynchronously reset flops behind clock gates that start closed keep their random values in the two-state simulator. Release 1.4.1's runs passed from every start. The weight path's gate in the partition opens with ``restart`` or a ready bank, not during a reset, and the registers behind it (``pass``, ``remaining``, ``out_valid``) have asynchronous resets. The solver's gate opens during a reset for this reason. Whether the new gates changed which flops start random, or the failure needs the weight gate to open in reset, was not found, and no change was made to the partition's RTL for it.

``parasitics`` failed at every corner on one net: ``1 of 68274 loaded nets have no or partial parasitics (unrouted or open?): spare_grid_08_tielo_4_L_LO``, the tie net of six inputs of a spare group in the band. Sign-off's ``routing`` check found no open, the flow's wiring check none, and the net's wiring in the DEF reaches all nine pins on Metal1 to Metal3. The cause was not found.

Both stand in ``signoff/pending``.

Release 1.5 against release 1.4.1
---------------------------------

Release 1.5's figures are those of the whole runs of abf012c above, the project's checks on the same build and ``make power-breakdown``'s script on the whole runs. Release 1.4.1's are those of its release record (the partition, and the ECO's top for power and the top's layout figures).

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsb_beam`` 1.4.1
     - ``nsb_beam`` 1.5
     - ``nsb_top`` 1.4.1
     - ``nsb_top`` 1.5
   * - ``power_mw`` (goal 42.0 and 235.0)
     - 47.743
     - 41.636
     - 267.737
     - 218.752
   * - internal, switching, leakage (mW)
     - 33.688, 14.045, 0.009
     - 27.676, 13.951, 0.009
     - 52.045, 24.707, 0.015 (own cells)
     - 32.985, 19.208, 0.015 (own cells)
   * - clock, sequential, combinational (mW)
     - 6.673, 23.150, 11.841
     - 5.479, 17.072, 13.022
     - 13.373, 41.141, 17.700
     - 7.810, 23.023, 16.822
   * - macro power (mW), the partitions' included at the top
     - 6.078
     - 6.063
     - 195.524
     - 171.097
   * - the top's own cells (mW)
     -
     -
     - 76.77
     - 52.21
   * - workload energy (nJ)
     - 2,747
     - 2,396
     - 15,405
     - 12,587
   * - cells at synthesis
     - 36,592
     - 38,648
     - 54,824
     - 55,130
   * - placed cells, cell area (um2)
     - 45,095, 694,042
     - 46,860, 709,423
     - 70,714, 1,100,132
     - 70,213, 1,093,053
   * - row utilization without and with spares
     - 67.2%, 68.5%
     - 68.6%, 70.0%
     - 81.7% of the band when placed (this session's build of the flag alone)
     - 82.1% of the band when placed
   * - setup at the slow corner, hold at the fast corner (ns)
     - +0.202, +0.061
     - +0.203, +0.055
     - +0.155, +0.064
     - +0.163, +0.080
   * - flat setup (slow) and hold (fast), ``clk_core`` (ns)
     -
     -
     - +0.303, +0.061
     - +0.313, +0.028
   * - flat skew and insertion, ``clk_core`` (ns)
     -
     -
     - 0.412, 2.837
     - 0.451, 3.374
   * - flat clock slew, slow corner (ns)
     -
     -
     - 0.334
     - 0.372
   * - sign-off's clock slew at the registers (ps), skew (ns)
     - 106, 0.197
     - 102, 0.280
     - 122, 0.260
     - 116, 0.396
   * - static IR drop
     - 0.120%
     - 0.089%
     - 0.282%, 0.401% added
     - 0.274%, 0.363% added
   * - signal wire (um), vias
     - 2,145,809, 321,818
     - 2,254,051, 359,712
     - 5,136,686, 598,429
     - 4,787,683, 575,933
   * - clock trunk wire (um)
     - 
     - 54,708
     - 
     - 126,664
   * - spares
     - 13,717 um2, 24 groups
     - 14,288 um2, 1,150 cells
     - 22,290 um2, 39 groups
     - 22,290 um2, 1,794 cells
   * - scan chains, longest
     - 8, 596
     - 8, 596
     - 41, 970
     - 41, 970
   * - hold buffers
     - 0.49%
     - 0.58%
     - 0.33%
     - 0.44%
   * - clock gates
     - 4
     - 15
     - 39
     - 79
   * - mutants over all, in control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage of lines, branches
     - 99.0%, 98.3%
     - 99.1%, 94.3%
     - 99.8%, 98.7%
     - 99.8%, 95.6%

The branch coverage fell because every register that keeps its own load behind a gate has a false arm of ``if (load)`` that no clock of the gate reaches. It stays above sign-off's 90%.

Power by part
-------------

``make power-breakdown``'s script on the whole runs gives, in mW (release 1.4's figures from :doc:`2026-12-24-release-1.4-power`):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.4
     - release 1.5
     - change
   * - partition, interpolator
     - 7.376
     - 5.476
     - -1.900
   * - partition, pilot store
     - 3.310
     - 0.501
     - -2.809
   * - partition, coefficient bank
     - 1.536
     - 1.245
     - -0.291
   * - partition, combiner
     - 2.694
     - 2.513
     - -0.181
   * - partition, input register, alignment and weight gate
     - 2.087
     - 1.768
     - -0.319
   * - partition, clock tree
     - 6.651
     - 5.397
     - -1.254
   * - partition, phase units and lanes
     - 16.063
     - 16.678
     - +0.615
   * - top, egress
     - 16.523
     - 5.828
     - -10.695
   * - top, solver without CORDIC and divider
     - 19.374
     - 12.795
     - -6.579
   * - top, capture
     - 3.046
     - 1.871
     - -1.175
   * - top, ingress
     - 6.557
     - 6.703
     - +0.146
   * - top, clock tree
     - 13.279
     - 7.595
     - -5.684

By class, the partition's flops on an ungated clock fell from 9.610 to 4.451 mW and those behind a gate from 13.214 to 12.264 mW, its clock buffers from 6.651 to 5.389 mW, and its combinational cells rose from 11.841 to 13.022 mW (the engines' pass multiplexer and the enables). The top's own flops fell from 40.634 to 22.481 mW and its clock buffers from 13.279 to 7.595 mW.

Savings by change
-----------------

Each saving is the difference of routed sign-off runs by the parts that the change touched. Where a part holds several changes, they share its row.

.. list-table::
   :header-rows: 1

   * - change
     - saving (mW)
     - runs
   * - 1, the output FIFO's entries, each on its own gate (with the packing register, the held response and the output word)
     - 10.70 at the top (the egress)
     - release 1.4's ``--release`` run against abf012c's whole run
   * - 2, registers written at initialization, a carrier change or a fit: the pilot periods and the store's write data, the coefficient bank's data register, the capture's held bin, the solver's pilot and memory write data
     - 3.10 a partition (pilot store and bank), 1.18 at the top (capture), and part of the solver's row
     - the same runs; ``p1_beam`` of the trials, with the partition's gates alone, gave 41.644 mW
   * - 3, registers loaded once a bin: the partition's input register, the combiner's four stages, the ingress bin register, the egress packing register
     - 0.50 a partition (input register and combiner); at the top the ingress rose 0.15, since its enable logic toggles with the stream
     - the same runs
   * - 4, the interpolator's engines updated in place
     - 1.90 a partition (the interpolator)
     - the same runs
   * - 5, the solver's second gates
     - 6.58 at the top (the solver without CORDIC and divider, with change 2's pilot and memory write data)
     - the same runs
   * - 6, the buffers under each gate stopping with it
     - 1.25 a partition and 5.68 at the top (the clock trees)
     - the same runs; ``make clock-gates`` lists each gate's branch
   * - 7, downsizing after routing, in the partition
     - 0.09 a partition (41.51 against 41.60 mW)
     - ``rec6`` and ``pw5_beam`` of the trials

With the partition counted four times, the top saves 48.99 mW, 18.3%. The partition saves 6.11 mW, 12.8%.

The gates' branches
-------------------

``make clock-gates`` on the same layouts lists every gate. Each buffer under a gate stops with it. In the partition 12 of the 15 gates and at the top 48 of the 79 have more buffer levels under them than the fanout limit alone needs, by one or two, which the tree builder adds to balance a gated branch against the ungated registers around it. The top's clock tree holds 244,308 um of wire against 157,977 um in release 1.4.1, because the 16 entry gates of the FIFO and the bin registers' gates each span their registers' whole area, yet it draws 5.68 mW less.

SRAM read paths
---------------

Every SRAM's clock pin hangs on a buffer beside it on the lowest clock net shared by its read registers, and neither is behind a gate. The worst read path of each, from the flow's final timing at the slow corner with its own extraction (not sign-off's):

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock net above its buffer
     - worst read path (ns)
   * - ``u_coef_bank.u_coef0.u_macro``
     - ``clknet_2_0__f_clk_core``
     - +0.921 to ``u_coef0.rdata[28]``
   * - ``u_coef_bank.u_coef1.u_macro``
     - ``clknet_2_0__f_clk_core``
     - +0.927 to ``u_coef1.rdata[23]``
   * - ``u_pilot_store.u_pilot.u_macro``
     - ``clknet_0_clk_core``
     - +1.120 to ``u_pilot.rdata[18]``
   * - ``u_capture.u_snap.u_macro``
     - ``clknet_7_0_0_clk_core``
     - +0.648 to ``u_snap.rdata[29]``
   * - ``u_solver.g_factor[0].u_factor.u_macro``
     - ``clknet_5_0__f_clk_core``
     - +1.081 to ``rdata[28]``
   * - ``u_solver.g_factor[1].u_factor.u_macro``
     - ``clknet_7_0_0_clk_core``
     - +0.622 to ``rdata[7]``
   * - ``u_solver.g_factor[2].u_factor.u_macro``
     - ``clknet_leaf_2_clk_core``
     - +0.912 to ``rdata[0]``

Hand-off
--------

``make handoff`` on the clone gathered 43 files with their checksums, and ``make handoff-check`` found every slack line equal: 60,162 in each mode of the partition, and 113,304 in the top's functional mode and 103,365 in its shift mode. ``make equiv`` ended with exit 0 for the partition (42 s) and the top (50 s). The hand-off is that of a candidate that is not signed off.

Assertions and mutants
----------------------

Every bench run evaluates each new gate's ``gate_open_`` assertion and the engines' ``gate_holds_`` assertions, and every run passed at abf012c and 8ab4907. ``make gate-faults`` caught 13 of 13 planted faults, each early close with its own assertion (:doc:`../doc/testbench`, "Clock gates"). Sign-off's mutant checks passed at both levels with the survivors listed there.

Not run
-------

- The top's ``--release`` run, and every whole run of 8ab4907.
- A diagnosis of the top's gate-level failure from start 3 and of the spare tie net's partial parasitics.
- The kit's extra DRC rules at the top (the configuration runs the main rules there, as before), the stricter antenna deck and ATPG.
