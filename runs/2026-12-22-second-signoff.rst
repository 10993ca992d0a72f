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

The top's run is given in the same record once it ends. Its DRC runs the kit's main rules only, since the extra rules ran out of memory after 90 minutes in the first run.
