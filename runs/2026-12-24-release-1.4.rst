Release 1.4: CARRIER_FAULT as a metal-only ECO from release 1.3's spares
========================================================================

Release 1.4 is commit **792651e**. It adds ``STATUS`` bit 6 ``CARRIER_FAULT`` (:doc:`../doc/interface`, "Carrier fault flag (release 1.4)") to release 1.3's routed top by a metal-only ECO: 15 of the top's spare cells are connected by new wiring on Metal1 to Metal5, and no cell is added, removed, moved or resized. The level is ``nsb_top_eco2`` and is the hand-off top. The partition is release 1.3's. The procedure is in :doc:`../doc/eco`, "Metal-only ECO".

How it was built
----------------

1. A clean clone of c4d72d9, with ``build`` a link to an empty folder and the locked limits beside it, ran ``make signoff`` with sign-off 1.6d, ``SIGNOFF_FLAGS=--record`` and 8 jobs a level. It built both levels of release 1.3 from the grade to routed GDS and views, applied the patches to a copy, synthesized the patched RTL, ran the metal-only stage on the routed top and wrote its views, ran the whole sign-off of ``nsb_beam``, ``nsb_top`` and ``nsb_top_eco2`` in that order, and then ``make checks layout-checks hold-mutants spare-check spare-check-faults eco-checks eco-model eco-mutants``. The partition's and the top's runs passed. The ECO level's run stopped on missing files: ``make signoff`` builds ``make eco``, which at c4d72d9 did not include the patched copy and its synthesis, the design and synthesis netlist that the level's sign-off reads. The run of the remaining make targets was stopped.
2. b4d3b96 adds both to ``make eco``. The clone was moved to it, and ``make -n route views`` had nothing to do. ``make eco`` built the patched copy and its synthesis and left the ECO's layout as it was (its GDS kept SHA-1 e1288547). The ECO level's whole sign-off ran with ``--record``, and beside it ``make checks layout-checks hold-mutants spare-check spare-check-faults eco-model eco-mutants``, which ended with exit 0, and then ``make eco-checks``.
3. 792651e adds the ECO level's recorded figures to ``runs/signoff.csv``; the rows of both release 1.3 levels came out unchanged. Each level ran with ``--release`` and an ``--out`` folder of its own at that commit, and ``make handoff handoff-check``, ``make eco-paths eco-pictures spare-pictures route-pictures`` and ``make equiv`` ran on the same build. ``make handoff`` gathered 43 files and their checksums, the ECO's top with its spare list and list of spares taken among them, and ``make handoff-check`` found every slack line equal for both levels in both modes (59,994 lines for the partition, 112,818 and 102,879 for the top).

Release 1.3's levels came out of the clone as release 1.3's: both final netlists have the SHA-1 of release 1.3's record (c330ebc9 and efaa9b62), and the start of the ECO is that top. The ECO's GDS, netlist and spare lists equal those of the working build that the stage was last run in.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - run with ``--release`` (792651e)
   * - ``nsb_beam``
     - ``SIGNOFF PASS``, 28 passed (c4d72d9)
     - ``SIGNOFF PASS``, 29 passed
   * - ``nsb_top``
     - ``SIGNOFF PASS``, 30 passed (c4d72d9)
     - ``SIGNOFF PASS``, 31 passed
   * - ``nsb_top_eco2``
     - ``SIGNOFF PASS``, 31 passed (b4d3b96)
     - ``SIGNOFF PASS``, 32 passed

``signoff/pending`` is empty. The ECO level's run, in excerpt:

.. code-block:: text

   PASS  frozen       6 of 6 items passed      base_layers, pins, pin_order, outline kept; TopMetal2 and TopVia2 held
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed    carrier_fault among the twelve runs
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed    setup +0.155 ns (scan_in[27] to u_beam3), hold +0.064 ns
   PASS  mutants      2 of 2 items passed      28 of 30, 18 of 20 in control logic
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        9 of 9 items passed      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 39 (at most 47)
   SIGNOFF PASS nsb_top_eco2: 31 passed; not applicable: rebuilt, faults, record

Sign-off's ``equiv`` check paired the spare flop that holds the flag with the RTL's ``u_config.carrier_fault`` by function, since the flop keeps its spare's name. On the working build, a trial of an earlier layout of the ECO failed ``electrical`` on 9 pins over the 0.8 ns slew limit (1.288 ns at the join gate's input, after 700 um of wire driven by a drive-1 inverter) and a buffer at fanout 9, where a tap copy already at the limit of 8 had taken a load. The stage then gained its tap weight, fanout rule and buffers, and the next trial passed ``electrical``.

The change as built
-------------------

The patch (``eco/patch.sv``) synthesized to 11 gates with the spare groups' cell types. Three of its nets were longer than 150 um, so three spare buffers drive them, and the flop is a spare scan flop on the ungated ``clk_core`` tree. Two spares that the first try took, ``spare_grid_23_inv_1_0`` and ``spare_grid_24_inv_1_0``, had pins that the held wires shut in, and the second try left them out.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - group
     - role
   * - ``spare_grid_21_sdfrbpq_1_0``
     - ``sg13g2_sdfrbpq_1``
     - ``grid_21``
     - the flag's register: D from the patch through a buffer, RESET_B on ``net8964``, the reset of ``u_config.sticky[2]``; clock, SE, SI and Q kept
   * - ``spare_grid_20_inv_1_0``, ``spare_grid_20_nor2_1_1``, ``spare_grid_20_nand2_1_0``
     - inverter, NOR2, NAND2
     - ``grid_20``
     - slot start with ``COMMIT`` and not ``REINIT``
   * - ``spare_grid_20_nand2_1_3``
     - NAND2
     - ``grid_20``
     - hold shadow with the input of ``carrier_changed``
   * - ``spare_grid_20_o21ai_1_0``, ``spare_grid_20_buf_4_1``
     - O21AI, buffer
     - ``grid_20``
     - the flag's next state, and its buffer to the flop's D
   * - ``spare_grid_21_inv_1_2``, ``spare_grid_21_o21ai_1_0``, ``spare_grid_21_buf_4_0``
     - inverter, O21AI, buffer
     - ``grid_21``
     - the flag kept unless a ``STATUS`` write clears bit 6, and its buffer
   * - ``spare_grid_21_nand2_1_1``, ``spare_grid_21_inv_1_1``, ``spare_grid_21_buf_4_1``
     - NAND2, inverter, buffer
     - ``grid_21``
     - the flag at the ``STATUS`` address, and its buffer towards the response register
   * - ``spare_grid_24_a21oi_1_0``, ``spare_grid_24_inv_1_3``
     - A21OI, inverter
     - ``grid_24``
     - the join of the flag into bit 6 of the read response, with the read enable, and the response register's new input

The taps were the slot start's buffered copy ``net9439``, the registers' own outputs of ``commit_request``, ``reinit_request`` and ``hold_shadow``, the input of ``carrier_changed`` (``_013226_``), a buffered copy of input bit 22 (``net2828``), the ``STATUS`` write decode in its complement (``_013722_``), the read enable (``_013196_``), the ``STATUS`` address decode (``net6758``) and the old input of the response register's bit 6 (``_021846_``). ``spares_used.txt`` in the hand-off lists every spare with the net on each pin.

The read response's join gate was timed at its six nearest candidates before one was taken, on release 1.3's parasitics with the placement's estimate for the changed nets, at the slow corner with aging:

.. code-block:: text

   read_join_candidate spare_grid_24_a21oi_1_0 58.6 um setup +0.280 hold +0.341 taken
   read_join_candidate spare_grid_24_a21oi_1_1 62.3 um setup +0.279 hold +0.341
   read_join_candidate spare_grid_25_a21oi_1_0 122.9 um setup -0.071 hold +0.439
   read_join_candidate spare_grid_25_a21oi_1_1 127.6 um setup -0.053 hold +0.435
   read_join_candidate spare_u_config_32_a21oi_1_1 129.3 um setup -0.100 hold +0.420
   read_join_candidate spare_u_config_32_a21oi_1_0 130.7 um setup -0.105 hold +0.421

The estimate was 0.11 ns better than the routed layout's +0.167 ns on the same path, since held wires make the new nets detour.

39 nets were routed again: the 14 that the patch and its buffers drive, the 12 that it joins (10 taps, the flop's output and the reset net) and 13 tie nets of the spares taken. No tie was emptied. Every other net kept its wiring, byte for byte in the DEF, as the splice check found (``unlisted_nets_changed 0``). Sign-off's ``frozen`` check counted 39 nets rerouted against the bound of 47 that :doc:`../doc/eco` derives, and no cell added, removed, resized or moved. The new wiring is 601 um on Metal2, 1,862 um on Metal3, 633 um on Metal4 and 1,751 um on Metal5, with 169, 179, 74 and 71 vias on Via1 to Via4. The changed nets had Metal1 to Metal5 and Via1 to Via4 in the start and have them again, so those nine masks changed. Cont, Activ, GatPoly and the other base layers, TopMetal1, TopVia1, TopMetal2 and TopVia2 did not change: sign-off's ``frozen`` check kept ``base_layers`` with TopMetal2 and TopVia2 held, the splice check found every unlisted net's wiring unchanged, and a comparison of the changed nets in the start's and the ECO's DEF found TopMetal1 and TopVia1 on none of them before or after. The first choice of flop had a TopMetal1 piece on its chain net, which rerouting would have moved, so the stage takes a flop whose chain net keeps off TopMetal1.

Before and after
----------------

Release 1.3's top is its whole run in this build (``nsb_top``, equal to release 1.3's record but for the IR drop, which the bumps written again from release 1.3's die give as 0.282% in place of 0.284%). The ECO's figures come from its whole run, ``make eco-checks`` and the ECO's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 top (``nsb_top``)
     - release 1.4 top (``nsb_top_eco2``)
   * - setup and hold slack (slow, fast)
     - +0.135, +0.064 ns
     - +0.155, +0.064 ns
   * - flat skew and insertion, ``clk_core`` (26,805 registers)
     - 0.413, 2.837 ns
     - 0.412, 2.837 ns
   * - flat setup and hold, ``clk_core``
     - +0.303, +0.061 ns
     - +0.303, +0.061 ns
   * - clock transition, typical at register pins, and flat at the slow corner
     - 122 ps, 0.334 ns
     - 122 ps, 0.334 ns
   * - IR drop from the bumps, and both levels added
     - 0.282%, 0.401%
     - 0.282%, 0.401%
   * - power, typical corner
     - 267.73 mW
     - 267.74 mW
   * - wire
     - 5,135.2 mm
     - 5,136.7 mm
   * - placed cells, spares
     - 70,714, 1,794 spares (22,290 um2)
     - 70,714, 1,779 spares left (22,105 um2)
   * - cells of the synthesis netlist
     - 54,938
     - 54,824 (the patched RTL's)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The worst setup path of both is the same scan input port into ``u_beam3``, whose budget follows the mean clock arrival of the registers: it moved from +0.135 to +0.155 ns. The new read path is next, at +0.168 ns from input bit 2 through the address decode and the join gate to ``u_config.response_value[6]``, and then the core reset into ``u_beam2`` at +0.183 ns. On the working build, the first placement of the patch (a greedy one, before the wire length was minimized) had strung the set path across 1.5 mm and missed setup by 0.50 ns, and sign-off's trial of a later one found 9 pins over the slew limit and a buffer at fanout 9; the stage's tap weight, fanout rule and buffers came from those two runs.

Paths through the spares taken
------------------------------

``make eco-paths`` reports the worst path through any spare taken, on the ECO's own extraction of each corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.167 ns, ``u_ingress.in_data[2]`` to ``u_config.response_value[6]/D``
     - +0.842 ns, the flop's output to the next flop's scan input (``spare_grid_09_sdfrbpq_1_1``)
   * - func, typical
     - +2.644 ns, the same path
     - +0.483 ns, the same path
   * - func, fast
     - +4.039 ns, the same path
     - +0.280 ns, the same path
   * - shift, slow, typical, fast
     - +33.502, +35.978, +37.373 ns, the same path
     - +0.842, +0.483, +0.280 ns, the same path

The flag's own register is met at every corner by a wider margin than these; its set path was estimated at +0.864 ns of setup and +0.282 ns of hold by the stage, on placement estimates.

Spares left
-----------

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.3
     - release 1.4
   * - ``inv_1``
     - 156
     - 152
   * - ``nand2_1``
     - 156
     - 153
   * - ``nor2_1``
     - 156
     - 155
   * - ``a21oi_1``
     - 78
     - 77
   * - ``o21ai_1``
     - 78
     - 76
   * - ``buf_4``
     - 78
     - 75
   * - ``sdfrbpq_1``
     - 78
     - 77
   * - ``buf_2``, ``a22oi_1``, ``mux2_1``, ``xor2_1``, ``dlygate4sd3_1``, ``antennanp``
     - 156, 78, 78, 78, 78, 78
     - unchanged
   * - ``slgcp_1``, ``dllrq_1``, ``tiehi``, ``tielo``
     - 39, 39, 39, 351
     - unchanged
   * - all
     - 1,794 cells, 22,290 um2
     - 1,779 cells, 22,105 um2

.. figure:: ../doc/images/nsb_top_eco2_spares.png

   Release 1.4's top with its spare groups and the 15 spares taken marked, drawn by ``make eco-pictures`` (``doc/images/nsb_top_eco2_spares.png``). The routed layout is ``doc/images/nsb_top_eco2.png``.

Checks
------

``make eco-checks`` on the release build, in excerpt:

.. code-block:: text

   nsb_top_eco2: SCAN PASS 41 chains (exit 0)
   nsb_top_eco2 rtl: RESET-X PASS (exit 0, 4 of 4 partitions checked clean)
   nsb_top_eco2 synth: RESET-X PASS (exit 0, 4 of 4 partitions checked clean)
   nsb_top_eco2 final: RESET-X PASS (exit 0, 4 of 4 partitions checked clean)
   flat_timing: func slow_1p08V_125C clk_core setup wns 0.303 tns 0.000 pass
   flat_timing: func fast_1p32V_m40C clk_core hold wns 0.061 tns 0.000 pass
   clock_tree: clk_core registers 26805 insertion 2.837 limit 5.1 skew 0.412 limit 0.7 pass
   clock_slew: clk_core nets 4831 pins 36540 worst 0.334 at u_beam2/sram_clock13814/A limit 0.4 over 0 pass
   ir_drop: levels added 0.401% against 2.5% pass
   nsb_top_eco2 final: BENCH PASS (exit 0), null_shortfall_db -9.76 against 3.0: NULL PASS
   8 passed, 0 failed

The floorplan and scan check passed on the ECO's final database. ``make spare-check`` held the ECO's patched and final databases to both lists (1,779 spares left and 15 taken, 0 faults), with the 14 databases of release 1.3's levels. ``make spare-check-faults`` found the four faults planted in a copy of the partition's final database and, in a copy of the ECO's, those four and a taken spare's pin moved off its net. In the same make run the release 1.3 checks passed as in release 1.3 (8 and 41 chains flushed, the reset check and the null run on both netlists, 7 of 7 layout checks) and the hold's mutants passed as listed. ``make eco-model`` passed 55 model tests, and ``make eco-mutants`` caught 13 of 13 mutants of the flag. ``make equiv`` proved each level's last netlist equal to its RTL (exit 0 in 58 s for the partition, 106 s for release 1.3's top and 94 s for the ECO's routed netlist against the patched RTL, where the equivalence checker paired the spare flop with ``u_config.carrier_fault`` by function).

The stricter antenna deck of the sign-off command's notes ran on the ECO's GDS (SHA-1 e1288547) as on release 1.3's (:doc:`2026-12-24-release-1.3-measurements`): no violation in any of its 31 rules, in 1,998 s with two threads.

Not run
-------

- ATPG, as in every release: the chain flush shows only that the chains shift.
- The stricter antenna deck's largest ratio on the ECO's GDS was not read, since its run at the real limits lists no violation and the run at half limits was made on release 1.3's GDS only.
- The kit's extra DRC rules at the top, as in every release (``[decks] extra_rules = false``).
- The beam unit testbench, which is in no CI step, and whose ``run.sh`` exits 1 on release 1.3 although its bench reports a pass.
- CI on the release commit itself. CI ran in clean clones with an empty HOME on 078a939 (20 passed, 0 failed, 1,748 s beside the release build) and on 9393445, the release commit with two notes of the tools added (20 passed, 0 failed, 1,821 s, partly beside the release runs).
