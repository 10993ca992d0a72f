# horncastle-nsb

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam satellite payload chip, on IHP SG13G2 under a 15-year space grade at 150 MHz. One instance serves an eight-element feed cluster and forms four beams from a channelized 160-bit AXI4-Stream of 256-bin frames. A shared solver updates a QR factor at each of the sixteen pilot bins by Givens rotations and solves each beam's unit-gain constraint on it. Four copies of one hardened beam partition interpolate the weights in gain and delay between pilots and form one beamformed bin every two clocks. The beams leave on a 128-bit AXI4-Stream on the link clock.

![Placed top level](doc/images/nsb_top_placed.png)

The picture is the placed top level of the run named below, drawn by `make pictures`.

## Status

The design is not signed off. It has been synthesized and placed at full size at both levels, with the figures below. Clock trees, routing, GDS and a whole sign-off run are the next work. Every open item stands in `signoff/pending` or `tb/pending` with its figure.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| partition throughput, clocks per bin | 2.0 | 2.000 | bench `workload`, commit 9052e9c |
| solve time, clocks per pilot | 1,024 | 956 | bench `solver`, commit 9052e9c |
| null shortfall against the exact per-bin solution | 3 dB | -12.5 dB (bench), 0.7 dB worst (model tests) | bench `null`, `make model`, commit 9052e9c |
| latency, input register to FIFO write | 13 clocks | 11 clocks | RTL assertion `latency_held` in every bench run |
| placed setup slack, `clk_core`, partition | -0.33 ns | +0.087 ns | placement, commit 2be51ea |
| placed setup slack, `clk_core`, top | -0.33 ns | -0.021 ns | placement, commit 2be51ea |
| placed setup slack, `clk_link`, top | -0.5 ns | +1.727 ns | placement, commit 2be51ea |
| partition utilization | 66% | 66.7% of rows | placement, commit 2be51ea |
| outline | under 7 mm2, about 1.5:1 | 9.09 mm2, 1:1 | floorplan, commit 2be51ea (open) |
| partition cells | 27,000 (plan), 54,000 (limit) | 48,553 | synthesis, commit 2be51ea |
| top cells | 20,000 (plan), 40,000 (limit) | about 71,000 | synthesis, commit 2be51ea (open) |
| skew, insertion delay, hold buffers, IR drop, DRC, LVS | | not run yet | |

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's tests, checks the committed expected files against the model, runs the sign-off command's function checks at both levels, takes both levels through the flow to global route, holds the placed design to the floorplan and scan targets, checks equivalence, and runs the early sign-off on the placed layouts. Its last line counts the checks that passed and failed.

| command | what it does |
|---|---|
| `make model` | the reference model's tests, including the null-depth criterion |
| `make -f tb/bench.mk bench` | every testbench run in Verilator |
| `make global-route` | both levels from the grade and synthesis to global route |
| `make check-floorplan` | the floorplan and scan check of the placed design |
| `make ci` | every check of a landing |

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
