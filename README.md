# horncastle-nsb

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam satellite payload chip, on IHP SG13G2 under a 15-year space grade at 150 MHz. One instance serves an eight-element feed cluster and forms four beams from a channelized 160-bit AXI4-Stream of 256-bin frames. A shared solver updates a QR factor at each of the sixteen pilot bins by Givens rotations and solves each beam's unit-gain constraint on it. Four copies of one hardened beam partition interpolate the weights in gain and delay between pilots and form one beamformed bin every two clocks. The beams leave on a 128-bit AXI4-Stream on the link clock.

![Routed top level](doc/images/nsb_top.png)

The picture is the top level of the layout of 3011bdd, drawn by `make route-pictures`.

## Status

The design is not signed off. Both levels are routed at full size to GDS, and two whole sign-off runs of each have been made (runs/2026-12-22-second-signoff.rst). In the second, on the layouts of 3011bdd, the partition passed 27 checks and missed setup by 0.040 ns, and the top passed 27, among them DRC, LVS and IR drop, missed setup by 0.261 ns on the solver's paths, and failed sign-off's RTL comparison of the registers behind the solver's clock gate. The die is over its area limit. Every open item stands in `signoff/pending` with its figure and cause.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| partition throughput, clocks per bin | 2.0 | 2.000 | bench `workload`, commit d7ba8a9 |
| solve time, clocks per pilot | 1,024 | 988 | bench `solver`, commit d7ba8a9 |
| null shortfall against the exact per-bin solution | 3 dB | -13.1 dB (bench, bins 0 to 255), -3.8 dB worst of three scenarios (model) | bench `null` and `make model`, commit d7ba8a9 |
| latency, input register to FIFO write | 13 clocks | 11 clocks | assertion `latency_held` in every bench run |
| setup slack, `clk_core`, partition, routed | 0 | -0.040 ns (open) | second whole sign-off run, layout of 3011bdd |
| setup slack, `clk_core`, top, routed | 0 | -0.261 ns (open, solver paths) | second whole sign-off run, layout of 3011bdd |
| setup slack, `clk_link`, top, routed | 0 | +0.557 ns | flow's final timing, 3011bdd |
| hold slack, fast corner | 0 | +0.063 ns partition, +0.138 ns top | flow's final timing, 3011bdd |
| skew and insertion across the hierarchy | 0.7 ns, 5.1 ns | 0.676 ns, 3.154 ns | `make layout-checks`, layout of 3011bdd |
| clock transition | 0.4 ns | 0.292 ns | `make layout-checks`, layout of 3011bdd |
| hold buffers | under 2% of cell area | 0.76% partition, 1.41% top | flow's final reports, 3011bdd |
| partition utilization | 66% | 68.0% of rows | `make layout-checks`, 3011bdd |
| channels between partitions | 40 um at most | 39.84 um | `make layout-checks`, 3011bdd |
| outline | under 7 mm2, about 1.5:1 | 7.84 mm2, 1.15:1 (open) | floorplan, 3011bdd |
| static IR drop | 1.5% partition, 1.0% top, 2.5% added | 0.104% partition, 0.256% top, 0.36% added, on ideal supplies | second whole sign-off runs and `make layout-checks`, layout of 3011bdd |
| scan chains | under 1,500 flops | 620 longest in a partition, 960 at the top | `make scan-shift`, layout of a6038d8 |
| cells at synthesis | 27,000 and 20,000 (plan), 54,000 and 40,000 (limits) | 42,879 partition, 55,395 top with its buffers | second whole sign-off runs (size passes at both levels) |
| DRC, LVS | no violation | clean at both levels (the top with the kit's main rules) | second whole sign-off runs, layout of 3011bdd |

Equivalence of the last netlist of the flow against the RTL passes at both levels (`make equiv`). The RTL is not frozen: the top's setup miss needs a register in the solver's substitution path.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's tests, checks the committed expected files against the model, runs the sign-off command's bench, mutant and coverage checks at both levels, takes both levels through the flow to routed GDS, holds the routed layouts to their slack, routing and the pending list, holds the placed design to the floorplan and scan targets, proves the last netlists equal to the RTL, and runs the early sign-off on the placed layouts. Its last line counts the checks that passed and failed. `make signoff` rebuilds every level and runs the whole sign-off and the project's own checks, outside CI.

| command | what it does |
|---|---|
| `make model` | the reference model's tests, including the null-depth criterion |
| `make -f tb/bench.mk bench` | every testbench run in Verilator |
| `make route views` | both levels from the grade and synthesis to routed GDS, and both levels' LEF and Liberty views |
| `make handoff` | the hand-off folder of each level: GDS, LEF, Liberty, netlist, SPEF, SDC and pin order (doc/integration.rst) |
| `make check-floorplan` | the floorplan and scan check of the placed design |
| `make checks`, `make layout-checks` | the scan shift, four-state reset and netlist null checks, and the layout checks across the hierarchy |
| `make equiv` | equivalence of each level's last netlist with the RTL |
| `make ci` | every check of a landing |
| `make signoff` | every level rebuilt, the whole sign-off of each and the project's own checks |

The machine must have the sign-off command `signoff`, which judges every level and is a required tool, the team's synthesis, layout, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the units (`solver.rst`, `beam.rst`, `top.rst`), the model, the testbench and the design review |
| `rtl/` | the SystemVerilog of both levels, listed in `rtl/files.f` |
| `model/` | the bit-accurate reference model and its tests |
| `tb/`, `tests/` | the top-level testbench, its cases and the units' own benches |
| `constraints/` | the SDC of each level and mode |
| `flow/`, `scripts/` | the layout scripts, one for each stage, the grade script and the project's checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration of each level, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
