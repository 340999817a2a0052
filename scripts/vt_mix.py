#!/usr/bin/env python3
"""Vt mix of a netlist"""

import argparse
import re
import sys
from pathlib import Path

# Cells that carry no logic, whatever their Vt suffix, are counted apart.
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--rvt-min", type=float, help="smallest RVT share in percent; reported only when unset")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="cell LEF whose sizes give the area shares; may repeat")
    options = parser.parse_args()

    if not options.netlist.is_file():
        print(f"FAIL Vt mix: {options.netlist} is missing")
        sys.exit(1)
    print(f"Reading {options.netlist}")
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", options.netlist.read_text(), re.M)

    # read the cell sizes
    sizes = {}
    for lef in options.lef:
        if not lef.is_file():
            print(f"FAIL Vt mix: {lef} is missing")
            sys.exit(1)
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              lef.read_text(), re.M | re.S):
            sizes[name] = float(width) * float(height)

    # count the cells by Vt
    counts = {"R": 0, "L": 0, "SL": 0}
    areas = {"R": 0.0, "L": 0.0, "SL": 0.0}
    unsized = set()
    physical = 0
    other = {}
    for master in masters:
        found = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", master)
        if not found:
            if master != "module":
                other[master] = other.get(master, 0) + 1
        elif found[1].startswith(PHYSICAL):
            physical += 1
        else:
            counts[found[2]] += 1
            if master in sizes:
                areas[found[2]] += sizes[master]
            else:
                unsized.add(master)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL Vt mix: no standard cells in {options.netlist}")
        sys.exit(1)
    shares = {vt: 100.0 * count / total for vt, count in counts.items()}
    if options.lef and unsized:
        print(f"FAIL Vt mix: no size in the LEF files for {len(unsized)} cells, such as {sorted(unsized)[0]}")
        sys.exit(1)
    area = sum(areas.values())
    for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        line = f"{name:5} {counts[vt]:7d} cells {shares[vt]:5.1f}%"
        if options.lef:
            line += f", {areas[vt]:9.1f} um2 {100.0 * areas[vt] / area:5.1f}% of cell area"
        print(line)
    print(f"{total} standard cells; {physical} taps, fill and decap and "
          f"{sum(other.values())} macros ({', '.join(sorted(other))}) left out")

    # judge SLVT, and RVT where a floor is given
    failures = []
    if shares["SL"] > options.slvt_max:
        failures.append(f"SLVT {shares['SL']:.1f}% is over {options.slvt_max:g}%")
    if options.rvt_min is not None and shares["R"] < options.rvt_min:
        failures.append(f"RVT {shares['R']:.1f}% is under {options.rvt_min:g}%")
    elif shares["R"] < 30.0:
        print(f"note: RVT {shares['R']:.1f}% is under the 30% that the leakage recovery must reach")
    figures = f"SLVT {shares['SL']:.1f}%, LVT {shares['L']:.1f}%, RVT {shares['R']:.1f}% of {total} cells"
    if failures:
        print(f"FAIL Vt mix: {'; '.join(failures)} ({figures})")
        sys.exit(1)
    print(f"PASS Vt mix: {figures}")


if __name__ == "__main__":
    main()
