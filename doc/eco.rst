Weight hold ECO
===============

Release 1.2 adds the weight hold (:doc:`interface`, "Weight hold (release 1.2)") to the routed top of release 1.1 as a functional ECO. The partitions are not touched: their DEF, GDS and views are release 1.1's. Release 1.1's RTL, model, testbench and scripts stay as they are, so that make still builds its database, and the ECO is a stage of its own that starts from that database.

Sources
-------

The change lies in the top's register file, the solver's factor write-back and the valid of its gain and delay writes. It is kept as patches that make applies to a copy of the sources under ``build/eco/src``.

.. list-table::
   :header-rows: 1

   * - patch
     - content
   * - ``eco/rtl.patch``
     - ``HOLD`` in ``nsb_config`` (a shadow behind its own clock gate, an active copy on the commit gate, the read), ``hold`` into ``nsb_solver``, which gates ``write_request`` and the two conversion writes, and the wiring in ``nsb_top``
   * - ``eco/model.patch``
     - the register and the held update and writes in the model, with the model's hold tests (``model/tests/test_hold.py``)
   * - ``eco/tb.patch``
     - the hold in the stimulus of the twelve signed-off runs (``tests/gen_cases.py``), and a plusarg ``+cases=FOLDER`` in the testbench
   * - ``eco/unit.patch``
     - a second vector set of the solver's unit testbench with held solves, a carrier change and a reinitialization under the hold

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-sources``
     - the patched copy, with every run's stimulus and expected files from the patched generator and model
   * - ``make eco-bench``, ``make eco-unit``
     - the patched testbench on the patched RTL, and the solver's unit testbench on both vector sets
   * - ``make eco-mutants``
     - the mutants of ``eco/mutants.txt`` in the hold logic, each of which some run must fail
   * - ``make eco``
     - the synthesis of the patched RTL, the patch, the ECO stage, extraction, final timing, GDS and views of ``build/nsb_top_eco1``
   * - ``make eco-checks``
     - the floorplan and scan check, the flat timing, clock tree and clock slew across both levels, the chain flush and the null depth on the ECO's layout

The hold is placed in the runs as follows. Frames count from each reset.

.. list-table::
   :header-rows: 1

   * - run
     - hold
   * - ``solver``
     - set at slot 10 by a commit after a write during slot 6's pilot writes, cleared at slot 16; the shadow is written again during a solve and early in a slot without a commit. The interferer is off and a calibration tone 30 dB over noise is on during frames 11 to 14
   * - ``stall_limit``
     - set with a carrier change by commit alone (frames 5 to 8 not compared), then a new carrier with ``REINIT`` under the hold, then cleared with a look change of 0.7 turn that unwraps wrongly with stale periods
   * - ``workload``
     - set with ``REINIT``, so the conventional weights are kept, then cleared
   * - ``core_reset``, ``link_reset``
     - cleared by core resets, with a ``HOLD`` write during reset ignored
   * - ``overflow``, ``config``, ``reads``, ``init_random``
     - a one-slot hold, read-back of a 32-bit write, a shadow without commit, the reset value from a random start
   * - every run
     - a read of ``HOLD`` in the first clock that the core takes after each reset

Patch
-----

No tool gives a functional patch, so ``flow/eco_cones.py`` finds it from the new netlist, which the same synthesis script makes from the patched RTL, and the routed netlist of the start. Both are simulated on 16,384 random values of their register outputs, macro outputs and inputs, with the scan inputs at 0. Registers pair by name. A point is a register's next state or reset, a clock gate's enable, a macro input or an output. It is changed where its values differ, or where it depends on a register that only the new netlist has, since a change behind a wide decode shows in few random values.

The change enters the routed logic at the first nets on the way from the new registers whose values, with those registers cleared, are those of a net of the routed netlist. For the hold these are the solver's ``write_request``, which takes ``pack_valid`` in the start, the response register's input and the valid of the pilot writes. Each such net is built from the new netlist's gates and the start's nets, and takes the loads of its routed twin that reach only changed points. The rest of the start's logic is kept. A point that this does not give is copied whole, down to registers, macros, inputs and nets of the start with the same values. The patched netlist is simulated again and must equal the new one at every point. That simulation is no proof; sign-off's equivalence check compares the ECO's layout with the new netlist, and its RTL check with the patched RTL.

Stage
-----

``flow/eco.tcl`` reads the routed top with sign-off's parasitics and reports its timing, takes out the fill, and opens an incremental global route. It then

- adds the patch's cells and moves the named pins to their new nets,
- removes the gates of the start left dead, with the diodes on their nets,
- places each new cell at the centre of the pins it joins,
- connects each new register to the nearest leaf of its clock that drives fewer than eight pins and places it beside that leaf's sinks, a new clock gate to the net above such a leaf, and a register behind a new clock gate beside the gate,
- makes each new flop a scan flop and splices it into the chain after the nearest flop of its clock, on its own leaf where one is near, with a lockup latch where the chain changes clock branch and only where the latch's leaf has room, and writes the chain list again,
- legalizes the new cells with every start cell locked, and repairs the new cells and the nets they joined, with every other cell and net of the start marked as not to be touched,
- routes the new and changed nets, repairs antennas, puts back the start's fill where no new cell stands and fills the gaps, and routes in detail.

It writes a change list (``reports/eco.changes.txt``) of the cells added, removed and resized and the nets whose wire length changed. The hand-off's change list (``nsb_top/nsb_top.eco_changes.txt``) is written apart from it by ``scripts/handoff/eco_changes.py``, from the start's and the ECO's DEF. It lists the cells added, removed, resized and moved, every net whose wire or via segments changed, and the layers that changed. On release 1.2 it finds 622 rerouted nets, as sign-off's frozen check does, where the stage's own list, which compares lengths, finds 360. The ECO changes the base layers as well as the metal, because the release layout holds no spare cells: the two flops, the clock gate and the gates of the patch are new cells.

Sign-off
--------

The level ``nsb_top_eco1`` (``signoff/nsb_top_eco1.toml``) has the top's limits, the patched RTL and testbench (``eco/design.json``), the new netlist as its synthesis netlist, and a ``[frozen]`` table on release 1.1's routed top that keeps its pins, pin order, outline and placement. The gates that the ECO removed as dead are listed under ``except``.

The ``except`` names and the goals were taken from the ECO's trials, whose figures are in :doc:`../runs/2026-12-23-release-1.2-trials`. The patch adds the 81 gates of its cones, the two flops and the clock gate (84 cells); the scan splice adds up to two lockup latches and their tie cells for each new flop; repair of the new nets added about 40 buffers and delay cells. ``cells_added`` is bounded at 176, twice the 88 cells that the patch and the splice add, and ``cells_removed`` at the 32 gates listed, since any other removed cell fails the placement item. No start cell may be resized or moved. ``nets_rerouted`` is bounded at 800 against the 599 of the trial's whole run: the new cells' nets, the start nets that they join, and the nets that the router moved around them.

Release 1.2 is commit d499de9, built from a clean clone. ``nsb_top_eco1`` gave ``SIGNOFF PASS`` in its whole run (31 passed) and with ``--release`` (32 passed). The frozen check counted 134 cells added, 32 removed, none resized or moved, and 622 nets rerouted, within the goals above. ``make eco-checks`` passed every check on the ECO's layout. The record is :doc:`../runs/2026-12-23-release-1.2`.