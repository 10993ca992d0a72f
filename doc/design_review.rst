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
   * - C0
     - The specification's limits gained a goal on the die of at most 7,000,000 um2, SRAMs included, which the layout of 2327972 missed at 7,829,471 um2.
     - high
     - The limits were copied unchanged, and the die was brought under the goal by C1 and A1 to A3.
     - the top's ``goals`` check, 4 of 4, in the fourth whole sign-off runs (6,910,213 um2)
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
     - The write side's reset asserts asynchronously with the link side's. A link reset loses a response already in the FIFO, and a response still held in the egress is written after the reset. A link reset never sets ``OUTPUT_OVERFLOW``.
     - bench run ``link_reset``
   * - C7
     - With only the core reset pulsed at power-on, the write pointer stayed unknown.
     - medium
     - Both resets are asserted together at power-on with both clocks running.
     - four-state reset simulation
   * - C8
     - Sign-off's gate-level runs of the top take the partition from its RTL. From random start 3 of the top's final netlist, the three registers of the core reset synchronizer all powered up at 0, so the partitions' reset was low from the first instant and gave no edge. Flops behind a clock gate that started closed (``phase_valid`` in ``u_beam3``, ``u_fit.overrun`` in ``u_beam0`` and ``u_beam1``) kept their random values in the two-state simulator, and beam 3 stayed at zero. Sign-off gives the netlist's own flops a power-on event that makes such a reset act, but not a macro's RTL. In silicon the cells' level-sensitive reset clears these flops.
     - low
     - From release 1.6 the partition's weight gate, fitter's gate and output stages' gates, which hold all of its asynchronously reset registers that sit behind a gate, are also open while its reset is low, so that these registers take their reset values at the clock edges of the reset. The partition's assertion on the weight generator waits for a reset to have acted, as the interpolator's copies do. Up to release 1.5 the design was left as it was and the item stood on the pending list as a fault of the check.
     - the testbench on the RTL from 40 random starts of each of sign-off's twelve runs (70 of the 480 failed before the change and none after), sign-off's ``gatesim`` check of the top, the ``gate_reset_`` assertions with their planted faults in ``make gate-faults``, and ``make checks`` (``null-netlist``)
   * - C9
     - Every other class had to stay met on the new outline: setup and hold at every corner and mode, transition and capacitance, clock transition, IR drop, antennas, DRC, LVS, levels, crossings, scan chains under 1,500 flops, and the flat checks across the hierarchy.
     - medium
     - No change beyond C1 to C8. No violation was left on the routed layouts, so no ECO stage was needed. The top's whole runs use the kit's main rules. The extra rules were run once more on the same layout with the signed-off partitions taken as black boxes, and passed (3 of 3 items, 39 minutes with 8 cores).
     - the fourth whole sign-off runs, the top's DRC with the extra rules, ``make layout-checks``, ``make checks`` and ``make risks`` (record "Closure on the 1.5:1 outline")
   * - C10
     - Reviews see only what lands, and the partition's picture, the band's congestion and the runs' excerpts were missing.
     - low
     - The README shows the routed top and links the partition's picture and the band's congestion at global route. The closure record gives the verdict lines, the worst three setup and hold paths of each level and each open item, and the README's table comes from the commit of the whole runs.
     - runs/2026-12-22-closure.rst and the README
   * - C11
     - The specification puts every clock trunk on the rule of double width and spacing on Metal4 and Metal5. On the layout of 2b5d53e every trunk carried the rule, but 19.3% of the partition's trunk wire and 20.2% of the top's ran on Metal2, Metal3 or TopMetal1, where the rule has no entry and the wire is at the layer's default width.
     - medium
     - The router's clock layers are Metal4 and Metal5 (``flow/route.tcl``), for every clock net that reaches no clock pin of a register or macro. The trunk check now gives the trunk wire by layer. Off Metal4 and Metal5 there remain 2.1% in the partition and 4.0% at the top, in pieces into pins of at most 18.9 and 78.5 um. Setup rose at both levels, while the flat hold at the fast corner fell from +0.017 to +0.004 ns and the flat skew rose from 0.622 to 0.677 ns.
     - ``make layout-checks`` (``clock-rule``) and the whole sign-off runs of release 1.0
   * - C12
     - The hand-off SDCs sourced the sign-off helper, which sets the port budgets against the mean clock arrival and which an integrator's machine does not have.
     - medium
     - ``make handoff`` writes each mode's SDC with every value resolved on the routed layout (``flow/handoff_sdc.tcl``).
     - ``make handoff-check``, which compares the slack of every endpoint under both SDCs, at each level, mode and corner

Review of the plan after release 1.0
------------------------------------

The section of the plan on release 1.1 and the weight hold of release 1.2 was reviewed by a reviewer given the requirements, the whole plan and the interface specification as built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A hold that stopped only the pilot writes let the factors go on learning. At a forgetting factor of 0.990 a 100 ms hold takes an absent interferer's term down by about 40 dB, and a calibration tone stays in the factor for tens of milliseconds, so the pilots refreshed after the clear would lose the interferer's null or null the tone.
     - high
     - The update writes no factor entry back while the active hold is set, so the factors are held with the weights. Solve slots still start, so that a commit can clear the hold.
     - bench run ``solver``: the interferer switched off and a calibration tone 30 dB over noise during the hold, the interferer back before the clear, every beam word compared with a model whose factors the held solves do not change; the model's hold tests; the unit testbench's held slots, which count the factor writes; mutant ``factor_written_back`` of ``make hold-mutants`` (CI step ``hold-mutants``)
   * - E2
     - The pilot period writes after a carrier change share the valid of the gain and delay writes and come only in the solve after the change, so a hold that stopped them left the partitions unwrapping with the old period.
     - medium
     - Only the gain and delay writes are held. The interface specification states that a carrier change under a hold needs ``REINIT``, which writes the periods and the conventional weights whatever ``HOLD`` holds.
     - bench run ``stall_limit``: a commit of a new carrier with ``REINIT`` under the hold, then a look change of 0.7 turn that unwraps wrongly with stale periods; mutant ``init_periods_held`` of ``make hold-mutants`` (CI step ``hold-mutants``), which that run catches. The mutant ``periods_held``, which holds only a solve's period writes after a carrier change by commit alone, survives and is listed as a survivor, because the specification leaves the beams unspecified after such a commit until a ``REINIT``, whose initialization writes the periods again.
   * - E3
     - The new flops of the hold come out of synthesis as plain flops, and the routed top's chains were stitched before, so the ECO's layout would hold flops on no chain.
     - medium
     - The ECO makes each new flop a scan flop on a clock leaf of its own clock and splices it into the nearest chain of that clock, with a lockup latch where the chain changes branch, and writes the chain list again.
     - ``make scan-shift`` (the chain flush of every chain at both levels) and ``make check-floorplan`` on the main line, where the hold's flops are in the sources from release 1.3 and are stitched like any flop. In release 1.2 the ECO's own checks (d499de9) passed on the ECO's layout in the clean-clone build, 41 chains flushed with the two new flops in them (release 1.2's record)
   * - E4
     - A ``[frozen]`` table that keeps placement fails on every start cell that the ECO removes.
     - medium
     - The gates that the ECO left dead are listed under ``except`` with that reason, named as the first failing run printed them.
     - the ``frozen`` check of ``nsb_top_eco1``, which passed in release 1.2's whole and ``--release`` runs with 32 cells under ``except`` and no except name unmatched, and the ECO's change list
   * - E5
     - Release 1.1 was planned on the packed declaration giving the same netlist, which had not been checked.
     - low
     - The netlists and layouts of release 1.1 are compared with release 1.0's in its record.
     - runs/2026-12-23-release-1.1.rst: the partition's netlist, DEF and GDS are equal to release 1.0's in content; the top's netlist is not, and the top was laid out again

Review of the plan after release 1.2
------------------------------------

The section of the plan on release 1.3 (the weight hold taken into the sources and spare cells at both levels) and release 1.4 (a metal-only ECO from those spares) was reviewed by a reviewer given the requirements, the whole plan, the project as released and the sign-off command's notes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops with the scan enable tied low and on no chain are taken by the stitching if they exist by then, so that every chain through one shifts zeros, and fail the scan check on about 100 scan flops on no chain in each partition if they come later.
     - high
     - The spare flops are made before the stitching, with the scan enable on ``scan_en``, and join the chains like any flop. Only D and the reset are tied.
     - ``make scan-shift`` (the chain flush of every chain at both levels) and ``make check-floorplan`` (the floorplan and scan check), with the chain lengths in release 1.3's record; ``make spare-check``, which fails a spare flop whose scan input or output is on no chain
   * - S2
     - Spares left PLACED are moved by the later legalizations of detail placement, the clock tree, repair and the antenna rounds, and one move breaks the spare check and the grid.
     - medium
     - The spares are FIRM after their first legalization, as the macros are.
     - the spare check run by every stage from the spares to the final database, and ``make spare-check``, which reads each of those databases again; ``make spare-check-faults``, which plants a moved, a resized, a removed and a differently connected spare in a copy and sees each found
   * - S3
     - A group sized from the 84 cells of release 1.2's patch omits the other 50 of its 134: lockup latches, about 40 buffers and delay cells of repair, diodes and ties. A metal-only change can add none of them, and hold repair would have no spare delay cell.
     - high
     - Each group holds buffers of drive 4, delay cells, antenna diodes, a lockup latch and a clock gate besides the logic. Release 1.4's synthesis is limited to the groups' cell types, and antenna repair uses spare diodes or a change of layer.
     - the count in release 1.3's record, by cell type, of release 1.2's added cells against the spares within 200 um of where they were placed (``scripts/spares/reach.py``)
   * - S4
     - The plan asked for 1% of the cell area but also one group per 150 um with every register within 100 um of one, which gives 46 to 51 groups in a partition, about 3.5% of its cells and 69.7% row utilization.
     - medium
     - One rule: about 2% of each level's cell area, three quarters of the groups on a grid at the pitch that this area gives and a quarter beside the units most likely to change, with the spares' area counted in the placement density.
     - the row utilization with and without spares, the spare area of each level and the pictures of the groups, in release 1.3's record
   * - S5
     - The hold logic's mutants, which cover E1 and E2, ran only from the ECO's make targets, which leave the main line.
     - low
     - The hold logic's mutants run on the main line against its own RTL and testbench, with ``periods_held`` listed as a survivor.
     - ``make hold-mutants``, which fails on an unlisted survivor and on a listed survivor that is caught, in CI step ``hold-mutants`` and in ``make signoff``

Review of the plan for release 1.4
----------------------------------

The section of the plan on release 1.4 (``CARRIER_FAULT``, a metal-only ECO) was reviewed by a reviewer given the requirements, the whole plan, the project as released at release 1.3 and the sign-off command's notes. It found the set condition, the spare flop's clock, reset and scan connections, and sign-off's handling of a spare that keeps its name sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A flag on every commit of a new carrier without ``REINIT`` would mark a state that the specification defines when the hold is off, and invite a testbench that stops checking frames 33 to 37 of ``config``, where the period-write and phase-digit mutants are caught.
     - medium
     - The flag is set only when the commit also takes ``WEIGHTS`` = 1 (:doc:`interface`, "Carrier fault flag").
     - the run ``carrier_fault`` and the two ``STATUS`` reads added to ``config``, whose frames 33 to 37 stay checked (:doc:`testbench`, "Carrier fault runs"); the 13 flag mutants of ``make flag-mutants`` on the main line, 13 of 13 caught (CI step ``flag-mutants``), which release 1.4 had caught on its patched copy
   * - M2
     - The gate that joins the flag into bit 6 of the read response lies on a path from the address decode, and a drive-1 spare 100 to 200 um away adds 0.4 to 0.8 ns.
     - medium
     - The join gate's candidates are timed on release 1.3's parasitics at their places before one is taken (:doc:`eco`, "Mapping").
     - the candidate table of ``build/nsb_top_eco2/reports/eco.plan.txt`` and the worst paths through the used spares at each corner and mode in the release 1.4 record; sign-off's ``slack`` check of ``nsb_top_eco2``
   * - M3
     - Holding TopMetal1 whole conflicts with the top's signal routing on TopMetal1, since a touched net loses its TopMetal1 pieces when it is routed again.
     - medium
     - TopMetal2 and TopVia2 are held whole, taps are taken on copies wired below TopMetal1 where one serves, every other net keeps its wiring, and the record lists the masks that changed.
     - sign-off's ``frozen`` check of ``nsb_top_eco2`` with ``layers = ["TopMetal2", "TopVia2"]`` and ``base_layers`` kept; the splice check of ``flow/eco_splice.py``; the change list's layers in the release 1.4 record
   * - M4
     - After the fix the used spares no longer match their ties, and release 1.3's spare list would offer the flag's flop to the next fix.
     - low
     - The stage writes the level's spare list without the spares it took and the ties it emptied, and a list of the spares it took with their roles and pins.
     - ``make spare-check`` on the ECO's patched and final databases against both lists, and ``make spare-check-faults`` with a taken spare's pin moved off its net; both hand-off spare lists of ``nsb_top_eco2``

Review of the plan for release 1.5
----------------------------------

The section of the plan on release 1.5 (``CARRIER_FAULT`` in the sources and power recovered by clock gates with the same function) was reviewed before the gates were written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Gating each SRAM's clock, or the coefficient banks' read registers, puts a macro and its read register on different branches. The read path has about 0.5 ns after the derated clock-to-output of 5.92 to 5.98 ns, and on the first route a macro apart from its read registers missed by 0.42 ns, while the saving would be only the edges of idle macros.
     - high
     - The SRAMs keep their clocks, and each macro and its read register stay on one ungated clock net.
     - sign-off's ``slack`` check at the slow corner, and each SRAM's worst read path in the release record
   * - P2
     - A gate whose gating check fails was to take its enable a clock later. The lanes read ``input_data`` in the clock after ``bin_valid``, so a late load multiplies the previous bin in pass 0, and a late ``pack_data`` writes the previous bin's word.
     - high
     - An enable is never delayed. Such a register stays on its hold multiplexer without a gate, or its gate is placed beside its flops.
     - every bench run against the model bit for bit, and the gating check of every gate at every corner in both modes (sign-off's ``slack``)
   * - P3
     - The combiner's ``stage_data`` is four stages, and only stage 0 loads on ``sum_done``. One gate on all four would shift stages 1 to 3 only when stage 0 loads, and every beam word would leave two bins old.
     - medium
     - Stage ``n`` is gated by ``stage_valid[n-1]``, each stage behind a gate and an assertion of its own.
     - the ``workload`` run against its locked expected output, and each stage's ``gate_open_stage`` assertion, which ``stage_closes_early`` of ``make gate-faults`` sees fail
   * - P4
     - For registers that the gate alone holds, the planned assertion (enable low, next value equal to the present one) fails in almost every clock, and a stuck-high enable changes the beams, so sign-off's proof cannot replace those mutants.
     - medium
     - A default gate repeats an enable that the RTL keeps, with an assertion that the gate is never closed while that enable is high. Where the gate alone holds a register, an ungated copy in simulation is compared with it in every clock, and its stuck-high and stuck-low mutants must be caught.
     - the ``gate_open_`` and ``gate_holds_`` assertions in every bench run, and ``make gate-faults``, 13 of 13 caught on 6eacbd2 (CI step ``gate-faults`` and ``make signoff``)
   * - P5
     - Savings measured on a placed level leave out the clock tree, the gates' own power and the buffers under each gate.
     - low
     - Each saving comes from sign-off's power check on a routed level with its tree. Anything less is marked as an estimate.
     - the release 1.5 record's table of savings, each naming its routed run
