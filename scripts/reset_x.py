#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from liberty_cells import make_models, module_names, physical_stubs

ROOT = Path(__file__).resolve().parent.parent
BENCH = [ROOT / "tests/reset/icg_x_model.sv", ROOT / "tb/models/sram_models.sv", ROOT / "tests/reset/reset_x_tb.sv"]


def simulate(name, files, build, options):
    stem = name.replace("netlist ", "").replace(".", "_")
    listing = build / f"{stem}.f"
    log = build / f"{stem}.log"
    listing.write_text("".join(f"{path}\n" for path in files))
    print(f"Simulating the {name} from an unknown start ({len(files)} files)", flush=True)
    plusargs = f"+reset_clk_cycles={options.reset_clk_cycles}" if options.reset_clk_cycles is not None else ""
    command = ["make", "--no-print-directory", "-f", str(ROOT / "tools/sim.mk"), "four-state-sim",
               f"SIM_FILES={listing}", "SIM_TOP=reset_x_tb", f"SIM_SEED={options.seed}", f"SIM_LOG={log}",
               f"SIM_THREADS={options.threads}", f"SIM_ARGS={plusargs}"]
    code = subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    return judge(name, log, code)


def judge(name, log, code):
    """Passes when no control output was unknown, and no assertion failed once the resets were released."""
    if not log.is_file():
        print(f"{name}: no log")
        return False
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"([\d.]+ ns:|Both resets|Resets released|RESET X)", line):
            print(f"  {line}")
    released = re.search(r"released at (\d+) ps", text)
    if not released:
        print(f"{name}: the simulation did not reach the end of reset (exit {code}), see {log}")
        return False
    failed_times = [int(time) for time in re.findall(r"assertion failed\s*\n\s*Time: (\d+)", text)]
    early = [time for time in failed_times if time < int(released[1])]
    late = [time for time in failed_times if time >= int(released[1])]
    errors = len(re.findall(r"^ERROR:", text, re.M))
    passed = True
    if early:
        print(f"  note: {len(early)} assertions failed before the resets were released, the last at {max(early)} ps")
    if "RESET X PASS" not in text or "RESET X FAIL" in text:
        unknown = re.search(r"RESET X FAIL: (.*)", text)
        print(f"{name}: {unknown[1] if unknown else f'no verdict (exit {code})'}, see {log}")
        passed = False
    if late:
        print(f"{name}: {len(late)} assertions failed after the resets, the first at {min(late)} ps")
        passed = False

    # The simulator ends with an error on any failed assertion, so a failed run passes only where
    # every error it printed is one of the early assertions.
    if passed and code != 0 and not (early and errors == len(early)):
        print(f"{name}: the simulator exited {code}, see {log}")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, action="append", default=[])
    parser.add_argument("--reset-clk-cycles", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # the RTL as the design description lists it
    design = json.loads((ROOT / "design.json").read_text())
    results = {"RTL": simulate("RTL", [ROOT / path for path in design["files"]] + BENCH, build, options)}

    # each netlist with cells from Liberty
    cells = build.parent / "cells/liberty_cells.v"
    for index, netlist in enumerate(options.netlist):
        if not netlist.is_file():
            print(f"{netlist} is missing")
            results[str(netlist)] = False
            continue
        if not make_models(cells):
            print(f"cell models could not be made, see {cells.with_suffix('.log')}")
            results[str(netlist)] = False
            continue
        text, wired = physical_stubs(netlist.read_text(), module_names(cells, netlist, *BENCH))
        if wired:
            print(f"{netlist}: no model for {', '.join(wired)}")
            results[str(netlist)] = False
            continue
        stubs = build / f"physical_cells_{index}.v"
        stubs.write_text(text)
        results[str(netlist)] = simulate(f"netlist {netlist.name}", [netlist.resolve(), cells, stubs] + BENCH, build,
                                         options)

    failed = [name for name, passed in results.items() if not passed]
    summary = ", ".join(f"{name} {'passes' if passed else 'fails'}" for name, passed in results.items())
    print(f"{'FAIL' if failed else 'PASS'} reset from X: {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
