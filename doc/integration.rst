Integration notes
=================

The block is delivered as one hard macro, ``nsb_top``, with the four beam partitions inside it. A chip instantiates it once for each feed cluster. Its ports, formats and reset behaviour are given in :doc:`interface`, and this chapter lists what the chip must provide and what it receives.

Hand-off views
--------------

``make handoff`` builds one folder for each level, ``build/handoff/nsb_top/`` and ``build/handoff/nsb_beam/``, from a clean checkout and the installed tools. It runs the flow wherever the routed layout is out of date, writes the level's LEF and Liberty views and copies the files below into the folder. None of them is committed, since each is rebuilt from the sources.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/LEVEL/``
   * - layout
     - ``final.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing, one file a corner under the grade
     - ``LEVEL.CORNER.lib`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist
     - ``final.v``
   * - parasitics
     - ``final.CORNER.spef``
   * - constraints of the functional and shift modes
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - pin order
     - ``LEVEL.pins.txt``

The grade is not copied. ``make grade`` runs ``scripts/grade/grade.py``, which writes the graded Liberty of the cells and SRAMs into ``build/grade/CORNER/``.

The LEF and Liberty views are written from the routed layout and its extracted parasitics, one corner a session, because a view written with several corners loaded takes the slow delays. The top's session reads the partition's views of the same corner. Both read the functional SDC without its ``set_driving_cell`` lines, which name the slow library. The LEF is written in the slow corner's session and holds the die outline, every port and the supply straps.

The Liberty views carry the grade: ``max_capacitance`` at 80% of the kit's value and ``max_transition`` at most 0.8 ns. Timing with them needs the SDC's derates, 1.134 late and 0.95 early on cells and 5% on nets, so that the aging derate is not lost at the chip. The views of the two levels already hold these derates in their setup and hold values, but not in their clock-to-output delays, which the chip's derates scale as those of any cell.

The pin order lists every signal pin and every supply strap of the level, edge by edge (N, E, S, W) and in order along each edge, with its layer, its position in um from the west end of a north or south edge or from the south end of an east or west edge, and its width along the edge. A strap that runs across the die is listed at both edges that it reaches. ``flow/pin_order.py`` writes it from the routed DEF.

The SDCs source the sign-off helper ``/opt/signoff/sdc.tcl``, which sets the port budgets against the layout's mean clock arrival, so a timing run on another machine needs that file or fixed delays in its place.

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
