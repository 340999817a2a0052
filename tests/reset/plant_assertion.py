#!/usr/bin/env python3
"""Copy of an RTL file with an assertion that always fails out of reset"""

import sys
from pathlib import Path

# Put the assertion before the last endmodule. It waits for rst to be known low, as the design's
# own assertions do, so it fails at every clk edge after the reset and at none before.
ASSERTION = "  reset_x_planted: assert property (@(posedge clk) disable iff (rst !== 1'b0) 1'b0);\n\n"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"{source} has no endmodule")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:end] + ASSERTION + text[end:])
print(f"Planted reset_x_planted in {target}")
