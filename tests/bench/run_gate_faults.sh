#!/usr/bin/env bash
# Planted faults against the clock gate rules
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/gate_rules_faults}
rtl=${2:-$root/rtl}
mkdir -p "$build"
cd "$root"

# A patch is named TEST.FAULT.patch, and run test=TEST must stop on a gate rule on the patched copy.
caught=0
missed=0
for patch in tests/bench/faults/*.patch; do
  name=$(basename "$patch" .patch)
  test=${name%%.*}
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl" "$copy/rtl"
  echo "faults: $name against test=$test"
  if ! patch -s -p1 -d "$copy" < "$patch" > "$copy/patch.log" 2>&1; then
    echo "faults: MISSED $name, the patch does not apply (log $copy/patch.log)"
    missed=$((missed + 1))
    continue
  fi
  if GATE_RULES_RUN="test=$test" tests/bench/run_gate_rules.sh "$copy/run" "$copy/rtl" > "$copy/run.log" 2>&1; then
    echo "faults: MISSED $name, test=$test passes (log $copy/run.log)"
    missed=$((missed + 1))
  elif grep -q "gate rules: FAIL test=$test[ ,]" "$copy/run.log" && grep -q "gate rules: .*passed an edge" "$copy"/run/test="$test"*.log; then
    echo "faults: CAUGHT $name"
    grep -h -m 1 "gate rules: .*passed an edge" "$copy"/run/test="$test"*.log
    caught=$((caught + 1))
  else
    echo "faults: MISSED $name, the run did not stop on a gate rule (log $copy/run.log)"
    missed=$((missed + 1))
  fi
done

if [ $((caught + missed)) = 0 ]; then
  echo "faults: FAIL no patch was found"
  missed=1
fi
echo "faults: $caught passed, $missed failed"
[ "$missed" = 0 ]
