Release 1.2 trials
==================

These runs built and judged the weight hold ECO (:doc:`../doc/eco`) on release 1.1's top. None of them is a release: release 1.2 needs all three levels signed off from one commit built in a clean clone, which was not finished.

Patch
-----

On every trial the patch script found 129 changed points: the three factor memories' address, write data, select and write enable registers, the response register's bit 0 and the pilot write valid. The change enters the routed logic at three nets, and five pins of the start move to them.

.. code-block:: text

   eco_cones: 129 changed points, 3 added cells, 3 entry nets, 5 loads moved, 0 points copied whole, 81 cone cells
   entry _002545_ replaces u_solver.pack_valid        (write_request with the hold)
   entry _014693_ replaces _021673_                   (the response register's input)
   entry _026948_ replaces _027093_                   (the pilot write valid)

An earlier version copied the whole cone of every changed point, 963 gates down to the registers, and its layout missed setup by 1.28 ns on the copied memory port muxes (a trial on release 1.1's first top). A later version took an existing net for the new clock gate's enable, since the write decode of the new address was true in none of the random values; sign-off's equivalence check failed it (``u_config.hold_shadow`` next state), and the script now requires the same sources and, for up to 24 of them, agreement on every assignment. The router's own netlist update was tried once and is described in the tools' notes.

Whole sign-off of the ECO level on a working build
--------------------------------------------------

``signoff run signoff/nsb_top_eco1.toml -j 6`` in the working copy, on the ECO of commit fa3221b's parent applied to the first top of release 1.1 (c4f83a5's layout):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        9 of 9 items passed
   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst scan_lockup_eco_1/GATE_N 1.59 ns (at most 0.8)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.u_gate_hold.u_cell/GCLK 248.3 fF (at most 240)
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_142_clk_core/X 9 (at most 8)
   FAIL  clocks       14 of 16 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL nsb_top_eco1 (not signed off): 29 passed; failed: clocks, electrical, record

The new clock gate had been put on a leaf far from its register, and two new sinks on leaves that already drove eight pins. Commit fa3221b puts new clock cells only on leaves with room and beside their sinks, and 7fcdffc puts a new clock gate on the net above its leaf. ``record`` had no recorded figures of the new level; a whole run with ``--record`` writes them. The frozen check's figures there were 124 cells added, 32 removed, none resized or moved, and 599 nets rerouted.

Project checks on the ECO's layout
----------------------------------

``make eco-checks`` in the working copy at 7fcdffc, on the ECO applied to release 1.1's top (31ad128's layout, which the working copy builds byte for byte):

.. code-block:: text

   check_floorplan: 0 failed
   flat_timing: func slow_1p08V_125C clk_core setup wns 0.380 tns 0.000 pass
   flat_timing: func fast_1p32V_m40C clk_core hold wns 0.062 tns 0.000 pass
   clock_tree: clk_core registers 26535 insertion 3.200 limit 5.1 skew 0.479 limit 0.7 pass
   clock_slew: clk_core nets 4781 pins 36171 worst 0.282 at clkbuf_4_0__f_clk_core/A limit 0.4 over 0 pass
   nsb_top_eco1: SCAN PASS 41 chains (exit 0)
   nsb_top_eco1 final: BENCH PASS (exit 0), null_shortfall_db -9.76 against 3.0: NULL PASS

Before 7fcdffc the same checks failed on b0cb133's stage: the new clock gate on a leaf put its register 26 ps past the flat skew limit (0.726 ns), and the chain flush's bench instantiated the level's name in place of the netlist's module.

.. list-table::
   :header-rows: 1

   * - figure, flow's final timing
     - release 1.1's top
     - ECO at 7fcdffc
   * - setup slack, slow corner
     - +0.247 ns
     - +0.202 ns
   * - hold slack, slow and fast corner
     - +0.418, +0.131 ns
     - +0.418, +0.131 ns
   * - cells added and removed (fill aside)
     -
     - 129 and 32
   * - pins of the start moved
     -
     - 5

Not run on 7fcdffc's ECO: the whole sign-off of ``nsb_top_eco1``, its ``--release`` run, ``make handoff`` with the ECO's top and a clean-clone build. A clean-clone ``make signoff`` of b0cb133, whose ECO stage still had the two faults above, ran to its end (EXIT 2):

.. code-block:: text

   SIGNOFF PASS nsb_beam: 28 passed
   SIGNOFF OPEN nsb_top (not signed off): 29 passed; open: gatesim
   SIGNOFF OPEN nsb_top_eco1 (not signed off): 30 passed; open: gatesim
   make layout-checks: 7 passed, 0 failed
   eco-checks: clock_tree: clk_core registers 26535 insertion 3.466 limit 5.1 skew 0.726 limit 0.7 FAIL

There the ECO level's electrical and clock checks passed, and its one open item is the same fault of the gate-level check as the top's (start 3, every run). The eco-checks failure is the one that 7fcdffc mends, and the chain flush's bench did not build there for the same reason as above. No ``--release`` run was made.
