Release 1.1
===========

Release 1.1 is commit 31ad128. Every figure below comes from that commit, built from a clean clone with an empty build folder, unless a line names another run. The release note is :doc:`../doc/release`.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - effect on the layout
   * - d04052f
     - The locked limits of the ECO level ``nsb_top_eco1`` are copied in.
     - none
   * - d79170b
     - The CORDIC's ``valid`` pipe is declared as one packed vector.
     - the top's netlist changes (below), so the top is laid out again
   * - 02780c0
     - A netlist that synthesis writes again equal in content keeps its date, so the later stages are kept.
     - none; the partition's stages were kept
   * - c22830f
     - Repair sees the nets behind ``scan_mode`` with its case analysis lifted, as for ``scan_en``.
     - the top's slew on the inverted ``scan_mode`` net meets the limit; the partition comes out byte for byte as before
   * - c4f83a5
     - The pending row of the top's RTL check is removed, and the solver document gets the coding rule on packed valid vectors.
     - none
   * - 31ad128
     - Buffers ahead of each partition's clock pin at the top bring the middle of the partition's register arrivals to the middle of the top's own.
     - the top from its clock tree on

The docs commits between them change no file of the build.

Netlists and layouts against release 1.0 (design review E5)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - file
     - ``nsb_beam``
     - ``nsb_top``
   * - synthesis netlist
     - equal in content
     - differs: 54,413 cells against 54,682, the same 7,831 registers, area 1,019,760 against 1,022,013 um2
   * - routed netlist, DEF, GDS
     - equal in content, byte for byte
     - differ: the top was placed, clocked and routed again (99,488 components in the DEF against 101,296)

A packed declaration is the same hardware, and the partition's netlist is equal in content, since the partition holds no CORDIC. At the top the order in which synthesis elaborates the solver's nets changed, and its mapping of the solver with it. The ascending packed declaration ``[0:PIPE-1]`` was tried too and also changed the netlist (54,648 cells). No declaration that reads the same in sign-off's RTL check keeps the netlist, so the top was laid out again, and release 1.2 starts from this layout, not from release 1.0's.

Why the first candidate was not released
----------------------------------------

The whole runs of c4f83a5 in a clean clone passed at both levels (``SIGNOFF PASS``, 28 and 30 passed), but ``make layout-checks`` failed two of seven checks on the new top:

.. code-block:: text

   flat_timing: func fast_1p32V_m40C clk_core hold wns -0.095 tns -2.676 FAIL
   clock_tree: clk_core registers 26533 insertion 3.276 limit 5.1 skew 0.931 limit 0.7 FAIL
   clock_tree: clk_core earliest 2.064 at u_beam0/u_combine.stage_data[3][19]$_DFF_PN0_/CLK, latest 2.995 at u_capture.u_snap.rdata[10]$_DFF_P_/CLK

The tree builder takes each partition's clock pin as one sink, although the partition's registers lie 0.86 to 1.11 ns behind it (its own final report). On the new top the top's registers came 0.5 ns later than the partitions' registers at their middles, where release 1.0 had about 0.25 ns. The flat skew took the sum, and the input ports' budgets, which count from the mean arrival of both levels' registers, left the late input registers short of hold. 31ad128 adds buffers ahead of each partition's clock pin, one at a time, until the middle of the partition's registers meets the middle of the top's (three buffers on each pin). A trial on the build of c4f83a5 gave the figures that the release then reproduced.

First candidate's gate-level runs: one random start again
---------------------------------------------------------

On the first top of release 1.1 (the layout before c22830f), sign-off's gate-level check failed all twelve runs from random start 3 of the final netlist, with beam 3 reading 0 in the first beat of frame 2. A probe bound into a rebuild of sign-off's flat netlist printed, at power-up, the core reset synchronizer's three registers at 0, the partitions' reset low from the first instant with no edge, and beam 3's weight clock without an edge during reset, so its asynchronously reset flops kept their random values. Start 1 saw a reset edge and passed. This is the cause recorded for the pending row. On c4f83a5's netlist all 24 runs passed, and on 31ad128's start 3 fails all twelve again with the same first beat (``tdata 00000000ff730c09...`` against ``ff730c09...``); the probe was not repeated there.

How the release was built
-------------------------

.. code-block:: text

   git clone <repository> && cd <clone> && git checkout 31ad128 && mkdir <empty build folder linked as build>
   make signoff SIGNOFF_JOBS=8                  # 54 min
   signoff run signoff/nsb_beam.toml --release -j 4 --out <own folder>
   signoff run signoff/nsb_top.toml --release -j 5 --out <own folder>
   make risks; make handoff; make handoff-check; make equiv

The clone stood beside the folder of the specification's locked limits, so sign-off's ``lock`` check was judged in both whole runs (``PASS lock 2 of 2``).

Whole sign-off runs
-------------------

.. code-block:: text

   SIGNOFF PASS nsb_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   OPEN  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed3: BENCH FAIL beam beat 0 differs from the model
   SIGNOFF OPEN nsb_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

   --release:
   SIGNOFF PASS nsb_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL nsb_top (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults

The top's RTL check now passes (``PASS rtl 7 of 7``), and the pending row that covered it is gone. The one open item is the gate-level check's fault on the partition's power-on, above.

Worst paths
-----------

.. code-block:: text

   nsb_beam
   setup +0.307 func slow   scan_in[7] -> u_interp.delay_words[6][37]$_DFF_P_
   setup +0.325 func slow   scan_in[5] -> u_pilot_store.periods[7][11]$_DFFE_PP_
   setup +0.342 func slow   second_pass$_DFF_PN0_ -> g_lane[1].u_lane.out_real[23]$_DFF_P_
   hold  +0.061 shift fast  u_combine.stage_data[3][23]$_DFF_PN0_ -> u_combine.stage_valid[2]$_DFF_PN0_
   hold  +0.066 func fast   scan_in[0] -> g_phase[0].u_phase.g_stage[3].x[8]$_DFF_P_
   hold  +0.072 func fast   u_combine.stage_data[3][22]$_DFF_PN0_ -> u_combine.stage_data[3][9]$_DFF_PN0_

   nsb_top
   setup +0.263 func slow   u_solver.operand_a_re[14]$_DFF_P_ -> u_solver.partial_low[0][29]$_DFF_P_
   setup +0.263 func slow   u_solver.g_factor[2].u_factor.rdata[2]$_DFF_P_ -> u_solver.operand_a_re[17]$_DFF_P_
   setup +0.269 func slow   u_solver.operand_a_re[14]$_DFF_P_ -> u_solver.partial_low[0][27]$_DFF_P_
   hold  +0.068 func fast   scan_in[36] -> u_solver.accumulator_im[1][41]$_DFFE_PP_
   hold  +0.083 func fast   scan_in[37] -> u_solver.accumulator_im[3][40]$_DFFE_PP_
   hold  +0.094 func fast   u_ingress.in_data[1]$_DFF_P_ -> u_config.sticky[4]$_DFF_PP0_

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (6f05408)
     - release 1.1 (31ad128)
   * - top's verdict, whole run
     - OPEN, rtl
     - OPEN, gatesim
   * - setup slack, partition and top (ns)
     - +0.307, +0.323
     - +0.307, +0.263
   * - hold slack, partition and top (ns)
     - +0.061, +0.062
     - +0.061, +0.068
   * - top's cells at synthesis, placed, cell area
     - 54,674, 68,664, 1.069 mm2
     - 54,405, 67,918, 1.062 mm2
   * - top's wire
     - 4.79 m
     - 4.81 m
   * - top's power
     - 267.9 mW
     - 267.6 mW
   * - IR drop, top from the bumps, partition, added
     - 0.357%, 0.123%, 0.480%
     - 0.305%, 0.123%, 0.428%
   * - flat skew and insertion, ``clk_core``
     - 0.677, 2.788 ns
     - 0.475, 3.187 ns
   * - flat setup (slow) and hold (fast), ``clk_core``
     - +0.448, +0.004 ns
     - +0.380, +0.062 ns
   * - clock transition, flat, slow corner
     - 0.265 ns
     - 0.281 ns
   * - trunk wire off Metal4 and Metal5, top
     - 4.0%
     - 4.4%
   * - hold buffers, top
     - 0.45%
     - 0.41%
   * - top mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - scan chains, top
     - 41, the longest 960
     - 41, the longest 960
   * - input bus: slack to the lanes, lanes under aging, latency
     - +0.444, +0.342 ns (aging 0.477 ns, 7.2%), 11 clocks
     - +0.444, +0.342 ns (aging 0.477 ns, 7.2%), 11 clocks

Project checks and hand-off on the release build
------------------------------------------------

.. code-block:: text

   make checks:        nsb_beam SCAN PASS 8 chains; nsb_top SCAN PASS 41 chains (26,687 flops, the longest 960)
                       rtl and synth RESET-X PASS; synth and final NULL PASS (-9.76 dB)
   make layout-checks: 7 passed, 0 failed
   make risks:         3 passed, 0 failed
   make handoff:       38 files
   make handoff-check: nsb_beam func and shift 59,706 lines equal; nsb_top func 112,290 and shift 102,369 equal
   make equiv:         nsb_beam exit 0 after 32 s, nsb_top exit 0 after 33 s

Not run for this release: the top's DRC with the kit's extra rules in a run of its own, which release 1.0 had, and the IR drop over every strap.
