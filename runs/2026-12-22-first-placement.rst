First placement of both levels
==============================

Both levels were taken from synthesis through placement, repair and global route on the plan's floorplan, at the slow corner with the graded Liberty, scan flops, clock gates, the derates and the uncertainty, with ideal clocks. The partition was sized from its cell count and the top's band from its own.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cells placed
     - clk_core WNS
     - clk_link WNS
     - row utilization
     - global-route overflow
   * - flow 4630cd4, RTL as at f95ed00
     - ``nsb_beam``
     - 53,707
     - +0.087 ns
     -
     - 66.7%
     - 0
   * - flow 4630cd4, RTL as at f95ed00
     - ``nsb_top``
     - 81,818
     - -0.019 ns
     - +1.872 ns
     - 55.9%
     - 14 tracks on 13 edges
   * - 2be51ea
     - ``nsb_beam``
     - 53,707
     - +0.087 ns
     -
     - 66.7%
     - 0
   * - 2be51ea
     - ``nsb_top``
     - 82,000
     - -0.021 ns
     - +1.727 ns
     - 58.5%
     - 28 tracks on 28 edges

Both levels place within the target of 5% of the period. The partition was 1,470 x 1,051 um and the band 907 um tall, so the die was 3,001 x 3,029 um, 9.09 mm2, over the specification's 7 mm2 and square rather than 1.5:1.

Diagnosis
---------

The top's overflow lies at the partitions' pins beside the die centre, where 1,124 pins of four partitions meet, and is within the router's reserve of 30%. The worst top path at placement ends in the solver. The die size follows from the cell counts of the first synthesis.

Fix
---

The die is to be sized again after the partition and solver are cut for area. The partition pins are to be spread along more of the south edge to relieve the centre.
