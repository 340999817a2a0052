#!/usr/bin/env python3
"""Plant a clock gate held open into a copy of a power run's activity."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
clock = None
for line in lines:
    match = re.match(r'set "::so::activity\(clk\)" \{(\S+) (\S+)\}', line)
    if match:
        clock = match.groups()
if clock is None:
    sys.exit("no activity for clk")

# take the first closed or rarely open leaf gate, and give its output the clock's activity
planted = None
for index, line in enumerate(lines):
    match = re.match(r'set "::so::activity\((.*\.GCLK)\)" \{(\S+) (\S+)\}', line)
    if not match or "u_root_gate" in match.group(1):
        continue
    if float(match.group(2)) < 0.05 * float(clock[0]):
        lines[index] = f'set "::so::activity({match.group(1)})" {{{clock[0]} {clock[1]}}}'
        planted = match.group(1).replace("\\", "")[:-len(".GCLK")]
        break
if planted is None:
    sys.exit("no leaf gate to hold open")
open(target, "w").write("\n".join(lines))
print(planted)
