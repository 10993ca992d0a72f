#!/bin/sh
# builds the partition's unit testbench in build/beam and runs it; the last line is the verdict
set -e
cd "$(dirname "$0")/../../.."
build=${BEAM_BUILD:-build/beam}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p $build
python3 -m tests.unit.beam.gen_vectors > $build/gen.log
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --assert \
  --top-module tb_beam --Mdir $build/obj \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  rtl/nsb_sram_256x32.sv rtl/nsb_sram_256x64.sv rtl/nsb_clock_gate.sv \
  rtl/nsb_pilot_store.sv rtl/nsb_fit.sv rtl/nsb_coef_bank.sv rtl/nsb_interp.sv rtl/nsb_phase.sv \
  rtl/nsb_lane.sv rtl/nsb_combine.sv rtl/nsb_beam.sv \
  tests/unit/beam/tb_beam.sv > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }
case=tests/unit/beam/case.txt
args="+cycles=$(awk '$1=="cycles"{print $2}' $case) +beams=$(awk '$1=="beams"{print $2}' $case)"
args="$args +status=$(awk '$1=="status"{print $2}' $case)"
$build/obj/Vtb_beam $args "$@" > $build/sim.log 2>&1 || true
grep -v '^- ' $build/sim.log | tail -40
tail -1 $build/sim.log | grep -q '^BEAM UNIT PASS$'
