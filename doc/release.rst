Releases
========

Each release of horncastle-nsb is named by its commit. Its layout, views and figures come from that commit, built from a clean clone with an empty build folder by ``make signoff``.

Release 1.2 (not released)
--------------------------

Release 1.2 adds the weight hold (:doc:`interface`, "Weight hold (release 1.2)") to release 1.1's routed top as a functional ECO (:doc:`eco`). It is not released: no clean-clone run of all three levels from one commit has finished.

- On the working build of commit 7fcdffc, whose top is release 1.1's, the ECO added 84 cells (the patch's 81 gates, the two flops and the clock gate), moved 5 pins of the start to new nets and removed 32 gates of the start left dead. The ECO's top met setup by +0.202 ns and hold by +0.131 ns at the fast corner in the flow's final timing (release 1.1's top: +0.247 and +0.131 ns), and ``make eco-checks`` passed every check: the floorplan and scan check, flat setup +0.380 ns and hold +0.062 ns, flat skew 0.479 ns and insertion 3.200 ns, clock transition 0.282 ns, the chain flush (41 chains, the longest 961) and the null run on the final netlist (-9.76 dB).
- The ECO level's sign-off was run whole only on an earlier ECO layout of the same build (commit b0cb133's stage): equivalence, RTL, frozen and goals passed there, and the electrical check failed on two clock leaves at a fanout of 9 and a new gated clock of 248 fF, which 7fcdffc's stage mends. That run and the clean-clone run of b0cb133 are recorded in :doc:`../runs/2026-12-23-release-1.2-trials`.
- The patched testbench passes all twelve signed-off runs, and ten of eleven mutants of the hold logic are caught; the one that survives is unobservable under the specification (:doc:`testbench`).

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

``make handoff`` gathers each level's GDS, LEF, Liberty at three corners, netlist with scan, parasitics at three corners, the SDC of each mode with its values resolved, pin order, supply pins and scan chains, and the grade script with its Liberty, into ``build/handoff`` with a checksum file. :doc:`handoff` lists the files and gives the release figures. :doc:`integration` gives what the chip must provide.
