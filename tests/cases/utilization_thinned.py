#!/usr/bin/env python3
# Bad input for the utilization floor of the floorplan check: every third logic gate of two inputs or more taken out of a DEF, with its pins in NETS.
"""Usage: utilization_thinned.py IN OUT"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
gates = re.compile(r"^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR|A2O|O2A|MAJ)\d")

# components: drop every third gate, and fix the count
kept = []
removed = set()
count = 0
lines = text[start:end].split("\n")
for line in lines[2:]:
    component = re.match(r"^ *- (\S+) (\S+) ", line)
    if component and gates.match(component.group(2)) and not component.group(1).startswith("spare_"):
        count += 1
        if count % 3 == 0:
            removed.add(component.group(1))
            continue
    kept.append(line)
if not removed:
    sys.exit(f"no logic gate in the COMPONENTS of {source}")
header = re.sub(r"COMPONENTS \d+ ;", lambda m: f"COMPONENTS {int(m.group(0).split()[1]) - len(removed)} ;", lines[1])
components = "\n".join([lines[0], header] + kept)

# nets: drop the pins of the removed gates
rest = re.sub(r"\( (\S+) \S+ \) ?", lambda m: "" if m.group(1) in removed else m.group(0), text[end:])
open(target, "w").write(text[:start] + components + rest)
print(f"{len(removed)} of {count} logic gates taken out")
