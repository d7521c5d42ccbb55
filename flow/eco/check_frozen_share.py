#!/usr/bin/env python3
"""Share of the frozen layout's instances that an ECO layout keeps in place, and its macros"""

import argparse
import re
import sys

# Fill is left out on both sides, since the final stage fills every gap anew
FILL = re.compile(r"^FILLER")
COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<rest>.*)$", re.DOTALL)
PLACEMENT = re.compile(r"\+\s*(?P<status>PLACED|FIXED|COVER)\s*\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s*(?P<orient>\S+)")


class LayoutError(Exception):
    pass


def read_components(path):
    """Every non-fill instance of a DEF: name to (master, x, y, orientation)"""
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}")
    components = {}
    expected = None
    statement = ""
    inside = False
    finished = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                finished = True
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise LayoutError(f"{path}:{number}: cannot read component {statement[:80]!r}")
            place = PLACEMENT.search(match.group("rest"))
            if not place:
                raise LayoutError(f"{path}:{number}: component {match.group('name')} is not placed")
            name, master = match.group("name"), match.group("master")
            if name in components:
                raise LayoutError(f"{path}:{number}: component {name} twice")
            components[name] = (master, int(place.group("x")), int(place.group("y")), place.group("orient"))
            statement = ""
    if expected is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if not finished or statement:
        raise LayoutError(f"{path}: the COMPONENTS section does not end")
    if len(components) != expected:
        raise LayoutError(f"{path}: {len(components)} components where the header counts {expected}")
    return {name: value for name, value in components.items() if not FILL.match(value[0])}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF of the layout after the ECO")
    parser.add_argument("--least", type=float, default=0.97,
                        help="share that must keep name, location and orientation (the specification's 97%%)")
    parser.add_argument("--macro", action="append",
                        help="master of a macro, which must keep its name, master, location and orientation "
                        "(fakeram_256x64 if none is given)")
    parser.add_argument("--report", help="also write the figures to this file")
    arguments = parser.parse_args()
    macros = set(arguments.macro or ["fakeram_256x64"])

    try:
        frozen = read_components(arguments.frozen)
        eco = read_components(arguments.eco)
    except LayoutError as error:
        sys.exit(f"FAIL: {error}")
    if not frozen:
        sys.exit(f"FAIL: {arguments.frozen} has no instance besides fill")

    removed = [name for name in frozen if name not in eco]
    added = [name for name in eco if name not in frozen]
    moved = [name for name in frozen if name in eco and frozen[name][1:] != eco[name][1:]]
    resized = [name for name in frozen if name in eco and frozen[name][0] != eco[name][0]]
    kept = len(frozen) - len(removed) - len(moved)
    share = kept / len(frozen)

    lines = [
        f"frozen instances {len(frozen)} (fill left out), ECO instances {len(eco)}",
        f"kept in place {kept}, share {100 * share:.2f}% (at least {100 * arguments.least:.0f}%)",
        f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
    ]
    for label, names in (("moved", moved), ("removed", removed), ("resized", resized)):
        if names:
            lines.append(f"{label}: " + " ".join(names[:20]) + (" ..." if len(names) > 20 else ""))
    verdict = "PASS" if share >= arguments.least else "FAIL"
    lines.append(f"{verdict}: {100 * share:.2f}% of the frozen instances in place")

    # Macros stay exactly where they are, whatever the share. A frozen
    # layout without any of them fails, since a wrong master name would
    # otherwise pass unchecked.
    frozen_macros = {name for name in frozen if frozen[name][0] in macros}
    eco_macros = sorted(name for name in eco if eco[name][0] in macros and name not in frozen_macros)
    macro_failures = []
    if not frozen_macros:
        macro_failures.append(f"FAIL: no macro of {', '.join(sorted(macros))} in {arguments.frozen}")
    for name in sorted(frozen_macros):
        master, x, y, orient = frozen[name]
        if name not in eco:
            macro_failures.append(f"FAIL: macro {name} ({master}) is missing from the ECO layout")
            continue
        eco_master, eco_x, eco_y, eco_orient = eco[name]
        if eco_master != master:
            macro_failures.append(f"FAIL: macro {name} changed master from {master} to {eco_master}")
        if (eco_x, eco_y) != (x, y):
            macro_failures.append(f"FAIL: macro {name} moved from ({x} {y}) to ({eco_x} {eco_y})")
        if eco_orient != orient:
            macro_failures.append(f"FAIL: macro {name} changed orientation from {orient} to {eco_orient}")
    for name in eco_macros:
        macro_failures.append(f"FAIL: macro {name} ({eco[name][0]}) is new in the ECO layout")
    lines.extend(macro_failures)
    if not macro_failures:
        lines.append(f"PASS: all {len(frozen_macros)} macros ({', '.join(sorted(macros))}) in place")

    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if verdict != "PASS" or macro_failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
