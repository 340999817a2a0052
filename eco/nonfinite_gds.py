#!/usr/bin/env python3
"""Via count of the functional ECO's GDS against the released one"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_vias import VIA_LAYERS, count_vias  # noqa: E402

# Signal vias stop at V7; the supply grid's V8 and V9 stay as released.
SIGNAL_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
KEPT = 0.9


def main():
    if len(sys.argv) != 3:
        print("usage: nonfinite_gds.py ECO_GDS RELEASED_GDS")
        sys.exit(2)
    eco, released = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (eco, released):
        if not path.is_file():
            print(f"FAIL GDS vias: {path} is missing")
            sys.exit(1)

    # count the vias of both
    print(f"Counting vias in {eco} and {released}")
    eco_counts = count_vias(eco)
    released_counts = count_vias(released)
    for name in VIA_LAYERS:
        print(f"{name}: {eco_counts[name]} in the ECO, {released_counts[name]} released")

    # A GDS streamed without its LEF paths loses the signal vias, so every signal layer must keep
    # most of the released count; the few rerouted nets move it by a few percent at most.
    faults = []
    for name in SIGNAL_LAYERS:
        if released_counts[name] == 0:
            faults.append(f"{name} has no vias in the released GDS")
        elif eco_counts[name] < KEPT * released_counts[name]:
            faults.append(f"{name} has under {KEPT:.0%} of the released count")
    for name in ("V8", "V9"):
        if eco_counts[name] != released_counts[name]:
            faults.append(f"{name} of the supply grid differs")
    if faults:
        print(f"FAIL GDS vias: {'; '.join(faults)}")
        sys.exit(1)
    print(f"PASS GDS vias: {sum(eco_counts.values())} vias, {sum(released_counts.values())} released")


if __name__ == "__main__":
    main()
