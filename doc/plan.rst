Specification
=============

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam payload chip. One instance serves one eight-element feed cluster and forms four beams from a channelized input of 256 bins a frame. The weights are solved exactly at the sixteen pilot bins of each frame and interpolated in gain and delay between them. The block closes on IHP SG13G2 at 150 MHz under the project's space grade, at about 128,000 placed cells and sixteen SRAMs.

The ports, formats, registers and reset behaviour are in :doc:`interface`. The solver is described in :doc:`solver`, the partition in :doc:`beam`, the top-level units in :doc:`top`, the reference model in :doc:`model` and the testbench in :doc:`testbench`. The checks of the routed layout that sign-off does not make across the hierarchy are in :doc:`checks`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``nsb_top``
     - 1
     - ingress, configuration, capture, solver with its CORDIC, egress and output FIFO, four 256x32 SRAMs
   * - partition
     - ``nsb_beam``
     - ``u_beam0`` to ``u_beam3``
     - pilot store, fit, coefficient banks, interpolator, phase, weight FIFO, four lanes, combiner, one 256x32 and two 256x64 SRAMs

The partition is hardened once and placed four times. ``LANES`` is 4, the only value that keeps one bin every two clocks. With fewer lanes a bin takes ``8 / LANES`` clocks while bins arrive every two, so bins would be lost.

Data flow
---------

A bin beat enters the input register at the west end of the solver band and is registered again in the hub at the die centre, beside the partitions' pins. Each partition multiplies the eight samples by eight complex weights in four lanes over two clocks and sums them. The four beam words are packed into one 128-bit word, written into an asynchronous FIFO and sent on ``clk_link`` from the east end of the band.

The weights come from the pilots. Capture stores each pilot bin's snapshot. Every 1,024 clocks the solver updates one pilot's QR factor by Givens rotations, solves each beam's unit-gain constraint on it, converts the weights to a gain and a delay per element, and writes them into every partition's pilot store. The partition unwraps the delays, fits a quadratic per segment of 16 bins, and evaluates gain and delay at every bin by forward differences. The phase is the bin frequency times the delay, and a CORDIC turns gain and phase into the complex weight.

Latency
-------

The specification's limit is 13 clocks from the input register to the output FIFO write. An RTL assertion holds the figure.

.. list-table::
   :header-rows: 1

   * - stage
     - clocks
   * - hub register
     - 1
   * - partition input register
     - 1
   * - lane operand select
     - 1
   * - complex multiply
     - 2
   * - lane adder tree
     - 1
   * - pass accumulation
     - 2
   * - rounding and partition output register
     - 1
   * - beam packing
     - 1
   * - FIFO write
     - 1
   * - total
     - 11

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 6.666 ns
     - 40 ns
     - 0.2 ns
     - 0.05 ns
   * - ``clk_link``
     - 10 ns
     - 40 ns
     - 0.3 ns
     - 0.05 ns

``clk_core`` runs at twice the channelizer's 75 MS/s. The two clocks are asynchronous, and the only data crossing is the output FIFO. Its Gray pointers pass through two-stage synchronizers and are bounded by ``set_max_delay -ignore_clock_latency`` at 6.666 ns, the faster period. The resets cross through their own synchronizers.

The ``clk_core`` pin is on the west edge in the band. Its trunk runs along the band to the partitions' clock pins near the die centre, and its trunks from the root to the last buffer level above the leaves use a non-default rule of double width and spacing on Metal4 and Metal5, at both levels. The ``clk_link`` pin is on the east edge in the band and feeds only the link side of the FIFO. The limits are 0.7 ns of skew across the hierarchy and 5.1 ns of insertion delay, from the ``clk_core`` port to every register of both levels.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the wrapper ``nsb_clock_gate``, held open by ``scan_en``. Up to release 1.4 they gated the configuration registers, the solver between solves, the fitter, and the weight path while it waits for the data. Release 1.5 adds gates to save power, as given under "Clock gating" below.

Each SRAM is clocked from the lowest clock net that all its read-data registers share, through a buffer of its own beside its clock pin, so that the macro and the registers that take its read data see nearly the same clock. The tree's leaves take eight sinks, the kit's fanout limit. The tree builder takes a partition's clock pin as one sink, although the partition's registers lie 0.8 to 1.1 ns behind it, so the top's flow puts buffers ahead of each partition's clock pin until the middle of the partition's register arrivals meets the middle of the top's own, plus one stage of 0.1 ns (three on release 1.1's top, four from release 1.7). The placement estimate at that step gives the top's registers about 0.3 ns less than the routed top does, against the partitions' clock pins, so the partitions' middle would otherwise end that much early (0.31 ns on c5b49db and on 97135b1), and at 97135b1 the flat skew reached 0.72 ns.

Modes and corners
-----------------

The functional mode ``func`` and the scan shift mode ``shift`` are timed at ``slow_1p08V_125C`` with maximum RC, ``typ_1p20V_25C``, and ``fast_1p32V_m40C`` with minimum RC. In shift both clocks are 40 ns (25 MHz) and ``scan_en`` and ``scan_mode`` are held high by case analysis.

Grade
-----

The grade is derived from the installed kit at build time by ``scripts/grade``, and it only tightens the kit.

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - every ``max_capacitance`` at 80% of the kit's value, every ``max_transition`` at most 0.8 ns
     - Liberty copies of the cells and SRAMs, used by synthesis, the flow and sign-off
   * - 0.8 ns maximum transition on data nets and 0.4 ns on clock nets
     - SDC
   * - cell derate 1.134 late (5% OCV times 8% aging) and 0.95 early, nets 5% both ways
     - SDC
   * - double width and spacing on Metal4 and Metal5 for clock trunks
     - clock tree stage, both levels

The aging derate is applied to data and launch clock paths in setup and to capture clock paths in hold, which is what a late derate on every cell delay gives.

SRAM read margin
~~~~~~~~~~~~~~~~

The slow-corner clock-to-output of both SRAMs is 5.13 ns with a sharp clock and a light load, and 5.92 to 5.98 ns with the late derate at the 0.2 to 0.4 ns clock slew of a built tree. With 0.2 ns of uncertainty this leaves about 0.5 ns for the wire and the setup time of the register that takes the read data. Read data therefore goes into a register beside the macro, with no logic between, and that register is on the macro's clock leaf. Address hold is 0.92 to 1.11 ns at the slow corner over the same slews.

Floorplan
---------

A horizontal solver band runs from the west edge to the east edge through the middle of the die. P0 and P1 sit north of it and P2 and P3 south of it, so that the 160-bit input runs along the band on the whole layer stack and never through a channel between partitions. The plan's die was about 3,000 by 2,000 um (6.0 mm2, 1.5:1) with a band 350 um tall. The first synthesis counts set a die of 3,000 by 2,609 um (7.83 mm2, 1.15:1), over the specification's 7 mm2. The partition was then widened for the 1.5:1 outline, the band packed to 80%, the SRAMs' halos counted on their inner side only, and the partition's logic narrowed (:doc:`design_review`, A1 to A3 and C1). The die is now 3,224.16 by 2,147.04 um, 6.92 mm2 at 1.50:1.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - placement
   * - partition
     - 1,586.88 x 820.26
     - ``u_beam0`` R0 (north-west), ``u_beam1`` MY (north-east), ``u_beam2`` MX (south-west), ``u_beam3`` R180 (south-east), so that every pin edge faces the band
   * - channel between partitions
     - 39.84
     - plain vertical channels, on the 0.48 um grid within the specification's 40 um
   * - solver band
     - 3,224 x 510
     - input register at the west end, hub at the centre, egress and FIFO towards the east end, two 256x32 along each edge of the west part with pins facing the middle

Inside a partition, in its own coordinates, ``u_coef0`` and ``u_pilot`` sit side by side along the north edge with their pins facing south. ``u_coef1`` sits in MX at the west end of the south edge with its pins facing north. The partition's pins take the east part of the south edge, clear of the band SRAMs, which end 953 um from the die's west edge. The lanes sit near the pins, and the interpolator and phase units between the two banks, so the 160-bit bus reaches the lanes without crossing an SRAM strip.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - 256x32 SRAM
     - 416.64 x 118.78 um, 0.049 mm2
   * - 256x64 SRAM
     - 784.48 x 118.78 um, 0.093 mm2
   * - partition cells at synthesis, besides SRAMs
     - 0.548 mm2 (36,595 cells, 4,714 registers)
   * - partition cells with scan, the tree and repair
     - 0.684 mm2
   * - partition SRAMs with 10 um halos on their inner sides
     - 0.265 mm2
   * - partition outline, its rows at 66% (67.6% measured after routing)
     - 1,586.88 x 820.26 um, 1.30 mm2, on the 0.48 um track grid
   * - top cells with scan, the tree and repair
     - about 1.09 mm2, with the solver at 0.51 mm2 at synthesis
   * - band, 135 rows of 3.78 um
     - 3,224.16 x 510.30 um
   * - two partitions and a channel across the die
     - 2 x 1,586.88 + 39.84 + 2 x 5.28 edge gaps = 3,224.16 um
   * - two partitions and the band up the die
     - 2 x 820.26 + 510.30 + 2 x 7.56 edge gaps = 2,165.94 um

The partition's width sets the die's at about 1.5:1. Up to release 1.4 the partition's height and the band's followed from the cell counts at every synthesis, so the die shrank as the logic did. From release 1.5 the partition keeps release 1.2's 215 rows (see "Clock gating"), and the band has the 135 rows that the top's cells need at its utilization. Both levels are about twice the plan's cell estimates (27,000 and 20,000). Three rounds of area cuts at each took the partition from 0.91 to 0.62 mm2 and the solver from 0.78 to 0.51 mm2, and a fourth took the partition to 0.548 mm2 by narrowing its rotators, weights and forward differences. The floorplan check holds the die between 1.4:1 and 1.6:1.

The north edge of a partition holds ``u_coef0`` and ``u_pilot`` in 1,221 um of its 1,587. The band's two SRAM rows take 238 um of its height.

Routing resources
~~~~~~~~~~~~~~~~~

Metal1, Metal3 and Metal5 are horizontal at a 0.42 um pitch, Metal2 and Metal4 vertical at 0.48 um, and TopMetal1 vertical at 3.28 um. Along the band, 491 um tall, Metal3 and Metal5 give about 1,170 tracks each. The top's SRAMs block Metal1 to Metal4 in their rows, and each has about 110 signal pins on its edge facing the middle, so the 254 um between the rows (about 560 Metal3 tracks clear of the halos) carries about 430 nets of those SRAMs, mostly vertical within their own length, and the bus (165 nets) beside them. The bus can also take Metal5 above the SRAM rows, where the band's grid takes one strap in every 30 or so tracks. The plan's 350 um band left only 112 um between the rows, which is why the bus was first planned on Metal5. The pilot write buses (170 nets) and the beam buses (152 nets) run vertically from the hub into the partitions' pin regions on Metal2 and Metal4. A 40 um channel gives 83 tracks on each vertical layer, which only supplies and a few control nets use.

Utilization is 66% of the rows in the partitions, for die cost, and 80% in the band.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal5, with Metal5 and TopMetal1 for their grid and their supply pins on TopMetal1. The top also routes on TopMetal1, and TopMetal2 carries its power straps.

Power
-----

Partitions use Metal1 rails with Metal5 and TopMetal1 straps, and Metal5 stripes across the SRAMs' Metal4 supply pins. The top adds TopMetal2 straps over the whole die and joins them to the partitions' TopMetal1 by ``add_pdn_connect``. The static IR-drop limit of 2.5% per rail is shared between the levels, since their drops add: 1.5% inside a partition and 1.0% at the top.

Clock gating
~~~~~~~~~~~~

Release 1.5 lowers the power with the same function by clock gates written in the RTL. Each is an instance of ``nsb_clock_gate`` with ``scan_en`` on its test enable, so that scan shift clocks every flop. Its enable comes from registers through a few gates in the same clock and is timed by the gating check. An enable is never taken a clock later to meet that check, and a register whose gate cannot meet it stays ungated.

.. list-table::
   :header-rows: 1

   * - kind
     - registers
     - check
   * - default
     - every register that release 1.5 gates but the engines' states. The register keeps its own load and hold multiplexer, and the gate repeats that load, so it removes clock edges and changes no value.
     - an assertion labelled ``gate_open_`` beside the gate, that the gate is open in every clock in which the register loads
   * - engines
     - the interpolator's element states, one gate for each pass. The gates alone hold the states, which have no hold multiplexers.
     - ungated copies of the states in simulation alone, compared in every clock by ``gate_holds_low`` and ``gate_holds_high``

The SRAM macros are never gated, nor the read registers of their wrappers, so each macro and its read register stay on one ungated clock net. The read path has about 0.5 ns after the derated clock-to-output (see "SRAM read margin"), and on the first route a 256x64 macro on a branch apart from most of its read registers missed by 0.42 ns (record "First route of both levels", "SRAM clocks"). The gates are listed in :doc:`beam`, :doc:`solver` and :doc:`top`, each under "Clock gates".

The power goals are locked in the sign-off limits of both levels. They hold at the typical corner (``typ_1p20V_25C``, mode ``func``) on the testbench's ``workload`` run.

.. list-table::
   :header-rows: 1

   * - level
     - goal
     - release 1.4
   * - partition ``nsb_beam``
     - at most 42.0 mW
     - 47.74 mW
   * - top with its four partitions
     - at most 235.0 mW
     - 267.74 mW

The release 1.4 figures are those of its ``--release`` sign-off runs (record "Release 1.4: power by unit, by class of cell and by gating candidate"). The gates and their enables add cells, and the partition keeps release 1.2's 215 rows, so its rows are fuller than 66%.

Scan
----

Scan is full, with mux-D flops, and every chain stays in one clock domain and under 1,500 flops. A partition has eight chains, and the top has eight on ``clk_core`` and one on ``clk_link``, which gives 41 scan ports. The first synthesis counted about 11,000 core flops at the top, more than four chains can take, so the top's core chains were doubled from the plan's four. No chain ends on the first stage of a synchronizer: each first stage is stitched right before its own second stage. A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain passes from one clock branch to another. Scan ports are declared in the RTL, with outputs tied low until the chains are stitched after global placement.

Spare cells
-----------

From release 1.3 both levels hold spare cells, so that a fault found after the base layers are made can be fixed in metal alone. The spares stand in groups of 46 cells, sized from the 134 cells that release 1.2's functional ECO added: logic gates, buffers of drive 2 and 4, delay cells, antenna diodes, two scan flops of the design's own type, a clock gate and a lockup latch, with the group's own tie cells (:doc:`handoff`, "Spare cells"). The groups take about 2% of each level's cell area. Three quarters of them stand on a grid over the rows, at the pitch that this area gives, and a quarter beside the units where a change is most likely: the partition's segment control and its pilot and coefficient stores, and the top's register file, the solver's sequencing and the egress. Global placement counts their area in its density, and they are made after it and before the scan stitching, so that the spare flops join the clock tree and the chains like any flop. They are FIRM from their first legalization, and every spare but the flops is dont_touch. The synthesized cell count does not include them.

RTL freeze
----------

The RTL is frozen at commit 491605b. The freeze at d08c681 was reopened once, for the outline: the partition's rotators, weights and forward differences were narrowed in cc87ce2, c90a803 and 491605b (:doc:`design_review`, A1 to A3), each with the model changed bit for bit, and both levels were laid out and signed off again. Any later change of the RTL reopens the review of its unit and a whole sign-off run of both levels.

Release 1.3 lifts the freeze for one change alone: the weight hold (register ``HOLD``, :doc:`interface`), which release 1.2 added to the routed top as a functional ECO from patches of the RTL, model and testbench. Those patches are now applied to the sources, because the next base layout has to hold the change that the hand-off top already has; a layout that left it out would take the function back. The RTL after the change is byte-equal to release 1.2's patched RTL, and its netlist is proved equal to it (release 1.3's record in ``runs/``). No other RTL change is taken with it, and the freeze stands again at the commit that applied the patches.

Release 1.5 lifts the freeze for two changes. ``CARRIER_FAULT``, which release 1.4 made as a metal-only ECO, is applied to the sources with its model and testbench changes, and clock gates recover power with the same function (see "Clock gating"). The review of both is in :doc:`design_review`, P1 to P5.
