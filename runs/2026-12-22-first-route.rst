First route of both levels
==========================

Both levels were taken from synthesis to detailed route and GDS with the stages added after global route: scan chains stitched by location, the clock tree with the trunk rule, repair at the slow and fast corners, antenna repair, fill and detailed route. The top was built on the views of the routed partition. Slacks are at the slow corner on extracted wires, hold at both corners, and skew and insertion delay are those of the registers' mean arrivals from the ``clk_core`` port, across the hierarchy at the top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - die (um)
     - global-route overflow
     - router DRC
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - skew (ns)
     - insertion (ns)
     - hold buffers
   * - first route, 5929555
     - ``nsb_beam``
     - 1,470 x 990
     - 67, then 113 behind the tree
     - 0
     - +0.032
     - 0
     - +0.166 / +0.029
     - 0.265
     - 1.572
     - 0.81%
   * - first route, 5929555
     - ``nsb_top``
     - 3,001 x 2,643
     - 824, then 276 behind the tree
     - 0
     - -0.092
     - -0.716
     - +0.438 / +0.149
     - 0.282
     - 2.389
     - 0.64%
   * - even densities and layer shares
     - ``nsb_beam``
     - 1,470 x 990
     - 1, then 4
     - 0
     - -0.053
     - -0.066
     - +0.190 / +0.055
     - 0.192
     - 1.473
     - 0.60%
   * - even densities and layer shares
     - ``nsb_top``
     - 3,001 x 2,609
     - 28, then 14
     - 0
     - -0.155
     - -1.450
     - +0.425 / +0.143
     - 0.454
     - 2.429
     - 0.47%
   * - repair margin behind the tree
     - ``nsb_beam``
     - 1,470 x 990
     - 1, then 3
     - 0
     - +0.064
     - 0
     - +0.185 / +0.053
     - 0.193
     - 1.473
     - 0.63%
   * - repair margin behind the tree
     - ``nsb_top``
     - 3,001 x 2,609
     - 28, then 5
     - 0
     - +0.032
     - 0
     - +0.430 / +0.149
     - 0.375
     - 2.592
     - 0.98%

Both levels together take about seven minutes from RTL to GDS on four threads, a third of it in synthesis. Detailed routing took 5 s in the partition and 48 s at the top, and converged with no violation each time. The RTL changed between the runs, so the top's cell count moved with it (884,000 and then 829,000 um2 synthesized).

Clock tree
----------

The partition's tree was first built with a buffer distance of 160 um and a skew bound of 0.3 ns. It had 25 levels and 2.9 ns of insertion delay, and the derates on that latency took 0.5 ns from every port path, since a port budget counts from the mean arrival:

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 25.
   [INFO CTS-0901]  Latency 2504.3 - 2575.1 ps, skew 70.8 ps
   slack: clk_core wns -0.254 tns -79.545
   Startpoint: pilot_wr_addr[7] (input port clocked by clk_core)

Three trees were compared on the same placement:

.. list-table::
   :header-rows: 1

   * - buffer distance, skew bound
     - levels
     - latency (ns)
     - WNS (ns)
     - TNS (ns)
     - hold buffers
   * - 200 um, 0.3 ns
     - 17
     - 2.14 to 2.20
     - -0.045
     - -1.47
     - 0.39%
   * - 1,000 um, 0.3 ns
     - 10
     - 1.55 to 1.65
     - -0.077
     - -6.74
     - 0.18%
   * - 1,000 um, 0.5 ns
     - 8
     - 1.13 to 1.35
     - +0.070
     - 0
     - 0.13%

The last was kept. The spread of the registers' arrivals stays near 0.2 ns in the partition and under 0.5 ns across the hierarchy.

SRAM clocks
-----------

Each SRAM leaves the tree while it is built. Hung on the leaf of a few of its read registers, the 256x64 launched its data from a weak leaf driver (0.34 ns slew, 6.07 ns clock-to-output) on a branch apart from most of its registers, and missed by 0.42 ns. Hung on the lowest clock net above every leaf of its read registers, it missed by 1.33 ns, because that net came after an odd number of inverters. It now joins the lowest such net that carries the clock upright, so that the read path shares its clock down to there, and the SRAM read path no longer limits the partition.

Hold
----

A hold margin of 0.1 ns on every path took 736 buffers (1.3% of the cell area) and padded the port paths of the partition with delay cells that cost setup. The margin is now 0.03 ns, and the SRAMs' inputs get 0.1 ns more as a hold uncertainty on their clock pins. Hold buffers are now 0.5 to 0.6% of the cell area.

Global-route overflow
---------------------

At the top's smaller band the first route had 824 tracks of overflow, mostly at the east end of the band's SRAM rows. A placement density of 0.68 just above the rows' utilization, and routing shares of 0.45 on Metal2, 0.2 on Metal3 and Metal5 and 0.15 on Metal4, brought it to 3 tracks on that placement. In the partition, where Metal4 carries most of the vertical demand, the same took 67 tracks to 1.

.. list-table::
   :header-rows: 1

   * - trial
     - ``nsb_beam``
     - ``nsb_top``
   * - density 0.72 (0.74 at the top), 0.3 on Metal2 to Metal5
     - 67
     - 824
   * - density 0.66, 0.3 on Metal2 to Metal5
     - 25
     -
   * - density 0.66, 0.5 on Metal2, 0.2 above
     - 5
     -
   * - density 0.66 (0.68 at the top), 0.45, 0.2, 0.15 and 0.2
     - 1
     - 3
   * - density 0.74 at the top, the same shares
     -
     - 10

Floorplan
---------

The partition and the band are now sized from their cell counts: the partition at 66% of its rows, 1,470 x 990 um, and the band at 67%, 600 to 640 um tall. The die went from 9.09 to 7.93 and then 7.83 mm2 as the solver was cut, still over the specification's 7 mm2, and it is about 1.15:1 instead of 1.5:1.

Repair margin
-------------

Both levels lost 0.05 to 0.2 ns between the tree and extraction, and missed by up to 0.16 ns on lane and solver paths. Repair behind the tree and on the global routes now aims at 0.1 ns of setup slack, and both levels meet setup and hold on the extracted layout, for 0.3% more hold buffers at the top.

Electrical repair and port paths
--------------------------------

With the margin, the top met setup but left long wires over the slew limit once extracted (0.87 ns against 0.8 at ``rebuffer3082/X``, a 1x buffer driving 725 um). Repair on the global routes now keeps 20% of the slew limit and 10% of the load limit in hand and buffers wires over 400 um. On a new netlist the SRAMs' clock pins then read 0.48 ns of slew against the clock limit of 0.4, since the net that they share with their read registers' tree spans much of the band, so each SRAM now has its own 8x buffer beside its clock pin. ``scan_en`` and ``scan_mode`` are buffered although case analysis holds them, and every net of both levels keeps a fanout of 8 at most.

The top's worst path then became the partitions' ``scan_out`` at the top's east edge, in functional mode with 40% of the period as output delay:

.. code-block:: text

   u_beam0/clk_core (nsb_beam)              1.036
   u_beam0/scan_out[6] (nsb_beam)    2.185  3.221
   scan_out[6] (out)                        5.755
   -0.230   slack (VIOLATED)

Each chain ended wherever the cut of the serpentine left it, so the partition spent 2.2 ns of its share on the way from the chain's last flop to its pin. Each chain now runs in the direction that puts its ends nearer its own ports, and the scan ports left the top's worst paths. The worst path then ran through 1x buffers that the 400 um wire limit had strung onto a solver path (``max_length154513``, 0.35 ns of slew), and missed by 0.36 ns, so the wire limit was dropped again.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS (ns)
     - TNS (ns)
     - slew, load and fanout violations
   * - repair of slew, load and fanout on the global routes
     - ``nsb_top``
     - +0.078
     - 0
     - 1 slew
   * - with 20% slew margin, new netlist
     - ``nsb_top``
     - -0.131
     - -0.561
     - 12 slew, 4 SRAM clock slew
   * - SRAM clock buffers and 400 um wires
     - ``nsb_top``
     - -0.180
     - -0.448
     - 0
   * - repair margin of 0.2 ns
     - ``nsb_top``
     - -0.230
     - -0.239
     - 0
   * - repair margin of 0.2 ns
     - ``nsb_beam``
     - +0.202
     - 0
     - 0
   * - chains turned toward their ports
     - ``nsb_top``
     - -0.357
     - -1.449
     - 0
   * - without the wire limit
     - ``nsb_top``
     - +0.070
     - 0
     - 3 slew, up to 0.89 ns
   * - without the wire limit
     - ``nsb_beam``
     - -0.027
     - -0.130
     - 0
   * - repair on the extracted layout, new netlist
     - ``nsb_beam``
     - +0.031
     - 0
     - 0
   * - repair on the extracted layout, new netlist
     - ``nsb_top``
     - -0.062
     - -0.133
     - 0

Repair on the extracted layout
------------------------------

No repair ran after detailed routing, so the last misses were those of the routed wires. The router's own repair on the extracted layout now runs after detailed routing, through a hook of the routing stage. From the same trees it took the partition from -0.027 to +0.027 ns and the top from +0.070 ns with three slew violations to +0.052 ns with none, both with no router violation and hold met at both corners.

In the last full run, on a new top netlist, the partition met setup by 0.031 ns with 1.15% hold buffers, and the top's repair went from -0.235 to -0.062 ns and stopped on solver paths (``u_solver.walk_slot[1]``), where a further round gained too little. The top's global-route overflow ahead of the tree was 180 tracks on that placement and 5 behind the tree, and detailed routing left no violation at either level. Across the hierarchy the registers' mean arrivals spread over 0.48 ns (1.46 to 1.94 ns), with 2.88 ns of insertion delay.

What failed or was not checked
------------------------------

In the last run the top misses setup by 0.062 ns (TNS -0.133 ns) on solver paths, which are being restructured. Between runs on the same settings the figures move by about 0.1 ns, and the top's overflow ahead of the tree by up to 180 tracks, with each new netlist or partition view. The detailed router has closed every case with no violation. Slack and skew here are the flow's own, from the functional constraints with scan_en held low, and shift mode was timed only through the hold repair. Sign-off, the stricter antenna deck on the GDS, DRC and LVS were not run on these layouts.
