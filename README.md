# horncastle-nsb

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam satellite payload chip, on IHP SG13G2 under a 15-year space grade at 150 MHz. One instance serves an eight-element feed cluster and forms four beams from a channelized 160-bit AXI4-Stream of 256-bin frames. A shared solver updates a QR factor at each of the sixteen pilot bins by Givens rotations and solves each beam's unit-gain constraint on it. Four copies of one hardened beam partition interpolate the weights in gain and delay between pilots and form one beamformed bin every two clocks. The beams leave on a 128-bit AXI4-Stream on the link clock.

![Routed top level](doc/images/nsb_top.png)

The picture is the top level of release 1.1, drawn by `make route-pictures`. The partition's layout is in [doc/images/nsb_beam.png](doc/images/nsb_beam.png), and the band's congestion at global route of release 1.0 in [doc/images/nsb_top_band_congestion.png](doc/images/nsb_top_band_congestion.png).

## Status

**Release 1.1 is commit 31ad128** (release note [doc/release.rst](doc/release.rst), run record [runs/2026-12-23-release-1.1.rst](runs/2026-12-23-release-1.1.rst)). Every figure in the table below comes from that commit, built from a clean clone with an empty build folder by `make signoff`, unless the row names another run. Release 1.0 was commit 6f05408; releases are named by commit.

- **Signed off:** the partition `nsb_beam`, with `SIGNOFF PASS` in its whole run (28 checks) and in its `--release` run (29 checks).
- **Not signed off:** the top `nsb_top`. It meets every limit of the specification and its RTL check now passes, but its whole run ends `SIGNOFF OPEN` (29 passed) and its `--release` run `SIGNOFF FAIL` (30 passed), on one item: `gatesim`.
- **Open item** (`signoff/pending`): `nsb_top:gatesim`, a fault of the sign-off command. Its gate-level runs take the partition from RTL without the power-on event that they give the netlist's own flops, and from random start 3 every run fails with beam 3 at zero. `make checks` runs the bench on both levels' final netlists and passes.
- **Release 1.2, the weight hold as a functional ECO** (`nsb_top_eco1`, [doc/eco.rst](doc/eco.rst)): not released. Its patches, ECO stage, sign-off level and checks are in the repository, and on the working build of commit 7fcdffc every project check on the ECO's layout passed, but no clean-clone sign-off of all three levels from one commit was finished with it. The clean-clone run of the earlier stage b0cb133 ended `SIGNOFF OPEN` for `nsb_top_eco1` on the same `gatesim` fault, with the flat skew at 0.726 ns against 0.7 (runs/2026-12-23-release-1.2-trials.rst).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| partition throughput, clocks per bin | 2.0 | 2.000 | whole sign-off runs, bench `workload` |
| solve time, clocks per pilot | 1,024 | 988 | whole sign-off runs, bench `solver` |
| null shortfall against the exact per-bin solution | 3 dB | -9.76 dB (bench, bins 0 to 255), -4.7 dB worst of three scenarios (model) | whole sign-off runs, bench `null`, and `make model` |
| latency, input register to FIFO write | 13 clocks | 11 clocks | `make risks` (probe in the `workload` run) and assertion `latency_held` in every bench run |
| setup slack, `clk_core` | 0 | +0.307 ns partition, +0.263 ns top | whole sign-off runs |
| hold slack | 0 | +0.061 ns partition, +0.068 ns top | whole sign-off runs |
| clock transition at register pins, typical | 150 ps (sign-off) | 97 ps partition, 112 ps top | whole sign-off runs |
| skew and insertion across the hierarchy | 0.7 ns, 5.1 ns | 0.475 ns, 3.187 ns (`clk_core`, 26,533 registers) | `make layout-checks` |
| clock transition, flat, slow corner | 0.4 ns | 0.281 ns | `make layout-checks` |
| flat setup and hold across the hierarchy | 0 | +0.380 ns setup (slow), +0.062 ns hold (fast), `clk_core` | `make layout-checks` |
| clock trunks on double width and spacing, Metal4 and Metal5 | every trunk | every trunk on the rule and no narrow segment on Metal4 and Metal5; 2.1% of the partition's trunk wire and 4.4% of the top's off those layers, in pieces into pins | `make layout-checks` |
| hold buffers | under 2% of cell area | 0.82% partition, 0.41% top | `make layout-checks` |
| partition utilization | 66% | 67.4% of rows | `make layout-checks` |
| channels between partitions | 40 um at most | 39.84 um | `make layout-checks` |
| outline | under 7 mm2, about 1.5:1 | 6.91 mm2, 3,224.16 x 2,143.26 um, 1.50:1 | top's `goals` check and `make check-floorplan` |
| static IR drop | 1.5% partition, 1.0% top, 2.5% added | 0.123% partition, 0.305% top fed from flip-chip bumps at 200 um, 0.428% added | whole sign-off runs and `make layout-checks` |
| scan chains | under 1,500 flops | 8 chains a partition (590 the longest), 41 at the top (960 the longest), flushed by `make scan-shift` | `make checks` |
| cells at synthesis | 54,000 and 40,000 (limits) | 36,592 partition, 54,405 top with its buffers | whole sign-off runs (size passes at both levels) |
| DRC, LVS | no violation | clean at both levels (the partition with the kit's main and extra rules, the top with the main rules; the top's extra rules were run on release 1.0's layout only); LVS clean at both | whole sign-off runs, and the top's DRC with the extra rules (release record) |
| mutants caught | sign-off's bars | 30 of 30 in the partition, 28 of 30 at the top (18 of 20 in control logic) | whole sign-off runs |

Equivalence of the last netlist of the flow against the RTL passes at both levels (`make equiv`), and sign-off's own RTL check passes at both. The four mutants that survive at the top are described in doc/testbench.rst. The weaknesses found by reasoning, and the open misses with their figures, are listed in doc/handoff.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's tests, checks the committed expected files against the model, runs the sign-off command's bench, mutant and coverage checks at both levels, takes both levels through the flow to routed GDS, holds the routed layouts to their slack, routing and the pending list, holds the placed design to the floorplan and scan targets, proves the last netlists equal to the RTL, and runs the early sign-off on the placed layouts. Its last line counts the checks that passed and failed. `make signoff` rebuilds every level and runs the whole sign-off and the project's own checks, outside CI.

| command | what it does |
|---|---|
| `make model` | the reference model's tests, including the null-depth criterion |
| `make -f tb/bench.mk bench` | every testbench run in Verilator |
| `make route views` | both levels from the grade and synthesis to routed GDS, and both levels' LEF and Liberty views |
| `make handoff` | the hand-off folder: each level's GDS, LEF, Liberty, netlist, SPEF, SDC with its values resolved, pin order, supply pins and scan chains, and the grade (doc/handoff.rst) |
| `make handoff-check` | the hand-off SDCs timed against the project's, endpoint by endpoint |
| `make risks` | the known risks measured on the routed layout: the input bus's route, the lanes' slack under aging and the latency (doc/handoff.rst) |
| `make congestion-pictures` | pictures of each level's congestion at global route |
| `make check-floorplan` | the floorplan and scan check of the placed design |
| `make checks`, `make layout-checks` | the scan chain flush, four-state reset and netlist null checks, and the layout checks across the hierarchy |
| `make equiv` | equivalence of each level's last netlist with the RTL |
| `make ci` | every check of a landing |
| `make eco`, `make eco-bench`, `make eco-checks` | the weight hold ECO of release 1.2 on the released top, its patched testbench, and the project's checks on its layout (doc/eco.rst) |
| `make signoff` | every level rebuilt, the ECO applied, the whole sign-off of each of the three levels and the project's own checks |

The machine must have the sign-off command `signoff`, which judges every level and is a required tool, the team's synthesis, layout, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the units (`solver.rst`, `beam.rst`, `top.rst`), the model, the testbench, the ECO (`eco.rst`), the releases and the design review |
| `eco/` | the weight hold of release 1.2 as patches of the RTL, model and testbench, its make include and its mutants |
| `rtl/` | the SystemVerilog of both levels, listed in `rtl/files.f` |
| `model/` | the bit-accurate reference model and its tests |
| `tb/`, `tests/` | the top-level testbench, its cases and the units' own benches |
| `constraints/` | the SDC of each level and mode |
| `flow/`, `scripts/` | the layout scripts, one for each stage, the grade script and the project's checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration of each level, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
