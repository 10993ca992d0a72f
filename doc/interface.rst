Interface specification
=======================

horncastle-nsb forms four beams from the channelized samples of one eight-element feed cluster. This document gives what is seen at the ports of ``nsb_top`` and of its partition ``nsb_beam``, the in-band configuration and read formats, the number formats that cross between units, and the behaviour around resets and faults. A testbench can be written from it alone, with the reference model for the expected beam data.

Conventions
-----------

A frequency is counted in bins (one bin is the channelizer's bin spacing). A delay is counted in units of the reciprocal bin spacing, so that the phase in turns of element delay ``tau`` at bin frequency ``f`` is ``f * tau``. Bit fields are written ``[msb:lsb]``. A signed field is two's complement. "Clock" without a name means a clk_core cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - function
   * - ``clk_core``
     - 150 MHz core clock. Every input port but ``m_axis_tready`` and every partition port is on it.
   * - ``clk_link``
     - 100 MHz link clock, asynchronous to ``clk_core``. The output stream is on it.
   * - ``rst_core_n``
     - Core reset, active low. It must be held low for at least four ``clk_core`` cycles with the clock running.
   * - ``rst_link_n``
     - Link reset, active low, asserted asynchronously. It must be held low for at least four ``clk_link`` cycles.

``rst_core_n`` is sampled by a two-stage synchronizer on ``clk_core``. The clock edge at which the sampled value goes low stops every write into the output FIFO, and the core logic enters reset one clock later, from a register. The core logic leaves reset three clocks after ``rst_core_n`` rises. The FIFO's write pointer is not reset by ``rst_core_n``, so that the words already written can drain.

``rst_link_n`` clears the link side of the output FIFO and the output register at once. It also reaches the write side at once, through a reset synchronizer on ``clk_core`` that asserts asynchronously, and clears the write pointer and the write side's copy of the read pointer. Both sides leave reset through their own synchronizers. No FIFO pointer is ever cleared while the other side can read it, and a link reset never sets ``OUTPUT_OVERFLOW``.

At power-on both resets must be asserted together, with both clocks running, for at least four cycles of each clock. The write pointer is reset only by ``rst_link_n``.

``scan_mode`` high bypasses every synchronizer on a reset, so that the resets are controllable from their ports during test.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``clk_link``, ``rst_link_n``
     - in
     - 1
     -
     - link clock and reset
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     - beat valid; there is no ``tready``, so every valid beat is taken
   * - ``s_axis_tdata``
     - in
     - 160
     - clk_core
     - eight samples (bin beats) or a configuration command
   * - ``s_axis_tuser``
     - in
     - 3
     - clk_core
     - bit 0 start of frame, bits 2:1 beat type
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_link
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk_link
     - output beat accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - clk_link
     - four beam samples, or a read response
   * - ``m_axis_tuser``
     - out
     - 2
     - clk_link
     - bit 0 start of frame (bin 0), bit 1 read response
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_link
     - bin 255
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - static test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 41
     -
     - chains 0 to 31 are the partitions' (``u_beam0`` holds 7:0), 32 to 39 the top's core chains, 40 its link chain

``scan_out`` is driven low until the chains are stitched. ``scan_en`` and ``scan_mode`` must be low in functional operation.

Input stream
------------

A beat is taken at every ``clk_core`` edge at which ``s_axis_tvalid`` is high and the core is out of reset. Beats that arrive while the core is in reset are ignored.

.. list-table::
   :header-rows: 1

   * - ``tuser[2:1]``
     - beat type
     - ``tdata``
   * - 0
     - data bin
     - element ``e`` in ``[20e+19:20e]``, with Q in ``[20e+19:20e+10]`` and I in ``[20e+9:20e]``, signed 10 bits each
   * - 1
     - pilot bin
     - as a data bin
   * - 2
     - configuration write
     - ``[15:0]`` register address, ``[47:16]`` data, the rest ignored
   * - 3
     - configuration read
     - ``[15:0]`` register address, the rest ignored

``tuser[0]`` marks bin 0 of a frame and is read only on bin beats. A frame is 256 bins, and bins 0, 16, ..., 240 are pilots. Bin beats must be at least two clocks apart, and a frame starts every 512 clocks. A configuration beat may take any cycle that carries no bin, so the stream can carry one beat every clock.

Frame checks
~~~~~~~~~~~~

The ingress counts bins from each start of frame. Its faults set sticky bits in ``STATUS``.

.. list-table::
   :header-rows: 1

   * - case
     - action
     - status bit
   * - start of frame before bin 256
     - the new frame starts
     - ``FRAME_FAULT``
   * - a 257th bin without start of frame
     - the bin is passed on and counts on from 256
     - ``FRAME_FAULT``
   * - pilot type at a non-pilot position, or data type at a pilot position
     - the bin is treated by its position
     - ``PILOT_FAULT``
   * - a bin beat one clock after a bin beat
     - the second beat is dropped and not counted
     - ``SPACING_FAULT``

Bins before the first start of frame after a reset are passed on and never captured. They get the spacing check but not the frame and pilot checks. The partitions ignore them, because they are not aligned.

Frames and schedule
~~~~~~~~~~~~~~~~~~~

Frames are numbered from 0 at the first start of frame that the core takes after it leaves reset. Everything that decides the beam data happens at a start of frame, so the expected output depends on frame numbers and not on the phase of the reset.

.. list-table::
   :header-rows: 1

   * - event
     - frame
   * - pilot snapshots of frame ``F`` are written into slot ``F mod 2``
     - every frame
   * - initialization (factors, snapshots, pilot stores, fits), which ends within 1,000 clocks of leaving reset
     - before frame 2
   * - first beam output (conventional beams), beginning at bin 0
     - frame 2
   * - solve ``s`` starts, for pilot ``s mod 16``, with the snapshot of frame ``F - 1``, where ``F = F0 + 2s + 2``
     - ``F``
   * - pending commit or reinitialization takes effect
     - the next even frame ``F`` from 2 on, at its start
   * - the solve's weights reach the beams
     - ``F + 3``
   * - ``SOLVED`` rises, at the end of solve 15
     - ``F0 + 32``

``F0`` is 0 after a reset and the frame of the last reinitialization after one. Frame numbers count starts of frame, so the table holds for frames at the nominal pitch of 512 clocks. With frames that are short or long, solves still start only at even frames that find the solver idle, but the frame at which their weights reach the beams is not specified.

Every solve slot, whether it holds a solve or a reinitialization, takes the same fixed number of clocks, ``SOLVE_CLOCKS``, from its start to its last write into the partitions, and ends with ``pilot_done``. The figure is readable in ``SOLVE_CLOCKS`` and lies between 900 and 1,000. The solver reads its snapshot within the first 64 clocks of the slot, before capture starts to rewrite that slot in frame ``F + 1``. A solve's weights reach the beams at ``F + 3`` because the fit ends between ``SOLVE_CLOCKS + 256`` and ``SOLVE_CLOCKS + 400`` clocks after the slot starts, which is after the wrap into frame ``F + 2`` and before the wrap into frame ``F + 3``, since the weight generator runs at most 64 clocks ahead of the data.

The initialization after a reset writes the pilot stores and pulses ``pilot_done`` within 400 clocks, and capture clears both snapshot slots within 200 clocks, so both end before frame 1 can write a pilot. With the fit, a bank is in use before the wrap into frame 2 at any reset phase. Slot 0 is written in every even frame but, with solves at even frames only, every solve reads slot 1. The loading row of solve ``s`` is on element ``(s div 16) mod 8``.

Output stream
-------------

The link side sends every word of the output FIFO as one beat, in the order written, and holds ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` steady until the beat is accepted.

.. list-table::
   :header-rows: 1

   * - beat
     - ``tuser``
     - ``tlast``
     - ``tdata``
   * - beam bin
     - bit 0 at bin 0
     - at bin 255
     - beam ``b`` in ``[32b+31:32b]``, with Q in ``[32b+31:32b+16]`` and I in ``[32b+15:32b]``, signed 16 bits each
   * - read response
     - 2
     - 0
     - ``[31:0]`` register value, ``[47:32]`` register address, the rest 0

A beam sample is ``y = sum over e of conj(w_e) x_e``, scaled so that one input LSB is 64 output LSBs, rounded half up and saturated to 16 bits. At the pilot bins the solver's weights give ``w^H a = 1`` for the look direction, within 0.5% for ``lambda`` of 0.25 or more, so that a plane wave from that direction leaves at 64 times its input amplitude. Below ``lambda`` = 0.25 the look gain is not specified. Between pilots the fitted weights add their own error, under 0.5% in the null criterion's scenarios (:doc:`model`, "Exact solution and null depth"), where the bit-accurate model gives at most 0.43% over 22 phase sequences of the snapshots, and more where neighbouring pilots' weights differ widely, as at a small ``lambda`` or after a weight hold over the end of a loading cycle. Against the exact solution on the same factor, the element weights are bound only by this look gain and by the null criterion, and the bit-accurate model gives them exactly. The solver's fixed-point substitution takes its scale from the loading that each factor holds, so no setting of ``FORGET``, ``LOAD_INIT`` and ``LOAD_STEP`` saturates it.

Beam beats keep bin order within a frame. Read responses are not ordered against beam beats: a response takes a FIFO slot in a cycle without a beam word and leaves between two beam beats or after them. A response is written within 128 clocks of its request while the output is drained at the rate below.

Output FIFO and framer rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 16 beats. Beam words arrive at one every two clocks (75 million a second), and the link drains up to 100 million. In every 32 consecutive link clocks the framer must take at least 26 beats, and it may hold ``m_axis_tready`` low for at most 6 link clocks in a row. The worst pattern within those limits is 6 clocks low followed by 26 high. No beam word is lost within these limits, and the FIFO then drains faster than beam words arrive, so read responses are not held back for long. A read response is written only while more than 8 slots are free.

A beam word that finds the FIFO full is dropped, and so is every beam word after it up to the next bin 0. ``OUTPUT_OVERFLOW`` is set. The output then resumes with a whole frame.

Latency
~~~~~~~

A bin beat taken at clock edge ``t`` by the input register is written into the output FIFO at edge ``t + 11``. The specification's limit is 13 clocks.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - case
     - input stream
     - output stream
   * - core reset alone
     - beats are ignored while the core is in reset
     - FIFO writes stop at a clock edge. The link side drains every word written before it, so the last frame can end without ``tlast``. ``m_axis_tvalid`` never falls before its handshake. Beam beats resume at bin 0 of frame 2 after the reset.
   * - link reset alone
     - taken as usual
     - ``m_axis_tvalid`` falls at once. Beam words are dropped until both FIFO sides are out of reset, and the output resumes at the next bin 0 after that.
   * - both
     - as core reset
     - as link reset, then as core reset

After the core leaves reset, the first beat that arrives is taken. The output port can send its first beat in the first link cycle after ``rst_link_n`` has been seen high by its synchronizer. The core's configuration registers are reset with the core. A core reset restarts the solve count, clears ``SOLVED`` and every sticky bit, and runs the initialization again.

Configuration registers
-----------------------

Registers are 32 bits wide and addressed by word. A write goes to the register's shadow copy in the clock after its beat, and a later read of that address returns the new value. Writes to a read-only or unmapped address are ignored. A read of an unmapped address returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``COMMIT``, bit 1 ``REINIT``. Writing 1 requests the action, and writing 0 leaves a pending request as it is. Reads show the requests still pending.
   * - 0x0001
     - ``STATUS``
     - R, W1C
     - 0
     - status bits, below
   * - 0x0002
     - ``FORGET``
     - RW
     - 0xFEB8
     - ``[15:0]`` square root of the forgetting factor ``lambda``, unsigned, LSB ``2^-16``
   * - 0x0003
     - ``LOAD_INIT``
     - RW
     - 0x1400
     - ``[15:0]`` ``sqrt(delta)``, in factor units of ``2^-9`` input LSB (the reset value gives ``delta`` = 100 LSB squared)
   * - 0x0004
     - ``LOAD_STEP``
     - RW
     - 0x058E
     - ``[15:0]`` ``sqrt(delta (1 - lambda^8))``, in factor units
   * - 0x0005
     - ``CARRIER_BIN``
     - RW
     - 68000
     - ``[16:0]`` frequency of bin 0, in bins, from 4,096 to 130,815
   * - 0x0006
     - ``SOLVE_COUNT``
     - R
     - 0
     - ``[15:0]`` solves completed since the last reset or reinitialization
   * - 0x0007
     - ``SOLVE_CLOCKS``
     - R
     - 0
     - ``[10:0]`` clocks of the last completed solve
   * - 0x0008
     - ``HOLD``
     - RW
     - 0
     - release 1.2 on (in release 1.2 the ECO's top ``nsb_top_eco1``, from release 1.3 ``nsb_top``): bit 0 ``WEIGHTS``, the weight hold, below. In release 1.1 the address is unmapped.
   * - 0x0100 + 8b + e
     - ``LOOK_DELAY``
     - RW
     - 0
     - look-direction delay of beam ``b``, element ``e``, in the delay format

The host computes ``LOAD_STEP`` and ``FORGET`` from ``delta`` and ``lambda``. The loading row of each update adds ``LOAD_STEP^2`` on one element. Once every element of a pilot has been loaded, each element's loading lies between ``delta lambda^7`` and ``delta``. Before that, the decaying ``delta I`` of the initialization adds to it, and the first update gives ``delta (1 + lambda - lambda^8)``.

Commit and reinitialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every RW register but ``CONTROL`` and ``STATUS`` has a shadow copy, which the host writes, and an active copy, which the design uses. ``COMMIT`` copies every shadow register into its active copy at the start of the next solve slot, which is the next even frame from frame 2 on that finds the solver idle, and shadow writes made before that start are included. The solve that starts there uses the new values. A change of ``CARRIER_BIN`` rewrites the partitions' pilot periods in that solve, and the partitions take the new carrier at the start of the frame after it. Because the stored pilot delays were unwrapped with the old periods, the beams are only specified again from the frame at which that solve's weights arrive, and the host commits a new carrier with ``REINIT``.

The active ``LOOK_DELAY`` copies are held in the solver's memory and are copied from the shadows after the commit, one register a clock in the first 36 clocks of the slot, alongside the snapshot read and without delaying the solve. The copy is made when a ``LOOK_DELAY`` write whose beat comes no later than one clock after the start-of-frame beat of the commit's frame has been taken since the previous copy. It then takes every write to ``LOOK_DELAY`` register ``8b + e`` whose beat comes no later than ``8b + e + 3`` clocks after the start-of-frame beat of the commit's frame. A later write also marks the next commit for a copy. The initialization after a core reset writes the reset value 0 into every active copy before it writes the conventional weights.

Because the copy runs one register a clock, a host that writes several look delays while a commit is pending must not write any ``LOOK_DELAY`` register in the 36 clocks after the start of an even frame. Otherwise a solve can see new values for some elements and old ones for the others, which no direction gives.

``REINIT`` acts as a commit and then repeats the initialization in that even frame's solve slot, in place of a solve. ``SOLVE_COUNT`` and ``SOLVED`` return to 0 at the commit edge. The look-delay copy comes first, then the factors return to ``sqrt(delta) I`` (the look-delay words are kept), the pilot stores get the conventional weights for the new look directions, the solve count returns to 0 and ``SOLVED`` falls. The snapshots are kept. The beams change over to the new conventional weights at frame ``F + 3`` without a gap, and the next solve starts at frame ``F + 2``.

Weight hold (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the top has the register ``HOLD`` at 0x0008, with ``WEIGHTS`` in bit 0 and bits 31 to 1 reading 0. It lets the host keep every beam's weights through a calibration, or through an interferer's short absence, and take up tracking again afterwards from the factors that it had before. Like the other RW registers it has a shadow copy, which a write sets and a read returns, and an active copy, which the shadow's value enters at the start of a solve slot that takes a ``COMMIT`` or a ``REINIT``, with shadow writes made before that start included.

While the active ``WEIGHTS`` is 1:

- the update of a solve writes no factor entry back, so that every pilot's factor stays as it was when the hold took effect;
- the solve writes none of its pilot's gain or delay words to the partitions, so that every pilot store, and with it every beam's weights, stays as it was;
- solve slots still start at every even frame that finds the solver idle, so that a later ``COMMIT`` can clear the hold, and every solve still runs, on the held factor and the snapshot of its frame. ``SOLVE_COUNT`` counts it, ``SOLVE_CLOCKS`` gives its clocks, ``SOLVED`` rises at the end of solve 15, and the slot ends with ``pilot_done`` as every slot does;
- the pilot period writes that a committed change of ``CARRIER_BIN`` brings are made, since they come only in the solve after the change. The stored delays were unwrapped with the old periods and no solve rewrites them under the hold, so the beams are not specified after such a commit until a ``REINIT``. A host that changes the carrier under a hold commits it with ``REINIT``;
- ``REINIT`` acts as it does without the hold: its slot clears the factors to ``sqrt(delta) I``, writes the conventional weights and the periods of the active carrier into every pilot store and restarts the solve count. The solves after it are held again while the active ``WEIGHTS`` stays 1, so the beams keep the conventional weights.

What is seen at the ports, for a commit that starts solve slot ``F`` (an even frame):

.. list-table::
   :header-rows: 1

   * - event
     - seen at the ports
   * - a write of ``HOLD`` at any clock of a slot, in the update, the solve or the pilot writes, or between slots
     - only the shadow changes: a read returns the new value, and the slot under way goes on with the active copy that it started with. The clock of the write within the slot does not matter.
   * - hold set (a commit takes ``WEIGHTS`` = 1 at the start of slot ``F``)
     - the solves of slots ``F - 4`` and ``F - 2`` made their writes before slot ``F`` started, and their weights reach the beams at frames ``F - 1`` and ``F + 1``. From frame ``F + 1`` on every beam keeps those weights, bin for bin, for as long as the hold is active.
   * - hold cleared (a commit takes ``WEIGHTS`` = 0 at the start of slot ``G``)
     - the update of slot ``G`` writes its pilot's factor, updated from the held factor with the snapshot of frame ``G - 1``, and its solve writes that pilot's words, which reach the beams at frame ``G + 3``. The other pilots follow one a solve, as in normal tracking. The weights are those of a factor that no update changed while the hold was active.
   * - hold set and cleared by two commits
     - every slot from the first commit's up to the slot before the second commit's is held, however short the hold
   * - ``REINIT`` with the hold set, or set with it
     - the beams change over to the conventional weights at frame ``F + 3``, as without the hold, and keep them while the hold stays active
   * - commit of a new ``CARRIER_BIN`` with ``REINIT`` under the hold
     - as ``REINIT``: the initialization writes the new periods, and the conventional weights reach the beams at ``F + 3``
   * - commit of a new ``CARRIER_BIN`` without ``REINIT`` under the hold
     - the solve of slot ``F`` writes the 16 new periods and no gain or delay; the partitions take the new carrier at the frame after, and the beams are not specified from then on until a ``REINIT``'s weights arrive
   * - core reset
     - clears both copies of ``HOLD``. The initialization after the reset runs as always, and a read of ``HOLD`` in the first clock after the core leaves reset returns 0.
   * - read of ``HOLD``
     - returns the shadow copy in ``[0]`` and 0 in ``[31:1]``, as any RW register's read does
   * - ``STATUS`` bit 6, ``CARRIER_FAULT``
     - set at the commit edge of slot ``F`` in the row "commit of a new ``CARRIER_BIN`` without ``REINIT`` under the hold", where the commit takes ``WEIGHTS`` = 1; left as it was in every other row (see "Carrier fault flag")

Carrier fault flag
~~~~~~~~~~~~~~~~~~

Bit 6 of ``STATUS`` is ``CARRIER_FAULT``. It tells the host that a commit left the beams unspecified under the weight hold, which is the one case in the table above whose beams stay unspecified until a ``REINIT``'s weights arrive. The flag changes nothing else. The commit, the pilot period writes, the hold and ``REINIT`` act as they would without it, and every beam word is the same. Release 1.4 first made the flag as a metal-only ECO of release 1.3's routed top.

The solve slot of an even frame ``F`` starts at the commit edge, the third ``clk_core`` edge after the edge at which the start-of-frame beat of frame ``F`` is taken (beat at edge ``t``, commit edge ``t + 3``). ``CARRIER_FAULT`` is set at the commit edge of a slot that starts with ``COMMIT`` pending and ``REINIT`` not pending, in which the ``CARRIER_BIN`` that the commit takes (its shadow copy) differs from the active one, and the ``WEIGHTS`` that the commit takes (the shadow copy of ``HOLD``) is 1. The comparison is the one that decides whether that slot's solve writes the 16 new pilot periods, made at the same edge, and the shadow values are those that the slot takes, so writes whose beats come no later than one clock after the start-of-frame beat count and later ones do not.

It stays clear after:

- a commit of a new ``CARRIER_BIN`` without the hold (the shadow ``WEIGHTS`` that the commit takes is 0), even while the active ``WEIGHTS`` is 1, since such a commit clears the hold. The beams are specified again from the frame at which that solve's weights arrive;
- a commit with ``REINIT`` pending, whether or not the carrier or the hold changes;
- a commit that takes an unchanged ``CARRIER_BIN``;
- a slot without a commit.

It is sticky like bits 1 to 5. It is cleared by a core reset and by a write of 1 to bit 6 of ``STATUS``, which takes effect in the clock after its beat. A clearing write that takes effect at the commit edge that sets the bit (its beat is taken at ``t + 2``) leaves it set. A read whose beat is taken at the commit edge or later returns it set, until a clearing write takes effect. A read of ``STATUS`` in the first clock after the core leaves reset returns it 0.

The flag does not say that the beams are wrong, only that the interface no longer specifies them. The host answers it with a ``COMMIT`` and ``REINIT``, then clears the bit.

Reads
~~~~~

One read may be outstanding, from the clock its beat is taken until its response is written into the FIFO. A read that arrives while one is outstanding is dropped and sets ``READ_DROPPED``. A read whose beat is taken at the edge that writes the previous response into the FIFO is not dropped. A host therefore waits for each response, or spaces its reads by more than 128 clocks. A response written into the FIFO and not yet accepted when a link reset starts is lost, and its read counts as answered. A response not yet written is written once the write side is out of reset, and its read stays outstanding until then.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - function
   * - 0
     - ``SOLVED``
     - all sixteen pilots have been solved since the last reset or reinitialization (not sticky, not cleared by writes)
   * - 1
     - ``FRAME_FAULT``
     - sticky: a short or long frame
   * - 2
     - ``PILOT_FAULT``
     - sticky: a pilot flag out of place
   * - 3
     - ``SPACING_FAULT``
     - sticky: a bin beat dropped for spacing
   * - 4
     - ``READ_DROPPED``
     - sticky: a read dropped
   * - 5
     - ``OUTPUT_OVERFLOW``
     - sticky: beam words dropped at a full FIFO
   * - 6
     - ``CARRIER_FAULT``
     - sticky: a solve slot started with ``COMMIT`` pending and no ``REINIT`` pending, the ``CARRIER_BIN`` that it took differed from the active one, and the ``WEIGHTS`` that it took was 1 (see "Carrier fault flag"). It reads 0 in releases 1.0 to 1.3.
   * - 11:8
     - ``ALIGN_FAULT``
     - partition ``b``'s alignment fault (bit ``8 + b``), read-only until the next core reset
   * - 15:12
     - ``FIT_OVERRUN``
     - partition ``b``'s fit overrun (bit ``12 + b``), read-only until the next core reset

Writing 1 to a sticky bit clears it. A fault and a clearing write in the same clock leave the bit set. Bit 7 and bits 31 to 16 read 0. ``OUTPUT_OVERFLOW`` is detected on the write side and is visible in ``STATUS`` within 8 clocks.

Number formats between units
----------------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample
     - signed 10 bits, I and Q
   * - pilot gain
     - unsigned, ``[15:0]`` with LSB ``2^-15`` (0 to just under 2). A larger gain is written as 0xFFFF, and the beam then no longer meets ``w^H a = 1``. For a gain below 0x400, ``[23:16]`` and ``[31:24]`` hold the weight's I and Q, signed 8 bits of LSB ``2^-12 / K`` with ``K = 39797 / 2^16``, and otherwise 0.
   * - delay
     - signed 32 bits, LSB ``2^-32`` (the delay times the bin spacing times ``2^32``)
   * - pilot period
     - unsigned 32 bits in the delay LSB, ``round(2^32 / f_p)`` for pilot frequency ``f_p = CARRIER_BIN + 16p``
   * - phase
     - unsigned 16 bits of a turn, the bits of ``f * tau`` below one turn

A weight is ``w = g exp(-j 2 pi f tau)`` for gain ``g`` and delay ``tau`` at bin frequency ``f``, except on a segment whose pilots all have a gain below 0x400, where the partition fits I and Q (:doc:`beam`).

Partition ports (``nsb_beam``)
------------------------------

Every port is on ``clk_core``, and every output is driven by a register. ``rst_core_n`` is the top's synchronized core reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock and reset
   * - ``bin_valid``, ``bin_sof``, ``bin_pilot``
     - in
     - 1
     - bin strobe, start of frame, pilot position
   * - ``bin_data``
     - in
     - 160
     - the eight samples, packed as on ``s_axis_tdata``
   * - ``pilot_wr_valid``, ``pilot_wr_addr``, ``pilot_wr_data``
     - in
     - 1, 9, 32
     - a write from the solver
   * - ``pilot_done``
     - in
     - 1
     - one-clock pulse after the last write of a solve or an initialization
   * - ``carrier_bin``
     - in
     - 17
     - active ``CARRIER_BIN``
   * - ``beam_valid``, ``beam_sof``, ``beam_data``
     - out
     - 1, 1, 32
     - one beamformed bin, Q in ``[31:16]`` and I in ``[15:0]``
   * - ``beam_status``
     - out
     - 4
     - bit 0 alignment fault (sticky), bit 1 fit overrun (sticky), bit 2 weight underrun (sticky), bit 3 a complete bank is in use
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight chains, ``scan_out`` low until stitched

``bin_valid`` pulses at most every two clocks, and ``bin_pilot`` is set by position (bins 0, 16, ..., 240). ``beam_valid`` follows ``bin_valid`` by exactly 8 clocks for every bin that is output.

Pilot writes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``pilot_wr_addr``
     - content
   * - ``{p[3:0], e[2:0], 0}`` (0 to 255)
     - gain of pilot ``p``, element ``e``
   * - ``{p[3:0], e[2:0], 1}``
     - delay of pilot ``p``, element ``e``, on the branch nearest the look delay
   * - 256 + ``p``
     - period of pilot ``p``

A solve writes the 16 words of its pilot, preceded by the 16 periods when its commit changed ``CARRIER_BIN``; a solve under the weight hold of release 1.2 writes only those periods, if any, and still ends with ``pilot_done``. An initialization writes all 256 words and the 16 periods. Every group of writes comes at the end of its slot and is followed by ``pilot_done``, so writes never arrive while a fit runs.

Fit and banks
~~~~~~~~~~~~~

After each ``pilot_done`` the partition unwraps the delays of pilots 1 to 15 of every element, each onto the branch within half a period of its lower neighbour, fits the quadratics and rewrites its inactive bank. The fit ends between 256 and 400 clocks after ``pilot_done``, which leaves more than 100 clocks to the specification's bound of 512, and the weight generator runs at most 64 clocks ahead of the data. The unwrap moves a delay by one period at most, so a step of more than one and a half periods between neighbouring pilots stays partly wrapped. A bank becomes active at the first wrap of the weight generator from bin 255 to bin 0 after its fit has ended. With a bin every two clocks, that wrap comes 38 clocks before the ``bin_valid`` of the frame's bin 0. A ``pilot_done`` that arrives while a fit runs restarts the fit and sets the fit overrun bit, and no incomplete bank is ever used.

Segment 15 (bins 240 to 255) is the line through pilots 14 and 15, carried on past pilot 15.

Alignment
~~~~~~~~~

The weight generator runs ahead of the data and holds the weights of the next bins. A bin with ``bin_sof`` must meet the generator's bin 0, and a bin without it must meet any other bin. Otherwise the partition sets its alignment fault, restarts the generator at bin 0 and outputs nothing until the next bin that has ``bin_sof``. The restart refills the weights, and a bin with ``bin_sof`` that arrives fewer than 29 clocks after the bin that faulted is ignored, so the output then resumes at the start of frame after it. The same holds after a weight underrun. After a reset the partition outputs nothing until a bank is active and a start of frame has met bin 0. Until a bank is in use every bin is ignored without a fault. The carrier frequency is taken from ``carrier_bin`` at each wrap.
