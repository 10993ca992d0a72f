Second whole sign-off runs
==========================

Both levels were judged again on the layouts of 3011bdd, built from the RTL of 664b20c with tie cells of small fanout, the trunk rule into the partitions, and extraction as sign-off does it. Each run was recorded into ``runs/signoff.csv``.

Partition
---------

27 checks passed and one failed. drc (main and extra rules), lvs, routing, antenna, ir, power, electrical, clocks, crossings, structure, gatesim from every start, rtl, equiv, coverage and mutants all pass.

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.040225 ns, pilot_wr_addr[4] to u_pilot_store.periods[9][3]$_DFFE_PP_/D;
                 6 of 10105 endpoints miss, by 0.06943 ns in all
   SIGNOFF FAIL nsb_beam (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - first run (a6038d8)
     - second run (3011bdd)
   * - setup slack
     - -0.037 ns
     - -0.040 ns
   * - hold slack
     - +0.099 ns
     - +0.092 ns
   * - slew violations
     - 27 pins, 1.236 ns worst
     - none
   * - failing checks
     - 6
     - 1
   * - IR drop
     - 0.105%
     - 0.104%
   * - power
     - 50.5 mW
     - 50.5 mW
   * - cell area
     - 0.773 mm2
     - 0.771 mm2

The remaining miss is an input path from the pilot write address into the period registers, inside the partition's 40% of the period. Registering the pilot write port in the partition before its decode would close it at the cost of one clock of write latency, which the solver's schedule allows; the change was not made in this run.

Top
---

27 checks passed: drc (the kit's main rules, since the extra rules ran out of memory after 90 minutes in the first run), lvs with the partition's clean run, routing, antenna, ir, power, electrical, clocks, crossings, structure, gatesim from every start, equiv, coverage and mutants. Slack is open on the pending list, and two checks failed.

.. code-block:: text

   OPEN  slack    setup/func/slow_1p08V_125C: -0.261462 ns, on the solver's path from walk_slot into operand_b
   FAIL  rtl      1087 of 7804 registers' next states differ from the RTL: u_solver.back_im[0] ... and 1082 more
   FAIL  levels   nsb_beam: build/signoff/nsb_beam/report.json says FAIL
   SIGNOFF FAIL nsb_top (not signed off): 27 passed; failed: rtl, levels; open: slack

Figures: 55,395 cells at synthesis, 71,845 placed at the top and 221,701 over all levels, hold +0.098 ns, skew 0.42 ns among the top's own registers, power 278 mW with the four partitions, IR drop 0.256% on ideal supplies at the TopMetal2 pins, which with the partition's 0.104% gives 0.36% against the specification's 2.5%. The die is 7.84 mm2.

The ``rtl`` failure covers every register behind the solver's clock gate. The same netlist is proved equal to the RTL by the equivalence tool, and the testbench passes on it from every start, so the difference lies in how the check reads the solver's RTL, as an indexed write did before a37505c. Its cause is not found and it stands on the pending list. ``levels`` follows from the partition's open slack.
