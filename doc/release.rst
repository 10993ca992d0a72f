Release 1.0
===========

Release 1.0 of horncastle-nsb is commit **6f05408** (tag ``release-1.0``). Its layout, views and figures come from that commit, built from a clean clone with an empty build folder by ``make signoff``. The run record is :doc:`../runs/2026-12-23-release-1.0`.

What is signed off
------------------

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
------------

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
------------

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
