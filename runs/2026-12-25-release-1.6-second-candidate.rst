Release 1.6, second candidate: the partition's gates during reset
=================================================================

The first candidate of release 1.6 (69173fd, :doc:`2026-12-25-release-1.6`) left the top's gate-level check open. The second candidate opens the partition's gated registers to the clock during reset, repairs the top's input ports against the budget that the flat checks give them, and widens a clock trunk piece that the router had narrowed again. Both levels give ``SIGNOFF PASS`` in their whole runs. The partition's placed utilization still misses the specification's 66% and stands in ``signoff/pending``, so release 1.6 is not signed off.

How it was built
----------------

A clean clone of **c5b49db**, with ``build`` a link to an empty folder, ran ``make signoff`` with sign-off 1.6d (8 jobs). Clean clones of 4e04414 and 6f87eaa ran the same target before it. The three commits differ only in simulation-only assertions and the planted gate faults, both levels' netlists are the same in content at all three, and the three runs gave the same sign-off figures.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``nsb_beam``, whole, ``--record`` (c5b49db)
     - ``SIGNOFF PASS nsb_beam: 29 passed``
   * - ``nsb_top``, whole, ``--record`` (c5b49db)
     - ``SIGNOFF PASS nsb_top: 30 passed``
   * - ``nsb_beam``, ``--release`` (c5b49db, own ``--out``)
     - ``SIGNOFF PASS nsb_beam: 30 passed``
   * - ``nsb_top``, ``--release`` (c5b49db, own ``--out``)
     - ``SIGNOFF PASS nsb_top: 31 passed``. A first ``--release`` run of the top failed only ``levels``, which took a stray copy of 4e04414's partition report (``says PASS, but changed since: rtl/nsb_fit.sv, rtl/nsb_combine.sv, rtl/nsb_beam.sv``) that had been left under the build folder's parent; with the copy removed it passed
   * - the project's checks of ``make signoff`` (c5b49db)
     - the scan flush passed 8 chains (615 flops the longest) and 41 (993); the four-state reset check passed on RTL and synthesis; the netlist null check passed on both netlists (-9.69 dB); ``layout-checks`` 7 passed, 0 failed. The disk filled during ``hold-mutants``, which stopped with ``No space left on device``, and ``make signoff`` stopped there after 52 min 10 s. Once old build folders were removed, ``make hold-mutants flag-mutants gate-faults spare-check spare-check-faults`` ran in the same clone in 7 min 51 s and passed: ``hold-mutants`` 10 of 11 with the listed survivor, ``flag-mutants`` 13 of 13, ``gate-faults`` 17 of 17, ``spare-check`` every spare as listed at every stage (1,334 and 1,886) and ``spare-check-faults`` every planted fault
   * - ``.ci/run`` on a clean clone of c5b49db with an empty HOME
     - 19 passed, 0 failed, in 910 s
   * - ``nsb_beam`` and ``nsb_top``, whole, ``--record`` (6f87eaa)
     - ``SIGNOFF PASS nsb_beam: 29 passed`` and ``SIGNOFF PASS nsb_top: 30 passed``; the four-state reset check failed on the RTL, where ``gate_shut_fit`` fired at the clock that released the reset in every partition, and ``make signoff`` stopped there
   * - ``nsb_beam`` and ``nsb_top``, whole, ``--record`` (4e04414)
     - ``SIGNOFF PASS nsb_beam: 29 passed`` and ``SIGNOFF PASS nsb_top: 30 passed``; the project's checks all passed; ``make signoff`` took 60 min 25 s

Lines of the log of the top's whole run of c5b49db (times are seconds from the run's start):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 16 s
   PASS  slack        42 of 42 items passed, 173 s
   PASS  power        4 of 4 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  lvs          11 of 11 items passed, 647 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nsb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first candidate (69173fd)
     - second candidate (c5b49db)
   * - power, partition and top with four partitions
     - 41.27 and 218.58 mW
     - 41.70 and 220.49 mW
   * - setup slack, slow corner (sign-off)
     - +0.171 and +0.169 ns
     - +0.207 and +0.154 ns
   * - hold slack, fast corner (sign-off)
     - +0.083 and +0.095 ns
     - +0.040 and +0.107 ns
   * - cells at synthesis (sign-off's count)
     - 40,291 and 57,406
     - 40,870 and 57,406
   * - partition rows placed (``make check-floorplan``)
     - 71.7%
     - 71.8% (73.5% with spares), listed in ``signoff/pending``
   * - flat setup and hold, ``clk_core``
     - +0.168 and +0.095 ns
     - +0.152 and +0.084 ns
   * - flat skew and insertion, ``clk_core``
     - 0.661 and 3.515 ns
     - 0.554 and 3.382 ns
   * - flat clock transition, slow
     - 0.281 ns
     - 0.283 ns
   * - clock transition at register pins, typical (sign-off)
     - 102 and 120 ps
     - 119 and 131 ps
   * - static IR drop
     - 0.107% and 0.269%
     - 0.096% and 0.278%, 0.374% added
   * - hold buffers
     - 0.82% and 0.64%
     - 0.84% and 0.61%
   * - mutants, all modules and control logic (sign-off)
     - 30 of 30, 20 of 20; 26 of 30, 17 of 20
     - 30 of 30, 20 of 20; 26 of 30, 16 of 20
   * - coverage, lines and branches (sign-off)
     - 99.1% and 94.3% partition, 99.6% and 95.2% top
     - 99.1% and 94.3% partition, 99.6% and 95.2% top

The partition's hold slack of +0.040 ns lies under the 0.05 ns that every level has kept at sign-off from release 1.5 on (below, "Partition hold").

Gates during reset
------------------

Sign-off's gate-level runs of the top take the partitions from their RTL, and in the first candidate every synthesis-netlist run from random start 1 failed in the first beat of frame 2. The partitions' reset comes from the top's core reset register, which can power up low, so the partitions' reset is then low from the first instant and gives no edge. An asynchronously reset register behind a clock gate that stays shut during the reset keeps its random start value in the two-state simulator. Silicon's reset clears it by its level.

The testbench on the RTL shows the same from random starts. The signoff command's bench binary of 69173fd, run with ``+verilator+rand+reset+2`` from 40 seeds of each of sign-off's twelve runs, failed 70 of the 480:

.. list-table::
   :header-rows: 1

   * - failure
     - runs
   * - ``partitions_agree`` in the top, after the reset
     - 36
   * - the partition's assertion on the weight generator, before any reset (``u_beam2``, ``u_beam3``)
     - 24
   * - a read response that differs from the model, ``STATUS`` with ``FIT_OVERRUN`` bits set (0x5000 in the first)
     - 10

The partition's asynchronously reset registers behind gates sit behind three kinds of gate: the weight gate (``phase_valid`` and the interpolator's position count with ``pass`` and ``out_valid``), the fitter's gate (``busy``, ``overrun``, the slot counters and the tags of its pipeline) and the output stages' gates (``stage_data``). The other gates hold registers without a reset. The first candidate's trials had opened all twelve gates during reset (power 42.098 mW, over the goal) and the weight gate alone (the fitter's ``overrun`` then failed final-netlist runs on ``STATUS``). 61455af opens these three kinds during reset and makes the weight generator's assertion wait for a reset to have acted, as the interpolator's copies do. The same 480 runs then all passed, and sign-off's ``gatesim`` check of the top passed 24 of 24 on a layout of the working tree. The partition's synthesis gives 40,873 cells, against 40,294, and sign-off's power check 41.698 mW against the goal of 42.0 mW.

Sign-off's mutant check of the top on 4e04414 left a survivor in the new logic, mutant 106, the fitter's gate enable with its reset term inverted. The gate is then open whenever the reset is high, which changes no output. 6f87eaa adds ``gate_reset_`` assertions that each of the three kinds of gate is open in every clock of the reset, and ``gate_shut_fit``, that the fitter's gate is shut while the fitter is idle out of reset. ``make gate-faults`` plants four new faults for them and caught 17 of 17, each new fault by its own assertion. The assertions are in simulation alone, and both levels' netlists are unchanged in content. In the four-state reset check of 6f87eaa, ``gate_shut_fit`` fired at the clock edge that releases the partitions' reset, where the sampled enable was still high for the reset and the disable condition already read the released reset. c5b49db adds the sampled reset to its condition, and the check passes on RTL and synthesis. Sign-off's mutant check of the top still lists mutant 106 as a survivor, since it takes its mutants from the RTL without the simulation-only code (:doc:`../doc/testbench`, "Mutants of the gate enables").

Input ports at the top
----------------------

The layout of 61455af passed the top's own timing but failed the flat check across the hierarchy at the fast corner:

.. code-block:: text

   flat_timing: func fast_1p32V_m40C clk_core hold wns -0.023 tns -0.063 FAIL

The path is the input bus's ``s_axis_tdata[125]`` into ``u_ingress.in_data[125]``. The SDC gives the input ports' budgets against the register clock pin nearest the mean clock arrival of all registers. Flat, that mean takes in the partitions' 19,444 registers, and the reference arrival at the fast corner is 1.019 ns. In the top's own timing, where the partitions are Liberty views, it is 1.170 ns, and the same path has +0.128 ns. The top's repair now works to a hold budget 0.151 ns earlier, 0.15 ns, for the input bus (da51532). A scan input's path into the solver then came to -0.018 ns, so the scan inputs 0 to 39 were added. The flat hold is then +0.084 ns, and sign-off's slack check of the top gives +0.154 ns setup and +0.107 ns hold.

Clock trunk
-----------

On the layout of da51532 the clock trunk check failed on one piece:

.. code-block:: text

   clock_rule: nsb_top trunks 426 of 1670 clock nets, 0 without the rule, 0 rules not double, 1 nets with narrow segments of 5233 on Metal4 and Metal5 (longest 0.62 um on clknet_leaf_3__000394_), 417 tapers into pins FAIL

The route's second widening pass had widened the piece and taken up a signal net beside it, and the router narrowed the piece again when it routed that net. A piece narrow after the second pass is now routed again with a keep-out over it, as a piece beside fixed metal is (4e04414). The route log gives ``clknet_leaf_3__000394_ Metal4 narrowed again by the router, routed again away from it``, and the check passes with no narrow segment of 5,232. The partition's layout was byte-equal.

Partition hold
--------------

Sign-off's hold slack of the partition is +0.040 ns, on the input bus ``bin_data[93]`` into ``input_data[93]``, where the flow's own timing read +0.048 ns. A trial repaired the partition's inputs against a budget 0.03 ns earlier. The partition then had +0.069 ns of hold in the flow's timing, but its new views moved the top's solver branch of the tree, and the top ended at -0.675 ns of setup on ``u_solver.operand_b_re[7]`` to ``u_solver.partial_low[3][27]``, both below ``u_solver.u_gate``: the launching register's clock passes two ``sg13g2_buf_2`` low in the branch and arrives at 3.304 ns and the capturing one's at 2.741 ns, of which the path's common part gives back 0.370 ns of pessimism. The trial was not kept. The partition's hold slack stays at +0.040 ns, over the limit of 0 and under the project's 0.05 ns.
