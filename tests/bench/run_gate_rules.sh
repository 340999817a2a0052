#!/usr/bin/env bash
# Testbench runs under the clock gate rules
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/gate_rules}
rtl=${2:-$root/rtl}
only=${GATE_RULES_RUN:-}
mkdir -p "$build"
cd "$root"

# take the sources and runs from the design description, with the rules ahead of the bench top
read_design() {
  python3 - "$1" "$rtl" <<'EOF'
import json, sys
design = json.load(open("design.json"))
key, rtl = sys.argv[1], sys.argv[2]
if key == "rtl":
    print(" ".join(rtl + path[len("rtl"):] if path.startswith("rtl/") else path for path in design["files"]))
elif key == "bench":
    files = [path for path in design["bench"]["files"] if path != "tests/bench/gate_rules.sv"]
    files.insert(files.index("tb/nqg_tb.sv"), "tests/bench/gate_rules.sv")
    print(" ".join(files))
else:
    print("\n".join(design["bench"]["plusargs"]))
EOF
}

rtl_files=$(read_design rtl) || exit 1
bench_files=$(read_design bench) || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1

# build the bench with the rules on the chosen sources
echo "gate rules: building the bench on $rtl"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --Mdir "$build/obj" --top-module nqg_tb -o bench \
  $rtl_files tb/models/icg_model.sv tb/models/sram_models.sv $bench_files > "$build/build.log" 2>&1; then
  echo "gate rules: FAIL the bench does not build (log $build/build.log)"
  grep -m 10 '%Error' "$build/build.log"
  exit 1
fi

# Run each entry of the bench's list, or those whose name starts with GATE_RULES_RUN (test=strips).
passed=0
failed=0
while IFS= read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  if [ -n "$only" ] && [ "$name" != "$only" ] && [ "${name#"$only",}" = "$name" ]; then
    continue
  fi
  log="$build/$name.log"
  echo "gate rules: running $name"
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -qE '%Error|%Fatal|Assertion failed|BENCH FAIL' "$log"; then
    echo "gate rules: PASS $name ($(grep -m 1 'clock gates watched' "$log"))"
    passed=$((passed + 1))
  else
    echo "gate rules: FAIL $name (exit $status, log $log)"
    grep -m 4 -E 'gate rules: .*(passed|closed|found)|%Error|%Fatal|BENCH FAIL' "$log"
    failed=$((failed + 1))
  fi
done <<< "$(read_design plusargs)"

if [ $((passed + failed)) = 0 ]; then
  echo "gate rules: FAIL no run was selected"
  failed=1
fi
echo "gate rules: $passed passed, $failed failed"
[ "$failed" = 0 ]
