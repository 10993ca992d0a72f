Release 1.4: power by unit, by class of cell and by gating candidate
====================================================================

This record breaks down the power of release 1.4 (792651e) as its sign-off runs with ``--release`` measured it. Nothing was rebuilt, no power run was repeated and no design file changed. The breakdown reads the output folders of those runs in the release build (``signoff/release_beam`` for ``nsb_beam`` and ``signoff/release_eco2`` for the hand-off top ``nsb_top_eco2``), which are the same build as the whole runs of :doc:`2026-12-24-release-1.4`. Both runs passed with sign-off 1.6d and give 47.74 mW for the partition and 267.74 mW for the top with its four partitions, at the typical corner (``typ_1p20V_25C``, mode ``func``) on the testbench's ``workload`` run of 57,538.779 ns with ``clk_core`` at 6.666 ns.

What was run
------------

``R14`` below stands for the folder of release 1.4's build. The tables in this record are printed by ``make power-breakdown`` (``scripts/power/breakdown.py``) at 737bca1, as they stand in ``build/power/nsb_beam.txt`` and ``build/power/nsb_top_eco2.txt``.

.. code-block:: text

   make power-breakdown POWER_BUILD=R14 POWER_BEAM=R14/signoff/release_beam POWER_TOP=R14/signoff/release_eco2
   make power-breakdown-faults POWER_BUILD=R14 POWER_BEAM=R14/signoff/release_beam POWER_TOP=R14/signoff/release_eco2

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make power-breakdown``
     - exit 0. Both levels' instances add up to the reports' totals (the remainder is below 1 nW)
     - 13 s, one thread
   * - ``make power-breakdown-faults``
     - ``6 passed, 0 failed``
     - 17 s, one thread

The script stops with a message and exit 1 on a missing file, a line that it cannot read, or sums of the instances more than 0.1% away from the report's internal, switching, leakage, macro or total power. ``make power-breakdown-faults`` runs it on damaged copies of the partition's inputs and requires each run to stop with its own message:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - ``instances.tsv`` cut at half its size
     - ``instances.tsv:56065: 4 fields, 6 expected``
   * - ``instances.tsv`` cut after 50,000 lines
     - ``no row for _41297_ of the netlist``
   * - one SRAM's internal and total power a tenth higher, the row consistent in itself
     - ``the instances add up to 33.9104 mW of internal_power_mw, the report gives 33.6881 mW``
   * - line 1,000 of ``activity.tcl`` without its duty
     - ``activity.tcl:1000: not an activity line``
   * - the netlist missing
     - ``final.v: No such file or directory``
   * - the top given its own folder as the partition's
     - ``the partitions are not counted with the 267.74 mW of the partition's run given``

Method
------

Each level's folder gives ``report.json``, ``power/instances.tsv`` with the power of every instance, ``activity/activity.tcl`` with the workload's toggle rate and duty of every pin, ``layout/final.v``, the netlist that sign-off wrote from the final layout, and ``power/macro*.lib``, the macros' Liberty as the power run read it. The graded typical Liberty of the standard cells gives pin directions and cell functions, and the level's spare list (``nsb_beam/spares.txt``, and ``nsb_top_eco2/spares.txt`` with the spares that the ECO left) names the spares. The 15 spares that the ECO took are design cells now and are treated as such. At the top each partition counts with the power of the partition's own run, which the script reads from the partition's report and checks against the top report's note.

Units
~~~~~

The flat netlists keep the hierarchical names of registers, clock gates, SRAM macros and partitions, and of the tie cells that hold a register's or a macro's pins. These names give the unit by their hierarchy prefix, with the prefixes of ``rtl/nsb_beam.sv`` and ``rtl/nsb_top.sv`` (:doc:`../doc/beam`, "Units", and :doc:`../doc/top`). A register of the level's own module goes to its own row, which holds the input register, the alignment, the weight path's valid bits and ``u_weight_gate`` in the partition, and the core reset register and its synchronizer at the top. The SRAM row holds the macros alone, and their wrappers' read registers stay with the unit around them. The solver has one CORDIC, which serves every rotation and conversion (:doc:`../doc/solver`), and it is shown apart with the divider.

The other cells were assigned as follows.

.. list-table::
   :header-rows: 1

   * - cells
     - row
   * - buffers and inverters that a trace from any clock pin back to its port passes
     - clock tree, at both levels (clock gates stay in their unit)
   * - cells of the spare list, with the groups' own tie cells
     - spares
   * - antenna diodes, and fill and decap cells, which have no signal pin
     - antenna diodes, fill and decap
   * - every other cell (synthesis's unnamed logic, repair, hold and fanout buffers, the design's remaining ties, scan-out buffers)
     - the unit that most of the pins it drives belong to, found through other such cells. An SRAM's pins count for the unit around it and a partition's pins for none. A cell whose loads give no unit takes the unit of most of the cells that drive it
   * - cells that neither way reaches
     - not assigned

Classes
~~~~~~~

The class comes from the cell's Liberty and the clock trace. A flop is behind a clock gate when the trace from its ``CLK`` pin passes an ``sg13g2_slgcp_1``. The levels hold no ``sg13g2_lgcp``. The scan lockup latches have a row of their own, and every tie cell counts with the spares.

Registers
~~~~~~~~~

A flop's rate is the toggle rate of its ``Q`` divided by half the toggle rate of its ``CLK``, that is the changes of its value per clock edge that reaches it. Flops below 0.5 are grouped by the RTL register in their name (the name before ``$_``, without the indices of the last word, with generate scopes kept). A register is kept by a clock gate when the clock trace finds one. It is kept by a hold multiplexer when synthesis gave it an enable (``$_DFFE_`` in its name), since the kit has no flop with an enable and the enable becomes a path from ``Q`` back to ``D``. The script confirmed that path within six cells for every such flop of both levels.

SRAMs
~~~~~

An SRAM's clock edges are half the toggles of its ``A_CLK``, and every SRAM sees every ``clk_core`` edge, which the script requires. Its enabled clocks are the time share of ``A_MEN`` high times those edges. ``A_MEN`` comes from a register in every wrapper's driver, and the run has no cell delays, so the share of time equals the share of edges. Frames are the starts of frame at the partition's ``bin_sof`` in the workload (16), and solve slots the ``pilot_done`` pulses (8).

The accesses that the function needs a frame were derived for the steady state, with a solve in every other frame (:doc:`../doc/interface`). The solver's factor memories were not derived.

.. list-table::
   :header-rows: 1

   * - SRAM
     - needed a frame
     - from
   * - ``u_pilot_store.u_pilot``
     - 136
     - a solve writes its pilot's gain and delay of eight elements, 16 words every other frame, and the fit after it reads the whole store, 8 x 32 = 256 words (:doc:`../doc/beam`, "Cycle budget"), so 8 writes and 128 reads
   * - ``u_coef_bank.u_coef0``, ``u_coef1``
     - 192 each
     - the fetch reads 16 words for each of the 16 segments of a frame from the active bank (:doc:`../doc/beam`, "Weight path"), and the fit writes all 256 words of the other bank every other frame. The banks swap after each fit, so each is active half the time
   * - ``u_capture.u_snap``
     - 82.5
     - five words written for each of the 16 pilot bins of a frame (:doc:`../doc/top`, "Snapshot capture"), and five read by every solve (:doc:`../doc/solver`, "Schedule")
   * - ``u_solver.g_factor[0..2].u_factor``
     - not derived
     - ``nsb_solver`` raises a factor memory's chip enable only in a clock in which its fixed schedule requests an access, so the enabled clocks are the schedule's accesses. Their count was not taken from the schedule

Partition ``nsb_beam``
----------------------

The partition's run with ``--release`` (``test=workload``) gives these figures, in mW:

======================  ======
figure                  mW
======================  ======
power_mw                47.743
internal_power_mw       33.688
switching_power_mw      14.045
leakage_power_mw        0.009
clock_power_mw          6.673
sequential_power_mw     23.150
combinational_power_mw  11.841
macro_power_mw          6.078
======================  ======

Power by unit, in mW, and how each cell found its unit:

======================================  ===================================  ======  ========  =========  =======  =========  ======
unit                                    instance                             cells   internal  switching  leakage  total      share
======================================  ===================================  ======  ========  =========  =======  =========  ======
SRAMs                                   u_pilot, u_coef0, u_coef1            525     6.073     0.004      0.001    6.078      12.7%
interpolator                            u_interp                             6,319   6.952     0.423      0.002    7.376      15.4%
fit                                     u_fit                                4,083   1.331     0.287      0.001    1.619      3.4%
coefficient bank                        u_coef_bank                          774     1.393     0.143      0.000    1.536      3.2%
pilot store                             u_pilot_store                        1,620   2.936     0.374      0.000    3.310      6.9%
phase unit 0                            g_phase[0].u_phase                   3,558   1.324     0.278      0.001    1.602      3.4%
phase unit 1                            g_phase[1].u_phase                   3,520   1.328     0.285      0.001    1.614      3.4%
phase unit 2                            g_phase[2].u_phase                   3,482   1.317     0.244      0.001    1.562      3.3%
phase unit 3                            g_phase[3].u_phase                   3,480   1.396     0.349      0.001    1.745      3.7%
lane 0                                  g_lane[0].u_lane                     3,305   1.094     1.357      0.000    2.452      5.1%
lane 1                                  g_lane[1].u_lane                     3,047   0.985     1.199      0.000    2.185      4.6%
lane 2                                  g_lane[2].u_lane                     3,102   1.047     1.267      0.000    2.315      4.8%
lane 3                                  g_lane[3].u_lane                     3,185   1.117     1.471      0.000    2.588      5.4%
combiner                                u_combine                            1,941   1.828     0.866      0.000    2.694      5.6%
input register, alignment, weight gate  nsb_beam                             1,156   1.523     0.563      0.000    2.087      4.4%
scan lockup latches                     scan_lockup_N                        7       0.012     0.002      0.000    0.014      0.0%
clock tree                              buffers and inverters on clock nets  874     1.717     4.934      0.000    6.651      13.9%
spares                                  the level's spare list               1,104   0.314     0.000      0.000    0.314      0.7%
antenna diodes                                                               10      -0.000    0.000      0.000    0.000      0.0%
fill and decap                                                               41,772  0.000     0.000      0.000    0.000      0.0%
not assigned                                                                 6       0.000     0.000      0.000    0.000      0.0%
sum of the rows                                                              86,870  33.688    14.045     0.009    47.743     100.0%
the report's power_mw less the sum                                                                                 +0.000000
======================================  ===================================  ======  ========  =========  =======  =========  ======

========================  ======  ======
by                        cells   mW
========================  ======  ======
cell                      10      0.000
cell without signal pins  41,772  0.000
fan-out                   37,116  11.790
fan-in                    106     0.051
name                      5,882   28.936
clock trace               874     6.651
no labelled neighbour     6       0.000
spare list                1,104   0.314
========================  ======  ======

The six cells not assigned lie on the path from a spare flop's output to the port ``scan_out[1]``, the end of a chain, and connect to nothing else. They draw 1.7 nW of leakage and nothing more.

Power by class of cell, in mW:

==============================  ======  ========  =========  =======  ======  ======
class                           cells   internal  switching  leakage  total   share
==============================  ======  ========  =========  =======  ======  ======
clock buffers and inverters     874     1.717     4.934      0.000    6.651   13.9%
clock gates                     4       0.017     0.005      0.000    0.022   0.0%
flops behind a clock gate       3,443   12.739    0.473      0.002    13.214  27.7%
flops on an ungated clock       1,271   8.826     0.783      0.001    9.610   20.1%
lockup latches                  4       0.012     0.000      0.000    0.012   0.0%
combinational cells             37,228  3.989     7.847      0.005    11.841  24.8%
SRAM macros                     3       6.073     0.004      0.000    6.078   12.7%
spares and ties                 2,213   0.314     0.000      0.000    0.315   0.7%
antenna diodes, fill and decap  41,830  -0.000    0.000      0.000    0.000   0.0%
sum of the rows                 86,870                                47.743  100.0%
==============================  ======  ========  =========  =======  ======  ======

The clock buffers and gates add up to the report's ``clock_power_mw`` (6.651 + 0.022 = 6.673 mW), the flops, the latches and the spares to its ``sequential_power_mw`` (13.214 + 9.610 + 0.012 + 0.314 = 23.150 mW), and the combinational cells equal its ``combinational_power_mw``. The flops draw 22.82 mW, 48% of the partition, and 21.57 mW of that is internal power.

Of the partition's 4,714 flops, 4,648 in 151 of its 158 registers change in fewer than half of the clock edges that reach them, and they draw 22.45 of the flops' 22.82 mW. The 25 largest registers among them, largest power first, and the rest summed:

============================  ======================================  ====  =========  ========  =============================  ===========================  ===========  ================================
register                      unit                                    bits  flops' mW  clock     clock edges, % of the clock's  changes per 100 edges, mean  busiest bit  kept by
============================  ======================================  ====  =========  ========  =============================  ===========================  ===========  ================================
u_pilot_store.periods         pilot store                             336   2.252      clk_core  100.0                          0.0                          0.0          hold multiplexer
input_data                    input register, alignment, weight gate  160   1.261      clk_core  100.0                          23.8                         24.8         hold multiplexer
u_combine.stage_data          combiner                                128   0.968      clk_core  100.0                          20.0                         21.6         hold multiplexer on 32 bits
u_interp.g_engine[3].current  interpolator                            124   0.692      clk_core  83.1                           5.2                          8.0          clock gate u_weight_gate
u_interp.delay_words          interpolator                            480   0.689      clk_core  20.9                           3.7                          7.6          clock gate u_interp.u_delay_gate
u_interp.g_engine[3].other    interpolator                            124   0.687      clk_core  83.1                           5.2                          8.0          clock gate u_weight_gate
u_interp.g_engine[1].current  interpolator                            124   0.665      clk_core  83.1                           2.6                          8.1          clock gate u_weight_gate
u_interp.g_engine[1].other    interpolator                            124   0.662      clk_core  83.1                           2.6                          8.1          clock gate u_weight_gate
u_interp.g_engine[2].other    interpolator                            124   0.661      clk_core  83.1                           2.4                          9.9          clock gate u_weight_gate
u_interp.g_engine[2].current  interpolator                            124   0.658      clk_core  83.1                           2.3                          9.9          clock gate u_weight_gate
u_interp.g_engine[0].current  interpolator                            124   0.654      clk_core  83.1                           2.3                          9.4          clock gate u_weight_gate
u_interp.g_engine[0].other    interpolator                            124   0.651      clk_core  83.1                           2.3                          9.4          clock gate u_weight_gate
u_interp.gain_words           interpolator                            400   0.572      clk_core  20.9                           3.9                          7.4          clock gate u_interp.u_gain_gate
u_coef_bank.data              coefficient bank                        64    0.435      clk_core  100.0                          5.1                          25.8         neither
u_coef_bank.u_coef1.rdata     coefficient bank                        60    0.416      clk_core  100.0                          4.6                          23.7         neither
u_coef_bank.u_coef0.rdata     coefficient bank                        60    0.404      clk_core  100.0                          3.3                          17.5         neither
g_lane[3].u_lane.out_imag     lane 3                                  26    0.287      clk_core  100.0                          38.7                         44.7         neither
u_combine.sum_imag            combiner                                29    0.286      clk_core  100.0                          36.6                         48.8         neither
u_combine.sum_real            combiner                                29    0.283      clk_core  100.0                          36.3                         48.6         neither
g_lane[0].u_lane.out_imag     lane 0                                  26    0.263      clk_core  100.0                          31.6                         43.0         neither
g_lane[3].u_lane.out_real     lane 3                                  26    0.257      clk_core  100.0                          38.6                         44.0         neither
g_lane[2].u_lane.out_imag     lane 2                                  26    0.252      clk_core  100.0                          31.6                         43.0         neither
g_lane[0].u_lane.out_real     lane 0                                  26    0.245      clk_core  100.0                          31.9                         43.4         neither
g_lane[2].u_lane.out_real     lane 2                                  26    0.240      clk_core  100.0                          31.4                         42.9         neither
g_lane[1].u_lane.out_imag     lane 1                                  26    0.230      clk_core  100.0                          31.5                         42.9         neither
126 more registers                                                    1728  7.774
============================  ======================================  ====  =========  ========  =============================  ===========================  ===========  ================================

The same flops by unit, in mW:

======================================  =========  =====  =========  ===================  =====================  =======
unit                                    registers  flops  flops' mW  behind a clock gate  hold multiplexer only  neither
======================================  =========  =====  =========  ===================  =====================  =======
interpolator                            19         1,940  7.003      6.726                0.171                  0.106
pilot store                             9          436    2.876      0.000                2.252                  0.624
combiner                                5          191    1.572      0.000                0.254                  1.318
coefficient bank                        14         211    1.413      0.000                0.017                  1.396
input register, alignment, weight gate  9          180    1.380      0.031                1.328                  0.020
phase unit 3                            15         236    1.332      1.332                0.000                  0.000
phase unit 1                            15         236    1.284      1.284                0.000                  0.000
phase unit 0                            15         236    1.270      1.270                0.000                  0.000
phase unit 2                            15         236    1.267      1.267                0.000                  0.000
fit                                     27         538    1.049      1.049                0.000                  0.000
lane 3                                  2          52     0.544      0.000                0.000                  0.544
lane 0                                  2          52     0.508      0.000                0.000                  0.508
lane 2                                  2          52     0.493      0.000                0.000                  0.493
lane 1                                  2          52     0.456      0.000                0.000                  0.456
======================================  =========  =====  =========  ===================  =====================  =======

The largest register on an ungated clock is ``u_pilot_store.periods``, 336 flops that draw 2.25 mW. Their multiplexers hold them in every clock, and they change at 0.0 of 100 edges, since only an initialization or a change of the carrier writes the periods. ``input_data`` (160 flops, 1.26 mW) changes in a quarter of the edges, and the coefficient bank's data and read registers (184 flops, 1.26 mW) have neither a gate nor an enable. The interpolator's engine state runs behind ``u_weight_gate``, open at 83.1% of the edges, and its next-segment words behind ``u_gain_gate`` and ``u_delay_gate`` at 20.9%.

The SRAMs over the workload's 16 frames and 8 solve slots, largest power first:

=============================  ======  =====  ===================  ==============  ==========  ===============  ==============
SRAM                           macro   mW     clock edges a frame  enabled clocks  A_WEN high  enabled a frame  needed a frame
=============================  ======  =====  ===================  ==============  ==========  ===============  ==============
u_coef_bank.u_coef1.u_macro    256x64  2.666  539.5                3,104           1,024       194.0            192.0
u_coef_bank.u_coef0.u_macro    256x64  2.225  539.5                2,560           1,024       160.0            192.0
u_pilot_store.u_pilot.u_macro  256x32  1.187  539.5                2,624           576         164.0            136.0
=============================  ======  =====  ===================  ==============  ==========  ===============  ==============

Every SRAM is enabled only for an access. The coefficient banks' 1,024 clocks with the write enable high are the four fits of 256 words that each bank took in the workload's eight slots. Their reads, 2,080 and 1,536, add up to 3,616, about 14 frames of 256 fetch reads, and the workload's output holds 14 frames. The pilot store's 2,624 enabled clocks are the 2,048 reads of the eight fits and 576 writes. Of these the initialization after the reset and the one of the workload's ``REINIT`` write 256 words each (:doc:`../doc/interface`), which leaves 64, the 16 words of four solves. Solves under the weight hold write none. The workload's averages therefore exceed the steady state where it initializes, and fall below it in the first frames, before a bank is in use.

Top ``nsb_top_eco2``
--------------------

The top's run with ``--release`` (``cases=cases,test=workload``) gives these figures, in mW:

======================  =======
figure                  mW
======================  =======
power_mw                267.737
internal_power_mw       52.045
switching_power_mw      24.707
leakage_power_mw        0.015
clock_power_mw          13.373
sequential_power_mw     41.141
combinational_power_mw  17.700
macro_power_mw          195.524
======================  =======

Power by unit, in mW, and how each cell found its unit. Each partition counts with the 47.743 mW of the partition's run, as the top's run counted it:

==================================  ===================================  ======  ========  =========  =======  =========  ======
unit                                instance                             cells   internal  switching  leakage  total      share
==================================  ===================================  ======  ========  =========  =======  =========  ======
SRAMs                               u_snap, u_factor0 to 2               444     4.547     0.006      0.000    4.553      1.7%
partition u_beam0                   u_beam0                              1       33.688    14.045     0.009    47.743     17.8%
partition u_beam1                   u_beam1                              1       33.688    14.045     0.009    47.743     17.8%
partition u_beam2                   u_beam2                              1       33.688    14.045     0.009    47.743     17.8%
partition u_beam3                   u_beam3                              1       33.688    14.045     0.009    47.743     17.8%
ingress                             u_ingress                            1,816   3.553     3.003      0.001    6.557      2.4%
capture                             u_capture                            1,671   1.835     1.211      0.000    3.046      1.1%
solver, CORDIC                      u_solver.u_cordic                    12,221  5.749     1.577      0.002    7.327      2.7%
solver, divider                     u_solver.u_divider                   1,603   0.430     0.099      0.000    0.530      0.2%
solver, the rest                    u_solver                             31,522  14.188    5.180      0.006    19.374     7.2%
config                              u_config                             4,644   4.089     0.961      0.001    5.051      1.9%
egress                              u_egress                             12,325  13.430    3.090      0.003    16.523     6.2%
core reset                          nsb_top                              5       0.019     0.000      0.000    0.019      0.0%
scan lockup latches                 scan_lockup_N                        52      0.010     0.000      0.000    0.010      0.0%
clock tree                          buffers and inverters on clock nets  1,303   3.699     9.580      0.000    13.279     5.0%
spares                              the level's spare list               1,779   0.497     0.000      0.000    0.497      0.2%
antenna diodes                                                           1,139   -0.000    0.000      0.000    -0.000     -0.0%
fill and decap                                                           26,383  0.000     0.000      0.000    0.000      0.0%
not assigned                                                             194     0.000     0.000      0.000    0.000      0.0%
sum of the rows                                                          97,105  186.797   80.888     0.052    267.737    100.0%
the report's power_mw less the sum                                                                             +0.000000
==================================  ===================================  ======  ========  =========  =======  =========  ======

========================  ======  =======
by                        cells   mW
========================  ======  =======
cell                      1,139   -0.000
cell without signal pins  26,383  0.000
fan-out                   56,198  15.912
clock trace               1,303   13.279
name                      9,250   236.255
fan-in                    859     1.794
no labelled neighbour     194     0.000
spare list                1,779   0.497
========================  ======  =======

The 194 cells not assigned are the buffers between the top's ports ``scan_in`` and ``scan_out`` and the partitions' scan pins, and connect to nothing else. They draw 51 nW of leakage and nothing more.

Power by class of cell, in mW:

==============================  ======  ========  =========  =======  =======  ======
class                           cells   internal  switching  leakage  total    share
==============================  ======  ========  =========  =======  =======  ======
clock buffers and inverters     1,303   3.699     9.580      0.000    13.279   5.0%
clock gates                     39      0.090     0.004      0.000    0.094    0.0%
flops behind a clock gate       4,105   17.976    0.716      0.003    18.696   7.0%
flops on an ungated clock       3,729   20.907    1.029      0.003    21.938   8.2%
lockup latches                  39      0.010     0.000      0.000    0.010    0.0%
combinational cells             57,250  4.320     13.372     0.008    17.699   6.6%
SRAM macros                     4       4.547     0.006      0.000    4.553    1.7%
partitions                      4       134.752   56.181     0.037    190.970  71.3%
spares and ties                 3,032   0.497     0.000      0.000    0.497    0.2%
antenna diodes, fill and decap  27,600  -0.000    0.000      0.000    0.000    0.0%
sum of the rows                 97,105                                267.737  100.0%
==============================  ======  ========  =========  =======  =======  ======

The clock buffers and gates add up to the report's ``clock_power_mw`` (13.279 + 0.094 = 13.373 mW), and the flops, the latches and the spares to its ``sequential_power_mw`` (18.696 + 21.938 + 0.010 + 0.497 = 41.141 mW). The top's own cells draw 76.77 mW. The solver with its CORDIC and divider takes 27.23 mW of that, the egress 16.52 mW and the clock tree 13.28 mW.

Of the top's 7,834 flops, 7,829 in 243 of its 246 registers change in fewer than half of the clock edges that reach them, and they draw 40.57 of the flops' 40.63 mW. The 25 largest registers among them, largest power first, and the rest summed:

===================================  ================  ====  =========  ========  =============================  ===========================  ===========  ===============================================
register                             unit              bits  flops' mW  clock     clock edges, % of the clock's  changes per 100 edges, mean  busiest bit  kept by
===================================  ================  ====  =========  ========  =============================  ===========================  ===========  ===============================================
u_egress.fifo_memory                 egress            2096  10.629     clk_core  100.0                          1.2                          1.6          hold multiplexer
u_solver.u_cordic.x                  solver, CORDIC    308   1.819      clk_core  84.2                           12.0                         16.3         clock gate u_solver.u_gate
u_solver.u_cordic.y                  solver, CORDIC    308   1.789      clk_core  84.2                           13.8                         15.0         clock gate u_solver.u_gate
u_ingress.in_data                    ingress           160   1.769      clk_core  100.0                          47.7                         49.4         neither
u_ingress.bin_data                   ingress           160   1.282      clk_core  100.0                          23.8                         24.8         hold multiplexer
u_solver.u_cordic.z                  solver, CORDIC    216   1.138      clk_core  84.2                           6.9                          9.5          clock gate u_solver.u_gate
u_solver.row_re                      solver, the rest  224   1.009      clk_core  84.2                           0.7                          1.5          clock gate u_solver.u_gate and hold multiplexer
u_egress.pack_data                   egress            128   0.986      clk_core  100.0                          20.4                         21.6         hold multiplexer
u_solver.row_im                      solver, the rest  224   0.978      clk_core  84.2                           0.8                          1.5          clock gate u_solver.u_gate and hold multiplexer
u_solver.accumulator_re              solver, the rest  200   0.947      clk_core  84.2                           1.5                          2.5          clock gate u_solver.u_gate and hold multiplexer
u_solver.accumulator_im              solver, the rest  200   0.910      clk_core  84.2                           1.7                          2.5          clock gate u_solver.u_gate and hold multiplexer
u_egress.m_axis_tdata                egress            128   0.851      clk_link  100.0                          30.8                         32.5         hold multiplexer
u_capture.held_bin                   capture           160   0.832      clk_core  100.0                          1.5                          1.7          hold multiplexer
u_solver.norm                        solver, the rest  184   0.815      clk_core  84.2                           0.3                          0.5          clock gate u_solver.u_gate and hold multiplexer
u_solver.partial_low                 solver, the rest  128   0.809      clk_core  84.2                           11.3                         19.8         clock gate u_solver.u_gate
u_solver.partial_high                solver, the rest  124   0.799      clk_core  84.2                           12.3                         21.6         clock gate u_solver.u_gate
u_solver.pilot_wr_data               solver, the rest  128   0.746      clk_core  100.0                          0.9                          2.0          hold multiplexer
u_solver.memory_wdata                solver, the rest  96    0.544      clk_core  100.0                          2.7                          6.1          hold multiplexer
u_solver.product_im                  solver, the rest  45    0.300      clk_core  84.2                           19.1                         21.3         clock gate u_solver.u_gate
u_solver.gain_word                   solver, the rest  64    0.300      clk_core  84.2                           0.2                          0.4          clock gate u_solver.u_gate and hold multiplexer
u_solver.product_re                  solver, the rest  45    0.287      clk_core  84.2                           16.1                         21.8         clock gate u_solver.u_gate
u_capture.sram_wdata                 capture           32    0.230      clk_core  100.0                          9.0                          9.3          hold multiplexer
u_solver.g_factor[2].u_factor.rdata  solver, the rest  32    0.216      clk_core  100.0                          12.7                         13.5         neither
u_solver.g_factor[1].u_factor.rdata  solver, the rest  32    0.215      clk_core  100.0                          8.8                          11.3         neither
u_solver.u_divider.quotient          solver, divider   34    0.211      clk_core  84.2                           10.6                         15.2         clock gate u_solver.u_gate and hold multiplexer
218 more registers                                     2373  10.154
===================================  ================  ====  =========  ========  =============================  ===========================  ===========  ===============================================

The same flops by unit, in mW:

================  =========  =====  =========  ===================  =====================  =======
unit              registers  flops  flops' mW  behind a clock gate  hold multiplexer only  neither
================  =========  =====  =========  ===================  =====================  =======
egress            29         2,470  13.173     0.000                12.985                 0.188
solver, the rest  107        2,418  12.753     9.613                2.166                  0.974
solver, CORDIC    12         969    5.511      5.511                0.000                  0.000
config            55         1,256  3.783      3.136                0.322                  0.325
ingress           18         350    3.254      0.000                1.429                  1.824
capture           14         287    1.639      0.000                1.390                  0.250
solver, divider   5          76     0.436      0.436                0.000                  0.000
core reset        3          3      0.019      0.000                0.000                  0.019
================  =========  =====  =========  ===================  =====================  =======

The output FIFO's ``u_egress.fifo_memory`` is the largest register. Its 2,096 flops on the ungated ``clk_core`` draw 10.63 mW, 14% of the top's own cells, and are held by multiplexers. They change at 1.2 of 100 edges. ``u_ingress.in_data`` (160 flops, 1.77 mW) has neither gate nor enable and changes at 47.7 of 100 edges, and ``u_capture.held_bin`` (160 flops, 0.83 mW) is held by multiplexers and changes at 1.5. The solver's registers run behind ``u_solver.u_gate``, open at 84.2% of the edges.

The SRAMs over the same 16 frames and 8 slots, counted at ``u_beam0``'s ``bin_sof`` and ``pilot_done``, largest power first:

=====================================  ======  =====  ===================  ==============  ==========  ===============  ==============
SRAM                                   macro   mW     clock edges a frame  enabled clocks  A_WEN high  enabled a frame  needed a frame
=====================================  ======  =====  ===================  ==============  ==========  ===============  ==============
u_solver.g_factor[2].u_factor.u_macro  256x32  1.538  539.5                3,507           1,353       219.2            not derived
u_solver.g_factor[1].u_factor.u_macro  256x32  1.370  539.5                3,103           1,185       193.9            not derived
u_capture.u_snap.u_macro               256x32  1.016  539.5                1,583           8,601       98.9             82.5
u_solver.g_factor[0].u_factor.u_macro  256x32  0.628  539.5                1,333           721         83.3             not derived
=====================================  ======  =====  ===================  ==============  ==========  ===============  ==============

``nsb_capture`` keeps the snapshot's write enable high in every clock without a read grant, so its ``A_WEN`` column counts idle clocks as well. Its 98.9 enabled clocks a frame against 82.5 include the clear after the reset, up to 256 words (:doc:`../doc/top`, "Snapshot capture"). The factor memories' 3,507, 3,103 and 1,333 enabled clocks cover the eight slots, two initializations and six solves.

Estimated and not measured
--------------------------

- The SRAM macros' power comes from the kit's Liberty models, whose limits alone the project's grade changes. Their clock pin draws a fixed energy at each edge for each state of ``A_MEN``, ``A_WEN`` and ``A_REN``, whatever the slew. The figures are the models' estimate and not a measurement of these macros.
- At the top each partition counts with 47.74 mW, the power of the partition's own run. That run annotated the activity of ``u_beam0`` alone, so ``u_beam1`` to ``u_beam3`` are taken as equal to it.
- The workload ran without cell delays, so glitch power is left out, as the runs' notes say.
- Power was measured at the typical corner only, the corner at which sign-off runs it.
- The activity gives each pin's own rate, so a register's word changes are known only between its busiest bit's rate and the sum of its bits' rates. No power saving of any candidate was estimated, since a clock gate's own power and the changed clock tree were not modelled.
- The workload's 16 frames include the initialization after the reset and the one of its ``REINIT``, so its averages are not those of a steady state.
- Unnamed cells carry no unit of their own, and giving them the unit of the pins they drive, or else of their drivers, is a choice of this breakdown. It places 11.84 mW of the partition (11.790 by fan-out and 0.051 by fan-in) and 17.71 mW of the top (15.912 and 1.794).

Not done
--------

- The needed accesses of the solver's factor memories were not derived from the schedule.
- No design change, and no estimate of what a clock gate on ``u_egress.fifo_memory`` or ``u_pilot_store.periods`` would save.
- The power of the other corners and of another workload.
