# horncastle-nsb

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam satellite payload chip, on IHP SG13G2 under a 15-year space grade at 150 MHz. One instance serves an eight-element feed cluster and forms four beams from a channelized 160-bit AXI4-Stream of 256-bin frames. A shared solver updates a QR factor at each of the sixteen pilot bins by Givens rotations and solves each beam's unit-gain constraint on it. Four copies of one hardened beam partition interpolate the weights in gain and delay between pilots and form one beamformed bin every two clocks. The beams leave on a 128-bit AXI4-Stream on the link clock.

![Top level of release 1.4](doc/images/nsb_top_eco2.png)

The picture is the routed top level of release 1.4, drawn by `make eco-pictures`. Its spare groups, with the 15 spares that release 1.4's metal-only ECO took marked, are in [doc/images/nsb_top_eco2_spares.png](doc/images/nsb_top_eco2_spares.png). The partition's layout is in [doc/images/nsb_beam.png](doc/images/nsb_beam.png), release 1.3's top and the spare groups of each level of release 1.3 in [doc/images/nsb_top.png](doc/images/nsb_top.png), [doc/images/nsb_top_spares.png](doc/images/nsb_top_spares.png) and [doc/images/nsb_beam_spares.png](doc/images/nsb_beam_spares.png), drawn by `make route-pictures` and `make spare-pictures`, and the band's congestion at global route of release 1.0 in [doc/images/nsb_top_band_congestion.png](doc/images/nsb_top_band_congestion.png).

## Status

**Release 1.4.1 is commit 2d2027d** (release note [doc/release.rst](doc/release.rst), run record [runs/2026-12-24-release-1.4.1.rst](runs/2026-12-24-release-1.4.1.rst)). It is release 1.4 with the clock rule's spacing kept by the metal-only ECO: the ECO's route keeps 0.42 um from every held clock trunk on Metal4 and Metal5, one new wire of release 1.4 that came 0.216 um from a trunk moved one track, and the clock rule check now measures the spacing at every level. The partition and release 1.3's top are byte-equal to release 1.4's. `make signoff` ran in a clean clone of d75d062 and the `--release` runs at 2d2027d. The power of release 1.4 by unit, cell class and gating candidate is in [runs/2026-12-24-release-1.4-power.rst](runs/2026-12-24-release-1.4-power.rst).

**Release 1.4 is commit 792651e** (release note [doc/release.rst](doc/release.rst), run record [runs/2026-12-24-release-1.4.rst](runs/2026-12-24-release-1.4.rst)). It adds `STATUS` bit 6 `CARRIER_FAULT` to release 1.3's routed top as a metal-only ECO from that top's spare cells (the level `nsb_top_eco2`, [doc/eco.rst](doc/eco.rst)), and hands off the ECO's top. No cell is added, removed, moved or resized: 15 spares are connected by new wiring on Metal1 to Metal5, and 39 nets are routed again while every other net keeps its wiring. The partition and the ECO's start are release 1.3's (commit 8da843d), byte for byte. Every figure in the table below comes from one clean clone with an empty build folder: `make signoff` at c4d72d9 built the three levels and signed off the partition and release 1.3's top, the ECO level's run followed at b4d3b96, which adds the patched copy's synthesis to `make eco` (the ECO's layout was unchanged), and the `--release` runs, the hand-off and `make equiv` ran at 792651e, which adds the recorded figures. Releases are named by commit: 1.0 was 6f05408, 1.1 was 31ad128, 1.2 was d499de9 and 1.3 was 8da843d.

- **Signed off (release 1.4.1):** the partition `nsb_beam`, with `SIGNOFF PASS` in its whole run (28 checks) and its `--release` run (29 checks).
- **Signed off (release 1.4.1):** release 1.3's top `nsb_top`, the ECO's start, with `SIGNOFF PASS` in its whole run (30 checks) and its `--release` run (31 checks).
- **Signed off (release 1.4.1):** the hand-off top `nsb_top_eco2`, with `SIGNOFF PASS` in its whole run (31 checks, the `frozen` check with `base_layers` kept among them) and its `--release` run (32 checks).
- **Open items:** none. `signoff/pending` is empty.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| partition throughput, clocks per bin | 2.0 | 2.000 | whole sign-off runs, bench `workload` |
| solve time, clocks per pilot | 1,024 | 988 | whole sign-off runs, bench `solver` |
| null shortfall against the exact per-bin solution | 3 dB | -9.76 dB (bench, bins 0 to 255), -4.7 dB worst of three scenarios (model) | whole sign-off runs, bench `null`, and `make model` |
| latency, input register to FIFO write | 13 clocks | 11 clocks | assertion `latency_held` in every bench run, and `make risks` on release 1.3's build ([runs/2026-12-24-release-1.3-measurements.rst](runs/2026-12-24-release-1.3-measurements.rst)) |
| setup slack, `clk_core` | 0 | +0.202 ns partition, +0.155 ns top (release 1.3's +0.135 ns) | whole sign-off runs |
| hold slack | 0 | +0.061 ns partition, +0.064 ns top | whole sign-off runs |
| clock transition at register pins, typical | 150 ps (sign-off) | 106 ps partition, 122 ps top | whole sign-off runs |
| skew and insertion across the hierarchy | 0.7 ns, 5.1 ns | 0.412 ns, 2.837 ns (`clk_core`, 26,805 registers) | `make eco-checks` |
| clock transition, flat, slow corner | 0.4 ns | 0.334 ns | `make eco-checks` |
| flat setup and hold across the hierarchy | 0 | +0.303 ns setup (slow), +0.061 ns hold (fast), `clk_core` | `make eco-checks` |
| clock trunks on double width and spacing, Metal4 and Metal5 | every trunk | every trunk on the rule and no narrow segment on Metal4 and Metal5; 3.4% of the partition's trunk wire and 4.9% of the top's off those layers, in pieces into pins | `make layout-checks` |
| clock trunk spacing, Metal4 and Metal5 | twice the layer's (0.42 um) from other signal wire | 0 of 2,088 trunk pieces in the partition, 0 of 3,389 at release 1.3's top and at the ECO's top (release 1.4 had 1, at 0.216 um); tapers into pins keep the layer's spacing and are counted apart (7 and 9 within 0.42 um, closest 0.275 um) | `make layout-checks`, `make eco-checks` (release 1.4.1) |
| hold buffers | under 2% of cell area | 0.49% partition, 0.33% top | `make layout-checks` |
| partition utilization | 66% | 67.2% of rows without spares, 68.5% with them | `make layout-checks` |
| channels between partitions | 40 um at most | 39.84 um | `make layout-checks` |
| outline | under 7 mm2, about 1.5:1 | 6.90 mm2, 3,224.16 x 2,139.48 um, 1.51:1, release 1.2's and unchanged by the ECO | top's `goals` check and `make check-floorplan` |
| spare cells | about 2% of each level's cell area (the plan's rule) | 13,717 um2 in 24 groups (partition), 22,290 um2 in 39 groups (release 1.3's top), of which release 1.4 took 15 cells and left 22,105 um2; every spare as listed at every stage, and the 15 taken as listed with their roles | `make spare-check`, `make spare-check-faults` |
| static IR drop | 1.5% partition, 1.0% top, 2.5% added | 0.120% partition, 0.282% top fed from flip-chip bumps at 200 um, 0.401% added | whole sign-off runs and `make eco-checks` |
| scan chains | under 1,500 flops | 8 chains a partition (596 the longest), 41 at the top (970 the longest), spare flops included | `make checks` |
| cells at synthesis | 54,000 and 40,000 (limits) | 36,592 partition, 54,824 top with its buffers (the patched RTL's synthesis; release 1.3's 54,938) | whole sign-off runs (size passes at every level) |
| DRC, LVS | no violation | clean at every level (the partition with the kit's main and extra rules, the tops with the main rules); LVS clean at every level; the stricter antenna deck of the sign-off notes finds no violation on release 1.3's or release 1.4's top | whole sign-off runs, [runs/2026-12-24-release-1.4.rst](runs/2026-12-24-release-1.4.rst) |
| mutants caught | sign-off's bars | 30 of 30 in the partition, 28 of 30 at each top (18 of 20 in control logic); 10 of 11 of the hold logic; 13 of 13 of the carrier fault flag | whole sign-off runs, `make hold-mutants`, `make eco-mutants` |

Equivalence of the last netlist of the flow against the RTL passes at each level (`make equiv`, the ECO's netlist against the patched RTL). Sign-off's own RTL and equivalence checks pass at each level. The four mutants that survive at the top are described in doc/testbench.rst. The weaknesses found by reasoning are listed in doc/handoff.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's tests, checks the committed expected files against the model, runs the sign-off command's bench, mutant and coverage checks at both levels, runs release 1.4's patched model, testbench and flag mutants, takes both levels through the flow to routed GDS and the ECO through its held route to its views, holds the ECO's top to the clock rule's width and spacing, holds the routed layouts to their slack, routing and the pending list, holds the placed design to the floorplan and scan targets, holds every spare cell to its list at every stage and sees that check fail on planted faults, runs the weight hold's mutants and the unit testbenches of the solver and the partition, proves the last netlists equal to the RTL, and runs the early sign-off on the placed layouts. Its last line counts the checks that passed and failed. After the grade and the ECO's patched sources, the layout steps run on four threads beside the function steps on seven, each chain in order and each output line headed by its chain's name. On a clean clone of 83ae760 with an empty HOME, `.ci/run` passed all 23 steps in 838 s, against 1,821 s for the 20 steps run one after another on 9393445, and the layout chain set the time. `make signoff` rebuilds every level and runs the whole sign-off and the project's own checks, outside CI.

| command | what it does |
|---|---|
| `make model` | the reference model's tests, including the null-depth criterion |
| `make -f tb/bench.mk bench` | every testbench run in Verilator |
| `make route views` | both levels from the grade and synthesis to routed GDS, and both levels' LEF and Liberty views |
| `make handoff` | the hand-off folder: each level's GDS, LEF, Liberty, netlist, SPEF, SDC with its values resolved, pin order, supply pins, scan chains, spare list and spare picture, and the grade (doc/handoff.rst) |
| `make handoff-check` | the hand-off SDCs timed against the project's, endpoint by endpoint |
| `make risks` | the known risks measured on the routed layout: the input bus's route, the lanes' slack under aging and the latency (doc/handoff.rst) |
| `make congestion-pictures` | pictures of each level's congestion at global route |
| `make check-floorplan` | the floorplan and scan check of the placed design |
| `make checks`, `make layout-checks` | the scan chain flush, four-state reset and netlist null checks, and the layout checks across the hierarchy |
| `make equiv` | equivalence of each level's last netlist with the RTL |
| `make spare-check`, `make spare-check-faults` | every spare cell held to its level's list in each database from the spares' stage to the final one, and the same check on a copy with planted faults, which it must fail |
| `make spare-pictures` | each level's spare groups over its floorplan |
| `make ci` | every check of a landing |
| `make hold-mutants` | the eleven mutants of the weight hold against the testbench; it passes with 10 caught and `periods_held`, which no run can see under the specification, listed as a survivor |
| `make flag-mutants` | the 13 mutants of `CARRIER_FAULT` against the testbench, each of which must be caught |
| `make gate-faults` | 13 planted faults of the clock gates: gates closed in a clock in which their register loads, each caught by its own assertion, and the interpolator's gates stuck open or shut |
| `make clock-gates` | each clock gate's branch at each level: the tree cells above it, and the buffers, sinks and levels below it |
| `make power-breakdown` | the power of each level's sign-off run by unit, class of cell and register, with each SRAM's enabled clocks |
| `make signoff` | both levels rebuilt, the whole sign-off of each, the project's own checks, the mutants of the weight hold and of `CARRIER_FAULT`, and the planted gate faults |

The machine must have the sign-off command `signoff`, which judges every level and is a required tool, the team's synthesis, layout, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the units (`solver.rst`, `beam.rst`, `top.rst`), the model, the testbench, the ECO procedures (`eco.rst`), the releases and the design review |
| `tests/mutants/` | the mutants of the weight hold and of `CARRIER_FAULT`, the planted gate faults, and the script that runs them |
| `rtl/` | the SystemVerilog of both levels, listed in `rtl/files.f` |
| `model/` | the bit-accurate reference model and its tests |
| `tb/`, `tests/` | the top-level testbench, its cases and the units' own benches |
| `constraints/` | the SDC of each level and mode |
| `flow/`, `scripts/` | the layout scripts, one for each stage, the grade script and the project's checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration of each level, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
