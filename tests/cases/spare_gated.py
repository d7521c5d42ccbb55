#!/usr/bin/env python3
# Bad input for the spare check of the floorplan checks: the clock pin of the
# first spare flop in a DEF's COMPONENTS moved from its leaf of the tree onto
# the gated clock net of the first clock gate there.
"""Usage: spare_gated.py IN OUT"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flop = re.search(r"^ *- (spare_\S+) SDFH\S+ ", text, re.MULTILINE)
gate = re.search(r"^ *- (\S+) ICG\S+ ", text, re.MULTILINE)
if not flop or not gate:
    sys.exit(f"{source} has no spare flop or no clock gate")
pin = f"( {flop.group(1)} CLK )"
if text.count(pin) != 1:
    sys.exit(f"{pin} stands {text.count(pin)} times in {source}, not once")
output = f"( {gate.group(1)} GCLK )"
if text.count(output) != 1:
    sys.exit(f"{output} stands {text.count(output)} times in {source}, not once")
text = text.replace(pin + " ", "", 1) if pin + " " in text else text.replace(pin, "", 1)
text = text.replace(output, f"{output} {pin}", 1)
open(target, "w").write(text)
print(f"{flop.group(1)}/CLK moved onto the net of {gate.group(1)}/GCLK")
