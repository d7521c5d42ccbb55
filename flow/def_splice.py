#!/usr/bin/env python3
"""Wiring of a metal-only change in DEF"""

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


class Def:
    """A DEF file as text: the NETS section by net, the rest as it stands."""

    def __init__(self, path):
        try:
            with open(path) as file:
                self.lines = file.read().split("\n")
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        starts = [n for n, line in enumerate(self.lines) if re.match(r"NETS \d+ ;$", line)]
        ends = [n for n, line in enumerate(self.lines) if line == "END NETS"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            fail(f"{path} has no single NETS section")
        self.start, self.end = starts[0], ends[0]
        self.nets = collections.OrderedDict()
        statement = []
        for line in self.lines[self.start + 1:self.end]:
            if not statement and not line.startswith("    - "):
                fail(f"{path}: line outside a net statement: '{line}'")
            statement.append(line)
            if line.endswith(";"):
                name = statement[0].split()[1]
                if name in self.nets:
                    fail(f"{path} holds net {name} twice")
                self.nets[name] = statement
                statement = []
        if statement:
            fail(f"{path}: the last net statement has no end")
        if int(self.lines[self.start].split()[1]) != len(self.nets):
            fail(f"{path} counts {self.lines[self.start].split()[1]} nets and holds {len(self.nets)}")

    def head(self):
        return self.lines[:self.start]

    def tail(self):
        return self.lines[self.end:]

    def section(self, keyword):
        """Lines from 'KEYWORD n ;' to 'END KEYWORD', or none"""
        for n, line in enumerate(self.lines):
            if line.startswith(keyword + " ") and line.endswith(";"):
                end = self.lines.index("END " + keyword, n)
                return self.lines[n:end + 1]
        return []


def pins(statement):
    """The (instance pin) pairs of a net statement, before its first option"""
    text = " ".join(statement)
    text = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def read_names(path):
    try:
        with open(path) as file:
            names = [line.strip() for line in file if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not names:
        fail(f"{path} names no net")
    return names


# The routed nets of a session that routed them alone go into the patched
# DEF, where they stand without wires
def splice(arguments):
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
    names = read_names(arguments.nets)
    if patched.section("VIAS") != routed.section("VIAS"):
        fail(f"the router's session defines other vias than {arguments.patched}")
    nets = collections.OrderedDict(patched.nets)
    for name in names:
        if name not in patched.nets or name not in routed.nets:
            fail(f"net {name} is missing in the patched or the routed DEF")
        if pins(patched.nets[name]) != pins(routed.nets[name]):
            fail(f"net {name} has other pins in the routed DEF")
        if len(pins(routed.nets[name])) > 1 and not any(" ROUTED " in line for line in routed.nets[name]):
            fail(f"net {name} has no wiring in the routed DEF")
        if any(" ROUTED " in line for line in patched.nets[name]):
            fail(f"net {name} has wiring in the patched DEF")
        nets[name] = routed.nets[name]
    lines = patched.head() + [patched.lines[patched.start]] + [line for statement in nets.values() for line in statement] + patched.tail()
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    print(f"def_splice: {len(names)} nets of {arguments.routed} spliced into {arguments.output}")


def via_layers(lef_paths, vias_section):
    """Layers of each via: the technology LEF's own, then the DEF's"""
    layers = {}
    for path in lef_paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) > 1:
                    name = words[1]
                    layers[name] = []
                elif name and words[:1] == ["LAYER"]:
                    layers[name].append(words[1])
                elif name and words == ["END", name]:
                    name = None
    for line in vias_section[1:-1]:
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"via line not read: '{line}'")
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers[words[1]] = words[at + 1:at + 4]
        else:
            layers[words[1]] = sorted(set(words[n + 1] for n, word in enumerate(words) if word == "RECT"))
    return layers


def shapes(statement, layers):
    """Wires, patches and vias of a net's routing as (layer, shape) pairs"""
    text = " ".join(statement)
    if " + ROUTED " not in text:
        return []
    routing = re.split(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", text)[1:]
    found = []
    for part in " NEW ".join(routing).rstrip(" ;").split(" NEW "):
        part = re.sub(r" \+ (SHAPE|MASK) \S+| TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+", "", part)
        words = part.split()
        layer = words[0]
        points = []
        n = 1
        while n < len(words):
            if words[n] == "(":
                close = words.index(")", n)
                point = words[n + 1:close]
                x = points[-1][0] if point[0] == "*" else int(point[0])
                y = points[-1][1] if point[1] == "*" else int(point[1])
                points.append((x, y, point[2] if len(point) > 2 else ""))
                n = close + 1
            elif words[n] == "RECT":
                if not points:
                    fail(f"patch without a point: '{part}'")
                x, y = points[-1][:2]
                dx1, dy1, dx2, dy2 = (int(value) for value in words[n + 2:n + 6])
                found.append((layer, ("rect", x + dx1, y + dy1, x + dx2, y + dy2)))
                n += 7
            elif words[n] == "VIRTUAL":
                n += 1
            elif words[n] in layers:
                if not points:
                    fail(f"via without a point: '{part}'")
                x, y = points[-1][:2]
                for via_layer in layers[words[n]]:
                    found.append((via_layer, ("via", words[n], x, y)))
                n += 1
                if n < len(words) and re.match(r"^(N|S|E|W|FN|FS|FE|FW)$", words[n]):
                    n += 1
            else:
                fail(f"routing word '{words[n]}' not read in '{part}'")
        for start, end in zip(points, points[1:]):
            found.append((layer, ("wire",) + tuple(sorted([start, end]))))
    return found


# A changed DEF against its start: only the named nets may differ, every
# other section must be the same text. The shapes that the named nets added
# and removed on each layer tell the masks that the change needs.
def compare(arguments):
    start = Def(arguments.start)
    changed = Def(arguments.changed)
    names = set(read_names(arguments.nets))
    faults = []
    if start.head() != changed.head():
        faults.append("sections ahead of NETS differ: cells, pins, vias or special wiring")
    if start.tail() != changed.tail():
        faults.append("sections after NETS differ")
    for name, statement in start.nets.items():
        if name not in changed.nets:
            faults.append(f"net {name} is gone")
        elif name not in names and changed.nets[name] != statement:
            faults.append(f"net {name} changed, and it is not a net of the change")
    for name in changed.nets:
        if name not in start.nets and name not in names:
            faults.append(f"net {name} is new, and it is not a net of the change")
    rerouted = sorted(name for name in names if start.nets.get(name) != changed.nets.get(name))
    for name in sorted(names - set(rerouted)):
        faults.append(f"net {name} of the change is the same as at the start")
    for fault in faults[:20]:
        print(f"def_splice: {fault}")
    if faults:
        fail(f"{len(faults)} differences outside the change")

    layers = via_layers(arguments.lef, start.section("VIAS"))
    before = collections.Counter()
    after = collections.Counter()
    for name in rerouted:
        before.update(shapes(start.nets.get(name, []), layers))
        after.update(shapes(changed.nets.get(name, []), layers))
    added = collections.Counter(layer for layer, shape in (after - before).elements())
    removed = collections.Counter(layer for layer, shape in (before - after).elements())
    order = sorted(set(added) | set(removed), key=lambda layer: (int(layer[1:]), layer[0] != "M"))
    report = [f"nets_rerouted {len(rerouted)}", "layer\tadded\tremoved"]
    report += [f"{layer}\t{added[layer]}\t{removed[layer]}" for layer in order]
    report.append("changed_layers " + " ".join(order))
    print("\n".join(report))
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(report) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--start", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--report")
    arguments = parser.parse_args()
    {"splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
