Weight solver
=============

``nsb_solver`` keeps one upper-triangular factor ``U`` of the pilot covariance for each of the sixteen pilots and turns it into the pilot gains and delays of the four beams. A solve of pilot ``p`` rotates the snapshot row into the factor by complex Givens rotations, adds the loading row, solves ``U^H y = a`` and ``U z = y`` for every beam and sets ``w = z / |y|^2``, which meets ``w^H a = 1`` exactly on the factor. Each weight is then converted to a gain and a delay. All rotations, angle conversions and steering vectors use one shared pipelined CORDIC (``nsb_cordic``), and all products of the substitution and conversion use one complex multiplier. The bit-accurate reference is ``model/nsb/solver.py`` with ``model/nsb/cordic.py``. It uses integers only and gives exactly the RTL's pilot writes for any input.

Factor update
-------------

For solve ``s`` the pilot is ``p = s mod 16`` and the loading element is ``i = (s div 16) mod 8``. The update has two passes over the eight columns. The first rotates ``[sqrt(lambda) U; x^H]``, where ``x`` is the pilot bin of frame ``F - 1`` and ``sqrt(lambda)`` is ``FORGET``. The second rotates ``[U; LOAD_STEP e_i^T]`` without forgetting. In column ``k`` of a pass:

#. A vectoring operation on the row element ``x_k`` removes its phase (set A), and followers of set A rotate ``x_j`` for ``j > k`` by the same phase. The phase of the appended row is free, so no other row needs it.
#. A vectoring operation on ``(U_kk, |x_k|)`` gives the new real diagonal (set B).
#. Followers of set B rotate the pairs ``(Re U_kj, Re x_j)`` and ``(Im U_kj, Im x_j)``. The first output of each pair is the new factor entry and the second the new row element.

A follower repeats the micro-rotation directions and the pre-rotation of the last vectoring operation of its set, so it needs no angle and can follow one clock behind. A vectoring operation whose input already lies on the x axis (``y = 0``) bypasses its micro-rotations and gain compensation, and so do its followers. Rows and columns that hold zeros (every column before ``i`` in the loading pass) therefore stay exactly as they are.

Substitution and conversion
---------------------------

Forward substitution gives ``y_k = (a_k - sum over j < k of conj(U_jk) y_j) / U_kk`` and ``|y|^2``, and backward substitution gives ``z_k = (y_k - sum over j > k of U_kj z_j) / U_kk``, with ``z`` overwriting ``y``. The steering vector is ``a_e = exp(-j 2 pi theta_e)``, where ``theta_e`` holds the bits of ``f_p * tau_look,b,e`` below one turn and ``f_p = CARRIER_BIN + 16p``. It is made by a CORDIC rotation just before its row needs it.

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
     - signed 30 bits, LSB ``2^-4`` factor unit in the update
   * - CORDIC angle
     - signed 18 bits, LSB ``2^-18`` turn
   * - update row
     - ``conj(x) * 2^13`` (data row), ``LOAD_STEP * 2^4`` on element ``i`` (loading row)
   * - steering vector ``a``
     - ``2^20 exp(-j 2 pi theta)``, ``theta`` the bits ``[31:14]`` of ``f_p * tau_look mod 2^32``
   * - ``y``
     - signed 24 bits each of I and Q, LSB ``2^-(21 + L)``, ``L = floor(log2 LOAD_INIT)``
   * - ``z``
     - signed 24 bits each of I and Q, LSB ``2^-(21 + 2L)``
   * - accumulator
     - signed 52 bits, in the LSB of the row's result
   * - reciprocal of ``U_kk``
     - ``M_k`` in ``(2^15, 2^16]`` and ``n_k = floor(log2 U_kk)``, ``1 / U_kk = M_k 2^-(16 + n_k)``
   * - norm ``S``
     - unsigned 46 bits, ``S = sum over k of (Y_k >> 6) Y_k`` for I and Q

A factor entry is packed with ``E = max(0, B - 13)``, where ``B`` is the bit length of the larger one's complement magnitude of I and Q, and each mantissa is rounded and saturated to 14 bits. The update reads an entry as ``round(mantissa * FORGET / 2^(12 - E))`` in the data pass and as ``mantissa * 2^(4 + E)`` in the loading pass. It writes back the CORDIC output rounded by four bits, saturated to 23 bits and packed. The floating exponent keeps every entry to 13 bits of its own size, which the forgetting step of about 0.5% needs on the small noise-level entries.

The CORDIC runs sixteen micro-rotations after a pre-rotation by half a turn, when ``x < 0`` (vectoring) or when the angle lies outside a quarter turn (rotation). Its gain is compensated by ``39797 / 2^16`` with rounding. Shifts inside the CORDIC round towards minus infinity. Every other shift in the solver rounds half up, ``round(v / 2^n) = (v + 2^(n-1)) >> n``.

The fixed formats of ``y`` and ``z`` rest on the loading. The factor always holds at least ``delta lambda^7`` on every element, so ``|y| <= sqrt(8) / (LOAD_INIT lambda^3.5)`` and ``|z| <= |y| / (LOAD_INIT lambda^3.5)``. With ``lambda^7 >= 0.5`` both fit their 24 bits. A smaller ``lambda`` saturates large weights.

Each row step uses the complex multiplier for three kinds of product:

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

The weight is ``w = Z 2^15 / S``, because the exponents of ``y`` and ``z`` cancel. ``S`` is normalized to a 17-bit mantissa in ``[2^16, 2^17)`` and its reciprocal is ``R = floor((2^33 - 1) / mantissa)``. With ``T`` the bit length of ``S``, the gain is ``g = sat16(round(|Z / 4| R 2^16 / 2^T))`` with LSB ``2^-15``, where ``|Z / 4|`` is the magnitude output of the conversion CORDIC. The delay is ``tau = tau_look + round(P_p * d / 2^18)`` modulo ``2^32``, with ``d = phi - theta`` in 18 bits. Divisions use one sequential divider (34-bit dividend, 18-bit divisor, two quotient bits a clock, 17 clocks).

Accuracy
--------

``python3 -m pytest model/tests/test_solver.py`` (or ``python3 -m model.tests.test_solver``) runs 400 solves of one pilot on four random cases of one to three interferers of 30 to 150 LSB in noise of 1 to 6 LSB. It compares the model's written gains and delays with a floating-point MVDR solution on the same snapshots, forgetting and loading. The same file checks the loading cycle with zero snapshots over 128 updates against ``delta I`` forgetting plus the loading rows. It also checks that this comparison fails when the reference puts the loading on the wrong element.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - null depth, model against floating point
     - every null at least as deep as ``min(exact, 40 dB)``, margin 5.7 dB or more
   * - weight error, ``|w - w_float| / |w_float|``
     - -39.4 dB in the worst beam, most beams below -44 dB
   * - look gain ``|w^H a|``
     - within 0.0002 of 1
   * - factor product ``U^H U`` against the loading recursion
     - 0.20% of the diagonal at most
   * - loading on the wrong element
     - 3.4%, detected

The remaining weight error comes from the rounding of the stored factor at every update, which adds up over the window of about 100 updates in the noise subspace. It moves the weights along the noise directions and not the nulls.

Schedule
--------

Clock 0 is the clock after ``slot_start``. The schedule is fixed, so every solve takes the same ``SOLVE_CLOCKS`` of 956 clocks from the ``slot_start`` clock to its last partition write. ``pilot_done`` follows one clock later.

.. list-table::
   :header-rows: 1

   * - clocks
     - work
   * - 0 to 23
     - snapshot read of five words from the slot that capture completed last, with time for the capture writes that have priority on the port (an assertion checks that all five arrived)
   * - 0 to 33
     - copy of the 32 ``LOOK_DELAY`` shadows into the factor memories, when ``look_changed`` is set
   * - 24 to 487
     - factor update, 16 columns of 29 clocks (8 for the data row, 8 for the loading row)
   * - 283 to 503
     - reciprocals of the eight diagonals, each started at clock 27 of its loading column
   * - 490 to 697
     - forward substitution, 52 groups of four clocks, the four beams interleaved
   * - 505 to 792
     - the sixteen pilot periods, one every 18 clocks, written to the partitions as they finish when ``CARRIER_BIN`` changed at this slot
   * - 698 to 873
     - backward substitution, 44 groups of four clocks
   * - 793 to 864
     - reciprocals of the four norms
   * - 874 to 955
     - conversion, one weight every two clocks, gain and delay words written from clock 897

The column length follows from the CORDIC latency of 12 clocks. The column's first vectoring is issued at clock 0 and its followers at odd clocks 1 to 13. The diagonal vectoring takes the magnitude at clock 12, straight from the CORDIC output, and the pairs follow at clocks 14 to 27. The next column can start only when the imaginary part of its first row element is back, at clock 29.

.. list-table::
   :header-rows: 1

   * - column clock
     - operation
   * - 0
     - vectoring of ``x_k``, set A
   * - ``2m - 1``
     - follower of set A on ``x_(k+m)``, ``m = 1 .. 7 - k``
   * - ``7 + 2m``
     - factor read of ``U_(k,k+m)`` (``m = 0`` is the diagonal), scaled five clocks later
   * - 12
     - vectoring of ``(U_kk, |x_k|)``, set B
   * - ``12 + 2m``, ``13 + 2m``
     - followers of set B on the real and imaginary pairs
   * - 26 onwards
     - factor writes, two clocks after each result

A substitution group gives one operation to each beam in turn. A forward row ``k`` has ``k + 3`` groups (start, ``k`` terms, division, norm) and a backward row ``9 - k`` groups (start, ``7 - k`` terms, division). The accumulator is updated three clocks after issue, so the next group of the same beam finds it ready, and a new ``y_k`` is in the register file four clocks after its division. Steering vectors are requested 17 clocks ahead by a second copy of the group counters: three clocks for the look-delay read, two for the phase product and twelve for the CORDIC.

The partition writes of a solve fall between clocks 524 and 955. The previous solve's fit ends at most ``956 + 512 - 1024 = 444`` clocks into this slot, so no write meets a running fit. The total of 956 clocks leaves 68 of the 1,024-clock slot.

Initialization
--------------

After every core reset the solver writes every factor as ``sqrt(delta) I`` and every partition's pilot store with the conventional weights, then pulses ``pilot_done``. The three factor memories are written in parallel at clocks 0 to 255 (spare words are written with 0). The pilot store is written in eight blocks of 42 clocks, one per element ``e``. A block reads the four look delays of ``e`` at its clocks 0 to 3 and then writes, from clock 7:

#. for pilots 0 to 7, the gain word (``0x1000`` in every beam) and the delay word (``LOOK_DELAY[b][e]``),
#. the period of pilot ``2e``,
#. the same words for pilots 8 to 15,
#. the period of pilot ``2e + 1``.

The periods come from the divider, started at clocks 0 and 22 of the block. ``pilot_done`` follows 337 clocks after the core leaves reset. After reset the active look delays are 0, so the delay words are written as 0 without a memory read, and the clear writes 0 into the look-delay words as well.

``REINIT`` clears the solve count and ``solved`` at its ``slot_start``, which is the commit edge. The slot first copies the look delays if ``look_changed`` is set, then clears the factors at clocks 40 to 295 while the previous solve's fit can still run, leaving the look-delay words as they are. At clock 619 it starts the same write sequence with the new active values, reading each look delay from memory, so that its last partition write falls on clock 955 and its ``pilot_done`` on the same clock as a solve's.

Factor memories
---------------

Row ``k`` of the factor is held in ``u_factor(k mod 3)``, so that a column reads one memory while the previous column writes another. Entry ``U_kj`` (``j >= k``) of pilot ``p`` is at address ``16p + base(k) + j - k``. The active ``LOOK_DELAY`` of index ``i = 8b + e`` is held twice, at address ``16 (i div 4) + 12 + (i mod 4)`` of both ``u_factor1`` and ``u_factor2``, which are spare words there. A look-delay read takes ``u_factor2``, or ``u_factor1`` when a factor access has ``u_factor2`` in that clock, and an assertion checks that one of the two is free.

.. list-table::
   :header-rows: 1

   * - memory
     - rows (base)
     - words per pilot
     - spare offsets
   * - ``u_factor0``
     - 0 (0), 3 (8), 6 (13)
     - 15
     - 15
   * - ``u_factor1``
     - 1 (0), 4 (7), 7 (11)
     - 12
     - 12 to 15
   * - ``u_factor2``
     - 2 (0), 5 (6)
     - 9
     - 9 to 15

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

``SOLVE_COUNT`` counts completed solves since the last reset or reinitialization, ``SOLVED`` rises at the end of the sixteenth and ``SOLVE_CLOCKS`` reads 956 after the first.

Look-delay copy
---------------

The active look delays are not held in registers. After a commit that includes a ``LOOK_DELAY`` write, ``nsb_config`` sets ``look_changed`` for the slot, and the solver steps ``look_index`` through 0 to 31 at clocks 0 to 31 and writes each registered shadow value two clocks later into both of its words, at clocks 2 to 33. Column 0 of the update uses only ``u_factor0``, so the copy never meets a factor access. The shadow of index ``i`` is therefore sampled ``i + 2`` clocks after the commit edge, which fixes the window of late writes stated in the interface specification.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``nsb_solver``
     - sequencer, row and register files, complex multiplier, factor memories, phase product, partition writes
   * - ``nsb_cordic``
     - 30-bit CORDIC, input register, pre-rotation stage, eight stages of two micro-rotations, one stage of gain compensation and an output register
   * - ``nsb_divider``
     - restoring divider, two quotient bits a clock

A micro-rotation is one 30-bit adder per coordinate, which subtracts by inverting its operand and setting its carry in, with the direction taken from the sign of the previous result, so two fit one stage of 6.666 ns. The gain compensation multiplies by its constant in one stage. The output register that follows it only keeps the latency of 12 clocks, on which the schedule rests. The 18 by 25 products of the complex multiplier are split into two partial products a stage. The factor read data goes from the wrapper's register into one multiply stage by ``FORGET``. The datapath registers are clocked through one ``nsb_clock_gate`` that is open while an initialization or a solve runs and during reset, so that the registers behind it take their reset in simulation. Every CORDIC and divider operation has finished before the gate closes.

Verification
------------

``tests/unit/solver/run.sh`` runs the model test, builds the unit testbench in Verilator and drives ``nsb_solver`` with a configuration stub, a capture stub whose port is busy 5 clocks in every 32, and frames of 512 clocks. It checks every partition write of the reset initialization, 18 solves (one with ``carrier_changed``), a ``REINIT`` and two more solves against ``tests/unit/solver/vectors/``, which ``tests/unit/solver/gen_vectors.py`` writes from the model. The look delays are 0 after reset, the first slot copies one set and the ``REINIT`` slot a second one. The testbench also checks the number of ``pilot_done`` pulses, the 956 clocks of every slot (the ``REINIT`` slot included), ``SOLVE_CLOCKS``, ``SOLVE_COUNT`` and ``SOLVED``.
