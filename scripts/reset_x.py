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
sys.path.insert(0, str(ROOT / "tools"))
from sim_log import ASSERTION_FAILED, ASSERTION_HEAD, ERROR_LINE, is_assertion  # noqa: E402

BENCH = [ROOT / "tests/reset/icg_x_model.sv", ROOT / "tb/models/sram_models.sv", ROOT / "tests/reset/reset_x_tb.sv"]


def simulate(name, files, build, options):
    stem = name.replace("netlist ", "").replace(".", "_")
    listing = build / f"{stem}.f"
    log = build / f"{stem}.log"
    listing.write_text("".join(f"{path}\n" for path in files))
    print(f"Simulating the {name} from an unknown start ({len(files)} files)", flush=True)
    plusargs = f"+period_ns={options.period_ns}"
    if options.reset_clk_cycles is not None:
        plusargs += f" +reset_clk_cycles={options.reset_clk_cycles}"
    command = ["make", "--no-print-directory", "-f", str(ROOT / "tools/sim.mk"), "four-state-sim",
               f"SIM_FILES={listing}", "SIM_TOP=reset_x_tb", f"SIM_SEED={options.seed}", f"SIM_LOG={log}",
               f"SIM_THREADS={options.threads}", f"SIM_ARGS={plusargs}"]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)

    # take the simulator's own exit code from make's error line
    exited = re.search(r"\] Error (\d+)", run.stderr)
    code = int(exited[1]) if exited else run.returncode
    return judge(name, log, code)


def judge(name, log, code):
    """Passes when the simulator exited 0, no control output was unknown and no assertion failed."""
    if not log.is_file():
        print(f"{name}: no log")
        return False
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"([\d.]+ ns:|Both resets|rst_n released|presetn released|Resets released|RESET X)", line):
            print(f"  {line}")
    released = re.search(r"Resets released at (\d+) ps", text)
    core = re.search(r"rst_n released at (\d+) ps", text)
    apb = re.search(r"presetn released at (\d+) ps", text)
    if not (released and core and apb):
        print(f"{name}: the simulation did not reach the end of reset (exit {code}), see {log}")
        return False
    passed = True

    # Both resets are asserted from time zero, so every assertion failure counts, the ones in the
    # synchronizer's first cycles included. An assertion must wait for a known reset itself.
    failures = ASSERTION_FAILED.findall(text)
    reported = len(ASSERTION_HEAD.findall(text))
    if reported != len(failures):
        print(f"{name}: {reported - len(failures)} assertion failures without a time and scope, see {log}")
        passed = False
    for source, time, scope in failures[:10]:
        print(f"  assertion {scope} failed at {time} ps ({source})")
    if failures:
        source, time, scope = failures[0]
        print(f"{name}: {len(failures)} assertion failures, the first {scope} at {time} ps "
              f"(rst_n released at {core[1]} ps, presetn at {apb[1]} ps)")
        passed = False

    # any other error line, such as the bench's own verdict
    others = [line for line in ERROR_LINE.findall(text) if not is_assertion(line)]
    for line in others[:10]:
        print(f"  {line}")

    if "RESET X PASS" not in text or "RESET X FAIL" in text:
        unknown = re.search(r"RESET X FAIL: (.*)", text)
        print(f"{name}: {unknown[1] if unknown else f'no verdict (exit {code})'}, see {log}")
        passed = False
    if code != 0:
        print(f"{name}: the simulator exited {code}, see {log}")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, action="append", default=[])
    parser.add_argument("--reset-clk-cycles", type=int)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description of the speed grade, which gives the sources and the clk period")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the design's source file SOURCE")
    options = parser.parse_args()
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # the RTL as the design description lists it, with any copy in place of its source
    design = json.loads(options.design.read_text())
    options.period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    print(f"clk period {options.period_ns} ns from {options.design.name}")
    sources = [ROOT / path for path in design["files"]]
    for pair in options.replace:
        source, _, copy = pair.partition("=")
        if (ROOT / source) not in sources or not Path(copy).is_file():
            print(f"FAIL reset from X: cannot put {copy or 'nothing'} in place of {source}")
            sys.exit(1)
        sources[sources.index(ROOT / source)] = Path(copy).resolve()
        print(f"Simulating {copy} in place of {source}")
    results = {"RTL": simulate("RTL", sources + BENCH, build, options)}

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
