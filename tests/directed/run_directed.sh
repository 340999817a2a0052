#!/usr/bin/env bash
# Directed tests of the nqg engine
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/directed}
rtl=${2:-$root/rtl}
tests=${DIRECTED_TESTS:-"open_matrices error_under_gate reset_with_gates events_from_gated_banks staging_rows"}
mkdir -p "$build"
cd "$root"

# build the bench on the chosen sources, the package first
echo "directed: building the bench on $rtl"
sources="$rtl/nqg_pkg.sv $(ls "$rtl"/*.sv | grep -v '/nqg_pkg\.sv$')"
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --Mdir "$build/obj" --top-module nqg_directed_tb -o sim $sources tb/models/icg_model.sv \
  tb/models/sram_models.sv tb/nqg_model_pkg.sv tb/nqg_job_pkg.sv tests/directed/nqg_directed_tb.sv \
  > "$build/build.log" 2>&1; then
  echo "directed: FAIL the bench does not build (log $build/build.log)"
  grep -m 10 '%Error' "$build/build.log"
  echo "directed: 0 passed, 1 failed"
  exit 1
fi

# Run each test on its own, so that a stop on a failed assertion ends one test only. The
# error limit lets the bench go on past an assertion and report its own checks.
passed=0
failed=0
for test in $tests; do
  log="$build/$test.log"
  echo "directed: running $test"
  timeout 600 "$build/obj/sim" +test="$test" +verilator+error+limit+20 > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && grep -qx "PASS $test" "$log" && ! grep -qE '%Error|Assertion failed|ERROR' "$log"; then
    echo "directed: PASS $test"
    passed=$((passed + 1))
  else
    echo "directed: FAIL $test (exit $status, log $log)"
    grep -m 8 -E '%Error|Assertion failed|ERROR|^FAIL' "$log"
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) = 0 ]; then
  echo "directed: FAIL no test was run"
  failed=1
fi
echo "directed: $passed passed, $failed failed"
[ "$failed" = 0 ]
