#!/bin/bash
# Build and run the arithmetic unit testbenches with Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
mkdir -p "$build"
cd "$root"

run() {
  local top=$1
  shift
  echo "unit: building $top"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint --Mdir "$build/$top" --top-module "$top" -o "$top" "$@" > "$build/$top.log" 2>&1
  echo "unit: running $top"
  "$build/$top/$top" | grep -v "cases applied\|cases run"
}

run fp32_add_tb rtl/fp32_add.sv tests/unit/fp32_add_tb.sv
run fp32_mul_tb rtl/fp32_mul.sv tests/unit/fp32_mul_tb.sv
run fixed_to_fp32_tb rtl/fixed_to_fp32.sv tests/unit/fixed_to_fp32_tb.sv
run fp32_to_bf16_tb rtl/fp32_to_bf16.sv tests/unit/fp32_to_bf16_tb.sv
run norm_unit_tb rtl/nqg_pkg.sv rtl/fp32_add.sv rtl/clock_gate.sv tb/models/icg_model.sv rtl/norm_unit_clock_enable.sv rtl/norm_unit.sv tests/unit/norm_unit_tb.sv
echo "unit: all passed"
