Hand-off
========

horncastle-nsb is handed to the chip as two hardened levels, the top ``nsb_top`` and the beam partition ``nsb_beam`` that it places four times, each with its layout, views, netlist, parasitics and constraints, and the grade that both were built on. The chip's side of the interface is in :doc:`integration`.

Views
-----

``make handoff`` copies each level's files into ``build/handoff/LEVEL/`` and the grade into ``build/handoff/grade/``, and writes the SHA-256 of every file into ``build/handoff/SHA256SUMS``. Where the routed layout is out of date it runs the flow first, so a release is gathered only after its layout has been built and signed off. ``HANDOFF=FOLDER`` gathers into another folder, and ``make clean`` removes ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``LEVEL/final.gds``
   * - abstract
     - ``LEVEL/LEVEL.lef``
   * - timing under the grade, one file a corner
     - ``LEVEL/LEVEL.CORNER.lib`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist with the scan chains stitched
     - ``LEVEL/final.v``
   * - parasitics, one file a corner
     - ``LEVEL/final.CORNER.spef``
   * - constraints of the functional and shift modes
     - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
   * - pin order
     - ``LEVEL/LEVEL.pins.txt``
   * - supply pins
     - ``LEVEL/LEVEL.supply.txt``
   * - scan chains
     - ``LEVEL/LEVEL.scan_chains.txt``
   * - spare cells, each with its cell, group, place and orientation
     - ``LEVEL/LEVEL.spares.txt``
   * - picture of the spare groups
     - ``LEVEL/LEVEL.spares.png``
   * - grade script and the graded Liberty of the cells and SRAMs that it wrote
     - ``grade/grade.py``, ``grade/CORNER/*.lib``

From release 1.3 both levels are laid out again from the sources, which hold the weight hold of release 1.2, and the top's files are those of ``nsb_top`` once more. Release 1.2's top, an ECO on release 1.1's routed top, stays buildable from its own commit, d499de9 (:doc:`eco`).

Release 1.4's top was the metal-only ECO of release 1.3's routed top, the level ``nsb_top_eco2``, with release 1.3's partition. Its hand-off took the top's files from ``build/nsb_top_eco2`` and also held the list of spares that the ECO took (``nsb_top/nsb_top.spares_used.txt``), each with its role and the nets of its pins. Release 1.5 lays both levels out again from sources that hold ``CARRIER_FAULT``, so ``make handoff`` and ``make handoff-check`` take the top from ``build/nsb_top`` once more, and release 1.4.1's hand-off still builds from its own commit, 2d2027d. A file is copied again only when its source is newer, so each release's hand-off goes into a folder of its own (``HANDOFF=FOLDER``).

On release 1.4's build (792651e, the ECO's GDS with SHA-1 ``e1288547``) the hand-off held 43 files and their checksums, and ``make handoff-check`` found the slack of every endpoint equal in both modes of both levels, with 59,994 lines in each mode of the partition, 112,818 in the top's functional mode and 102,879 in its shift mode. On release 1.4.1's build (2d2027d, the ECO's GDS with SHA-1 ``76fb03f2``) the hand-off again held 43 files, and ``make handoff-check`` found the same line counts equal in every mode of both levels. On release 1.5's candidate (abf012c, in its release clone) the hand-off held 43 files, and ``make handoff-check`` found every slack line equal: 60,162 in each mode of the partition, and 113,304 and 103,365 in the top's modes. That hand-off is of a candidate that is not signed off (:doc:`release`). Release 1.4.1's top hand-off SDCs name another reference register than release 1.3's, because on the ECO's layout another register's clock arrival lies nearest the mean. Written from release 1.3's own layout by the same rules, they are byte-equal to release 1.3's.

The LEF and Liberty views are written from the routed layout and its extracted parasitics, one corner a session, because a view written with several corners loaded takes the slow delays. The top's session reads the partition's views of the same corner. Both read the functional SDC without its ``set_driving_cell`` lines, which name the slow library. The LEF is written in the slow corner's session and holds the die outline, every port and the supply straps.

The Liberty views carry the grade: ``max_capacitance`` at 80% of the kit's value and ``max_transition`` at most 0.8 ns. Timing with them needs the SDC's derates, 1.134 late and 0.95 early on cells and 5% on nets, so that the aging derate is not lost at the chip. The views already hold these derates in their setup and hold values, but not in their clock-to-output delays, which the chip's derates scale as those of any cell.

The pin order lists every signal pin and every supply strap, edge by edge (N, E, S, W) and in order along each edge, with its layer, its position in um from the west end of a north or south edge or from the south end of an east or west edge, and its width along the edge. A strap that runs across the die is listed at both edges that it reaches. The supply pin file gives every shape of ``VDD`` and ``VSS`` as a rectangle in die coordinates.

The scan chain file has a line ``chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH`` for each chain, followed by its cells from ``scan_in`` to ``scan_out``, each flop as ``flop NAME`` and each lockup latch as ``lockup NAME`` where it stands. A top chain that runs through a partition ends its line with ``partition INSTANCE CHAIN`` and a length of 0, and its cells are those of that chain in the partition's file.

The project's SDCs source the sign-off helper that sets the port budgets against the layout's mean clock arrival, which an integrator's machine does not have. The hand-off SDCs are therefore written from them on the routed layout by ``flow/handoff_sdc.tcl``, with every value resolved: each port budget stands as a number against the clock pin of the register whose arrival lies nearest the mean at all three corners, as sign-off chooses it, so the files name leaf pins of the delivered netlist and hold for that netlist only. ``make handoff-check`` times each level in each mode at the three corners once with the project's SDC and once with the hand-off copy, and requires the slack of every endpoint of every path group to be equal; it was seen to fail when one output budget of the partition's functional copy was changed from 3.9996 to 4.2 ns. On release 1.0, OpenSTA alone read the top's files from the hand-off folder with no warning: the graded Liberty of the cells, SRAMs and partition, the netlist, the slow corner's SPEF and the functional SDC. It gave worst setup +0.32 ns and hold +0.31 ns at the slow corner.

Spare cells
-----------

Both levels hold spare cells, so that a later fix can be made in the metal and via layers alone. The spares stand in groups of 46 cells, each group placed as a block over four rows among the design's own cells. About three quarters of a level's groups lie on a grid over its rows, and the rest beside the units most likely to change, each at the centre of a slice of that unit's registers. Every group holds the same cells.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - pins
   * - ``sg13g2_inv_1``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - inputs tied low, output open
   * - ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 2 each
     - inputs tied low, output open
   * - ``sg13g2_antennanp``, antenna diode
     - 2
     - open
   * - ``sg13g2_sdfrbpq_1``, scan flop
     - 2
     - ``CLK`` on the ``clk_core`` tree, ``SCE`` on ``scan_en``, ``SCD`` and ``Q`` in a scan chain, ``D`` tied low, ``RESET_B`` tied high
   * - ``sg13g2_slgcp_1``, clock gate
     - 1
     - ``GATE``, ``SCE`` and ``CLK`` tied low, ``GCLK`` open
   * - ``sg13g2_dllrq_1``, lockup latch
     - 1
     - ``D``, ``GATE_N`` and ``RESET_B`` tied low, ``Q`` open
   * - ``sg13g2_tielo``
     - 9
     - drives the group's low inputs, at most 8 each
   * - ``sg13g2_tiehi``
     - 1
     - drives the flops' ``RESET_B``

A group's ties drive its own cells only. The spares are made after global placement and before the scan stitching, which takes the spare flops into the chains as it does every other flop. The combinational spares, the clock gate, the latch, the ties and the tie nets are dont_touch, so repair, the clock tree and the router never size, buffer or remove them. The flops are not dont_touch, because the tree builder stops at a flop that is, and they are clocked and stitched as the design's flops are. Every spare is FIRM from its first legalization on, so no later stage moves it. Each stage from the spares' stage to the final one holds the level's spares to its spare list (place, cell, status, dont_touch and connections), writes ``reports/spares.STAGE.txt`` and stops on a fault. ``make spare-check`` reads every one of those databases again.

The spare list (``LEVEL/LEVEL.spares.txt``) has a line ``NAME CELL GROUP X Y ORIENTATION`` for each spare, after comment lines that begin with ``#``. X and Y are the lower-left corner of the placed cell in um, as in the DEF. A group is named ``grid_NN`` on the grid and after its unit beside one (``u_config_NN``), with a number that is unique in the level, and each spare's name begins with ``spare_`` and its group's name.

The figures below are read from each level's spare list and ``reports/spares.final.txt`` of release 1.3's build (:doc:`../runs/2026-12-23-release-1.3`), whose every stage found each listed spare as listed. The cell area is that of ``reports/final.area.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - on the grid
     - beside units
     - cells
     - area
   * - ``nsb_beam``
     - 24
     - 18
     - 6: ``u_interp`` 2, ``u_pilot_store`` 2, ``u_coef_bank`` 2
     - 1,104
     - 13,717 um2, 1.98% of the cell area
   * - ``nsb_top``
     - 39
     - 29
     - 10: ``u_config`` 4, the ``*_time`` registers of ``u_solver`` 3, ``u_egress`` 3
     - 1,794
     - 22,290 um2, 2.03% of the cell area

The partition's share of 2% asks for 25 groups, 19 of them on the grid, and its grid found room for 18 on the rows. The chip holds the partition's spares four times, 6,210 spares in all with the top's.

.. figure:: images/nsb_beam_spares.png

   The partition's spare groups on release 1.3's layout (``doc/images/nsb_beam_spares.png``), drawn by ``make spare-pictures`` with ``flow/spare_picture.py`` from the level's ``final.def`` and spare list. Groups on the grid are blue and groups beside units red, each numbered as in the spare list.

.. figure:: images/nsb_top_spares.png

   The top's spare groups on release 1.3's layout (``doc/images/nsb_top_spares.png``), drawn in the same way. The bounding boxes of groups 34 and 35, beside ``u_solver``, overlap that of grid group 17.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix leaves every cell of the layout where it is and changes the metal and via layers only. Its logic is synthesized with the groups' cell types alone, and each cell of the result is taken from an unused spare of that type in a group near the logic that it connects to. The spare's inputs are taken off their tie and joined to the fix's nets, and the new wiring is routed on the metal and via layers. Because no cell can be added or resized, timing and antenna faults of the new wiring are repaired with the spare buffers, delay cells and antenna diodes, or by moving a wire to another layer.

A spare flop is already on the clock tree, on ``scan_en`` and in a chain, so a fix that uses it needs no new clock wire and no scan splice. Only its ``D`` and ``RESET_B`` are taken off the ties. A used spare flop changes what its chain holds but not the chain's order or length, so the scan chain file stays as it is. The spare clock gate's ``CLK`` is tied low like its other inputs, and a fix that uses the gate wires its clock as well.

A spare that a fix uses keeps its place and its cell. The level's spare list is the reserve. A fix takes its spares from it, and the spares that it used leave the list, because every stage's check holds each listed spare to its ties. A fix in the partition uses the partition's spares and changes all four instances at the top, since they share one layout. A fix in the top's own logic uses the top's spares.

Figures
-------

The tables below give release 1.3's figures, commit 8da843d, beside release 1.0's (6f05408) for comparison. Release 1.3 was built from a clean clone of be1bb6a, whose layouts the release commit holds unchanged (:doc:`../runs/2026-12-23-release-1.3`). The IR drop from the bumps, the partition's IR drop and the chain flush come from that build's whole sign-off runs and ``make checks``. The risks and the top's IR drop over every strap were measured afterwards on the same build folder at 8da843d, with nothing rebuilt (:doc:`../runs/2026-12-24-release-1.3-measurements`). Release 1.0's figures are those of its record (:doc:`../runs/2026-12-23-release-1.0`). Releases 1.1 and 1.2 laid out the top again, and their figures are in :doc:`../runs/2026-12-23-release-1.1` and :doc:`../runs/2026-12-23-release-1.2`.

Static IR drop
~~~~~~~~~~~~~~

The top is fed from the flip-chip bumps that :doc:`integration` assumes, which its sign-off configuration lists as ``[power] sources`` (16 x 10 bumps at 200 um, 80 on each rail, written by ``scripts/risks/supply_sources.py`` from the routed die). Without them sign-off feeds each supply over the whole length of every TopMetal2 strap, which is the block's boundary and not the chip's supply, and that figure is given for comparison.

Release 1.3 was signed off with bumps written from a die one row taller than its own. Written again from release 1.3's die, the row of eight ``VSS`` bumps at y = 969.74 um feeds the strap 75.6 um further south, and every other bump feeds the same point. The configuration holds the new sources from 25d1d09, and the table gives the top's drop with both. The new row lowers the worst ``VSS`` drop from 3.41 to 3.38 mV, and ``VDD``'s stays at 3.34 mV.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.0
     - limit
   * - top, fed over every TopMetal2 strap
     - 0.182% (2.19 mV)
     - 0.218% (2.62 mV)
     -
   * - top, fed from the bumps of the release runs
     - 0.284% (3.41 mV)
     - 0.357% (4.29 mV)
     - 1.0%
   * - top, fed from the bumps written from release 1.3's die
     - 0.282% (3.38 mV)
     -
     - 1.0%
   * - partition, its own run
     - 0.120% (1.44 mV)
     - 0.123% (1.47 mV)
     - 1.5%
   * - both levels added, the top fed from the bumps of the release runs
     - 0.404%
     - 0.480%
     - 2.5%

Release 1.3's drop from the bumps of the release runs and the partition's come from the whole sign-off runs of the build of be1bb6a. The other two come from ``signoff run`` with ``--only ir -j 2`` on the same build at 8da843d, with a copy of the top's configuration without the sources and one with the new sources, each with an ``--out`` folder of its own. Sign-off counts each partition with the power of the partition's own run (47.7 mW in release 1.3). The resistance of the bumps, the redistribution layer and the package is not included.

Known risks
~~~~~~~~~~~

``make risks`` measures the three known risks on what the build folder holds and writes each one's figures into ``build/risks/``. It starts no flow step. ``make risk-bus``, ``make risk-timing`` and ``make risk-latency`` run one each. Timing is flat across the hierarchy at the slow corner with the graded Liberty and the committed functional SDC, loaded as the layout checks load it. Release 1.3's figures come from ``make risks`` on its build at 8da843d (3 passed, 0 failed), and release 1.0's from the same target on its own build.

.. list-table::
   :header-rows: 1

   * - risk
     - figure
     - release 1.3
     - release 1.0
     - limit
   * - input bus
     - wire of all 160 bits, port to partition pins
     - 632.4 mm: Metal5 42%, Metal4 23%, Metal3 25%, Metal2 8%, TopMetal1 2%
     - 656.4 mm: Metal5 44%, Metal4 23%, Metal3 25%, Metal2 7%, TopMetal1 2%
     -
   * -
     - longest bit, port to input register, to hub register, to the four partitions
     - 6.64 mm (bit 16: 0.14, 2.83 and 3.68 mm)
     - 6.57 mm (bit 45: 0.12, 2.99 and 3.46 mm)
     -
   * -
     - hub registers west of the band SRAMs' east end
     - 86 of 160 (median at x = 100 um)
     - 131 of 160 (median at x = 72 um)
     -
   * -
     - Metal5 and Metal3 tracks taken by the bus past the band SRAMs
     - 679 and 562, of 1,151 each
     - 660 and 586, of 1,160 each
     -
   * -
     - supply on Metal5 past the band SRAMs
     - 20 stripes on 58 tracks, 2,306 via pads and 765 patches on 401 tracks, which 210 of the bus tracks pass
     - 20 stripes on 58 tracks, 2,330 via pads and 777 patches on 404 tracks, which 206 of the bus tracks pass
     -
   * -
     - bus wire on the track next to a clock trunk wire past the band SRAMs
     - 24.1 um over 28 bits, at most 2.9 um (bit 23)
     - 37.3 um over 40 bits, at most 4.2 um (bit 21)
     -
   * -
     - overflow on gcells that a bus wire crosses, global route and route stages
     - 17 tracks on 24 gcells and 15 tracks on 17 gcells, at most 2 a gcell
     - 2 tracks on 2 gcells (one bus net, at most 1 a gcell), and none
     -
   * -
     - worst setup slack, ``s_axis_tdata`` to the lanes
     - +0.285 ns from the partition's input register to a lane register, after +0.897, +3.101 and +0.625 ns in the stages to the input register, the hub register and the partition's input register
     - +0.444 ns, after +1.254, +2.100 and +0.871 ns
     - 0
   * - lanes under aging
     - worst setup slack, multipliers and adder tree
     - +0.202 ns (``second_pass`` to a lane product register), +0.372 ns (lane product to accumulator)
     - +0.342 ns, +0.415 ns
     - 0
   * -
     - share of the period that the 8% aging derate takes on the worst lane path
     - 0.476 ns, 7.1% (0.465 ns, 7.0%, on the adder tree)
     - 0.477 ns, 7.2% (0.469 ns, 7.0%)
     -
   * -
     - largest transition on the worst path of each of the 2,152 lane and adder endpoints
     - 0.454 ns
     - 0.605 ns
     - 0.8 ns
   * - latency
     - input register to FIFO write, every start of frame of the ``workload`` run
     - 11 clocks
     - 11 clocks
     - 13 clocks

The hub registers were planned at the die centre, beside the partitions' pins. Release 1.3's placement leaves 86 of the 160 west of the band SRAMs' east end, most of them beside the input registers at the west end, where release 1.0's left 131, so for those bits the four partitions' copies of the bus, and not one bus, run past the band SRAMs. The figures of the bus and its slack are for that placement. The band has one row fewer than release 1.0's, hence 1,151 tracks on each layer in place of 1,160.

The overflow on the bus's gcells grew from release 1.0's. In release 1.3 it lies at the band's centre east of the band SRAMs, beside the partitions' pins (the worst gcells at about x = 1,300 to 1,380 um and y = 980 to 1,030 um), where the top's global route is tightest, and it is most of the die's overflow in both reports (17 of 22 tracks at global route and 15 of 19 at the route stage). The router left no violation there.

The clock trunks along the band keep to Metal4 and Metal5 (6,938 um on Metal5 and 3,729 um on Metal4 past the band SRAMs in release 1.3, and 308 um on Metal2 and Metal3). The latency stages are measured by a probe in the testbench that follows each start of frame through the pipeline of ``u_beam0`` in the RTL of the release commit.

.. list-table::
   :header-rows: 1

   * - register stage, taking the bin
     - clock edge after the input register
   * - hub register
     - 1
   * - partition input register
     - 2
   * - lane product of pass 0 (elements 0 to 3)
     - 3
   * - lane product of pass 1 (elements 4 to 7)
     - 4
   * - accumulator, both passes summed over the lanes
     - 5
   * - rounding, first output stage
     - 6
   * - partition output register, after two more stages
     - 9
   * - beam packing
     - 10
   * - FIFO write
     - 11

Scan chain flush
~~~~~~~~~~~~~~~~

``make scan-shift``, part of ``make checks``, shifts a pattern through every chain of each level's routed netlist and checks that it leaves ``scan_out`` after exactly the chain's length.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3
     - release 1.0
   * - partition
     - ``SCAN PASS``, 8 chains of 590 to 596 flops (4,762), 4 lockup latches
     - ``SCAN PASS``, 8 chains of 584 to 590 flops (4,714), 4 lockup latches
   * - top with the partitions
     - ``SCAN PASS``, 41 chains (26,959 flops, the longest 970), 39 lockup latches in the top's own chains
     - ``SCAN PASS``, 41 chains (26,687 flops, the longest 960), 38 lockup latches in the top's own chains

Release 1.3's flush ran in ``make checks`` within ``make signoff`` on the build of be1bb6a, and its lockup latches are those that the scan stitching of the same build reported. Its chains are stitched anew on its own placement and carry the spare flops, 48 in the partition's chains and 78 in the top's own. The project gives no fault-coverage figure. No ATPG run has been made on either level, and the chain flush shows only that the chains shift.

Open misses
~~~~~~~~~~~

Every miss stands in ``signoff/pending`` with its figure and cause. In release 1.6's second candidate it holds one row, ``floorplan-utilization-nsb_beam``: the partition places 71.8% of its rows against the specification's 66%. The delay words' shared exponent grew the partition's logic, and each further row of the partition would add 7.56 um to the die, which already takes 6.92 of the outline's 7 mm2. Both levels give ``SIGNOFF PASS``. The top's gate-level row, which stood in several earlier releases, went when the partition's gated registers took the clock during reset (:doc:`design_review`, C8).

The top's mutant check passes sign-off's bars with 26 of 30 mutants caught and 16 of 20 in control logic. The survivors are described in :doc:`testbench`.

Weaknesses
~~~~~~~~~~

These were found by reasoning or by probes. No check fails on them.

- The hand-off SDCs hold their port budgets as numbers against one register's clock pin of the delivered netlist. They hold for that netlist and layout only.
- The writer of the top's Liberty views leaves out the SDC's path exceptions with ``-to`` or ``-through`` and warns that the model may then be too tight. Which of the top's paths through its ports this changes was not examined.
- 3.4% of the partition's trunk wire and 4.9% of the top's still run off Metal4 and Metal5 in release 1.3, in pieces into pins of at most 24.9 and 115.5 um, at the layer's default width. The clock rule of the specification names Metal4 and Metal5 only.
- On release 1.0 the flat hold at the fast corner was +0.004 ns and the flat skew 0.677 ns against 0.7 ns. On release 1.1 they are +0.062 ns and 0.475 ns, on release 1.2's top +0.062 ns and 0.479 ns, and on release 1.3 +0.061 ns and 0.413 ns. The partitions' clock pins are delayed by three buffers each up to release 1.6 and by four from release 1.7, and the flow sets that number by a placement estimate of the arrivals, which gives the top's registers about 0.3 ns less than the routed top. Release 1.7's flat skew is 0.521 ns and its flat hold +0.060 ns.
- The functional ECO procedure (:doc:`eco`) adds new cells and does not use the spares. Metal-only fixes are made by the metal-only stage of release 1.4, which keeps the clock rule's spacing from the held trunks from release 1.4.1 on. From release 1.5 its scripts stay in the flow without make targets, and :doc:`eco` lists its limits and the inputs that a fix gives it.
- In release 1.7's candidate the partition's sign-off setup slack is +0.054 ns, on ``carrier_bin[5]`` into ``next_carrier`` through two hold buffers, and the top's +0.062 ns, both under the +0.10 ns that the project keeps from release 1.5 on. The partition's hold slack is +0.060 ns.
- The partition's sign-off hold slack in release 1.6's second candidate is +0.040 ns, on the input bus into ``input_data``, under the 0.05 ns that the project keeps from release 1.5 on. Repairing the partition's inputs 0.03 ns further gave +0.069 ns in the flow's timing, but the new partition views moved the top's tree below the solver's gate, and the top ended at -0.675 ns of setup on a solver multiplier path whose launching branch ran through two ``sg13g2_buf_2`` (:doc:`../runs/2026-12-25-release-1.6-second-candidate`, "Partition hold"). The top's tree on that branch answers strongly to small changes of the partition's views.
- The partition's workload power is 41.85 mW against the specification's 42.0 mW in release 1.7's candidate. Two layouts of nearly the same netlist before its last clock gates drew 42.06 and 43.94 mW, since the timing repair after the clock tree remaps logic differently from one layout to the next, so the margin is within the spread of a new layout.
- Pilot gains below 0x400 are fitted on I and Q without a reference phase, so such a weight turns between pilots by the element's whole delay. For the model's chain delays that is 0.028 turn a segment. A delay of about 0.03 reciprocal bin spacings (100 ns at the model's bin spacing) turns it half a turn a segment, and the fit of such weights was not examined there.
- ``edge_gap_x`` and ``edge_gap_y`` in ``flow/settings.tcl`` are typed as numbers that follow from the core margin and the site and row grid. They must be changed by hand with them.

Release run
-----------

Release 1.0 took its figures on the layout of the release commit, built from a clean clone with an empty build folder, in this order.

#. ``make signoff``, which builds both levels and their views (``make route views``), runs the whole sign-off of the partition and then of the top with ``--record``, and then ``make checks`` and ``make layout-checks``. The top's ``ir_drop_pct`` in ``build/signoff/nsb_top/report.json`` is the drop from the bumps, and the partition's is in ``build/signoff/nsb_beam/report.json``.
#. Each level with ``--release`` and an ``--out`` folder of its own.
#. The figure over every strap, from a copy of the top's configuration without the sources, run with ``--only ir`` and an ``--out`` folder of its own.
#. ``make risks`` for the risks' figures in ``build/risks/bus_route.txt``, ``congestion.txt``, ``timing.txt`` and ``latency.txt``.
#. ``make handoff`` and ``make handoff-check``, and ``make equiv``.

Release 1.2 followed the same order, with the ECO applied and its level signed off in ``make signoff`` at d499de9. Release 1.3 took steps 1, 2 and 5. Its ``make signoff`` also ran ``make hold-mutants``, ``make spare-check`` and ``make spare-check-faults``, and ``make spare-pictures`` and ``make route-pictures`` drew the pictures. Steps 3 and 4 were taken afterwards on the same build at 8da843d, with nothing rebuilt, together with the stricter antenna deck of the sign-off command's notes on the top's GDS, which found no violation and a largest ratio of 199.98 against 200 (:doc:`../runs/2026-12-24-release-1.3-measurements`).

Releases 1.4 and 1.4.1 also signed off the ECO's level and ran its checks and mutants in ``make signoff``. From release 1.5 ``make signoff`` signs off the two levels again and runs ``make flag-mutants`` beside ``make hold-mutants``.

If the die moves in a later release, ``python3 scripts/risks/supply_sources.py --toml signoff/nsb_top.toml`` writes the bumps of the new die into the top's configuration, which must be committed before the whole runs.
