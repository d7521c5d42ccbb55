#!/usr/bin/env python3
# Bad input for the metal-only change's routing checks: a wire of M1 of the
# first other routed net in a DEF's NETS laid along the pin of a spare that
# the change uses, where the routed metal slice (REFERENCE) drops its via, so
# that the change's net and that net short on the pin.
"""Usage: metal_short.py IN OUT REFERENCE INSTANCE PIN"""

import re
import sys

source, target, reference, instance, pin = sys.argv[1:6]
text = open(source).read()
known = open(reference).read()

cell = re.search(rf"^ *- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", known, re.MULTILINE)
if not cell:
    sys.exit(f"{instance} is not placed in {reference}")
x0, y0 = int(cell.group(1)), int(cell.group(2))
statement = re.search(rf"^ *- (\S+) [^;]*?\( {re.escape(instance)} {re.escape(pin)} \)[^;]*;", known,
                      re.MULTILINE | re.DOTALL)
if not statement:
    sys.exit(f"no net of {reference} holds {instance}/{pin}")
net = statement.group(1)
# the via onto the pin: the one inside the cell's first 0.5 um of row
vias = [(int(x), int(y)) for x, y in re.findall(r"NEW M1 \( (\d+) (\d+) \) VIA12", statement.group(0))
        if x0 <= int(x) < x0 + 500 and y0 <= int(y) < y0 + 270]
if len(vias) != 1:
    sys.exit(f"{len(vias)} vias of {net} lie on {instance} in {reference}, not one")
x, y = vias[0]

nets = text.find("\nNETS ")
other = re.compile(r"^ *- (\S+) [^;]*?\n( *)\+ ROUTED ", re.MULTILINE | re.DOTALL)
for match in other.finditer(text, nets):
    if match.group(1) != net:
        break
else:
    sys.exit(f"no other routed net in {source}")
wire = f"{match.group(2)}NEW M1 ( {x} {y0 + 20} ) ( * {y0 + 250} )\n"
line_end = text.index("\n", match.end()) + 1
open(target, "w").write(text[:line_end] + wire + text[line_end:])
print(f"M1 of {match.group(1)} laid over {instance}/{pin} of {net} at x {x}")
