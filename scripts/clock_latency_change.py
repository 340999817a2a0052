#!/usr/bin/env python3
"""Clock latency change of a functional ECO"""

import argparse
import re
import sys
from pathlib import Path


def read_sinks(path):
    """Reads the clock arrival of every register and SRAM clock pin from a sign-off timing table."""
    if not path.is_file():
        raise SystemExit(f"FAIL clock latency change: no timing table at {path}")
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("sink\t"):
            continue
        fields = line.split("\t")
        try:
            sinks[fields[2]] = (fields[1], 1000.0 * float(fields[3]))
        except (IndexError, ValueError):
            raise SystemExit(f"FAIL clock latency change: unreadable line {number} of {path}: {line}")
    if not sinks:
        raise SystemExit(f"FAIL clock latency change: no sink lines in {path}")
    return sinks


def read_clock_nets(def_path):
    """Reads the drivers and loads of every net in a DEF, for tracing clock branches."""
    text = def_path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL clock latency change: no NETS section in {def_path}")
    pins = {}
    for statement in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not match:
            continue
        net = match.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            pins.setdefault(net, []).append((instance, pin))
    return pins


def trace_branch(pins, net_of, instance):
    """Follows a clock pin up through buffers to a clock gate or a port."""
    net = net_of.get((instance, "CLK"))
    if net is None:
        return "no clock net"
    leaf = net
    buffers = 0
    for _ in range(64):
        members = pins.get(net, [])
        port = [pin for owner, pin in members if owner == "PIN"]
        if port:
            return f"ungated {port[0]} through {buffers} buffers, leaf net {leaf}"
        drivers = [(owner, pin) for owner, pin in members if pin in ("Y", "GCLK")]
        if not drivers:
            return f"leaf net {leaf} has no driver"
        owner, pin = drivers[0]
        if pin == "GCLK":
            return f"gated by {owner}, leaf net {leaf}"
        net = net_of.get((owner, "A"))
        buffers += 1
        if net is None:
            return f"leaf net {leaf}: buffer {owner} has no input"
    return f"leaf net {leaf}: no root within 64 levels"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", type=Path, required=True, help="sign-off folder of the released database")
    parser.add_argument("--eco", type=Path, required=True, help="sign-off folder of the ECO")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the ECO")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--eco-table", action="append", default=[],
                        help="CORNER=FILE reads the ECO's table of a corner from FILE")
    arguments = parser.parse_args()

    replaced = dict(entry.split("=", 1) for entry in arguments.eco_table)
    failures = []
    new_sinks = set()
    for corner in ("SS", "FF"):
        released = read_sinks(arguments.released / "timing" / arguments.mode / corner / "sta.tsv")
        eco_table = Path(replaced.get(corner, arguments.eco / "timing" / arguments.mode / corner / "sta.tsv"))
        eco = read_sinks(eco_table)
        print(f"{corner}: {len(released)} released sinks, {len(eco)} ECO sinks ({eco_table})")

        missing = sorted(set(released) - set(eco))
        if missing:
            failures.append(f"{corner}: {len(missing)} released sinks are gone, for example {missing[0]}")
        new_sinks |= set(eco) - set(released)

        for clock in sorted({clock for clock, _ in released.values()}):
            changes = []
            for pin, (owner, time) in released.items():
                if owner != clock or pin not in eco:
                    continue
                if eco[pin][0] != clock:
                    failures.append(f"{corner}: {pin} moved from {clock} to {eco[pin][0]}")
                    continue
                changes.append((eco[pin][1] - time, pin))
            if not changes:
                failures.append(f"{corner}: no sink of {clock} to compare")
                continue
            change, pin = max(changes, key=lambda item: abs(item[0]))
            moved = sum(1 for delta, _ in changes if abs(delta) >= 0.05)
            print(f"{corner} {clock}: {len(changes)} sinks, {moved} changed by 0.05 ps or more, "
                  f"largest change {change:+.2f} ps at {pin}")
            if abs(change) > arguments.limit_ps:
                failures.append(f"{corner} {clock}: {pin} changed by {change:+.2f} ps, over {arguments.limit_ps:g} ps")

    # list the clock branch of every new sink
    if new_sinks:
        pins = read_clock_nets(arguments.def_file)
        net_of = {}
        for net, members in pins.items():
            for member in members:
                net_of[member] = net
        print(f"{len(new_sinks)} new sinks")
        for pin in sorted(new_sinks):
            instance = pin.rsplit("/", 1)[0]
            escaped = re.sub(r"([\[\]])", r"\\\1", instance)
            branch = trace_branch(pins, net_of, escaped)
            if branch.startswith(("no ", "leaf")):
                branch = trace_branch(pins, net_of, instance)
            print(f"new sink {pin}: {branch}")
            if "leaf net" not in branch or "no driver" in branch or "no root" in branch:
                failures.append(f"new sink {pin}: {branch}")

    if failures:
        print("FAIL clock latency change: " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS clock latency change: every released sink within {arguments.limit_ps:g} ps at SS and FF")


if __name__ == "__main__":
    main()
