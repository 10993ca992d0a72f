Integration notes
=================

The block is delivered as one hard macro, ``nsb_top``, with the four beam partitions inside it. A chip instantiates it once for each feed cluster. Its ports, formats and reset behaviour are given in :doc:`interface`, and this chapter lists what the chip must provide and what it receives.

Hand-off views
--------------

``make route views`` builds the views below from a clean checkout and the installed tools. None of them is committed, since each is rebuilt from the sources. The top's own abstract and Liberty views and the pin order are not built yet.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/nsb_top/final.gds``, ``build/nsb_beam/final.gds``
   * - abstract of the partition
     - ``build/nsb_beam/abstract/nsb_beam.lef``
   * - timing of the partition, one file a corner under the grade
     - ``build/nsb_beam/abstract/nsb_beam.CORNER.lib`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist
     - ``build/LEVEL/final.v``
   * - parasitics
     - ``build/LEVEL/final.CORNER.spef``
   * - constraints
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
   * - grade
     - ``scripts/grade/grade.py``, which writes the graded Liberty into ``build/grade/CORNER/``

The Liberty views carry the grade: ``max_capacitance`` at 80% of the kit's value and ``max_transition`` at most 0.8 ns. Timing with them needs the SDC's derates, 1.134 late and 0.95 early on cells and 5% on nets, so that the aging derate is not lost at the chip.

Placement
---------

The input ports are on the west edge and the output ports on the east edge, inside the solver band at the middle of the die height. The channelizer sits to the west and the downlink framer to the east. The clock and reset of each domain enter beside that domain's ports. Scan ports are on the same two edges.

The block routes signals up to TopMetal1 and uses TopMetal2 for its power straps, so a chip route over it must stay on layers above TopMetal2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk_core``
     - 150 MHz, source-synchronous with the channelizer's data
   * - ``clk_link``
     - 100 MHz from the downlink framer, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_link_n``
     - both asserted together at power-on with both clocks running, for at least four cycles of each clock

Each reset may later be asserted alone, as :doc:`interface` describes.

Port budgets
------------

The block's inputs on ``clk_core`` take 3.0 ns of the period outside the block, and its outputs and ``m_axis_tready`` on ``clk_link`` 4.0 ns. Both are counted from the mean clock arrival at the block's registers, so the chip's clock tree must balance the block's clock ports with the channelizer's and framer's registers. Scan ports have 40% of the shift period on each side.

The framer must take at least 26 beats in every 32 link clocks and may hold ``m_axis_tready`` low for at most 6 link clocks in a row. A host must wait for each read response, or space its reads by more than 128 clocks.

Power
-----

The supplies ``VDD`` and ``VSS`` are on the block's TopMetal2 straps. The specification's static IR-drop limit of 2.5% per rail is shared as 1.0% for the top level and 1.5% for the partitions, since their drops add. The chip's own grid down to the block's straps comes on top.

Configuration
-------------

After reset the beams are conventional, steered by the ``LOOK_DELAY`` registers' reset values of 0. A host writes the look delays, ``FORGET``, ``LOAD_INIT``, ``LOAD_STEP`` and ``CARRIER_BIN``, then ``CONTROL.REINIT``. The new weights reach the beams three frames after the next even frame. ``STATUS.SOLVED`` rises once all sixteen pilots have been solved.

Test
----

``scan_mode`` high bypasses the reset synchronizers and ``scan_en`` high shifts every chain and holds every clock gate open. The top has eight chains on ``clk_core`` and one on ``clk_link``, and each partition eight on ``clk_core``, all under 1,500 flops.
