# horncastle-nsb

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam satellite payload chip, on IHP SG13G2 under a 15-year space grade at 150 MHz. One instance serves an eight-element feed cluster and forms four beams from a channelized 160-bit AXI4-Stream of 256-bin frames. A shared solver updates a QR factor at each of the sixteen pilot bins by Givens rotations and solves each beam's unit-gain constraint on it. Four copies of one hardened beam partition interpolate the weights in gain and delay between pilots and form one beamformed bin every two clocks. The beams leave on a 128-bit AXI4-Stream on the link clock.

![Routed top level](doc/images/nsb_top.png)

The picture is the top level of the layout of 2327972, drawn by `make route-pictures`.

## Status

The RTL is frozen at commit d08c681. Both levels are routed at full size to GDS, and a whole sign-off run of each stands in runs/2026-12-22-third-signoff.rst. The partition signs off (SIGNOFF PASS, 28 checks). The top's last run, on the layout of 2327972, meets timing and clock transition at every corner and passes 27 checks, but it failed lvs, levels and drc, because the partition's GDS had been written again by the rebuild after the partition's own run judged it (see the pending list). The die is over its area limit, and some clock trunk segments leave the trunk rule. Every open item stands in `signoff/pending` with its figure and cause.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| partition throughput, clocks per bin | 2.0 | 2.000 | whole sign-off runs, bench `workload` |
| solve time, clocks per pilot | 1,024 | 988 | whole sign-off runs, bench `solver` |
| null shortfall against the exact per-bin solution | 3 dB | -13.1 dB (bench, bins 0 to 255), -3.8 dB worst of three scenarios (model) | whole sign-off runs, bench `null`, and `make model` |
| latency, input register to FIFO write | 13 clocks | 11 clocks | assertion `latency_held` in every bench run |
| setup slack, `clk_core`, partition, routed | 0 | +0.074 ns | third whole sign-off run, layout of fe9d503 (the same DEF at 2327972) |
| setup slack, top, routed | 0 | +0.041 ns `clk_core` | third whole sign-off run, layout of 2327972 |
| hold slack | 0 | +0.073 ns partition, +0.099 ns top | third whole sign-off runs, partition on fe9d503 (the same DEF at 2327972), top on 2327972 |
| clock transition at register pins, typical | 150 ps (sign-off) | 106 ps partition, at most 150 ps (clocks passes) top | third whole sign-off runs, layout of 2327972 |
| skew and insertion across the hierarchy | 0.7 ns, 5.1 ns | 0.608 ns, 2.971 ns (`clk_core`, 27,597 registers) | `make layout-checks`, layout of 2327972 |
| clock transition, flat, slow corner | 0.4 ns | 0.313 ns | `make layout-checks`, layout of 2327972 |
| hold buffers | under 2% of cell area | 0.78% partition, 0.58% top | `make layout-checks`, layout of 2327972 |
| partition utilization | 66% | 68.2% of rows | `make layout-checks`, layout of 2327972 |
| channels between partitions | 40 um at most | 39.84 um | `make layout-checks`, layout of 2327972 |
| outline | under 7 mm2, about 1.5:1 | 7.83 mm2, 3,000 x 2,609 um, 1.15:1 (open) | layout of 2327972 |
| static IR drop | 1.5% partition, 1.0% top, 2.5% added | 0.100% partition, 0.193% top, 0.292% added, on ideal supplies | third whole sign-off runs and `make layout-checks` |
| scan chains | under 1,500 flops | 8 chains a partition, 41 at the top, 960 flops the longest | `make checks`, layout of fe9d503 |
| cells at synthesis | 54,000 and 40,000 (limits) | 42,944 partition, 54,674 top with its buffers | third whole sign-off runs (size passes at both levels) |
| DRC, LVS | no violation | clean in the partition; the top failed on the partition it read into (open) | third whole sign-off runs |

Equivalence of the last netlist of the flow against the RTL passes at both levels (`make equiv`). Sign-off's RTL check proves the top only with the solver's CORDIC registers left to its random runs (`[[retimed]]` in signoff/nsb_top.toml), since its proof of their asynchronously reset registers differs from the equivalence tool's.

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
