#!/usr/bin/env python3
"""The hand-off SPEF against sign-off's extraction of the same database.

The views' parasitics are extracted as sign-off extracts the block, so the two files must be the
same but for the header's date and hierarchy divider. Every sign-off SPEF given is compared with
the views' file line by line; the check fails on the first line that differs in each, on a file
that is missing or empty, and on a header that it cannot find.

usage: views_spef.py VIEWS.spef SIGNOFF.spef [SIGNOFF.spef ...]
"""
import sys
from pathlib import Path

# header lines that may differ: the extraction's time, and the divider that sign-off's copy uses
FREE_HEADER = ("*DATE", "*DIVIDER")
# the first line of a SPEF's body
BODY = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET", "*R_NET")


def fail(text):
    print(f"FAIL views spef: {text}")
    sys.exit(1)


def compare(views, signoff):
    """Returns the number of lines compared, or the first difference as text."""
    in_header = True
    seen_header = False
    with views.open() as ours, signoff.open() as theirs:
        number = 0
        while True:
            line, other = ours.readline(), theirs.readline()
            number += 1
            if not line and not other:
                break
            if not line or not other:
                shorter = views if not line else signoff
                return f"{shorter} ends at line {number}"
            if in_header and line.startswith(BODY):
                in_header = False
            if in_header:
                if line.startswith("*SPEF"):
                    seen_header = True
                key = line.split(maxsplit=1)[0] if line.strip() else ""
                if key in FREE_HEADER and other.split(maxsplit=1)[:1] == [key]:
                    continue
            if line != other:
                return f"line {number} differs: {line.strip()[:80]!r} against {other.strip()[:80]!r}"
    if not seen_header:
        return "no *SPEF header line"
    if in_header:
        return "no net section"
    return number - 1


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    files = [Path(name) for name in sys.argv[1:]]
    for path in files:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    views, others = files[0], files[1:]
    failed = False
    for other in others:
        result = compare(views, other)
        if isinstance(result, str):
            print(f"{other}: {result}")
            failed = True
        else:
            print(f"{other}: {result:,} lines, equal but for the header's date and divider")
    if failed:
        fail(f"{views} differs from sign-off's extraction")
    names = ", ".join(path.stem for path in others)
    print(f"PASS views spef: {views} equals sign-off's extraction ({names}) but for the header's "
          f"date and divider")


if __name__ == "__main__":
    main()
