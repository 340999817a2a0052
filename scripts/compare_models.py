#!/usr/bin/env python3
"""Compare two timing models of the block, table by table.

For every pin, timing group (counted within the pin), related pin, timing type and table (such as rise_constraint or cell_fall), the
first entry (smallest slew and load) of the second model is compared with the first model's.
Prints the largest move of each timing type and related pin, and fails on a table that only one
model has or on a line that it cannot read.

usage: compare_models.py OLD.lib NEW.lib
"""
import re
import sys


def tables(path):
    """{(pin, related_pin, timing_type, table): first value} of a Liberty model."""
    found = {}
    pin = related = kind = table = None
    group = 0
    with open(path) as lib:
        for number, line in enumerate(lib, 1):
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin, related, kind, table, group = match.group(1), None, None, None, 0
                continue
            if text.startswith('timing()'):
                related, kind, table = None, 'combinational', None
                group += 1
                continue
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'timing_type\s*:\s*(\w+)', text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'(\w+)\(\w*\)\s*\{', text)
            if match and related is not None:
                table = match.group(1)
                continue
            match = re.match(r'values\("([^"]*)"', text)
            if match and related is not None and table is not None:
                first = match.group(1).split(',')[0]
                try:
                    value = float(first)
                except ValueError:
                    sys.exit(f'FAIL compare models: {path}:{number}: cannot read "{first}"')
                key = (pin, group, related, kind, table)
                if key in found:
                    sys.exit(f'FAIL compare models: {path}:{number}: {key} appears twice')
                found[key] = value
                table = None
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    if not old or not new:
        sys.exit('FAIL compare models: a model has no tables')
    if old.keys() != new.keys():
        only = sorted(set(old) ^ set(new))[:5]
        sys.exit(f'FAIL compare models: the models differ in their tables, such as {only}')
    worst = {}
    for key in old:
        pin, _, related, kind, table = key
        move = new[key] - old[key]
        group = (related, kind)
        if group not in worst or abs(move) > abs(worst[group][0]):
            worst[group] = (move, pin, table)
    print(f'{len(old)} tables compared at their first entry')
    print(f'{"related pin":12} {"timing type":16} {"largest move":>12}  pin, table')
    for (related, kind), (move, pin, table) in sorted(worst.items()):
        print(f'{related:12} {kind:16} {move:+11.2f}  {pin}, {table}')


if __name__ == '__main__':
    main()
