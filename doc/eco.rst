ECO procedures
==============

Release 1.5 and the metal-only stage
------------------------------------

The metal-only stage was last run on release 1.4.1 (commit 2d2027d), where it made ``STATUS`` bit 6 ``CARRIER_FAULT`` from the spares of release 1.3's routed top. Release 1.5 has the flag in its RTL, model and testbench and lays both levels out again, so the level ``nsb_top_eco2``, the patches that built release 1.4 and their make targets (``make eco``, ``make eco-checks``, ``make eco-mutants`` and the rest) have left the main line. The flag's mutants run on the main line with ``make flag-mutants``. Release 1.4.1 still builds from its own commit, 2d2027d, and the section "Metal-only ECO" below describes the stage as that commit runs it.

The stage's scripts stay in the flow for the next metal fix: ``flow/eco_metal.py``, ``flow/eco_metal.tcl``, ``flow/eco_route.tcl``, ``flow/eco_splice.py``, ``flow/eco_final.tcl`` and ``flow/eco_paths.tcl``, with ``flow/eco_check.tcl`` for the spare lists and ``scripts/layout_checks/clock_rule.tcl``, which the main levels' layout checks also run. Besides the change of the RTL, written in a copy of the sources as release 1.4 did, a fix needs three inputs.

.. list-table::
   :header-rows: 1

   * - input
     - what it holds
     - release 1.4's, at 2d2027d
   * - patch module
     - the new logic written over nets that the start's routed netlist already has, with one port for each net that it reads or drives
     - ``eco/patch.sv``
   * - taps list
     - for each port of the patch, the kind of tap and how the stage finds its net (see "Patch" below)
     - ``eco/taps.txt``
   * - level configuration
     - the level's sign-off configuration and limits, with the top's limits, the changed sources and testbench, the new synthesis netlist, a ``[frozen]`` table on the start that keeps the base layers, and goals that bound the cells changed and the nets rerouted (see "Bounds" below)
     - ``signoff/nsb_top_eco2.toml``, ``signoff/nsb_top_eco2.limits.toml``, ``eco/design.json``

The scripts run in this order. ``flow/eco_metal.py taps`` finds the taps on the start's netlist and writes the patch's wrapper, ``flow/eco_metal.py barred`` lists the cells that no spare group holds, ``$(call synthesize_cells,...)`` of ``tools/tools.mk`` synthesizes the patch and its wrapper without them, and ``flow/eco_metal.py cells`` turns the netlist into the stage's gate list. ``flow/eco_metal.tcl`` maps the gates and the flop onto the start's spares, ``flow/eco_route.tcl`` routes the changed nets with every other net held, and ``flow/eco_splice.py`` copies their wiring into the patched DEF. ``flow/eco_final.tcl`` reads the result back, and extraction, final timing, the GDS and the views follow as at the main levels. The new level is then held to its spare lists (``scripts/spares/check.tcl`` on its patched and final databases), to the clock rule with its rerouted nets named (``REROUTED_NETS``), to equivalence through ``equiv_rules`` with the top module and the changed sources, and to its own sign-off run. Release 1.4.1's make include of the ECO (``eco/eco.mk`` and ``eco/checks.mk`` at 2d2027d) holds these steps as make rules, with the tries that leave out a shut-in spare, and can be taken as the pattern for the next fix.

Two procedures change the function of a routed top without laying it out again. A metal-only ECO connects spare cells that the layout already holds (``flow/spares.tcl``, :doc:`plan`) and changes only the metal and via masks. A functional ECO adds new cells and is used where the spares cannot give the change. Release 1.4 made ``STATUS`` bit 6 ``CARRIER_FAULT`` by the first, and release 1.2 made the weight hold by the second.

Metal-only ECO
--------------

The level ``nsb_top_eco2`` is release 1.3's routed top with ``CARRIER_FAULT`` (:doc:`interface`, "Carrier fault flag") made from its spares. At 2d2027d ``eco/eco.mk`` holds its rules. ``make eco`` builds it with its views, ``make eco-route`` builds it up to the timed database, and ``make signoff`` signs it off after both levels of release 1.3. Release 1.3's sources and scripts stay as they are, so make still rebuilds the start byte for byte. The RTL, model and testbench changes are patches in ``eco/`` that make applies to a copy in ``build/eco/src``.

Patch
~~~~~

The change is written twice. ``eco/rtl.patch`` changes ``nsb_config.sv``, which the testbench, synthesis and sign-off's ``rtl`` and ``equiv`` checks read. ``eco/patch.sv`` is the same logic written over nets that the start's routed netlist already has, and ``eco/taps.txt`` says how the stage finds each of them.

.. list-table::
   :header-rows: 1

   * - kind
     - net taken
     - ports
   * - ``function``
     - a net whose value, over every assignment of the registers named, is the expression or its complement, with every copy of it behind buffers
     - slot start, ``COMMIT`` and ``REINIT`` requests, the hold's shadow, data bit 6 of a write, the ``STATUS`` write and address decodes, the read enable
   * - ``d``
     - the net on the D pin of the named register
     - the input of ``carrier_changed``, which at a slot start with ``COMMIT`` pending is the carrier comparison; the old input of bit 6 of the read response register
   * - ``register``, ``register_reset``, ``register_d``
     - the spare flop's Q, the reset net of the nearest ``u_config`` sticky register, the spare flop's D
     - the flag
   * - ``d_moved``
     - the named register's D pin, taken off its net
     - the new input of bit 6 of the read response register

``flow/eco_metal.py`` finds the taps on the start's netlist. A function is evaluated over every assignment of its registers (at most 24) on the nets that those registers reach through logic alone. The patch is then synthesized with every cell barred that no spare group holds. For release 1.4 this gave 11 gates: four inverters, three NAND2, one NOR2, two O21AI and one A21OI.

Mapping
~~~~~~~

``flow/eco_metal.tcl`` reads the start and holds its spares to the start's list first. The flop is a free spare flop whose clock comes from ``clk_core`` through buffers and inverters alone, so it sits on the ungated tree. Its D takes the patch and its RESET_B the reset net of the nearest sticky register, and its clock, scan enable, scan input and Q stay, so the chains and the tree keep their order.

Each gate first takes the free spare of its cell nearest the middle of what it joins. Then each gate and the flop in turn take the spare that gives the least wire, until a round moves nothing. A branch added to a tap counts three times, so that gates stand by their taps and the long wires fall on the patch's own nets. A tap's copy at the fanout limit of 8 takes no load, and a copy wired on TopMetal1 is left where another serves. A patch net longer than 150 um is driven through the free spare buffer nearest its driver, because a drive-1 spare on a longer wire broke the 0.8 ns slew limit in the trials.

The gate that joins the flag into the read response lies on a path from the address decode. Its candidates are the six free spares of its cell nearest the response register within 400 um. The whole patch is placed and connected around each candidate and timed at the slow corner with aging, on the start's extracted parasitics for every net that no candidate changes and the placement's estimate for the rest. The nearest candidate with 0.2 ns of setup and no hold miss is taken.

Routing
~~~~~~~

Every net whose pins change loses its wires, and an emptied tie keeps its place with its output open. ``flow/eco_route.tcl`` reads the patched DEF in a session of its own, turns the wiring of every other net into special wires, which the routers take as fixed metal, and routes the listed nets with the flow's layers. A held clock trunk is then fixed metal without its rule, and the router would keep only the layer's 0.21 um from it. So each held trunk wire at the rule's width on Metal4 and Metal5 gets a routing obstruction 0.21 um wider on every side, and the router's spacing from the obstruction makes up the rule's 0.42 um. Tapers into pins get none, since the main route keeps only the layer's spacing at them too. The obstructions exist only in that session. The router reports the held trunks' own vias and tapers, and other held metal, against them (3,609 reports on the layout of release 1.4.1, every one naming a net on the clock rule). Those reports go to ``route/eco_route.drc.keepout.rpt``, and the stage fails on any other violation, after checking that the router's count equals the entries of its report. Antennas are cured by a change of layer alone, since a metal-only fix adds no diode. ``flow/eco_splice.py`` copies the listed nets' wiring into the patched DEF and checks that every other byte is unchanged, that exactly the listed nets changed and that TopMetal2 and TopVia2 equal the start's. A spare whose pins the held wires shut in, or beside which the router left a violation, is left out, and the patch is mapped again, up to six times. ``flow/eco_final.tcl`` reads the result back, restores the spares' FIRM status and dont_touch, which a DEF does not keep, and holds the spares to both lists.

The router's own incremental route, tried on a patch of 15 nets, changed the wiring of 378 other nets, five of them clock nets.

Lists
~~~~~

The stage writes the level's spare list without the spares that it took and the ties that it emptied (``spares.txt``), and the list of the spares taken with their roles and the net on each pin it connected (``spares_used.txt``). In release 1.4.1 ``make spare-check`` held the ECO's patched and final databases to both lists, and ``make spare-check-faults`` planted the four faults of the main levels and one pin of a taken spare moved off its net in a copy of the ECO's final database, and had to find all five.

Bounds
~~~~~~

The level's goals allow no cell added, removed, resized or moved. ``nets_rerouted`` was bounded at 47 from the patch before the first run: the 11 nets that its gates drive, the 12 nets that it joins (10 taps, the flop's Q and the reset net) and at most two tie nets for each of the 12 spares that the gates and the flop take. The three buffers that the first runs showed to be needed add three nets and at most three tie nets, within that bound, since the ties that the spares emptied were far fewer than two each.

Limits of the metal-only procedure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The change is written twice, in the RTL patch and in ``eco/patch.sv``. Only sign-off's ``equiv`` and ``rtl`` checks and ``make equiv`` prove the ECO's layout equal to the patched RTL.
- A tap found by function must depend on 24 registers or fewer. A wider one must be the input of a register (kind ``d``), as the carrier comparison is.
- The read path's estimate was 0.11 ns better than the routed layout (+0.280 against +0.167 ns), because the held wires make the new nets detour. The margin of 0.2 ns allows for that.
- The held nets are special wires in the router's session, so a clock trunk's rule is kept by the obstructions around it, not by the router. In release 1.4.1 ``make eco-clock-rule`` measured the result. Release 1.4, routed before the obstructions, had one trunk piece with a new wire 0.216 um from it (``net6758`` beside ``clknet_0__000367_``). Release 1.4.1 has none.
- A violation that the router reports between a routed net and an obstruction would be a real one and fails the stage, but one between held metal and an obstruction is written to its own report and not counted. Sign-off's DRC on the final GDS, which holds no obstruction, judges the layout.
- New wires add coupling to their neighbours. On an early trial the core reset's path into ``u_beam2`` lost 0.07 ns beside them. On release 1.4 it stands at +0.183 ns, against +0.187 ns at the start's own final timing.
- A spare whose pins the held wires shut in is found only by the router, so a fix can take several tries (two in release 1.4).

Functional ECO
--------------

A functional ECO reads the routed top (the start), the netlist that synthesis makes from the changed RTL, and sign-off's parasitics of the start. It writes a new layout in which every cell of the start that the change does not remove keeps its place and size. Two scripts make up the procedure: ``flow/eco_cones.py`` finds the patch, and ``flow/eco.tcl`` is the layout stage that applies it. Neither has a make target. Both are run by hand as described below.

The procedure was used once, for the weight hold of release 1.2 (:doc:`interface`, "Weight hold (release 1.2)"). Its layout is the ECO level ``nsb_top_eco1``, which stays buildable from its own commit, d499de9. There, ``make eco``, ``make eco-checks`` and ``make signoff`` build and judge that level as :doc:`../runs/2026-12-23-release-1.2` records. The weight hold has since been applied to the sources.

Finding the patch
~~~~~~~~~~~~~~~~~

No tool gives a functional patch, so ``flow/eco_cones.py`` finds it from the new netlist and the routed netlist of the start. The same synthesis script makes the new netlist from the changed RTL. Both netlists are simulated on 16,384 random values of their register outputs, macro outputs and inputs, with the scan inputs at 0. Registers pair by name. A point is a register's next state or reset, a clock gate's enable, a macro input or an output. A point has changed where its values differ, or where it depends on a register that only the new netlist has, because a change behind a wide decode shows in few random values.

The change enters the routed logic at the first nets on the way from the new registers whose values, with those registers cleared, are those of a net of the routed netlist. Such a net must also come from the same registers, macro outputs and inputs, and where those are 24 or fewer, every assignment of them is tried. For the weight hold these were the solver's ``write_request``, which takes ``pack_valid`` in the start, the response register's input and the valid of the pilot writes. Each such net is built from the new netlist's gates and the start's nets, and takes the loads of its routed twin that reach only changed points. The rest of the start's logic is kept. A point that this does not give is copied whole, down to registers, macros, inputs and nets of the start with the same values. The patched netlist is simulated again and must equal the new one at every point. That simulation is no proof. Sign-off's equivalence check compares the ECO's layout with the new netlist, and its RTL check compares the new netlist with the changed RTL.

The router has a netlist update command of its own. It was tried on release 1.1's routed top and changed far more than the function asked for, as the tools' notes describe ("Tools", section "ECO").

Layout stage
~~~~~~~~~~~~

``flow/eco.tcl`` reads the start with sign-off's parasitics and reports its timing, takes out the fill, and opens an incremental global route. It then

- adds the patch's cells and moves the named pins to their new nets,
- removes the gates of the start left dead, with the diodes on their nets,
- places each new cell at the centre of the pins it joins,
- connects each new register to the nearest leaf of its clock that drives fewer than eight pins and places it beside that leaf's sinks, connects a new clock gate to the net above such a leaf, and places a register behind a new clock gate beside the gate,
- makes each new flop a scan flop and splices it into the chain after the nearest flop of its clock, on its own leaf where one is near, with a lockup latch where the chain changes clock branch and only where the latch's leaf has room, and writes the chain list again,
- legalizes the new cells with every start cell locked, and repairs the new cells and the nets they joined, with every other cell and net of the start marked as not to be touched,
- routes the new and changed nets, repairs antennas, puts back the start's fill where no new cell stands, fills the gaps, and routes in detail.

The stage writes a change list (``reports/eco.changes.txt``) of the cells added, removed and resized and of the nets whose wire length changed.

Running it by hand
~~~~~~~~~~~~~~~~~~

The start must be a routed top with its database, netlist, DEF and chain list in ``build/nsb_top``, and sign-off's parasitics of that layout in ``build/signoff/nsb_top/parasitics``, which the top's whole sign-off run writes. The steps below write everything into a folder of the ECO's own, here ``build/eco``, and never write into the start's folder.

Keep the changed RTL in a copy with a file list of its own (here ``build/eco/files.f``) until the ECO is signed off. The level's make rules take a change of ``rtl/`` as a new synthesis and would lay the top out again. The changed model and testbench must pass first (``make model``, ``make bench`` and the unit testbenches), with mutants of the new logic in the way ``make hold-mutants`` runs those of the weight hold (:doc:`testbench`).

Steps that run a layout tool are given to make with ``--eval``, so that they take the commands that the project's make include of the tools defines.

#. Synthesize the changed RTL with the top's script and functional constraints::

      mkdir -p build/eco/reports
      make --eval 'eco-synth: ; $(call synthesize,nsb_top,build/eco/files.f,constraints/nsb_top.func.sdc,build/eco,nsb_beam)' eco-synth

#. Find the patch::

      python3 flow/eco_cones.py --routed build/nsb_top/final.v --new build/eco/synth.v \
          --liberty build/grade/slow_1p08V_125C/sg13g2_stdcell.lib --hold scan_en=0 --hold scan_mode=0 \
          --output build/eco/eco_patch.tcl --report build/eco/reports/eco.cones.txt

#. Apply it, then extract the new layout and time it::

      make --eval 'eco-stage: ; BUILD_DIR=build/eco ECO_START=build/nsb_top ECO_PARASITICS=build/signoff/nsb_top/parasitics $(call layout,nsb_top,flow/eco.tcl,build/eco/eco.log)' eco-stage
      make --eval 'eco-timing: ; BUILD_DIR=build/eco $(call extract,nsb_top,flow/extract.tcl,build/eco/extract.log) && BUILD_DIR=build/eco $(call layout,nsb_top,flow/final_timing.tcl,build/eco/final_timing.log)' eco-timing

#. Write the GDS with ``flow/gds.py`` and the views with ``flow/abstract.tcl``, with the arguments of the top's own rules in the Makefile, the DEF and output taken from ``build/eco`` and ``BUILD_DIR=build/eco`` for the views.

#. Write the change list for the hand-off from the two DEFs::

      python3 scripts/handoff/eco_changes.py --start build/nsb_top/final.def --eco build/eco/final.def \
          --level nsb_top --output build/eco/reports/eco_changes.txt

#. Run the project's checks on the ECO's layout, with ``BUILD_DIR``, ``TOP_BUILD``, ``LAYOUT_OUTPUT`` and ``CHECK_DB`` pointing at ``build/eco``, and sign the layout off as a level of its own (below).

Release 1.2's make include of the ECO (``eco/eco.mk``) and its level ``nsb_top_eco1``, both at d499de9, hold these steps as make rules and a sign-off configuration, and can be taken as the pattern for the next ECO.

Signing it off
~~~~~~~~~~~~~~

An ECO's layout is signed off as a level of its own. Its configuration has the top's limits, the changed RTL and testbench, the new netlist as its synthesis netlist, and a ``[frozen]`` table on the start that keeps the start's pins, pin order, outline and placement. A frozen placement fails on every start cell that the ECO removes, so the gates that it left dead are listed under ``except`` with that reason.

The goals bound the change. For release 1.2's level ``nsb_top_eco1`` they were taken from the ECO's trials (:doc:`../runs/2026-12-23-release-1.2-trials`). The patch adds the 81 gates of its cones, the two flops and the clock gate (84 cells). The scan splice adds up to two lockup latches and their tie cells for each new flop, and repair of the new nets added about 40 buffers and delay cells. ``cells_added`` was bounded at 176, twice the 88 cells that the patch and the splice add, and ``cells_removed`` at the 32 gates listed, since any other removed cell fails the placement item. No start cell may be resized or moved. ``nets_rerouted`` was bounded at 800 against the 599 of the trial's whole run, which counted the new cells' nets, the start nets that they join and the nets that the router moved around them. The level gave ``SIGNOFF PASS`` in its whole run (31 passed) and with ``--release`` (32 passed), with 134 cells added, 32 removed, none resized or moved, and 622 nets rerouted.

Limits seen in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.1's layout held no spare cells, so the two flops, the clock gate and every gate of the patch were new cells. The ECO changed the base layers and every metal from Metal2 to TopMetal1, so it was not a metal-only change. The stage always adds new cells. It does not use the spare cells that ``flow/spares.tcl`` places, so it would change the base layers on a layout with spares as well.
- Sign-off's frozen check counted 134 cells added. The patch itself accounts for 84 of them (81 gates, the two flops and the clock gate). The other 50 or so were repair buffers and delay cells, two lockup latches with their tie cells, and antenna diodes. The DEF-based change list counted 136 cells other than filler, and the difference of two was not looked into.
- The two change lists disagree on rerouted nets. The stage's own list compares each net's wire length and found 360. The hand-off list compares wire and via segments, as sign-off's frozen check does, and found 622. Only the hand-off list should be used for bounds and for the hand-off.
- A new clock gate is placed beside its leaf's sinks, though it is connected one net above that leaf. On release 1.2 the flat skew with the new gate's register was 0.479 ns against a limit of 0.7 ns, but the gate's place does not follow from its net. A gate connected to the leaf itself had put its register 26 ps past that limit.
- A register is told by its cell name in ``flow/eco.tcl`` and again in ``flow/clock_tree.tcl``, with different patterns. A register cell of another name must be taken into both.
- The stage reads sign-off's parasitics of the start, so the start's whole sign-off run has to come first.
- The patch is found by simulation, so only sign-off's equivalence check proves it.

Release 1.2's figures before and after the ECO, its change list by layer and the worst paths through its new cells are in :doc:`../runs/2026-12-23-release-1.2`.
