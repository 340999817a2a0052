#!/usr/bin/env python3
"""Copy of a netlist with one clock gate held shut"""

import re
import sys
from pathlib import Path

source, gate, target = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
text = source.read_text()

# find the gate's instance, whether its name is escaped or not
headers = list(re.finditer(rf"(?:\\{re.escape(gate)}\s|\b{re.escape(gate)}\b)\s*\(", text))
if len(headers) != 1:
    sys.exit(f"{source}: {len(headers)} instances named {gate}")
end = text.find(";", headers[0].end())
instance = text[headers[0].end():end]

# tie the enable pin to 0; the test enable stays on scan_en, which the reset check holds at 0
pins = list(re.finditer(r"\.ENA\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance))
if len(pins) != 1:
    sys.exit(f"{source}: {gate} has {len(pins)} ENA connections")
start = headers[0].end() + pins[0].start()
text = text[:start] + ".ENA(1'b0)" + text[headers[0].end() + pins[0].end():]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"Tied the enable of {gate} to 0 in {target} (it was {pins[0][1].strip()})")
