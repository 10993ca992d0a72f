Verification
============

The design is checked against a bit-accurate reference model in Python (``model/``). The model takes the same cycle-by-cycle input stream as the RTL and gives every beam beat and every read response that the RTL must send. The top-level testbench (``tb/``) drives ``nsb_top`` from stimulus files, compares every output beat with the model's, and checks the port behaviour of doc/interface.rst that the model does not give, such as handshakes, resets and the output rate. The partition is tested where it stands, by this bench.

Case files
----------

Each testbench run reads one folder ``tests/cases/NAME/``. The stimulus is written by the case generator, and the expected files by the model (``make cases``). All files are text for ``$readmemh``, one value a line, and begin with a comment line that names their generator.

.. list-table::
   :header-rows: 1

   * - file
     - width
     - content of a line
   * - ``stim.hex``
     - 168 bits
     - one ``clk_core`` cycle from cycle 0: bit 164 ``rst_core_n``, bit 163 ``s_axis_tvalid``, bits 162:160 ``s_axis_tuser``, bits 159:0 ``s_axis_tdata``
   * - ``beams.hex``
     - 156 bits
     - one expected beam beat in order: bits 155:140 frame number, 139:132 bin, 131 ``tlast``, 130:128 ``tuser`` (bit 128 start of frame), 127:0 ``tdata``
   * - ``reads.hex``
     - 48 bits
     - one expected read response in order: bits 47:32 address, 31:0 value
   * - ``null.hex``
     - 104 bits
     - null runs only, one measured bin: bits 103:88 frame, 87:80 bin, 79:64 interferer amplitude in input LSBs times 16, then for beam ``b`` the exact depth in dB times 256 in bits ``16b+15:16b``
   * - ``case.txt``
     - text
     - ``key value`` lines: ``cycles`` (length of ``stim.hex``), ``beams`` and ``reads`` (line counts), and any run setting the bench needs

The model is not told of link resets or of ``m_axis_tready``. Where the specification lets beam words go (a link reset, an overflow), the bench matches each received frame against the expected frames in order, starting at its bin 0, and may skip whole expected frames only there.
