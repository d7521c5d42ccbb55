#!/usr/bin/env python3
# Bad input for the scan check (make scan-bad): the SI connections of a netlist's first and last scan flop swapped.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"^ *SDF\S+ +(\S+) *\((.*?)\);", text, re.MULTILINE | re.DOTALL))
first, last = flops[0], flops[-1]
pins = [re.search(r"\.SI\(([^()]*)\)", flop.group(0)) for flop in (first, last)]
nets = [pin.group(1) for pin in pins]
spans = sorted(((flop.start() + pin.start(1), flop.start() + pin.end(1), net)
                for flop, pin, net in zip((first, last), pins, reversed(nets))), reverse=True)
for start, end, net in spans:
    text = text[:start] + net + text[end:]
open(target, "w").write(text)
print(f"SI of {first.group(1)} ({nets[0]}) and of {last.group(1)} ({nets[1]}) swapped")
