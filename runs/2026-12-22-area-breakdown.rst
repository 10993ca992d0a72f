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
