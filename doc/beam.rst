Beam partition
==============

``nsb_beam`` forms one beam from the eight element samples of every bin. It keeps the solver's gain and delay of each element at the sixteen pilots, fits piecewise quadratics through them after every solve, evaluates them at every bin by forward differences, turns gain and phase into a complex weight and sums the eight weighted samples in four lanes. Where every pilot of a segment has a small gain, the segment is fitted on the weight's I and Q instead (see "Small gains"). The weight path runs ahead of the data and holds the weights of the next bin in its last two stages, so the data path is only the multiply and the sum. The partition is placed four times in ``nsb_top``. Its ports are given in :doc:`interface` and are not repeated here.

``LANES`` is a parameter of ``nsb_beam``, but only 4 is supported. Each lane takes two elements a bin (pass 0 takes elements 0 to 3, pass 1 elements 4 to 7), and the weight path makes four weights a clock.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``nsb_pilot_store``
     - ``clk_core`` and gated
     - ``u_pilot`` (256x32) with the pilot gains and delays, sixteen period registers of 21 bits, each written a clock after its beat from a register of the port
   * - ``nsb_fit``
     - gated (``u_fit_gate``)
     - after each ``pilot_done``, unwraps the delays, fits every segment and writes the inactive bank
   * - ``nsb_coef_bank``
     - ``clk_core`` and gated
     - ``u_coef0`` and ``u_coef1`` (256x64), bank state, read and write ports with one data register for both
   * - ``nsb_interp``
     - ``clk_core`` and gated
     - fetch of each segment's sixteen words into the next-segment registers (``clk_core``, gain and delay words shifted in on ``u_gain_gate`` and ``u_delay_gate``), four forward-difference engines and the frequency count (``u_low_gate`` and ``u_high_gate``), position in the frame (weight path clock)
   * - ``nsb_phase`` (x4)
     - weight path clock
     - phase from frequency and delay, rotation of the gain into a weight, weight register
   * - ``nsb_lane`` (x4)
     - ``clk_core``
     - sample select and complex product of sample and weight in one clock
   * - ``nsb_combine``
     - ``clk_core`` and gated
     - sum over the lanes and passes, rounding, output stages

The weight path (the position count of ``nsb_interp``, the four ``nsb_phase`` and the valid bits beside them) runs on the clock of ``u_weight_gate``. The engines' states run on ``u_low_gate`` and ``u_high_gate``, which open only in clocks in which ``u_weight_gate`` opens, the first in pass 0 and the second in pass 1. The weight gate is open while a complete bank is in use, the last stage holds no weight or its weight is taken in that clock and the engines do not wait for the next segment's words. It is also open for a restart. The fitter's gate is open from ``pilot_done`` to the end of the fit. ``scan_en`` holds every gate open. The weight gate, the fitter's gate and the output stages' gates are also open while the partition's reset is low, since these three hold the partition's asynchronously reset registers that sit behind a gate. Silicon's reset clears such a register by its level, but a simulation whose reset is already low when it starts gives no reset edge, and the register then takes its reset value only at a clock edge.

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
   * - pilot period
     - bits 20 to 0 of the written period, which is at most ``2^20`` for a carrier of 4,096 bins or more
   * - delay step between two pilots
     - signed 32 bits, the difference of the unwrapped delays modulo ``2^32``
   * - frequency
     - unsigned 17 bits, ``(carrier + k) mod 2^17`` for bin ``k``
   * - phase
     - unsigned 16 bits of a turn, bits 31 to 16 of the frequency times the interpolated delay, formed as given under Weight path
   * - weight
     - I in ``[14:0]``, Q in ``[29:15]``, signed 15 bits each, LSB ``2^-13``, ``w = g exp(-j 2 pi phase)``
   * - lane product
     - signed 26 bits, LSB ``2^-13`` of an input LSB
   * - beam sample
     - signed 16 bits, ``(sum + 64) >> 7`` saturated, so one input LSB is 64 output LSBs

The gain is scaled in the fit by ``K``, the gain of the rotator's micro-rotations, so the rotator needs no multiplier. ``K`` is 39797 / 2^16 for ten micro-rotations as for twelve. The rotator takes the scaled gain rounded to the weight's LSB of ``2^-13`` and limited to 9,947, which keeps every rotated value within 15 bits at every phase (16,383 at most). Gains up to 1.9996 pass unchanged.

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
     - ``[34:17]``, signed 18 bits, 3 fraction bits
     - ``[49:35]``, signed 15 bits, 3 fraction bits
   * - delay
     - ``[31:0]``, unwrapped delay at pilot ``s``
     - ``[47:32]``, signed 16 bits, LSB ``2^(x-3)``
     - ``[59:48]``, signed 12 bits, LSB ``2^(x-3)``

The delay word's exponent ``x`` has 5 bits. Bits 3 to 0 are bits 63 to 60 of the delay word, and bit 4 is bit 50 of the gain word of the same segment and element. Bit 51 of a gain word marks a segment fitted on I and Q (see "Small gains"), and bits 63 to 52 are 0.

Both differences are first rounded to 3 fraction bits as ``r1`` and ``r2`` (see Segments). The gain word takes them saturated to its fields, which a scaled gain below ``2^17`` never reaches. The delay word takes ``d1 = r1 >> x`` and ``d2 = r2 >> x``, arithmetic shifts, with the least ``x`` for which both fit their fields::

    x = max(0, L(r1) - 16, L(r2) - 12),    L(v) = the least N for which v fits a signed N-bit field

The unwrap leaves steps of at most ``2^31 - P`` in magnitude, so ``x`` is at most 16 for every period ``P`` of 8 LSB or more. While the steps between pilots stay below 16,384 LSB, ``x`` is 0.

The rounding to 3 fraction bits leaves each difference within half an LSB ``2^-3``, and the shift takes up to ``2^x - 1`` of those LSBs more off, never adding to it. At bin ``k`` of a segment the generator has summed ``k`` first differences and ``k (k - 1) / 2`` second ones, at most 15 and 105, and the delay put out is the integer part of its 3-fraction-bit accumulator. The delay put out therefore lies above the quadratic by at most 7.5 LSB and below it by less than ``15 * 2^x - 6.625`` LSB, which is 8.375 LSB for ``x = 0``. For the gain the error is at most 7.5 scaled-gain LSB either way before the rotator's rounding, under 1.6 weight LSB, since a scaled-gain LSB is 0.2 of one.

Fit
---

After each ``pilot_done`` the fitter reads the whole store and writes the whole inactive bank, element by element. Each pilot's delay is read before its gain, so that a segment's delay word is written one clock before its gain word, which takes bit 4 of the delay word's exponent from a one-bit register.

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
     - ``D_15``
     - 0
     - the line through pilots 14 and 15, carried on

In units of ``2^-10`` the exact differences at ``k = 0`` are ``64 a - 15 c`` and ``2 c``. They are rounded to ``r1 = (64 a - 15 c + 64) >> 7`` and ``r2 = (c + 32) >> 6``, in units of ``2^-3``. For the delay, ``a`` is a 32-bit step and ``c`` has up to 34 bits for segments 0 and 14.

For a cubic course of error term ``f''' h^3`` (``h`` the pilot spacing), the inner segments' mean curvature leaves at most ``0.008 f''' h^3``, and segments 0 and 14 leave ``0.064 f''' h^3``. Segment 15 lies beyond the last pilot, where an extrapolation enlarges the small independent errors of the solver's pilot values. At bin 255 the line multiplies them by 2.2 in rms, the quadratic through pilots 13 to 15 by 4.1 and a quadratic to a virtual pilot on the cubic through pilots 12 to 15 by 7.6. The two quadratics follow a smooth course more closely (2.9 and 12 times the inner error at bins 241 to 255 in the model's test, against 36 for the line), but with the solver's pilot values only the line meets the null criterion on the last segment in every scenario.

Small gains
~~~~~~~~~~~

A gain below 0x400 (1/32) is set by the small errors of the solver's pilot solution rather than by the interferers, and its phase then turns freely from pilot to pilot. Between two such pilots a quadratic in gain and delay runs along an arc instead of the chord between the two weights and puts the error into the nulls. The solver therefore writes the weight of such a pilot as I and Q beside its gain (:doc:`solver`), and a segment whose pilots all have a small gain is fitted on I and Q by the same rules. The pilots of a segment are 0 to 2 for segment 0, ``s - 1`` to ``s + 2`` for segments 1 to 13, 13 to 15 for segment 14 and 14 and 15 for segment 15.

.. list-table::
   :header-rows: 1

   * - quantity
     - source
     - format in the fit
   * - small gain
     - ``[15:10]`` of the pilot gain word all 0
     - one flag a pilot, the latest four kept
   * - I and Q
     - ``[23:16]`` and ``[31:24]`` of the pilot gain word, signed 8 bits of LSB ``2^-12`` of the scaled gain
     - shifted left by 4 into the scaled gain's LSB of ``2^-16``

Such a segment's gain word holds I in place of the scaled gain, as a signed 17-bit value, and sets bit 51. Its delay word holds Q in place of the delay, sign-extended to 32 bits, with the exponent formed as for a delay. The generator then starts the gain engine from the signed value, limits I to -9,947 and 9,947 instead of 0 and 9,947, and rounds Q from the delay engine as ``(accumulator + 32) >> 6`` with the same limits. The rotator registers Q on a gate that opens only for such a weight, and its rounding sees a delay of 0 for any other weight, so that neither toggles in the usual case. The rotator takes the phase as 0 and starts from ``(I, Q)``, so its first micro-rotation gives ``I + Q`` and ``Q - I``, and the weight is ``I + jQ`` within the rotator's error. The weight of a small gain turns by the element's delay only, 0.028 turn a segment for the chain delays of the model's array, which a quadratic in I and Q follows to within the weight's LSB.

Cycle budget
~~~~~~~~~~~~

Each element takes 36 slots of one clock: 32 reads (delay and gain of pilots 0 to 15) and 4 slots for segments 14 and 15, whose words follow pilot 15. A read is in the store's read register three clocks after its slot, and the fitter takes it from there through the gain scaling and the difference to the lower neighbour (one clock), the unwrap (one clock), the segment terms and the differences (two clocks), and the exponent, the shift or saturation and the packing into the bank's input register (one clock). The word requests wait one more clock, so that a segment's delay word is formed after the gain word of its highest pilot has arrived, since that word says whether the segment is fitted on I and Q and holds its Q. The last word is therefore written ten clocks after its slot, and the fit takes ``1 + 8 x 36 + 9 = 298`` clocks from the clock of ``pilot_done`` to the fall of its busy flag, which leaves 214 of the 512 allowed. An assertion in ``nsb_fit`` and the unit testbench check it.

A ``pilot_done`` during a fit restarts the fit and sets the fit overrun bit. The bank it writes is never swapped in incomplete.

Banks
-----

The fitter writes the bank that is not in use. A fit that ends marks that bank ready. At the next wrap of the weight generator a ready bank is swapped in, and from then on the other bank is the one that the next fit writes. A wrap is the start of the fetch of a frame's segment 0, and the carrier is latched from ``carrier_bin`` at the same clock. A fit that restarts clears the ready mark.

.. list-table::
   :header-rows: 1

   * - figure
     - clocks
   * - ``pilot_done`` to the first wrap that can swap the bank in
     - 299
   * - wrap to the ``bin_valid`` of the frame's bin 0, bins every two clocks
     - 38
   * - restart to its wrap
     - 0 (the clock after the fault is seen)

With solves starting at even frames, taking at most 1,024 clocks and a fit of 298, a bank is ready well before the wrap of frame ``F + 3`` and after that of ``F + 2``.

Weight path
-----------

The fetch reads the sixteen words of the next segment (gain and delay of elements 0 to 7) from the active bank while the engines work on the current one. Gain and delay words shift into registers of their own, eight of 52 bits and eight of 64. The fetch starts when both passes of a segment's last bin have loaded the next segment's words, and ends within 20 clocks, while the engines need the words 31 clocks after it starts at the earliest.

Each engine holds the forward differences of element ``j`` in ``state_low`` and those of element ``j + 4`` in ``state_high``, and serves them in turn, one per clock. A multiplexer on ``pass`` selects the register of the pass's element, whose state is the bin that is put out, and the phase unit takes gain and delay from that selection. The same selection, advanced by its differences, is the element's next state, and the register takes it in place at the end of the clock through its pass's gate. Neither register has a hold multiplexer, since its gate opens only in the clocks of its own pass in which the weight path moves. When the element's next bin starts a segment, the next state is loaded from the words instead of advanced. The gain accumulator has 3 fraction bits (25, 20 and 15 bits for value and differences). The delay's value has 3 fraction bits in 35 bits modulo ``2^35``, and its differences have 17 and 12 bits in units of ``2^(x-3)``, beside the word's 5-bit exponent ``x``. The value advances by the first difference shifted left by ``x``, one shifter per engine, so the accumulators keep their widths. The gain is rounded to 14 bits of LSB ``2^-13`` and limited to 0 and 9,947, and the delay is the accumulator's integer part. The position is counted as the bins that remain in the frame, so that bin 255 is the reset value, and a restart returns to it. The two passes of bin 255 then only load the states of bin 0, and the first valid pass is bin 0. The frequency is counted in 17 bits and loaded at bin 0 with the carrier latched at the wrap.

``nsb_phase`` forms the phase in one clock from the nine radix-4 digits ``d_j`` of the frequency (``-2 f[2j+1] + f[2j] + f[2j-1]``). Digit ``j`` selects 0, 1 or 2 times the delay, and its row keeps bits 31 to 16 of that multiple shifted left by ``2j``, inverted for a negative digit. The nine rows and a bias of 3 are summed modulo ``2^16``. The bits below 16 are left out, so the phase lies between 4 LSB below and 3 LSB above the exact product, with a mean error under 0.2 LSB. The next clock folds the phase by half a turn when it lies between a quarter and three quarters of a turn, so that the ten micro-rotations cover the rest, and makes the first micro-rotation. Since that one starts from y = 0, it only negates the gain, into x by the fold and into y by phase bit 15, both at once. Each micro-rotation turns by ``-atan(2^-i)`` (angles in ``2^-18`` turn, 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81) towards the remaining angle, with x and y in 15 bits of the weight's LSB ``2^-13`` and an angle that loses a bit with each micro-rotation. The four stages after the first make 2, 2, 2 and 3 micro-rotations, and the last one writes x and y into the weight register as they are. The rotation's error is within 6 LSB, from the truncating shifts, plus ``2.1e-3`` of its magnitude, from the residual angle of ``atan(2^-9)``.

The weight path has six stages after the engines' registers, with a valid bit beside each. Its clock stops while the last stage holds a weight that is not taken, and since the engines put out a pass in every clock that the path runs, the last two stages then hold both passes of the next bin. A pass taken by the data side lets every stage move on in the same clock. The weight path has no stage for a wait on the next segment's words, and an assertion in ``nsb_beam`` checks that no pass is taken while the engines wait, which the fetch's lead of more than ten clocks prevents.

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
     - sample select (pass 0), complex product into the lane register, weight taken
     - ``nsb_lane``
   * - 3, 4
     - sum over the four lanes and accumulation (pass 0 with the rounding constant 64, then pass 1)
     - ``nsb_combine``
   * - 5
     - rounding and saturation into the first output stage
     - ``nsb_combine``
   * - 6, 7, 8
     - output stages, the last driving the ports
     - ``nsb_combine``

The three output stages hold the latency of 8 clocks, which needs fewer registers there than anywhere ahead of the rounding. Pass 1 follows pass 0 by one clock through the lanes. ``beam_valid`` follows ``bin_valid`` by exactly 8 clocks.

Alignment
---------

The data side counts the bins it has taken since the last start (``data_bin``). A bin is taken when the last two stages of the weight path hold both passes of the next bin.

.. list-table::
   :header-rows: 1

   * - state
     - bin
     - action
   * - not aligned
     - with ``bin_sof``, a bank in use and both passes of bin 0 ready
     - taken, aligned
   * - not aligned
     - any other
     - ignored
   * - aligned
     - ``bin_sof`` equal to ``data_bin == 0``, both passes ready
     - taken
   * - aligned
     - ``bin_sof`` not equal to ``data_bin == 0``
     - alignment fault, restart, not aligned
   * - aligned
     - matching, but a pass not ready
     - weight underrun, restart, not aligned

A restart clears the weight path's valid bits, returns the generator to bin 0, starts the fetch of segment 0 as a wrap and clears ``data_bin``. The weight path then has both passes of bin 0 ready 29 clocks after the bin that faulted, so a bin with ``bin_sof`` that arrives at least 29 clocks after it is taken and an earlier one is ignored. After a reset the generator waits for the first ready bank, which it swaps in at its first wrap, and the partition ignores every bin without a fault until then. With the initialization's writes of the top, the first start of frame that a partition can take is taken by the input port 660 clocks after the core's first beat.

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

Size
----

Synthesis of the partition at 7953a52 gives 38,651 cells and about 0.57 mm2 of cells besides the three SRAMs. That is 2,059 cells more than release 1.4 (36,592), which had no gate on the input register, the period registers, the bank's data register, the output stages or the engine states. The synthesis recorded at fd2f61f, with hold multiplexers on the engine states, gave 40,790 cells and 0.589 mm2 with the clock met by the layout estimate, and dropping the multiplexers took 2,139 cells and about 19,000 um2 off. The 4,714 registers are those of that synthesis, since dropping the multiplexers leaves every flop as it was. They are shared as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - ``nsb_interp`` (next-segment words 880, engine state 992)
     - 1,941
   * - ``nsb_phase`` (x4)
     - 236 each
   * - ``nsb_fit``
     - 594
   * - ``nsb_pilot_store`` (periods 336, period write 26)
     - 404
   * - ``nsb_lane`` (x4)
     - 52 each
   * - ``nsb_combine``
     - 196
   * - ``nsb_beam``
     - 184
   * - SRAM wrappers' read registers
     - 152
   * - ``nsb_coef_bank``
     - 91

The next-segment words cannot be replaced by loading each element's words when it needs them, staggered over the bins before a segment boundary. Every element starts segment 0 at bin 0, and the line of segment 15 keeps every engine's state in use up to bin 255, so the sixteen words of segment 0 must be held in registers at the wrap, whatever happens at the other boundaries.

The partition keeps release 1.2's 215 rows (1,586.88 by 820.26 um), as the band keeps its 128, so the clock gates and their enables leave the outline and the die as they were (:doc:`plan`, "Floorplan"). Its rows are therefore fuller than the plan's 66%, and the floorplan prints the height that the cells at 66% would need.

Clock gates
-----------

Every gate is an ``nsb_clock_gate`` on ``clk_core`` with ``scan_en`` on its test enable, so that scan shift clocks every flop. The gates are of three kinds.

- A default gate, of release 1.5, repeats an enable that each register behind it keeps in its RTL. The register keeps its hold multiplexer, so the gate removes clock edges and changes no value. A ``gate_open_`` assertion beside the gate checks on ``clk_core`` that the gate is open in every clock in which the register loads.
- The engines' gates ``u_low_gate`` and ``u_high_gate`` alone hold the element states, which have no hold multiplexers, and so does each rotator's ``u_quadrature_gate`` for its register of Q. Each has a ``gate_open_`` assertion on its enable net like a default gate. In simulation alone (``ifndef SYNTHESIS``) an ungated copy of each state on ``clk_core`` takes the next state in the clocks of its pass's update, and ``gate_holds_low`` and ``gate_holds_high`` compare the gated state with the copy in every clock once the copy has been written. ``out_frequency`` behind ``u_high_gate`` keeps its own load, as behind a default gate.
- ``u_fit_gate``, ``u_weight_gate``, ``u_gain_gate`` and ``u_delay_gate`` are older. Their registers have no enable of their own, and these four gates have no ``gate_open_`` assertion.
- The gates that also open during the partition's reset have a ``gate_reset_`` assertion, in simulation alone, that the gate's enable pin is high in every clock of the reset, and the fitter's gate has ``gate_shut_fit``, that its enable pin is low while the fitter is idle out of reset.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - flops
     - assertion
   * - ``u_pilot_store.u_period_gate``
     - ``period_write``
     - ``periods``
     - 336
     - ``gate_open_periods``
   * - ``u_pilot_store.u_data_gate``
     - ``store_write``
     - ``sram_data``
     - 32
     - ``gate_open_sram_data``
   * - ``u_fit.u_fit_gate``
     - ``busy | pilot_done``, from ``pilot_done`` to the end of the fit, or the reset
     - the fitter but its windows
     - 386
     - ``gate_reset_fit``, ``gate_shut_fit``
   * - ``u_fit.u_gain_window_gate``
     - a gain word's arrival
     - ``gain_values``, ``gain_steps``, the small flags, I and Q with their steps
     - 211
     - ``gate_open_gain_window``
   * - ``u_fit.u_delay_window_gate``
     - a delay word's arrival
     - ``delay_values``, ``delay_steps``
     - 192
     - ``gate_open_delay_window``
   * - ``u_coef_bank.u_data_gate``
     - ``fit_write``
     - ``data``
     - 64
     - ``gate_open_data``
   * - ``u_input_gate``
     - ``bin_valid``
     - ``input_data``
     - 160
     - ``gate_open_input``
   * - ``u_weight_gate``
     - ``weight_enable``, or the reset
     - ``phase_valid``, the position count with ``pass`` and ``out_valid``, the four ``nsb_phase``
     - 960
     - ``gate_reset_weight``
   * - ``g_phase[j].u_quadrature_gate``, j = 0 to 3
     - ``weight_enable`` with a weight on I and Q in lane ``j``
     - ``quadrature1`` of the lane's ``nsb_phase``
     - 15 each
     - ``gate_open_quadrature``
   * - ``u_interp.u_gain_gate``
     - a gain word in the fetch's read register
     - ``gain_words``
     - 400
     -
   * - ``u_interp.u_delay_gate``
     - a delay word in the fetch's read register
     - ``delay_words``
     - 480
     -
   * - ``u_interp.u_carrier_gate``
     - ``wrap``
     - ``next_carrier``
     - 17
     - ``gate_open_carrier``
   * - ``u_interp.u_low_gate``
     - ``low_update``, ``weight_enable`` in pass 0
     - ``state_low`` of the four engines
     - 496
     - ``gate_open_low``, ``gate_holds_low``
   * - ``u_interp.u_high_gate``
     - ``high_update``, ``weight_enable`` in pass 1
     - ``state_high`` of the four engines, ``out_frequency``
     - 513
     - ``gate_open_high``, ``gate_holds_high``
   * - ``u_combine.g_stage[0].u_stage_gate``
     - ``sum_done``, or the reset
     - ``stage_data[0]``
     - 32
     - ``gate_open_stage``, ``gate_reset_stage``
   * - ``u_combine.g_stage[n].u_stage_gate``, n = 1 to 3
     - ``stage_valid[n-1]``, or the reset
     - ``stage_data[n]``
     - 32 each
     - ``gate_open_stage``, ``gate_reset_stage``

The flop counts of the fitter's gates and the rotators' Q gates are those of the synthesized netlist of 97135b1, and the others those recorded at fd2f61f. The partition has 5,081 flops at 97135b1. The SRAM macros and the read registers of their wrappers stay on ``clk_core``, so that each macro and its read register share one ungated clock net.

The engines update each element's state in place, once a bin, in the clock of its own pass. The multiplexer on ``pass`` gives the phase unit the state of the pass's element, so the weights are the same as with two registers swapped in every clock, while each state register takes half of the weight path's edges. A state is written in every clock in which its gate opens, so the gate alone holds it, and the ungated copies check in every clock that it holds the value that a register with a hold multiplexer would hold. Held open, such a gate would write the state in the other pass's clocks and change the beams, so no proof can set that fault aside, and ``make gate-faults`` plants it with the gate's other faults (:doc:`testbench`, "Clock gate faults").

Each later output stage loads only when the stage before holds a new word, since in any other clock that stage has not changed since the last copy. Stage 0 loads on ``sum_done`` and stage ``n`` on ``stage_valid[n-1]``, each behind a gate of its own, so the beam words leave in the same clocks as before.

Reference model and testbench
-----------------------------

``model/nsb/beam.py`` gives the fit (``Beam.fit``), the weights of every bin (``Beam.weights``) and the beam samples of a frame (``Beam.frame``) in the same integer arithmetic, and ``curve`` gives the floating-point quadratics with each method for the last segment. ``phase_of`` gives the phase product. ``model/tests/test_beam.py`` checks the rotator, the phase product against the exact one, the forward differences against floating point, the last-segment methods, the null depth of the scenarios on the fixed-point weights, and that the main-lobe case fails the null criterion by 30.8 dB with the unwrap turned off.

The unit testbench in ``tests/unit/beam`` drives ``nsb_beam`` with the initialization writes, sixteen frames of random bins, a solve, a carrier change, a fit overrun, new delays of every pilot whose words take every exponent from 0 to 16, two stores of small gains, and two short frames, and compares every beam output and its latency with the model. The first store of small gains sets fixed patterns of small pilots with the solver's I and Q, gains of 0x3FF and 0x400 among them, and the second random patterns with any I and Q, so that every segment is fitted on I and Q in some bank and on gain and delay beside small pilots in another. The vectors hold 161 segment words on I and Q, and 5,680 of the 27,776 compared weights come from them. Every fit must take exactly 298 clocks. After the first short frame a start of frame arrives 28 clocks after the fault and must be ignored, and after the second the next frame starts 29 clocks after the fault and must be taken. ``tests/unit/beam/run.sh`` builds and runs it in Verilator.
