Release 1.4.1: the clock rule's spacing kept by the metal-only ECO
==================================================================

Release 1.4.1 is commit **2d2027d**. It is release 1.4 (:doc:`2026-12-24-release-1.4`) with one change to the layout of the hand-off top ``nsb_top_eco2``: one new wire of the metal-only ECO moves off a clock trunk that it came within the rule's spacing of. The clock rule check now measures that spacing at every level, and the ECO's route keeps it from every held trunk. The partition and release 1.3's top, the ECO's start, are byte-equal to release 1.4's.

Cause
-----

The ECO routes its nets in a session where every other net is a special wire, so a held trunk is fixed metal without its clock rule, and the router keeps only the layer's 0.21 um from it. The grade asks for double spacing on every trunk on Metal4 and Metal5. Measured by the extended check on release 1.4's build, one of the 3,389 trunk pieces of the ECO's top had signal wire within 0.42 um:

.. code-block:: text

   clock_rule: nsb_top_eco2 spacing: 1 of 3389 trunk pieces on Metal4 and Metal5 with signal wire within the rule's spacing (0.42 um), 0 of them near another trunk, closest 0.216 um, 1 with a net of the 39 rerouted
   clock_rule: near: clknet_0__000367_ Metal5 (1724.92 1230.40) (1752.68 1230.80) net6758 at 0.216 um

``net6758`` is the ``STATUS`` address decode that the patch taps, and ``clknet_0__000367_`` is the root of a gated clock in ``u_config``. The main flow's layouts had none: 0 of 2,088 pieces in the partition and 0 of 3,389 in release 1.3's top.

Fix
---

``flow/eco_route.tcl`` puts a routing obstruction 0.21 um wider on every side around each held trunk wire at the rule's width on Metal4 and Metal5 (3,210 of them), so that the layer's spacing from the obstruction makes up the rule's 0.42 um. The router reports the trunks' own vias and tapers against the obstructions (3,609 reports: 3,605 shorts and 4 spacing reports, each between an obstruction and one of 223 nets, all of them nets on the clock rule, and none naming a routed net). Those go to a report of their own, and the stage still fails on any violation that names a routed net. The obstructions are not written into the scratch DEF. The same nets routed again with 0 violations, and ``net6758``'s jog on Metal5 moved 0.48 um east, clear of the trunk's end. No other net's wiring changed.

How it was built
----------------

1. A clean clone of d75d062, with ``build`` a link to an empty folder and the locked limits beside it, ran ``make signoff`` with sign-off 1.6d, ``SIGNOFF_FLAGS=--record`` and 6 jobs a level, in 96 min 46 s. It built both levels from the grade to routed GDS and views, applied the ECO, ran the whole sign-off of ``nsb_beam``, ``nsb_top`` and ``nsb_top_eco2`` and then the project's checks, which passed (55 passed, 0 failed, with ``layout-checks`` 7 of 7 and ``eco-checks`` 9 of 9). The recorded figures stayed within the record's tolerance, so ``runs/signoff.csv`` did not change.
2. The clone moved to 2d2027d, which adds the CI, testbench and document changes of this release and the flag register's paths in ``make eco-paths``. ``make route views eco`` rebuilt the patched source copy alone, whose testbench script changed, and left every layout as it was. Each level then ran with ``--release`` and an ``--out`` folder of its own, and ``make handoff handoff-check``, ``make equiv``, ``make eco-paths`` and ``make eco-pictures`` ran on the same build.

``make handoff`` gathered 43 files and their checksums, ``make handoff-check`` found every slack line equal (59,994 in each mode of the partition, 112,818 and 102,879 in the top's modes), and ``make equiv`` ended with exit 0 for the partition (32 s), release 1.3's top (78 s) and the ECO's top against the patched RTL (71 s). The pictures of the ECO's top and its spares in ``doc/images`` are those of this build.

The three GDS files have SHA-1 ``24c3f238`` (partition), ``6fd7ce8c`` (release 1.3's top) and ``76fb03f2`` (the ECO's top, release 1.4's was ``e1288547``). The first two are release 1.4's.

Sign-off
--------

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

``signoff/pending`` is empty. The ECO level's whole run, in excerpt:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  slack        42 of 42 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  routing      6 of 6 items passed, 895 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  lvs          11 of 11 items passed, 864 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS nsb_top_eco2: 31 passed; not applicable: rebuilt, faults, record

Clock rule spacing
------------------

``make layout-checks`` and ``make eco-checks`` in the clean clone, on the layouts of this release:

.. list-table::
   :header-rows: 1

   * - level
     - trunk pieces on Metal4 and Metal5
     - with signal wire within 0.42 um
     - tapers into pins with signal wire within 0.42 um (not judged)
     - near supply, pins, obstructions (not judged)
   * - ``nsb_beam``
     - 2,088
     - 0
     - 7 of 105, closest 0.275 um
     - 0, 0, 0
   * - ``nsb_top`` (release 1.3's top)
     - 3,389
     - 0
     - 9 of 179, closest 0.275 um
     - 0, 0, 4
   * - ``nsb_top_eco2``, release 1.4
     - 3,389
     - 1, of a rerouted net, at 0.216 um
     - 9 of 179, closest 0.275 um
     - 0, 0, 4
   * - ``nsb_top_eco2``, release 1.4.1
     - 3,389
     - 0, and 0 of the 39 rerouted nets
     - 9 of 179, closest 0.275 um
     - 0, 0, 4

A taper is the router's narrow piece into a tree cell's pin, which keeps the layer's spacing (0.21 um) in the main route as in the ECO, so the check counts it apart and DRC judges it. The four pieces near obstructions at the top lie beside the partitions' outlines. The check failed on a copy of the partition with a Metal5 wire of ``scan_en`` planted 0.30 um beside its clock root (3 pieces, closest 0.000 um where the planted wire crossed a second piece), as :doc:`../doc/checks` records.

Before and after
----------------

Release 1.4's figures are its record's, from its own clean-clone build. Release 1.4.1's come from the whole run above, ``make eco-paths`` and the stage's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.4.1
   * - trunk pieces with signal wire within the rule's spacing
     - 1
     - 0
   * - setup and hold slack, sign-off (slow, fast)
     - +0.155, +0.064 ns
     - +0.155, +0.064 ns
   * - read path, ``u_ingress.in_data[2]`` to ``u_config.response_value[6]/D``, setup at slow, typical and fast
     - +0.167, +2.644, +4.039 ns
     - +0.167, +2.644, +4.039 ns
   * - the flag's register, setup into its D at slow and hold at fast
     - +0.823, +0.294 ns
     - +0.823, +0.294 ns
   * - worst hold through the spares taken, slow, typical, fast
     - +0.842, +0.483, +0.280 ns
     - +0.842, +0.483, +0.280 ns
   * - nets rerouted (bound 47), cells added, removed, resized, moved
     - 39, 0, 0, 0, 0
     - 39, 0, 0, 0, 0
   * - new wire on Metal2, Metal3, Metal4, Metal5
     - 601, 1,862, 633, 1,751 um
     - 601, 1,862, 633, 1,751 um
   * - new vias on Via1 to Via4
     - 169, 179, 74, 71
     - 169, 179, 74, 71
   * - router violations, sign-off DRC
     - 0, 0
     - 0, 0
   * - masks changed against release 1.3's top
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - power, typical corner, and wire
     - 267.74 mW, 5,136.7 mm
     - 267.74 mW, 5,136.7 mm

The flag register's figures for release 1.4 were taken by ``make eco-paths`` at 2d2027d on a copy of release 1.4's database and parasitics, since that target timed the register only from this release on. Against release 1.4's GDS, only Metal5 differs, in three shapes of ``net6758`` (a comparison of the top cell's shapes layer by layer, with KLayout). The jog moved by one track without changing its length, so every wire and via figure is the same. Sign-off's wire capacitance rose by 0.00001 pF at each corner.

What was not run
----------------

The extra DRC rules of the kit were not run at the top, as in release 1.4. The stricter antenna deck of the sign-off notes was not run again, since the change is one Metal5 jog of the same length on a net that the deck passed in release 1.4. ATPG was not run. The 3,609 reports against the keep-outs were sorted by the nets that they name, all of which carry the clock rule, and were not read one by one.

CI
--

``.ci/run`` on a clean clone of 83ae760 with an empty HOME passed all 23 steps in 13 min 58 s (838 s), with the layout steps on four threads beside the function steps on seven. The steps ``beam-unit`` (the partition's unit testbench, whose script now exits with its verdict) and ``eco-clock-rule`` are new. The same run serial on 9393445 took 1,821 s for 20 steps.
