Extraction as sign-off does it
==============================

The final timing and the partition's views now take parasitics from the open extractor that sign-off uses,
run on the routed DEF with the kit's rules and the via resistance of the technology LEF. One extraction is
written as ``final.spef`` and copied once a corner with the capacitance unit scaled by 1.12 (slow), 1.0
(typical) and 0.88 (fast). The router's last repair still extracts with its own extractor, on rules scaled
to the slow corner, and aims 0.05 ns past zero for the resistance that it reads low. Both levels ran from
synthesis to GDS and views in 7 minutes (commits 12bf49a and b10764c, on an RTL that had changed in the
solver and the top since the run before).

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - flow, final report (ns)
     - sign-off (ns)
     - sign-off's worst path
   * - ``nsb_beam``
     - -0.043, TNS -0.089
     - -0.040, 6 of 10,105 endpoints
     - ``pilot_wr_addr[4]`` to ``u_pilot_store.periods[9][3]``
   * - ``nsb_top``
     - -0.262, TNS -7.152
     - -0.261, 101 of 16,835 endpoints
     - ``u_beam0/beam_valid`` to ``u_egress.pack_data[112]``

The two agree within 3 ps at both levels. On the layouts of the run before, the same extraction gave
-0.037 ns in the partition against sign-off's -0.034, and +0.052 at the top against +0.0517. Sign-off's
electrical and clocks groups pass at both levels, and hold is met (sign-off 0.092 ns in the partition and
0.098 at the top, the flow 0.063 and 0.138 at the fast corner).

What the partition's views changed
----------------------------------

The views now carry the partition's wires. The slow view's clock tree path grew from 1.00 to 1.55 ns and
its least from 0.18 to 0.36 ns, so the top's tree delays its own registers further (insertion 2.87 ns after
the tree, against 2.52 ns in the run before). Behind the tree the top's setup fell from +0.258 to -0.195
ns, with the new RTL as well. The router's repair on the extracted layout read -0.715 ns before and -0.714
after its one kept round, on its own extraction, which reads the top far worse than the final one. The
earlier top results were timed against views without wires, so they read better than the partition
allows.

Open misses
-----------

At the top 92 of the 101 failing endpoints are solver paths, ``u_solver.walk_slot[1]`` to
``u_solver.operand_b_re[14]`` at -0.211 ns and its neighbours. The path has 36 gates and 5.9 ns from clock
to data against a logic budget of about 4.5 ns, and the launching register's clock comes 0.63 ns after the
capturing one's. Repair and the clocks of late registers gained what they could. The path needs a register
in the RTL between the factor word that ``walk_slot`` selects and the operand registers.

Eight endpoints are ``u_beam0/beam_valid`` to ``u_egress.pack_data``. Two delay cells
(``hold54863``, ``hold54864``, 1.3 ns at the slow corner) stand before the register's data pin, and the
fast corner's hold slack there is now 0.776 ns, so they are no longer needed. They were added by the hold
repair on the global routes. Hold buffers rose from 0.49 to 1.41% of the top's cell area. Taking out delay
cells whose hold slack exceeds their delay before the repair on the extracted layout would close these.

The partition misses by 0.040 ns on one input path from ``pilot_wr_addr``, where the repair stopped after
one round for too little gain.

The layout checks ran on these layouts. Flat setup reads -0.180 ns (it reads the unscaled parasitics of
both levels), the clock trunk check fails only on the short pin tapers above, and the IR drop check fails
because no whole sign-off run of these layouts has run its ir check. The clock tree (skew 0.676 ns against
0.7), clock slew, hold share and floorplan checks pass. The flow gate fails on the routed setup of both
levels.
