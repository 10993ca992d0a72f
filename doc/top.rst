Top-level units
===============

The top level carries the input stream from the west end of the solver band to the four partitions, keeps the register file and the pilot snapshots, and returns the beams and the read responses on the link clock from the east end. It holds these units around the solver and the partitions:

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``nsb_ingress``
     - input register at the west end, bin counter, frame and pilot checks, frame numbering, packet decode, hub register at the die centre
   * - ``nsb_config``
     - shadow and active registers, commit and reinitialization requests, ``STATUS``, read responses
   * - ``nsb_capture``
     - the snapshot memory ``u_snap``, written with each pilot bin and read by the solver
   * - ``nsb_egress``
     - beam packing, frame gating, response merging, the output FIFO and the output register at the east end
   * - wrappers
     - ``nsb_sram_256x32``, ``nsb_sram_256x64``, ``nsb_clock_gate``, ``nsb_sync``, ``nsb_reset_sync``

A bin beat taken by the input register at edge ``t`` is decoded in the same clock and reaches the hub register at ``t + 1``. The hub drives ``bin_valid``, ``bin_sof``, ``bin_pilot`` and ``bin_data`` of all four partitions and the capture unit. The partitions return their beam words at ``t + 9``, the egress packs them at ``t + 10`` and writes the FIFO at ``t + 11``. The link side moves each FIFO word into the output register when the register is empty or its beat is being accepted.

Latency
-------

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - ``t``
     - input register
   * - ``t + 1``
     - hub register
   * - ``t + 9``
     - partition output register (8 clocks after ``bin_valid``)
   * - ``t + 10``
     - beam packing register
   * - ``t + 11``
     - FIFO write
   * - ``t + 13``
     - the specification's limit

The assertion ``latency_held`` in ``nsb_top`` checks every beam word written into the FIFO against the bin taken 11 clocks earlier.

Resets
------

``rst_core_n`` is sampled by a two-stage synchronizer. Its output enables the FIFO write, so that writes stop at the edge at which the sampled value goes low. One clock later a plain register drives the core reset of every unit, the partitions included, so the core logic enters reset at a clock edge and never while the FIFO write pointer is being advanced. The FIFO write pointer, its memory and the read pointer synchronizer on ``clk_core`` are not reset by the core reset.

.. list-table::
   :header-rows: 1

   * - cycle in which ``rst_core_n`` is sampled high or low
     - effect
   * - ``n``
     - first synchronizer stage
   * - ``n + 1``
     - FIFO writes follow from edge ``n + 2``
   * - ``n + 2``
     - core reset register, which releases or resets the core logic
   * - ``n + 3``
     - the first beat after a release is taken at this edge

``rst_link_n`` asynchronously clears the link side through a reset synchronizer on ``clk_link`` and the write side through one on ``clk_core``. Both assert at once and release after two clocks of their own domain. Neither pointer is cleared while the other side is out of reset, because both sides enter reset together and a pointer leaves reset at zero. The core reset never reaches the link side, so ``m_axis_tvalid`` falls only at a handshake or with ``rst_link_n``. With ``scan_mode`` high every reset is taken straight from its port.

Every clock gate of the register file is held open during reset, so that its registers clock their reset values in even when the reset is already low as simulation starts.

Ingress
-------

A bin beat is dropped for spacing when the previous clock took a bin beat. A dropped beat is not counted, and the beat after it is compared with the last bin taken. The counter starts at the first start of frame after reset. Before that bins are passed on with ``bin_sof`` low, with the spacing check but without the frame and pilot checks, and are not captured. The position of a bin is 0 at a start of frame and counts on from the previous bin. It stops at 256, and a bin at 256 or beyond sets ``FRAME_FAULT``, as does a start of frame below 256. A pilot position is below 256 and a multiple of 16. ``bin_pilot`` and capture follow the position, never the beat type.

The frame number is kept as its parity and a count that saturates at 2. At each start of frame the hub register raises ``sof_pulse`` for one clock with ``frame_parity`` and ``frame_ready``, and ``bin_ready`` follows every bin of a frame numbered 2 or more.

Configuration beats are decoded from the input register. A write reaches the register file at the next edge, and a read is answered from the register values of that clock, so a read taken at edge ``n`` sees every write taken before ``n``.

Register file
-------------

Each shadow register is clocked through its own clock gate, enabled by a write to its address. The active copies share one gate, enabled by a commit. These registers take their input at every edge of their gate and keep no enable of their own, so their gates, older than release 1.5's, carry no ``gate_open_`` assertion. Only the defined bits are kept, so a read of ``FORGET`` returns 0 in bits 31:16.

The solver raises ``slot_start`` two edges after the hub's ``sof_pulse``. A pending ``COMMIT`` or ``REINIT`` then copies every shadow register into its active copy at the next edge, which is edge ``t + 3`` for a start-of-frame beat taken at edge ``t``. A shadow write taken up to ``t + 1`` is included. ``CONTROL`` requests are cleared at the same edge, and a request written in that clock stays pending for the next slot. ``carrier_changed`` is loaded at every slot start and holds until the next one. ``look_delay`` is registered one clock after ``look_index``.

.. list-table::
   :header-rows: 1

   * - source
     - taken or detected at edge ``t``
     - seen by a read taken at
   * - frame, pilot and spacing faults
     - bin beat at ``t``
     - ``t + 2``
   * - ``READ_DROPPED``
     - read beat at ``t``
     - ``t + 1``
   * - ``ALIGN_FAULT``, ``FIT_OVERRUN``
     - ``beam_status`` at ``t``
     - ``t + 1``
   * - ``OUTPUT_OVERFLOW``
     - beam word dropped at the write edge ``t``
     - ``t + 1``
   * - ``CARRIER_FAULT``
     - commit edge ``t`` of a slot that takes ``COMMIT`` without ``REINIT``, a new ``CARRIER_BIN`` and the ``HOLD`` shadow at 1
     - ``t``

A sticky bit that is set and cleared at the same edge stays set.

``CARRIER_FAULT``, ``STATUS`` bit 6, is a register of its own on ``clk_core`` beside the sticky bits 1 to 5. It is set in the clock of ``slot_start`` with ``COMMIT`` pending, ``REINIT`` not pending, the ``HOLD`` shadow at 1 and the ``CARRIER_BIN`` shadow unequal to the active copy, which is the comparison that also loads ``carrier_changed``. A write of 1 to bit 6 clears it, and a core reset clears it too.

A read beat taken at edge ``t`` loads the response register at ``t + 1``, and the egress holds the response from ``t + 2`` until it is written. A read beat is dropped while either of the two holds a response, which covers every clock from the read beat to the FIFO write of its response.

Snapshot capture
----------------

``u_snap`` holds word ``w`` of pilot ``p`` in slot ``s`` at address ``{s, p[3:0], w[2:0]}``. Words 5 to 7 of each pilot are not used. A pilot bin is held in a 160-bit register and written in the five clocks after the hub, into slot ``frame mod 2``.

After reset the unit clears all 256 words, one a clock, in about 260 clocks. It keeps a bit for each pilot and slot captured since reset and skips the clear of those words, so a pilot bin that arrives during the clear is never overwritten.

The port serves the capture first, then the solver's read, then the clear. ``snap_rd_grant`` is combinational from ``snap_rd_req`` and is high in every clock without a capture write. The address is registered at the end of the grant clock, and ``snap_rd_data`` is valid with ``snap_rd_valid`` three clocks after the grant clock. A start of frame within five clocks of a pilot bin cuts that pilot's write short, which only occurs in a faulty frame.

Egress
------

The packing register takes the four beam words when ``beam_valid`` of ``u_beam0`` is high, with ``tlast`` at bin 255 from its own bin count. ``bin_ready`` is delayed by 8 clocks to meet the beam word. A beam word is written when its frame is wanted, the FIFO is not full and writes are allowed. A frame is wanted from a bin 0 with ``bin_ready`` high, and stays wanted until a word finds the FIFO full. That word and the rest of the frame are dropped, and ``OUTPUT_OVERFLOW`` is set. The write side also waits one clock after the link reset releases it, and then for the next bin 0.

A read response is written in a clock without a wanted beam word while the write side sees fewer than 8 words used, that is, more than 8 slots free. The FIFO word is 131 bits: ``tlast``, the two ``tuser`` bits and ``tdata``.

FIFO sizing
~~~~~~~~~~~

Beam words arrive at one every two core clocks, 75 million a second, and the framer takes at least 12 beats in every 16 link clocks, which is the same rate. The FIFO therefore never drains below the words still in flight between the two sides, and it must absorb the longest ``tready`` stall on top of them.

.. list-table::
   :header-rows: 1

   * - contribution
     - words
   * - longest stall, 8 link clocks = 12 core clocks
     - 6
   * - write pointer to the link side: two ``clk_link`` synchronizer stages and the output register
     - 2
   * - read pointer to the write side: two ``clk_core`` synchronizer stages
     - 1
   * - rounding of the 2:3 clock ratio
     - 1
   * - total seen by the write side
     - 10

In simulation with a framer at exactly the minimum rate (8 link clocks low in every 32), the write side saw at most 15 words used and no beam word was lost. At that rate the link has no capacity left for read responses. Each response written then raises the FIFO level for good, and a later stall drops beam words. At 13 beats in every 16 link clocks, with stalls of up to 6 link clocks, the write side saw at most 9 words used with reads every 66 clocks, and every beam word and response was delivered.

Clock gates
-----------

The ingress, capture and egress registers that take a new value in few clocks run on clocks of their own, each from an ``nsb_clock_gate``. Every gate is enabled by the load of the registers behind it, and those registers keep their own load and hold multiplexer, so a gate removes clock edges and changes no value. ``scan_en`` opens every gate, so that scan shift clocks every flop.

.. list-table::
   :header-rows: 1

   * - gate instance
     - clock
     - enable
     - registers gated
     - flops
   * - ``u_ingress.u_gate_bin``
     - ``clk_core``
     - ``accept``, a bin beat taken by the input register
     - ``bin_data``
     - 160
   * - ``u_capture.u_gate_held``
     - ``clk_core``
     - ``capture_valid``, a pilot bin on the hub register
     - ``held_bin``
     - 160
   * - ``u_egress.u_gate_pack``
     - ``clk_core``
     - ``beam_valid`` of ``u_beam0``
     - ``pack_data``
     - 128
   * - ``u_egress.u_gate_hold``
     - ``clk_core``
     - ``response_valid`` from the register file
     - ``hold_address``, ``hold_value``
     - 48
   * - ``u_egress.g_entry[0..15].u_gate``
     - ``clk_core``
     - ``fifo_write`` with ``write_pointer[3:0]`` equal to the entry's number
     - ``fifo_memory``, one entry each
     - 16 × 131
   * - ``u_egress.u_gate_output``
     - ``clk_link``
     - ``load_output``
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - 131

The gates add up to 21 instances in front of 2,723 flops. The enable of ``u_gate_bin`` is ``accept`` itself and not a later copy of it, because the partitions take ``bin_data`` in the clock after ``bin_valid``. The FIFO entries are written on the gated ``clk_core`` and read on ``clk_link`` below the synchronized write pointer as before, so the read side is unchanged. ``fifo_memory`` is a packed array, so that its entries stay sixteen registers and are not read as one memory with sixteen write clocks. The output register keeps its asynchronous clear by ``rst_link_n``, for which its gate need not open.

Every enable comes from registers, or from ``m_axis_tready`` for the output gate, through a few gates in the same clock. In the synthesis of the top at 2525ac5, with ideal clocks, the tightest enable was that of ``u_egress.g_entry[0].u_gate`` with 1.61 ns of slack, from the read pointer's synchronizer through ``full``. The enable of ``u_gate_pack`` comes from ``u_beam0``, which synthesis of the top takes as a black box, so it is timed only in the layout.

Beside each gate an assertion whose label starts with ``gate_open_`` checks on the free-running clock that the gate is never closed in a clock in which its registers load. Every bench run evaluates them.

These registers of the three units stay on the free-running clock:

.. list-table::
   :header-rows: 1

   * - register
     - reason
   * - ``u_ingress.in_data``
     - It has no load of its own and takes the port in every clock. A gate on ``s_axis_tvalid`` would need a new hold multiplexer on all 160 bits and an enable straight from a port.
   * - ``u_capture.sram_wdata``
     - Its load is high in every clock without a snapshot read grant. In release 1.4's power record ("Release 1.4: power by unit, by class of cell and by gating candidate", the top's SRAM table), the write enable that follows the grant was high in 8,601 of the workload's 8,632 clocks (539.5 a frame over 16 frames), so a gate would save almost no edges.
   * - ``u_capture.u_snap`` read register and macro
     - An SRAM macro and its read register stay on one ungated clock net.
   * - the FIFO's Gray pointers and the synchronizers
     - They cross between the clocks and stay as they are.
