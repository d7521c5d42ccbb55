#!/usr/bin/env python3
# Bad parasitics for the flat checks: a SPEF with the resistance and capacitance of some nets multiplied.
"""Usage: spef_scale.py IN OUT FACTOR [NET_PATTERN ...]; without a pattern every net is scaled."""

import fnmatch
import re
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    patterns = sys.argv[4:]
    names = {}
    section = None
    scaled_nets = 0
    scale_this = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                name = names.get(fields[1], fields[1])
                scale_this = not patterns or any(fnmatch.fnmatchcase(name, p) for p in patterns)
                if scale_this:
                    scaled_nets += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = line[1:4].lower()
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                section = None
                scale_this = False
            elif section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            elif section in ("cap", "res") and scale_this:
                fields = line.split()
                if len(fields) >= 3:
                    fields[-1] = f"{float(fields[-1]) * factor:g}"
                    line = " ".join(fields) + "\n"
            out.write(line)
    if scaled_nets == 0:
        sys.exit(f"spef_scale.py: no net of {source} matches {patterns}")
    print(f"spef_scale.py: {scaled_nets} nets scaled by {factor:g} into {target}")


if __name__ == "__main__":
    main()
