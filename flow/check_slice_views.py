#!/usr/bin/env python3
"""The views of a hard macro that a level's build, sign-off and flat timing use, held to the macro's hand-off"""

import argparse
import hashlib
import os
import re
import sys
import tomllib

from check_dropin import LayoutError, Results, read_layout
from pin_order import ORIENTATIONS

SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def handoff_name(cell, path):
    """The hand-off file that stands for a view, by its kind"""
    corner = re.search(r"_([A-Z]{2})\.lib$", path)
    if corner:
        return f"{cell}_{corner.group(1)}.lib"
    kinds = {".lef": "lef", ".gds": "gds", ".v": "v", ".spef": "spef"}
    extension = os.path.splitext(path)[1]
    return f"{cell}.{kinds[extension]}" if extension in kinds else None


class Views:
    def __init__(self, results, handoff, cell):
        self.results = results
        self.handoff = handoff
        self.cell = cell
        self.digests = {}

    def digest(self, path):
        if path not in self.digests:
            hasher = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    hasher.update(block)
            self.digests[path] = hasher.hexdigest()
        return self.digests[path]

    def compare(self, what, path, name):
        """One used view against the hand-off file of that name"""
        if name is None:
            self.results.check(False, what, f"{path} is no kind of view that the hand-off has")
            return
        reference = os.path.join(self.handoff, name)
        try:
            used = self.digest(path)
            handed = self.digest(reference)
        except OSError as error:
            self.results.check(False, what, f"{error.filename}: {error.strerror}")
            return
        self.results.check(used == handed, what, f"{path} differs from {reference}",
                           f"{path} = {name} (sha256 {used[:16]})")


def check_signoff(views, path):
    """The macro's LEF, GDS and Liberty in the sign-off configuration"""
    results = views.results
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        results.check(False, f"sign-off configuration {path}", error)
        return
    variables = configuration.get("vars", {})

    def expand(value):
        return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)

    macros = [macro for macro in configuration.get("macro", []) if macro.get("name") == views.cell]
    if len(macros) != 1:
        results.check(False, f"sign-off macro {views.cell}", f"{len(macros)} [[macro]] entries named so in {path}")
        return
    macro = macros[0]
    for key in ("lef", "gds"):
        if key not in macro:
            results.check(False, f"sign-off macro {views.cell} {key}", f"no {key} in {path}")
            continue
        views.compare(f"sign-off macro {views.cell} {key}", expand(macro[key]), f"{views.cell}.{key}")
    libraries = macro.get("lib", {})
    for key, corner in SIGNOFF_CORNERS.items():
        if key not in libraries:
            results.check(False, f"sign-off macro {views.cell} lib {key}", f"no {key} Liberty in {path}")
            continue
        views.compare(f"sign-off macro {views.cell} lib {key}", expand(libraries[key]), f"{views.cell}_{corner}.lib")


def read_lef(path, cell, units):
    """Size and pin shapes of one macro, in database units: {pin: [(layer, box)]}"""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", cell]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", cell]:
                break
            elif words[0] == "SIZE" and len(words) == 4:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                corners = [round(float(value) * units) for value in words[-4:]]
                pins[pin].append((layer, (min(corners[0], corners[2]), min(corners[1], corners[3]),
                                          max(corners[0], corners[2]), max(corners[1], corners[3]))))
    if size is None:
        raise LayoutError(f"{path}: no SIZE of macro {cell}")
    if not pins:
        raise LayoutError(f"{path}: no pins of macro {cell}")
    return size, pins


def placer(size, at, orientation):
    """Maps a point of the macro to the die: the orientation's turn, then the placed corner at `at`"""
    turn = ORIENTATIONS[orientation]
    corners = [turn(x, y) for x in (0, size[0]) for y in (0, size[1])]
    left = min(x for x, _ in corners)
    bottom = min(y for _, y in corners)

    def place(box):
        points = [turn(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
        xs = [at[0] + x - left for x, _ in points]
        ys = [at[1] + y - bottom for _, y in points]
        return min(xs), min(ys), max(xs), max(ys)
    return place


def next_layer(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return f"M{int(match.group(1)) + 1}" if match else layer


def route_boxes(tokens, path, net):
    """Wire centre lines, patches and via points of a net's routing: {layer: [box]}"""
    boxes = {}
    layer = None
    previous = None
    index = 0

    def add(on, box):
        boxes.setdefault(on, []).append(box)

    def point():
        nonlocal index
        if ")" not in tokens[index:]:
            raise LayoutError(f"{path}: net {net}: a point without its closing parenthesis")
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or layer is None:
            layer = tokens[index + 1] if token == "NEW" else token
            previous = None
            index += 2 if token == "NEW" else 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            values = point()
            if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                raise LayoutError(f"{path}: net {net}: cannot read point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                add(layer, (min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            else:
                add(layer, (x, y, x, y))
            previous = (x, y)
        elif token in ("RECT", "VIRTUAL"):
            index += 1
            values = point()
            if previous is None or len(values) != (4 if token == "RECT" else 2):
                raise LayoutError(f"{path}: net {net}: cannot read {token}")
            if token == "RECT":
                offsets = [int(value) for value in values]
                add(layer, (previous[0] + offsets[0], previous[1] + offsets[1],
                            previous[0] + offsets[2], previous[1] + offsets[3]))
            else:
                previous = (int(values[0]), int(values[1]))
        else:
            # a via at the last point joins this layer to the next
            if previous is None:
                raise LayoutError(f"{path}: net {net}: via {token} before any point")
            add(layer, previous + previous)
            add(next_layer(layer), previous + previous)
            index += 1
    return boxes


def read_nets(path, instances):
    """Each net that meets a pin of the instances: its connections to them and its routing"""
    nets = []
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"NETS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END NETS"):
                if statement:
                    raise LayoutError(f"{path}: the NETS section ends inside a statement")
                return nets
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head, _, options = text.partition(" + ")
            connections = CONNECTION.findall(head)
            wanted = [(instance, pin) for instance, pin in connections if instance in instances]
            if not wanted:
                continue
            name = head.split()[1]
            tokens = re.sub(r"([()])", r" \1 ", "+ " + options).replace(";", " ").split()
            routing = []
            keep = False
            for position, token in enumerate(tokens):
                if token == "+" and position + 1 < len(tokens):
                    keep = tokens[position + 1] in ROUTING
                    continue
                if keep and not (position and tokens[position - 1] == "+"):
                    routing.append(token)
            nets.append((name, wanted, len(connections), route_boxes(routing, path, name)))
    raise LayoutError(f"{path}: no complete NETS section")


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def check_layout(results, def_path, lef_path, cell):
    """The macro's places in the layout, and every pin that a net meets, reached by that net's wires where
    the hand-off abstract puts the pin"""
    try:
        layout = read_layout(def_path, lambda name, master: master == cell)
        size, pins = read_lef(lef_path, cell, layout.units)
    except (OSError, LayoutError) as error:
        results.check(False, f"{cell} in {def_path}", error)
        return None
    if not layout.components:
        results.check(False, f"{cell} in {def_path}", "no instance of it")
        return None

    die = (min(x for x, _ in layout.die), min(y for _, y in layout.die),
           max(x for x, _ in layout.die), max(y for _, y in layout.die))
    places = {}
    for name, component in sorted(layout.components.items()):
        if component["at"] is None:
            results.check(False, f"{cell} instance {name}", "not placed")
            continue
        places[name] = placer(size, component["at"], component["orientation"])
    outlines = {name: place((0, 0) + size) for name, place in places.items()}
    orientations = sorted({component["orientation"] for component in layout.components.values()})
    outside = [name for name, box in outlines.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    overlaps = [f"{first} {second}" for first in outlines for second in outlines if first < second and
                min(outlines[first][2], outlines[second][2]) > max(outlines[first][0], outlines[second][0]) and
                min(outlines[first][3], outlines[second][3]) > max(outlines[first][1], outlines[second][1])]
    results.check(not outside and not overlaps, f"{cell} outlines in {def_path}",
                  f"outside the die: {' '.join(outside) or 'none'}; overlapping: {', '.join(overlaps) or 'none'}",
                  f"{len(outlines)} instances of {size[0] / layout.units:g} x {size[1] / layout.units:g} um "
                  f"(SIZE of {lef_path}), orientations {' '.join(orientations)}")

    try:
        nets = read_nets(def_path, places)
    except (OSError, LayoutError) as error:
        results.check(False, f"{cell} pins in {def_path}", error)
        return layout
    missed = []
    reached = 0
    for net, wanted, count, boxes in nets:
        if count < 2:
            continue
        for instance, pin in wanted:
            shapes = [(layer, places[instance](box)) for layer, box in pins.get(pin, [])]
            if any(touches(shape, wire) for layer, shape in shapes for wire in boxes.get(layer, [])):
                reached += 1
            else:
                missed.append(f"{instance}/{pin} ({net})")
    results.check(reached > 0 and not missed, f"{cell} pins in {def_path}",
                  f"{len(missed)} pins not reached where {lef_path} puts them, the first: "
                  f"{', '.join(missed[:5]) or 'none'}; {reached} reached",
                  f"{reached} pins on nets, every one reached where {lef_path} puts it")
    return layout


def layer_digests(path, cell):
    """A digest of each layer of the cell and everything below it, independent of cell names"""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell)
    if top is None:
        raise LayoutError(f"{path}: no cell {cell}")
    layers = {index: str(layout.get_info(index)) for index in layout.layer_indexes()}
    digests = {}
    below = set(top.called_cells()) | {top.cell_index()}
    for index in (index for index in layout.each_cell_bottom_up() if index in below):
        this = layout.cell(index)
        instances = [(inst.cell_index, f"{inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}")
                     for inst in this.each_inst()]
        own = {}
        for layer in layers:
            items = [f"T {shape.text}" if shape.is_text() else str(shape.polygon)
                     for shape in this.shapes(layer).each()]
            items += [f"I {digests[child][layer]} {place}" for child, place in instances if digests[child].get(layer)]
            if items:
                own[layer] = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
        digests[index] = own
    references = [inst.cplx_trans for parent in layout.each_cell() for inst in parent.each_inst()
                  if inst.cell_index == top.cell_index()]
    return {layers[layer]: digest for layer, digest in digests[top.cell_index()].items()}, references


def check_gds(results, merged_path, handoff_gds, cell, layout):
    """The macro's cell in the merged GDS, layer by layer, against the hand-off GDS, and its places"""
    try:
        merged, references = layer_digests(merged_path, cell)
        handed, _ = layer_digests(handoff_gds, cell)
    except (OSError, RuntimeError, ImportError, LayoutError) as error:
        results.check(False, f"{cell} cell in {merged_path}", error)
        return
    differing = sorted(layer for layer in set(merged) | set(handed) if merged.get(layer) != handed.get(layer))
    results.check(not differing, f"{cell} cell in {merged_path}",
                  f"layers {' '.join(differing)} differ from {handoff_gds}",
                  f"{len(handed)} layers, each identical to {handoff_gds}")
    if layout is None:
        return
    mirrored = sum(1 for trans in references if trans.is_mirror())
    expected = sum(1 for component in layout.components.values() if component["orientation"].startswith("F"))
    results.check(len(references) == len(layout.components) and mirrored == expected,
                  f"{cell} places in {merged_path}",
                  f"{len(references)} references, {mirrored} mirrored, where the DEF has "
                  f"{len(layout.components)}, {expected} mirrored",
                  f"{len(references)} references, {mirrored} mirrored, as in the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True, help="the macro's name")
    parser.add_argument("--handoff", required=True, help="folder of the macro's hand-off views")
    parser.add_argument("--signoff", required=True, help="sign-off configuration of the level")
    parser.add_argument("--build", required=True, help="file listing the macro's views that the level's stages read")
    parser.add_argument("--flat", required=True, help="file listing the macro's netlist and parasitics in flat timing")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed layout")
    parser.add_argument("--gds", required=True, help="the level's merged GDS")
    arguments = parser.parse_args()

    results = Results()
    views = Views(results, arguments.handoff, arguments.cell)
    check_signoff(views, arguments.signoff)

    for what, listing in (("build view", arguments.build), ("flat timing view", arguments.flat)):
        try:
            with open(listing) as handle:
                used = handle.read().split()
        except OSError as error:
            results.check(False, f"{what}s", f"{listing}: {error.strerror}")
            continue
        if not used:
            results.check(False, f"{what}s", f"none listed in {listing}")
        for path in used:
            views.compare(what, path, handoff_name(arguments.cell, path))

    handoff_lef = os.path.join(arguments.handoff, f"{arguments.cell}.lef")
    layout = check_layout(results, arguments.def_file, handoff_lef, arguments.cell)
    check_gds(results, arguments.gds, os.path.join(arguments.handoff, f"{arguments.cell}.gds"), arguments.cell,
              layout)

    print(f"check_slice_views: {results.passed} passed, {results.failed} failed")
    if results.failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
