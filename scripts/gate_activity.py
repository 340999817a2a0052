#!/usr/bin/env python3
"""Clock gates' open rate against their banks' load rate, from a sign-off power run."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "YN"}


def fail(message):
    print(f"FAIL gate activity: {message}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("foreach "):
            break
        match = pattern.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body, re.S))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("netlist", help="the layout's netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ratio", type=float, default=4.0,
                        help="a gate may open at most this many times as often as its busiest flop toggles")
    parser.add_argument("--floor", type=float, default=0.05,
                        help="open rates up to this share of cycles always pass")
    args = parser.parse_args()

    print(f"Reading {args.activity}")
    activity = read_activity(args.activity)
    if args.clock not in activity or activity[args.clock] <= 0:
        fail(f"no activity for the clock port {args.clock}")
    clock_density = activity[args.clock]
    print(f"Reading {args.netlist}")
    netlist = read_netlist(args.netlist)

    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # bank of a gate: the flops below its output through buffers and inverters, not other gates
    def bank(net):
        flops = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads[current]:
                cell, pins = netlist[name]
                if re.match(r"(SDF|DFF)", cell) and pin == "CLK":
                    flops.append(name)
                elif re.match(r"(BUF|INV)", cell):
                    stack.append(pins["Y"])
        return flops

    gates = sorted(name for name, (cell, pins) in netlist.items() if cell.startswith("ICG"))
    if not gates:
        fail("the netlist has no clock gate")
    failures = 0
    print(f"{'gate':64s} {'flops':>6s} {'open':>7s} {'busiest':>8s} {'mean':>8s}")
    for gate in gates:
        cell, pins = netlist[gate]
        output = f"{gate}.GCLK"
        if output not in activity:
            fail(f"no activity for {output}")
        open_rate = activity[output] / clock_density
        flops = bank(pins["GCLK"])
        if not flops:
            fail(f"{gate} drives no flop")
        rates = []
        for flop in flops:
            pin = next((f"{flop}.{p}" for p in ("QN", "Q") if f"{flop}.{p}" in activity), None)
            if pin is None:
                fail(f"no activity for the output of {flop}")
            rates.append(activity[pin] / clock_density * 2)
        busiest = max(rates)
        mean = sum(rates) / len(rates)
        verdict = "ok"
        if open_rate > args.floor and open_rate > args.ratio * busiest:
            verdict = "FAIL"
            failures += 1
        print(f"{gate:64s} {len(flops):6d} {open_rate:7.4f} {busiest:8.4f} {mean:8.4f} {verdict}")
    print()
    print("Open is the share of clock cycles in which the gate passes an edge; busiest and mean are the")
    print("changes per cycle of the bank's flop outputs.")
    if failures:
        print(f"FAIL gate activity: {failures} of {len(gates)} gates open more than {args.ratio} times as often "
              f"as their busiest flop changes")
        sys.exit(1)
    print(f"PASS gate activity: {len(gates)} gates")


if __name__ == "__main__":
    main()
