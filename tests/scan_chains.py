#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: trace them, prepare their shift
simulation and judge its result."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Cells that pass a scan path through from A to Y, and whether they invert
PASS_CELLS = (
    (re.compile(r"^(BUF|HB[0-9])"), False),
    (re.compile(r"^(INV|CKINV)"), True),
)
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<string>"[^"]*")
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        msb, lsb = self.width.get(name, (None, None))
        if select is None:
            if msb is None:
                return [(name, None)]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        high, low = select
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            self.stream = list(tokens(handle.read(), path))
        self.path = path
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_(self):
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        else:
            low = high
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.header(module)
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("supply0", "supply1", "parameter", "localparam", "timeunit", "timeprecision"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while True:
            kind, value = self.peek()
            if value == ")":
                self.take()
                return
            if value in ("input", "output", "inout"):
                direction, width = self.take(), None
            elif value in ("wire", "logic", "reg", "signed"):
                self.take()
            elif value == "[":
                width = self.range_()
            elif value == ",":
                self.take()
            else:
                name = self.take()
                module.ports.append(name)
                if direction is not None:
                    module.direction[name] = direction
                    if width is not None:
                        module.width[name] = width

    def declaration(self, module, word):
        width = None
        while True:
            kind, value = self.peek()
            if value == ";":
                self.take()
                return
            if value in ("wire", "logic", "reg", "signed"):
                self.take()
            elif value == "[":
                width = self.range_()
            elif value == ",":
                self.take()
            else:
                name = self.take()
                if word in ("input", "output", "inout"):
                    module.direction[name] = word
                if width is not None:
                    module.width[name] = width

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            text = self.take()
            if "'" not in text:
                return [("'const", None)] * 32
            size = text.split("'")[0]
            return [("'const", None)] * int(size or 32)
        name = self.take()
        if self.peek()[1] == "[":
            return module.bits(name, self.range_())
        return module.bits(name)

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parens()
        name = self.take()
        if self.peek()[1] == "[":
            self.range_()
        self.take("(")
        pins = {}
        while True:
            value = self.take()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise NetlistError(f"{self.path}: {module.name}/{name}: connections by order are not read")
            pin = self.take()
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_parens(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return


def read_modules(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(path).modules())
    return modules


def pass_cell(master):
    for pattern, inverts in PASS_CELLS:
        if pattern.match(master):
            return inverts
    return None


class Tracer:
    """Follows each scan_out bit back to a scan_in bit through buffers,
    inverters, scan flops (QN from SI) and the chains of lower blocks."""

    def __init__(self, modules, cells, limit):
        self.modules = modules
        self.cells = cells
        self.limit = limit
        self.traced = {}

    def output_pins(self, master):
        if master in self.modules:
            return {pin for pin, kind in self.modules[master].direction.items() if kind == "output"}
        if master in self.cells:
            return self.cells[master]
        raise NetlistError(f"no model gives the pins of {master}")

    def trace(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        errors = []
        drivers = {}
        for bit in (b for port in module.ports if module.direction.get(port) == "input" for b in module.bits(port)):
            drivers[bit] = ("port", bit)
        lower = {}
        flops = []
        for master, instance, pins in module.instances:
            outputs = self.output_pins(master)
            for pin, bits in pins.items():
                if pin in outputs:
                    for position, bit in enumerate(bits):
                        if bit[0] == "'const":
                            continue
                        if bit in drivers:
                            errors.append(f"{name}: net {bit_name(bit)} has two drivers")
                        drivers[bit] = ("cell", master, instance, pin, position)
            if master in self.modules:
                lower[instance] = (master, self.trace(master))
            if SCAN_FLOP.match(master):
                flops.append(instance)
            elif PLAIN_FLOP.match(master):
                errors.append(f"{name}: flop {instance} ({master}) is not a scan flop")
        for left, right in module.assigns:
            if len(left) != len(right):
                errors.append(f"{name}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
        connections = {instance: (master, pins) for master, instance, pins in module.instances}

        # the scan enable of every scan flop and clock gate, and of lower blocks
        enable_cache = {}

        # "ok" when the net repeats scan_en, else where it comes from
        def reaches_scan_enable(bit, depth=0):
            if bit in enable_cache:
                return enable_cache[bit]
            driver = drivers.get(bit)
            inverted = False
            while driver is not None and driver[0] != "port" and depth <= 64:
                if driver[0] == "assign":
                    driver = drivers.get(driver[1])
                elif pass_cell(driver[1]) is None:
                    break
                else:
                    inverted ^= pass_cell(driver[1])
                    driver = drivers.get(connections[driver[2]][1]["A"][0])
                depth += 1
            if bit[0] == "'const":
                result = "a constant"
            elif driver is None:
                result = "no driver"
            elif driver[0] == "port" and driver[1] == ("scan_en", None):
                result = "an odd number of inverters" if inverted else "ok"
            elif driver[0] == "port":
                result = f"port {bit_name(driver[1])}"
            else:
                result = f"{driver[1]} {driver[2]}"
            enable_cache[bit] = result
            return result

        for master, instance, pins in module.instances:
            enable_pin = "scan_en" if master in self.modules else "SE"
            if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master) or master in self.modules):
                continue
            bits = pins.get(enable_pin, [])
            if len(bits) != 1:
                errors.append(f"{name}: {instance} has no {enable_pin} connection")
                continue
            result = reaches_scan_enable(bits[0])
            if result != "ok":
                errors.append(f"{name}: {enable_pin} of {instance} ({master}) comes from {result}, not scan_en")

        # the chains, from each scan_out bit back to a scan_in bit
        outputs = module.bits("scan_out")
        used = {}
        chains = []
        for index, start in enumerate(reversed(outputs)):
            bit = start
            length = 0
            inverted = False
            origin = None
            path_errors = []
            steps = 0
            while origin is None:
                steps += 1
                if steps > 10 * self.limit:
                    path_errors.append("runs in a loop")
                    break
                driver = drivers.get(bit)
                if driver is None:
                    path_errors.append(f"net {bit_name(bit)} has no driver")
                    break
                if driver[0] == "port":
                    origin = driver[1]
                    break
                if driver[0] == "assign":
                    bit = driver[1]
                    continue
                master, instance, pin, position = driver[1:]
                pins = connections[instance][1]
                if SCAN_FLOP.match(master) and pin == "QN":
                    step_from = ("flop", instance)
                    length += 1
                    inverted = not inverted
                    next_bit = pins.get("SI", [None])[0]
                elif pass_cell(master) is not None and pin == "Y":
                    step_from = None
                    inverted ^= pass_cell(master)
                    next_bit = pins.get("A", [None])[0]
                elif instance in lower and pin == "scan_out":
                    sub_index = len(pins["scan_out"]) - 1 - position
                    sub = lower[instance][1]["chains"][sub_index]
                    step_from = ("chain", instance, sub_index)
                    length += sub["length"]
                    inverted ^= sub["inverted"]
                    if sub["from"] != f"scan_in[{sub_index}]":
                        path_errors.append(f"{instance} chain {sub_index} is broken inside the block")
                    next_bit = pins["scan_in"][len(pins["scan_in"]) - 1 - sub_index]
                else:
                    path_errors.append(f"passes through {master} {instance}/{pin}")
                    break
                if step_from is not None:
                    if step_from in used:
                        path_errors.append(f"shares {step_from[1]} with scan_out[{used[step_from]}]")
                        break
                    used[step_from] = index
                if next_bit is None or next_bit[0] == "'const":
                    path_errors.append(f"{master} {instance} has a constant or no scan input")
                    break
                bit = next_bit
            chain = {
                "index": index,
                "from": bit_name(origin) if origin else None,
                "length": length,
                "inverted": inverted,
            }
            if origin is not None and origin != ("scan_in", index):
                path_errors.append(f"starts at {bit_name(origin)}")
            if length > self.limit:
                path_errors.append(f"holds {length} flops, above the limit of {self.limit}")
            errors += [f"{name}: scan_out[{index}] {text}" for text in path_errors]
            chains.append(chain)

        stray = [instance for instance in flops if ("flop", instance) not in used]
        if stray:
            errors.append(f"{name}: {len(stray)} scan flops on no chain, such as {', '.join(stray[:3])}")
        for instance, (master, sub) in lower.items():
            for sub_chain in sub["chains"]:
                if ("chain", instance, sub_chain["index"]) not in used:
                    errors.append(f"{name}: chain {sub_chain['index']} of {instance} reaches no scan_out")
            errors += [f"{instance}: {text}" for text in sub["errors"]]
        result = {"module": name, "flops": len(flops), "chains": chains, "errors": errors}
        self.traced[name] = result
        return result


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


MODULE_TEXT = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.DOTALL)
OUTPUT_PORT = re.compile(r"\boutput\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)")


def cell_outputs(paths):
    """Output pins of each cell model, read from its declarations alone"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for name, body in MODULE_TEXT.findall(text):
            cells[name] = set(OUTPUT_PORT.findall(body))
    return cells


def command_trace(arguments):
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"{arguments.top} is not in {' '.join(arguments.netlist)}")
    cells = cell_outputs(arguments.cells)
    result = Tracer(modules, cells, arguments.limit).trace(arguments.top)
    if len(result["chains"]) != arguments.chains:
        result["errors"].append(f"{arguments.top} has {len(result['chains'])} scan outputs, not {arguments.chains}")
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    lengths = [chain["length"] for chain in result["chains"]]
    print(f"{arguments.top}: {len(lengths)} chains, {sum(lengths)} flops, "
          f"{min(lengths, default=0)} to {max(lengths, default=0)} a chain, "
          f"{sum(chain['inverted'] for chain in result['chains'])} inverting")
    for error in result["errors"]:
        print(f"TRACE FAIL {error}")
    return 1 if result["errors"] else 0


def command_models(arguments):
    """Modules for what the cell models leave out: every clock gate from the
    hand-written one, and cells without pins (taps, fillers) as empty modules."""
    modules = read_modules(arguments.netlist)
    known = set(cell_outputs(arguments.cells)) | set(modules) | set(arguments.known)
    used = {}
    for module in modules.values():
        for master, instance, pins in module.instances:
            if master not in known:
                used[master] = used.get(master, False) or bool(pins)
    lines = ["// Generated by tests/scan_chains.py models; not edited by hand"]
    missing = []
    for master, has_pins in sorted(used.items()):
        if CLOCK_GATE.match(master):
            lines += [f"module {master} (output GCLK, input ENA, input SE, input CLK);",
                      f"  {arguments.clock_gate} u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                      "endmodule"]
        elif not has_pins:
            lines += [f"module {master} ();", "endmodule"]
        else:
            missing.append(master)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for master in missing:
        print(f"MODEL FAIL no model of {master}")
    return 1 if missing else 0


def command_wrapper(arguments):
    """A module with the bench's ports around the top: clock, scan enable and
    the chains; every other input is held at 0."""
    module = read_modules(arguments.netlist)[arguments.top]
    chains = len(module.bits("scan_in"))
    connections = []
    for port in module.ports:
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.direction.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    text = (
        "// Generated by tests/scan_chains.py wrapper; not edited by hand\n"
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out\n"
        ");\n"
        f"  {arguments.top} u_top (\n    " + ",\n    ".join(connections) + "\n  );\n"
        "endmodule\n"
    )
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


def stream_bits(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise NetlistError(f"{path}: cannot read {line.strip()!r}")
            for values, text in zip((inputs, outputs), fields):
                if re.search(r"[xXzZ]", text):
                    number = None
                else:
                    number = int(text, 16)
                for chain in range(chains):
                    values[chain].append(None if number is None else (number >> chain) & 1)
    return inputs, outputs


def as_number(bits):
    return sum(1 << t for t, bit in enumerate(bits) if bit)


def best_match(stream_in, stream_out, limit):
    """The input chain, shift count and polarity that explain most of an
    output stream, as a share of the bits compared (unknown bits count as 0)"""
    cycles = len(stream_out)
    output = as_number(stream_out)
    best = (0.0, None, None, None)
    for source, bits in enumerate(stream_in):
        number = as_number(bits)
        for delay in range(0, min(limit, cycles - 64)):
            compared = cycles - delay
            differ = bin((output >> delay) ^ (number & ((1 << compared) - 1))).count("1")
            for inverted, count in ((False, compared - differ), (True, differ)):
                if count / compared > best[0]:
                    best = (count / compared, source, delay, inverted)
    return best


def command_judge(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    inputs, outputs = stream_bits(arguments.stream, len(chains))
    cycles = len(outputs[0]) if outputs else 0
    failures = 0
    for chain in chains:
        # scan_out[i] must repeat scan_in[i], delayed by the traced length and
        # with the traced polarity, whatever the trace found the chain to start at
        index = chain["index"]
        length = chain["length"]
        compared = cycles - length
        if compared < arguments.minimum:
            print(f"FAIL scan_out[{index}]: {length} flops leave too few of {cycles} cycles to compare")
            failures += 1
            continue
        wrong = [t for t in range(length, cycles)
                 if outputs[index][t] is None or inputs[index][t - length] is None
                 or outputs[index][t] != inputs[index][t - length] ^ chain["inverted"]]
        polarity = "inverted" if chain["inverted"] else "true"
        if not wrong:
            print(f"PASS scan_out[{index}] from scan_in[{index}]: {length} flops, {polarity}, "
                  f"{compared} bits intact")
            continue
        failures += 1
        share, found, delay, inverted = best_match(inputs, outputs[index], length + 512)
        seen = (f"looks like scan_in[{found}] after {delay} shifts, "
                f"{'inverted' if inverted else 'true'}, {share:.0%} alike") if found is not None else "matches no input"
        print(f"FAIL scan_out[{index}]: {len(wrong)} of {compared} bits differ from scan_in[{index}] "
              f"after {length} shifts, {polarity} (first at cycle {wrong[0]}); it {seen}")
    print(f"{len(chains) - failures} of {len(chains)} chains shift intact over {cycles} cycles")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace the chains of a netlist")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", nargs="+", required=True, help="the top's netlist and those of its blocks")
    trace.add_argument("--cells", nargs="+", default=[], help="cell models, for the direction of pins")
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--limit", type=int, required=True, help="most flops a chain may hold")
    trace.add_argument("--output", required=True)

    models = commands.add_parser("models", help="models of clock gates and pinless cells")
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("--cells", nargs="+", default=[])
    models.add_argument("--known", nargs="*", default=[], help="modules that other files give")
    models.add_argument("--clock-gate", required=True, help="the hand-written clock gate module")
    models.add_argument("--output", required=True)

    wrapper = commands.add_parser("wrapper", help="the bench's wrapper of a top")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--netlist", nargs="+", required=True)
    wrapper.add_argument("--output", required=True)

    judge = commands.add_parser("judge", help="compare a shift simulation with the traced chains")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--stream", required=True)
    judge.add_argument("--minimum", type=int, default=256, help="fewest bits compared a chain")

    arguments = parser.parse_args()
    try:
        handler = {"trace": command_trace, "models": command_models,
                   "wrapper": command_wrapper, "judge": command_judge}[arguments.command]
        return handler(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
