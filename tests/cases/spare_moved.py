#!/usr/bin/env python3
# Bad input for the spare check of the floorplan checks: the first spare in a DEF's COMPONENTS moved one site east.
"""Usage: spare_moved.py IN OUT"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
spare = re.search(r"^ *- (spare_\S+) \S+ .*?\+ FIXED \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
if not spare:
    sys.exit(f"no FIXED spare in {source}")
steps = {int(y): int(step) for y, step in
         re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO \d+ BY 1 STEP (\d+) 0", text, re.MULTILINE)}
name, x, y = spare.group(1), int(spare.group(2)), int(spare.group(3))
if y not in steps:
    sys.exit(f"{name} at y {y} stands on no row of {source}")
moved = x + steps[y]
open(target, "w").write(text[:spare.start(2)] + str(moved) + text[spare.end(2):])
print(f"{name} moved from x {x} to {moved}")
