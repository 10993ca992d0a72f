Release 1.7 candidate: small-gain weights fitted on I and Q
===========================================================

The model's bit-accurate null check met the null criterion in ``main_lobe`` only for some phase sequences of the snapshots. With seeds 3, 4, 14 and 16 in place of seed 1, the model of a2d28ba missed it by 6.27, 6.87, 4.20 and 3.40 dB at bin 255 of beam 0, and the look gain ``|w^H a - 1|`` between pilots reached 1.87%, 1.39%, 1.77% and 1.49%. The RTL gives the same weights bit for bit.

Cause and mend
--------------

The rounding of each snapshot to 10 bits leaves a random matrix in every pilot's factor, about 1/6 LSB squared per element and snapshot, and it moves each pilot's solution by about 0.01 per element along that pilot's noise directions. The pilots keep their nulls, but their errors are independent. Elements 1 and 6 of beam 0 have exact gains of 0.0007 to 0.0019, so those errors set their phases, which turned by up to a third of a turn from pilot to pilot. A fit in gain and delay then runs along an arc between two such weights, not along the chord, and carries the errors into the nulls between and beyond the pilots. Refitted in floating point from the same pilot values, a fit of I and Q relative to the look delay left -6.5 to -14.6 dB on all 22 seeds (a one-off script, not kept).

The solver now writes, for a gain below 0x400, the weight as signed 8-bit I and Q in bits 31 to 16 of the pilot gain word, from a quarter-wave table and a pair of small multipliers (274a391). The partition fits a segment whose pilots all have such a gain on I and Q and rotates the result from ``(I, Q)`` at angle 0. Gains of 0x400 or more are fitted as before, so the locked ``workload`` case, whose smallest solved gain is 0x5E9, stays byte-equal. ``forget_low`` is the one bench case whose expected beams changed.

.. list-table::
   :header-rows: 1

   * - check (``make model``)
     - a2d28ba
     - 274a391 and later
   * - ``main_lobe``, seeds 1 to 22, worst shortfall
     - +6.87 dB (seed 4), 4 seeds over 3 dB
     - -5.0 dB
   * - ``wideband`` and ``several``, worst shortfall
     - -8.3 and -8.0 dB (seeds 1 to 6)
     - -7.0 and -8.0 dB (seeds 1 to 22)
   * - look gain off, between pilots, worst
     - 1.87%
     - 0.43%
   * - the same with the fit on I and Q off, seeds 3, 4, 14 and 16
     - (the design)
     - 3.4 to 6.9 dB, must fail, fails

Layout
------

The new logic took the top's synthesis from 57,406 to 59,380 cells. With the band at 130 rows, the rows were 88.0% full and the routed top missed setup by 0.227 ns on the solver's multiplier and divider, after +0.192 ns at the clock tree. The band now takes 135 rows, the height that the cells need at the band's 80%, and the die is 3,224.16 by 2,165.94 um (6.98 mm2). The scan-chain stage failed once on the new top because a synchronizer pair led a clock branch, and it now orders branches by their first flop (7b8703e).

The partition's workload power was 42.06 mW on the first layout, over the specification's 42.0. Holding the rotator's rounding of Q still gave a layout of 43.94 mW, since the repair after the clock tree remapped more logic (2.72 mW of remapped cells against 0.35 mW). The fitter's windows then took two clock gates of their own and each rotator's Q register one (97135b1), which gave 41.85 mW, the fitter drawing 1.28 mW against 1.68 mW.

The clean-clone run of 97135b1 passed both levels' sign-off, but ``make layout-checks`` failed the flat skew at 0.719 ns against 0.7 ns, between the earliest partition register and the input's gated register. After routing the partitions' registers lay 0.31 ns before the top's middle, as they did on c5b49db, although the placement estimate at the clock tree balanced them. The partitions' middle is now brought one stage after the top's (8d23c1d), each clock pin takes four buffers instead of three, and the flat skew is 0.521 ns. The partition's layout is the same at 97135b1 and 8d23c1d.

How it was built
----------------

A clean clone of **6de4bd3** (8d23c1d and documents), with ``build`` a link to an empty folder, ran ``make signoff`` with sign-off 1.6d (8 jobs) in 55 min 22 s. The ``--release`` runs of both levels followed in the same clone at a29fdbb, which adds the record that the whole runs wrote to ``runs/signoff.csv``, each with its own ``--out``. A first pair of ``--release`` runs, started on the clone with its record undone, failed the partition's ``record`` check (``setup_slack_ns: 0.054147, recorded as 0.20673``) and was stopped. A clean clone of 97135b1 ran ``make signoff`` before it.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``nsb_beam``, whole, ``--record`` (6de4bd3)
     - ``SIGNOFF PASS nsb_beam: 29 passed``
   * - ``nsb_top``, whole, ``--record`` (6de4bd3)
     - ``SIGNOFF PASS nsb_top: 30 passed``
   * - ``nsb_beam``, ``--release`` (a29fdbb)
     - ``SIGNOFF PASS nsb_beam: 30 passed``
   * - ``nsb_top``, ``--release`` (a29fdbb)
     - ``SIGNOFF PASS nsb_top: 31 passed``
   * - the project's checks of ``make signoff`` (6de4bd3)
     - scan flush 8 chains (643 flops the longest) and 41 (1,010); four-state reset check clean on RTL and synthesis; netlist null check -9.69 dB on both netlists; ``layout-checks`` 7 passed, 0 failed (flat skew 0.521 ns); ``hold-mutants`` 10 of 11 (the listed survivor); ``flag-mutants`` 13 of 13; ``gate-faults`` 20 of 20; ``spare-check`` and ``spare-check-faults`` passed
   * - ``.ci/run`` on a clean clone of 7955141 (the candidate, its record and documents) with an empty HOME
     - 19 passed, 0 failed, in 1,017 s
   * - ``nsb_beam`` and ``nsb_top``, whole, ``--record`` (97135b1)
     - ``SIGNOFF PASS``, 29 and 30 passed (the partition with the same figures, the top at 222.38 mW and +0.090 ns of setup); ``layout-checks`` 6 passed, 1 failed: ``clock_tree: clk_core registers 28624 insertion 3.945 limit 5.1 skew 0.719 limit 0.7 FAIL``
   * - ``nsb_beam``, ``--only mutants`` on 6de4bd3's layout with ``forget_low`` added to the bench's twelve runs (one-off)
     - 30 of 30 and 20 of 20 caught; the same list fails the design check as a sign-off configuration (``13 runs (at most 12)``), so the configuration keeps its twelve runs

Lines of the log of the top's ``--release`` run (times are seconds from the run's start):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 58 s
   PASS  slack        42 of 42 items passed, 451 s
   PASS  power        4 of 4 items passed, 459 s
   PASS  lvs          11 of 11 items passed, 668 s
   PASS  drc          3 of 3 items passed, 1011 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nsb_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, c5b49db
     - release 1.7, 6de4bd3
   * - power, partition and top with four partitions
     - 41.70 and 220.49 mW
     - 41.85 and 222.17 mW
   * - setup slack, slow corner (sign-off)
     - +0.207 and +0.154 ns
     - +0.054 (``carrier_bin[5]``) and +0.062 ns (``s_axis_tdata[104]``)
   * - hold slack (sign-off)
     - +0.040 and +0.107 ns
     - +0.060 and +0.112 ns
   * - cells at synthesis
     - 40,870 and 57,406
     - 42,254 and 59,372
   * - partition rows placed, and after routing with spares
     - 71.8% and 73.5%
     - 73.6% and 76.6%
   * - die
     - 3,224.16 x 2,147.04 um, 6.92 mm2
     - 3,224.16 x 2,165.94 um, 6.98 mm2
   * - flat skew and insertion, flat setup and hold
     - 0.554 and 3.382 ns, +0.152 and +0.084 ns
     - 0.521 and 3.890 ns, +0.100 and +0.060 ns
   * - IR drop, partition, top and added
     - 0.096%, 0.278%, 0.374%
     - 0.089%, 0.308%, 0.397%
   * - sign-off mutants, partition and top
     - 30 of 30 and 26 of 30
     - 26 of 30 and 26 of 30
   * - null shortfall, bench and model
     - -9.69 dB and -4.7 dB (seed 1)
     - -9.69 dB and -5.0 dB (22 seeds)

Not run or open
---------------

- The partition's utilization stays in ``signoff/pending``: 73.6% of its rows placed at this layout, against 66% (71.8% at c5b49db).
- The partition's sign-off setup slack is +0.054 ns, on the input ``carrier_bin[5]`` into ``next_carrier`` through two hold buffers, under the +0.10 ns that the project keeps from release 1.5 on. Its hold slack is +0.060 ns.
- The issue's RTL run of 9,608 frames at the ports of ``nsb_top`` was not repeated. The RTL was held to the model by every bench run, among them ``forget_low``, and by both unit testbenches, whose vectors hold 211 solver words and 161 segment words on I and Q.
- The kit's extra DRC rules at the top, the strict antenna deck and ATPG were not run.
