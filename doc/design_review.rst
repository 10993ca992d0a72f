Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown on a concrete case, and the plan was changed before the RTL was written. A second reading of the plan raised the cases R1 to R5, and changes to the architecture made since are listed last. Run names refer to the testbench (:doc:`testbench`) and the model's tests (:doc:`model`).

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Each pilot's delay was put on the branch nearest the look direction on its own. An element at +170 degrees from the look phase at one pilot and -170 degrees at the next gets delays almost a period apart, and the quadratic turns the phase through half a turn between them, so the null is lost on that segment.
     - high
     - The fitter unwraps each element's sixteen delays before every fit. Pilot 0 is on the branch nearest the look delay, and each later pilot is put within half a period of its lower neighbour, using the table of pilot periods that the solver writes.
     - model test ``test_null`` on the scenario with an interferer near the main lobe, and its failing twin with the unwrap turned off; bench run ``null``
   * - DR2
     - No memory was written after reset, so outputs came from never-written banks and factors, and stayed unknown in four-state simulation. Clearing a factor to zero would divide by zero.
     - high
     - After every core reset the solver writes each factor as ``sqrt(delta) I``, capture clears the snapshots, and the pilot stores get the conventional weights, which the partitions fit. Output starts at frame 2. SRAM input registers have no asynchronous reset.
     - bench run ``init_random``, the sign-off gate runs from random and all-ones states, and the four-state reset simulation
   * - DR3
     - With one snapshot slot per pilot, the solver could read a pilot while capture rewrote it, at a phase fixed at reset, so every solve of that pilot mixed two frames.
     - high
     - Two slots per pilot, by frame parity. A solve that starts at frame ``F`` reads the slot of frame ``F - 1``, which capture never writes during frame ``F``. Capture has priority on the port.
     - bench run ``core_reset``, which releases the reset at several phases against the start of frame with pilot data that changes every frame
   * - DR4
     - The 160-bit input ran through a 40 um channel between two partitions, with 204 nets against 190 tracks before the clock trunk.
     - high
     - A horizontal solver band carries the bus on the whole layer stack, with two partitions north of it and two south. The channels carry almost nothing.
     - global route of the top at its first floorplan with no overflow in the band, and the floorplan check on pin sides and macro orientation
   * - DR5
     - Two 256x32 SRAMs side by side did not fit the centre column, and stacked pairs had a pin edge facing the other macro.
     - medium
     - The top's SRAMs sit in one row along each edge of the band, with pins facing its middle.
     - floorplan check on macro orientation and pin sides, and placement of the top
   * - DR6
     - Two or three lanes take four or three clocks a bin, while bins arrive every two clocks with no backpressure.
     - medium
     - ``LANES`` is 4. Any smaller value would be listed as a throughput miss.
     - bench run ``workload``, which prints ``clocks_per_bin`` with every beam matched
   * - DR7
     - Reads could fill the output with 256 responses a frame on top of 256 beam words, beyond what the link drains.
     - medium
     - One read outstanding, a read that finds one pending is dropped with a sticky bit, and responses take only slots above a reserve of 8.
     - bench run ``reads``, with back-to-back reads while ``tready`` is throttled
   * - DR8
     - The loading element stepped once per solve, so pilot ``p`` was always loaded on element ``p mod 8``.
     - medium
     - The loading row of solve ``s`` is on element ``(s div 16) mod 8``, so each pilot's loading cycles over all elements and lies between ``delta lambda^7`` and ``delta``.
     - model test of the loading over 16 updates of every pilot, and bench run ``null``
   * - DR9
     - A core reset alone cleared the link-side output register, so ``m_axis_tvalid`` could fall while ``tready`` was low.
     - medium
     - Only ``rst_link_n`` clears the output register. A core reset stops FIFO writes at a clock edge, and the link side drains what was written.
     - bench runs ``core_reset`` and ``link_reset``, which check that ``tvalid`` holds until its handshake

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fit longer than 512 clocks, with frame wraps at a fixed phase to ``pilot_done``, could hit a half-written bank at every wrap, so new weights never reached the beams, or old and new segments were mixed.
     - high
     - The fit ends within 512 clocks of ``pilot_done``, held by an assertion, and a bank is taken only at a wrap and only when complete. The schedule is tied to frames, so a solve's weights reach the beams three frames after it starts, whatever the reset phase.
     - the fit assertion in every bench run, and bench run ``core_reset`` at several reset phases
   * - R2
     - The output FIFO had no depth and no stated longest stall, so beam words could be lost in mid-frame with no rule for the framer.
     - medium
     - The FIFO holds 16 beats. The framer must take 12 beats in every 16 link clocks and stall at most 8 in a row. Beyond that, beam words are dropped to the next bin 0 and a sticky bit is set.
     - bench runs ``stall_limit`` (no loss at the limits) and ``overflow``
   * - R3
     - Bins 241 to 255 lie beyond the last pilot, where an extrapolated quadratic has about 14 times the interior error.
     - medium
     - The last segment has its own fit, given in :doc:`beam`.
     - model test ``test_null``, which includes bins 241 to 255, and bench run ``null``
   * - R4
     - An asynchronous core reset could change the FIFO write enable inside its setup window, so the write pointer could capture a mixture of old and new values.
     - high
     - ``rst_core_n`` is sampled on ``clk_core``. The sampled value stops FIFO writes, and the core logic enters reset one clock later from a register, so no pointer input changes near a clock edge. The write pointer is never reset by the core reset.
     - timing of the reset register's paths (recovery and removal) at sign-off, and bench run ``core_reset``
   * - R5
     - The fitter was to put pilot 0 on the look-delay branch, but the partition never receives the look delays once a solve overwrites the initial ones.
     - medium
     - The solver, which holds the look delays, writes every pilot's delay on the branch nearest the look delay. The fitter unwraps only pilots 1 to 15.
     - model test ``test_null`` and bench run ``null``

Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - change
     - reason
     - covered by
   * - Solves start at even frames from frame 2 on, and output starts at frame 2, counted from the first start of frame after reset.
     - Every event that decides the beam data falls at a start of frame, with hundreds of clocks of margin, so the expected output does not depend on the reset phase.
     - bench run ``core_reset``
   * - The core reset asserts from a register one clock after FIFO writes stop, not asynchronously.
     - Case R4.
     - as R4
   * - A reinitialization keeps the snapshots and changes the beams over without a gap.
     - Clearing a slot while capture writes it would race, and the snapshots are valid data.
     - bench run ``config``

Review of the changed plan
--------------------------

The changes above were reviewed in the same way, by a reviewer given only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With only upper bounds on the solve and the fit, a fast solve put weights into the beams at ``F + 2`` and a slow one at ``F + 4``, and a solve's writes could meet the previous fit.
     - high
     - Every slot takes exactly ``SOLVE_CLOCKS`` (900 to 1,000) and ends with its writes and ``pilot_done``. The fit ends 256 to 400 clocks later and the generator runs at most 64 clocks ahead, so the bank is taken at the wrap into ``F + 3``. Periods are written at the end of the slot too.
     - the fit-time assertion, and bench runs ``solver`` and ``config`` against the model
   * - C2
     - At exactly 12 beats in every 16 link clocks the link drains no faster than beam words arrive, so a read response raises the FIFO level for good and later responses starve.
     - high
     - The framer takes at least 26 beats in every 32 link clocks and stalls at most 6 in a row. Responses are written within 128 clocks.
     - bench runs ``reads`` and ``stall_limit``
   * - C3
     - Output could start at frame 1 or 3 depending on the reset phase.
     - medium
     - The egress writes beam words only from bin 0 of frame 2, and initialization ends early enough for the bank to be in use before that wrap.
     - bench run ``core_reset`` at several phases
   * - C4
     - Clearing the snapshots after reset could wipe pilots that capture had already written.
     - medium
     - Capture skips the clear of every pilot and slot it has written since reset, and the clear ends in about 260 clocks.
     - bench run ``core_reset``
   * - C5
     - A solve could still read slot 1 when frame ``F + 1`` starts to rewrite it.
     - medium
     - The solver reads its snapshot in the first 64 clocks of its slot. Slot 0 is written but not read under this schedule.
     - bench run ``solver``
   * - C6
     - A link reset that reached the write side through a plain synchronizer let the write side sample a read pointer already cleared, and see a false full.
     - medium
     - The write side's reset asserts asynchronously with the link side's. A response that meets a link reset is lost and its read counts as answered. A link reset never sets ``OUTPUT_OVERFLOW``.
     - bench run ``link_reset``
   * - C7
     - With only the core reset pulsed at power-on, the write pointer stayed unknown.
     - medium
     - Both resets are asserted together at power-on with both clocks running.
     - four-state reset simulation
   * - C8
     - The framer rule could be read as a sliding or a fixed window, and two benches would differ.
     - medium
     - Stated as any 32 consecutive link clocks, with the worst pattern given.
     - bench run ``stall_limit``
   * - C9
     - Requests that meet in one clock (a beat at the edge the reset ends, a write just before a commit, a read as its predecessor's response is written, a status read just after a fault) had no stated outcome.
     - medium
     - Each is given to the edge in :doc:`top`, and the model follows it.
     - model tests of the stream, and bench runs ``config``, ``reads`` and ``errors``
   * - C10
     - After a reinitialization, the next pilot could be read as ``s mod 16`` of the old count or as pilot 0.
     - medium
     - The count returns to 0, so the next solve is of pilot 0 at ``F0 + 2``, with ``F0`` the frame of the reinitialization.
     - bench run ``config``
   * - C11
     - A carrier change rewrote the periods, but the partition's rule allowed only 16 words a solve.
     - medium
     - A solve writes the periods before its 16 words when its commit changed the carrier.
     - bench run ``config``
   * - C12
     - The packing of one partition's missing word was undefined.
     - medium
     - The egress follows ``u_beam0``. The four partitions see the same bins and resets, so they output the same bins.
     - every bench run
   * - C13
     - ``SOLVED`` had no exact frame.
     - low
     - It rises at the end of solve 15, in frame ``F0 + 32``.
     - bench run ``solver``
   * - C14
     - The top's four core chains hold at most 6,000 flops, and the register file and FIFO alone take about 4,700.
     - low
     - The first synthesis counted about 11,000 core flops at the top, so the top has eight core chains and 41 scan ports in all.
     - scan chain check of the floorplan check
   * - C15
     - The FIFO's storage-to-link paths had no bound.
     - low
     - Every path from ``clk_core`` to ``clk_link`` is bounded by ``set_max_delay`` at 6.666 ns.
     - sign-off timing, check ``constrained``
   * - C16
     - The band's own grid and the top SRAMs' nets were left out of the track count.
     - low
     - The track count in :doc:`plan` includes them.
     - global route of the top
   * - C17
     - ``CARRIER_BIN`` of 0 or 1 overflows the period, the SRAM read margin was taken at the lightest clock slew, and the loading bound failed just after initialization.
     - low
     - The register's range is stated, the margin is taken at 0.4 ns clock slew, and the loading bound is stated with its transient.
     - model tests

Review of the later changes
---------------------------

The active look delays in the solver's memory, the 41 scan ports and the die that the cell counts set were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The specification did not say that the active look delays, now in SRAM, are written after a core reset, so the conventional beams of frame 2 could have come from unknown words.
     - high
     - The initialization writes 0 into every active copy before the conventional weights, as the solver already did. The specification now says so.
     - bench run ``init_random`` and the four-state reset run
   * - L2
     - Look delays written one a clock from the clock after a commit's start of frame reach the copy only for the first elements, so a solve can use a mixed look vector.
     - high
     - The host must not write a look delay in the 36 clocks after the start of an even frame while a commit is pending. The window's edges are stated to the clock.
     - bench run ``look_window``, with writes on the last included and the first excluded beat of registers of all four beams
   * - L3
     - Whether a copy is made depended on a reading of "the commit includes a write", and a commit that found the solver busy had no slot start for its copy.
     - medium
     - The copy condition and the commit's slot are stated to the edge.
     - bench run ``config``
   * - L4
     - The die is 1.15:1, not about 1.5:1, and the routing figures were those of the plan's 350 um band.
     - medium
     - The aspect ratio stands with the area as an open miss. The track figures are those of the 612 um band.
     - the floorplan check and the pending list

Changes for the outline
-----------------------

The die missed the specification's outline, and the changes below take cell area out of the RTL for it. Each keeps the function, the ports, the clocks, the latency and the memories, and the model follows each change of arithmetic bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The die came to 7.83 mm2 against the specification's 7 mm2, and to about 7.58 mm2 with the 1.5:1 outline and the band at 80%. The partition's cells, placed four times at 66%, set most of it, and its four rotators took 222,000 of its 627,000 um2 by unit, nine tenths of it logic on 18-bit values in twelve micro-rotations, for a null that the solver's error limits.
     - medium
     - The rotator works on 16-bit values of the weight's LSB ``2^-14`` with ten micro-rotations, and its last stage writes the weight register without rounding. The generator rounds the gain to 15 bits of that LSB and limits it to 19,895. The first micro-rotation, which starts from y = 0, only negates the gain. The partition's synthesized cells fell from 621,779 to 578,996 um2 besides the SRAMs, and its worst slack before repair went from -1.35 to -1.30 ns.
     - ``make model`` (worst bit-accurate shortfall -4.8 dB, -5.0 dB before), bench run ``null`` (-10.4 dB), every bench run and the partition's unit testbench on expected files from the changed model, the rotator's range and accuracy tests, and the equivalence of the synthesized partition with the RTL (record "Area breakdown by unit")
   * - A2
     - After A1 the die was estimated at 7.27 mm2, and the partition still needed about 38,000 um2 less of synthesized cells. The weight carried one bit more than the null needs, and that bit widened the rotators, the lanes' multipliers and the combiner's sums.
     - medium
     - The weight has 15 bits of LSB ``2^-13`` in I and Q. The rotator works on 15-bit values, and the generator rounds the gain to 14 bits of that LSB and limits it to 9,947. The lane product has 26 bits, and the combiner starts its sum with 64 and shifts by 7, so one input LSB is still 64 output LSBs. The partition's synthesized cells fell from 578,996 to 560,924 um2 besides the SRAMs and from 38,774 to 37,200 cells. Its worst slack before repair went from -1.30 to -1.35 ns on the rotator's angle path, which the change leaves as it was, and its total negative slack from -415.9 to -367.3 ns.
     - ``make model`` (worst bit-accurate shortfall -4.7 dB, -4.8 dB before), bench run ``null`` (-9.8 dB), every bench run and the partition's unit testbench on expected files from the changed model, the rotator's range and accuracy tests, and the equivalence of the synthesized partition with the RTL (record "Area breakdown by unit")
   * - A3
     - After A2 the partition still needed about 20,000 um2 less of synthesized cells. The forward differences of gain and delay carried 5 fraction bits, which held the sixteen next-segment words, the engines' two states and the fit's output wider than the null needs.
     - medium
     - The differences of both quantities have 3 fraction bits. The coefficient words carry them in fields two bits narrower (gain 18 and 15 bits, delay 16 and 12), the next-segment words have 50 and 60 bits, and the engines' accumulators have 25, 20 and 15 bits for the gain and 35, 17 and 12 for the delay. The error over a segment grows from under 2 to under 8 LSB. The partition's synthesized cells fell from 560,924 to 547,873 um2 besides the SRAMs, from 37,200 to 36,595 cells and from 4,886 to 4,714 registers, and its worst slack before repair went from -1.35 to -1.25 ns.
     - ``make model`` (worst bit-accurate shortfall -4.7 dB as before, forward differences within 1.38 rotator LSB of gain and 6.79 LSB of delay), bench run ``null`` (-9.8 dB), every bench run and the partition's unit testbench on expected files from the changed model, and the equivalence of the synthesized partition with the RTL (record "Area breakdown by unit")

Closure of the layout
---------------------

The changes below closed the layout on the 1.5:1 outline. They were checked on the layouts they produced, as the last column gives, rather than by a separate review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The die was 3,000.48 x 2,609.46 um, 7.83 mm2 at 1.15:1, against under 7 mm2 at about 1.5:1. The partition had kept the first plan's width and grown in height, the band was planned at 67%, and every SRAM counted a halo on all four sides although it stood on the edge of its rows.
     - high
     - The partition is 1,586.88 um wide, so that the die comes to 1.5:1 once both heights follow from the cell counts. The band is planned at 80% of its rows. SRAMs stand on the core's edge in the partition and on the band's edge at the top, and the rows' sizing counts their halo on the inner side only. The partition's core margin above and below is one row, and the partitions stand on the edges of the top's core. With A1 to A3 the die is 3,224.16 x 2,143.26 um, 6.91 mm2 at 1.50:1.
     - the floorplan check ``outline/aspect`` (1.4 to 1.6, and seen to fail at 1.15:1 on the old layout), the top's ``goals`` check and the runs of the closure record
   * - C2
     - A rebuild wrote the partition's GDS again after the partition's sign-off run had judged it, with new timestamps, so the top's run found no partition run for that GDS and failed its levels, LVS and DRC.
     - high
     - The GDS is written without timestamps, and only when the content of its DEF, its script or the partition's GDS changed. ``make signoff`` runs the partition's whole sign-off before the top's, on the files that the top reads, and records both.
     - the partition's GDS written twice from one DEF gave the same bytes, and the top's ``levels`` check in the fourth whole runs
   * - C3
     - The top's DRC, reading into the partition copies, found 10,240 Metal1 pin boxes off the 5 nm grid, 2,560 in each copy. Each is a box of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` that lies 1 nm off the grid in the kit's own layout. A chip's flat DRC would find them in the band's SRAMs too.
     - medium
     - The GDS writer puts pin boxes on the grid, inside their drawn metal, and reports each one it moves.
     - the top's DRC on a copy of the layout of 9b03674 without a partition run, which reads into the copies: 10,240 markers with the kit's box and none with it on the grid
   * - C4
     - The top's configuration left the CORDIC's registers to the RTL check's random runs under an exception that claimed no retiming and gave no cause.
     - medium
     - The exception is gone. The check reads the CORDIC's unpacked ``valid`` pipe with its elements in reverse and pairs them by name with the netlist, so it fails on registers that equivalence proves equal. The check's fault stands on the pending list, and the equivalence proof stands in for it.
     - ``make equiv`` at both levels, and the RTL check's pass on the same netlist with ``valid`` declared packed (layout of 9b03674)
   * - C5
     - Ten clock trunk segments of 0.25 to 2.51 um on Metal4 and Metal5 were narrow, where the router left the trunk rule beside a via next to a supply via pad or at a pin that it entered through a Metal3 jog.
     - medium
     - After detailed routing, every narrow straight trunk piece on Metal4 or Metal5 that touches no pin is rewritten at the rule's width, with the rule's spacing kept and the signal wires in the way routed again, and the router's check runs on the result. Tapers into pins are still listed apart.
     - ``make layout-checks`` (clock-rule) on the layout of each whole run
   * - C6
     - The run that caught two phase-product mutants was outside the twelve runs that sign-off takes, so sign-off's mutant check left them as survivors.
     - medium
     - The ``config`` run changes the carrier to 122,800 and moves every look delay by 0.7 turn, and writes a small loading in frame 4. The ``reads`` run has one source just off broadside. The project's bench keeps all thirteen runs.
     - sign-off's mutant check at both levels (:doc:`testbench`)
   * - C7
     - The flow's repair left ``scan_en`` free and timed it at the functional period and the crossings' bound, so setup repair after routing chased its paths across the die (-0.78 ns in a trial) and stopped short on the real paths.
     - low
     - The flow times ``scan_en`` over six core clocks, as sign-off's shift mode does at 40 ns. Its hold check stays at zero.
     - sign-off's ``slack`` check in the shift mode, where ``scan_en`` is timed at 40 ns, and in the functional mode, where it is held low
   * - C8
     - The top's gate-level runs took the partition from its RTL. From random start 3 of the final netlist, the three registers of the core reset synchronizer all powered up at 0, so the partitions' reset was low from the first instant and gave no edge. Flops behind a clock gate that started closed (``phase_valid`` in ``u_beam3``, ``u_fit.overrun`` in ``u_beam0`` and ``u_beam1``) kept their random values in the simulator, and beam 3 stayed at zero. In silicon the flops' level-sensitive reset clears them.
     - medium
     - The top's sign-off configuration gives the partition its routed netlist as its simulation model, so the top's gate-level runs simulate the partition as the chip holds it, with the same power-up handling as the top's own flops.
     - sign-off's ``gatesim`` check of the top, 24 of 24 runs with the model against 12 failures from start 3 with the RTL
