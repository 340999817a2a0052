#!/usr/bin/env python3
"""Chain record with one flop moved"""

import sys
from pathlib import Path

# Move the last flop of chain 0 to the head of chain 1, so that both recorded lengths and
# parities are wrong while the file stays consistent.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines()
chains = {int(line.split()[1]): line.split() for line in lines if line.startswith("chain ")}
moved = chains[0].pop()
chains[0][3] = str(len(chains[0]) - 4)
chains[1].insert(4, moved)
chains[1][3] = str(len(chains[1]) - 4)
target.write_text("".join(" ".join(chains[index]) + "\n" for index in sorted(chains)))
print(f"Moved {moved} from chain 0 to chain 1 in {target}")
