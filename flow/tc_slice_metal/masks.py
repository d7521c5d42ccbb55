# Masks that a metal-only change alters: the layers on which the changed GDS
# differs from its start. Run by KLayout with -rd start=, changed=, layers=
# (the platform's layer properties) and out=.
import re
import xml.etree.ElementTree as tree

import pya

settings = {name: globals()[name] for name in ("start", "changed", "layers", "out")}

# layer names by GDS layer and datatype
names = {}
for properties in tree.parse(settings["layers"]).getroot().iter("properties"):
    source = re.match(r"(\d+)/(\d+)@", properties.findtext("source", ""))
    if source:
        name = " ".join(properties.findtext("name", "").split()[3:])
        names[(int(source.group(1)), int(source.group(2)))] = name

layouts = []
for path in (settings["start"], settings["changed"]):
    layout = pya.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        raise SystemExit(f"ERROR: no top cell in {path}")
    layouts.append(layout)

found = set()
for layout in layouts:
    for index in layout.layer_indexes():
        found.add((layout.get_info(index).layer, layout.get_info(index).datatype))

lines = ["layer\tgds\txor_um2\tpolygons"]
unchanged = []
for key in sorted(found):
    regions = []
    for layout in layouts:
        index = layout.find_layer(*key)
        shapes = layout.top_cell().begin_shapes_rec(index) if index is not None else None
        regions.append(pya.Region(shapes) if shapes is not None else pya.Region())
    difference = regions[0] ^ regions[1]
    name = names.get(key) or f"{key[0]}/{key[1]}"
    if difference.is_empty():
        unchanged.append(name)
    else:
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        lines.append(f"{name}\t{key[0]}/{key[1]}\t{area:.4f}\t{difference.count()}")
lines.append("unchanged: " + ", ".join(unchanged))
with open(settings["out"], "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
