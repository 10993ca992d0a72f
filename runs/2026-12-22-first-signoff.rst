First whole sign-off runs
=========================

Both levels were judged by the whole sign-off command on a copy of the layouts that the flow had routed at a6038d8 (partition 03:34, top 03:39), with the RTL of the working tree at 03:45. The copy was needed because the flow went on changing the layouts during the run. The partition ran first, and the top started before the partition had finished.

Partition
---------

23 checks passed, among them drc, lvs, routing, antenna, ir, power, equiv, coverage and mutants. Six failed.

.. code-block:: text

   FAIL  structure    4 latches not listed under [[allow]]: scan_lockup_0 ... ; 2 unread inputs: bin_pilot, scan_mode
   FAIL  electrical   slew/func/slow_1p08V_125C: 27 pins over; worst u_coef_bank.u_coef1.rdata[6]$_DFF_P_/RESET_B 1.236 ns
   FAIL  slack        setup/func/slow_1p08V_125C: -0.036903 ns, second_pass$_DFF_PN0_/Q to g_lane[3].u_lane.out_real[19]
   FAIL  gatesim      fails from seed2, ones: nsb_solver.sv:1175 and nsb_top.sv:335 assertions
   FAIL  rtl          sync/rst_core_n: the design's JSON says "sync": true
   ERROR record       runs/signoff.csv has no row for nsb_beam

Figures: 42,879 cells at synthesis, 51,586 placed, 0.773 mm2 of cells, die 1,470 x 990 um, utilization 70.8% of the core with the SRAMs, hold +0.099 ns at the fast corner, skew 0.17 ns, power 50.5 mW, IR drop 0.105% on ideal supplies at the TopMetal1 pins, 0 DRC and router violations.

Top
---

Every check that had finished by 04:14 passed but five: crossings, electrical, slack, lvs and rtl. gatesim passed from all starts, since the top's netlist holds no assertion.

.. code-block:: text

   FAIL  crossings    2111 crossings with no [[crossing]] entry: rst_core_n ... rst_link_n ... u_egress.read_gray ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 297 pins over; worst u_solver.operand_a_im[2]$_DFF_P_/RESET_B 1.428 ns
   FAIL  slack        setup/func/slow_1p08V_125C: -0.14413 ns, u_solver.walk_slot[0] to u_solver.operand_b_re[14]; 54 endpoints
   ERROR lvs          inside/nsb_beam: nothing shows that this macro is clean
   FAIL  rtl          1087 of 7805 registers' next states differ from the RTL: u_solver.back_im[0] ...

Diagnosis and fixes
-------------------

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - lockup latches and two unread partition inputs
     - the scan stitching adds lockups, and the partition reads neither ``bin_pilot`` nor ``scan_mode``
     - ``[[allow]]`` entries with their reasons
   * - slew on ``RESET_B`` of flops without a reset, at both levels
     - one tie cell drove hundreds of reset pins through an inverter tree
     - each load gets its own tie cell after global placement (8e38d86)
   * - gate runs stopped by the design's own assertions at the first clock edge
     - after an all-ones or random start the core reset register is high until it has taken the port's reset, so the assertions judged undefined state
     - the checks wait for the ``rst_core_n`` port as well (664b20c)
   * - partition ``rtl`` on the reset's kind
     - the partition's reset acts only asynchronously
     - ``"sync": false`` in its design description
   * - top ``crossings``
     - no entries yet
     - entries for the Gray pointers, the FIFO words and both resets
   * - top ``lvs`` of the partition
     - the partition's run had not finished its drc and lvs when the top read it
     - run the partition to its end first
   * - top ``rtl``
     - the solver's RTL had changed after the copy was routed (the factor word select and the checks' guard)
     - judged again on a layout built from the same RTL
   * - setup at both levels
     - sign-off extracts the slow corner with the maximum RC, where the flow's own figure used one extraction
     - the flow's repair margin and extraction, still open at the top's solver path
