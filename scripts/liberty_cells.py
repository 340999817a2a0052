#!/usr/bin/env python3
"""Cell models from the kit's Liberty"""

import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"


def liberty_files():
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))[:1]
        files.append(LIBERTY / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    return files


def make_models(path):
    """Writes a Verilog model of every cell whose function Liberty gives; the clock gate has none."""
    path = Path(path)
    if path.is_file():
        return True
    path.parent.mkdir(parents=True, exist_ok=True)
    print(f"Making cell models from {len(liberty_files())} Liberty files", flush=True)

    # Checks that run side by side may make the models at once, so each writes a copy of its own
    # and moves it into place whole.
    scratch = path.with_name(f"{path.name}.{os.getpid()}")
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {file};" for file in liberty_files())
    scratch_log = Path(f"{scratch}.log")
    with open(scratch_log, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {scratch}"],
                                stdout=log, stderr=subprocess.STDOUT, env=os.environ | {"TMPDIR": "/tmp"})
    if result.returncode != 0:
        scratch_log.replace(path.with_suffix(".log"))
        return False
    scratch_log.replace(path.with_suffix(".log"))
    scratch.replace(path)
    return True


def module_names(*paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def physical_stubs(netlist, defined):
    """Returns empty modules for cells that no model defines and no instance connects (taps, fill,
    decap), and the names of undefined cells that are connected."""
    connected = {}
    for master, pins in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(([^;]*)\);", netlist, re.M):
        if master not in defined and master not in ("module", "input", "output", "wire"):
            connected[master] = connected.get(master, False) or bool(pins.strip())
    stubs = "".join(f"module {master}();\nendmodule\n" for master, wired in sorted(connected.items()) if not wired)
    return stubs, sorted(master for master, wired in connected.items() if wired)


if __name__ == "__main__":
    sys.exit(0 if make_models(sys.argv[1]) else 1)
