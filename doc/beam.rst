Beam partition
==============

``nsb_beam`` forms one beam from the eight element samples of every bin. It keeps the solver's gain and delay of each element at the sixteen pilots, fits piecewise quadratics through them after every solve, evaluates them at every bin by forward differences, turns gain and phase into a complex weight and sums the eight weighted samples in four lanes. The weight path runs ahead of the data and meets it in a weight FIFO, so the data path is only the multiply and the sum. The partition is placed four times in ``nsb_top``. Its ports are given in :doc:`interface` and are not repeated here.

``LANES`` is a parameter of ``nsb_beam``, but only 4 is supported. Each lane takes two elements a bin (pass 0 takes elements 0 to 3, pass 1 elements 4 to 7), and the weight path makes four weights a clock.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``nsb_pilot_store``
     - ``clk_core``
     - ``u_pilot`` (256x32) with the pilot gains and delays, sixteen period registers
   * - ``nsb_fit``
     - gated (``u_fit_gate``)
     - after each ``pilot_done``, unwraps the delays, fits every segment and writes the inactive bank
   * - ``nsb_coef_bank``
     - ``clk_core``
     - ``u_coef0`` and ``u_coef1`` (256x64), bank state, read and write ports
   * - ``nsb_interp``
     - ``clk_core`` and gated
     - fetch of each segment's sixteen words into the next-segment registers (``clk_core``, words shifted in on ``u_next_gate``), four forward-difference engines (weight path clock)
   * - ``nsb_phase`` (x4)
     - weight path clock
     - phase from frequency and delay, rotation of the gain into a weight
   * - ``nsb_weight_fifo``
     - ``clk_core``
     - four entries of one pass each (four weights, 128 bits)
   * - ``nsb_lane`` (x4)
     - ``clk_core``
     - operand select, complex multiply of sample and weight
   * - ``nsb_combine``
     - ``clk_core``
     - adder tree, pass accumulation, rounding, output register

The weight path (the engines of ``nsb_interp``, the four ``nsb_phase`` and the valid bits beside them) runs on the clock of ``u_weight_gate``. The gate is open while a complete bank is in use, the weight FIFO is not full and the engines do not wait for the next segment's words, and also for a restart. The fitter's gate is open from ``pilot_done`` to the end of the fit. ``scan_en`` holds every gate open.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - scaled gain
     - unsigned 17 bits, LSB ``2^-16``, the pilot gain times ``K = 39797 / 2^16``, ``g_s = (g * 39797 + 2^14) >> 15``
   * - delay in the fit
     - 32 bits modulo ``2^32``, LSB ``2^-32`` as the delay format
   * - delay step between two pilots
     - signed, held to 20 bits (``-2^19`` to ``2^19 - 1``)
   * - phase
     - unsigned 16 bits of a turn, ``((carrier + k) * tau) mod 2^32 >> 16`` for bin ``k`` and interpolated delay ``tau``
   * - weight
     - I in ``[15:0]``, Q in ``[31:16]``, signed 16 bits each, LSB ``2^-14``, ``w = g exp(-j 2 pi phase)``
   * - lane product
     - signed 27 bits, LSB ``2^-14`` of an input LSB
   * - beam sample
     - signed 16 bits, ``(sum + 128) >> 8`` saturated, so one input LSB is 64 output LSBs

The gain is scaled in the fit by ``K``, the gain of the rotator's twelve micro-rotations, so the rotator needs no multiplier. A scaled gain is limited to 79,580 before the rotation, which keeps every rotated value within 18 bits. Gains up to 1.9996 pass unchanged.

Coefficient words
-----------------

A bank holds 256 words of 64 bits, one per segment ``s``, element ``e`` and quantity ``q`` (0 gain, 1 delay), at address ``{s[3:0], e[2:0], q}``, the same order as the pilot store.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``value``
     - first difference ``d1``
     - second difference ``d2``
   * - gain
     - ``[16:0]``, scaled gain at pilot ``s``
     - ``[41:17]``, signed 25 bits, 10 fraction bits
     - ``[63:42]``, signed 22 bits, 10 fraction bits
   * - delay
     - ``[31:0]``, unwrapped delay at pilot ``s``
     - ``[49:32]``, signed 18 bits, 5 fraction bits
     - ``[63:50]``, signed 14 bits, 5 fraction bits

The gain differences are exact, so the gain of every bin is the fitted quadratic to within the final rounding. The delay differences are rounded to 5 fraction bits, and the error they add over a segment is at most ``15 * 2^-6 + 105 * 2^-6``, under 2 delay LSB, or about 2 phase LSB at bin 68,000. ``d1`` and ``d2`` are saturated to their fields. No inner segment saturates while the delay steps between pilots stay within half a period of a carrier of 65,536 bins or more.

Fit
---

After each ``pilot_done`` the fitter reads the whole store and writes the whole inactive bank, element by element.

Unwrap
~~~~~~

Pilot 0 keeps the solver's branch. Each later delay ``tau_p`` is put on the branch within half a period of its unwrapped lower neighbour ``u_{p-1}``, with period ``P_p`` from the period registers::

    d   = (u_{p-1} - tau_p) mod 2^32, as a signed 32-bit value
    n   = +1 if 2d >= P_p, -1 if 2d < -P_p, else 0
    u_p = (tau_p + n P_p) mod 2^32

A step of more than one and a half periods between neighbours is only corrected by one period. The solver's delays all lie within half a period of the look delay, so this happens only where the weight's phase turns by more than a turn between two pilots.

Segments
~~~~~~~~

With the steps ``D_p = y_p - y_{p-1}`` of the scaled gains or unwrapped delays, segment ``s`` is::

    q_s(k) = y_s + a_s k / 16 + (c_s / 4) (k / 16) (k / 16 - 1),    k = 0 to 15

.. list-table::
   :header-rows: 1

   * - segment
     - ``a_s``
     - ``c_s``
     - through
   * - 0
     - ``D_1``
     - ``2 (D_2 - D_1)``
     - pilots 0, 1, 2
   * - 1 to 13
     - ``D_{s+1}``
     - ``D_{s+2} - D_s``
     - pilots ``s`` and ``s+1``, with the mean of the second differences on either side
   * - 14
     - ``D_15``
     - ``2 (D_15 - D_14)``
     - pilots 13, 14, 15
   * - 15
     - ``3 D_15 - 3 D_14 + D_13``
     - ``2 (2 D_15 - 3 D_14 + D_13)``
     - pilots 14, 15 and the virtual pilot ``y_16 = 4 y_15 - 6 y_14 + 4 y_13 - y_12``

The words are ``d2 = 2 c`` and ``d1 = 64 a - 15 c`` in units of ``2^-10``, which are exact. The delay takes ``d1 = (64 a - 15 c + 16) >> 5`` and ``d2 = (c + 8) >> 4``.

For a cubic course of error term ``f''' h^3`` (``h`` the pilot spacing), the inner segments' mean curvature leaves at most ``0.008 f''' h^3``, and segments 0 and 14 leave ``0.064 f''' h^3``. Segment 15 lies beyond the last pilot. A quadratic through pilots 13 to 15 extrapolated to bin 255 leaves ``0.89 f''' h^3`` there, 14 times the error of a three-pilot segment. The virtual pilot is exact for a cubic, so segment 15 keeps ``0.064 f''' h^3`` and adds at most the quartic term ``f'''' h^4`` of the extrapolation. The model's test of the two methods on a smooth course gives 2.9 and 12 times the inner error at bins 241 to 255.

Cycle budget
~~~~~~~~~~~~

Each element takes 36 slots of one clock: 32 reads (gain and delay of pilots 0 to 15) and 4 slots for segments 14 and 15, whose words need the four highest pilots. A read reaches the fitter four clocks after its slot, passes the gain scaling and the unwrap (two clocks), the segment terms, the differences and the packing (three clocks) and the bank's input register. The fit therefore takes ``1 + 8 x 36 + 10 = 299`` clocks from the clock of ``pilot_done`` to the fall of its busy flag, which leaves 213 of the 512 allowed. An assertion in ``nsb_fit`` and the unit testbench check it.

A ``pilot_done`` during a fit restarts the fit and sets the fit overrun bit. The bank it writes is never swapped in incomplete.

Banks
-----

The fitter writes the bank that is not in use. A fit that ends marks that bank ready. At the next wrap of the weight generator a ready bank is swapped in, and from then on the other bank is the one that the next fit writes. A wrap is the start of the fetch of a frame's segment 0, and the carrier is latched from ``carrier_bin`` at the same clock. A fit that restarts clears the ready mark.

.. list-table::
   :header-rows: 1

   * - figure
     - clocks
   * - ``pilot_done`` to the first wrap that can swap the bank in
     - 300
   * - wrap to the input clock of the frame's bin 0, bins every two clocks
     - 43
   * - restart to its wrap
     - 0 (the clock after the fault is seen)

With solves starting at even frames, taking at most 1,024 clocks and a fit of 299, a bank is ready well before the wrap of frame ``F + 3`` and after that of ``F + 2``.

Weight path
-----------

The fetch reads the sixteen words of the next segment (gain and delay of elements 0 to 7) from the active bank while the engines work on the current one, and shifts them into the next-segment registers. It starts when both passes of a segment's first bin have taken their words, and ends within 20 clocks, while the engines need the words 31 clocks later at the earliest.

Each engine holds the forward differences of elements ``j`` and ``j + 4`` and takes them in turn, one per clock. At the first bin of a segment it loads ``value``, ``d1`` and ``d2`` from the words. The gain accumulator has 10 fraction bits (32, 27 and 22 bits for value and differences), the delay accumulator 5 (37, 19 and 14 bits, the value modulo ``2^37``). The gain is rounded to 17 bits and limited to 0 and 79,580, the delay is the accumulator's integer part. The frequency is ``carrier + k`` with the carrier latched at the wrap.

``nsb_phase`` multiplies frequency and delay in two halves of the frequency (one clock), adds them and keeps bits 31 to 16 (one clock), then folds the phase by half a turn when it lies between a quarter and three quarters of a turn, so that the twelve micro-rotations cover the rest. Each micro-rotation turns by ``-atan(2^-i)`` (angles in ``2^-18`` turn, 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20) towards the remaining angle, two a clock, with x and y in 18 bits of LSB ``2^-16`` and an angle that loses two bits a stage. The weight is rounded to LSB ``2^-14``. Its error is within 2 LSB plus ``6e-4`` of its magnitude. The weight path holds 10 entries from the engines to the FIFO.

Data path and latency
---------------------

.. list-table::
   :header-rows: 1

   * - clock after ``bin_valid``
     - stage
     - unit
   * - 1
     - input register, alignment check
     - ``nsb_beam``
   * - 2
     - lane operand select (pass 0), pre-adds of the three-product complex multiply, FIFO pop
     - ``nsb_lane``
   * - 3, 4
     - complex multiply, each weight operand in a high part and a low byte, then the sums
     - ``nsb_lane``
   * - 5
     - adder tree over the four lanes
     - ``nsb_combine``
   * - 6, 7
     - pass accumulation (pass 0 with the rounding constant 128, then pass 1)
     - ``nsb_combine``
   * - 8
     - rounding, saturation and output register
     - ``nsb_combine``

Pass 1 follows pass 0 by one clock through the lanes and the tree. ``beam_valid`` follows ``bin_valid`` by exactly 8 clocks.

Alignment
---------

The data side counts the bins it has taken since the last start (``data_bin``). A bin is taken when the weight FIFO holds both passes of the next bin (two entries).

.. list-table::
   :header-rows: 1

   * - state
     - bin
     - action
   * - not aligned
     - with ``bin_sof``, a bank in use and both passes of bin 0 in the FIFO
     - taken, aligned
   * - not aligned
     - any other
     - ignored
   * - aligned
     - ``bin_sof`` equal to ``data_bin == 0``, both passes in the FIFO
     - taken
   * - aligned
     - ``bin_sof`` not equal to ``data_bin == 0``
     - alignment fault, restart, not aligned
   * - aligned
     - matching, but the FIFO short of an entry
     - weight underrun, restart, not aligned

A restart flushes the FIFO, returns the generator to bin 0, starts the fetch of segment 0 as a wrap and clears ``data_bin``. The weight path refills the FIFO within about 40 clocks, and the next bin with ``bin_sof`` after that is taken. After a reset the generator waits for the first ready bank, which it swaps in at its first wrap, and the partition ignores every bin until then.

Status
------

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - alignment fault, sticky until reset
   * - 1
     - fit overrun, sticky until reset
   * - 2
     - weight underrun, sticky until reset
   * - 3
     - a complete bank is in use

Reference model and testbench
-----------------------------

``model/nsb/beam.py`` gives the fit (``Beam.fit``), the weights of every bin (``Beam.weights``) and the beam samples of a frame (``Beam.frame``) in the same integer arithmetic, and ``curve`` gives the floating-point quadratics with either method for the last segment. ``model/tests/test_beam.py`` checks the rotator, the forward differences against floating point, the two last-segment methods, the null depth of the scenarios on the fixed-point weights, and that the main-lobe case fails the null criterion by 30.8 dB with the unwrap turned off.

The unit testbench in ``tests/unit/beam`` drives ``nsb_beam`` with the initialization writes, fourteen frames of random bins, a solve, a carrier change, a fit overrun and a short frame, and compares every beam output and its latency with the model. ``tests/unit/beam/run.sh`` builds and runs it in Verilator.
