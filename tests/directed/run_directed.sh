#!/usr/bin/env bash
# Directed tests of the nqg engine
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/directed}
rtl=${2:-$root/rtl}
icg_model=${DIRECTED_ICG_MODEL:-$root/tb/models/icg_model.sv}
sram_model=${DIRECTED_SRAM_MODEL:-$root/tb/models/sram_models.sv}
tests=${DIRECTED_TESTS:-"open_matrices error_under_gate reset_with_gates events_from_gated_banks staging_rows
  vector_keeps_epsilon vector_keeps_length vector_survives_disable vector_survives_apb_reset disabled_vector_waits
  apb_reset_word_sweep back_to_back_weights back_to_back_large ports_shut_in_reset late_port_inputs
  reset_drops_valid activation_rate"}
periods=${DIRECTED_PERIODS:-"0.909 0.833"}
mkdir -p "$build"
cd "$root"

# build the bench on the chosen sources, the package first
echo "directed: building the bench on $rtl with the clock gate model $icg_model"
sources="$rtl/nqg_pkg.sv $(ls "$rtl"/*.sv | grep -v '/nqg_pkg\.sv$')"
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --Mdir "$build/obj" --top-module nqg_directed_tb -o sim $sources "$icg_model" \
  "$sram_model" tb/nqg_model_pkg.sv tb/nqg_job_pkg.sv tests/directed/nqg_directed_tb.sv \
  > "$build/build.log" 2>&1; then
  echo "directed: FAIL the bench does not build (log $build/build.log)"
  grep -m 10 '%Error' "$build/build.log"
  echo "directed: 0 passed, 1 failed"
  exit 1
fi

# Run each test on its own at each period, so that a stop on a failed assertion ends one run
# only. The error limit lets the bench go on past an assertion and report its own checks.
passed=0
failed=0
for test in $tests; do
  for period in $periods; do
    picoseconds=$(awk -v period="$period" 'BEGIN { printf "%d", period * 1000 + 0.5 }')
    log="$build/$test.${picoseconds}ps.log"
    echo "directed: running $test at $period ns"
    timeout 600 "$build/obj/sim" +test="$test" +period_ns="$period" +verilator+error+limit+20 > "$log" 2>&1
    status=$?
    if [ "$status" = 0 ] && grep -qx "PASS $test" "$log" && ! grep -qE '%Error|Assertion failed|ERROR' "$log"; then
      echo "directed: PASS $test at $period ns"
      passed=$((passed + 1))
    else
      echo "directed: FAIL $test at $period ns (exit $status, log $log)"
      grep -m 8 -E '%Error|Assertion failed|ERROR|^FAIL' "$log"
      failed=$((failed + 1))
    fi
  done
done

if [ $((passed + failed)) = 0 ]; then
  echo "directed: FAIL no test was run"
  failed=1
fi
echo "directed: $passed passed, $failed failed"
[ "$failed" = 0 ]
