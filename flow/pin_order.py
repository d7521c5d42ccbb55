#!/usr/bin/env python3
"""Pin order of a placed or routed layout, edge by edge, from its DEF."""

import argparse
import re
import sys

# DEF orientation of a pin: how the shape's corners map, in database units
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("north", "east", "south", "west")


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    """Units, die area and every pin's ports from the DEF, which is read up to END PINS."""
    units = None
    die = None
    pins = []
    count = None
    statement = []
    in_pins = False
    with open(path) as file:
        for line in file:
            if not in_pins:
                words = line.split()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"{path}: the die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    count = int(words[1])
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                pins.append(parse_pin(" ".join(statement)))
                statement = []
    if units is None or die is None or count is None:
        fail(f"{path}: no units, die area or PINS section")
    if len(pins) != count:
        fail(f"{path}: PINS gives {count} pins, {len(pins)} were read")
    return units, die, pins


def parse_pin(text):
    name = re.match(r"\s*-\s+(\S+)", text)
    if not name:
        fail(f"unreadable pin: {text.strip()[:80]}")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    pin = {
        "name": name.group(1),
        "direction": direction.group(1) if direction else "INPUT",
        "use": use.group(1) if use else "SIGNAL",
        "ports": [],
    }
    # A pin without + PORT has one port; each port has its shapes, then its place
    for port_text in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                            r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port_text)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port_text)
        if not shapes and not place:
            continue
        if not shapes or not place:
            fail(f"pin {pin['name']}: a port without a layer shape or a placement")
        if place.group(4) not in ORIENTATIONS:
            fail(f"pin {pin['name']}: unknown orientation {place.group(4)}")
        pin["ports"].append({
            "shapes": [(layer, *map(int, corners)) for layer, *corners in shapes],
            "at": (int(place.group(2)), int(place.group(3))),
            "orientation": place.group(4),
        })
    if not pin["ports"]:
        fail(f"pin {pin['name']} is not placed")
    return pin


def port_box(port):
    """Layer and bounding box of a port's shapes, in database units of the die."""
    turn = ORIENTATIONS[port["orientation"]]
    x0, y0 = port["at"]
    points = []
    layers = []
    for layer, left, bottom, right, top in port["shapes"]:
        layers.append(layer)
        for x, y in ((left, bottom), (right, top)):
            dx, dy = turn(x, y)
            points.append((x0 + dx, y0 + dy))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return sorted(set(layers)), (min(xs), min(ys), max(xs), max(ys))


def nearest_edge(box, die):
    left, bottom, right, top = die
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    gaps = {"north": top - box[3], "east": right - box[2], "south": box[1] - bottom, "west": box[0] - left}
    return min(EDGES, key=lambda edge: gaps[edge]), x, y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    rows = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for port in pin["ports"] for shape in port["shapes"]})
            shapes = sum(len(port["shapes"]) for port in pin["ports"])
            supplies.append(f"{pin['name']} {pin['use'].lower()} {','.join(layers)} {shapes} shapes")
            continue
        for port in pin["ports"]:
            layers, box = port_box(port)
            edge, x, y = nearest_edge(box, die)
            rows[edge].append((pin, ",".join(layers), x / units, y / units))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    with open(arguments.output, "w") as out:
        out.write(f"# Pin order of {arguments.design}, generated by flow/pin_order.py from {arguments.def_file}.\n")
        out.write("# Do not edit: make handoff writes it again from the layout.\n")
        out.write(f"# Die {width:.3f} x {height:.3f} um, origin at the southwest corner. Coordinates are\n")
        out.write("# pin centres in um. North and south edges run west to east, east and west\n")
        out.write("# edges south to north.\n")
        out.write(f"# {sum(len(edge_rows) for edge_rows in rows.values())} signal pins\n")
        for edge in EDGES:
            along = 2 if edge in ("north", "south") else 3
            edge_rows = sorted(rows[edge], key=lambda row: (row[along], row[0]["name"]))
            out.write(f"\nedge {edge} {len(edge_rows)} pins\n")
            out.write("# order pin direction layer x_um y_um\n")
            for order, (pin, layers, x, y) in enumerate(edge_rows):
                out.write(f"{order} {pin['name']} {pin['direction'].lower()} {layers} {x:.3f} {y:.3f}\n")
        out.write(f"\nsupply {len(supplies)} pins, straps over the core\n")
        out.write("# pin use layer shapes\n")
        for line in supplies:
            out.write(line + "\n")


if __name__ == "__main__":
    main()
