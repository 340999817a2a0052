#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from liberty_cells import make_models, module_names, physical_stubs

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
from sim_log import ASSERTION_FAILED, ASSERTION_HEAD, ERROR_LINE, is_assertion  # noqa: E402

BENCH = [ROOT / "tests/reset/icg_x_model.sv", ROOT / "tb/models/sram_models.sv", ROOT / "tests/reset/reset_x_tb.sv"]
REFERENCE_BENCH = [ROOT / "tests/reset/icg_open_model.sv"] + BENCH[1:]

# scope of the design in the bench
DUT = ("reset_x_tb", "dut")


def run_bench(stem, files, build, options, extra=""):
    """Runs the bench on a file list and returns its log and the simulator's exit code."""
    listing = build / f"{stem}.f"
    log = build / f"{stem}.log"
    listing.write_text("".join(f"{path}\n" for path in files))
    plusargs = f"+period_ns={options.period_ns}"
    if options.reset_clk_cycles is not None:
        plusargs += f" +reset_clk_cycles={options.reset_clk_cycles}"
    command = ["make", "--no-print-directory", "-f", str(ROOT / "tools/sim.mk"), "four-state-sim",
               f"SIM_FILES={listing}", "SIM_TOP=reset_x_tb", f"SIM_SEED={options.seed}", f"SIM_LOG={log}",
               f"SIM_THREADS={options.threads}", f"SIM_ARGS={plusargs}{extra}"]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)

    # take the simulator's own exit code from make's error line
    exited = re.search(r"\] Error (\d+)", run.stderr)
    return log, int(exited[1]) if exited else run.returncode


def simulate(name, files, build, options, state=None):
    print(f"Simulating the {name} from an unknown start ({len(files)} files)", flush=True)
    extra = ""
    if state:
        state.unlink(missing_ok=True)
        extra = f" +state_file={state}"
    log, code = run_bench(name.replace("netlist ", "").replace(".", "_"), files, build, options, extra)
    return judge(name, log, code)


def simulate_reference(name, files, build, options, state):
    """Runs the netlist with every clock gate open and every data input unknown, up to the end of
    reset. A flop that is known there takes its value from the reset and not from the inputs."""
    print(f"Simulating the {name} with every clock gate open and every data input unknown", flush=True)
    state.unlink(missing_ok=True)
    stem = name.replace("netlist ", "").replace(".", "_") + "_reference"
    log, code = run_bench(stem, files, build, options, f" +state_file={state} +inputs_unknown")
    if code != 0 or not state.is_file():
        print(f"{name}: the reference run left no state (exit {code}), see {log}")
        return False
    return True


def judge(name, log, code):
    """Passes when the simulator exited 0, no control output was unknown and no assertion failed."""
    if not log.is_file():
        print(f"{name}: no log")
        return False
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"([\d.]+ ns:|Both resets|State at the end|rst_n released|presetn released|Resets released|RESET X)",
                    line):
            print(f"  {line}")
    released = re.search(r"Resets released at (\d+) ps", text)
    core = re.search(r"rst_n released at (\d+) ps", text)
    apb = re.search(r"presetn released at (\d+) ps", text)
    if not (released and core and apb):
        print(f"{name}: the simulation did not reach the end of reset (exit {code}), see {log}")
        return False
    passed = True

    # Both resets are asserted from time zero, so every assertion failure counts, the ones in the
    # synchronizer's first cycles included. An assertion must wait for a known reset itself.
    failures = ASSERTION_FAILED.findall(text)
    reported = len(ASSERTION_HEAD.findall(text))
    if reported != len(failures):
        print(f"{name}: {reported - len(failures)} assertion failures without a time and scope, see {log}")
        passed = False
    for source, time_ps, scope in failures[:10]:
        print(f"  assertion {scope} failed at {time_ps} ps ({source})")
    if failures:
        source, time_ps, scope = failures[0]
        print(f"{name}: {len(failures)} assertion failures, the first {scope} at {time_ps} ps "
              f"(rst_n released at {core[1]} ps, presetn at {apb[1]} ps)")
        passed = False

    # any other error line, such as the bench's own verdict
    others = [line for line in ERROR_LINE.findall(text) if not is_assertion(line)]
    for line in others[:10]:
        print(f"  {line}")

    if "RESET X PASS" not in text or "RESET X FAIL" in text:
        unknown = re.search(r"RESET X FAIL: (.*)", text)
        print(f"{name}: {unknown[1] if unknown else f'no verdict (exit {code})'}, see {log}")
        passed = False
    if code != 0:
        print(f"{name}: the simulator exited {code}, see {log}")
        passed = False
    return passed


class NetlistError(Exception):
    pass


# escaped names, names, numbers and single characters; comments and space are dropped
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "logic", "supply0", "supply1"}


class Parser:
    """Structural Verilog as synthesis and the router write it. Anything else stops the parse."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(Path(path).read_text()):
            escaped, name, number, other = match.groups()
            if escaped is not None or name is not None:
                self.tokens.append(("name", escaped if escaped is not None else name, line))
            elif number is not None:
                self.tokens.append(("number", number, line))
            elif other is not None:
                self.tokens.append(("char", other, line))
            line += match[0].count("\n")
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def kind(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        text = self.tokens[self.position][1]
        if expected is not None and text != expected:
            self.fail(f"expected '{expected}', found '{text}'")
        self.position += 1
        return text

    def name(self):
        if self.kind() != "name":
            self.fail(f"expected a name, found '{self.peek()}'")
        return self.take()

    def number(self):
        if self.kind() != "number" or "'" in self.peek():
            self.fail(f"expected an index, found '{self.peek()}'")
        return int(self.take())

    def select(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        """Returns the parts of a connection: ("name", name, select) or ("constant", width)."""
        if self.peek() == "{":
            self.take("{")
            parts = self.expression()
            while self.peek() == ",":
                self.take(",")
                parts += self.expression()
            self.take("}")
            return parts
        if self.kind() == "number":
            text = self.take()
            if "'" not in text:
                self.fail(f"constant {text} without a width")
            return [("constant", int(text.split("'")[0]))]
        name = self.name()
        return [("name", name, self.select() if self.peek() == "[" else None)]

    def declaration(self, module):
        kind = self.take()
        while self.peek() in DECLARATIONS:
            self.take()
        declared = self.select() if self.peek() == "[" else None
        while True:
            name = self.name()
            if self.peek() == "[":
                self.fail(f"array {name} in a netlist")
            if declared:
                module["ranges"][name] = declared
            if kind in ("input", "output", "inout"):
                module["directions"][name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.fail(f"parameters on {cell} in a netlist")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module["instances"].append((cell, name, pins))

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = {"name": self.name(), "ports": [], "ranges": {}, "directions": {}, "instances": [],
                      "assigns": []}
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    module["ports"].append(self.name())
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                if self.peek() in DECLARATIONS:
                    self.declaration(module)
                elif self.peek() == "assign":
                    self.take()
                    left = self.expression()
                    self.take("=")
                    module["assigns"].append((left, self.expression()))
                    self.take(";")
                elif self.kind() == "name":
                    self.instance(module)
                else:
                    self.fail(f"unexpected '{self.peek()}'")
            self.take("endmodule")
            modules[module["name"]] = module
        return modules


def bits_of(module, parts, where):
    """Single-bit nets of a connection, most significant first: (name, index), or ("'", None) for a
    constant bit."""
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits += [("'", None)] * part[1]
            continue
        _, name, select = part
        declared = module["ranges"].get(name)
        if select is None and declared is None:
            bits.append((name, None))
            continue
        if declared is None:
            raise NetlistError(f"{where}: bit select of the scalar {name}")
        high, low = select or declared
        step = -1 if high >= low else 1
        bits += [(name, index) for index in range(high, low + step, step)]
    return bits


class Flat:
    """Every leaf cell of the design by instance path, with its pins on nets that the hierarchy and the
    assignments join."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.parent = {}
        self.leaves = {}
        self.modules = modules
        self.visit(top, ())

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def net(path, bit):
        return ("'",) if bit[0] == "'" else (path, bit)

    def visit(self, name, path):
        module = self.modules[name]
        where = f"module {name}"
        for left, right in module["assigns"]:
            left_bits, right_bits = bits_of(module, left, where), bits_of(module, right, where)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{where}: {len(right_bits)} bits assigned to {len(left_bits)}")
            for first, second in zip(left_bits, right_bits):
                self.join(self.net(path, first), self.net(path, second))
        for cell, instance, pins in module["instances"]:
            inner = path + (instance,)
            bits = {pin: bits_of(module, parts, f"{where}, {instance}") for pin, parts in pins.items()}
            if cell not in self.modules:
                self.leaves[inner] = (cell, {pin: [self.net(path, bit) for bit in value] for pin, value in bits.items()})
                continue
            child = self.modules[cell]
            for pin, value in bits.items():
                if pin not in child["directions"]:
                    raise NetlistError(f"{where}, {instance}: {cell} has no port {pin}")
                port = bits_of(child, [("name", pin, None)], f"module {cell}")
                if len(port) != len(value):
                    raise NetlistError(f"{where}, {instance}: {len(value)} bits on the {len(port)}-bit port {pin}")
                for first, second in zip(port, value):
                    self.join(self.net(inner, first), self.net(path, second))
            self.visit(cell, inner)


def cell_models(paths):
    """Pin directions of every cell model, and whether the model holds state."""
    cells = {}
    pattern = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in paths:
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", Path(path).read_text(), re.M | re.S):
            pins = {name: direction for direction, name in pattern.findall(match[2])}
            cells[match[1]] = (pins, bool(re.search(r"\balways", match[2])))
    return cells


def clock_banks(flat, cells, clock_ports):
    """Traces each clock port and each clock gate's output through buffers and inverters to the flops
    that it clocks, up to the next gate. Returns the banks, every gate after the bank that feeds it,
    and the flops that no trace reached."""
    loads = defaultdict(list)
    gates = set()
    flops = []
    for path, (cell, pins) in flat.leaves.items():
        directions, holds_state = cells.get(cell, ({}, False))
        for pin, nets in pins.items():
            if directions.get(pin) != "output":
                for net in nets:
                    loads[flat.find(net)].append((path, pin))
        if directions.get("GCLK") == "output" and directions.get("CLK") == "input":
            if len(pins.get("GCLK", [])) != 1:
                raise NetlistError(f"clock gate {'.'.join(path)} drives no net")
            gates.add(path)
        elif holds_state and directions.get("CLK") == "input":
            flops.append(path)

    banks = []
    pending = [(None, port, "port", flat.find(((), (port, None)))) for port in clock_ports]
    reached = set()
    while pending:
        gate, name, fed_from, net = pending.pop(0)
        bank = {"gate": gate, "name": name, "from": fed_from, "flops": [], "other": []}
        children = []
        nets = [net]
        seen = {net}
        while nets:
            for path, pin in loads.get(nets.pop(), []):
                cell, pins = flat.leaves[path]
                directions, holds_state = cells.get(cell, ({}, False))
                outputs = [other for other, direction in directions.items() if direction == "output"]
                if path in gates and pin == "CLK":
                    children.append((path, ".".join(path), name, flat.find(pins["GCLK"][0])))
                elif holds_state and pin == "CLK" and path not in gates:
                    bank["flops"].append(path)
                    reached.add(path)
                elif not holds_state and len(directions) == 2 and len(outputs) == 1:
                    for out in pins.get(outputs[0], []):
                        out = flat.find(out)
                        if out not in seen:
                            seen.add(out)
                            nets.append(out)
                else:
                    bank["other"].append(f"{'.'.join(path)} pin {pin} ({cell})")
        banks.append(bank)

        # list the gates below in name order, row 2 ahead of row 10
        pending += sorted(children, key=lambda child: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", child[1])])
    return banks, [path for path in flops if path not in reached]


def read_state(path):
    """Values at the one time step of a VCD file, by scope path and variable name: (bits, high, low)."""
    variables = {}
    values = {}
    scopes = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2].lstrip("\\"))
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                declared = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5]) if len(words) > 6 else None
                high = int(declared[1]) if declared else width - 1
                low = int(declared[2]) if declared and declared[2] is not None else (high if declared else 0)
                variables[tuple(scopes) + (name,)] = (code, width, high, low)
            elif words[0] == "$dumpvars":
                break
        for line in dump:
            word = line.strip()
            if word == "$end":
                break
            if word[:1] in ("b", "B"):
                value, code = word[1:].split()
            elif word[:1] in ("0", "1", "x", "X", "z", "Z"):
                value, code = word[0], word[1:]
            else:
                continue
            values[code] = value.lower()
    if not values:
        raise NetlistError(f"{path} holds no values")
    state = {}
    for key, (code, width, high, low) in variables.items():
        if code in values:
            value = values[code]
            state[key] = (value.rjust(width, value[0] if value[0] in "xz" else "0"), high, low)
    return state


def bit_known(state, key):
    """Whether a bit is 0 or 1, or None where the state lacks it. The key's last part names a one-bit
    variable, or a wider one with a bit select."""
    if key in state:
        value, _, _ = state[key]
        return value in ("0", "1") if len(value) == 1 else None
    select = re.fullmatch(r"(.*)\[(-?\d+)\]", key[-1])
    if not select or key[:-1] + (select[1],) not in state:
        return None
    value, high, low = state[key[:-1] + (select[1],)]
    index = int(select[2])
    if not min(high, low) <= index <= max(high, low):
        return None
    return value[abs(high - index)] in "01"


def register_of(path):
    """RTL scope and register bit of a flop, from its instance path. Synthesis names a flop after its
    register and appends the cell kind after a $, and a flattened netlist joins the scopes with . or /."""
    parts = [part for component in path for part in re.split(r"[./]", component)]
    parts[-1] = parts[-1].split("$")[0]
    return tuple(parts)


def judge_gates(name, netlist, cells, design, states, rtl_state):
    """Passes when every flop that has a reset is known at the end of reset, and every clock gate
    clocks at least one flop. A flop has a reset when its RTL register is known at the end of reset
    in the RTL run and the flop is known in the reference run, which takes out the registers that the
    RTL's if and case statements make known from unknown conditions."""
    print(f"Tracing the clock tree of {netlist.name} through every clock gate", flush=True)
    started = time.monotonic()
    try:
        flat = Flat(Parser(netlist).modules(), design["top"])
        banks, untraced = clock_banks(flat, cells, [clock["port"] for clock in design["clocks"]])
        if rtl_state is None:
            raise NetlistError("the RTL run left no state")
        state, reference = (read_state(path) for path in states)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"{name}: gated banks not judged: {error}")
        return False
    passed = True

    # judge each flop of each bank
    gate_count = sum(bank["gate"] is not None for bank in banks)
    print(f"  {len(flat.leaves)} cells, {gate_count} clock gates, {sum(len(bank['flops']) for bank in banks)} flops "
          f"below the clock ports ({time.monotonic() - started:.1f} s)")
    print(f"  {'clock gate or port':<56} {'fed from':<18} {'gate':>6} {'flops':>6} {'with reset':>10} {'known':>6}")
    unmatched = []
    totals = [0, 0, 0]
    for bank in banks:
        with_reset = 0
        known = 0
        unknown = []
        for path in bank["flops"]:
            output = next(pin for pin, direction in cells[flat.leaves[path][0]][0].items() if direction == "output")
            netlist_known = bit_known(state, DUT + path + (output,))
            reference_known = bit_known(reference, DUT + path + (output,))
            rtl_known = bit_known(rtl_state, DUT + register_of(path))
            if netlist_known is None or reference_known is None or rtl_known is None:
                run = "netlist" if netlist_known is None else "reference" if reference_known is None else "RTL"
                unmatched.append(f"{'.'.join(register_of(path))} ({run})")
                continue
            has_reset = rtl_known and reference_known
            with_reset += has_reset
            known += netlist_known
            if has_reset and not netlist_known:
                unknown.append(".".join(register_of(path)))
        gate = "-"
        if bank["gate"]:
            latch = state.get(DUT + bank["gate"] + ("enabled",), ("?",))[0]
            gate = {"1": "open", "0": "closed"}.get(latch, latch)
        flops = len(bank["flops"])
        totals = [totals[0] + flops, totals[1] + with_reset, totals[2] + known]
        print(f"  {bank['name']:<56} {bank['from']:<18} {gate:>6} {flops:>6} {with_reset:>10} {known:>6}")
        if bank["other"]:
            print(f"    also clocks {len(bank['other'])} other pins: {', '.join(bank['other'][:2])}")
        if unknown:
            print(f"  FAIL {bank['name']}: {len(unknown)} of {with_reset} flops with reset unknown after reset, "
                  f"for example {', '.join(unknown[:3])}")
            passed = False
        if flops == 0 and bank["gate"]:
            print(f"  FAIL {bank['name']}: no flop found below the gate")
            passed = False

    # every flop judged, and below a clock port
    if gate_count == 0:
        print(f"{name}: no clock gate found")
        passed = False
    if untraced:
        print(f"{name}: {len(untraced)} flops reached from no clock port, for example "
              f"{', '.join('.'.join(path) for path in untraced[:3])}")
        passed = False
    if unmatched:
        print(f"{name}: {len(unmatched)} flops missing from a run's state, for example {', '.join(unmatched[:3])}")
        passed = False
    verdict = "every gated bank took its reset" if passed else "a gated bank did not take its reset"
    print(f"{name}: {verdict} ({gate_count} gates, {totals[0]} flops, {totals[1]} with reset, {totals[2]} known)")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, action="append", default=[])
    parser.add_argument("--reset-clk-cycles", type=int)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description of the speed grade, which gives the sources and the clk period")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the design's source file SOURCE")
    options = parser.parse_args()
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # the RTL as the design description lists it, with any copy in place of its source
    design = json.loads(options.design.read_text())
    options.period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    print(f"clk period {options.period_ns} ns from {options.design.name}")
    sources = [ROOT / path for path in design["files"]]
    for pair in options.replace:
        source, _, copy = pair.partition("=")
        if (ROOT / source) not in sources or not Path(copy).is_file():
            print(f"FAIL reset from X: cannot put {copy or 'nothing'} in place of {source}")
            sys.exit(1)
        sources[sources.index(ROOT / source)] = Path(copy).resolve()
        print(f"Simulating {copy} in place of {source}")
    rtl_state_file = build / "RTL_state.vcd"
    results = {"RTL": simulate("RTL", sources + BENCH, build, options, rtl_state_file if options.netlist else None)}
    rtl_state = None
    if options.netlist:
        try:
            rtl_state = read_state(rtl_state_file)
        except (NetlistError, OSError, ValueError, IndexError) as error:
            print(f"RTL state at the end of reset not read: {error}")

    # each netlist with cells from Liberty
    cells = build.parent / "cells/liberty_cells.v"
    for index, netlist in enumerate(options.netlist):
        if not netlist.is_file():
            print(f"{netlist} is missing")
            results[str(netlist)] = False
            continue
        if not make_models(cells):
            print(f"cell models could not be made, see {cells.with_suffix('.log')}")
            results[str(netlist)] = False
            continue
        text, wired = physical_stubs(netlist.read_text(), module_names(cells, netlist, *BENCH))
        if wired:
            print(f"{netlist}: no model for {', '.join(wired)}")
            results[str(netlist)] = False
            continue
        stubs = build / f"physical_cells_{index}.v"
        stubs.write_text(text)
        name = f"netlist {netlist.name}"
        states = [build / f"netlist_{index}_state.vcd", build / f"netlist_{index}_reference.vcd"]
        outputs = simulate(name, [netlist.resolve(), cells, stubs] + BENCH, build, options, states[0])

        # every gated bank after the reset
        reference = simulate_reference(name, [netlist.resolve(), cells, stubs] + REFERENCE_BENCH, build, options,
                                       states[1])
        banks = reference and judge_gates(name, netlist, cell_models([cells] + BENCH), design, states, rtl_state)
        results[str(netlist)] = outputs and banks

        # The dumps hold every net of the netlist, about 25 MB each, and are kept only for a failure.
        if results[str(netlist)]:
            for state in states:
                state.unlink(missing_ok=True)

    failed = [name for name, passed in results.items() if not passed]
    summary = ", ".join(f"{name} {'passes' if passed else 'fails'}" for name, passed in results.items())
    print(f"{'FAIL' if failed else 'PASS'} reset from X: {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
