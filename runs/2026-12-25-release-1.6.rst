Release 1.6: loading scale, delay exponents and corner parasitics
=================================================================

Release 1.6 mends two faults in the function and one in the project's checks, and lays both levels out again from the mended sources. The solver's substitution took its scale from the active ``LOAD_INIT`` and saturated ``y`` and ``z`` when the factor held less loading than that scale assumed, so the unit look gain was lost at a small ``FORGET`` and after a commit of ``LOAD_INIT``. The partition's fit saturated each delay word's differences, so no fitted delay moved by more than 4,096 LSB a bin. The flat checks across the hierarchy read each level's nominal parasitics at both corners.

Release 1.6 is not signed off: the partition gives ``SIGNOFF PASS``, and the top's whole run ends ``SIGNOFF OPEN`` with its gate-level check on the pending list. The partition's placed utilization of 71.7% misses the specification's 66% and stands in ``signoff/pending`` as well.

How it was built
----------------

A clean clone of **69173fd**, with ``build`` a link to an empty folder, ran ``make signoff`` with sign-off 1.6d (8 jobs). In the same clone the partition then ran with ``--release`` and its own ``--out``. Commits after 69173fd change only this record, the README, the release notes, the testbench document and the pending row's text.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``nsb_beam``, whole, ``--record``
     - ``SIGNOFF PASS nsb_beam: 29 passed``
   * - ``nsb_beam``, ``--release``
     - ``SIGNOFF PASS nsb_beam: 30 passed``
   * - ``nsb_top``, whole, ``--record``
     - ``SIGNOFF OPEN nsb_top (not signed off): 29 passed; open: gatesim``
   * - ``nsb_top``, ``--release``
     - not run, since the whole run leaves ``gatesim`` open
   * - the project's checks of ``make signoff``
     - ``layout-checks`` 7 passed, 0 failed; the scan flush passed 8 chains (615 flops the longest) and 41 (993); the four-state reset check passed on RTL and synthesis; ``hold-mutants`` 10 of 11 with the listed survivor, ``flag-mutants`` passed, ``gate-faults`` 13 of 13; ``spare-check`` found every spare as listed at every stage (1,334 and 1,886) and ``spare-check-faults`` every planted fault; ``make signoff`` took 59 min 27 s

A clean clone of 5d8b1f8, the first candidate, ran ``.ci/run`` with an empty HOME: 19 passed, 0 failed, in 930 s. 69173fd adds the extraction's net order and the pending rows to it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5's candidate (abf012c)
     - release 1.6's candidate (69173fd)
   * - power, partition and top with four partitions
     - 41.64 and 218.75 mW
     - 41.27 and 218.58 mW
   * - setup slack, slow corner (sign-off)
     - +0.203 and +0.163 ns
     - +0.171 and +0.169 ns
   * - hold slack, fast corner (sign-off)
     - +0.055 and +0.080 ns
     - +0.083 and +0.095 ns
   * - cells at synthesis
     - 38,648 and 55,130
     - 40,291 and 57,406
   * - partition rows placed (``make check-floorplan``)
     - 68.5%
     - 71.7%, listed in ``signoff/pending``
   * - the top's band placed
     - 82.1% of 128 rows
     - 83.4% of 130 rows
   * - die
     - 3,224.16 x 2,139.48 um, 6.90 mm2
     - 3,224.16 x 2,147.04 um, 6.92 mm2
   * - flat setup, flat hold (each corner's parasitics from release 1.6 on)
     - +0.313 and +0.028 ns (nominal parasitics)
     - +0.168 and +0.095 ns
   * - flat skew and insertion, ``clk_core``
     - 0.451 and 3.374 ns (nominal parasitics)
     - 0.661 and 3.515 ns
   * - flat clock transition, slow
     - 0.372 ns (nominal parasitics)
     - 0.281 ns
   * - clock transition at register pins, typical (sign-off)
     - 102 and 116 ps
     - 102 and 120 ps
   * - static IR drop
     - 0.089% and 0.274%
     - 0.107% and 0.269%
   * - mutants, all modules and control logic (sign-off)
     - 30 of 30, 20 of 20; 28 of 30, 18 of 20
     - 30 of 30, 20 of 20; 26 of 30, 17 of 20
   * - coverage, lines and branches (sign-off)
     - not listed
     - 99.1% and 94.3% partition, 99.6% and 95.2% top

The top's three new survivors lie in the loading bound and the delay exponent and are caught by the project's own runs (:doc:`../doc/testbench`).

Parasitics
----------

The first clean-clone run of release 1.6 (5d8b1f8) failed the partition's parasitics check on one net, ``spare_u_pilot_store_26_tielo_4_L_LO``, a spare tie net of nine pins:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 49306 loaded nets have no or partial parasitics (unrouted or open?): spare_u_pilot_store_26_tielo_4_L_LO

Its resistance network came in two pieces in the flow's own extraction too, one with the tie cell and a buffer and one with the other seven pins, while sign-off's routing check and LVS found it whole. The router had written a path that ends on a point from which earlier wiring of the net starts. Written again with every path starting on wiring of its own metal already reached, the same shapes extract whole. The flow now does that for every net whose extraction parts its pins, and extracts again (``flow/def_paths.py``). In the run of 69173fd it rewrote this one net of the partition and none of the top, and both levels' parasitics checks pass. Release 1.5's pending row for a spare tie net of the top went, since the new top's nets all extract whole.

Gate-level runs at the top
--------------------------

On the synthesis netlist the partitions run as RTL beside the top's netlist, with their reset low from the first instant. From random start 1 all 12 runs fail in the first beat of frame 2:

.. code-block:: text

   [7202417] expected beam line 0: frame 2 bin 0 tlast 0 tuser 1 tdata ff730c09ff730c09ff730c09ff730c09
   [7202417] received beam beat: tlast 0 tuser 1 tdata 00000000ff730c098000d0e0ff730c09

An asynchronously reset register that gets no clock edge while the reset is low keeps its random start value in the RTL's two-state simulation, and the partition's gates stay shut during reset. Two changes were tried in clean clones. With all twelve of the partition's gates open during reset (b3797cd) every gate-level run passed, but synthesis drew the partition anew at 41,611 cells, and it drew 42.098 mW against the goal of 42.0 mW with +0.025 ns of hold. With the weight gate alone open during reset every synthesis-netlist run passed and the partition signed off at 41.79 mW with +0.072 ns of setup, but all 10 final-netlist runs from start 3 failed on a read response. Neither was kept, and ``gatesim`` stands in ``signoff/pending``.


Solver scale
------------

Cause. The forward substitution starts every row at ``a_k 2^(1 + L)`` and keeps ``y`` and ``z`` in 24 bits. ``L`` was ``floor(log2 LOAD_INIT)`` of the active register, which fits only while every element's loading stays above ``LOAD_INIT^2 lambda^7`` with ``lambda^7 >= 0.5``.

A scale taken from the smallest diagonal of the solved factor was tried first in the model. It kept the issue's diagonal cases, but over random interference the smallest singular value of a factor lies well below its smallest diagonal where the loading is uneven, and at ``lambda`` = 0.5 the model then saturated 23 words in six cases and lost 16% of the look gain. The scale now follows a lower bound on the loading that the factor holds: two floats a pilot in the spare word 11 of ``u_factor2``, for the elements loaded in the current cycle of eight updates and those not yet loaded, updated by ``FORGET`` twice and ``LOAD_STEP`` squared in every solve (:doc:`../doc/solver`, "Scale of the substitution"). ``L`` is half the smaller bound's bit length, which keeps ``|y|`` and ``|z|`` below ``2^22.5``.

.. list-table:: model, largest y or z word and look gain (``python3 -m model.tests.run test_solver``)
   :header-rows: 1

   * - FORGET, LOAD_INIT, LOAD_STEP
     - scale from LOAD_INIT
     - scale from the loading bound
   * - 0xB505, 0x0800, 0x07FC (lambda 0.5)
     - 2^24.38 before saturation, look gain 0.57 off
     - 2^20.82, within 0.00023 of 1
   * - grid of ``FORGET`` 0xFFFF to 0x8000 with interference far below and above the loading
     - not run
     - at most 2^21.23, within 0.00227 of 1

The bound unit is a 16 by 16 multiplier and a normalizer beside the solver: the top's synthesis grows from 55,138 to 57,414 cells, 7,834 to 8,013 registers and 1,034,532 to 1,055,293 um2. Its operands are registered, since with the step decode in front of the multiplier a trial layout ended 0.083 ns short on that path. The workload case's expected files are byte-equal: every one of its six solves takes ``L`` = 12, as before. ``config`` (5 in place of 6) and ``null`` (9 in place of 10 in two solves) have new expected files. The solver's unit bench gains ``vectors_cycle``, 135 solves at ``lambda`` = 0.5 through every pilot's first loading cycle with held solves at one cycle's end, which the RTL before the mend fails with 1,809 errors.

Delay exponents
---------------

Cause. ``nsb_fit`` saturated ``d1`` to 16 and ``d2`` to 12 bits and held the step between unwrapped pilots to 20 bits. A quarter period at a carrier of 8,192 bins, or a step of several periods that the one-period unwrap leaves after a plain commit of new look delays, saturated.

Two mends were built. The first put every delay onto pilot 0's branch by a restoring reduction of 17 steps, seven pipeline stages and 21- and 18-bit fields before the neighbour unwrap. It met every test and the partition routed (+0.212 ns setup, +0.060 ns hold, 41.64 mW), but it took the partition from 38,651 to 46,274 cells and 805,407 to 904,501 um2, and the partition placed at 79.9% of its rows against the floorplan check's 62% to 70%. The second keeps the unwrap and gives each delay word's differences a shared exponent ``x``, the least that fits both into their fields, with the engines advancing the delay by the first difference shifted by ``x`` (:doc:`../doc/beam`, "Coefficient words"). Every word that did not saturate before is bit for bit as it was, so ``x`` is 0 in the workload case and its expected files are byte-equal; ``solver``'s expected beams changed in 154 words that the old fit had saturated. Its cost is 18,478 um2 at synthesis (823,885 um2, 40,294 cells) and a placed utilization of 71.7%, which stands in ``signoff/pending`` (below). The model's test holds every evaluated delay to ``+7.5`` and ``-(15 * 2^x - 6.625)`` LSB of the quadratic, and the model before the mend fails it by 4,094.9 LSB at a carrier of 8,192.

Bench runs
----------

Five runs of the testbench, written from the specification, drive the faults at the top's ports. Each fails on the RTL before its mend and passes after it; the model's tests ``test_look_gain`` and ``test_fit_rule`` hold the model's beams for the same streams to the specification.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - before the mend
     - model's test on the mended model
   * - ``forget_low``
     - ``lambda`` = 0.5, zero pilots, data bins of 400 LSB, 76 frames
     - fails at frame 71; the old model 49.6% off at frame 73 bin 8
     - within 0.48% of 25,600
   * - ``forget_window``
     - ``lambda`` = 0.75, 258 frames
     - fails at frame 167; the old model 6.06% off from frame 199
     - within 0.54%
   * - ``load_commit``
     - ``LOAD_INIT`` committed without ``REINIT``
     - fails at frame 9; the old model 20.4% off at frame 11 bin 23
     - within 0.45%
   * - ``low_carrier``
     - carrier 8,192, a look delay a quarter period off
     - fails at frame 11 bin 8
     - delays within 0.86 of their words' bounds, beams within 0.46 of theirs
   * - ``look_jump``
     - a plain commit moving look delays by 1.9 and 2.1 periods
     - fails at frame 9 bin 1
     - delays within 0.94 of their bounds, beams within 0.57

Flat checks on corner parasitics
--------------------------------

``scripts/layout_checks/flat.tcl`` read each level's nominal ``final.spef`` for both corners. It now reads ``final.CORNER.spef``. On the layout of 5cf05bc, the last layout before these changes:

.. list-table::
   :header-rows: 1

   * - check
     - nominal parasitics
     - corner parasitics
   * - flat setup, slow
     - +0.313 ns
     - +0.163 ns
   * - flat hold, fast
     - +0.028 ns
     - +0.009 ns
   * - skew and insertion, ``clk_core``
     - 0.451 and 3.374 ns
     - 0.524 and 3.569 ns
   * - clock transition, slow
     - 0.372 ns
     - 0.410 ns at ``sram_clock19906/A``, 2 pins over 0.4 ns

The transition was at the input of the top's SRAM buffer of ``u_solver.g_factor[...]``: the clock net it joins, ``clknet_leaf_2_clk_core``, came from an 8x buffer 1,030 um away over 2,441 um of wire. The flow now sizes the driver of every net that an SRAM joins up to the 16x cell.

Layout trials
-------------

Each trial is a layout of both levels in a working clone; the top's figures are the flow's final timing on corner parasitics and ``make layout-checks``.

.. list-table::
   :header-rows: 1

   * - trial
     - top setup, hold (ns)
     - finding
   * - first loading bound, no register after the sum
     - -0.548, +0.107
     - synthesis missed the clock by 1.19 ns from ``bound_open`` to ``scale_exponent``; the sum and the scale got registers
   * - registered sum, the restoring reduction in the partition
     - -0.790, +0.080
     - ``operand_b_re[15]`` to ``partial_high[3][28]``, launched 3.547 ns and taken 2.892 ns through a 1x buffer of 0.365 ns halfway down the solver's gated branch; flat skew 0.787 ns
   * - the top's tree without 1x buffers
     - -0.083, +0.114
     - ``step[1]`` to ``bound_product[27]`` through the step decode and the multiplier; flat skew 0.635 ns, clock transition 0.268 ns; the bound's operands got registers
   * - registered operands
     - -0.210, +0.130
     - ``operand_b_re[6]`` to ``partial_low[0][27]``, the multiplier's first stage, 0.37 ns slower than in 5cf05bc's layout with the top placed at 85.0% of the band
   * - the top's tree at a skew bound of 0.3 ns
     - -0.559, +0.137
     - worse on the same paths; not kept
   * - the shared exponent in the partition, band of 128 rows
     - -0.134, +0.133
     - the partition routed to +0.203 and +0.058 ns and 41.27 mW; the top placed over the plan's band utilization
   * - the same with a band of 130 rows
     - +0.168, +0.141
     - the top placed at 83.4%, flat skew 0.661 ns, clock transition 0.281 ns, flat hold +0.095 ns; kept

The band's 130 rows are the height that the top's cells ask at the band's 80%, as the plan's rule for the band gives. The die grows from 3,224.16 by 2,139.48 um to 3,224.16 by 2,147.04 um, 6.92 mm2 at 1.50:1.

