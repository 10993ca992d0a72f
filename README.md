# horncastle-nsb

horncastle-nsb is the frequency-interpolated null-steering beamformer of a multibeam satellite payload chip, on IHP SG13G2 under a 15-year space grade at 150 MHz. One instance serves an eight-element feed cluster and forms four beams from a channelized 160-bit AXI4-Stream of 256-bin frames. A shared solver updates a QR factor at each of the sixteen pilot bins by Givens rotations and solves each beam's unit-gain constraint on it. Four copies of one hardened beam partition interpolate the weights in gain and delay between pilots, the small ones in I and Q, and form one beamformed bin every two clocks. The beams leave on a 128-bit AXI4-Stream on the link clock.

![Top level of release 1.7's candidate](doc/images/nsb_top.png)

The picture is the routed top level of release 1.7's candidate (6de4bd3), drawn by `make route-pictures` in its release clone. The partition's layout is in [doc/images/nsb_beam.png](doc/images/nsb_beam.png), the spare groups of each level in [doc/images/nsb_top_spares.png](doc/images/nsb_top_spares.png) and [doc/images/nsb_beam_spares.png](doc/images/nsb_beam_spares.png) (`make spare-pictures`, release 1.5), and the band's congestion at global route of release 1.0 in [doc/images/nsb_top_band_congestion.png](doc/images/nsb_top_band_congestion.png).

## Status

**Release 1.7 is not signed off. Release 1.4.1 (commit 2d2027d) is the last signed-off release**, and it still builds from its own commit ([doc/release.rst](doc/release.rst)).

Release 1.7's candidate is commit 6de4bd3, the design and layout of 8d23c1d with documents (run record [runs/2026-12-25-release-1.7-small-gains.rst](runs/2026-12-25-release-1.7-small-gains.rst)). It mends the null criterion for every phase sequence of the snapshots. A pilot gain below 0x400 is set by the errors of the pilot solution, and a fit in gain and delay carried those independent errors into the nulls between pilots, so that the model's check missed the criterion by up to 6.9 dB with four of 22 seeds. The solver now also writes such a weight as I and Q, and the partition fits a segment whose pilots all have small gains on I and Q ([doc/beam.rst](doc/beam.rst), "Small gains"). The model's check now runs every scenario with 22 seeds and gives -5.0 dB at worst ([doc/model.rst](doc/model.rst), "Results"). The band takes 135 rows, so the die is 3,224.16 by 2,165.94 um, and the partitions' clock pins are balanced one stage after the top's registers. A clean clone of 6de4bd3 gave `SIGNOFF PASS` at both levels in their whole runs (29 checks in the partition, 30 at the top), and the project's checks passed. Both levels also gave `SIGNOFF PASS` with `--release` at a29fdbb, which adds the record of those runs (30 and 31 checks). The partition's placed utilization misses the specification's 66% and stands in `signoff/pending`, so release 1.7 is not signed off.

- **Signed off by the sign-off command (release 1.7's candidate):** the partition `nsb_beam` and the top `nsb_top`, each in its whole run and with `--release`.
- **Open:** the partition's utilization (73.6% of its rows placed, against 66%), with its figure and cause in `signoff/pending`. The sign-off setup slack of +0.054 ns in the partition and +0.062 ns at the top lies under the +0.10 ns that the project has kept from release 1.5 on, and the partition's power of 41.85 mW lies 0.15 mW under its goal ([doc/handoff.rst](doc/handoff.rst)).

The ECO scripts of release 1.4's metal-only fix (`flow/eco*.tcl`, `flow/eco_*.py`, [doc/eco.rst](doc/eco.rst)) stay in the tree outside the build and CI; they run at commit 2d2027d, release 1.4.1, on release 1.3's routed top.

Figures below are those of release 1.7's clean-clone run (6de4bd3) unless the row says otherwise.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| power, partition | 42.0 mW (release 1.4: 47.74 mW) | 41.85 mW | whole run of the partition, workload at the typical corner |
| power, top with its four partitions | 235.0 mW (release 1.4: 267.74 mW) | 222.17 mW | whole run of the top, workload at the typical corner |
| partition throughput, clocks per bin | 2.0 | 2.000 | whole sign-off runs, bench `workload` |
| solve time, clocks per pilot | 1,024 | 988 | whole sign-off runs, bench `solver` |
| null shortfall against the exact per-bin solution | 3 dB | -9.69 dB (bench, bins 0 to 255), -5.0 dB worst of three scenarios with 22 phase sequences each (model) | whole sign-off runs, bench `null`, and `make model` |
| latency, input register to FIFO write | 13 clocks | 11 clocks | assertion `latency_held` in every bench run |
| setup slack, `clk_core` | 0, and +0.10 ns kept from release 1.5 on | +0.054 ns partition, +0.062 ns top (both **under** the +0.10 ns kept; input ports `carrier_bin[5]` and `s_axis_tdata[104]`) | whole sign-off runs |
| hold slack, fast corner | 0, and +0.05 ns kept from release 1.5 on | +0.060 ns partition, +0.112 ns top | whole sign-off runs |
| clock transition at register pins, typical | 150 ps (sign-off) | 110 ps partition, 120 ps top | whole sign-off runs |
| skew and insertion across the hierarchy | 0.7 ns, 5.1 ns | 0.521 ns, 3.890 ns (`clk_core`, 28,624 registers), on each corner's parasitics | `make layout-checks` |
| clock transition, flat, slow corner | 0.4 ns | 0.347 ns | `make layout-checks` |
| flat setup and hold across the hierarchy | 0 | +0.100 ns setup (slow), +0.060 ns hold (fast), `clk_core`, on each corner's parasitics | `make layout-checks` |
| clock trunks on double width and spacing, Metal4 and Metal5 | every trunk | every trunk on the rule and no narrow segment; 1.8% of the partition's trunk wire and 5.5% of the top's off those layers, in pieces into pins | `make layout-checks` |
| clock trunk spacing, Metal4 and Metal5 | twice the layer's (0.42 um) from other signal wire | 0 of 2,368 trunk pieces in the partition, 0 of 5,386 at the top; tapers into pins keep the layer's spacing and are counted apart (4 and 24 within 0.42 um, closest 0.275 um) | `make layout-checks` |
| hold buffers | under 2% of cell area | 0.94% partition, 0.93% top | `make layout-checks` |
| partition utilization | 66% | **missed:** 73.6% of rows placed (the floorplan check allows 62% to 70%), 76.6% with spares after routing, at release 1.2's 215 rows; in `signoff/pending` | `make check-floorplan`, `make layout-checks` |
| channels between partitions | 40 um at most | 39.84 um | `make layout-checks` |
| outline | under 7 mm2, about 1.5:1 | 6.98 mm2, 3,224.16 x 2,165.94 um, 1.49:1, with a band of 135 rows | top's `goals` check and `make check-floorplan` |
| spare cells | about 2% of each level's cell area (the plan's rule) | 16,003 um2 (partition, 1,288 cells), 22,290 um2 (top, 1,794 cells); every spare as listed at every stage | `make spare-check`, `make spare-check-faults` |
| static IR drop | 1.5% partition, 1.0% top, 2.5% added | 0.089% partition, 0.308% top fed from flip-chip bumps at 200 um, 0.397% added | whole sign-off runs and `make layout-checks` |
| scan chains | under 1,500 flops | 8 chains a partition (643 the longest), 41 at the top (1,010 the longest), spare flops included | `make checks`, `make check-floorplan` |
| cells at synthesis | 54,000 (limit) | 42,254 partition, 59,372 top with its buffers | whole sign-off runs (size passes at every level) |
| DRC, LVS | no violation | clean at both levels (the partition with the kit's main and extra rules, the top with the main rules); LVS clean at both levels | whole sign-off runs |
| mutants caught | sign-off's bars | 26 of 30 in the partition (20 of 20 in control logic; its four survivors lie on the path of small gains, which only the `forget_low` run reaches, and are caught with it), 26 of 30 at the top (16 of 20 in control logic); 10 of 11 of the hold logic; 13 of 13 of the carrier fault flag; 20 of 20 planted gate faults | whole sign-off runs, `make hold-mutants`, `make flag-mutants`, `make gate-faults` |

Equivalence of the last netlist of the flow against the RTL passes at each level (`make equiv`). Sign-off's own RTL and equivalence checks pass at each level. The mutants that survive at both levels are described in doc/testbench.rst. The weaknesses found by reasoning are listed in doc/handoff.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's tests, checks the committed expected files against the model, runs every testbench run, runs the sign-off command's bench, mutant and coverage checks at both levels, takes both levels through the flow to routed GDS, holds the routed layouts to their slack, routing and the pending list, holds the placed design to the floorplan and scan targets, holds every spare cell to its list at every stage and sees that check fail on planted faults, runs the unit testbenches of the solver and the partition, the mutants of the weight hold and of `CARRIER_FAULT` and the planted gate faults, proves the last netlists equal to the RTL, and runs the early sign-off on the placed layouts. Its last line counts the checks that passed and failed. After the grade, the layout steps run on four threads beside the function steps on seven, each chain in order and each output line headed by its chain's name. On a clean clone of 7955141, which holds release 1.7's candidate and its record, with an empty HOME, `.ci/run` passed all 19 steps in 1,017 s. `make signoff` rebuilds both levels and runs the whole sign-off and the project's own checks, outside CI.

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
| `make gate-faults` | 20 planted faults of the clock gates: gates closed in a clock in which their register loads, each caught by its own assertion, the interpolator's gates stuck open or shut, the gates that open during reset shut in reset, and the fitter's gate open while idle |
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
