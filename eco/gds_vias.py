#!/usr/bin/env python3
"""Via count of a GDS against the closed block's"""

import sys
from pathlib import Path

import klayout.db as kdb

# ASAP7 via layers V1 to V9 in the flow's GDS layer map
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}


def count_vias(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    counts = {}
    for name, number in VIA_LAYERS.items():
        index = layout.find_layer(number, 0)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        counts[name] = count
    return counts


def main():
    if len(sys.argv) != 3:
        print("usage: gds_vias.py ECO_GDS CLOSED_GDS")
        sys.exit(2)
    eco, closed = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (eco, closed):
        if not path.is_file():
            print(f"FAIL GDS vias: {path} is missing")
            sys.exit(1)

    # count the vias of both
    print(f"Counting vias in {eco} and {closed}")
    eco_counts = count_vias(eco)
    closed_counts = count_vias(closed)
    for name in VIA_LAYERS:
        print(f"{name}: {eco_counts[name]} in the ECO, {closed_counts[name]} closed")

    # A Vt swap leaves every wire and via in place.
    if sum(closed_counts.values()) == 0:
        print("FAIL GDS vias: the closed block's GDS has no vias")
        sys.exit(1)
    differ = [name for name in VIA_LAYERS if eco_counts[name] != closed_counts[name]]
    if differ:
        print(f"FAIL GDS vias: {', '.join(differ)} differ from the closed block")
        sys.exit(1)
    print(f"PASS GDS vias: {sum(eco_counts.values())} vias, as in the closed block")


if __name__ == "__main__":
    main()
