Weight solver
=============

``nsb_solver`` keeps one upper-triangular factor ``U`` of the pilot covariance for each of the sixteen pilots and turns it into the pilot gains and delays of the four beams. A solve of pilot ``p`` rotates the snapshot row into the factor by complex Givens rotations, adds the loading row, solves ``U^H y = a`` and ``U z = y`` for every beam and sets ``w = z / |y|^2``, which meets ``w^H a = 1`` exactly on the factor. Each weight is then converted to a gain and a delay. All rotations, angle conversions and steering vectors use one shared pipelined CORDIC (``nsb_cordic``), and every other product of the solver, the forgetting factor and the look phases of the update included, uses one complex multiplier. The bit-accurate reference is ``model/nsb/solver.py`` with ``model/nsb/cordic.py``. It uses integers only and gives exactly the RTL's pilot writes for any input.

Factor update
-------------

For solve ``s`` the pilot is ``p = s mod 16`` and the loading element is ``i = (s div 16) mod 8``. The update has two passes over the eight columns. The first rotates ``[sqrt(lambda) U; x^H]``, where ``x`` is the pilot bin of frame ``F - 1`` and ``sqrt(lambda)`` is ``FORGET``. The second rotates ``[U; LOAD_STEP e_i^T]`` without forgetting. In column ``k`` of a pass:

#. A vectoring operation on the row element ``x_k`` removes its phase (set A), and followers of set A rotate ``x_j`` for ``j > k`` by the same phase. The phase of the appended row is free, so no other row needs it.
#. A vectoring operation on ``(U_kk, |x_k|)`` gives the new real diagonal (set B).
#. Followers of set B rotate the pairs ``(Re U_kj, Re x_j)`` and ``(Im U_kj, Im x_j)``. The first output of each pair is the new factor entry and the second the new row element.

A follower repeats the micro-rotation directions and the pre-rotation of the last vectoring operation of its set, so it needs no angle and can follow one clock behind. A vectoring operation whose input already lies on the x axis (``y = 0``) bypasses its micro-rotations and gain compensation, and so do its followers. Rows and columns that hold zeros (every column before ``i`` in the loading pass) therefore stay exactly as they are.

Substitution and conversion
---------------------------

Forward substitution gives ``y_k = (a_k - sum over j < k of conj(U_jk) y_j) / U_kk`` and ``|y|^2``, and backward substitution gives ``z_k = (y_k - sum over j > k of U_kj z_j) / U_kk``, with ``z`` overwriting ``y``. The steering vector is ``a_e = exp(-j 2 pi theta_e)``, where ``theta_e`` holds the bits of ``f_p * tau_look,b,e`` below one turn and ``f_p = CARRIER_BIN + 16p``. All 32 steering vectors of a solve are made by CORDIC rotations during the factor update and kept in memory until the forward substitution reads them, and each ``theta_e`` is kept as well for the conversion.

Each ``z_e`` is converted by CORDIC vectoring of ``conj(z_e)`` to a magnitude and an angle ``phi_e`` in turns. The gain is ``|z_e| / |y|^2``. The delay is put on the branch nearest the look delay: ``tau = tau_look + P_p * wrap(phi_e - theta_e)``, where ``wrap`` gives the range ``[-1/2, 1/2)`` turn and ``P_p = round(2^32 / f_p)``. Every pilot, pilot 0 included, is therefore written on the look-delay branch, and the partition's unwrapping only has to follow it from pilot to pilot.

Number formats
--------------

A factor unit is ``2^-9`` of an input LSB. ``LOAD_INIT`` and ``LOAD_STEP`` are given in factor units, and a factor entry can hold components up to ``2^22 - 1`` factor units (8,192 input LSB) before it saturates. A full-scale input at the reset ``FORGET`` reaches a diagonal of about 7,240 input LSB.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - factor word in ``u_factor0..2``
     - ``[31:28]`` exponent ``E`` (0 to 9), ``[27:14]`` Q mantissa and ``[13:0]`` I mantissa, signed 14 bits, value ``mantissa * 2^E`` factor units
   * - CORDIC ``x``, ``y``
     - signed 28 bits, LSB ``2^-2`` factor unit in the update
   * - CORDIC angle
     - signed 18 bits, LSB ``2^-18`` turn
   * - update row
     - ``conj(x) * 2^11`` (data row), ``LOAD_STEP * 2^2`` on element ``i`` (loading row)
   * - steering vector ``a``
     - ``2^20 exp(-j 2 pi theta)``, ``theta`` the bits ``[31:14]`` of ``f_p * tau_look mod 2^32``
   * - ``y``
     - signed 24 bits each of I and Q, LSB ``2^-(21 + L)``, ``L`` the scale of the solve (below)
   * - ``z``
     - signed 24 bits each of I and Q, LSB ``2^-(21 + 2L)``
   * - accumulator
     - signed 50 bits, in the LSB of the row's result
   * - reciprocal of ``U_kk``
     - ``M_k`` in ``(2^15, 2^16]`` and ``n_k = floor(log2 U_kk)``, ``1 / U_kk = M_k 2^-(16 + n_k)``, held in memory as ``[21:17]`` ``n_k`` and ``[16:0]`` ``M_k``
   * - ``theta`` in memory
     - ``[17:0]``, the bits ``[31:14]`` of ``f_p * tau_look mod 2^32``
   * - ``y``, ``z``, ``a`` in memory
     - ``[23:0]``, I in ``u_factor1`` and Q in ``u_factor2``
   * - norm ``S``
     - unsigned 46 bits, ``S = sum over k of (Y_k >> 6) Y_k`` for I and Q
   * - reciprocal of ``S`` in memory
     - ``[22:17]`` the bit length ``T`` of ``S``, ``[16:0]`` ``R``

A factor entry is packed with ``E = max(0, B - 13)``, where ``B`` is the bit length of the larger one's complement magnitude of I and Q, and each mantissa is rounded and saturated to 14 bits. The update reads an entry as ``round(mantissa * FORGET / 2^(14 - E))`` in the data pass and as ``mantissa * 2^(2 + E)`` in the loading pass, both taken in the complex multiplier. It writes back the CORDIC output rounded by two bits, saturated to 23 bits and packed. The floating exponent keeps every entry to 13 bits of its own size, which the forgetting step of about 0.5% needs on the small noise-level entries.

The CORDIC runs twelve micro-rotations after a pre-rotation by half a turn, when ``x < 0`` (vectoring) or when the angle lies outside a quarter turn (rotation). Its gain is compensated by ``39797 / 2^16`` with rounding, taken as a product by 17 and then a rounded product by 2,341. The last angle step is ``atan(2^-11)``, about 20 LSB of the angle, and the accuracy checks below are met with it. Shifts inside the CORDIC round towards minus infinity. Every other shift in the solver rounds half up, ``round(v / 2^n) = (v + 2^(n-1)) >> n``.

A term of a row is at most ``2 * 2^13 * 2^23 * 2^9 = 2^46``, because a mantissa has 14 bits, ``y`` and ``z`` have 24 and the exponent is at most 9. A row has at most seven terms and a start of at most ``2^43``, since ``L`` is at most 20, so the accumulator's 50 bits never overflow.

Scale of the substitution
~~~~~~~~~~~~~~~~~~~~~~~~~

The fixed formats of ``y`` and ``z`` rest on the loading that the solved factor holds. Its covariance ``U^H U`` is at least the loading ``D``, the diagonal matrix that the loading rows and the forgetting leave, so the smallest singular value of ``U`` is at least ``sqrt(d)``, with ``d`` the smallest element of ``D``. With ``2^L <= sqrt(d)``, ``|y| <= sqrt(8) 2^(21 + L) / sqrt(d) <= 2^22.5`` and ``|z| <= sqrt(8) 2^(21 + 2L) / d <= 2^22.5`` in their LSBs, so neither saturates, whatever ``FORGET``, ``LOAD_INIT`` and ``LOAD_STEP`` are. This holds while the rounding of the stored factor stays well below the loading.

Each pilot keeps two lower bounds on its loading in spare word 11 of ``u_factor2``. The loading element runs through 0 to 7 over eight updates of a pilot, a cycle. ``[31:16]`` bounds the elements not yet loaded in the current cycle and ``[15:0]`` those loaded in it. Each bound is a float of an 11-bit mantissa ``m`` in ``[10:0]`` and an exponent ``e`` in ``[15:11]``, of value ``m 2^e``, with ``m >= 1024`` whenever ``e > 0``, so that the codes compare as unsigned numbers. Every step rounds down: ``LOAD_INIT`` and ``LOAD_STEP`` are squared from their floats, each product is cut to 11 bits, and a sum cuts the term of the smaller exponent to the larger one's. An initialization sets the open bound to ``LOAD_INIT^2`` and the loaded bound to ``0xFFFF``, which stands for no element. A solve that is not held

#. multiplies both bounds twice by ``FORGET / 2^16``,
#. takes as the loaded bound the smaller of itself and the open bound plus ``LOAD_STEP^2``, since the loading element has held at least the open bound until this update.

A held solve changes neither bound and marks the cycle as having skipped an element, in a flag of the pilot. At the update of element 7, the open bound becomes the loaded one (or the smaller of the two, if the cycle skipped an element) and the loaded bound is cleared to ``0xFFFF``. The scale ``L`` is half the bit length of the smaller bound less one, rounded down, and 0 for a bound of 0. With constant settings the bounds follow the loading exactly apart from their rounding, and reach ``LOAD_STEP^2 lambda^7 / (1 - lambda^8)``. A commit of ``LOAD_INIT`` without ``REINIT`` changes no bound.

The bounds are read at clock 34 and written back at clock 47, where ``u_factor2`` has no other access. A 16 by 16 multiplier and a normalizer of their own take each product two clocks after its operands are chosen: ``LOAD_STEP`` and its square from clock 34, and the four products by ``FORGET`` from clock 38. ``L`` is registered at clock 47, long before the first row start at clock 490. An initialization squares ``LOAD_INIT`` in its first six clocks, before the clear reaches word 11.

Each row step uses the complex multiplier for one of four kinds of product:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - start of row ``k``
     - ``acc = a_k * 2^(1 + L)`` (forward) or ``acc = Y_k * 2^L`` (backward)
   * - term ``j``
     - ``acc = acc - conj(m_U) Y_j 2^E`` (forward) or ``acc = acc - m_U Z_j 2^E`` (backward), ``m_U`` the entry's mantissa
   * - division
     - ``m = sat25(round(acc / 2^n_k))``, then ``Y_k`` or ``Z_k = sat24(round(m M_k / 2^16))``
   * - norm (forward only)
     - ``S = S + Re(conj(Y_k >> 6) Y_k)``

The weight is ``w = Z 2^15 / S``, because the exponents of ``y`` and ``z`` cancel. ``S`` is normalized to a 17-bit mantissa in ``[2^16, 2^17)`` and its reciprocal is ``R = floor((2^33 - 1) / mantissa)``. With ``T`` the bit length of ``S``, the gain is ``g = sat16(round(|Z / 4| R 2^16 / 2^T))`` with LSB ``2^-15``, where ``|Z / 4|`` is the magnitude output of the conversion CORDIC. The delay is ``tau = tau_look + round(P_p * d / 2^18)`` modulo ``2^32``, with ``d = phi - theta`` in 18 bits. A gain below 0x400 also carries the weight ``g exp(-j 2 pi phi)`` as I and Q in bits 23 to 16 and 31 to 24 of its gain word, which the partitions use to fit small weights (:doc:`beam`). With ``i`` the angle rounded to 1/256 turn, ``i = ((phi + 2^9) >> 10) mod 256``, they are ``I = (g S(i + 64) + 2^10) >> 11`` and ``Q = (-g S(i) + 2^10) >> 11``, where ``S`` is a quarter-wave table of ``round(256 K sin(2 pi i / 256))`` with ``K = 39797 / 2^16``. Each is a signed 8-bit value of LSB ``2^-12 / K``, within 2 LSB of the weight. The table values of a beam are taken at its conversion result, and one pair of 11 by 9 multipliers forms I and Q in the clock after each gain word, so that beam 3's are ready at the write of the element's gain words. A larger gain leaves bits 31 to 16 at 0. The look phase is taken as ``theta = ((f_p L_H 2^16 + f_p L_L) mod 2^32) >> 14`` from the upper and lower halves ``L_H`` and ``L_L`` of the look delay, one complex product with the frequency. Divisions use one sequential divider (34-bit dividend, 18-bit divisor, two quotient bits a clock, 17 clocks).

Accuracy
--------

``python3 -m pytest model/tests/test_solver.py`` (or ``python3 -m model.tests.test_solver``) runs 400 solves of one pilot on four random cases of one to three interferers of 30 to 150 LSB in noise of 1 to 6 LSB. It compares the model's written gains and delays with a floating-point MVDR solution on the same snapshots, forgetting and loading. The same file checks the loading cycle with zero snapshots over 128 updates against ``delta I`` forgetting plus the loading rows. It also checks that this comparison fails when the reference puts the loading on the wrong element.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - null depth, model against floating point
     - every null at least as deep as ``min(exact, 40 dB)``, margin 5.3 dB or more
   * - weight error, ``|w - w_float| / |w_float|``
     - -33.9 dB in the worst beam, 12 of 20 beams below -40 dB
   * - look gain ``|w^H a|``
     - within 0.00015 of 1
   * - factor product ``U^H U`` against the loading recursion
     - 0.73% of the diagonal at most
   * - loading on the wrong element
     - 3.1%, detected

The null test of the model (``python3 -m model.tests.run test_null``) runs the bit-accurate chain of solver and partition on three scenarios, each with 22 phase sequences of the snapshots. Its worst bit-accurate shortfall against the exact solution is -5.0 dB, within the limit of 3 dB (:doc:`model`, "Results").

The remaining weight error comes from the rounding of the stored factor at every update, which adds up over the window of about 100 updates in the noise subspace. It moves the weights along the noise directions and not the nulls.

Schedule
--------

Clock 0 is the clock after ``slot_start``. The schedule is fixed, so every solve takes the same ``SOLVE_CLOCKS`` of 988 clocks from the ``slot_start`` clock to its last partition write. ``pilot_done`` follows one clock later.

.. list-table::
   :header-rows: 1

   * - clocks
     - work
   * - 0 to 23
     - snapshot read of five words from the slot that capture completed last, with time for the capture writes that have priority on the port (an assertion checks that all five arrived)
   * - 0 to 33
     - copy of the 32 ``LOOK_DELAY`` shadows into the factor memories, when ``look_changed`` is set
   * - 34 to 47
     - the pilot's loading bounds read, updated and written back, and the scale ``L`` registered
   * - 24 to 487
     - factor update, 16 columns of 29 clocks (8 for the data row, 8 for the loading row)
   * - 48 to 481
     - the 32 steering vectors and look phases, in columns 1, 4, 7, 9, 12 and 15
   * - 283 to 504
     - reciprocals of the eight diagonals, each started at clock 27 of its loading column and written into memory one clock after it ends
   * - 490 to 713
     - forward substitution, 52 groups of four clocks and 16 fifth clocks, the four beams interleaved
   * - 505 to 792
     - the sixteen pilot periods, one every 18 clocks, written to the partitions as they finish when ``CARRIER_BIN`` changed at this slot
   * - 714 to 905
     - backward substitution, 44 groups of four clocks and 16 fifth clocks
   * - 793 to 864
     - reciprocals of the four norms, written into memory as they end
   * - 906 to 987
     - conversion, one weight every two clocks, delay and gain words written from clock 930

The budget is the sum of its serial parts. The update ends at ``24 + 16 * 29 = 488``. The substitution starts at clock 490, so that the first vector read of its lead copy, at clock 487, follows the update's last factor write. The forward pass takes ``4 * 52 + 16 = 224`` clocks and the backward pass ``4 * 44 + 16 = 192``. The conversion issues 32 CORDIC operations two clocks apart, the last at its clock 62. That result comes back at clock 74. Its delay product is issued at once and its gain product a clock later, so that the last delay word is written at clock 80 and the last gain word at clock 81. ``490 + 224 + 192 + 82 = 988``, which leaves 12 clocks to the specification's limit of 1,000.

The column length follows from the CORDIC latency of 12 clocks. The column's first vectoring is issued at clock 0 and its followers at odd clocks 1 to 13. The diagonal vectoring takes the magnitude at clock 12, straight from the CORDIC output, and the pairs follow at clocks 14 to 27. The next column can start only when the imaginary part of its first row element is back, at clock 29.

.. list-table::
   :header-rows: 1

   * - column clock
     - operation
   * - 0
     - vectoring of ``x_k``, set A
   * - ``2m - 1``
     - follower of set A on ``x_(k+m)``, ``m = 1 .. 7 - k``
   * - ``5 + 2m``
     - factor read of ``U_(k,k+m)`` (``m = 0`` is the diagonal), taken by the forgetting product three clocks later and ready four clocks after that
   * - 12
     - vectoring of ``(U_kk, |x_k|)``, set B
   * - ``12 + 2m``, ``13 + 2m``
     - followers of set B on the real and imaginary pairs
   * - 26 onwards
     - factor writes, two clocks after each result

A steering vector is issued to the CORDIC at clock 2, 4, 6, 8 or 10 of a column whose row is held in ``u_factor1`` (columns 1, 4, 9 and 12), and also at clock 1 of columns 7 and 15, which have no followers. Its look delay is read seven clocks before, from ``u_factor2``, which these columns leave free, and its phase is taken in the complex multiplier three clocks after the read. The phase is written into ``u_factor2`` as the CORDIC takes it, and the vector into ``u_factor1`` and ``u_factor2`` as it comes out, 12 clocks later.

A substitution group gives one operation to each beam in turn. A forward row ``k`` has ``k + 3`` groups (start, ``k`` terms, division, norm) and a backward row ``9 - k`` groups (start, ``7 - k`` terms, division). Forward terms take ``j = 0`` to ``k - 1``, and backward terms ``j = 7`` down to ``k + 1``, so that in both the element made by the previous row comes last. The accumulator is updated three clocks after issue, so the next group of the same beam finds it ready, and a new ``y_k`` or ``z_k`` is in the beam's row register four clocks after its division.

The vector elements are read from memory three clocks before their issue by a second copy of the walk counters that runs three clocks ahead. The element made by the previous row, and ``y_k`` for the norm, are taken from the row register of their beam instead, so the memory ports are free in that group and the lead copy writes the previous element there. A term group's factor word is read three clocks before the last clock of the group ahead of it. When it lies in ``u_factor1`` or ``u_factor2``, whose ports the vector reads take in every clock of a group, that group gets a fifth clock without an issue, in which the factor word is read. The forward pass has 16 such words (``j`` of 1, 2, 4 or 5) and the backward pass 16 (rows 1, 2, 4 and 5). A division group's reciprocal is read from ``u_factor0`` into a register in the clock before the group.

The conversion issues one weight every two clocks. I of ``z`` is read from ``u_factor1`` three clocks before the issue and Q from ``u_factor2`` four clocks before it, held for a clock, so that the look phase reads from ``u_factor2`` can take the odd clocks and the look delay reads from ``u_factor1`` the even ones. Element 0 comes from the row registers. Each result gets its delay product first and its gain product one clock later. The reciprocal of the beam's norm is read from ``u_factor0`` three clocks before the gain product, and its bit length follows the product down the multiplier. The delay words of element ``e`` are summed straight into the output register ``pilot_wr_data`` and written at clock ``24 + 8e`` of the conversion, and the gain words, held in their own registers, follow a clock later.

The partition writes of a solve fall between clocks 524 and 987. The previous solve's fit ends at most ``988 + 512 - 1024 = 476`` clocks into this slot, so no write meets a running fit. The total of 988 clocks leaves 36 of the 1,024-clock slot.

Initialization
--------------

After every core reset the solver writes every factor as ``sqrt(delta) I`` and every partition's pilot store with the conventional weights, then pulses ``pilot_done``. The three factor memories are written in parallel at clocks 0 to 255 (spare words are written with 0, except the loading bounds of each pilot). The pilot store is written in eight blocks of 42 clocks, one per element ``e``. A block reads the four look delays of ``e`` at its clocks 0 to 3 into the output register and then writes, from clock 7:

#. for pilots 0 to 15, the delay word (``LOOK_DELAY[b][e]``),
#. the period of pilot ``2e``,
#. for pilots 0 to 15, the gain word (``0x1000`` in every beam),
#. the period of pilot ``2e + 1``.

The periods come from the divider, started at clocks 0 and 22 of the block. ``pilot_done`` follows 337 clocks after the core leaves reset. After reset the active look delays are 0, so the delay words are written as 0 without a memory read, and the clear writes 0 into the look-delay words as well.

``REINIT`` clears the solve count and ``solved`` at its ``slot_start``, which is the commit edge. The slot first copies the look delays if ``look_changed`` is set, then clears the factors at clocks 40 to 295 while the previous solve's fit can still run, leaving the look-delay words as they are. At clock 651 it starts the same write sequence with the new active values, reading each look delay from memory, so that its last partition write falls on clock 987 and its ``pilot_done`` on the same clock as a solve's.

Factor memories
---------------

Row ``k`` of the factor is held in ``u_factor(k mod 3)``, so that a column reads one memory while the previous column writes another. Entry ``U_kj`` (``j >= k``) of pilot ``p`` is at address ``16p + base(k) + j - k``. The spare words hold the active look delays, the vectors of the substitution, the look phases and the reciprocals of the diagonal. The vectors, phases and reciprocals belong to the running solve only, so they can take the spare words of every pilot.

.. list-table::
   :header-rows: 1

   * - memory
     - rows (base)
     - spare offsets
     - content of the spare words
   * - ``u_factor0``
     - 0 (0), 3 (8), 6 (13)
     - 15
     - reciprocal of ``U_kk`` at pilot ``k``, reciprocal of the norm of beam ``b`` at pilot ``8 + b``
   * - ``u_factor1``
     - 1 (0), 4 (7), 7 (11)
     - 12 to 15
     - ``LOOK_DELAY`` ``i`` at ``16 (i div 4) + 12 + (i mod 4)`` (pilots 0 to 7), I of element ``e`` of beam ``b`` at ``128 + 32b + 16 (e div 4) + 12 + (e mod 4)`` (pilots 8 to 15)
   * - ``u_factor2``
     - 2 (0), 5 (6)
     - 9 to 15
     - theta of index ``i`` at ``16 (i div 2) + 9 + (i mod 2)``, the loading bounds at offset 11, the look delays and Q of the vectors at offsets 12 to 15 as in ``u_factor1``

The vector words hold the steering vector ``a`` from the update, are overwritten by ``y`` in the forward pass and by ``z`` in the backward pass, and are read by the conversion. Every port takes at most one access a clock, and an assertion checks this for each memory. A look-delay read takes ``u_factor2``, or ``u_factor1`` when another access has ``u_factor2`` in that clock, and an assertion checks that one of the two is free.

Registers and reset values
--------------------------

.. list-table::
   :header-rows: 1

   * - register
     - reset value
     - meaning
   * - ``LOAD_INIT``
     - ``0x1400`` (5,120 factor units)
     - ``sqrt(delta)`` of 10 input LSB, so ``delta`` is 100 LSB squared, the power of a 1 LSB squared noise summed over the window ``1 / (1 - lambda)`` of about 100 updates
   * - ``LOAD_STEP``
     - ``0x058E`` (1,422 factor units)
     - ``round(5120 sqrt(1 - lambda^8))`` with ``lambda = (0xFEB8 / 2^16)^2``

``SOLVE_COUNT`` counts completed solves since the last reset or reinitialization, ``SOLVED`` rises at the end of the sixteenth and ``SOLVE_CLOCKS`` reads 988 after the first.

Look-delay copy
---------------

The active look delays are not held in registers. After a commit that includes a ``LOOK_DELAY`` write, ``nsb_config`` sets ``look_changed`` for the slot, and the solver steps ``look_index`` through 0 to 31 at clocks 0 to 31 and writes each registered shadow value two clocks later into both of its words, at clocks 2 to 33. Column 0 of the update uses only ``u_factor0``, and the first look read of a steering vector comes at clock 48, so the copy never meets another access. The shadow of index ``i`` is therefore sampled ``i + 2`` clocks after the commit edge, which fixes the window of late writes stated in the interface specification.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``nsb_solver``
     - sequencer, row registers, complex multiplier, factor memories, partition writes
   * - ``nsb_cordic``
     - 28-bit CORDIC, input register, pre-rotation stage, six stages of two micro-rotations, two stages that only keep the latency and two stages of gain compensation
   * - ``nsb_divider``
     - restoring divider, two quotient bits a clock

A micro-rotation is one 28-bit adder per coordinate, which subtracts by inverting its operand and setting its carry in, with the direction taken from the sign of the previous result, so two fit one stage of 6.666 ns. The gain compensation multiplies by 17 in one stage and by 2,341 with rounding in the next. Together with the two plain stages after the micro-rotations this gives the latency of 12 clocks on which the schedule rests. The CORDIC carries no tag: the solver decodes the kind and element of each result from a copy of the column counters that runs 12 clocks behind, and from the conversion count.

The scale step's residual ``sat25(round(acc / 2^n))`` is formed from the accumulator as ``floor((floor(2 acc / 2^n) + 1) / 2)``, which gives the same value for every ``n`` from 0 to 31, so the shift comes first and the rounding adder is only 26 bits wide on this path, which runs from the walk counter through the accumulator select into the multiplier's operand. The 18 by 25 products of the complex multiplier are split into two partial products a stage. The multiplier is idle during the update, so it takes the forgetting products and the look phases there. The row registers hold the update's row, shift in the snapshot through their low ten bits while it is read, and hold the newest vector element of each beam in the substitution. The datapath registers are clocked through one ``nsb_clock_gate`` that is open while an initialization or a solve runs and during reset, so that the registers behind it take their reset in simulation. Every CORDIC and divider operation has finished before the gate closes. Registers that load in few of its clocks have second gates of their own, listed under "Clock gates".

Clock gates
-----------

Every gate of the solver is an ``nsb_clock_gate`` with ``scan_en`` on its test enable, so that scan shift clocks every flop. ``u_gate`` is the older gate of the datapath, open while an initialization or a solve runs and during reset, and has no assertion. Every other gate's enable is the load that the register's RTL keeps, so each register behind it still has its hold multiplexer and the gate only removes clock edges. Beside each of these gates a concurrent assertion on ``clk_core``, labelled ``gate_open_``, fails in any clock in which the register's load is high and the gate's enable is low. The flop counts are those of the top's synthesis netlist.

.. list-table::
   :header-rows: 1

   * - gate instance
     - clock
     - enable
     - registers gated
     - flops
   * - ``u_gate``
     - ``clk_core``
     - ``busy || !rst_n``
     - the remaining datapath registers
     - 671
   * - ``u_row_gate``
     - ``gclk``
     - ``row_load``: the snapshot load and shift, the loading row, the scale step and the row, real and imaginary CORDIC results
     - ``row_re``, ``row_im``
     - 448
   * - ``g_beam[b].u_accumulator_gate``, b = 0 to 3
     - ``gclk``
     - ``stage3_valid`` with ``OP_INIT`` or ``OP_MAC`` for beam ``b``
     - ``accumulator_re[b]``, ``accumulator_im[b]``
     - 4 x 100
   * - ``g_beam[b].u_norm_gate``, b = 0 to 3
     - ``gclk``
     - ``norm_clear``, or ``stage3_valid`` with ``OP_NORM`` for beam ``b``
     - ``norm[b]``
     - 4 x 46
   * - ``u_gain_gate``
     - ``gclk``
     - ``stage3_valid`` with ``OP_GAIN``
     - ``gain_word``
     - 64
   * - ``u_cartesian_gate``
     - ``gclk``
     - a conversion result, or a gain word of the clock before
     - ``rotation_re``, ``rotation_im``, ``cartesian_word``
     - 136
   * - ``u_delay_gate``
     - ``gclk``
     - ``stage3_valid`` with ``OP_DELAY``
     - ``delay_step``, ``delay_beam``
     - 34
   * - ``u_scaled_gate``
     - ``gclk``
     - ``stage3_valid`` with ``OP_FORGET``
     - ``scaled_re``, ``scaled_im``
     - 56
   * - ``u_back_gate``
     - ``gclk``
     - ``result_valid`` with a diagonal, real or imaginary result
     - ``back_re``, ``back_im``, ``back_k``, ``back_j``
     - 52
   * - ``u_pack_gate``
     - ``gclk``
     - ``back_valid``
     - ``pack_word``, ``pack_k``, ``pack_j``
     - 38
   * - ``u_divider_gate``
     - ``gclk``
     - ``divide_start || divide_busy``
     - every register of ``u_divider``
     - 76
   * - ``u_pilot_data_gate``
     - ``clk_core``
     - ``pilot_data_load``: the initialization's data words, a period, a delay sum or the gain words
     - ``pilot_wr_data``
     - 128
   * - ``g_port[m].u_wdata_gate``, m = 0 to 2
     - ``clk_core``
     - ``wdata_load`` of memory ``m``
     - ``memory_wdata[m]``
     - 3 x 32

The second gates behind ``u_gate`` take ``gclk`` and the register's own load, not ``clk_core`` and the AND of both enables. Several loads are decoded from the result counters through ``qr_slot`` and ``steer_slot``, and on ``gclk`` they need no AND with ``u_gate``'s enable. Such a gate's clock pin also comes one gate's delay after ``clk_core``, which gives the enable that time back instead of taking it. ``pilot_wr_data`` and ``memory_wdata`` stay on ``clk_core``, their clock before they were gated.

The factor memories keep ``clk_core``, and so do their wrappers' read registers ``g_factor[m].u_factor.rdata``. The multiplier's stages, the CORDIC's stages and the other small registers behind ``u_gate`` have no second gate. The CORDIC's stage registers have no enable, and gating each stage by the valid pipe would have given its 929 flops hold multiplexers: the top's synthesis grew by 5,272 cells (59,422 against 54,150), which the band's rows at the plan's utilization cannot take.

Verification
------------

``tests/unit/solver/run.sh`` runs the model test, builds the unit testbench in Verilator and drives ``nsb_solver`` with a configuration stub, a capture stub whose port is busy 5 clocks in every 32, and frames of 512 clocks. It checks every partition write of the reset initialization, 18 solves (one with ``carrier_changed``), a ``REINIT`` and two more solves against ``tests/unit/solver/vectors/``, which ``tests/unit/solver/gen_vectors.py`` writes from the model. The look delays are 0 after reset, the first slot copies one set and the ``REINIT`` slot a second one. Two more vector sets follow: ``vectors_hold`` with held solves, a carrier change and a reinitialization under the hold, and ``vectors_cycle`` with 135 solves at ``lambda`` = 0.5 (``FORGET`` 0xB505, ``LOAD_INIT`` 0x0800, ``LOAD_STEP`` 0x07FC), in which every pilot ends its first loading cycle and solves 20, 119 and 120 are held, 119 being the end of pilot 7's cycle. Its gain words hold 211 gains below 0x400 with their I and Q, over all four beams and all four quadrants of the angle, and ``vectors_hold`` holds two more. The testbench also checks the number of ``pilot_done`` pulses, the 988 clocks of every slot (the ``REINIT`` slot included), ``SOLVE_CLOCKS``, ``SOLVE_COUNT`` and ``SOLVED``. The solver's assertions check that no memory port takes two accesses in a clock, that every steering vector finds its CORDIC slot and that the look phase never meets a forgetting product in the multiplier. The testbench runs in Verilator and in the team's four-state simulator alike.

Coding rules
------------

A pipeline's valid vector is declared as one packed vector. Sign-off's RTL check pairs the registers of the netlist and the RTL by name, and in release 1.0 it read the elements of the CORDIC's unpacked ``valid`` pipe in reverse, pairing netlist ``valid[i]`` with RTL element ``11 - i``. It then reported the CORDIC's asynchronously reset registers, and every solver register that their result feeds, as different, although the equivalence proof of ``make equiv`` showed the netlist equal to the RTL. Release 1.1 declares ``valid`` as ``logic [PIPE-1:0]``, as the CORDIC's follower directions already were, and the top's RTL check passes. The declaration is the same hardware, but synthesis maps the solver anew from it (54,682 cells to 54,413, with the same 7,831 registers), so the top was laid out again.

Every other unpacked array of registers in the RTL of both levels was looked through. None is read in reverse by the check, which passes on both levels in whole runs, and each stays as it is:

.. list-table::
   :header-rows: 1

   * - module
     - arrays
     - why it stays
   * - ``nsb_cordic``
     - ``x``, ``y``, ``z``, ``mode``, ``set``, ``bypass``
     - words and flags without reset, paired correctly by the check. ``valid`` was the only array written element by element from several processes with an asynchronous reset.
   * - ``nsb_solver``
     - ``row_re``, ``row_im``, ``memory_address``, ``memory_wdata``, ``memory_cs``, ``memory_we``, ``vector_read``, ``vector_read_address``, ``read_source``, ``accumulator_re``, ``accumulator_im``, ``partial_low``, ``partial_high``, ``norm``, ``gain_word``
     - paired correctly by the check in the top's run
   * - ``nsb_egress``
     - ``fifo_memory``
     - FIFO words, paired correctly by the check
   * - ``nsb_combine``
     - ``stage_valid``, ``stage_sof``, ``stage_data``
     - written in one process and paired correctly in the partition's runs. Packing ``stage_valid`` and ``stage_sof`` was tried, and synthesis then mapped the whole partition anew (36,595 cells to 36,594), which would have changed a signed-off partition for no gain in function. They are the one exception to the rule above.
   * - ``nsb_fit``, ``nsb_interp``, ``nsb_pilot_store``
     - ``gain_values``, ``gain_steps``, ``delay_values``, ``delay_steps``, ``gain_words``, ``delay_words``, ``periods``
     - words, paired correctly in the partition's runs

``look_delay_shadow`` in ``nsb_config`` and ``xs``, ``ys`` and ``zs`` in ``nsb_phase`` are nets, not registers.
