#!/usr/bin/env bash
# Unit benches of the nqg engine
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/unit}
mkdir -p "$build"
cd "$root"

passed=0
failed=0
models="tb/models/icg_model.sv tb/models/sram_models.sv"
fp="rtl/fp32_add.sv rtl/fp32_mul.sv rtl/fixed_to_fp32.sv rtl/fp32_to_bf16.sv"
control="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/handshake_source.sv rtl/handshake_destination.sv rtl/register_file.sv rtl/engine_control.sv rtl/clock_gate.sv tb/models/icg_model.sv"
front="rtl/clock_gate.sv rtl/skid_buffer.sv rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/activation_ingress.sv rtl/block_quantizer.sv rtl/square_sum_clock_enable.sv rtl/square_sum.sv rtl/vector_descriptor_clock_enable.sv rtl/front_end.sv rtl/activation_store.sv rtl/scale_store.sv rtl/fp32_add.sv rtl/fixed_to_fp32.sv rtl/norm_unit_clock_enable.sv rtl/norm_unit.sv"
gemv="rtl/clock_gate.sv rtl/skid_buffer.sv rtl/weight_ingress.sv rtl/activation_slot_clock_enable.sv rtl/activation_broadcast.sv rtl/mac_lane.sv rtl/row_scale_clock_enable.sv rtl/block_sum_bank.sv rtl/scale_accumulate.sv rtl/partial_row_clock_enable.sv rtl/partial_bank.sv rtl/row_finish.sv rtl/result_entry_clock_enable.sv rtl/result_output_clock_enable.sv rtl/result_egress.sv rtl/gemv.sv"

# build: name, top, files
build() {
  local name=$1
  local top=$2
  shift 2
  echo "unit: building $name"
  if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/$name" \
    --top-module "$top" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    echo "unit: FAIL $name does not build (log $build/$name.build.log)"
    tail -5 "$build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# run: name, plusargs; passes on exit 0 with no error line
run() {
  local name=$1
  shift
  local log="$build/$name.$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  if timeout 600 "$build/$name/sim" "$@" > "$log" 2>&1 && ! grep -qE '%Error|FAIL|Assertion failed' "$log"; then
    echo "unit: PASS $name $*"
    passed=$((passed + 1))
  else
    echo "unit: FAIL $name $* (log $log)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# reference model against the worked cases
build model_check model_check_tb tb/nqg_model_pkg.sv tb/model_check_tb.sv && run model_check

# arithmetic units
tests/unit/run_unit.sh "$build/arithmetic" > "$build/arithmetic.log" 2>&1
if [ $? = 0 ] && ! grep -qE 'FAIL|%Error' "$build/arithmetic.log"; then
  echo "unit: PASS arithmetic"
  passed=$((passed + 1))
else
  echo "unit: FAIL arithmetic (log $build/arithmetic.log)"
  failed=$((failed + 1))
fi

# front end and stores
build front_end fe_front_end_tb rtl/nqg_pkg.sv tests/unit/fe_model_pkg.sv $models $front tests/unit/fe_front_end_tb.sv
for test in directed random stall gating fullrate reset; do
  run front_end +test=$test +seed=1
done
build stores fe_store_tb rtl/nqg_pkg.sv $models rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/activation_store.sv rtl/scale_store.sv tests/unit/fe_store_tb.sv && run stores +seed=1

# GEMV datapath
build gemv gemv_tb rtl/nqg_pkg.sv tests/unit/gemv_fp_reference.sv $fp $models $gemv tests/unit/gemv_tb.sv && run gemv +seed=1

# control and the whole top
for bench in crossing register_file engine_control; do
  build "control_$bench" "ctl_${bench}_tb" --timescale 1ps/1ps rtl/nqg_pkg.sv $control "tests/unit/ctl_${bench}_tb.sv" && run "control_$bench"
done
build control_top ctl_top_tb --timescale 1ps/1ps rtl/nqg_pkg.sv $(ls rtl/*.sv | grep -v nqg_pkg) $models tests/unit/ctl_top_tb.sv && run control_top

# leaf clock enables, one run for each
enables="rtl/result_entry_clock_enable.sv rtl/result_output_clock_enable.sv rtl/partial_row_clock_enable.sv rtl/row_scale_clock_enable.sv rtl/activation_slot_clock_enable.sv rtl/square_sum_clock_enable.sv rtl/norm_unit_clock_enable.sv rtl/vector_descriptor_clock_enable.sv"
if build clock_enable clock_enable_tb rtl/nqg_pkg.sv $enables tests/unit/clock_enable_tb.sv; then
  for enable in result_entry result_output partial_row row_scale activation_slot square_sum norm_unit vector_descriptor; do
    run clock_enable +enable=$enable +seed=1
  done
fi

echo "unit: $passed passed, $failed failed"
[ "$failed" = 0 ]
