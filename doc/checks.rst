Layout checks
=============

The routed layout of both levels is held to the targets that sign-off does not measure across the hierarchy. Sign-off times each level alone, with the partition as a macro at the top, so the flat timing of the whole block and the clock tree from the top's clock ports to the partitions' registers are checked here. The checks read what the flow leaves in ``build/nsb_beam`` and ``build/nsb_top`` (``final.odb``, ``final.v``, ``final.CORNER.spef`` and the final stage's reports) and never start a flow step. ``make layout-checks`` runs them one after another, prints the result of each and ends with a line ``N passed, N failed``. Their own outputs go to ``build/layout_checks``.

.. list-table::
   :header-rows: 1

   * - make target
     - script in ``scripts/layout_checks``
     - target
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - no negative setup or hold slack on any clock, flat, in func and shift mode, at the slow and fast corners
   * - ``flat-clock-tree``
     - ``clock_tree.tcl``
     - insertion delay at most 5.1 ns and skew at most 0.7 ns from each clock port to every register of both levels, at the slow corner
   * - ``hold-share``
     - ``hold_share.py``
     - hold buffers under 2% of the cell area at each level
   * - ``flat-clock-slew``
     - ``clock_slew.tcl``
     - transition at most 0.4 ns on every pin of the clock networks, flat, at the slow corner
   * - ``clock-rule``
     - ``clock_rule.tcl``
     - every clock trunk at both levels on a rule of double width and spacing on Metal4 and Metal5, its wires there at double width, and no signal wire within the rule's spacing of them
   * - ``layout-floorplan``
     - ``floorplan.tcl``
     - at least 66% utilization in the partition, and plain channels between partitions at most 40 um wide
   * - ``ir-drop``
     - ``ir_drop.py``
     - static IR drop at most 1.5% in the partition and 1.0% at the top, 2.5% per rail added

Flat timing
-----------

Both levels' routed netlists are read and linked under ``nsb_top`` with its hierarchy kept, so that each partition's parasitics can be read onto its instance. The top's SPEF is read for the top, and the partition's SPEF once for each of ``u_beam0`` to ``u_beam3`` with ``-path``. The graded Liberty of the slow and fast corners is loaded, the committed SDC of the top is read for the mode after the clock tree is marked as built (so that the port budgets count from the registers' mean clock arrival, as in sign-off), and every clock is propagated. Slack is grouped by the endpoint's clock, so the recovery and removal checks and the bounded crossings count with the clock that captures them. Each corner reads each level's parasitics extracted for that corner (``final.CORNER.spef``, the capacitance times 1.12 at the slow corner and 0.88 at the fast one), as sign-off and the flow's own final timing do.

Clock tree and clock transition
-------------------------------

A register's clock arrival is taken midway between its early and late arrival, as the SDC's port budgets take it, and the skew is the spread of these arrivals over every flop of the clock at both levels. The insertion delay is the latest late arrival. SRAMs and clock gates are no registers here. The transition check walks each clock from its port through buffers, inverters and clock gates to the registers and SRAMs, and stops with an error if a register of the clock is not reached. It takes the worse of the rising and falling transition at every pin it passes.

Clock trunks
------------

A trunk is a clock net that drives a buffer, an inverter, a clock gate or a partition's clock pin, from the clock port down to the nets of the last buffers above the registers. Each trunk must carry a non-default rule whose Metal4 and Metal5 width and spacing are at least twice the layer's, and every Metal4 and Metal5 segment of it must be at least twice the layer's width. The router's patches at vias are no wires and are left out. A narrow piece no longer than a cell row that lands on a pin of its own net is the router's taper into that pin and is counted apart.

No metal of another signal net, another trunk included, may come within the rule's spacing (0.42 um, twice the layer's) of a trunk wire on Metal4 or Metal5. The distance is taken between rectangles, corner to corner where they do not face each other, and every wire and via shape of other nets on the two layers is measured. A taper keeps the layer's spacing alone in the router, so signal wire near one is counted on a line of its own and left to DRC. Supply metal, pins of other nets and obstructions are fixed in the router's view, as ``flow/route.tcl`` takes them, and are also counted on lines of their own. The check prints the count, the closest distance and the first five places for each level. Given the list of nets that a metal-only fix routed again (``REROUTED_NETS``), it also counts the pieces that have one of those nets beside them.

Utilization and channels
------------------------

Utilization is the standard-cell area, fill aside, over the area of the partition's rows, which the SRAMs and their halos have already cut. The specification's 66% sets the partition's size and so the die's cost, so a sparser partition fails and a denser one is left to routing. At the top, two partitions whose outlines face each other with no cell between them leave a plain channel. A gap that holds cells is the solver band and is only reported.

Hold buffers and IR drop
------------------------

The final stage sums the area of the hold buffers (instances named ``holdN``) and of every standard cell but fill in the routed database, and writes both to ``reports/final.area.txt``. The check reads these figures and fails on a report older than the database. The IR drop is taken from the ``ir_drop_pct`` figure of a whole sign-off run of each level, which must have read the DEF that the build folder holds. The flow itself runs no power-grid analysis, so without such a run the check fails.

Floorplan check
---------------

``make check-floorplan``, which CI runs, holds the placed design of each level to its plan: macro orientations and halves, keep-outs, utilization within 4 points of the plan, pin sides, scan flops and chains, and routing and supply layers. At the top it also holds the die between 1.4:1 and 1.6:1. A miss that ``signoff/pending`` lists as ``floorplan-NAME-LEVEL`` is printed with its key and not counted, as the partition's utilization is in release 1.6 (71.7% of its rows). On the layout of 9b03674 it failed the outline at 1.15:1 (3,000.48 x 2,609.46 um) and the band at 66.6% against the 80% now planned. On the layout of the fourth whole runs it passes at 1.50:1, with the band at 79.1% and the partition at 64.8% of their rows after placement.

Not checked here
----------------

The routing layers of each level (signals on Metal1 to Metal5 in the partition and up to TopMetal1 at the top, supplies on TopMetal1 and TopMetal2) are held by sign-off's routing check through the top layers in each level's configuration, so no script repeats them. The skew check leaves out the SRAMs' clock pins, whose timing sign-off checks on each SRAM path.

Results
-------

Run by ``make signoff`` on the layout of release 1.0 (:doc:`../runs/2026-12-23-release-1.0`), with the IR drop taken from that command's whole sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - flat setup, func, slow
     - ``clk_core`` 0.448 ns, ``clk_link`` 1.313 ns
     - pass
   * - flat hold, func, fast
     - ``clk_core`` 0.004 ns, ``clk_link`` 0.127 ns
     - pass
   * - flat setup and hold, shift
     - setup 18.146 ns slow, hold 0.004 ns fast on ``clk_core``
     - pass
   * - clock tree, ``clk_core``
     - 26,533 registers, insertion 2.788 ns, skew 0.677 ns
     - pass
   * - clock tree, ``clk_link``
     - 154 registers, insertion 0.611 ns, skew 0.014 ns
     - pass
   * - hold buffers
     - 0.82% in the partition, 0.45% at the top
     - pass
   * - clock transition
     - worst 0.265 ns on ``clk_core``, 0.118 ns on ``clk_link``
     - pass
   * - clock trunks, partition
     - 157 trunks, all on the rule, no narrow segment of 2,173 on Metal4 and Metal5, 82 tapers into pins; trunk wire 45,001 um, of which 949 um (2.1%) on Metal2 and Metal3, the longest piece 18.9 um
     - pass
   * - clock trunks, top
     - 272 trunks, all on the rule, no narrow segment of 3,327 on Metal4 and Metal5, 160 tapers into pins; trunk wire 73,606 um, of which 2,933 um (4.0%) on Metal2, Metal3 and TopMetal1, the longest piece 78.5 um
     - pass
   * - utilization
     - 67.4% in the partition
     - pass
   * - channels
     - 39.84 um between ``u_beam0`` and ``u_beam1`` and between ``u_beam2`` and ``u_beam3``, no cells
     - pass
   * - IR drop
     - 0.123% in the partition, 0.357% at the top fed from the bumps, 0.480% added
     - pass

The trunk check judges the rule and the width on Metal4 and Metal5, and gives the trunk wire on every layer as a figure without a bar. Until the release, the router could take trunks onto any signal layer. On the layout of 2b5d53e, 19.3% of the partition's trunk wire and 20.2% of the top's ran off Metal4 and Metal5 at the default width. The router's clock layers are now Metal4 and Metal5, and what remains off them are the pieces into the tree cells' pins. The flat hold at the fast corner fell from +0.017 to +0.004 ns with that change, and the flat skew rose from 0.622 to 0.677 ns.

Failing on a bad input
----------------------

Each check was seen to fail once. The flat timing and the IR drop failed on earlier layouts, the clock trunks failed on the layout of 2327972 (10 narrow segments) and on a trial of the 1.5:1 outline (two narrow pieces at the clock ports), and an earlier partition layout with a 40.52 um narrowed wire into its clock pin failed the trunk check too. The others fail on a test case in ``tests/cases/layout_checks``, whose Tcl file the check sources after it has read the design (``CASE``).

.. list-table::
   :header-rows: 1

   * - command
     - printed
   * - ``CASE=tests/cases/layout_checks/late_partition_clock.tcl make flat-clock-tree``
     - ``clock_tree: clk_core registers 27493 insertion 3.523 limit 5.1 skew 1.386 limit 0.7 FAIL``
   * - ``CASE=tests/cases/layout_checks/weak_clock_root.tcl make flat-clock-slew``
     - ``clock_slew: clk_core nets 6755 pins 41075 worst 0.523 at u_beam0/clkbuf_1_0__f_clk_core/A limit 0.4 over 2 FAIL``
   * - ``CASE=tests/cases/layout_checks/trunk_without_rule.tcl make clock-rule``
     - ``clock_rule: nsb_beam trunks 204 of 1336 clock nets, 1 without the rule, 0 rules not double, 22 nets with narrow segments of 1393 on Metal4 and Metal5 (longest 2.72 um on clknet_2_4_0__00162_) FAIL``
   * - ``CASE=tests/cases/layout_checks/wire_beside_trunk.tcl make clock-rule``, a Metal5 wire of ``scan_en`` 0.30 um beside the partition's clock root
     - ``clock_rule: nsb_beam spacing: 3 of 2088 trunk pieces on Metal4 and Metal5 with signal wire within the rule's spacing (0.42 um), 0 of them near another trunk, closest 0.000 um`` and ``FAIL``
   * - ``CASE=tests/cases/layout_checks/loose_floorplan.tcl make layout-floorplan``
     - ``floorplan: utilization 54.5% (618141 um2 of cells in 1134172 um2 of rows) target 66% FAIL`` and ``floorplan: gap u_beam0 to u_beam1 49.44 um wide, 0 cells, plain channel of at most 40 um FAIL``
   * - ``hold_share.py --build build/layout_checks/cases/hold nsb_beam``, with ``tests/cases/layout_checks/hold_share.area.txt`` as the partition's area report beside its database
     - ``hold_share: nsb_beam 15900 um2 of 773297 um2, 2.06% against under 2.0% FAIL``
   * - ``ir_drop.py --reports tests/cases/layout_checks/ir/signoff --build tests/cases/layout_checks/ir/layout --level nsb_beam 1.5 --level nsb_top 1.0``
     - ``ir_drop: nsb_top 1.300% of its share 1.0% FAIL``
