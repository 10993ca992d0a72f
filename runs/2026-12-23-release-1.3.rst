Release 1.3: the weight hold in the sources, and spare cells at both levels
==========================================================================

Release 1.3 is commit **8da843d**. It is the next base layout of both levels. The weight hold of release 1.2 is taken into the RTL, model and testbench, and both levels are laid out again from the sources with spare cells for metal-only fixes, on release 1.2's outline, floorplan, pins, grids, constraints and limits. ``nsb_top`` is again the hand-off top.

How it was built
----------------

1. A clean clone of be1bb6a, with ``build`` a link to an empty folder and the locked limits beside it (``signoff lock``: ``LOCK PASS``), ran ``make signoff`` with sign-off 1.6d, ``SIGNOFF_FLAGS=--record`` and 8 jobs a level. It built both levels from the grade to routed GDS and views, ran the whole sign-off of ``nsb_beam`` and then of ``nsb_top``, and then ``make checks layout-checks hold-mutants spare-check spare-check-faults``. It ended with exit 0.
2. The clone was moved forward to 8da843d, which adds the recorded figures, and ``make -n route views`` had nothing to do there. Each level ran with ``--release`` and an ``--out`` folder of its own, and ``make spare-pictures route-pictures``, ``make handoff``, ``make handoff-check`` and ``make equiv`` ran on the same build. ``make handoff`` gathered 42 files, each level's spare list and spare picture among them, and ``make handoff-check`` found every slack line equal for both levels in both modes. The later commits hold documents and this record, and one change of the flow scripts (8bc1634) that shares three repeated pieces without changing what they do: rebuilt from the floorplan on the release's synthesis netlists, both levels' netlists, spare lists, chain lists, GDS, LEF and DEF (its date aside) came out byte-equal to 8da843d's, and ``make spare-check``, ``make spare-check-faults``, ``make check-floorplan`` and the flow gate passed on them.

The RTL, model, testbench and test cases are release 1.2's patched copy: ``rtl/``, ``model/``, ``tb/`` and ``tests/`` of 2938b1e are equal, file by file, to what release 1.2's ``make eco-sources`` builds at d499de9. ``make equiv`` proved both final netlists of the release build equal to that RTL (exit 0, 27 s for the partition and 56 s for the top), and sign-off's ``equiv`` and ``rtl`` checks pass at both levels in the whole runs below.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record`` (be1bb6a)
     - run with ``--release`` (8da843d)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

``signoff/pending`` is empty. The top's gate-level row of release 1.2 was removed, because ``gatesim`` passed all 24 runs, from starts 1 to 3 and all ones, on the trial layout of aa5d904 and again in the whole run. No probe was run on release 1.3's netlist, since nothing failed. The fault of the check that the row described is kept in the hand-off notes' weaknesses (:doc:`../doc/handoff`).

.. code-block:: text

   PASS  structure    7 of 7 items passed      spare latches listed under [[allow]] with the scan lockups
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed    setup +0.135 ns (scan_in[27] to u_beam3/scan_in[3]),
                                               hold +0.064 ns (u_config.response_address[4] to u_egress.pack_data[36]/SCD)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS nsb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``--release`` runs at 8da843d ended ``SIGNOFF PASS nsb_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults`` and ``SIGNOFF PASS nsb_top: 31 passed; not applicable: frozen, rebuilt, faults``. The extra check in each is ``record``, which compared the run's figures with ``runs/signoff.csv`` as the whole runs wrote it.

Before and after
----------------

Release 1.2's figures are those of its record (:doc:`2026-12-23-release-1.2`), its partition and its hand-off top ``nsb_top_eco1``. Its partition's placed cells and the row utilization of both levels were read from a build of d499de9, whose partition and top are byte-equal to release 1.2's as its record shows. Release 1.3's figures come from the whole runs above, ``reports/final.area.txt`` of each level and the project's checks in the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsb_beam`` 1.2
     - ``nsb_beam`` 1.3
     - top 1.2 (``nsb_top_eco1``)
     - top 1.3 (``nsb_top``)
   * - placed cells
     - 44,256
     - 45,095
     - 68,022
     - 70,714
   * - spare cells, groups and area
     - none
     - 1,104 in 24 groups, 13,717 um2
     - none
     - 1,794 in 39 groups, 22,290 um2
   * - cell area
     - 682,519 um2
     - 694,042 um2
     - 1,063,267 um2
     - 1,100,132 um2
   * - row utilization without spares, with spares
     - 67.38%
     - 67.17%, 68.52%
     - 83.87%
     - 85.02%, 86.78%
   * - setup and hold slack (slow, fast)
     - +0.307, +0.061 ns
     - +0.202, +0.061 ns
     - +0.204, +0.068 ns
     - +0.135, +0.064 ns
   * - flat skew and insertion, ``clk_core``
     -
     -
     - 0.479, 3.200 ns
     - 0.413, 2.837 ns
   * - flat setup and hold, ``clk_core``
     -
     -
     - +0.380, +0.062 ns
     - +0.303, +0.061 ns
   * - clock transition, typical at register pins, and flat at the slow corner
     - 97 ps
     - 106 ps
     - 119 ps, 0.282 ns
     - 122 ps, 0.334 ns
   * - scan chains, longest
     - 8, 590
     - 8, 596
     - 41, 961
     - 41, 970
   * - power, typical corner
     - 48.0 mW
     - 47.7 mW
     - 266.8 mW
     - 267.7 mW
   * - IR drop (the top's from the bumps)
     - 0.123%
     - 0.120%
     - 0.304%
     - 0.284%
   * - wire
     - 2,072.0 mm
     - 2,145.8 mm
     - 4,834.0 mm
     - 5,135.2 mm
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0

The spares take 2% of each level's cell area, as the plan sets, and add 3.6% to the partition's wire and 6.2% to the top's. The top's setup slack fell by 0.069 ns, to a scan input's port path into a partition. At the flow's final timing the top's worst path is the core reset into a partition (+0.187 ns), and its global route is tightest at the band's centre beside the partitions' pins, as in release 1.2, with an overflow of 20 ahead of detailed routing (12 in release 1.2). Hold stayed within 4 ps of release 1.2's at both levels.

The layout checks on release 1.3 (``make layout-checks``, 7 passed, 0 failed), in excerpt:

.. code-block:: text

   clock_tree: clk_core registers 26805 insertion 2.837 limit 5.1 skew 0.413 limit 0.7 pass
   flat_timing: func slow_1p08V_125C clk_core setup wns 0.303 tns 0.000 pass
   flat_timing: func fast_1p32V_m40C clk_core hold wns 0.061 tns 0.000 pass
   clock_slew: clk_core nets 4831 pins 36540 worst 0.334 at u_beam2/sram_clock13814/A limit 0.4 over 0 pass
   clock_rule: nsb_beam ... off Metal4 and Metal5 1531 um (3.4%), longest piece 24.9 um
   clock_rule: nsb_top ... off Metal4 and Metal5 3697 um (4.9%), longest piece 115.5 um on clknet_leaf_6_clk_core
   floorplan: utilization 67.2% without spares, 68.5% with 13717 um2 of spares ... target 66% pass
   ir_drop: levels added 0.404% against 2.5% pass

``make checks`` passed: the chain flush of both levels (8 chains of 4,762 flops in the partition, the longest 596, and 41 chains of 26,959 flops with the partitions, the longest 970), the four-state reset check and the testbench's ``null`` run on both final netlists.

Early checks on the first layout with spares
--------------------------------------------

Before closure, the first layout with spares (the working build that became aa5d904) was put through the checks that a spare could break. Sign-off's ``equiv``, ``rtl`` and ``crossings`` passed at both levels, and ``structure`` failed at the partition on its 24 spare lockup latches, which were not listed under ``[[allow]]``. They are latches by design, with every input tied low, so both levels' configurations list ``spare_*_dllrq_1_*`` beside the scan lockups, and ``structure`` then passed at both levels. The project's equivalence (``make equiv``, exit 0 at both levels), the chain flush (``make scan-shift``, 8 and 41 chains) and the floorplan and scan check (0 failed at both levels) passed with the spare flops on the chains. The equivalence job needed no change for the spares (tools/README.rst). Sign-off's ``slack``, ``electrical`` and ``clocks`` passed on the same layout, and ``gatesim`` passed all 24 runs at the top.

The outline, pins and floorplan
-------------------------------

The first trial (2104cb4) let the floorplan size the band from the cell area as before. The weight hold's cells asked for one more row, so the die grew to 3,224.16 x 2,143.26 um, and the pin placer, which follows the netlist, moved 319 of the top's 385 signal pins. From be1bb6a the band keeps release 1.2's 128 rows and the top's pins are placed from release 1.2's hand-off pin order (``flow/nsb_top.pin_order.txt``). The DEFs of release 1.3 and of a build of d499de9 were compared: the die, rows, tracks and macro places are equal at both levels, and every pin is equal in place and shape. The partition's pins are placed by the pin placer as before, and came out equal.

Spare cells
-----------

Each group holds four inverters, four buffers of drive 2, two of drive 4, two delay cells, four ``nand2``, four ``nor2``, two each of ``a21oi``, ``o21ai``, ``a22oi``, ``mux2`` and ``xor2``, two antenna diodes, two scan flops with asynchronous reset, a clock gate, a lockup latch, nine tie-low cells and a tie-high cell, 46 cells and 571.5 um2. The spare stage asks for 2% of the placed cell area, 25 groups in the partition and 39 at the top, a quarter of them beside units. The partition's grid search found room for 18 of its 19 grid groups on the rows, so it has 24 groups (18 on the grid at a pitch of 223.7 um, 2 each beside ``u_interp``, ``u_pilot_store`` and ``u_coef_bank``). The top has 29 on the grid at 183.8 um and 10 beside ``u_config``, the solver's sequence timers and ``u_egress``. The stage prints the count that it asks for first and the grid points that it found after.

Every stage from the spares' stage to the final database held each spare to the level's list, and ``make spare-check`` read each of the seven databases of both levels again: 0 faults. ``make spare-check-faults`` planted a move, a resize, an open reset and a removal in a copy of the partition's final database, and the check found all four. The spare flops are on the clock tree and on the chains (48 in the partition's chains and 78 in the top's own), and the chain flush passed with them.

.. figure:: ../doc/images/nsb_top_spares.png

   The top's spare groups on release 1.3's routed layout, drawn by ``make spare-pictures`` (``doc/images/nsb_top_spares.png``). The partition's are in ``doc/images/nsb_beam_spares.png``.

Release 1.2's change on these spares
------------------------------------

``scripts/spares/reach.py`` maps each cell that release 1.2's ECO added (136 without filler) onto the group cells that stand in for it, such as a ``nand2`` and an inverter for an ``and2`` or a tree of two-input gates for a wider one, and matches those to distinct spares of release 1.3's top within 200 um of where the ECO placed the cell. It ran on the start and final DEFs of release 1.2's top from a build of d499de9, whose change list equals the one in release 1.2's record (622 rerouted nets), and on the top's spare list of this release.

.. list-table::
   :header-rows: 1

   * - group cell
     - needed
     - met within 200 um
     - spares of the type within 200 um of some added cell
   * - ``inv_1``
     - 61
     - 49
     - 100
   * - ``buf_2``
     - 38
     - 37
     - 97
   * - ``nor2_1``
     - 34
     - 34
     - 39
   * - ``a22oi_1``
     - 21
     - 19
     - 22
   * - ``nand2_1``
     - 20
     - 20
     - 44
   * - ``a21oi_1``
     - 10
     - 10
     - 22
   * - ``buf_4``
     - 8
     - 7
     - 32
   * - ``antennanp``, ``dllrq_1``, ``o21ai_1``, ``sdfrbpq_1``
     - 2 each
     - 2 each
     - 6, 2, 9, 14
   * - ``dlygate4sd3_1``, ``slgcp_1``
     - 1 each
     - 1 each
     - 4, 2

Of 202 group cells needed, 186 were met from 22 groups, and 16 were not: 12 inverters, 2 ``a22oi``, a buffer of drive 2 and one of drive 4. The change's two tie cells would come from ties that the used spares free. Release 1.2's change is dense in the register file's read mux, where 20 ``a22oi`` replaced 19, so a change of that size there would need the groups within about 300 um, or a second pass after routing, to be made in metal alone. The cells of the added types with no spare of their own (``and2``, ``or2`` to ``or4``, ``nor3``, ``nor4``, ``nand3``, ``nand4``, ``a21o``, ``a221oi``, ``nand2b``, ``nor2b``, ``buf_8``) were taken as their stand-ins, and the stand-ins' extra delay was not timed.

CI
--

``.ci/run`` on a clean clone of 9e0aefb, with an empty home folder and 4 jobs, passed 15 steps and failed none in 1,343 s, and on a clean clone of 8d279fb, after the flow change of 8bc1634, again 15 of 15 in 1,443 s. The steps of release 1.2's ECO level left CI, and the hold's mutants, the solver's unit testbench and the two spare checks joined it.

What was not run
----------------

- The kit's stricter antenna deck of the sign-off command's closing notes, ``make risks`` and the figure over every strap were not run with the release. They were run afterwards on the same build (:doc:`2026-12-24-release-1.3-measurements`), and the hand-off notes' tables give their figures.
- No ATPG was run. The chain flush shows that the chains shift, not a fault coverage.
- No metal-only fix was made from the spares. The mapping above is a count, not a fix.
