Area breakdown by unit
======================

The die misses the specification's outline of 7 mm2. Each partition's rows are its placed cell area at 66% utilization, placed four times, so 0.01 mm2 less placed area in the partition takes about 0.06 mm2 off the die, and 0.01 mm2 at the top about 0.013 mm2. This record gives the synthesized area of both levels by unit and the growth from synthesis to the routed layout by class of cell, to choose the RTL changes that the outline needs.

Method
------

Each level was synthesized again at commit 9b03674 with the options of ``tools/synth.tcl`` and its units kept in place (``tools/synth_units.tcl``, 5 threads at the partition and 4 at the top), so that every unit is built where it stands with the timing of the whole level. The kept borders cost 0.6% at the partition (862,920 um2 against 857,628 with the SRAMs) and 0.05% at the top. The flat netlists of the main flow name only the registers by hierarchy, so the growth was taken from them and the routed DEF of each level (``build/LEVEL/synth.v`` and ``build/LEVEL/final.def`` of the same commit). ``scripts/area_breakdown.py`` reads both netlists and the DEF with the graded slow Liberty, and counts every flop also at the area of its scan twin from ``scan_twins`` in the flow settings::

    python3 scripts/area_breakdown.py --top nsb_beam --units UNITS/nsb_beam/synth.v \
        --netlist build/nsb_beam/synth.v --layout build/nsb_beam/final.def \
        --liberty build/grade/slow_1p08V_125C/sg13g2_stdcell.lib \
        --liberty build/grade/slow_1p08V_125C/RM_IHPSG13_1P_256x32_c2_bm_bist.lib \
        --liberty build/grade/slow_1p08V_125C/RM_IHPSG13_1P_256x64_c2_bm_bist.lib

Areas are in um2 of cells besides the SRAMs, for one instance of a repeated unit. In the growth a flop's change to its twin counts as scan, and any resizing of a synthesized cell as repair.

Partition before the changes
----------------------------

=======================  ======  =========  =======  =====  =========  ===============  =============
unit                     cells   registers  area     flops  with scan  flops with scan  all instances
=======================  ======  =========  =======  =====  =========  ===============  =============
g_phase[*].u_phase (x4)  4,447   257        55,524   23%    59,647     28%              222,098      
u_pilot_store            1,630   436        31,994   67%    38,323     72%                           
u_fit                    3,560   598        57,149   51%    65,894     58%                           
u_coef_bank              424     219        12,574   85%    15,752     88%                           
u_interp                 5,955   2,101      141,320  73%    172,890    78%                           
g_lane[*].u_lane (x4)    2,906   54         30,600   9%     31,383     11%              122,398      
u_combine                1,827   198        25,428   38%    28,302     44%                           
nsb_beam (own logic)     681     184        14,109   64%    16,881     70%                           
total                    43,488  4,980      627,070  39%    702,165    46%                           
=======================  ======  =========  =======  =====  =========  ===============  =============

nsb_beam: standard cells from synthesis to the routed layout (45,521 fill and decap cells left out)

======================  ======  =======  ============
class                   cells   area     of synthesis
======================  ======  =======  ============
synthesized             42,944  621,779              
scan twins              +0      +72,924  +11.7%      
clock tree              +867    +9,275   +1.5%       
repair and rebuffering  +6,259  +60,109  +9.7%       
hold delay cells        +709    +5,998   +1.0%       
tie cells               +1,197  +8,687   +1.4%       
antenna diodes          +5      +27      +0.0%       
scan lockup latches     +4      +116     +0.0%       
routed layout           51,985  778,916  +25.3%      
======================  ======  =======  ============

The four rotators take 222,000 um2, more than a third of the partition, and nine tenths of each is logic: the phase product and twelve micro-rotations on 18-bit values. The interpolator follows with 141,000 um2, three quarters of it in the 2,101 flops of the next-segment words and the engines' state, and the four lanes with 122,000 um2 of multipliers.

nsb_beam: standard cells from synthesis to the routed layout (45,521 fill and decap cells left out)

======================  ======  =======  ============
class                   cells   area     of synthesis
======================  ======  =======  ============
synthesized             42,944  621,779              
scan twins              +0      +72,924  +11.7%      
clock tree              +867    +9,275   +1.5%       
repair and rebuffering  +6,259  +60,109  +9.7%       
hold delay cells        +709    +5,998   +1.0%       
tie cells               +1,197  +8,687   +1.4%       
antenna diodes          +5      +27      +0.0%       
scan lockup latches     +4      +116     +0.0%       
routed layout           51,985  778,916  +25.3%      
======================  ======  =======  ============

Top before the changes
----------------------

===================  ======  =========  =======  =====  =========  ===============  =============
unit                 cells   registers  area     flops  with scan  flops with scan  all instances
===================  ======  =========  =======  =====  =========  ===============  =============
u_capture            1,036   287        21,338   66%    25,503     71%                           
u_ingress            819     352        21,458   80%    26,567     84%                           
u_solver.u_cordic    10,185  969        138,417  34%    152,940    41%                           
u_solver.u_divider   546     76         8,039    46%    9,142      53%                           
u_solver             27,816  2,420      354,455  33%    390,083    40%                           
u_config             3,661   1,253      86,267   71%    104,455    76%                           
u_egress             10,607  2,472      194,054  62%    229,958    68%                           
nsb_top (own logic)  57      3          564      26%    608        31%                           
total                54,727  7,832      824,593  47%    939,255    53%                           
===================  ======  =========  =======  =====  =========  ===============  =============


At the top the solver with its CORDIC and divider holds 501,000 um2 and the egress 194,000 um2, most of it the output FIFO's 2,096 flops.

nsb_top: standard cells from synthesis to the routed layout (56,659 fill and decap cells left out)

======================  =======  =========  ============
class                   cells    area       of synthesis
======================  =======  =========  ============
synthesized             54,674   824,059                
scan twins              +0       +114,351   +13.9%      
clock tree              +1,335   +16,174    +2.0%       
repair and rebuffering  +12,819  +142,495   +17.3%      
hold delay cells        +533     +6,443     +0.8%       
tie cells               +1,363   +9,892     +1.2%       
antenna diodes          +1,120   +6,096     +0.7%       
scan lockup latches     +38      +1,103     +0.1%       
routed layout           71,882   1,120,613  +36.0%      
======================  =======  =========  ============

Partition after the rotator change
----------------------------------

The rotator was narrowed at commit cc87ce2 (case A1 of the design review): 16-bit values of the weight's LSB ``2^-14`` in place of 18-bit values of ``2^-16``, ten micro-rotations in place of twelve, no rounding stage before the weight register, and the gain rounded to 15 bits in the generator. The figures below are from the same kind of synthesis of that commit.

=======================  ======  =========  =======  =====  =========  ===============  =============
unit                     cells   registers  area     flops  with scan  flops with scan  all instances
=======================  ======  =========  =======  =====  =========  ===============  =============
u_pilot_store            1,636   436        32,032   67%    38,361     72%                           
u_fit                    3,489   598        56,379   52%    65,102     58%                           
u_coef_bank              423     219        12,570   85%    15,749     88%                           
u_interp                 5,757   2,101      139,377  74%    169,989    79%                           
g_phase[*].u_phase (x4)  3,575   247        45,932   26%    49,625     32%              183,729      
g_lane[*].u_lane (x4)    2,937   54         30,774   9%     31,558     11%              123,096      
u_combine                1,809   198        25,295   38%    28,169     45%                           
nsb_beam (own logic)     567     184        14,085   64%    16,806     70%                           
total                    39,728  4,940      586,562  41%    658,905    48%                           
=======================  ======  =========  =======  =====  =========  ===============  =============

Each rotator fell from 55,524 to 45,932 um2, the four together by 38,400 um2, and the other units stayed within 1%. The flat synthesis of the project's script gives the level's figures.

.. list-table::
   :header-rows: 1

   * - partition, flat synthesis
     - cells
     - registers
     - cells besides SRAMs (um2)
     - worst slack before repair (ns)
   * - commit 9b03674
     - 42,947
     - 4,980
     - 621,779
     - -1.35
   * - commit cc87ce2
     - 38,774
     - 4,940
     - 578,996
     - -1.30

The saving is 42,800 um2 of synthesized cells, 6.9%, or about 51,000 um2 placed at the growth above, so about 0.31 mm2 of die with the rows at 66%. That is about half of what the outline needs. The top's RTL did not change, and its synthesis with the changed RTL and the partition as a black box gives the figures of 9b03674 (54,682 cells, 824,059 um2 besides SRAMs, -0.90 ns).

With every stage at two micro-rotations (the first one written out), the partition came to 568,846 um2 but its worst slack to -1.37 ns, on the stage after the fold. Putting three micro-rotations in the last stage and only the first one in the stage after the fold kept the slack at -1.30 ns and cost 10,000 um2, because synthesis sizes the longer stage up.

Verification of the change
--------------------------

Every check below ran on the RTL of commit cc87ce2, with the expected files regenerated from the committed case generator after its change to the config run (852f192).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make model``
     - 40 passed, 0 failed. Worst bit-accurate shortfall -4.8 dB (``main_lobe``, -5.0 dB before), ``null`` run -10.4 dB (-13.1 dB before)
   * - rotator range over every phase at the gain limit of 19,895
     - largest value 32,764 of 32,768. A sweep of every gain from 0 to 19,895 over every phase gave the same.
   * - ``make cases-check``
     - expected files of 13 cases agree with the model
   * - ``make -f tb/bench.mk bench``
     - 13 of 13 runs pass, ``null_shortfall_db`` -10.38
   * - partition unit testbench (``tests/unit/beam/run.sh``)
     - 2,961 outputs match, ``BEAM UNIT PASS``
   * - sign-off of the partition, ``--only lock,design,bench,mutants,coverage -j 4``
     - 5 passed (bench 15 of 15, coverage 3 of 3, mutants 2 of 2)
   * - sign-off of the top, the same checks
     - 5 passed (bench 16 of 16, coverage 3 of 3, mutants 2 of 2), with five survivors (three in the solver, one in its CORDIC, one in a partition's SRAM wrapper), none in the changed units. It ran on the working copy of the top's sign-off settings, which held uncommitted edits of another change
   * - equivalence of the flat synthesized partition with the RTL, as ``tools/equiv.mk`` runs it, 5 threads
     - exit 0 after 19 s. The same job with the 1,000th ``sg13g2_nand2_1`` made a ``sg13g2_nor2_1`` exits 1 after 40 s, naming that cell.

The layout was not rebuilt, so the placed area, the die and the timing after repair are estimates from the growth above. The plan declares the RTL frozen at d08c681, so this change reopens the partition's review and needs a whole sign-off run of both levels.

Partition after the weight and difference changes
-------------------------------------------------

Two more changes of the same round followed the rotator: weights of 15 bits at commit c90a803 (case A2 of the design review) and forward differences with three fraction bits at commit 491605b (case A3). The figures below are from the same kinds of synthesis of each commit, the flat one with 4 threads and the one by unit with 5.

Weights of 15 bits: the weight has LSB ``2^-13`` in I and Q, the rotator works on 15-bit values with the gain limited to 9,947, the lane product has 26 bits, and the combiner starts its sum with 64 and shifts by 7. By unit:

=======================  ======  =========  =======  =====  =========  ===============  =============
unit                     cells   registers  area     flops  with scan  flops with scan  all instances
=======================  ======  =========  =======  =====  =========  ===============  =============
u_pilot_store            1,631   436        32,114   67%    38,442     72%                           
u_fit                    3,501   598        56,164   52%    64,902     59%                           
u_coef_bank              423     219        12,608   85%    15,787     88%                           
u_interp                 5,774   2,101      138,922  74%    169,535    79%                           
g_phase[*].u_phase (x4)  3,294   236        42,604   27%    46,080     33%              170,415      
g_lane[*].u_lane (x4)    2,696   52         28,147   9%     28,902     11%              112,588      
u_combine                1,747   196        24,563   39%    27,408     45%                           
nsb_beam (own logic)     574     184        13,881   65%    16,566     71%                           
total                    37,608  4,886      561,254  43%    632,568    49%                           
=======================  ======  =========  =======  =====  =========  ===============  =============

Each rotator fell from 45,932 to 42,604 um2 and each lane from 30,774 to 28,147 um2, 23,800 um2 over the four of each, and the combiner by 700 um2. The kept borders give more than the flat synthesis here, which saved 18,072 um2.

Three fraction bits: the coefficient words carry the differences in fields two bits narrower, the next-segment words have 50 and 60 bits, and the engines' accumulators are two bits narrower in each of their six fields. By unit the interpolator loses 160 registers and 10,700 um2, and the fit 4 registers. The flat synthesis also drops the 8 bits of the coefficient SRAMs' read registers that no field uses any more.

=======================  ======  =========  =======  =====  =========  ===============  =============
unit                     cells   registers  area     flops  with scan  flops with scan  all instances
=======================  ======  =========  =======  =====  =========  ===============  =============
u_pilot_store            1,621   436        32,017   67%    38,353     72%                           
u_fit                    3,512   594        56,050   52%    64,715     58%                           
u_coef_bank              427     219        12,643   85%    15,822     88%                           
u_interp                 5,348   1,941      128,202  74%    156,463    79%                           
g_phase[*].u_phase (x4)  3,269   236        42,578   27%    46,058     33%              170,312      
g_lane[*].u_lane (x4)    2,686   52         28,185   9%     28,939     11%              112,738      
u_combine                1,763   196        24,743   39%    27,588     45%                           
nsb_beam (own logic)     548     184        14,076   64%    16,768     70%                           
total                    37,039  4,722      550,780  42%    619,698    48%                           
=======================  ======  =========  =======  =====  =========  ===============  =============

.. list-table::
   :header-rows: 1

   * - partition, flat synthesis
     - cells
     - registers
     - cells besides SRAMs (um2)
     - worst slack before repair (ns)
   * - commit cc87ce2
     - 38,774
     - 4,940
     - 578,996
     - -1.30
   * - commit c90a803
     - 37,200
     - 4,886
     - 560,924
     - -1.35
   * - commit 491605b
     - 36,595
     - 4,714
     - 547,873
     - -1.25

The weight change saved 18,072 um2 of synthesized cells (3.1%) and the difference change 13,051 um2 (2.3%), 31,123 um2 together against the 26,000 estimated. At the growth above that is about 39,000 um2 placed, or about 0.23 mm2 of die, which takes the estimate from 7.27 to about 7.04 mm2. The outline still needs about 7,000 um2 less of synthesized cells in the partition.

At c90a803 the worst path before repair ends on ``g_phase[1].u_phase.g_stage[2].z[12]``, the angle of a rotator, which the change left as it was. Its slack went from -1.30 to -1.35 ns while the total negative slack fell from -415.9 to -367.3 ns, so the change was kept. At 491605b the worst path ends on ``u_fit.a2_gain[14]``, at -1.25 ns, with a total of -370.7 ns.

Verification of the weight and difference changes
-------------------------------------------------

Every check below ran on the working copy of each change before its commit, with the expected files regenerated by ``python3 -m model.run`` for every case from the committed case generator's stimulus (``python3 tests/gen_cases.py`` leaves the stimulus as it was).

.. list-table::
   :header-rows: 1

   * - check
     - c90a803 (weights)
     - 491605b (differences)
   * - ``make model``
     - 40 passed, 0 failed. Worst bit-accurate shortfall -4.7 dB (``main_lobe``, -4.8 dB before), ``null`` run -9.8 dB
     - 40 passed, 0 failed. Worst bit-accurate shortfall -4.7 dB (``main_lobe``), ``null`` run -9.8 dB
   * - rotator range at the gain limit of 9,947 over every phase
     - largest value 16,383 of 16,384. A limit of 9,948 reaches 16,384
     - unchanged
   * - forward differences against floating point (``test_interpolation_error``)
     - 0.71 rotator LSB of gain, 2.41 LSB of delay
     - 1.38 rotator LSB of gain, 6.79 LSB of delay, against bounds of 1.5 and 8.5
   * - ``make cases-check``
     - expected files of 13 cases agree with the model
     - the same
   * - ``make -f tb/bench.mk bench``
     - 13 of 13 runs pass, ``null_shortfall_db`` -9.76
     - 13 of 13 runs pass, ``null_shortfall_db`` -9.76
   * - partition unit testbench (``tests/unit/beam/run.sh``)
     - 2,961 outputs match, ``BEAM UNIT PASS``
     - the same
   * - sign-off of the partition, ``--only lock,design,bench,mutants,coverage -j 5``
     - 5 passed (bench 15 of 15, coverage 3 of 3, mutants 2 of 2)
     - the same
   * - sign-off of the top, the same checks
     - 5 passed (bench 16 of 16, coverage 3 of 3, mutants 2 of 2), with five survivors (three in the solver, one in its CORDIC, one in a partition's SRAM wrapper), none in the changed units
     - 5 passed (bench 16 of 16, coverage 3 of 3, mutants 2 of 2), with four survivors, the solver's word-packing one now caught by the config run of c3d2558, none in the changed units
   * - equivalence of the flat synthesized partition with the RTL, as ``tools/equiv.mk`` runs it, 4 threads
     - exit 0 after 18 s. The same job with the 1,000th ``sg13g2_nand2_1`` made a ``sg13g2_nor2_1`` exits 1 after 49 s, naming that cell
     - exit 0 after 17 s, and exit 1 after 42 s with the same fault

``tests/unit/beam/run.sh`` exits 1 after ``BEAM UNIT PASS`` on both changes, as on cc87ce2, because Verilator's closing report lines follow the verdict in its log and the script takes the log's last line. The verdict line was read instead. The top's RTL did not change, so its synthesis was not run again. The layout was not rebuilt, so the placed area, the die and the timing after repair are estimates from the growth above.

Not done
--------

The weights of 15 bits and the three fraction bits were built after the rotator (see above). These candidates were weighed and left for a later round:

- The combiner's three output stages (102 registers), which only hold the partition's latency of 8 clocks. Removing them changes the latency at the partition's ports and the top's alignment of ``bin_ready``.
- At the top, the output FIFO (2,096 registers) and the register file (1,253) are the largest blocks, but 0.01 mm2 there takes only 0.013 mm2 off the die.
