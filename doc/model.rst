Reference model
===============

The reference model in ``model/`` gives the expected output of every testbench run bit for bit, and it shows that the interpolated weights meet the specification's null-depth criterion: the null of every beam toward every interferer, at every bin, lies within 3 dB of the null of the exact per-bin solution, down to a 40 dB floor. This chapter describes the scenarios, the exact solution, the criterion and its results. The stream model that writes the expected files is described with the testbench (:doc:`testbench`).

Array and signals
-----------------

The feed cluster has eight horns in two staggered rows of four. Element ``e`` of row ``r`` (``e = 4r + i``) sits at ``x = (i + r/2) s`` and ``y = r s sqrt(3)/2``, with a spacing ``s`` of 6 wavelengths at the frequency of bin 0. A plane wave from direction cosines ``(u, v)`` reaches element ``e`` with the delay

``tau_e = (x_e u + y_e v) / CARRIER_BIN + c_e``

in reciprocal bin spacings, where ``c_e`` is the delay of the element's receive chain. The bin spacing is taken as 294.1 kHz, which puts bin 68000 at 20.0 GHz. The chain delays below turn the phase of an element by up to 0.45 turn across the band, so the weights change strongly from bin to bin even though the band is only 0.4% wide. The geometric delays add up to 2.9 periods across the array.

.. list-table::
   :header-rows: 1

   * - element
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - chain delay (ns)
     - 0.0
     - 2.1
     - 4.4
     - 1.3
     - 5.6
     - 3.2
     - 0.7
     - 6.0

The steering vector is ``a_e = exp(-j 2 pi f tau_e)``, so the conventional weight ``a / 8`` has gain 1/8 and the look delay on every element, and a beam ``y = sum conj(w_e) x_e`` passes its look direction with unit gain. The four look directions are the same in every scenario. Their ``LOOK_DELAY`` words are the delays rounded to the delay format, and the model uses the rounded values everywhere.

.. list-table::
   :header-rows: 1

   * - beam
     - 0
     - 1
     - 2
     - 3
   * - ``(u, v)``
     - (0.05, 0.04)
     - (-0.06, 0.05)
     - (0.07, -0.05)
     - (-0.04, -0.06)

Noise is white, 1 LSB squared per element and bin. Interferers are broadband, with a new random phase at every bin and frame. Their power is given against the noise of one element.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - scenario
     - interferers ``(u, v)``, power
     - purpose
   * - ``main_lobe``
     - (0.07, 0.045) at 40 dB, (0.029986117, 0.035) at 30 dB
     - The first lies half a beamwidth from beam 0. The second lies on the other side, placed so that element 2 of beam 0 sits within 1e-7 turn of half a turn from its look phase over the whole band, and crosses it between pilots 4 and 5. Nearly mirrored sources put the weight of that element almost opposite its look phase, and a small shift of the second source moves the crossing through the band. A delay on the branch nearest the look delay then jumps by one period between these pilots.
   * - ``wideband``
     - (0.14, -0.02) and (-0.12, -0.08), both at 45 dB
     - Strong interferers at the edge of the field, whose nulls must hold across the whole band.
   * - ``several``
     - (0.10, 0.09) at 35 dB, (-0.11, 0.0) at 40 dB, (0.0, -0.12) at 30 dB
     - Three nulls at once for every beam.

A single interferer never moves an element's weight more than a quarter turn from its look phase. With ``R = P a_i a_i^H + sigma^2 I``, element ``e`` of ``R^-1 a`` is ``a_e (1 - k (a_i^H a) a_ie / a_e)`` with ``|k (a_i^H a)| < 1``, so its real part stays positive. The delay-unwrapping case therefore needs a second interferer.

Exact solution and null depth
-----------------------------

The exact weight at bin frequency ``f`` is the MVDR solution on the true covariance with the design's diagonal loading:

``R(f) = sum_i P_i a_i a_i^H + (sigma^2 + delta') I``, ``w = R^-1 a / (a^H R^-1 a)``

The loading ``delta'`` is the design's ``delta`` as it appears against one snapshot, ``delta (1 - lambda)`` in input LSB squared, because the factor holds about ``1 / (1 - lambda)`` snapshots. The floating-point scenarios use ``delta'`` equal to the noise power. The null depth of a weight ``w`` toward interferer ``i`` is ``-20 log10 |w^H a_i|``, relative to the unit look gain, and the shortfall is

``shortfall = max over bins, beams and interferers of (min(exact depth, 40 dB) - depth)``

The criterion is met when the shortfall is at most 3 dB. It is shown, and promised, for the scenarios above at the reset ``FORGET`` and for the null run ("Null run"). A smaller ``lambda`` spreads the loading over the elements by up to ``1 / lambda^7`` ("Loading bounds"), and the weights can then change between pilots faster than the fit follows.

Floating-point pipeline
-----------------------

``model/nsb/interp_float.py`` follows the design's steps in floating point. The exact weight is computed at the 16 pilots and converted to a gain and a delay, the delay on the branch nearest the look delay. Each later pilot's delay is moved onto the branch within half a period of its lower neighbour. Gain and delay are then fitted by a quadratic per segment of 16 bins, and the weight at every bin is ``g exp(-j 2 pi f tau)``. As in the partition (:doc:`beam`), segments 1 to 13 take the mean of the quadratics through the pilots on either side, and segments 0 and 14 the quadratic through their three nearest pilots. Bins 241 to 255 lie beyond the last pilot, and three fits of the last segment are compared: the quadratic through pilots 14 and 15 and a virtual pilot at bin 256 placed on the cubic through pilots 12 to 15 (``virtual``), the quadratic through pilots 13 to 15 carried on past pilot 15 (``quadratic``), and the partition's line through pilots 14 and 15 carried on (``linear``).

An element whose gain lies below 1/32 (0x400 in the gain's LSB of ``2^-15``) at every pilot that a segment is fitted on is fitted on the real and imaginary parts of its pilot weights instead, by the same quadratics, as in the partition. Such a gain is set by the small errors of the pilot solution rather than by the interferers, so its delay turns freely from pilot to pilot, and a fit of gain and delay then leaves the weight between pilots far from both neighbours. The weights are small, so the chain delay turns them by only 0.028 turn per segment, and a quadratic in I and Q follows them closely.

Bit-accurate check
------------------

The bit-accurate check drives the solver and partition models of ``model/nsb/solver.py`` and ``model/nsb/beam.py`` as the top does, through ``initialize``, ``solve`` and the partitions' ``write``, ``fit`` and ``weights``. The solver sees, at each pilot, the principal components of the interferers' covariance at that frequency in turn, each scaled by the square root of K times its eigenvalue for K interferers, rotated by a new random phase and rounded to 10 bits. Over the window of ``1 / (1 - lambda)`` updates these give a factor whose data part is the true interferer covariance, and the noise enters as the loading. The rounding is not averaged out. It leaves about 1/6 LSB squared per element and snapshot, and its sum over the window is a random matrix that differs from pilot to pilot, beside the white part that adds to the loading. It moves every pilot's solution by about 0.01 per element, along the noise directions of that pilot, so that the pilots keep their nulls but the errors of neighbouring pilots are independent. The check runs 300 updates of every pilot at the reset value of ``FORGET`` (``lambda`` = 0.99), with ``delta (1 - lambda)`` equal to twice the noise power, and compares with the exact solution at the same loading. It is run for every scenario with the snapshots' phases drawn from each of the seeds 1 to 22, eight seeds at a time (``NSB_MODEL_JOBS``).

The factor unit is ``2^-SAMPLE_SHIFT`` input LSB, so ``LOAD_INIT = sqrt(delta) 2^SAMPLE_SHIFT`` and ``LOAD_STEP = sqrt(delta (1 - lambda^8)) 2^SAMPLE_SHIFT`` for ``delta`` in input LSB squared.

Loading bounds
--------------

The loading row of solve ``s`` is on element ``(s div 16) mod 8``. With no signal, the factor of a pilot after its ``k``-th update since initialization holds on every element a loading between ``delta lambda^7`` and ``delta (1 + lambda^k (1 - lambda^7))``. The upper bound tends to ``delta``. It starts above it because the factor starts at ``sqrt(delta) I``, which holds more loading than the steady state on every element but the one loaded last, so the first update of a pilot leaves ``delta (1 + lambda - lambda^8)`` on element 0 (1.067 ``delta`` at ``lambda`` = 0.99). The test runs 16 updates of every pilot with zero snapshots, in the float model of the update and in the solver model, at ``lambda`` = 0.99 and 0.5.

Null run
--------

The bench's ``null`` run (``tests/cases/null``, written by ``python3 -m model.gen_null_case tests/cases/null``) measures the nulls of the RTL. Because a run of 25,000 clocks allows only one update per pilot, and one snapshot teaches the factor one direction, its pilot bins carry the first interferer of ``main_lobe`` alone, at a constant amplitude of 400 LSB with a random phase, plus noise of 0.1 LSB squared. ``FORGET`` is set for ``lambda`` = 0.5, so that the single update dominates the factor, and the loading is 16 LSB squared.

.. list-table::
   :header-rows: 1

   * - cycles
     - stream
   * - 0 to 15
     - ``rst_core_n`` low
   * - 24 to 60
     - writes of ``FORGET`` (0xB505), ``LOAD_INIT``, ``LOAD_STEP``, ``CARRIER_BIN`` (68000), the 32 ``LOOK_DELAY`` words, then ``CONTROL`` with ``REINIT``
   * - 64 + 512 F + 2 k
     - bin ``k`` of frame ``F``, from frame 0 to frame 38
   * - 20,032 to 20,231
     - idle, for the output to drain

``REINIT`` takes the solve slot of frame 2, solve ``s`` starts at frame ``2s + 4`` with the snapshot of frame ``2s + 3``, and solve 15 reaches the beams at frame 37. Frames 37 and 38 are the measuring frames. Every bin of them, pilots included, carries the interferer alone at 400 LSB without noise, so the snapshots that they give are solved only after the run ends. ``null.hex`` lists the 512 measured bins with the exact depth of each beam, and ``case.txt`` names the measuring frames (``null_frames``) and the number of measured bins (``null``).

Results
-------

``make model`` runs every test of ``model/tests``, and with it the null and loading tests. The figures below are the shortfalls in dB (negative is margin), from that run. The bit-accurate rows give the range over the seeds 1 to 22, and the refitted rows are from seed 1.

.. list-table::
   :header-rows: 1

   * - check
     - ``main_lobe``
     - ``wideband``
     - ``several``
   * - lowest exact depth over bins, beams and interferers
     - 61.1
     - 88.0
     - 81.7
   * - float, the design's steps
     - -21.1
     - -48.0
     - -41.7
   * - float, delays not unwrapped
     - 30.8
     - -48.0
     - -41.7
   * - float, weight held over each segment
     - 18.1
     - 15.9
     - 13.8
   * - float, one weight for the whole band
     - 36.5
     - 34.2
     - 31.9
   * - bit-accurate, at the pilots
     - -12.4 to -7.5
     - -13.2 to -9.0
     - -14.0 to -11.2
   * - bit-accurate, bins 0 to 239
     - -9.6 to -6.2
     - -10.6 to -7.0
     - -11.5 to -9.2
   * - bit-accurate, bins 240 to 255
     - -13.9 to -5.0
     - -12.8 to -8.3
     - -14.2 to -8.0
   * - bit-accurate, small-gain segments on gain and delay, seeds 3, 4, 14 and 16
     - 3.4 to 6.9
     -
     -
   * - partitions' pilot values refitted in floating point, bins 240 to 255, ``virtual``
     - -2.5
     - 9.7
     - -0.4
   * - the same, ``quadratic``
     - -10.2
     - -1.3
     - -5.3
   * - the same, ``linear``
     - -15.0
     - -14.3
     - -11.1

The floating-point pipeline meets the criterion in every scenario, with at least 21 dB to spare, and it fails by 30.8 dB on ``main_lobe`` when the delays are not unwrapped. Holding one weight per segment fails, so the quadratic fit is needed. With exact pilot weights all three fits of the last segment meet the criterion by the same margin, because the interior bins set the shortfall. On bins 241 to 255 the largest weight error of the carried-on quadratic is 11 to 14 times the largest interior error, that of the virtual pilot 0.9 to 4.6 times, and that of the line up to 1.3e-5, which still leaves a null of about 98 dB.

The bit-accurate chain meets the criterion in every scenario and with every seed, with the line on the last segment and the small-gain segments fitted on I and Q. The worst figure is -5.0 dB, on bins 240 to 255 of ``main_lobe``. There elements 1 and 6 of beam 0 have exact gains of 0.0007 to 0.0019, and the solver's pilot errors of about 0.01 set their delays. Fitted on gain and delay, these elements miss the criterion by up to 6.9 dB with four of the seeds, at bin 255. The pilot weights of the solver differ slightly from pilot to pilot, and extrapolation past pilot 15 enlarges those differences: at bin 255 the virtual pilot multiplies independent errors of the pilot values by 7.6 (in rms), the carried-on quadratic by 4.1 and the line by 2.2, against about 1 between pilots. Refitted in floating point from the pilot values that the partitions hold, only the line meets the criterion in every scenario.

The look gain ``|w^H a - 1|`` of the bit-accurate weights stays within 0.33% at the pilots and 0.43% between them, over the three scenarios and the 22 seeds.

The partition's rotator was first narrowed to 16-bit values of the weight's LSB with ten micro-rotations. Against the 18-bit rotator of twelve micro-rotations that it replaced, the worst bit-accurate shortfall moved from -5.0 to -4.8 dB (``main_lobe``), and the others from -14.4 to -10.0 dB (``wideband``) and from -10.6 to -8.2 dB (``several``). With the exact pilot weights of ``test_null_fixed_point`` the partition alone leaves -11.8, -12.1 and -15.1 dB, against -17.1, -22.6 and -25.5 before.

The weight then went from 16 to 15 bits, of LSB ``2^-13``, with the rotator on 15-bit values. The worst bit-accurate shortfall moved from -4.8 to -4.7 dB (``main_lobe``), and the others from -10.0 to -9.0 dB (``wideband``) and from -8.2 to -8.1 dB (``several``). The partition alone now leaves -9.1, -10.8 and -12.0 dB with the exact pilot weights.

The forward differences then went from 5 to 3 fraction bits. The worst bit-accurate shortfall stayed at -4.7 dB (``main_lobe``), and the others moved from -9.0 to -8.4 dB (``wideband``) and from -8.1 to -8.0 dB (``several``). With the exact pilot weights the partition leaves the same -9.1, -10.8 and -12.0 dB, and it still does with the small-gain segments fitted on I and Q, from which the table above comes.

The stream model's beams for the ``null`` run give a shortfall of -9.7 dB over its 512 measured bins (the bench prints the same figure as ``null_shortfall_db`` for the RTL). The loading stays between 0.932 and 1.067 ``delta`` at ``lambda`` = 0.99 and between 0.0078 and 1.496 ``delta`` at ``lambda`` = 0.5, in the float model and in the solver model alike.

Checks seen to fail
-------------------

Each check has a twin that must fail, so that the check is known to detect the fault it is written for.

.. list-table::
   :header-rows: 1

   * - test
     - bad input
     - result
   * - ``test_null_float_fails_without_unwrap``
     - ``main_lobe`` with each pilot's delay on the branch nearest the look delay
     - shortfall 30.8 dB
   * - ``test_main_lobe_crosses_half_turn``
     - (holds the scenario to its purpose)
     - element 2 of beam 0 crosses half a turn between pilots 4 and 5
   * - ``test_loading_float_fails_with_element_per_solve``
     - loading element ``s mod 8``, so that a pilot is always loaded on the same element
     - 240 of 256 updates outside the bounds
   * - ``test_null_bit_accurate_fails_on_gain_and_delay``
     - ``main_lobe`` with seeds 3, 4, 14 and 16 and every segment fitted on gain and delay
     - shortfall 3.4 to 6.9 dB, look gain off by up to 1.87% between pilots
   * - ``test_cartesian_fields_fail_with_sine_for_cosine``
     - the solver's I and Q of small gains formed with sine and cosine swapped
     - 155 LSB from the weight, against 1.71 LSB
