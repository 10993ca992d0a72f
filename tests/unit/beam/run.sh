#!/bin/sh
# builds the partition's unit testbench in build/beam and runs it; exits 0 only on the bench's pass line
set -e
cd "$(dirname "$0")/../../.."
build=${BEAM_BUILD:-build/beam}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p $build

# The vectors are written into the build folder, not over the committed ones, so that checks reading the
# sources beside this script never see a file half written. BEAM_VECTORS names another folder of them.
vectors=${BEAM_VECTORS:-$build/vectors}
if [ -z "${BEAM_VECTORS:-}" ]; then
  python3 -m tests.unit.beam.gen_vectors --output $vectors > $build/gen.log 2>&1 || { tail -20 $build/gen.log; exit 1; }
fi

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

# run settings
settings=""
for key in cycles beams status fit_clocks; do
  value=$(awk -v key=$key '$1 == key { print $2 }' $vectors/case.txt)
  case "$value" in
    ''|*[!0-9]*) echo "beam unit: no number for $key in $vectors/case.txt"; exit 1;;
  esac
  settings="$settings +$key=$value"
done

# Verilator's closing report lines start with '- ' and follow the verdict, so the verdict is the last other line.
status=0
$build/obj/Vtb_beam +folder=$vectors $settings "$@" > $build/sim.log 2>&1 || status=$?
grep -v '^- ' $build/sim.log | tail -40
verdict=$(grep -v '^- ' $build/sim.log | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "BEAM UNIT PASS" ]; then
  echo "beam unit: the bench exited $status with the last line '$verdict'"
  exit 1
fi
