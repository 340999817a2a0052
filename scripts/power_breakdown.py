#!/usr/bin/env python3
"""Power breakdown by unit and by class from a sign-off power run's instance list."""

import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "YN"}
SKIP_PREFIXES = ("FILLER", "DECAP", "TAP")


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_netlist(path):
    """Returns {instance: (cell, {pin: net})} of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body, re.S):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def cell_class(cell, name):
    if cell.startswith(SKIP_PREFIXES):
        return None
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock"
    if name.startswith(("clkbuf", "clkload", "sram_clock_buffer")):
        return "clock"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flop"
    return "combinational"


def unit_of(name):
    parts = re.split(r"[./]", name)
    if len(parts) < 2:
        return None
    unit = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
    unit = re.sub(r"\.(g_macro\[\d+\]|u_sram)$", "", unit)
    unit = re.sub(r"lane\[\d+\]", "lane[*]", unit)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of the power run")
    parser.add_argument("netlist", help="the layout's netlist, for the units of unnamed cells")
    parser.add_argument("--json", help="write the breakdown here")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    print(f"Reading {args.instances}")
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{args.instances} lacks the columns {sorted(needed)}")
    print(f"Reading {args.netlist}")
    netlist = read_netlist(args.netlist)

    # loads of each net, and the driver of each net
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                driver[net] = name
            else:
                loads[net].append(name)

    classes = {}
    units = {}
    for name, (cell, pins) in netlist.items():
        classes[name] = cell_class(cell, name)
        if classes[name] in ("flop", "macro") or cell.startswith("ICG"):
            units[name] = unit_of(name) or "(top)"

    # Give an unnamed cell the unit that most of the registers it feeds belong to, searching
    # forward through other unnamed cells.
    def forward_unit(start):
        seen = {start}
        frontier = [start]
        found = collections.Counter()
        steps = 0
        while frontier and steps < 6 and not found:
            next_frontier = []
            for name in frontier:
                cell, pins = netlist[name]
                for pin, net in pins.items():
                    if driver.get(net) != name:
                        continue
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in units:
                            found[units[load]] += 1
                        elif classes.get(load) in ("combinational", "clock"):
                            next_frontier.append(load)
            frontier = next_frontier
            steps += 1
        return found.most_common(1)[0][0] if found else "(ports)"

    missing = 0
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    kinds = collections.defaultdict(float)
    for row in rows:
        name = row["instance"]
        cell = row["cell"]
        cls = cell_class(cell, name)
        if cls is None:
            continue
        try:
            internal, switching, leakage, total = (float(row[k]) for k in
                                                   ("internal_w", "switching_w", "leakage_w", "total_w"))
        except ValueError:
            fail(f"unparsed power figures for {name}")
        if name not in netlist:
            missing += 1
            continue
        if cls == "clock":
            unit = "clock tree" if not cell.startswith("ICG") else units[name]
        elif name in units:
            unit = units[name]
        else:
            unit = forward_unit(name)
        table[unit][cls][0] += 1
        table[unit][cls][1] += total
        kinds["internal"] += internal
        kinds["switching"] += switching
        kinds["leakage"] += leakage
        kinds[cls] += total
    if missing:
        fail(f"{missing} instances of the power run are not in {args.netlist}")

    standard = sum(kinds[c] for c in ("clock", "flop", "combinational"))
    print()
    print(f"Standard cells {standard * 1e3:.3f} mW: clock buffers and gates {kinds['clock'] * 1e3:.3f}, "
          f"flops {kinds['flop'] * 1e3:.3f}, combinational {kinds['combinational'] * 1e3:.3f}; "
          f"macros {kinds['macro'] * 1e3:.3f} mW")
    print()
    header = f"{'unit':34s} {'flops':>6s} {'mW':>7s} {'comb':>6s} {'mW':>7s} {'clock':>6s} {'mW':>7s} {'total mW':>9s}"
    print(header)
    result = {}
    for unit, by_class in sorted(table.items(),
                                 key=lambda kv: -sum(v[1] for c, v in kv[1].items() if c != "macro")):
        flops = by_class.get("flop", [0, 0.0])
        comb = by_class.get("combinational", [0, 0.0])
        clock = by_class.get("clock", [0, 0.0])
        macro = by_class.get("macro", [0, 0.0])
        total = flops[1] + comb[1] + clock[1]
        result[unit] = {"flops": flops, "combinational": comb, "clock": clock, "macro": macro}
        if total == 0:
            continue
        print(f"{unit:34s} {flops[0]:6d} {flops[1] * 1e3:7.3f} {comb[0]:6d} {comb[1] * 1e3:7.3f} "
              f"{clock[0]:6d} {clock[1] * 1e3:7.3f} {total * 1e3:9.3f}")
    if args.json:
        json.dump({"title": args.title, "kinds_w": kinds, "units": result}, open(args.json, "w"), indent=1)
        print(f"Wrote {args.json}")


if __name__ == "__main__":
    main()
