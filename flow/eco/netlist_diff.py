#!/usr/bin/env python3
"""Netlist change from the frozen synthesis to the synthesis of the changed RTL"""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests"))
from scan_chains import NetlistError, read_modules  # noqa: E402

# Random patterns applied to every leaf of both netlists
PATTERNS = 4096
PATTERN_MASK = (1 << PATTERNS) - 1
RARE_VALUES = 64

# Cell function without drive strength and threshold voltage
CELL_FUNCTION = re.compile(r"^(.*?)(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)?_ASAP7_75t_[A-Z]+$")

LIBERTY_GROUP = re.compile(
    r"\b(cell|pin|bus|ff|ff_bank|latch|latch_bank|statetable|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{"
    r"|\b(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^;\"]*)\"?\s*;"
    r"|(\{)|(\})")


class ChangeError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.functions = {}
        self.sequential = False
        self.buses = set()


def read_liberty(paths):
    """Pin directions and whether each cell holds state"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        for match in LIBERTY_GROUP.finditer(text):
            group, name, attribute, value, opening, closing = match.groups()
            if group:
                stack.append((group, name))
                if group == "cell":
                    cells[name] = Cell(name)
                elif group in ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"):
                    cell = next((n for g, n in reversed(stack) if g == "cell"), None)
                    if cell:
                        cells[cell].sequential = True
            elif opening:
                stack.append(("", ""))
            elif closing:
                if not stack:
                    raise ChangeError(f"{path}: unbalanced braces")
                stack.pop()
            elif attribute:
                owner = [entry for entry in stack if entry[0] in ("cell", "pin", "bus")]
                if not owner or owner[0][0] != "cell":
                    continue
                cell = cells[owner[0][1]]
                if attribute == "clock_gating_integrated_cell":
                    cell.sequential = True
                    continue
                if len(owner) < 2:
                    continue
                kind, pin = owner[-1]
                if kind == "bus":
                    cell.buses.add(pin)
                if attribute == "direction":
                    (cell.outputs if value == "output" else cell.inputs).add(pin)
                elif attribute == "function":
                    cell.functions[pin] = parse_function(value, f"{cell.name}/{pin}")
    for cell in cells.values():
        if cell.outputs - set(cell.functions):
            cell.sequential = True
    if not cells:
        raise ChangeError("no cell found in the libraries")
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01])")


def parse_function(text, where):
    """A Liberty function as a tree of not, and, or and xor over pin names"""
    words = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ChangeError(f"{where}: cannot read function {text!r}")
        words.append(match.group(1))
        position = match.end()
    words.append(None)
    index = 0

    def take():
        nonlocal index
        index += 1
        return words[index - 1]

    def operand():
        word = take()
        if word == "!":
            return ("not", operand())
        if word == "(":
            node = expression()
            if take() != ")":
                raise ChangeError(f"{where}: unbalanced function {text!r}")
        elif word in ("0", "1"):
            node = ("const", word)
        elif word and re.match(r"[A-Za-z_]", word):
            node = ("pin", word)
        else:
            raise ChangeError(f"{where}: cannot read function {text!r}")
        while words[index] == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [operand()]
        while words[index] in ("*", "&") or (words[index] and (words[index] in "(!" or re.match(r"[A-Za-z_01]", words[index]))):
            if words[index] in ("*", "&"):
                take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [product()]
        while words[index] == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def expression():
        terms = [exclusive()]
        while words[index] in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = expression()
    if words[index] is not None:
        raise ChangeError(f"{where}: cannot read function {text!r}")
    return tree


def canonical(tree, inputs):
    """A cell's function over the structures of its inputs, with commutative
    operands in a fixed order, nested like operators flattened and double
    inversions cancelled"""
    kind = tree[0]
    if kind == "pin":
        return ("net", inputs[tree[1]])
    if kind == "const":
        return tree
    if kind == "not":
        inner = canonical(tree[1], inputs)
        return inner[1] if inner[0] == "not" else ("not", inner)
    operands = []
    for child in tree[1:]:
        node = canonical(child, inputs)
        operands.extend(node[1:] if node[0] == kind else [node])
    return (kind,) + tuple(sorted(operands, key=repr))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return PATTERN_MASK if tree[1] == "1" else 0
    if kind == "not":
        return PATTERN_MASK ^ evaluate(tree[1], values)
    operands = [evaluate(child, values) for child in tree[1:]]
    result = operands[0]
    for operand in operands[1:]:
        if kind == "and":
            result &= operand
        elif kind == "or":
            result |= operand
        else:
            result ^= operand
    return result


def cell_function(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


class Netlist:
    """One flat netlist with the driver and the function of each net bit"""

    def __init__(self, path, cells, table):
        modules = read_modules([path])
        if len(modules) != 1:
            raise ChangeError(f"{path}: {len(modules)} modules, one flat module expected")
        self.path = path
        self.module = next(iter(modules.values()))
        self.cells = cells
        self.table = table
        self.instances = {}
        self.driver = {}
        self.ports = {}
        for port in self.module.ports:
            direction = self.module.direction.get(port)
            if direction not in ("input", "output"):
                raise ChangeError(f"{path}: port {port} has no direction")
            for bit in self.module.bits(port):
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        if self.module.assigns:
            raise ChangeError(f"{path}: {len(self.module.assigns)} assignments, none expected")
        for master, name, pins in self.module.instances:
            cell = cells.get(master)
            if cell is None and not pins:
                # a tap or fill cell of a layout, which reads and drives no net
                continue
            if cell is None:
                raise ChangeError(f"{path}: no library view of {master} ({name})")
            self.instances[name] = (master, pins)
            for pin, bits in pins.items():
                if pin not in cell.outputs and pin not in cell.inputs:
                    raise ChangeError(f"{path}: {name} ({master}) has no pin {pin}")
                for position, bit in enumerate(bits):
                    if bit[0] == "'const":
                        raise ChangeError(f"{path}: {name}.{pin} reads a constant, tie cells are expected")
                    if pin in cell.outputs:
                        if bit in self.driver:
                            raise ChangeError(f"{path}: net {net_name(bit)} has two drivers")
                        self.driver[bit] = ("cell", name, pin, position)
        self.signatures = {}
        self.structures = {}
        self.values = {}
        self.supports = {}
        self.leaves = {}

    def boundary(self, name):
        return self.cells[self.instances[name][0]].sequential

    # Nets are compared by function, not by structure: synthesis draws much of
    # the logic anew after any change of the text, so that cells of equal
    # structure are far too few to go by. The outputs of registers, clock gates
    # and macros (by instance name) and the input ports are the leaves; every
    # other net is simulated from them under random patterns that both
    # netlists share. An ECO net whose values a frozen net shares is taken to
    # be that net.
    def signature(self, bit):
        """Function of a net, as an index into the table shared by both netlists"""
        if bit in self.signatures:
            return self.signatures[bit]
        pending = [(bit, False)]
        visiting = set()
        while pending:
            current, expanded = pending.pop()
            if current in self.signatures:
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise ChangeError(f"{self.path}: net {net_name(current)} has no driver")
            if driver[0] == "port":
                self.leaf(current, ("port", current))
                continue
            _, name, pin, position = driver
            master, pins = self.instances[name]
            if self.boundary(name):
                self.leaf(current, ("state", name, pin, position))
                continue
            inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(pins.items())
                      if input_pin in self.cells[master].inputs]
            if not expanded:
                if current in visiting:
                    raise ChangeError(f"{self.path}: combinational loop through {name}")
                visiting.add(current)
                pending.append((current, True))
                pending.extend((source, False) for _, source in inputs if source not in self.signatures)
                continue
            visiting.discard(current)
            function = self.cells[master].functions[pin]
            values = {input_pin: self.values[source] for input_pin, source in inputs}
            value = evaluate(function, values)
            support = frozenset().union(*(self.supports[source] for _, source in inputs))
            self.values[current] = value
            self.supports[current] = support
            self.signatures[current] = self.intern(self.key(value, support))
            shape = canonical(function, {input_pin: self.structures[source] for input_pin, source in inputs})
            self.structures[current] = shape[1] if shape[0] == "net" else self.intern(shape)
        return self.signatures[bit]

    def structure(self, bit):
        """Cells and leaves behind a net, as an index into the shared table"""
        self.signature(bit)
        return self.structures[bit]

    def leaf(self, bit, key):
        digest = hashlib.shake_256(repr(key).encode()).digest(PATTERNS // 8)
        self.leaves[bit] = self.intern(key)
        self.values[bit] = int.from_bytes(digest, "little")
        self.supports[bit] = frozenset([self.leaves[bit]])
        self.signatures[bit] = self.intern(self.key(self.values[bit], self.supports[bit]))
        self.structures[bit] = self.leaves[bit]

    def cone(self, bit):
        """Nets behind a net down to its leaves, inputs before the nets they drive"""
        order = []
        seen = set()
        pending = [(bit, False)]
        while pending:
            current, expanded = pending.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            pending.append((current, True))
            if current not in self.leaves:
                _, name, _, _ = self.driver[current]
                master, pins = self.instances[name]
                pending.extend((bits[0], False) for pin, bits in pins.items() if pin in self.cells[master].inputs)
        return order

    def inputs_of(self, bit):
        _, name, pin, _ = self.driver[bit]
        master, pins = self.instances[name]
        return self.cells[master].functions[pin], {
            input_pin: bits[0] for input_pin, bits in pins.items() if input_pin in self.cells[master].inputs}

    @staticmethod
    def key(value, support):
        """Values alone tell functions apart unless the patterns hardly ever
        set or clear the net, as at a wide comparator; such a net also keeps
        the set of leaves that its cells read"""
        ones = value.bit_count()
        if min(ones, PATTERNS - ones) >= RARE_VALUES:
            return (value, None)
        return (value, support)

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))


def net_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def pin_name(netlist, master, pin, position, width):
    if pin in netlist.cells[master].buses:
        return f"{pin}[{width - 1 - position}]"
    return pin


def quote(word):
    if not re.fullmatch(r"[^{}\\\s]+", str(word)):
        raise ChangeError(f"name {word!r} cannot be written")
    return "{" + str(word) + "}"


class Change:
    def __init__(self, frozen, eco, routed, proofs):
        self.frozen = frozen
        self.eco = eco
        self.routed = routed
        self.proofs = proofs
        self.pending = set()
        self.records = []
        self.added = {}
        self.new_nets = {}
        self.reconnected = []
        self.used = set()
        # Every frozen net by its function, the first of a kind standing for
        # its buffered copies. Only nets that the routed layout still computes
        # under their names are used, since repair took cells out and moved
        # others onto new nets. Constants stay
        # out too: the routed slice keeps no tie cell for every one, so a new
        # reader gets a tie cell of its own.
        constants = {frozen.table.get(Netlist.key(value, frozenset())) for value in (0, PATTERN_MASK)}
        self.by_signature = {}
        for bit, driver in frozen.driver.items():
            if driver[0] == "cell" and not self.kept(bit):
                continue
            signature = frozen.signature(bit)
            if signature not in constants:
                self.by_signature.setdefault(signature, bit)

    def kept(self, bit):
        """Whether the routed layout still has a frozen net under its name and
        computing the same. Repair can keep a cell's name and move its input to
        an inverted copy of the old one, so a name alone does not tell."""
        driver = self.routed.driver.get(bit)
        return driver is not None and driver[0] == "cell" and self.routed.signature(bit) == self.frozen.signature(bit)

    def equal(self, eco_bit, frozen_bit):
        """Whether two nets compute the same: equal values under the patterns,
        and the same cells over the same leaves or a proof of the solver. A
        pair not yet proved counts as different until it is."""
        if self.eco.signature(eco_bit) != self.frozen.signature(frozen_bit):
            return False
        if self.eco.structure(eco_bit) == self.frozen.structure(frozen_bit):
            return True
        pair = (eco_bit, frozen_bit)
        if pair not in self.proofs:
            self.pending.add(pair)
        return self.proofs.get(pair, False)

    def reference(self, bit):
        """Where an ECO net comes from: a frozen net, an input port or a new cell"""
        frozen_bit = self.by_signature.get(self.eco.signature(bit))
        if frozen_bit is not None and self.equal(bit, frozen_bit):
            self.used.add(frozen_bit)
            return self.frozen_reference(frozen_bit)
        driver = self.eco.driver[bit]
        if driver[0] == "port":
            raise ChangeError(f"input port {net_name(bit)} is not in the frozen netlist")
        _, name, pin, position = driver
        if name in self.frozen.instances and self.frozen.boundary(name):
            # an output that the frozen netlist left open
            master, pins = self.eco.instances[name]
            return ["frozen", name, pin_name(self.eco, master, pin, position, len(pins[pin])), "-"]
        self.add_cell(name)
        return ["new", self.new_nets[bit]]

    def frozen_reference(self, bit):
        # the routed layout's driver of the net, which repair may have renamed
        driver = self.routed.driver[bit]
        if driver[0] == "port":
            return ["port", net_name(bit)]
        _, name, pin, position = driver
        master, pins = self.routed.instances[name]
        return ["frozen", name, pin_name(self.routed, master, pin, position, len(pins[pin])), net_name(bit)]

    def add_cell(self, name):
        if name in self.added:
            return
        master, pins = self.eco.instances[name]
        cell = self.eco.cells[master]
        boundary = self.eco.boundary(name)
        # registers keep their RTL names; gates are numbered and get a prefix
        new_name = name if boundary else "eco" + name.rstrip("_")
        if new_name in self.frozen.instances:
            raise ChangeError(f"new cell {new_name} is named as a frozen one")
        self.added[name] = (new_name, master)
        for pin, bits in sorted(pins.items()):
            if pin in cell.outputs:
                for bit in bits:
                    self.new_nets[bit] = "eco_net" + net_name(bit).strip("_").replace("[", "_").rstrip("]")
        connections = []
        for pin, bits in sorted(pins.items()):
            for position, bit in enumerate(bits):
                odb_pin = pin_name(self.eco, master, pin, position, len(bits))
                if pin in cell.outputs:
                    connections.append(["pin", new_name, odb_pin, "new", self.new_nets[bit]])
                else:
                    connections.append(["pin", new_name, odb_pin] + self.reference(bit))
        self.records.append(["cell", new_name, master])
        self.records.extend(connections)

    def compare(self):
        frozen, eco = self.frozen, self.eco
        for name, (master, pins) in eco.instances.items():
            if not eco.boundary(name):
                continue
            if name not in frozen.instances:
                self.add_cell(name)
                continue
            frozen_master, frozen_pins = frozen.instances[name]
            if not frozen.boundary(name):
                raise ChangeError(f"{name} holds state only in the ECO netlist")
            if cell_function(frozen_master) != cell_function(master):
                raise ChangeError(f"{name} is {frozen_master} in the frozen netlist and {master} in the ECO one")
            for pin, bits in sorted(pins.items()):
                if pin not in eco.cells[master].inputs:
                    continue
                frozen_bits = frozen_pins.get(pin, [])
                for position, bit in enumerate(bits):
                    old = frozen_bits[position] if position < len(frozen_bits) else None
                    if old is not None and self.equal(bit, old):
                        self.used.add(old)
                        continue
                    odb_pin = pin_name(eco, master, pin, position, len(bits))
                    self.records.append(["pin", name, odb_pin] + self.reference(bit))
                    self.reconnected.append(f"{name}/{odb_pin}")
        for bit, direction in eco.ports.items():
            if direction != "output":
                continue
            if self.equal(bit, bit):
                self.used.add(bit)
                continue
            self.records.append(["output", net_name(bit)] + self.reference(bit))
            self.reconnected.append(net_name(bit))

    def removed(self):
        """Frozen cells that no kept net reads any more"""
        frozen = self.frozen
        kept = set()
        pending = list(self.used)
        while pending:
            bit = pending.pop()
            driver = frozen.driver[bit]
            if driver[0] != "cell" or driver[1] in kept:
                continue
            name = driver[1]
            kept.add(name)
            if frozen.boundary(name):
                continue
            master, pins = frozen.instances[name]
            for pin, bits in pins.items():
                if pin in frozen.cells[master].inputs:
                    pending.extend(bits)
        removed = []
        for name in frozen.instances:
            if frozen.boundary(name):
                if name not in self.eco.instances:
                    removed.append(name)
            elif name not in kept:
                removed.append(name)
        return removed


def smt_term(tree, symbols):
    kind = tree[0]
    if kind == "pin":
        return symbols[tree[1]]
    if kind == "const":
        return "true" if tree[1] == "1" else "false"
    operands = " ".join(smt_term(child, symbols) for child in tree[1:])
    return f"({kind} {operands})"


def prove(frozen, eco, pairs, seconds):
    """Decides with the SMT solver whether each ECO net of the pairs equals its
    frozen net for every value of the leaves; a pair it cannot decide in time
    counts as different"""
    lines = [f"(set-option :timeout {seconds * 1000})"]
    symbols = {}
    leaves = set()
    for prefix, netlist in (("e", eco), ("f", frozen)):
        for pair in pairs:
            bit = pair[0] if prefix == "e" else pair[1]
            for net in netlist.cone(bit):
                if (prefix, net) in symbols:
                    continue
                if net in netlist.leaves:
                    symbol = f"l{netlist.leaves[net]}"
                    if symbol not in leaves:
                        leaves.add(symbol)
                        lines.append(f"(declare-const {symbol} Bool)")
                    symbols[(prefix, net)] = symbol
                    continue
                symbol = f"{prefix}{len(symbols)}"
                function, inputs = netlist.inputs_of(net)
                term = smt_term(function, {pin: symbols[(prefix, source)] for pin, source in inputs.items()})
                lines.append(f"(define-fun {symbol} () Bool {term})")
                symbols[(prefix, net)] = symbol
    ordered = sorted(pairs, key=repr)
    for eco_bit, frozen_bit in ordered:
        lines.append(f"(push 1)(assert (xor {symbols[('e', eco_bit)]} {symbols[('f', frozen_bit)]}))(check-sat)(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True,
                                timeout=seconds * len(ordered) + 600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ChangeError(f"the SMT solver did not run: {error}")
    finally:
        os.unlink(path)
    answers = result.stdout.split()
    if len(answers) != len(ordered) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise ChangeError(f"the SMT solver gave no answer for every pair: {result.stdout[-300:]}{result.stderr[-300:]}")
    undecided = answers.count("unknown")
    if undecided:
        print(f"the solver left {undecided} of {len(ordered)} pairs undecided; they count as different")
    return {pair: answer == "unsat" for pair, answer in zip(ordered, answers)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed layout")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--output", required=True, help="change for the layout, one Tcl list a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver-seconds", type=int, default=20, help="time for the solver on one pair")
    parser.add_argument("--max-removed", type=float, default=0.03,
                        help="share of frozen cells that the change may remove")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.lib)
        table = {}
        frozen = Netlist(arguments.frozen, cells, table)
        eco = Netlist(arguments.eco, cells, table)
        routed = Netlist(arguments.routed, cells, table)
        # Pairs that the patterns cannot tell apart but whose cells differ go
        # to the solver, and the change is drawn again with its answers, until
        # no new pair comes up
        proofs = {}
        for attempt in range(5):
            change = Change(frozen, eco, routed, proofs)
            change.compare()
            if not change.pending:
                break
            proofs.update(prove(frozen, eco, change.pending, arguments.solver_seconds))
        else:
            raise ChangeError("the change did not settle after five rounds of proofs")
        removed = change.removed()
    except (ChangeError, NetlistError, OSError) as error:
        sys.exit(f"ERROR: {error}")

    records = change.records + [["remove", name] for name in removed]
    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by flow/eco/netlist_diff.py from {arguments.frozen} and {arguments.eco}\n")
        for record in records:
            handle.write(" ".join(quote(word) for word in record) + "\n")

    added = Counter(cell_function(master) for _, master in change.added.values())
    registers = sum(1 for name in change.added if eco.boundary(name))
    removed_masters = Counter(cell_function(frozen.instances[name][0]) for name in removed)
    growth = len(eco.instances) - len(frozen.instances)
    lines = [
        f"frozen netlist {arguments.frozen}: {len(frozen.instances)} cells",
        f"ECO netlist {arguments.eco}: {len(eco.instances)} cells ({growth:+d})",
        f"cells added {len(change.added)} ({registers} holding state), removed {len(removed)}, "
        f"reconnected pins {len(change.reconnected)}",
        f"cells beyond a plain addition (added and removed less the growth): "
        f"{len(change.added) + len(removed) - abs(growth)}",
        f"pairs of nets of equal values but other cells, decided by the solver: {len(proofs)}, "
        f"{sum(proofs.values())} of them equal",
        "added by function: " + ", ".join(f"{name} {count}" for name, count in added.most_common()),
        "removed by function: " + ", ".join(f"{name} {count}" for name, count in removed_masters.most_common()),
        "reconnected: " + " ".join(change.reconnected),
        "new registers: " + " ".join(sorted(name for name in change.added if eco.boundary(name))),
        "removed cells: " + " ".join(removed),
    ]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))

    limit = arguments.max_removed * len(frozen.instances)
    if len(removed) > limit:
        sys.exit(f"ERROR: the change removes {len(removed)} frozen cells, more than {limit:.0f}: "
                 "synthesis restructured beyond the change")


if __name__ == "__main__":
    main()
