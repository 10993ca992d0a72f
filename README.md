# horncastle-nsb

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam satellite payload chip, on IHP SG13G2 under a 15-year space grade at 150 MHz. One instance serves an eight-element feed cluster and forms four beams from a channelized 160-bit AXI4-Stream of 256-bin frames. A shared solver updates a QR factor at each of the sixteen pilot bins by Givens rotations and solves each beam's unit-gain constraint on it. Four copies of one hardened beam partition interpolate the weights in gain and delay between pilots and form one beamformed bin every two clocks. The beams leave on a 128-bit AXI4-Stream on the link clock.

![Top level of release 1.2](doc/images/nsb_top_eco1.png)

The picture is the top level of release 1.2, the ECO's top, with the cells that the ECO added (filled squares) and removed (rings), drawn by `make eco-picture`. Release 1.1's routed top is in [doc/images/nsb_top.png](doc/images/nsb_top.png), drawn by `make route-pictures`, the partition's layout in [doc/images/nsb_beam.png](doc/images/nsb_beam.png), and the band's congestion at global route of release 1.0 in [doc/images/nsb_top_band_congestion.png](doc/images/nsb_top_band_congestion.png).

## Status

**Release 1.2 is commit d499de9** (release note [doc/release.rst](doc/release.rst), run record [runs/2026-12-23-release-1.2.rst](runs/2026-12-23-release-1.2.rst)). It is release 1.1 (31ad128) with the weight hold added to the routed top as a functional ECO ([doc/eco.rst](doc/eco.rst)). The hand-off's top view is the ECO's top, `nsb_top_eco1`. Every figure in the table below comes from a clean clone with an empty build folder, built by `make signoff` at a049ccc. Nothing had to be rebuilt at d499de9, where the `--release` runs and the hand-off were made. Rows that name release 1.1's top were measured on the ECO's start. Releases are named by commit: 1.0 was 6f05408, and 1.1 was 31ad128.

- **Signed off:** the partition `nsb_beam`, with `SIGNOFF PASS` in its whole run (28 checks) and its `--release` run (29 checks).
- **Signed off:** the ECO's top `nsb_top_eco1`, the top of release 1.2, with `SIGNOFF PASS` in its whole run (31 checks) and its `--release` run (32 checks).
- **Not signed off:** `nsb_top`, release 1.1's top and the ECO's start, which release 1.2 does not hand off. Its whole run ends `SIGNOFF OPEN` (29 passed) and its `--release` run `SIGNOFF FAIL` (30 passed), on one item: `gatesim`.
- **Open item** (`signoff/pending`): `nsb_top:gatesim`, a fault of the sign-off command. Its gate-level runs take the partition from RTL without the power-on event that they give the netlist's own flops. From random start 3, every run of release 1.1's top fails with beam 3 at zero. This session's sign-off command (1.6d), asked to try its tool rows again, gives the same result. The ECO's top passes all 24 runs, but the same fault stands in its pending row. `make checks` and `make eco-checks` run the bench on the final netlists and pass.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| partition throughput, clocks per bin | 2.0 | 2.000 | whole sign-off runs, bench `workload` |
| solve time, clocks per pilot | 1,024 | 988 | whole sign-off runs, bench `solver` |
| null shortfall against the exact per-bin solution | 3 dB | -9.76 dB (bench, bins 0 to 255), -4.7 dB worst of three scenarios (model) | whole sign-off runs, bench `null`, and `make model` |
| latency, input register to FIFO write | 13 clocks | 11 clocks | `make risks` (probe in the `workload` run) and assertion `latency_held` in every bench run |
| setup slack, `clk_core` | 0 | +0.307 ns partition, +0.204 ns top (release 1.1's top: +0.263 ns) | whole sign-off runs |
| hold slack | 0 | +0.061 ns partition, +0.068 ns top | whole sign-off runs |
| clock transition at register pins, typical | 150 ps (sign-off) | 97 ps partition, 119 ps top | whole sign-off runs |
| skew and insertion across the hierarchy | 0.7 ns, 5.1 ns | 0.479 ns, 3.200 ns (`clk_core`, 26,535 registers) | `make eco-checks` |
| clock transition, flat, slow corner | 0.4 ns | 0.282 ns | `make eco-checks` |
| flat setup and hold across the hierarchy | 0 | +0.380 ns setup (slow), +0.062 ns hold (fast), `clk_core` | `make eco-checks` |
| clock trunks on double width and spacing, Metal4 and Metal5 | every trunk | every trunk on the rule and no narrow segment on Metal4 and Metal5; 2.1% of the partition's trunk wire and 4.4% of the top's off those layers, in pieces into pins | `make layout-checks`, release 1.1's top |
| hold buffers | under 2% of cell area | 0.82% partition, 0.41% top | `make layout-checks`, release 1.1's top |
| partition utilization | 66% | 67.4% of rows | `make layout-checks` |
| channels between partitions | 40 um at most | 39.84 um | `make layout-checks` |
| outline | under 7 mm2, about 1.5:1 | 6.91 mm2, 3,224.16 x 2,143.26 um, 1.50:1 | top's `goals` check and `make check-floorplan` |
| ECO: cells added, removed, resized, moved; nets rerouted | goals 176, 32, 0, 0; 800 | 134, 32, 0, 0; 622 | sign-off's `frozen` check of `nsb_top_eco1` |
| static IR drop | 1.5% partition, 1.0% top, 2.5% added | 0.123% partition, 0.304% top fed from flip-chip bumps at 200 um (0.305% on release 1.1's top, 0.428% added there) | whole sign-off runs and `make layout-checks` |
| scan chains | under 1,500 flops | 8 chains a partition (590 the longest), 41 at the top (961 the longest), flushed by `make scan-shift` and `make eco-checks` | `make checks`, `make eco-checks` |
| cells at synthesis | 54,000 and 40,000 (limits) | 36,592 partition, 54,938 top with its buffers (the patched RTL; 54,405 for release 1.1's) | whole sign-off runs (size passes at every level) |
| DRC, LVS | no violation | clean at every level (the partition with the kit's main and extra rules, the tops with the main rules; the extra rules on the ECO's top in a run of their own, see the release record); LVS clean at every level | whole sign-off runs, and the ECO's top's DRC with the extra rules (release record) |
| mutants caught | sign-off's bars | 30 of 30 in the partition, 28 of 30 at the top (18 of 20 in control logic); 10 of 11 of the hold logic | whole sign-off runs, `make eco-mutants` |

Equivalence of the last netlist of the flow against the RTL passes at both levels of release 1.1 (`make equiv`). Sign-off's own RTL and equivalence checks pass at every level, the ECO's top against the patched RTL. The four mutants that survive at the top are described in doc/testbench.rst. The weaknesses found by reasoning, and the open misses with their figures, are listed in doc/handoff.rst.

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
| `make hold-mutants` | the eleven mutants of the weight hold against the testbench; it passes with 10 caught and `periods_held`, which no run can see under the specification, listed as a survivor |
| `make signoff` | every level rebuilt, the whole sign-off of both levels, the project's own checks and the weight hold's mutants |

The machine must have the sign-off command `signoff`, which judges every level and is a required tool, the team's synthesis, layout, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the units (`solver.rst`, `beam.rst`, `top.rst`), the model, the testbench, the ECO (`eco.rst`), the releases and the design review |
| `tests/mutants/` | the mutants of the weight hold and the script that runs them |
| `rtl/` | the SystemVerilog of both levels, listed in `rtl/files.f` |
| `model/` | the bit-accurate reference model and its tests |
| `tb/`, `tests/` | the top-level testbench, its cases and the units' own benches |
| `constraints/` | the SDC of each level and mode |
| `flow/`, `scripts/` | the layout scripts, one for each stage, the grade script and the project's checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration of each level, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
