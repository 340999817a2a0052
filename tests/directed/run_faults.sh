#!/usr/bin/env bash
# Planted faults against the directed tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/directed_faults}
rtl=${2:-$root/rtl}
mkdir -p "$build"
cd "$root"

# A patch is named TEST.FAULT.patch, and TEST must fail on the patched copy of the sources.
caught=0
missed=0
for patch in tests/directed/faults/*.patch; do
  name=$(basename "$patch" .patch)
  test=${name%%.*}
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl" "$copy/rtl"
  echo "faults: $name against $test"
  if ! patch -s -p1 -d "$copy" < "$patch" > "$copy/patch.log" 2>&1; then
    echo "faults: MISSED $name, the patch does not apply (log $copy/patch.log)"
    missed=$((missed + 1))
    continue
  fi
  if DIRECTED_TESTS="$test" tests/directed/run_directed.sh "$copy/run" "$copy/rtl" > "$copy/run.log" 2>&1; then
    echo "faults: MISSED $name, $test passes (log $copy/run.log)"
    missed=$((missed + 1))
  elif grep -q "directed: FAIL $test " "$copy/run.log"; then
    echo "faults: CAUGHT $name"
    grep -h -m 3 -E 'ERROR|%Error' "$copy/run/$test".*ps.log
    caught=$((caught + 1))
  else
    echo "faults: MISSED $name, the bench did not run (log $copy/run.log)"
    missed=$((missed + 1))
  fi
done

echo "faults: $caught passed, $missed failed"
[ "$missed" = 0 ]
