#!/usr/bin/env python3
"""Leakage before and after recovery"""

import argparse
import json
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL leakage: {text}")
    sys.exit(1)


def leakage(path, role):
    """Returns the standard-cell leakage and the corner of one sign-off power check."""
    if not path.is_file():
        fail(f"the {role} report {path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        fail(f"the {role} report {path} has no passing power check")
    figure = check.get("figures", {}).get("leakage_power_mw")
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        fail(f"the {role} report {path} gives no leakage_power_mw")
    corner = None
    for item in check.get("items", []):
        if item.get("name") == "total":
            words = item.get("text", "").split()
            if "corner" in words:
                corner = words[words.index("corner") + 1]
    if corner is None:
        fail(f"the {role} report {path} names no corner")

    # split off the macros, whose leakage is only what their views state
    instances = path.parent / "power" / "instances.tsv"
    if not instances.is_file():
        fail(f"the {role} run has no {instances}")
    macros = 0.0
    cells = 0.0
    with instances.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if "cell" not in header or "leakage_w" not in header:
            fail(f"{instances} has no cell and leakage_w columns")
        cell_column = header.index("cell")
        leakage_column = header.index("leakage_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[leakage_column])
            except (IndexError, ValueError):
                fail(f"{instances} has an unreadable line: {line.strip()}")
            if fields[cell_column].startswith("fakeram"):
                macros += 1e3 * watts
            else:
                cells += 1e3 * watts
    if abs(macros + cells - figure["value"]) > 1e-3 * max(figure["value"], 1e-6) + 1e-6:
        fail(f"the instances of {instances} add up to {macros + cells:.6f} mW, not {figure['value']:.6f}")
    print(f"{role:16} corner {corner:3} leakage {figure['value']:9.5f} mW: standard cells {cells:9.5f} mW, "
          f"SRAMs {macros:9.5f} mW  ({path})")
    return cells, corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", type=Path, nargs="+",
                        help="report.json files in pairs: before, then after, for each corner")
    options = parser.parse_args()
    if len(options.pairs) % 2:
        fail("the reports must come in pairs, before and after")

    # compare each pair at its corner
    lines = []
    for before_path, after_path in zip(options.pairs[0::2], options.pairs[1::2]):
        before, corner = leakage(before_path, "before recovery")
        after, after_corner = leakage(after_path, "after recovery")
        if corner != after_corner:
            fail(f"the pair compares corner {corner} with {after_corner}")
        if before <= 0.0:
            fail(f"leakage before recovery at {corner} is {before} mW")
        saved = 100.0 * (before - after) / before
        line = f"{corner} standard cells {before:.5f} mW before, {after:.5f} mW after ({saved:.1f}% saved)"
        if after > before:
            fail(f"recovery raised leakage: {line}")
        lines.append(line)
    print(f"PASS leakage: {'; '.join(lines)}")


if __name__ == "__main__":
    main()
