Releases
========

Each release of horncastle-nsb is named by its commit. Its layout, views and figures come from that commit, built from a clean clone with an empty build folder by ``make signoff``.

Release 1.7
-----------

Release 1.7 is not signed off. Its candidate, commit **6de4bd3** (the design of 8d23c1d), gives ``SIGNOFF PASS`` at both levels in their whole runs, and with ``--release`` once its record is added (a29fdbb), but the partition's placed utilization of 73.6% misses the specification's 66% and stands in ``signoff/pending``. Release 1.4.1 stays the last signed-off release.

Release 1.7 mends the null criterion for every phase sequence of the snapshots. A pilot gain below 0x400 is set by the errors of the pilot solution rather than by the interferers, and the fit of gain and delay carried those independent errors into the nulls between pilots. The solver now also writes such a weight as I and Q, and the partition fits a segment whose pilots all have small gains on I and Q (:doc:`beam`, "Small gains"). The model's check over 22 seeds gives a worst shortfall of -5.0 dB and a look gain within 0.43% between pilots, against up to +6.9 dB and 1.87% before (:doc:`model`, "Results"). The band takes 135 rows and the die is 3,224.16 by 2,165.94 um (6.98 mm2). The fitter's windows and the rotators' Q registers have clock gates of their own, and the partitions' clock pins are balanced one stage after the top's registers (:doc:`../runs/2026-12-25-release-1.7-small-gains`).

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record`` (6de4bd3)
     - run with ``--release`` (a29fdbb)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``nsb_top``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

Release 1.6
-----------

Release 1.6 is not signed off. Its second candidate, commit **c5b49db**, gives ``SIGNOFF PASS`` at both levels in their whole runs, and the project's own checks pass, but the partition's placed utilization of 71.8% misses the specification's 66% and stands in ``signoff/pending``. Release 1.4.1 stays the last signed-off release.

Release 1.6 mends two faults in the function and lays both levels out again. The solver's substitution takes its scale from lower bounds on the loading that each pilot's factor holds, kept beside the factor (:doc:`solver`, "Scale of the substitution"), so that no setting of ``FORGET``, ``LOAD_INIT`` and ``LOAD_STEP`` saturates it and a commit of ``LOAD_INIT`` without ``REINIT`` changes no solve. The partition's delay words give their differences a shared exponent (:doc:`beam`, "Coefficient words"), so that no fitted delay is clipped for any step that the unwrap leaves at any carrier from 4,096 to 130,815 bins. The flat checks across the hierarchy read each level's parasitics for their corner. The band takes the 130 rows that the top's cells need, so the die is 3,224.16 by 2,147.04 um (6.92 mm2). A net whose extracted resistances leave its pins apart has its DEF wiring written in another order of the same shapes.

The first candidate, 69173fd, left the top's gate-level check open (:doc:`../runs/2026-12-25-release-1.6`). The second opens the partition's weight gate, fitter's gate and output stages' gates during its reset, so that their asynchronously reset registers take their reset values even when a simulation starts with the reset low (:doc:`design_review`, C8), with assertions and planted faults for these gates. The top repairs its input ports' hold against the earlier budget that the flat checks give them, and the route takes a clock trunk piece that the router narrowed again onto another way. The partition draws 41.70 mW and the top with its four partitions 220.49 mW. The run record is :doc:`../runs/2026-12-25-release-1.6-second-candidate`.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record`` (c5b49db)
     - run with ``--release`` (c5b49db)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``nsb_top``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

The first candidate's runs (69173fd) gave ``SIGNOFF PASS`` in the partition's whole run (29 passed) and with ``--release`` (30 passed), and ``SIGNOFF OPEN`` in the top's whole run, with ``gatesim`` open.

Release 1.5
-----------

Release 1.5 is not signed off. Its candidate, commit **abf012c**, lays both levels out again to draw less power with the same function, clocks, grade, outline, pin order and macro places. Clock gates written in the RTL take the output FIFO's entries, the registers written at initialization, a carrier change or a fit, the registers loaded once a bin, the interpolator's engines, now updated in place, and the solver's registers that change in few of its clocks (:doc:`plan`, "Clock gating"). ``STATUS`` bit 6 ``CARRIER_FAULT`` (:doc:`interface`, "Carrier fault flag") is part of the sources, so ``nsb_top`` is again the hand-off top, and the level ``nsb_top_eco2`` and release 1.4's patches have left the main line. The partition draws 41.64 mW against the goal of 42.0 mW, and the top with its four partitions 218.75 mW against 235.0 mW. The run record is :doc:`../runs/2026-12-24-release-1.5`.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record`` (abf012c)
     - run with ``--release`` (abf012c)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``nsb_top``
     - ``SIGNOFF FAIL``, 28 passed, ``gatesim`` and ``parasitics`` failed
     - not run

``signoff/pending`` holds the top's two failed checks with their figures. Commit 8ab4907 changes only the interpolator's simulation-only copies, whose assertions fired before any reset in the top's gate-level runs, and leaves every netlist as it was. Its whole runs were not made. Release 1.4.1 stays the last signed-off release.

Release 1.4.1
-------------

Release 1.4.1 is commit **2d2027d**. It keeps the clock rule's spacing in release 1.4's metal-only ECO. The ECO's route puts routing obstructions around every held clock trunk on Metal4 and Metal5, so that new wires keep 0.42 um from the trunks (:doc:`eco`, "Routing"), and the clock rule check of ``make layout-checks`` and ``make eco-checks`` now fails on signal wire within that spacing (:doc:`checks`, "Clock trunks"). On release 1.4 the check found one trunk piece with a new wire at 0.216 um. In release 1.4.1 that wire's jog on Metal5 lies one track further east and no piece at any level has signal wire within the spacing. Only Metal5 differs from release 1.4's hand-off top, in three shapes. Every timing, power and wire figure is release 1.4's. The partition and release 1.3's top are byte-equal to release 1.4's. The run record is :doc:`../runs/2026-12-24-release-1.4.1`.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record`` (d75d062)
     - run with ``--release`` (2d2027d)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``nsb_top_eco2``
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 32 passed

``signoff/pending`` is empty. The partition's unit testbench now runs in CI with an exit status that follows its verdict, and CI runs its layout and function steps side by side (:doc:`testbench`).

Release 1.4
-----------

Release 1.4 is commit **792651e**. It adds ``STATUS`` bit 6 ``CARRIER_FAULT`` (:doc:`interface`, "Carrier fault flag") to release 1.3's routed top as a metal-only ECO from its spare cells (:doc:`eco`, "Metal-only ECO"), and hands off the ECO's top, the level ``nsb_top_eco2``, as the top view. The ECO takes 15 spares (11 gates, 3 buffers and a scan flop on the ungated ``clk_core`` tree), connects them with new wiring on Metal1 to Metal5 and routes 39 nets again, holding the wiring of every other net. No cell is added, removed, moved or resized, and the base layers, TopMetal1, TopVia1, TopMetal2 and TopVia2 are unchanged. The partition and the start are release 1.3's. The run record is :doc:`../runs/2026-12-24-release-1.4`.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - run with ``--release`` (792651e)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed (c4d72d9)
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top``
     - ``SIGNOFF PASS``, 30 passed (c4d72d9)
     - ``SIGNOFF PASS``, 31 passed
   * - ``nsb_top_eco2``
     - ``SIGNOFF PASS``, 31 passed (b4d3b96)
     - ``SIGNOFF PASS``, 32 passed

``signoff/pending`` is empty. ``nsb_top_eco2``'s ``frozen`` check kept ``base_layers``, ``pins``, ``pin_order`` and ``outline`` with TopMetal2 and TopVia2 held, and counted 0 cells added, removed, resized or moved and 39 nets rerouted, against 47.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.4 (``nsb_top_eco2``)
     - release 1.3 (``nsb_top``)
   * - setup and hold slack
     - 0
     - +0.155 and +0.064 ns
     - +0.135 and +0.064 ns
   * - worst path through the spares taken, setup (slow) and hold (fast)
     - 0
     - +0.167 and +0.285 ns
     -
   * - flat skew and insertion, ``clk_core``
     - 0.7 and 5.1 ns
     - 0.412 and 2.837 ns
     - 0.413 and 2.837 ns
   * - static IR drop, top from the bumps and both levels added
     - 1.0% and 2.5%
     - 0.282% and 0.401%
     - 0.282% and 0.401%
   * - power, typical corner
     -
     - 267.74 mW
     - 267.73 mW
   * - wire
     -
     - 5,136.7 mm
     - 5,135.2 mm
   * - spares
     -
     - 1,779 left (22,105 um2), 15 taken
     - 1,794 (22,290 um2)
   * - DRC, LVS, stricter antenna deck
     - no violation
     - clean, clean, no violation
     - clean, clean, no violation

The figures of release 1.3's top are those of its whole run in the same build, with the bumps written again from its own die.

Release 1.3
-----------

Release 1.3 is commit **8da843d**. It is the next base layout of both levels. The weight hold of release 1.2 is in the RTL, model and testbench, and both levels were laid out again from the sources with spare cells for metal-only fixes, on release 1.2's outline, floorplan, pins, grids, constraints and limits. ``nsb_top`` is the hand-off top once more. The run record is :doc:`../runs/2026-12-23-release-1.3`.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - run with ``--release``
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

Both levels are signed off, and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3
     - release 1.2
   * - setup and hold slack, partition
     - 0
     - +0.202 and +0.061 ns
     - +0.307 and +0.061 ns
   * - setup and hold slack, top
     - 0
     - +0.135 and +0.064 ns
     - +0.204 and +0.068 ns (``nsb_top_eco1``)
   * - flat skew and insertion, ``clk_core``
     - 0.7 and 5.1 ns
     - 0.413 and 2.837 ns
     - 0.479 and 3.200 ns
   * - spare cells, partition and top
     - about 2% of the cell area
     - 1,104 in 24 groups (13,717 um2) and 1,794 in 39 groups (22,290 um2)
     - none
   * - partition row utilization without and with spares
     - 66% at least
     - 67.2% and 68.5%
     - 67.4%
   * - IR drop from the bumps, power with the partitions
     - 1.0%
     - 0.284%, 267.7 mW
     - 0.304%, 266.8 mW
   * - DRC, LVS
     - clean
     - clean
     - clean

Each group of spares holds logic, buffers, delay cells, antenna diodes, two scan flops on the clock tree and the chains, a clock gate and a lockup latch, with its own ties. The spares are FIRM and, apart from the flops, dont_touch, and every stage and ``make spare-check`` hold each of them to the level's spare list. The spare lists and pictures are hand-off views (:doc:`handoff`, "Spare cells"). Release 1.2's ECO, mapped onto release 1.3's spares, would have found 186 of the 202 group cells that it needs within 200 um of where its cells were placed.

Release 1.2
-----------

Release 1.2 is commit **d499de9**. It adds the weight hold (:doc:`interface`, "Weight hold (release 1.2)") to release 1.1's routed top as a functional ECO (:doc:`eco`), and hands off the ECO's top as the top view. The partition is release 1.1's, byte for byte. The run record is :doc:`../runs/2026-12-23-release-1.2`.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - run with ``--release``
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top``, release 1.1's top and the ECO's start
     - ``SIGNOFF OPEN``, 29 passed, open: ``gatesim``
     - ``SIGNOFF FAIL``, 30 passed, failed: ``gatesim``
   * - ``nsb_top_eco1``, the ECO's top and the top of release 1.2
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 32 passed

The partition and the ECO's top are signed off. ``nsb_top`` still ends open on the gate-level check's fault that release 1.1 records. It is the start of the ECO and is not handed off in release 1.2. The ECO's top passes all 24 gate-level runs, because a random start's values follow the netlist's names. The fault of the check stands, and its pending rows are kept.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2 (``nsb_top_eco1``)
   * - setup and hold slack of the top
     - 0
     - +0.204 and +0.068 ns (release 1.1's top: +0.263 and +0.068 ns)
   * - flat skew and insertion, ``clk_core``
     - 0.7 and 5.1 ns
     - 0.479 and 3.200 ns
   * - flat setup and hold
     - 0
     - +0.380 ns (slow) and +0.062 ns (fast)
   * - cells added, removed, resized and moved, as sign-off counts them; nets rerouted
     - goals 176, 32, 0, 0; 800
     - 134, 32, 0, 0; 622
   * - IR drop from the bumps, power with the partitions
     - 1.0%
     - 0.304%, 266.8 mW
   * - DRC, LVS
     - clean
     - clean (the kit's main rules; the partitions as black boxes signed off in their own run)

The ECO added 136 cells other than filler and removed 32 gates of the start that it had left dead. No cell of the start moved or changed size. It changed the base layers and the metal from Metal2 to TopMetal1, so it is not a metal-only change. The worst setup path through the new logic, the register read of ``HOLD``, has +0.355 ns in the flow's timing. The patched testbench passes all twelve runs, and 10 of 11 mutants of the hold logic are caught. The survivor cannot be seen under the specification (:doc:`testbench`).

Release 1.1
-----------

Release 1.1 is commit **31ad128**. The run record is :doc:`../runs/2026-12-23-release-1.1`.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - run with ``--release``
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top``
     - ``SIGNOFF OPEN``, 29 passed, open: ``gatesim``
     - ``SIGNOFF FAIL``, 30 passed, failed: ``gatesim``

The CORDIC's ``valid`` pipe is declared packed, so sign-off's RTL check passes at the top and its pending row is gone. The declaration changed the top's synthesis netlist (54,413 cells against 54,682, the same 7,831 registers), so the top was laid out again; the partition's netlist, DEF and GDS are equal to release 1.0's. The new top needed two flow changes: repair of the nets behind ``scan_mode`` with its case analysis lifted (a slew of 0.89 ns against 0.8), and buffers ahead of each partition's clock pin (a flat skew of 0.931 ns against 0.7 on the first candidate).

The partition is signed off. The top is not: it meets every limit of the specification, and its one open item, ``nsb_top:gatesim``, is a fault of the sign-off command, whose gate-level runs give the partition's RTL no power-on event. From random start 3 the core reset synchronizer powers up at 0 and the partitions' flops behind closed clock gates keep their random values, so beam 3 reads zero.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
   * - setup slack, partition and top
     - 0
     - +0.307 and +0.263 ns
   * - hold slack, partition and top
     - 0
     - +0.061 and +0.068 ns
   * - flat skew and insertion, ``clk_core``
     - 0.7 and 5.1 ns
     - 0.475 and 3.187 ns
   * - flat setup and hold
     - 0
     - +0.380 ns (slow) and +0.062 ns (fast)
   * - IR drop, top from the bumps, partition, added
     - 1.0%, 1.5%, 2.5%
     - 0.305%, 0.123%, 0.428%
   * - power, top with its four partitions
     -
     - 267.6 mW

Release 1.0
-----------

Release 1.0 of horncastle-nsb is commit **6f05408**. Its layout, views and figures come from that commit, built from a clean clone with an empty build folder by ``make signoff``. The run record is :doc:`../runs/2026-12-23-release-1.0`.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - run with ``--release``
   * - ``nsb_beam``, the beam partition
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
   * - ``nsb_top``, the top level with four partitions
     - ``SIGNOFF OPEN``, 28 passed, open: ``rtl``
     - ``SIGNOFF FAIL``, 29 passed, failed: ``rtl``

The partition is signed off. The top is not: it meets every limit of the specification, and its one open item is a fault of the sign-off command's RTL check (below).

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - die
     - under 7 mm2, about 1.5:1
     - 3,224.16 x 2,143.26 um, 6.91 mm2, 1.50:1
   * - setup slack at 150 MHz under the grade, partition and top
     - 0
     - +0.307 and +0.323 ns
   * - hold slack, partition and top
     - 0
     - +0.061 and +0.062 ns
   * - flat setup and hold across the hierarchy
     - 0
     - +0.448 ns (slow) and +0.004 ns (fast)
   * - skew and insertion across the hierarchy
     - 0.7 and 5.1 ns
     - 0.677 and 2.788 ns
   * - static IR drop, partition, top from the bumps, added
     - 1.5%, 1.0%, 2.5%
     - 0.123%, 0.357%, 0.480%
   * - power at the typical corner, top with the partitions
     -
     - 267.9 mW
   * - throughput, solve time, latency
     - 2 clocks a bin, 1,024 clocks a pilot, 13 clocks
     - 2.000, 988, 11
   * - null shortfall against the exact per-bin solution
     - 3 dB
     - -9.76 dB (bench), -4.7 dB worst of three scenarios (model)
   * - DRC and LVS
     - clean
     - clean at both levels

What is open
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and what stands in
   * - ``nsb_top:rtl:registers``, a fault of the sign-off command
     - 678 of 7,828 registers reported as differing
     - The check reads the CORDIC's unpacked ``valid`` pipe in reverse. ``make equiv`` proves both final netlists equal to the RTL.
   * - ``nsb_top:gatesim``, a fault of the sign-off command, not failing on this netlist
     - 24 of 24 runs pass
     - Sign-off gives a partition taken from RTL no power-on event. The layout of 2b5d53e failed every run from random start 3. ``make checks`` runs the bench on both levels' final netlists.
   * - four surviving mutants at the top
     - 28 of 30 caught, 18 of 20 in control logic
     - Described in :doc:`testbench`. Sign-off's bars are met. None of the four was shown to be equivalent.
   * - fault coverage
     - none given
     - No ATPG run has been made. The chain flush shows only that the chains shift.
   * - SRAM test
     - none
     - The macros' BIST ports are tied off (:doc:`integration`).

The weaknesses that were found by reasoning or by probes, and are not failures of a check, are listed in :doc:`handoff`.

Hand-off
--------

``make handoff`` gathers each level's GDS, LEF, Liberty at three corners, netlist with scan, parasitics at three corners, the SDC of each mode with its values resolved, pin order, supply pins and scan chains, and the grade script with its Liberty, into ``build/handoff`` with a checksum file. From release 1.2 the top's files are the ECO's top's, with the ECO's change list. :doc:`handoff` lists the files and gives the release figures. :doc:`integration` gives what the chip must provide.
