Tie cells, clock trunks and corner capacitance
==============================================

A whole sign-off run of the partition, on a copy of the layout written at 03:34 from commit a6038d8, failed
on slew and setup. This run took both levels from synthesis to GDS and views with three changes: tie cells
with a small fanout, the trunk rule on the nets into the partitions' clock pins, and each corner's
capacitance in the router's last repair and final timing. The tie and trunk changes are in 8e38d86 and
5299117. The capacitance change was replaced by the next run's (see :doc:`2026-12-22-signoff-extraction`).
``make route views`` took 11 minutes on four threads.

Tie cells
---------

Sign-off found 27 reset pins over the slew limit:

.. code-block:: text

   slew 1.236 ns (at most 0.8) at u_coef_bank.u_coef1.rdata[6]$_DFF_P_/RESET_B

Synthesis ties the reset pin of every flop without a reset to one ``sg13g2_tiehi`` cell, 4,668 reset pins
and 4,835 loads in all in the partition. Global placement's own repair then buffered that net into a tree
of 845 buffers and inverters, so the later repair steps saw no tie net and left its slow branches alone
(the pin above hung on an ``sg13g2_inv_1`` driving eight pins over 650 um). The tie nets are now held
untouched through global placement, and each load then gets its own tie cell. The repair after placement
merges neighbouring ties again to at most eight loads (1,190 ties in the partition, 556 of them with eight
loads) and checks them as ordinary nets.

Clock trunks
------------

The layout checks found the top's two nets that carry ``clk_core`` into the partitions' clock pins
(``clknet_leaf_1_clk_core`` and ``clknet_leaf_2_clk_core``) without the trunk rule, with narrow runs of up to
321 um. A net that drives a partition's clock pin now counts as a trunk. After the run no trunk lacks the
rule at either level. The narrow segments left on Metal4 and Metal5 are at most 2.72 um long (21 nets in the
partition, 48 at the top). Of the 72 at the top, 64 touch a pin of their own net (mostly buffer outputs and
clock gate inputs), and the rest are jogs of 0.2 to 2.7 um beside a pin or via. They are the router's pin
access and not long wires, so they are expected, while the clock-rule check still counts them.

Corner capacitance
------------------

Sign-off extracts the slow corner with the rules' capacitance times 1.12 and the fast corner times 0.88.
The flow extracted once for both. In this run the router's repair and the final timing took a copy of the
rules scaled by each corner's factor.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before (03:34 layout)
     - this run
   * - ``nsb_beam``
     - sign-off slew violations
     - 27, worst 1.236 ns
     - 0 (electrical passes)
   * - ``nsb_beam``
     - setup, flow's final report
     - +0.031
     - -0.006
   * - ``nsb_beam``
     - setup, sign-off
     - -0.037
     - -0.034 (``pilot_wr_addr[4]`` to ``u_pilot_store.periods[9][3]``)
   * - ``nsb_top``
     - setup, flow's final report
     - -0.062
     - +0.013
   * - ``nsb_top``
     - setup, sign-off
     - not run
     - +0.052, electrical and clocks pass

The flow still read the partition 28 ps better than sign-off, and the top 39 ps worse. The flow's
timing session read sign-off's own slow parasitics of the partition at -0.033 ns on the same path, so the
difference lay in the extraction, not the timer. The router's extractor reads clock trunks with a quarter
to a fifth of the resistance that sign-off's extractor gives them. The partition's views were also written
after an extraction that the timer never read, so they carried no wires. Both are mended in the next run.
