Top-level testbench
===================

The testbench ``nsb_tb`` drives ``nsb_top`` from the case files of one run and checks every beat that leaves the output port. Beam beats and read responses are compared with the reference model's, each stream in its own order, since the order between them is free. The testbench also checks what the model does not give: the output handshake, both resets alone, the framer's rate limits and the output rate. It was written from the interface specification alone, without the RTL.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/nsb_tb.sv``
     - the bench top: clocks, the input stream, the framer (``m_axis_tready``), the link reset, the run settings, the end of the run and the figures
   * - ``tb/nsb_tb_monitor.sv``
     - the output checker: the handshake rules, the comparison with the expected files, resynchronization after allowed loss, the null measurement
   * - ``tb/bench.mk``
     - the build and the runs (``make -f tb/bench.mk bench``)
   * - ``tests/gen_cases.py``
     - the input stream and settings of every run but ``null``

The design stands once, as ``dut``, with ``scan_en``, ``scan_mode`` and ``scan_in`` held at 0 and ``scan_out`` left open, so that the chain count can change without the testbench. The testbench reaches into no instance of it, uses no DPI and writes no file.

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - driven as
   * - ``clk_core``
     - period from ``+period_ns`` (6.666 ns), first rising edge at half a period
   * - ``clk_link``
     - 10 ns, first rising edge at 7.417 ns, so that its phase against ``clk_core`` drifts through the run
   * - ``rst_core_n``, ``s_axis_*``
     - one line of ``stim.hex`` for each ``clk_core`` edge, applied 1 ns after the previous edge
   * - ``rst_link_n``
     - low from 1 ns for 6.3 link periods, then at the run's link-reset events, asserted and released between link edges
   * - ``m_axis_tready``
     - changed 1 ns after a ``clk_link`` edge, by the framer below

The input stream never stops for a reset, as a channelizer's would not. Every generated run but ``reads`` and the five runs of fixed bins described after the table has plane waves from two interferers (110 and 80 LSB) and a source at broadside, each with a new random complex envelope in every bin, so the pilot bins change from frame to frame. The broadside source has 30 LSB, and 300 LSB in ``overflow`` and ``stall_limit``, where one LSB of weight phase moves the beams by several output LSBs. In ``reads`` a single source of 300 LSB lies at (u, v) = (0.01, 0), just off broadside, where every beam of that run looks, so the solver sees it as an interferer in the main lobe and gives weights that reach the interpolator's gain limit. The stream ends with a whole frame and 100 idle cycles.

Framer
~~~~~~

The framer decides ``tready`` at every link clock so that at most 6 of any 32 consecutive link clocks are low and at most 6 are low in a row. In the ``random`` mode a stall starts with a chance of one in eight where the window allows it and goes on with a chance of two in three, up to either limit. The ``limit`` mode repeats the worst pattern, 6 clocks low and 26 high. The ``high`` mode never stalls. A stall of a run's settings holds ``tready`` low for a number of link clocks and keeps it high for the 32 clocks before, so that a stall of 6 stays within the limits.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - beam beats
     - every beat with ``tuser[1]`` low equals the next line of ``beams.hex`` in ``tdata``, ``tuser`` and ``tlast``
   * - read responses
     - every beat with ``tuser[1]`` high equals the next line of ``reads.hex``, with ``tlast`` low and ``tdata[127:48]`` zero
   * - handshake
     - while ``rst_link_n`` is high, a beat that is not accepted keeps ``m_axis_tvalid`` high and ``tdata``, ``tuser`` and ``tlast`` unchanged at the next link edge
   * - link reset
     - ``m_axis_tvalid`` is low at every link edge while ``rst_link_n`` is low
   * - known values
     - after the first link reset, ``m_axis_tvalid`` is never unknown, nor any bit of a valid beat (four-state simulation)
   * - reset meets a held beat
     - at each core reset of ``core_reset`` and each link reset of ``link_reset``, ``m_axis_tvalid`` is high and ``m_axis_tready`` low
   * - completeness
     - every expected line has been received within 40 us of the end of the stimulus, and no beat follows in the next 2 us
   * - case files
     - each file exists, the stimulus has exactly ``cycles`` lines, and the line counts agree with ``case.txt``
   * - framer
     - outside a stall meant to overflow, ``tready`` as sampled is low in at most 6 of the last 32 link clocks and at most 6 in a row
   * - watchdog
     - a run ends by the length of its stimulus plus 200 us (``+watchdog_ns`` sets another limit)

The output checks sample the port at the falling edge of ``clk_link``, half a period before the rising edge whose transfer they judge, so that a netlist without delays cannot race them. A run that passes prints ``BENCH PASS`` as its last line. Any failed check prints ``BENCH FAIL`` with its reason and ends the run, after the expected and received beats where they differ.

Allowed loss
~~~~~~~~~~~~

Beam words may be lost only after a link reset and after a stall longer than 6 link clocks. Each such event opens a window that closes 12 us after the event ends and allows one resynchronization. A frame that is received in part may then be followed by bin 0 of a later expected frame, at most ``max_skip`` whole frames beyond the next one. Outside a window, and after its one resynchronization, every beat must be the next expected one. Frames are counted by the expected file, which starts a frame at each bin 0 and at each change of frame number, so the frame that a core reset cuts short counts as a frame.

Read groups
~~~~~~~~~~~

The specification bounds the time from a read to its response by 128 clocks but does not fix it, so a read that follows another within 128 clocks may be answered or dropped. Every other read of the generated runs comes more than 128 clocks after the one before. For the addresses listed as read groups of a run, a run of equal expected responses may be matched by any number of equal responses from one on. Every read group reads a register that keeps its value through the group.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and settings
     - what it checks
     - covers
   * - ``workload``
     - 16 frames, look directions written with ``REINIT``, one read a frame, framer random
     - every beam and response; prints ``clocks_per_bin``, which also gives the activity for power
     - DR6
   * - ``null``
     - the model's null scenario, measured in frames 37 and 38
     - every beam and response; prints ``null_shortfall_db`` from the measuring bins of ``null.hex``, which must include bins beyond the last pilot (241 to 255), and the shortfall over those bins alone
     - R3 (bins 241 to 255), DR1, DR8
   * - ``solver``
     - 36 frames with interferers, ``SOLVE_COUNT``, ``SOLVE_CLOCKS`` and ``STATUS`` read every two frames
     - every beam and response, ``SOLVED`` during frame 33; prints ``solve_clocks``
     -
   * - ``core_reset``
     - six core resets in mid-traffic, released 9, 100, 170, 257, 391 and 506 clocks before a start of frame, with a held beat at each; register writes in every free cycle from 2 clocks before to 8 after each release, read back later
     - the drained words are whole beats and the cut frame ends where the model says; output resumes at bin 0 of frame 2; each beat around the release is taken or ignored as the model says; weights of solves from each reset phase
     - DR3, DR9, R1, R4
   * - ``link_reset``
     - link resets of 4 to 9 link clocks at bins 77, 200 and 10 of frames 3, 5 and 8, one together with a core reset, and one released 5 clocks before the start of frame 4 after that core reset, each with a held beat
     - ``tvalid`` low during the reset, output resumes at a bin 0 with at most one whole frame lost, and with frame 4 itself after the last reset, whose bin 0 is the first beam word written after it; every read answered
     - DR9
   * - ``init_random``
     - starts from random register and memory content (``+verilator+rand+reset+2``); reset values read back; a second core reset from stale memory
     - output starts at bin 0 of frame 2 after each reset, and every register holds its reset value
     - DR2
   * - ``config``
     - ``REINIT`` with new look directions, solver settings (a loading of 1/64 LSB squared) written during a solve and committed, ``CONTROL`` read while requests pend, writes to read-only and unmapped addresses, every register read back, ``READ_DROPPED`` set by back-to-back reads and cleared by a write of one, a new ``CARRIER_BIN`` with ``REINIT`` in frame 21, then ``CARRIER_BIN`` of 122,800 with every look delay 0.7 turn later at that carrier, committed by ``COMMIT`` alone in frame 29
     - every beam and response; the beam data of frames 23 and 24, where the new carrier meets pilot delays unwrapped with the old one, and of frames 31 and 32 after the commit alone is left unchecked (``nodata``); the far carrier's bins in frames 33 to 37, and the pilot solved in frame 30 unwrapped with the new periods
     - R1, C11
   * - ``reads``
     - one source just off broadside, pairs of reads two clocks apart, then a read in every free cycle for a whole frame, with the framer random; ``STATUS`` cleared and reads 140 clocks apart after
     - every beam word, every response, ``READ_DROPPED``; weights at the interpolator's gain limit from frame 7 on
     - DR7
   * - ``errors``
     - misplaced pilot flags in frame 3, an extra bin beat one clock after bin 100 of frame 5, a short frame 7 (200 bins) and a long frame 10 (258 bins), ``STATUS`` read and cleared after each
     - each fault sets its bit, and output resumes at the next good frame as the model says
     - R1
   * - ``overflow``
     - ``tready`` low for 300 link clocks from bin 100 of frame 4
     - a resynchronization at a later bin 0 with whole frames after it; ``OUTPUT_OVERFLOW`` set in the next ``STATUS`` read and cleared by a write of one
     - R2
   * - ``stall_limit``
     - framer at exactly its limits (6 low, 26 high) for 9 frames, two reads a frame
     - no beam word lost, every response, ``OUTPUT_OVERFLOW`` still clear
     - R2
   * - ``look_window``
     - all 32 look delays written with ``COMMIT`` in frame 1, then in frame 2 one write to each of registers 0, 6, 10, 22 and 28 on its last included beat and to each of 1, 7, 13, 19, 25 and 31 on its first excluded beat, a quarter turn off at the carrier, and ``COMMIT`` again after the commit edge
     - the copy window to the clock, in the weights of solve 0 in frames 5 to 7, and the late writes taken by the next commit, in those of solve 1 in frame 7
     - L2
   * - ``second_carrier``
     - ``CARRIER_BIN`` of 122,800 written with the look directions of ``solver`` and ``REINIT`` in frame 0, 8 frames, framer random
     - every beam word at bin frequencies of 122,800 to 123,055, which cross 0x1E000 at bin 80 and so give the upper radix-4 digits of the phase product values that bins near 68,000 never give
     -
   * - ``carrier_fault``
     - 26 frames with new carriers of 68,100 to 68,700 committed with and without the hold and ``REINIT``, a core reset in frame 19, one ``STATUS`` read a slot
     - ``CARRIER_FAULT`` set, kept, cleared and read to the clock (below); every beam and response outside frames 9 to 18
     -
   * - ``forget_low``
     - 76 frames of a plane wave from every look direction (below), ``FORGET`` for ``lambda`` = 0.5 (0xB505), ``LOAD_INIT`` 0x0800 and ``LOAD_STEP`` 0x07FC with ``REINIT`` in frame 1
     - every beam and response, up to the third update of every pilot, whose weights reach the beams from frame 71
     -
   * - ``forget_window``
     - as ``forget_low``, 258 frames with ``lambda`` = 0.75 (0xDDB4), ``LOAD_INIT`` 0x1400 and ``LOAD_STEP`` 0x12F9
     - every beam and response through the seventh update of every pilot (frames 199 to 229) and the eighth of pilots 0 to 13, up to frame 257, the last that the testbench's 65,536 expected beam beats can hold
     -
   * - ``load_commit``
     - as ``forget_low``, 15 frames at the reset ``FORGET`` with ``LOAD_INIT`` 0x0E76 and ``LOAD_STEP`` 0x18F5 and ``REINIT`` in frame 1, then ``LOAD_INIT`` 0x278E committed by ``COMMIT`` alone in frame 5
     - every beam and response; the solves from frame 6 on, on factors that keep the loading of the reinitialization
     -
   * - ``low_carrier``
     - 15 frames of one element a bin (below), ``CARRIER_BIN`` of 8,192, ``FORGET`` 0xFFFF and ``LOAD_STEP`` 0 with ``REINIT`` in frame 1, then element 3 of every beam a quarter period (131,072) from its look delay, committed by ``COMMIT`` alone in frame 7
     - every beam and response outside frames 3 and 4; the fit of pilot 2 a quarter period from its neighbours on element 3, in frames 11 to 14
     -
   * - ``look_jump``
     - 15 frames of one element a bin with pilot bins of 3 LSB noise, four look directions with ``REINIT`` in frame 1, then one look delay of each beam moved by 1.9 or 2.1 periods, committed by ``COMMIT`` alone in frame 5
     - every beam and response; the unwrap and fit of raw pilot delay steps of 1.9 and 2.1 periods in frames 9 to 14
     -

In ``look_window`` the start of frame 2 is at cycle 1064 and its commit edge at 1067. Because the bins hold every even cycle from a start of frame, an even register can be written only on its last included beat (cycle 1064 + 8b + e + 3) and an odd one only on its first excluded beat (1064 + 8b + e + 4), so the run tests each register on one side of the window. Every beam has registers on both sides. A window one clock longer or shorter changes 31 of bins 0 to 31 in every beam of frames 5 to 7, and a late write that does not mark the next commit changes 46 of bins 1 to 47 in every beam of frame 7.

The carrier of 122,800 in ``config`` sets frequency bits 9 to 7 in bins 0 to 79 and bit 13 from bin 80 on, so the upper radix-4 digits of the phase product take values that carriers near 68,000 never give. The commit in frame 29 changes the carrier without ``REINIT`` and moves every look delay by 0.7 turn at the new carrier, which lies between half a period of the new carrier (0.5 turn) and half a period of the old one (0.9 turn). The pilot solved in frame 30 then lies more than half a new period from its neighbours, whose delays are still near the old look delays, and the unwrap moves it by a period only when that solve has written the new periods. The weights of that solve reach the beams in frames 33 and 34.

The model knows nothing of ``m_axis_tready`` or the link reset, so the ``overflow`` run marks the ``STATUS`` read after the stall (``overflow_read``) as expecting ``OUTPUT_OVERFLOW`` in addition to the model's value.

In ``forget_low``, ``forget_window`` and ``load_commit`` the pilot bins are zero and every data bin carries I = 400 on all eight elements. Every look delay keeps its reset value 0, so that is a plane wave from the look direction of every beam. With zero snapshots every factor stays real and diagonal, every weight has the look phase and the gains of each solve sum to 1, so every data bin of every beam must leave as 25,600 (64 times 400).

In ``low_carrier`` and ``look_jump`` data bin ``k`` of frame ``F`` carries I = 400 on element ``(k + F) mod 8`` alone, so that each beam sample is 25,600 times the conjugate of one weight. ``low_carrier`` has zero pilot bins, and with no loading steps at a ``lambda`` next to 1 every solve writes the conventional weights (gain 0x1000 and the look delay). Its carrier of 8,192 gives a period of about 524,288, and the solve of frame 8, pilot 2, is the first with the new look delay of element 3. In ``look_jump`` the solve of frame 6 takes the moved look delays for pilot 1 and that of frame 8 for pilot 2, so that pilots solved with new and old look delays lie 1.9 or 2.1 periods apart before the unwrap.

The bench compares the RTL with the model alone, so the model's tests of these five runs (``python3 -m model.tests.run test_look_gain test_fit_rule``) check the model's output for each run's stimulus against the specification. In the first three, every data bin's beam sample must lie within 1.21% of 25,600, the sum of the rotator's error, the rounding of the gains and the solver's look gain (within 0.002 of 1 for ``lambda`` down to 0.5) over eight weights. In the other two, every delay that the weight generator evaluates must lie within its coefficient word's bound, +7.5 to -(15 * 2^x - 6.625) LSB for the word's exponent ``x`` ("Coefficient words", :doc:`beam`), of the quadratic of "Segments" through the pilot delays unwrapped as "Fit and banks" (:doc:`interface`) gives. Every beam sample must lie within the error of the rotator, the gain's rounding and fit, the phase product and that delay error, from a floating-point weight on those quadratics.

Run settings
~~~~~~~~~~~~

``case.txt`` holds ``key value`` lines. The model adds ``beams`` and ``reads``, and lines starting with ``#`` are comments. An unknown key fails the run.

.. list-table::
   :header-rows: 1

   * - key
     - values
     - meaning
   * - ``cycles``
     - N
     - lines of ``stim.hex``
   * - ``beams``, ``reads``
     - N
     - lines of ``beams.hex`` and ``reads.hex``
   * - ``seed``
     - N
     - seed of the framer's draws
   * - ``tready``
     - ``random``, ``limit``, ``high``
     - framer mode
   * - ``stall``
     - CYCLE CLOCKS
     - ``tready`` low for CLOCKS link clocks from the time of stimulus line CYCLE
   * - ``link_reset``
     - CYCLE CLOCKS [FRAME]
     - ``rst_link_n`` low for CLOCKS link clocks from 2.9 ns after stimulus line CYCLE, with ``tready`` low for 6 link clocks from 4 before; the output must resume with FRAME where it is given
   * - ``core_reset_stall``
     - 1
     - ``tready`` low for 6 link clocks from 4 before each core reset after the first
   * - ``max_skip``
     - N
     - whole frames that one resynchronization may skip (default 1)
   * - ``expect_loss``
     - N
     - resynchronizations that the run must see
   * - ``overflow_read``
     - INDEX
     - read response INDEX (from 0) must also have ``OUTPUT_OVERFLOW`` set
   * - ``read_group``
     - ADDRESS
     - see Read groups
   * - ``nodata``
     - FIRST LAST
     - frames whose beam data is not compared
   * - ``null``
     - N
     - ``null.hex`` holds N measuring bins (always read in the run ``null``)
   * - ``null_frames``
     - FRAME ...
     - the frames that ``null.hex`` may measure

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - computed as
   * - ``clocks_per_bin``
     - ``workload``
     - input clocks from the start of the first output frame to the start of the last, divided by the beam beats received for those frames
   * - ``null_shortfall_db``
     - ``null``
     - the largest ``min(exact, 40) - measured`` over the listed bins and the four beams, with ``measured = -20 log10(|y| / (64 a))`` for beam sample ``y`` and interferer amplitude ``a``; a zero sample counts as half an LSB
   * - ``solve_clocks``
     - ``solver``
     - the largest ``SOLVE_CLOCKS`` read

Carrier fault runs
------------------

The run ``carrier_fault`` and two ``STATUS`` reads in ``config`` test ``STATUS`` bit 6 (:doc:`interface`, "Carrier fault flag"), which the model sets. Release 1.4 added them in a patched copy of the testbench, and from 99d5f1e they are part of the main line's cases. The testbench itself is unchanged, since it compares whole ``STATUS`` words. ``stall_limit`` also expects bit 6, because its commit in frame 4 takes a new carrier under the hold.

``carrier_fault`` runs 26 frames (13,455 cycles) with new carriers of 68,100 to 68,700 and a core reset in frame 19. Because a read is answered only when the one before it came more than 128 clocks earlier, each slot gets one read at its commit edge, and the clock-exact cases are spread over several slots. A clearing write at SOF + 2 and a read one clock before the commit edge fall on cycles that carry bin 1 at the normal pitch, so bins 1 to 255 of frames 11, 12 and 14 come one clock later. Those frames lie in the run's unchecked range (frames 9 to 18).

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - read
     - expected
     - case
   * - 1067
     - frame 2, commit edge
     - ``STATUS``
     - 0
     - ``COMMIT`` and ``REINIT`` with a new carrier and the hold
   * - 2093
     - frame 4, SOF + 5
     - ``STATUS``
     - 0
     - unchanged carrier; a new carrier written on the edge is not taken
   * - 3117
     - frame 6, SOF + 5
     - ``STATUS``
     - 0
     - a slot without a commit (``COMMIT`` written on the edge waits)
   * - 4141
     - frame 8, SOF + 5
     - ``STATUS``
     - 0
     - the commit takes ``WEIGHTS`` 0 while the active copy is 1
   * - 5163
     - frame 10, commit edge
     - ``STATUS``
     - 0x40
     - set by a new carrier under the hold without ``REINIT``, read on the edge
   * - 5461
     - frame 10, SOF + 301
     - ``STATUS``
     - 0x40
     - kept after a write of 1 to every other bit
   * - 5674
     - frame 11, SOF + 2
     - ``STATUS``
     - 0
     - cleared by a write of 0x40 at SOF + 1, read in the next clock
   * - 6187
     - frame 12, SOF + 2
     - ``STATUS``
     - 0
     - one clock before the commit edge that sets it
   * - 7214
     - frame 14, SOF + 4
     - ``STATUS``
     - 0x40
     - a clearing write at SOF + 2, which takes effect at the setting edge, leaves it set
   * - 8024 to 9360
     - frames 15 to 18
     - ``STATUS``
     - 0x40
     - ``REINIT`` with a new carrier leaves it as it was
   * - 10080
     - 3 clocks after the core reset
     - ``STATUS``
     - 0
     - a core reset alone clears it
   * - 11310, 11920
     - frames 2 and 3 after the reset
     - ``STATUS``
     - 0
     - ``REINIT`` alone from a clear bit

``config`` reads ``STATUS`` at the commit edge of its carrier change without the hold (cycle 15403, frame 30) and at SOF + 331 of frame 31, and expects 0 both times. Its ``nodata`` settings are unchanged, so frames 33 to 37 are still checked bit for bit.

Release 1.4 built and ran the copy's runs with ``make eco-bench`` (Verilator, all 14 pass) and again in the four-state simulator. ``carrier_fault`` fails on release 1.3's RTL at read response 8 (0x40 expected, 0 received), and ``stall_limit`` at read response 7. The bench was also run against expected files from five wrong models, each of which it failed: the bit set one clock late (response 8) or early (response 11), the clearing write winning at the setting edge (response 14), and the write window one clock shorter (response 12) or longer (response 2). The model's own tests of the bit are in ``model/tests/test_carrier_fault.py``.

``make -f tb/bench.mk bench`` runs all 19 runs, and CI runs it as the step ``bench``. On the sources of 99d5f1e all 14 passed with ``BENCH_JOBS=3``, in 19 s with the build. Sign-off's bench, coverage and mutant checks take twelve of them: ``workload``, ``null``, ``solver``, ``core_reset``, ``link_reset``, ``init_random``, ``config``, ``reads``, ``errors``, ``overflow``, ``stall_limit`` and ``carrier_fault``. ``look_window``, ``second_carrier``, ``forget_low``, ``forget_window``, ``load_commit``, ``low_carrier`` and ``look_jump`` run only in the bench target.

``make flag-mutants`` runs the 13 mutants of ``tests/mutants/carrier_fault.txt`` against every bench run on the main line's own sources, as ``make hold-mutants`` runs the weight hold's. On the sources of 99d5f1e it caught all 13 with three workers in 186 s, each by ``carrier_fault`` and some by ``config``, ``stall_limit`` and other runs as well. Release 1.4's ``make eco-mutants`` had caught the same 13 on the patched copy. CI runs the target as the step ``flag-mutants``.

Running
-------

``make -f tb/bench.mk bench`` builds the testbench with Verilator (``--binary --timing``, ``+define+FUNCTIONAL``) from ``rtl/files.f``, the kit's SRAM models and its cell models, into ``build/tb/``, then runs every run from the project's root with ``+test=NAME`` and ``+period_ns=6.666`` last, as sign-off does. Each log goes to ``build/tb/logs/``. ``make -f tb/bench.mk bench-sim`` runs the same runs in the simulator named in ``tools/``. ``make -f tb/bench.mk bench-cases`` writes the stimulus again, and ``python3 -m model.run tests/cases/NAME`` then writes the expected files of a run.

Results
-------

Every run was built and run with ``make -f tb/bench.mk bench`` (Verilator 5.046, ``--assert``) on the design and expected files of commit 449ba20, whose expected files agree with its model, again in the four-state simulator with the same file list, and once more by sign-off's bench check. All three passed every run.

.. list-table::
   :header-rows: 1

   * - run
     - beam beats
     - responses
     - figure
     - time (s)
   * - ``workload``
     - 3,584
     - 14
     - ``clocks_per_bin`` 2.000
     - 0.2
   * - ``null``
     - 9,472
     - 0
     - ``null_shortfall_db`` -13.13 (-15.29 over the 30 bins beyond the last pilot)
     - 0.4
   * - ``solver``
     - 9,216
     - 54
     - ``solve_clocks`` 988
     - 0.4
   * - ``core_reset``
     - 8,197
     - 33
     -
     - 0.4
   * - ``link_reset``
     - 2,599, after 5 resynchronizations that skip 1 whole frame
     - 10
     -
     - 0.2
   * - ``init_random``
     - 1,376
     - 12
     -
     - 0.1
   * - ``config``
     - 7,168
     - 69
     -
     - 0.5
   * - ``reads``
     - 2,304
     - 58
     -
     - 0.2
   * - ``errors``
     - 3,528
     - 11
     -
     - 0.3
   * - ``overflow``
     - 1,646, after 1 resynchronization that skips 1 whole frame
     - 3
     -
     - 0.2
   * - ``stall_limit``
     - 1,792
     - 14
     -
     - 0.1
   * - ``look_window``
     - 1,536
     - 7
     -
     - 0.1
   * - ``second_carrier``
     - 1,536
     - 0
     -
     - 0.2

The ``look_window`` run was added later and passed with every other run in Verilator, and alone in the four-state simulator, on the RTL of commit 15cda91. It was seen to fail on three bad inputs: with expected files from the model with a copy window one clock longer and one clock shorter (``beam beat 768 differs from the model``, bin 0 of frame 5), with expected files from a model in which writes taken from the commit edge on do not mark the next commit (``beam beat 1281 differs from the model``, bin 1 of frame 7), and with the write of register 22 moved from its last included beat to cycle 1091, two clocks later because cycle 1090 holds a bin (``beam beat 768 differs from the model``, in beam 2 alone).

The ``second_carrier`` run was added later still and passed with every other run in Verilator, and alone in the four-state simulator, on the RTL of commit d08c681.

The whole set takes about 3 s in Verilator and 8 s in the four-state simulator. Two runs failed on earlier commits and led to sentences in the interface specification. In ``config``, ``SOLVE_COUNT`` read during the frame in which ``REINIT`` takes effect gave the count of the old solves, and the specification now clears it at the commit edge. In ``errors``, the design sent no frame after the long frame 10 where the model sent one, and the specification now states that a partition ignores a start of frame that arrives fewer than 30 clocks after an alignment fault.

Sign-off's coverage check, run on commit 5053ae0, found 99.5% of the RTL's lines and 98.0% of its branches reached. Its mutant check on that commit caught 18 of 20 mutants in control logic (at least 14 needed) but only 25 of 30 over all modules, one short of the bar. The strong broadside source of ``overflow`` and ``stall_limit`` and the two added reset phases of ``core_reset`` did not catch any of the survivors.

On commit a37505c the mutant check passes at both levels. At the top it leaves three survivors of 30 over all modules and three of 20 in control logic, and the reasons are known.

.. list-table::
   :header-rows: 1

   * - survivor
     - why it survived
   * - bit 10 of the interpolator's gain limit
     - no case drove a scaled gain up to the limit, which needs a weight of magnitude above 1.2. ``reads`` now catches it.
   * - read enable of a coefficient memory held high during writes
     - the kit's model gives no output that depends on it, so no port shows it
   * - the solver's divider flag ``divide_busy_last`` without its reset
     - every reset in the cases falls outside a division, and the flag is written in the first clock of the next one
   * - the solver's ``write_periods`` inverted
     - a period only matters where the unwrap adds a period, and no case has a delay step near half a period, so the run that changed the carrier by a commit alone to 68,150 (added for this mutant) did not catch it either. ``config`` now catches it with the far carrier and the look delays moved by 0.7 turn.
   * - a valid bit of the CORDIC pipeline held high, and a compare of the reciprocal schedule held true
     - each adds an issue slot whose result no later step reads in these cases
   * - in the partition's phase product, the sign of digit 6 with ``magnitude != 2'd0`` inverted (lane 1), and pattern 111 of digit 4 taken as magnitude 1 (lane 3)
     - every case used carriers of 68,000 to 68,150, whose bins never set frequency bit 13 nor bits 9 to 7 together, so neither digit took a value that the mutant changes. ``config`` now catches both.

Sign-off's mutant check of the partition passed on the RTL of commit d08c681 but left the two survivors of the last row, both in beam 0. Each changes one of the nine radix-4 digits of the product of frequency and delay in ``nsb_phase``, and only for certain values of that digit. The runs then gave bins from 68,000 to 68,405 alone, where bit 13 of the frequency is always 0 and bits 9 to 7 are never all 1. Both mutants, applied by hand to a copy of the RTL in that digit of that lane of beam 0, passed all twelve runs in Verilator. The carrier of ``second_carrier`` sets bits 9 to 7 in bins 0 to 79 and bit 13 from bin 80 on. The run fails each mutant in frame 3, its first frame at the new carrier (``beam beat 336 differs from the model`` for the sign, ``beam beat 256`` for pattern 111). The look delays are still 0 there and beam 0 is off by one or two LSB, because an inverted row of zeros still adds -1 to the phase. From frame 5 on, with the new look delays, the first beam 0 sample that differs is off by 35 LSB for the sign and by 2 LSB for pattern 111. On commit f005ada, which adds the run, the partition's mutant check catches 30 of 30 mutants over all modules and 20 of 20 in control logic, these two in ``second_carrier``. Sign-off's bench list takes at most 12 runs and leaves ``second_carrier`` out, so from commit 519e8de on ``config`` commits the same carrier in frame 29. Each mutant fails that run in frame 33, the first checked frame at the new carrier (``beam beat 8016 differs from the model`` for the sign, ``beam beat 7936`` for pattern 111).

Sign-off's function checks were run at both levels with ``signoff run signoff/nsb_beam.toml --only lock,design,bench,mutants,coverage -j 4`` and the same command for ``signoff/nsb_top.toml``, each from a clean checkout of the commit named. Commit 852f192 had the far carrier in four frames added to ``config`` after a ``REINIT``. Commit 519e8de moves it into the commit of frame 29 and adds the source of ``reads``, which leaves ``config`` at its former length. On 519e8de and again on c3d2558 every run of ``make -f tb/bench.mk bench`` passes, ``config`` with 9,216 beam beats and 71 responses and ``reads`` with 2,304 and 58, and ``make cases-check`` finds the expected files of all 13 cases equal to the model's.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - mutants, all modules
     - mutants, control logic
     - lines reached
     - branches reached
   * - 852f192
     - partition
     - 30 of 30
     - 20 of 20
     - 411 of 415 (99.0%)
     - 167 of 170 (98.2%)
   * - 852f192
     - top
     - 27 of 30
     - 17 of 20
     - 1,722 of 1,726 (99.8%)
     - 691 of 700 (98.7%)
   * - 519e8de
     - partition
     - 30 of 30
     - 20 of 20
     - 411 of 415 (99.0%)
     - 167 of 170 (98.2%)
   * - 519e8de
     - top
     - 28 of 30
     - 18 of 20
     - 1,722 of 1,726 (99.8%)
     - 691 of 700 (98.7%)
   * - 33a583c
     - partition
     - 30 of 30
     - 20 of 20
     - 409 of 413 (99.0%)
     - 170 of 173 (98.3%)
   * - 33a583c
     - top
     - 27 of 30
     - 18 of 20
     - 1,720 of 1,724 (99.8%)
     - 694 of 703 (98.7%)
   * - c3d2558
     - partition
     - 30 of 30
     - 20 of 20
     - 409 of 413 (99.0%)
     - 170 of 173 (98.3%)
   * - c3d2558
     - top
     - 28 of 30
     - 18 of 20
     - 1,720 of 1,724 (99.8%)
     - 694 of 703 (98.7%)

In the partition's check, sign-off proved one mutant of each draw equivalent and set aside three by its rule for a memory's idle pins, unused reads and scan mode, two of them a coefficient memory's read enable held high. On 519e8de the top's check catches the gain limit in ``reads`` (``beam beat 1294 differs from the model``, bin 14 of frame 7) and ``write_periods`` in ``config`` (``beam beat 7953``, bin 17 of frame 33). With the look delays left in place, the far carrier alone does not catch ``write_periods``, and with the source of ``reads`` at (0.02, 0) the gain limit survives.

The rotator change of commit cc87ce2 rewrote the interpolator's limit, and the top's draw on 33a583c no longer holds the gain limit. It holds a mutant of the solver's word packing instead (``pack_word[6]`` inverted as the condition of ``mantissa_length``), which survived. Trial cases with a small loading or with ``FORGET`` at 0 caught it, and from c3d2558 on ``config`` writes a loading of 1/64 LSB squared (``LOAD_INIT`` 0x0040, ``LOAD_STEP`` 0x0010) with its solver settings in frame 4. The mutant then fails that run in frame 27 (``beam beat 6400 differs from the model``), once the ``REINIT`` of frame 21 has restarted the factors at that loading. On c3d2558 four survivors remain at the top, the same as on 519e8de, and commit d093894, after the weight change of c90a803, gives the same figures as c3d2558 at both levels. The fourth whole sign-off runs on 2b5d53e, after the difference change of 491605b, caught 30 of 30 in the partition (20 of 20 in control logic) and 28 of 30 at the top (18 of 20), with coverage at 99.0% of lines and 98.3% of branches in the partition and 99.8% and 98.7% at the top. The whole runs of release 1.0 (6f05408) gave the same figures, with the same four survivors at the top.

.. list-table::
   :header-rows: 1

   * - survivor
     - what was tried, and why it survives
   * - read enable of ``u_beam1``'s coefficient memory 0 held high during writes
     - the kit's model then puts the written word on its output. The partition's check sets the same mutant aside by its rule for reads that no output uses, and the top's check does not.
   * - ``divide_busy_last`` in the solver without its reset
     - a core reset at every clock of the solve of frame 4, and every 8 clocks from frame 2 to frame 7, each in a case of its own that was not committed, was not caught. The mutant runs start from all ones, so the flag already starts every run at 1, the value that a reset during a division leaves.
   * - valid bit 10 of the solver's CORDIC pipeline held high, and the reciprocal read's group compare held true
     - eight further trial cases of 12 frames after a ``REINIT``, not committed, with zero, saturated and very small inputs, loading and ``FORGET`` at 0 and at full scale, and a lone source 0.005 from a look direction, did not catch either. Each adds an issue slot whose result no later step reads.

Before a37505c the top's mutant check could not start: with no mutant on, the workload run failed on the RTL as the check elaborates it, because an indexed write of one beam's slice of the partition write register kept only beam 0. The solver now writes each beam's slice through a constant select, and its unit bench passes on that elaboration.

The ``init_random`` run starts from random content in Verilator through ``+verilator+rand+reset+2``, which the run must be given as a plusarg. In the four-state simulator the same start was tried with the design run in two states from random values (seeds 1 to 3). Every try passed the testbench's checks, but the design's own assertions failed at the first clock edges, before the core reset had acted: ``partitions_agree`` in ``nsb_top`` (seeds 1 and 3) and two of the solver's checks (seed 1).

Checks seen to fail
-------------------

Before the RTL existed, the testbench ran against a small behavioural stand-in for ``nsb_top`` (an output FIFO with its resets and a register file, not committed) and a matching script for the expected files. Every run but ``solver`` passed in Verilator and in the four-state simulator. Each check below was then seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - one hex digit changed in ``beams.hex``
     - ``beam beat 498 differs from the model``
   * - one hex digit changed in ``reads.hex``
     - ``read response 3 differs from the model``
   * - last line of ``beams.hex`` removed
     - ``beam beat 3583 differs from the model``, and with ``beams`` in ``case.txt``, ``beams.hex has 3583 lines, case.txt says 3584``
   * - a line added to ``reads.hex``
     - ``14 of 15 read responses received after the stimulus ended``
   * - unknown key in ``case.txt``, ``beams.hex`` removed, ``stim.hex`` cut short, no ``+test``
     - ``unknown setting``, ``missing``, ``stimulus shorter than its cycles setting``, ``missing tests/cases//case.txt``
   * - ``+watchdog_ns=20000``
     - ``watchdog``
   * - stand-in lowers ``tvalid`` without a handshake
     - ``m_axis_tvalid fell before its handshake``
   * - stand-in changes ``tdata`` of a held beat
     - ``output beat changed before its handshake``
   * - stand-in sends an unknown ``tdata`` bit (four-state simulator)
     - ``output beat with unknown bits``
   * - stand-in keeps ``tvalid`` through a link reset
     - ``m_axis_tvalid high while rst_link_n is low``
   * - stand-in loses one beam word without cause
     - ``beam beat 1713 differs from the model``
   * - stand-in read pointer wrapping wrongly after a core reset
     - ``beam beat 2490 differs from the model`` in ``core_reset``
   * - ``overflow_read`` removed from ``overflow``
     - ``read response 1 differs from the model``
   * - ``expect_loss 1`` added to ``stall_limit``
     - ``0 resyncs, the run needs 1``
   * - ``max_skip 0`` in ``link_reset``
     - ``beam beat 1281 differs from the model``
   * - frame 5 given as the resume frame of the last link reset
     - ``beam beat 2087 differs from the model``
   * - a link reset before any output, a core reset before any output with ``core_reset_stall``
     - ``link reset at cycle 100 met no held output beat``, ``core reset at cycle 700 met no held output beat``
   * - read groups removed from ``reads``
     - ``read response 51 differs from the model``
   * - two planned stalls of 6 link clocks, 2 core clocks apart
     - ``the framer broke the specification's limits``
   * - a ``null.hex`` bin that is never output
     - ``null bin of frame 25349 bin 0 never received``
   * - a ``null.hex`` with no bin above 240
     - ``null.hex measures no bin beyond the last pilot``

The null figure was checked on the stand-in against the same formula worked out separately from its output (44.00 dB for both).

Project checks
--------------

Three checks of the project's own stand beside sign-off. Each is a make target that writes into ``build/checks/`` and fails on any problem, a missing netlist or a missing verdict line included. They take the netlists that the flow left in the build folder and never start a flow step. A key of each netlist's content rebuilds a check's testbench when the netlist changes.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - simulator and cells
     - passes when
   * - ``make scan-shift``
     - ``final.v`` of the partition, and of the top with the partition's ``final.v`` for its four instances
     - four-state simulator, cells from the kit's Liberty
     - every chain is under 1,500 flops and on one clock, and returns its pattern after exactly its length
   * - ``make reset-x``
     - the RTL, and ``synth.v`` of the top with the partition's ``synth.v``
     - four-state simulator, the kit's cell models without timing checks
     - no control output is unknown from the first clock after the reset release to the end of the run
   * - ``make null-netlist``
     - the ``null`` run on ``synth.v`` of both levels, and on ``final.v`` of both levels once both exist
     - Verilator, cells from the kit's Liberty
     - ``BENCH PASS`` and ``null_shortfall_db`` at most 3.0 dB

The kit's cell models never clock in Verilator, because their flops read delayed copies of their pins that only the timing checks drive. Yosys therefore builds the cells from the kit's typical Liberty into ``build/checks/cells.v``. Their flops update as RTL registers do, so a clock tree without delays cannot race the data behind it, which also matters in the four-state simulator. The Liberty gives the clock gate ``sg13g2_slgcp_1`` no function, and ``scripts/checks/sg13g2_slgcp_1.v`` models it. The reset check keeps the kit's models, whose primitives carry unknown values faithfully.

Scan shift
~~~~~~~~~~

``scripts/checks/scan_bench.py`` reads the chain list of a level (``scan_chains.txt``) and resolves each of the top's chains 0 to 31 to the partition chain behind its ports. It traces the clock pin of every listed flop through buffers, inverters and clock gates to a clock port, and fails on a flop clocked from another port than its chain's header names, on a header whose length differs from its list, and on a chain of 1,500 flops or more. It then writes the testbench ``build/checks/LEVEL/scan_tb.sv``, which holds ``scan_mode`` and ``scan_en`` high and both resets high. Both clocks run at the shift period of 40 ns, ``clk_link`` 10 ns behind ``clk_core``. Every ``scan_in`` gets its own pseudo-random sequence, as long as the longest chain plus 100 bits, one bit after each falling edge of its chain's clock, and every ``scan_out`` is read before each rising edge. A chain passes when the whole sequence leaves it after exactly the length in the list. A chain that fails is reported with the delay at which the sequence did leave, if it did. Lockup latches add no clock to a chain.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/checks/reset_tb.sv`` starts ``nsb_top`` from unknown values everywhere, the SRAM contents included. Both resets are asserted together for the first 101 ns (15 core and 10 link clocks) with the input stream idle, and released together. The input stays idle for the 1,200 core clocks of the initialization. Three frames of the ``workload`` stimulus follow from its first start of frame, then 300 idle clocks, with ``m_axis_tready`` high throughout. ``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` are read at every falling ``clk_link`` edge from the first link clock after the release. ``scripts/checks/reset_partition_check.sv`` is bound to every ``nsb_beam`` instance and reads ``beam_valid``, ``beam_sof`` and ``beam_status`` at its ports at every falling ``clk_core`` edge, from the first clock after the partition's own reset is released to the end of the third frame (2,736 clocks). The testbench reaches into no instance.

Null depth on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make null-netlist`` builds the testbench unchanged, with the netlists in place of the RTL, and runs it with ``+test=null +period_ns=6.666``. The routed netlists are run once both levels have one, and the target says so when they are not.

Results of the project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks were run on 22 December 2026 on the netlists that the build folder held while the layout flow was still being finished, so the routed figures must be taken again on the final database. Run times are on four threads.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - result
     - time
   * - ``make scan-shift``
     - partition ``final.v``
     - 8 chains on ``clk_core`` of 614 to 620 flops (4,954 in all, 4 lockup latches), each pattern of 720 bits out after exactly its length
     - 86 s for both levels
   * - ``make scan-shift``
     - top ``final.v`` with the partition's
     - 41 chains: the 32 partition chains, 8 core chains of 957 to 960 flops (38 lockup latches) and a link chain of 154 flops, 27,647 flops in all, each pattern of 1,060 bits out after exactly its length
     -
   * - ``make reset-x``
     - RTL
     - no unknown control output in 2,023 link clocks (257 with ``m_axis_tvalid`` high) nor at any partition in 2,736 clocks, with the partitions' outputs unknown for 2 clocks before the reset reached them
     - 2.3 s for both
   * - ``make reset-x``
     - top and partition ``synth.v``
     - the same
     -
   * - ``make null-netlist``
     - top and partition ``synth.v``
     - ``BENCH PASS``, ``null_shortfall_db`` -13.13 dB, as on the RTL
     - 9 min to build on two threads, 3.4 s to run
   * - ``make null-netlist``
     - top and partition ``final.v``
     - ``BENCH PASS``, ``null_shortfall_db`` -13.13 dB
     - 7 min to build, 3.8 s to run

A first Verilator build of the synthesized netlists, made with ``--assert`` from the netlists of an earlier synthesis in the same session, failed the null run at beam beat 0, with beams 1 to 3 a few LSBs off and beam 0 right. The four-state simulator passed the netlists of that time with the same cells, and so did the RTL top with the partition's netlist in Verilator. The netlists were rewritten before the cause was found, and every later build, with and without ``--assert``, passed. The check should be repeated with ``--assert`` added once the netlists are final.

Project checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input, made by hand in a build folder of its own, which ``BUILD`` points the checks to.

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - printed
   * - a copy of the partition's ``final.v`` in which the third flop of chain 0 takes its scan input from the first
     - ``make scan-shift BUILD=build/checks/bad CHECK_LEVELS=nsb_beam``
     - ``nsb_beam chain 0: the pattern leaves after 619 clocks, expected 620`` and ``nsb_beam: SCAN FAIL 1 of 8 chains``
   * - a copy of the top's ``scan_chains.txt`` in which chain 33 is joined to chain 32 and chain 40 is named ``clk_core``
     - ``make scan-shift BUILD=build/checks/bad2 CHECK_LEVELS=nsb_top``
     - ``chain 32: 1920 flops, the limit is under 1500``, ``scan_in has 41 bits for 40 chains``, ``nsb_top chain 40 on clk_core: u_egress.m_axis_tdata[91]$_DFFE_PP0P_ is clocked from clk_link`` and 153 more, ``CHAINS FAIL 156 problems``
   * - a copy of the RTL in which ``nsb_egress`` does not reset ``m_axis_tlast`` and ``nsb_beam`` does not reset its alignment fault
     - ``make reset-x BUILD=build/checks/bad RTL_LIST=build/checks/bad/files.f``
     - ``link clock 1 after release: tvalid 0 tuser 00 tlast x``, ``reset_tb.dut.u_beam0.partition_check: clock 1: beam_valid 0 beam_sof 0 beam_status 000x``, ``1492 with an unknown control output`` and ``rtl: RESET-X FAIL (exit 1, 0 of 4 partitions checked clean)``, while the synthesized netlist passed
   * - a partition check that does not compile (a reserved word as a name)
     - ``make reset-x``
     - ``rtl: no verdict (exit 1, 0 of 4 partitions checked clean)``, and the same for ``synth``
   * - a copy of the partition's ``synth.v`` whose ``beam_data[0]`` is tied low
     - ``make null-netlist BUILD=build/checks/bad3``
     - ``final: not run, the routed netlists of both levels are not built`` and ``synth: BENCH FAIL beam beat 40 differs from the model (exit 0), null_shortfall_db missing against 3.0: NULL FAIL``
   * - a limit of -20 dB
     - ``make null-netlist NULL_LIMIT_DB=-20 NULL_NETLISTS=synth``
     - ``synth: BENCH PASS (exit 0), null_shortfall_db -13.13 against -20: NULL FAIL``

Unit testbenches
----------------

The solver and the partition each have a unit testbench of their own, built and run in Verilator by a script that CI runs as a step.

.. list-table::
   :header-rows: 1

   * - script
     - CI step
     - vectors
     - passes when
   * - ``tests/unit/solver/run.sh``
     - ``unit``
     - ``tests/unit/solver/vectors``, then ``vectors_hold`` and ``vectors_cycle``
     - both runs end on ``SOLVER UNIT PASS``
   * - ``tests/unit/beam/run.sh``
     - ``beam-unit``
     - written from the model into ``build/beam/vectors``, or read from the folder that ``BEAM_VECTORS`` names
     - the bench exits 0 and its last line before Verilator's closing report is ``BEAM UNIT PASS``

Before 0271a2a the partition's script judged the last line of the log, which is one of Verilator's closing report lines, and so exited 1 after a pass. It also wrote the vectors over the committed copies, which ``python3 -m tests.unit.beam.gen_vectors`` without ``--output`` still writes.

On 0271a2a the script was run on a copy of the vectors in which expected word 999 (line 1001 of ``expected.hex``) had its lowest bit changed, with ``BEAM_VECTORS=build/beam_fault BEAM_BUILD=build/beam_fault/run sh tests/unit/beam/run.sh``. It printed ``FAIL cycle 3206: output 999 data dc5fa5a2 sof 0, expected dc5fa5a0 sof 0 from input cycle 3198`` and ``BEAM UNIT FAIL``, and exited 1. With a ``PDK_ROOT`` that holds no kit the build failed and the script exited 1, and on the model's vectors it printed ``BEAM UNIT PASS`` and exited 0.

Weight hold
-----------

The weight hold (:doc:`interface`, "Weight hold (release 1.2)") is part of the runs' stimulus, and every run's expected files come from the model with the hold (2938b1e). ``solver`` runs 48 frames and ``stall_limit`` 15. Each power-on core reset is 14 clocks long, so that the read of ``HOLD`` in the first clock after it is answered once the link reset has ended. The plusarg ``+cases=FOLDER`` names the folder of the cases, ``tests/cases`` by default. Frames count from each reset.

.. list-table::
   :header-rows: 1

   * - run
     - hold
   * - ``solver``
     - set at slot 10 by a commit after a write during slot 6's pilot writes, cleared at slot 16; the shadow is written again during a solve and early in a slot without a commit. The interferer is off and a calibration tone 30 dB over noise is on during frames 11 to 14
   * - ``stall_limit``
     - set with a carrier change by commit alone (frames 5 to 8 not compared), then a new carrier with ``REINIT`` under the hold, then cleared with a look change of 0.7 turn that unwraps wrongly with stale periods
   * - ``workload``
     - set with ``REINIT``, so the conventional weights are kept, then cleared
   * - ``core_reset``, ``link_reset``
     - cleared by core resets, with a ``HOLD`` write during reset ignored
   * - ``overflow``, ``config``, ``reads``, ``init_random``
     - a one-slot hold, read-back of a 32-bit write, a shadow without commit, the reset value from a random start
   * - every run
     - a read of ``HOLD`` in the first clock that the core takes after each reset

The solver's unit testbench runs a second vector set (``tests/unit/solver/vectors_hold``) after the first, with held solves, a carrier change and a reinitialization under the hold, and a third (``vectors_cycle``) of 135 solves at ``lambda`` = 0.5 that ends every pilot's first loading cycle, with held solves at the end of one. CI runs it as the step ``unit``.

Mutants of the hold logic
~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-mutants`` builds the testbench on each of the eleven mutants in ``tests/mutants/hold.txt`` and on the unchanged RTL, and runs every run on each. A line of the list names the mutant, its file, the text that it replaces and the new text. A mutant that no run keeping to the specification can see carries a fifth field, ``survives:`` with the reason. The target passes only when the unchanged RTL passes every run, every mutant not listed as a survivor fails at least one run, and every listed survivor passes them all. A listed survivor that is caught fails the target, because the list is then out of date. A line that does not parse, a text that is not found exactly once in its file, a testbench that does not build, a run that the bench does not report and a build or bench that takes longer than 1,800 s fail it as well. The target runs four mutants at a time (``HOLD_MUTANTS_WORKERS``), each testbench built on one thread. CI and ``make signoff`` run it.

On 580b291 the target caught 10 of 11 mutants in 90 s and passed. An earlier run on the same sources took 108 s. On the sources of 99d5f1e, with the 14 runs and three workers, it caught 10 of 11 in 230 s, with ``periods_held`` the listed survivor.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - failing runs
   * - ``active_stuck_low``, ``active_stuck_high``
     - the active hold stuck at 0 or 1
     - 6 and 7 runs, ``solver`` and ``stall_limit`` among them
   * - ``active_reset_high``, ``shadow_reset_high``
     - the active hold or the shadow reset to 1
     - 6 runs, and all 13
   * - ``read_active_copy``, ``read_zero``
     - ``HOLD`` reads the active copy, or 0
     - 8 and 9 runs, ``reads`` among them
   * - ``factor_written_back``
     - the factor write-back not held
     - ``solver``
   * - ``delay_written``, ``gain_written``
     - the delay or the gain write not held
     - 6 runs each, ``solver`` among them
   * - ``init_periods_held``
     - the initialization's period writes held too (design review E2)
     - ``stall_limit``
   * - ``periods_held``
     - a solve's period writes held
     - none, listed as a survivor

The survivor ``periods_held`` holds only a solve's period writes after a carrier change by commit alone. The specification leaves the beams unspecified after such a commit until a ``REINIT``, whose initialization writes the periods again, so no run that keeps to it can see that mutant.

The check was seen to fail on a copy of the list without the survivor's fifth field, run with the script of 2cbad95 and an output folder of its own. It printed ``mutant periods_held: SURVIVES, every run passes, and is not listed as a survivor``, ``hold mutants: 10 of 11 caught`` and ``HOLD MUTANTS FAIL``, and exited 1. A list of ``factor_written_back`` alone, marked as a survivor, failed with ``listed as a survivor, so the list is stale``, and a line of two fields failed before any build.

Clock gates
-----------

The clock gates of release 1.5 are checked in every bench run by assertions in the RTL, and ``make gate-faults`` shows that those assertions and the bench catch a gate that closes when it must not. The gates themselves are listed in :doc:`beam`, :doc:`solver` and :doc:`top`, each under "Clock gates".

Assertions of the gates
~~~~~~~~~~~~~~~~~~~~~~~

The bench is built with ``--assert``, and a failed assertion fails the run, in the bench target and in sign-off's bench check alike.

.. list-table::
   :header-rows: 1

   * - assertion
     - where
     - fails when
   * - ``gate_open_`` and the gate's name, such as ``gate_open_input``
     - beside every default gate of release 1.5 and beside the engines' two gates, eleven gates in each partition and forty at the top
     - in a clock of the free-running clock (``clk_link`` for the output register, else ``clk_core``) in which the register's own load is high, the gate's enable is low. It is off while the unit is in reset.
   * - ``gate_holds_low``, ``gate_holds_high``
     - in each of the four engines of ``nsb_interp``, in simulation alone (``ifndef SYNTHESIS``)
     - the gated element state differs from its ungated copy in any clock after the copy was first written. The copy is on ``clk_core`` and takes the next state in the clocks of its pass's update, as a register with a hold multiplexer would.

A default gate's enable is its register's load itself, so ``gate_open_`` cannot fail on the RTL as it stands. It fails as soon as an enable is changed to differ from the load, which the planted faults below show for each kind of unit. The engines' ``gate_open_low`` and ``gate_open_high`` watch the enable net and not the gate's pin, so a gate that closes past that net is caught only by ``gate_holds_``. The older gates of the register file, the solver's datapath, the fitter, the weight path and the fetch have no ``gate_open_`` assertion, since their registers keep no load of their own. The three kinds of gate that also open while the partition's reset is low, the weight gate, the fitter's gate and the output stages' gates, each have a ``gate_reset_`` assertion that the gate's enable pin is high in every clock of the reset, and ``gate_shut_fit`` checks that the fitter's gate is shut while the fitter is idle out of reset. These assertions are in simulation alone (``ifndef SYNTHESIS``) and name the gate's enable pin.

Clock gate faults
~~~~~~~~~~~~~~~~~

``make gate-faults`` plants the 20 faults of ``tests/mutants/gates.txt``, one at a time, in copies of the RTL, builds the testbench on each and on the unchanged RTL, and runs every bench run on each, with the runner of the hold's mutants (``tests/mutants/hold.py``). A line whose fifth field is ``expects: TEXT`` counts as caught only when a failing run prints TEXT, so that an early close counts only when its own assertion fires. The other lines need any run to fail. The target passes only when the unchanged RTL passes every run and every fault is caught, and it fails on the same broken inputs as ``make hold-mutants``. It runs ``GATE_FAULTS_WORKERS`` faults at a time (4 by default). CI runs it as the step ``gate-faults`` after ``flag-mutants``, and ``make signoff`` runs it too.

.. list-table::
   :header-rows: 1

   * - fault
     - what it plants
     - caught by
   * - ``input_closes_early``
     - ``u_input_gate`` closed on a bin with ``bin_sof``, so ``input_data`` misses bin 0
     - ``gate_open_input``
   * - ``stage_closes_early``
     - the gate of output stage 2 also needs ``stage_valid[0]``, which is low whenever stage 2 loads
     - ``gate_open_stage``
   * - ``periods_close_early``
     - ``u_period_gate`` closed on a write of period 5
     - ``gate_open_periods``
   * - ``entry_closes_early``
     - the gate of output FIFO entry 5 closed while ``write_pointer[4]`` is low
     - ``gate_open_entry``
   * - ``bin_closes_early``
     - the ingress gate of ``bin_data`` closed on a start-of-frame bin
     - ``gate_open_bin``
   * - ``held_closes_early``
     - the capture gate of ``held_bin`` open only when bit 0 of the bin already held is 1
     - ``gate_open_held``
   * - ``pilot_data_closes_early``
     - the solver's gate of ``pilot_wr_data`` closed at ``init_time`` 38 of the initialization's writes
     - ``gate_open_pilot_data``
   * - ``low_closes_early``, ``high_closes_early``
     - the engines' gate of pass 0 or pass 1 closed at its pin in the clocks in which a state is loaded from the words, past the enable net that ``gate_open_`` sees
     - ``gate_holds_low``, ``gate_holds_high``
   * - ``low_stuck_open``, ``high_stuck_open``
     - the engines' gate enable of pass 0 or pass 1 tied to 1, so the state is written in every clock
     - a failing run
   * - ``low_stuck_shut``, ``high_stuck_shut``
     - the engines' gate enable of pass 0 or pass 1 tied to 0, so the state is never written
     - a failing run
   * - ``fit_shut_in_reset``, ``weight_shut_in_reset``, ``stage_shut_in_reset``
     - the fitter's gate, the weight gate or the output stages' gates without the reset in their enable
     - ``gate_reset_fit``, ``gate_reset_weight``, ``gate_reset_stage``
   * - ``fit_open_idle``
     - the fitter's gate open whenever the reset is high, the inverted reset of sign-off's surviving mutant 106 on the layouts of 4e04414
     - ``gate_shut_fit``
   * - ``gain_window_closes_early``, ``delay_window_closes_early``
     - the gate of the fitter's gain windows closed on a small gain, or that of its delay windows on pilot 0
     - ``gate_open_gain_window``, ``gate_open_delay_window``
   * - ``quadrature_stuck_shut``
     - the gate of the rotators' Q registers tied shut, so a weight on I and Q keeps a stale Q
     - a failing run (``forget_low`` and ``init_random``)

On 6eacbd2 the target caught 13 of 13. The early closes of seven default gates each failed with their own ``gate_open_`` assertion, the two closes at the engines' pins with ``gate_holds_``, and the four stuck enables of the engines' gates failed the bench. On the sources of release 1.6's second candidate it caught 17 of 17 with four workers in 2 min 29 s, each of the four new faults in every bench run and with its own assertion. On 97135b1 it caught 20 of 20.

Mutants of the gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check draws its mutants from the RTL without the assertions, and replaces a mutant by its proof where the proof shows that it changes no output under any inputs. A mutant that holds a default gate's enable high is one of these. The register keeps its own load and hold multiplexer, so the extra clock edges load nothing, and the proof replaces the mutant, which keeps the check's bars as they were before the gates. The engines' gates are functional. Held high, such a gate writes its state in the other pass's clocks, and held low, it never writes it, so both change the beams and no proof replaces them. Their stuck mutants are therefore planted in every run of ``make gate-faults`` and not left to sign-off's draw.

The whole runs of release 1.5's candidate (abf012c, in a clean clone) caught 30 of 30 mutants over all modules and 20 of 20 in control logic in the partition, and 28 of 30 and 18 of 20 at the top. The partition left no survivor. The top's four survivors are the kinds of the table above, which holds what was tried on each.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - place
     - why it survives
   * - ``nsb_top``
     - 20
     - ``rtl/nsb_sram_256x64.sv:13``, ``~we`` stuck at 1 at ``A_REN`` of ``u_beam1``'s coefficient memory 0
     - the kit's model puts the written word on its output, which no read takes
   * - ``nsb_top``
     - 30
     - ``rtl/nsb_solver.sv:1804``, ``divide_busy_last`` never reset
     - the mutant runs start from all ones, the value that a reset during a division leaves
   * - ``nsb_top``
     - 97
     - ``rtl/nsb_cordic.sv:98``, ``u_cordic.valid[1]`` stuck at 1
     - it adds a CORDIC result whose slot no later step reads
   * - ``nsb_top``
     - 105
     - ``rtl/nsb_solver.sv:1262``, the reciprocal read's group compare stuck at 1
     - it adds an issue slot whose result no later step reads

The whole runs of release 1.6's candidate caught 30 of 30 mutants over all modules and 20 of 20 in control logic in the partition, and 26 of 30 and 17 of 20 at the top, within sign-off's bars of 85% and 70%. Three of the top's survivors lie in the new logic and are caught by the project's own runs, which sign-off's list of twelve runs leaves out:

.. list-table::
   :header-rows: 1

   * - survivor at the top
     - what catches it
   * - ``fits`` of ``nsb_fit`` with its test for zero inverted, in ``u_beam3.u_fit.shift``
     - every run of ``make -f tb/bench.mk bench`` fails the same change made in every partition (``beam beat 2305 differs from the model`` in ``workload``)
   * - ``step[3]`` stuck at 0 in the bound's clock for ``LOAD_STEP`` squared (``bound_step``)
     - the solver's unit bench fails it in ``vectors_cycle`` with 304 errors
   * - the clock of the bound's cycle flag stuck at 0 (``bound_skipped``)
     - the solver's unit bench fails it in ``vectors_cycle`` with 29 errors

The others are the coefficient memory's read enable held high, the CORDIC's ``valid[1]`` stuck at 1 and a term count of the reciprocal read (kinds of the table above), and ``divide_busy_last`` left without a reset, whose only effect, a division end in the first clock after a reset, finds no solve running.

The whole runs of release 1.6's second candidate caught 30 of 30 and 20 of 20 in the partition, and 26 of 30 and 16 of 20 at the top. The top keeps the survivors above and adds one in control logic, mutant 106: the reset term of the fitter's gate enable inverted (``rtl/nsb_fit.sv:28``), so that the gate is open whenever the reset is high. The fitter's registers then take their values in clocks that nothing reads, and no output changes. Sign-off takes its mutants from the RTL as Yosys reads it, without the simulation-only code that holds ``gate_shut_fit``, and none of its runs failed. ``make gate-faults`` plants the same change as ``fit_open_idle``, and every bench run fails it by that assertion.

The whole runs of release 1.7's candidate (6de4bd3) caught 26 of 30 and 20 of 20 in the partition, and 26 of 30 and 16 of 20 at the top. The partition's four survivors lie on the path of small gains, which none of sign-off's twelve runs reaches. ``forget_low`` reaches it, but the sign-off command's design check takes at most twelve runs (``13 runs (at most 12)``). A one-off mutant check of the partition on the same layout, with ``forget_low`` added to the twelve, caught 30 of 30.

.. list-table::
   :header-rows: 1

   * - survivor in the partition
     - what catches it
   * - mutant 10, the clock of lane 2's ``u_quadrature_gate`` stuck at 0
     - ``forget_low``, and ``quadrature_stuck_shut`` of ``make gate-faults``, which shuts the gates of every lane
   * - mutant 11, lane 2's select of I for the first micro-rotation inverted (``in_phase``)
     - ``forget_low``
   * - mutants 13 and 17, bit 5 of the fitter's I step stuck at 1, and bit 7 of ``real_values[0]`` inverted into the I steps
     - ``forget_low``
