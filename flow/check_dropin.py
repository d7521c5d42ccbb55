#!/usr/bin/env python3
"""Die area, pins, macros and clock trunk of a layout held to those of a reference layout"""

import argparse
import re
import sys

from pin_order import EDGES, ORIENTATIONS, nearest_edge

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+]*)*?)\s*;$")
OPTION = re.compile(r"\+\s*(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\S+)")
SECTION = re.compile(r"^(COMPONENTS|PINS)\s+(\d+)\s*;$")
TRUNK = re.compile(r"^clock_root$|^clock_trunk_\d+$")
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "MASKSHIFT", "HALO",
                     "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}

# pin options that are accepted but not compared
PIN_SKIPPED = {"NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


class LayoutError(Exception):
    pass


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}
        self.components = {}


def parse_pin(text, path, number):
    """Name, direction, use and ports of one PINS statement"""
    tokens = text.rstrip(";").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise LayoutError(f"{path}:{number}: cannot read pin {text[:80]!r}")
    pin = {"name": tokens[1], "direction": None, "use": None, "ports": []}
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise LayoutError(f"{path}:{number}: cannot read pin {text[:80]!r}")

    # Shapes before the first PORT make a port of their own
    port = None
    for group in groups:
        keyword = group[0] if group else ""
        words = " ".join(group[1:])
        if keyword == "DIRECTION" and len(group) == 2:
            pin["direction"] = group[1]
        elif keyword == "USE" and len(group) == 2:
            pin["use"] = group[1]
        elif keyword in PIN_SKIPPED:
            pass
        elif keyword == "PORT" and len(group) == 1:
            port = {"shapes": [], "at": None, "orientation": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "at": None, "orientation": None}
                pin["ports"].append(port)
            if keyword in ("PLACED", "FIXED", "COVER"):
                match = re.fullmatch(POINT + r"\s*(\S+)", words)
                if not match or match.group(3) not in ORIENTATIONS or port["at"] is not None:
                    raise LayoutError(f"{path}:{number}: cannot read the placement of pin {pin['name']}")
                port["at"] = (int(match.group(1)), int(match.group(2)))
                port["orientation"] = match.group(3)
                continue

            match = re.fullmatch(r"(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*)\s*((?:" + POINT + r"\s*)+)",
                                 words)
            if not match:
                raise LayoutError(f"{path}:{number}: cannot read {keyword} of pin {pin['name']}")
            points = [(int(x), int(y)) for x, y in re.findall(POINT, match.group(3))]
            if keyword == "LAYER" and len(points) != 2 or keyword == "VIA" and len(points) != 1 \
                    or keyword == "POLYGON" and len(points) < 3:
                raise LayoutError(f"{path}:{number}: cannot read {keyword} of pin {pin['name']}")
            port["shapes"].append((keyword, match.group(1), " ".join(match.group(2).split()), tuple(points)))
        else:
            raise LayoutError(f"{path}:{number}: cannot read option {keyword!r} of pin {pin['name']}")
    for port in pin["ports"]:
        if port["at"] is None or not port["shapes"]:
            raise LayoutError(f"{path}:{number}: pin {pin['name']} has a port without a shape or a placement")
    if not pin["ports"]:
        raise LayoutError(f"{path}:{number}: pin {pin['name']} is not placed")
    return pin


def read_layout(path, keep):
    """Units, die area, pins and the components that keep() selects, read up to the end of the
    COMPONENTS and PINS sections"""
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}")
    section = None
    expected = {}
    counts = {}
    statement = ""
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = SECTION.match(text)
                if match:
                    section = match.group(1)
                    if section in expected:
                        raise LayoutError(f"{path}:{number}: a second {section} section")
                    expected[section] = int(match.group(2))
                    counts[section] = 0
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;", text)
                    if not match:
                        raise LayoutError(f"{path}:{number}: cannot read {text[:80]!r}")
                    layout.units = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    match = re.fullmatch(r"DIEAREA\s*((?:" + POINT + r"\s*){2,})\s*;", text)
                    if not match:
                        raise LayoutError(f"{path}:{number}: cannot read {text[:80]!r}")
                    layout.die = tuple((int(x), int(y)) for x, y in re.findall(POINT, match.group(1)))
                continue

            if text.startswith(f"END {section}"):
                if statement:
                    raise LayoutError(f"{path}:{start}: the {section} section ends inside a statement")
                if counts[section] != expected[section]:
                    raise LayoutError(f"{path}: {counts[section]} entries in {section} where the header "
                                      f"counts {expected[section]}")
                section = None
                if "COMPONENTS" in counts and "PINS" in counts:
                    break
                continue
            if not statement:
                start = number
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            counts[section] += 1
            if section == "PINS":
                pin = parse_pin(statement, path, start)
                if pin["name"] in layout.pins:
                    raise LayoutError(f"{path}:{start}: pin {pin['name']} twice")
                layout.pins[pin["name"]] = pin
            else:
                match = COMPONENT.match(statement)
                if not match:
                    raise LayoutError(f"{path}:{start}: cannot read component {statement[:80]!r}")
                name, master, options = match.groups()
                keywords = set(OPTION.findall(options))
                if not keywords <= COMPONENT_OPTIONS:
                    raise LayoutError(f"{path}:{start}: cannot read option {' '.join(keywords - COMPONENT_OPTIONS)} "
                                      f"of component {name}")
                place = PLACEMENT.search(options)
                if keywords & {"PLACED", "FIXED", "COVER"} and (not place or place.group(4) not in ORIENTATIONS):
                    raise LayoutError(f"{path}:{start}: cannot read the placement of component {name}")
                if keep(name, master):
                    if name in layout.components:
                        raise LayoutError(f"{path}:{start}: component {name} twice")
                    layout.components[name] = {
                        "master": master,
                        "status": place.group(1) if place else "UNPLACED",
                        "at": (int(place.group(2)), int(place.group(3))) if place else None,
                        "orientation": place.group(4) if place else None,
                    }
            statement = ""

    if section is not None:
        raise LayoutError(f"{path}: the {section} section does not end")
    for name in ("COMPONENTS", "PINS"):
        if name not in expected:
            raise LayoutError(f"{path}: no {name} section")
    if layout.units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout.die is None:
        raise LayoutError(f"{path}: no DIEAREA")
    return layout


def port_box(port):
    """Bounding box of a port's shapes on the die"""
    turn = ORIENTATIONS[port["orientation"]]
    x0, y0 = port["at"]
    points = [turn(x, y) for _, _, _, shape in port["shapes"] for x, y in shape]
    xs = [x0 + x for x, _ in points]
    ys = [y0 + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def pin_order(layout):
    """Signal pins of each edge, west to east or south to north"""
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    die = (min(xs), min(ys), max(xs), max(ys))
    rows = {edge: [] for edge in EDGES}
    for pin in layout.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            edge, x, y = nearest_edge(port_box(port), die)
            rows[edge].append((x if edge in ("north", "south") else y, pin["name"]))
    return {edge: [name for _, name in sorted(rows[edge])] for edge in EDGES}


def describe_shapes(shapes):
    if len(shapes) > 2:
        return f"{len(shapes)} shapes on {','.join(sorted({layer for _, layer, _, _ in shapes}))}"
    return " ".join(f"{kind} {layer}{' ' + rule if rule else ''} " + " ".join(f"({x} {y})" for x, y in points)
                    for kind, layer, rule, points in shapes)


def describe_place(port):
    return f"({port['at'][0]} {port['at'][1]}) {port['orientation']}"


def describe_component(component):
    if component["at"] is None:
        return f"{component['master']} UNPLACED"
    x, y = component["at"]
    return f"{component['master']} {component['status']} ({x} {y}) {component['orientation']}"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, good, what, difference, detail=""):
        if good:
            self.passed += 1
            print(f"ok {what} {detail}".rstrip())
        else:
            self.failed += 1
            print(f"FAIL: {what}: {difference}")


def check_pins(results, reference, candidate):
    for name, pin in reference.pins.items():
        other = candidate.pins.get(name)
        if other is None:
            results.check(False, f"pin {name}", "missing from the candidate")
            continue
        differences = []
        if other["direction"] != pin["direction"]:
            differences.append(f"direction {pin['direction']} in the reference, {other['direction']} in the candidate")
        if len(other["ports"]) != len(pin["ports"]):
            differences.append(f"{len(pin['ports'])} ports in the reference, {len(other['ports'])} in the candidate")
        else:
            for index, (port, other_port) in enumerate(zip(pin["ports"], other["ports"])):
                shapes = sorted(port["shapes"])
                other_shapes = sorted(other_port["shapes"])
                if shapes != other_shapes:
                    difference = (f"port {index} has {describe_shapes(shapes)} in the reference, "
                                  f"{describe_shapes(other_shapes)} in the candidate")
                    if len(shapes) > 2 or len(other_shapes) > 2:
                        first = next((a, b) for a, b in zip(shapes + [None], other_shapes + [None]) if a != b)
                        difference += (f", first differing {describe_shapes([first[0]]) if first[0] else 'none'} "
                                       f"against {describe_shapes([first[1]]) if first[1] else 'none'}")
                    differences.append(difference)
                if (port["at"], port["orientation"]) != (other_port["at"], other_port["orientation"]):
                    differences.append(f"port {index} placed at {describe_place(port)} in the reference, "
                                       f"{describe_place(other_port)} in the candidate")
        ports = [f"{describe_shapes(port['shapes'])} at {describe_place(port)}" for port in pin["ports"]]
        results.check(not differences, f"pin {name}", "; ".join(differences), f"{pin['direction']} {'; '.join(ports)}")
    for name in candidate.pins:
        if name not in reference.pins:
            results.check(False, f"pin {name}", "only in the candidate")

    reference_order = pin_order(reference)
    candidate_order = pin_order(candidate)
    for edge in EDGES:
        names = reference_order[edge]
        other = candidate_order[edge]
        difference = ""
        if names != other:
            position = next((index for index, (a, b) in enumerate(zip(names, other)) if a != b),
                            min(len(names), len(other)))
            first = names[position] if position < len(names) else "nothing"
            second = other[position] if position < len(other) else "nothing"
            difference = (f"{len(names)} pins in the reference, {len(other)} in the candidate, first "
                          f"difference at position {position}: {first} in the reference, {second} in the candidate")
        results.check(names == other, f"pin order on the {edge} edge, {len(names)} signal pins", difference)


def describe_die(layout):
    return f"{' '.join(f'({x} {y})' for x, y in layout.die)} at {layout.units} units a micron"


def show(value):
    return f"({value[0]} {value[1]})" if isinstance(value, tuple) else str(value)


def check_components(results, reference, candidate, kind, names, other_names, fields):
    """Each reference component of a kind against the candidate's, and the set of them"""
    for name in sorted(names):
        component = reference.components[name]
        other = candidate.components.get(name)
        if other is None:
            results.check(False, f"{kind} {name}", "missing from the candidate")
            continue
        differences = [f"{field} {show(component[field])} in the reference, {show(other[field])} in the candidate"
                       for field in fields if component[field] != other[field]]
        results.check(not differences, f"{kind} {name}", "; ".join(differences), describe_component(component))
    extra = sorted(set(other_names) - set(names))
    results.check(not extra, f"{kind} set, {len(names)} in the reference",
                  f"{len(extra)} only in the candidate: {' '.join(extra[:20])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="DEF of the layout to hold to")
    parser.add_argument("candidate", help="DEF of the layout that must drop in for it")
    parser.add_argument("--level", choices=("slice", "cluster"), required=True)
    parser.add_argument("--macro", default="fakeram_256x64", help="master of the slice's SRAMs")
    parser.add_argument("--block", default="tc_slice", help="master of the cluster's slices")
    arguments = parser.parse_args()

    if arguments.level == "slice":
        kinds = [("macro", lambda name, master: master == arguments.macro,
                  ("master", "at", "orientation", "status"))]
    else:
        kinds = [("slice", lambda name, master: master == arguments.block, ("at", "orientation")),
                 ("clock trunk buffer", lambda name, master: TRUNK.match(name), ("master", "at", "orientation"))]

    def wanted(name, master):
        return any(test(name, master) for _, test, _ in kinds)

    results = Results()
    try:
        reference = read_layout(arguments.reference, wanted)
        candidate = read_layout(arguments.candidate,
                                lambda name, master: name in reference.components or wanted(name, master))
    except LayoutError as error:
        results.check(False, "layouts read", error)
        print(f"check_dropin: {results.passed} passed, {results.failed} failed")
        sys.exit(1)

    results.check(reference.units == candidate.units and reference.die == candidate.die,
                  f"die area {describe_die(reference)}", f"{describe_die(candidate)} in the candidate")
    check_pins(results, reference, candidate)

    for kind, test, fields in kinds:
        names = [name for name, component in reference.components.items() if test(name, component["master"])]
        others = [name for name, component in candidate.components.items() if test(name, component["master"])]
        if not names:
            results.check(False, f"{kind} set", f"none in the reference {arguments.reference}")
            continue
        check_components(results, reference, candidate, kind, names, others, fields)

    print(f"check_dropin: {results.passed} passed, {results.failed} failed")
    if results.failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
