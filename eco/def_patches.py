#!/usr/bin/env python3
"""List the patch rectangles (RECT) of the routed signal nets in a DEF.

An ECO stage holds the wiring of every net that it does not change as
special wires, which the routers see as fixed shapes. The wire iterator of
the database gives segments and vias but not the patches that detailed
routing adds for minimum area, so they are read here from the DEF.

Usage: def_patches.py DEF OUT
OUT gets one line per patch: NET LAYER XMIN YMIN XMAX YMAX (database units,
absolute). A line of the NETS section that holds RECT in any other form,
or a DEF without a NETS section, is an error.
"""
import re
import sys

POINT = r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
PATCH = re.compile(
    r"^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+MASK\s+\d+)?\s+"
    + POINT
    + r"\s+RECT(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*;?\s*$"
)


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    net = None
    section = False
    seen = False
    count = 0
    with open(argv[1]) as source, open(argv[2], "w") as out:
        for number, line in enumerate(source, 1):
            if line.startswith("NETS "):
                section = seen = True
                continue
            if line.startswith("END NETS"):
                section = False
                continue
            if not section:
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if "RECT" not in line:
                continue
            match = PATCH.match(line)
            if not match or net is None:
                sys.exit(f"def_patches: {argv[1]}:{number}: unparsed patch: {line.strip()}")
            layer = match.group(1)
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in match.groups()[1:])
            out.write(f"{net} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
            count += 1
    if not seen:
        sys.exit(f"def_patches: {argv[1]} has no NETS section")
    print(f"def_patches: {count} patches")


if __name__ == "__main__":
    main(sys.argv)
