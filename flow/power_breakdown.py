#!/usr/bin/env python3
"""Power of a level by unit and by cell class, from sign-off's power/instances.tsv.

Cells whose synthesized names lost their hierarchy, and the buffers that
layout adds, count to the unit of the first named instance that they drive
(breadth first through the netlist). Clock buffers are the buffers and
inverters reached from the clock port through buffers, inverters and clock
gates. The tables are printed as reStructuredText.
"""

import argparse
import collections
import csv
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
UNIT_PART = r"(?:g_\w+\[\d+\]\.u_\w+|u_\w+)"
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "rd_out"}
CLASSES = ["SRAM", "register", "clock gate", "clock buffer", "other"]


def read_netlist(path):
    """Instances with their cell and pin nets, from a flat structural netlist."""
    instances = {}
    statement = []
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if not statement and (not stripped or stripped.startswith(("module", "endmodule", "input", "output",
                                                                         "wire", "assign", "//"))):
                continue
            statement.append(line)
            if not stripped.endswith(";"):
                continue
            match = INSTANCE.match(" ".join(statement))
            statement = []
            if not match:
                continue
            cell, name, body = match.groups()
            pins = {pin: net.strip().replace("\\", "") for pin, net in PIN.findall(body) if net.strip()}
            instances[name.strip().replace("\\", "")] = (cell, pins)
    return instances


def output_pin(cell, pin):
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def clock_buffers(instances, clock_net):
    """Buffers and inverters on the clock network, through clock gates."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not output_pin(cell, pin):
                loads[net].append((name, pin))
    found = set()
    nets = [clock_net]
    seen = {clock_net}
    while nets:
        net = nets.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            is_buffer = re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A"
            is_gate = cell.startswith("ICG") and pin == "CLK"
            if not (is_buffer or is_gate):
                continue
            if is_buffer:
                found.add(name)
            out = pins.get("GCLK" if is_gate else "Y")
            if out and out not in seen:
                seen.add(out)
                nets.append(out)
    return found


def unit_of(name, depth):
    """The first depth levels of a hierarchical name, with indices and slice numbers folded."""
    match = re.match(r"^" + r"(?:\.)?".join([f"({UNIT_PART})?"] * depth), name)
    parts = [part for part in (match.groups() if match else []) if part]
    if not parts:
        return None
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_slice\d+", "u_slice[*]", ".".join(parts)))


def units_by_fanout(instances, depth):
    """The unit of every instance: its own name's, or that of the first named instance it drives."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not output_pin(cell, pin):
                loads[net].append(name)
    unit = {}
    for name in instances:
        named = unit_of(name, depth)
        if named:
            unit[name] = named
    for name in instances:
        if name in unit:
            continue
        seen = {name}
        frontier = [name]
        found = None
        while frontier and not found:
            following = []
            for current in frontier:
                for pin, net in instances[current][1].items():
                    if not output_pin(instances[current][0], pin):
                        continue
                    for load in loads[net]:
                        if load in unit:
                            found = unit[load]
                            break
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
                    if found:
                        break
                if found:
                    break
            frontier = following
        unit[name] = found or "ports"
    return unit


def cell_class(cell, name, clock_set):
    if cell.startswith("fakeram"):
        return "SRAM"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if name in clock_set:
        return "clock buffer"
    return "other"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [title, "", line, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    for row in rows:
        out.append("  ".join(str(value).ljust(w) for value, w in zip(row, widths)))
    out += [line, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    parser.add_argument("--label", default="", help="a line that names the run, printed first")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    clock_set = clock_buffers(instances, arguments.clock)
    units = units_by_fanout(instances, arguments.depth)

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counted = 0
    missing = []
    with open(arguments.instances) as tsv:
        for row in csv.DictReader(tsv, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if name not in instances:
                missing.append(name)
                continue
            kind = cell_class(cell, name, clock_set)
            watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            entry = by_class[kind]
            entry[0] += 1
            for index, value in enumerate(watts):
                entry[index + 1] += value
            by_unit[units.get(name, "ports")][kind] += watts[3]
            counted += 1
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the table are not in the netlist, "
                 f"the first {missing[0]}")
    if not counted:
        sys.exit("power_breakdown: no instance was read")

    total = sum(entry[4] for entry in by_class.values())
    print(arguments.label)
    print()
    rows = []
    for kind in CLASSES:
        count, internal, switching, leakage, power = by_class[kind]
        rows.append([kind, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}",
                     f"{power * 1e3:.3f}", f"{100 * power / total:.1f}"])
    rows.append(["all", sum(by_class[k][0] for k in CLASSES),
                 *[f"{sum(by_class[k][i] for k in CLASSES) * 1e3:.3f}" for i in (1, 2, 3, 4)], "100.0"])
    print(table("By cell class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "%"], rows))
    rows = []
    for unit, kinds in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        power = sum(kinds.values())
        rows.append([unit] + [f"{kinds[kind] * 1e3:.3f}" for kind in CLASSES] + [f"{power * 1e3:.3f}",
                                                                                   f"{100 * power / total:.1f}"])
    print(table("By unit (mW)", ["unit"] + CLASSES + ["total", "%"], rows))


if __name__ == "__main__":
    main()
