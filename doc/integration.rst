Integration notes
=================

The block is delivered as one hard macro, ``nsb_top``, with the four beam partitions inside it. A chip instantiates it once for each feed cluster. Its ports, formats and reset behaviour are given in :doc:`interface`, and this chapter lists what the chip must provide and what it receives. The delivered views, the figures of the hand-off and the runs that take them again on the release layout are in :doc:`handoff`.

Placement
---------

The input ports are on the west edge and the output ports on the east edge, inside the solver band at the middle of the die height. The channelizer sits to the west and the downlink framer to the east. The clock and reset of each domain enter beside that domain's ports. Every ``scan_in`` bit, ``scan_en`` and ``scan_mode`` are on the west edge and every ``scan_out`` bit on the east edge. The pin order of the hand-off gives each position.

The block routes signals up to TopMetal1 and uses TopMetal2 for its power straps, so a chip route over it must stay on layers above TopMetal2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - source
     - port
   * - ``clk_core``
     - 150 MHz
     - 25 MHz
     - the channelizer's clock, source-synchronous with its data
     - west edge, in the band
   * - ``clk_link``
     - 100 MHz
     - 25 MHz
     - the downlink framer, asynchronous to ``clk_core``
     - east edge, in the band

Each clock port drives the block's own tree, which reaches every register of both levels. The port budgets below count from the mean clock arrival at the block's registers, so the chip's tree must balance each clock port with the registers of the unit on the other side of the interface, the channelizer's for ``clk_core`` and the framer's for ``clk_link``. The Liberty view of the top holds the tree's insertion delay in its arcs.

Resets and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``rst_core_n``, ``rst_link_n``
     - both asserted together at power-on with both clocks running, for at least four cycles of each clock

Each reset may later be asserted alone, as :doc:`interface` describes. The resets carry no clock at the ports. Their wires are bounded by ``set_max_delay`` of 6.666 ns from the port without clock latency, and hold is left to the synchronizers.

Every crossing between the two clocks is inside the block, at the output FIFO and the resets. The chip adds none as long as it drives and takes every port on the clock that the port budgets below name.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - FIFO write pointer, Gray coded
     - ``clk_core`` to ``clk_link``
     - two-stage synchronizer
   * - FIFO read pointer, Gray coded
     - ``clk_link`` to ``clk_core``
     - two-stage synchronizer
   * - FIFO words
     - ``clk_core`` to ``clk_link``
     - read only below the synchronized write pointer, so each word is stable while it is read
   * - ``rst_link_n``
     - port to both clocks
     - asserted asynchronously and released through a reset synchronizer in each domain
   * - ``rst_core_n``
     - port to ``clk_core``
     - two-stage synchronizer, whose output stops FIFO writes and drives the core reset register

Paths between the clocks are bounded by ``set_max_delay -ignore_clock_latency`` at 6.666 ns in both directions, so that a pointer never skews by more than one ``clk_core`` cycle, and hold is not timed between them.

Port budgets
------------

The budgets are the time outside the block, counted from the mean clock arrival at the block's registers of the port's clock. Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside the block, max and min
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - func
     - ``clk_core``
     - 3.0 ns, 0
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - func
     - ``clk_link``
     - 4.0 ns, 0
   * - ``m_axis_tready``
     - func
     - ``clk_link``
     - 4.0 ns, 0
   * - ``scan_en``, ``scan_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - func
     - ``clk_core``
     - 40% of the period (2.666 ns), 0
   * - ``scan_in[40]``, ``scan_out[40]``
     - func
     - ``clk_link``
     - 40% of the period (4.0 ns), 0
   * - every port but the clocks and resets, which shift holds high
     - shift
     - as in func
     - 40% of the 40 ns period (16 ns), 0

The framer must take at least 26 beats in every 32 link clocks and may hold ``m_axis_tready`` low for at most 6 link clocks in a row. A host must wait for each read response, or space its reads by more than 128 clocks.

Inside the block each partition gives 60% of the period to the top on the paths between the hub and its own registers, and the top's scan ports leave a partition 30% of the period for its scan paths. These budgets are the levels' own and need nothing from the chip.

Power
-----

The supplies ``VDD`` and ``VSS`` are on the block's TopMetal2 straps, 4 um wide and alternating every 37.8 um across the whole die, which the supply pin file lists. The specification's static IR-drop limit of 2.5% per rail is shared as 1.0% for the top level and 1.5% for the partitions, since their drops add.

The block assumes a flip-chip supply: an area array of bumps at 200 um pitch over the block, ``VDD`` and ``VSS`` in a checkerboard, each bump joined by the redistribution layer to the nearest TopMetal2 strap of its net. The payload chip carries one block for each feed cluster, and each block draws about 268 mW at the typical corner (48.0 mW in each partition and the rest in the top's own cells, whole sign-off runs of release 1.0), so the chip draws several amperes at 1.2 V. Release 1.5 adds clock gates, and sign-off's power check holds the block to a goal of at most 235.0 mW and each partition to 42.0 mW, at the typical corner on the testbench's ``workload`` run. The release record gives the measured figures. Pads along the die edge could feed a block near the die centre only through a wide chip grid whose drop comes before the block's own. Bumps over the block put the supply on its straps directly. A pitch of 200 um is a usual C4 pitch for a 130 nm process, and it gives this die 16 by 10 bumps, 80 on each rail, about 2.8 mA per ``VDD`` bump.

``scripts/risks/supply_sources.py`` places the bumps from the die and straps of the routed DEF and writes them as ``[power] sources`` into the top's sign-off configuration, so that sign-off feeds the top from the bumps rather than along every strap. The resistance of the bumps, the redistribution layer and the package comes on top of the figures in :doc:`handoff`. A chip with another supply must give its own feed points in the same way and take the drop again.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - macro
     - instances
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_capture.u_snap`` and ``u_solver.g_factor[0].u_factor`` to ``g_factor[2].u_factor`` at the top, ``u_pilot_store.u_pilot`` in each partition
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_coef_bank.u_coef0`` and ``u_coef1`` in each partition

Every SRAM is on ``clk_core``, never behind a clock gate, clocked from the lowest clock net that all its read-data registers share, through a buffer of its own beside its clock pin. Its read data goes into a register beside the macro with no logic between, because the slow-corner clock-to-output of 5.92 to 5.98 ns with the late derate leaves about 0.5 ns of the period. The chip has no connection to the SRAMs.

The wrappers ``nsb_sram_256x32`` and ``nsb_sram_256x64`` tie the macros' other pins.

.. list-table::
   :header-rows: 1

   * - pin
     - tied to
   * - ``A_REN``
     - the inverse of ``A_WEN``
   * - ``A_DLY``
     - 1
   * - ``A_BM``
     - all ones, so every write takes the whole word
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0

Configuration
-------------

After reset the beams are conventional, steered by the ``LOOK_DELAY`` registers' reset values of 0. A host writes the look delays, ``FORGET``, ``LOAD_INIT``, ``LOAD_STEP`` and ``CARRIER_BIN``, then ``CONTROL.REINIT``. The new weights reach the beams three frames after the next even frame. ``STATUS.SOLVED`` rises once all sixteen pilots have been solved. ``STATUS.CARRIER_FAULT`` (bit 6) tells the host that a commit of a new ``CARRIER_BIN`` under the weight hold, without ``REINIT``, left the beams unspecified, and the host answers it with ``COMMIT`` and ``REINIT``.

Test
----

Scan is full, with mux-D flops, and every chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_en``
     - mode
   * - 0
     - 0
     - functional, the only setting allowed in operation
   * - 1
     - 1
     - shift: every flop takes its scan input, every clock gate is held open and the resets come straight from their ports
   * - 1
     - 0
     - capture: the flops take the logic, with the resets straight from their ports

Every clock gate of the block, the release 1.5 gates included, has ``scan_en`` on its test enable, so shift clocks every flop. In capture ``scan_en`` is low and each gate follows its functional enable, so a flop behind a closed gate takes no capture edge, and a pattern generator must model the gates, the kit's ``sg13g2_slgcp_1``, as gates.

The shift SDC times shift at 25 MHz on both clocks, with ``scan_en``, ``scan_mode`` and both resets held high. No SDC times capture. Its data paths are those of the functional mode, which is timed at 6.666 ns, but the resets then come from their ports through the synchronizers' bypass, which no mode times, so capture must run at the shift rate or be timed by the chip.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops a chain
     - lockup latches
   * - partition ``u_beam0`` to ``u_beam3``, eight each
     - 0 to 7, 8 to 15, 16 to 23, 24 to 31
     - ``clk_core``
     - 584 to 590
     - 4 in each partition
   * - top core chains
     - 32 to 39
     - ``clk_core``
     - 957 to 960
     - 38
   * - top link chain
     - 40
     - ``clk_link``
     - 154
     -

A lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes from one clock branch to another. No chain ends on the first stage of a synchronizer. The scan chain files of the hand-off give the order of every chain, and the lengths above are those of release 1.0, whose chains are those of the fourth whole sign-off runs.

The SRAMs have no structural test. Scan reaches the registers around each macro, the read-data register and the registers that drive its address, data and enables, but not the array, and the macros' BIST ports are tied off in the wrappers. The arrays are exercised only by functional operation, whose coverage of their cells is not measured. A memory test needs a controller on the BIST ports, which is a change of the wrappers' RTL.

The project gives no fault-coverage figure, since no ATPG run has been made. The chain flush of both levels is in :doc:`handoff`.
