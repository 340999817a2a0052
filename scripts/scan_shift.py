#!/usr/bin/env python3
"""Scan shift simulation of the laid-out netlist"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

from liberty_cells import make_models, module_names, physical_stubs

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/scan/scan_shift_tb.sv"
MODELS = [ROOT / "tb/models/icg_model.sv", ROOT / "tb/models/sram_models.sv"]


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} scan shift: {text}")
    sys.exit(0 if passed else 1)


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "chain":
            index, clock, length = int(fields[1]), fields[2], int(fields[3])
            if len(fields) - 4 != length:
                verdict(False, f"{path} lists {len(fields) - 4} flops for chain {index}, which it says has {length}")
            chains[index] = (clock, length)
    return chains


def run(command, log):
    print("Running", " ".join(str(word) for word in command[:3]), "...", flush=True)
    with open(log, "w") as output:
        result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    for path in (options.netlist, options.chains, HARNESS, *MODELS):
        if not path.is_file():
            verdict(False, f"{path} is missing")
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # read the chains
    chains = read_chains(options.chains)
    if sorted(chains) != list(range(16)):
        verdict(False, f"{options.chains} lists chains {sorted(chains)}, not 0 to 15")
    flops = sum(length for _, length in chains.values())
    print(f"Read {len(chains)} chains of {flops} flops from {options.chains}")

    # make cell models from the Liberty files, once
    cells = build.parent / "cells/liberty_cells.v"
    if not make_models(cells):
        verdict(False, f"cell models could not be made, see {cells.with_suffix('.log')}")
    defined = module_names(cells, options.netlist, *MODELS)

    # Cells without a model are accepted only where no instance connects a pin (taps, fill, decap).
    netlist = options.netlist.read_text()
    text, wired = physical_stubs(netlist, defined)
    if wired:
        verdict(False, f"no model for {', '.join(wired)}")
    stubs = build / "physical_cells.v"
    stubs.write_text(text)
    instances = len(re.findall(r"^\s*\w+\s+(?:\\\S+|\w+)\s*\(", netlist, re.M)) - 1
    print(f"Netlist {options.netlist}: {instances} instances, {text.count('module ')} cells without pins")

    # build the testbench, unless its inputs are unchanged
    sources = [HARNESS, options.netlist.resolve(), cells, stubs, *MODELS]
    key = hashlib.sha256(b"".join(path.read_bytes() for path in sources)).hexdigest()
    program = build / "obj/Vscan_shift_tb"
    key_file = build / "build.key"
    if not program.is_file() or not key_file.is_file() or key_file.read_text() != key:
        command = ["verilator", "--binary", "--timing", "-j", options.threads, "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                   "-O1", "--top-module", "scan_shift_tb", "-Mdir", build / "obj", *sources]
        if run(command, build / "verilator.log") != 0 or not program.is_file():
            verdict(False, f"the testbench did not build, see {build / 'verilator.log'}")
        key_file.write_text(key)
    else:
        print("Testbench is up to date")

    # shift, with every flop starting from a random value
    lengths = [f"+length{index}={length}" for index, (_, length) in sorted(chains.items())]
    log = build / "shift.log"
    command = [program, "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}", *lengths]
    code = run(command, log)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("chain ", "Shifting", "SCAN SHIFT")):
            print(line)
    if code != 0 or "SCAN SHIFT PASS" not in text:
        failed = re.search(r"SCAN SHIFT FAIL: (.*)", text)
        verdict(False, f"{failed[1] if failed else 'the simulation ended early'} failed, see {log}")
    verdict(True, f"16 chains, {flops} flops, every pattern intact with the recorded length and parity")


if __name__ == "__main__":
    main()
