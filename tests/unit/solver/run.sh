#!/bin/sh
# builds the solver's unit testbench in build/solver and runs it on both vector sets; the last line is the verdict
set -e
cd "$(dirname "$0")/../../.."
build=${SOLVER_BUILD:-build/solver}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p $build
python3 -m model.tests.test_solver > $build/model.log || { tail -20 $build/model.log; exit 1; }
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --assert \
  --top-module tb_solver --Mdir $build/obj \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  rtl/nsb_sram_256x32.sv rtl/nsb_clock_gate.sv rtl/nsb_divider.sv rtl/nsb_cordic.sv rtl/nsb_solver.sv \
  tests/unit/solver/tb_solver.sv > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }
$build/obj/Vtb_solver "$@" > $build/sim.log 2>&1 || true
grep -v '^- ' $build/sim.log | tail -20
grep -v '^- ' $build/sim.log | tail -1 | grep -q '^SOLVER UNIT PASS$'
$build/obj/Vtb_solver +vectors=tests/unit/solver/vectors_hold "$@" > $build/sim_hold.log 2>&1 || true
grep -v '^- ' $build/sim_hold.log | tail -20
grep -v '^- ' $build/sim_hold.log | tail -1 | grep -q '^SOLVER UNIT PASS$'
$build/obj/Vtb_solver +vectors=tests/unit/solver/vectors_cycle "$@" > $build/sim_cycle.log 2>&1 || true
grep -v '^- ' $build/sim_cycle.log | tail -20
grep -v '^- ' $build/sim_cycle.log | tail -1 | grep -q '^SOLVER UNIT PASS$'
