#!/usr/bin/env python3
"""Idle against full-load standard-cell power"""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL idle power: {text}")
    sys.exit(1)


def standard_cell_power(path, role):
    """Returns the standard-cell power of one sign-off power run, and the window it was counted over."""
    if not path.is_file():
        fail(f"the {role} report {path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"the {role} report {path} has no power check")
    if check.get("status") != "pass":
        fail(f"the {role} power check did not pass ({check.get('status')}), see {path.parent}")
    figures = {name: value["value"] if isinstance(value, dict) else value
               for name, value in (check.get("figures", {}) | report.get("figures", {})).items()}
    if "power_mw" not in figures:
        fail(f"the {role} report {path} gives no power_mw")
    window = None
    for note in check.get("notes", []):
        found = re.search(r"activity is counted from ([\d.e+-]+) to ([\d.e+-]+) ns", note)
        if found:
            window = (float(found[1]), float(found[2]))
    if not window:
        fail(f"the {role} report {path} names no window of the workload")
    total = figures["power_mw"]
    macros = figures.get("macro_power_mw", 0.0)
    pads = figures.get("pad_power_mw", 0.0)
    cells = total - macros - pads
    print(f"{role:9} {window[0]:9.0f} to {window[1]:9.0f} ns: total {total:8.3f} mW, macros {macros:7.3f} mW, "
          f"pads {pads:6.3f} mW, standard cells {cells:8.3f} mW")
    return cells, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("load", type=Path, help="report.json of the power run over the full-load window")
    parser.add_argument("idle", type=Path, help="report.json of the power run over the idle window")
    parser.add_argument("--max-pct", type=float, default=15.0, help="largest idle share of full load, in percent")
    options = parser.parse_args()

    load, load_window = standard_cell_power(options.load, "full load")
    idle, idle_window = standard_cell_power(options.idle, "idle")
    if load_window == idle_window:
        fail("both reports count the same window")
    if load <= 0.0:
        fail(f"full-load standard-cell power is {load:.3f} mW")

    share = 100.0 * idle / load
    figure = f"idle {idle:.3f} mW is {share:.1f}% of full load {load:.3f} mW (limit {options.max_pct:g}%)"
    if share > options.max_pct:
        fail(figure)
    print(f"PASS idle power: {figure}")


if __name__ == "__main__":
    main()
