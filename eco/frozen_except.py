#!/usr/bin/env python3
"""Write the except list of a [frozen] table: the cells that an ECO removed
from a layout or moved in it, from the DEF of the layout before and after.
Filler and decap cells of the fill step are left out."""

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"frozen_except: {path} has no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, rest = match.groups()
        if "SOURCE DIST" in rest and name.startswith("FILLER_"):
            continue
        place = PLACE.search(rest)
        cells[name.replace("\\", "")] = (master, place.groups() if place else None)
    if not cells:
        sys.exit(f"frozen_except: {path} lists no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the frozen layout")
    parser.add_argument("final", help="DEF of the ECO layout")
    options = parser.parse_args()
    before = components(options.start)
    after = components(options.final)

    # sign-off's placement check fails a start cell that is gone or stands
    # elsewhere, and refuses a name that matches no change, so added cells
    # and cells resized in place are only counted
    common = set(before) & set(after)
    added = set(after) - set(before)
    resized = [name for name in common if before[name][0] != after[name][0] and before[name][1] == after[name][1]]
    groups = {
        "removed": sorted(set(before) - set(after)),
        "moved": sorted(name for name in common if before[name][1] != after[name][1]),
    }
    print(f"# written by eco/frozen_except.py: {len(groups['removed'])} cells removed and {len(groups['moved'])} moved; "
          f"{len(added)} added and {len(resized)} resized in place are not listed")
    print("except = [")
    for kind, names in groups.items():
        if names:
            print(f"  # {kind}")
        for name in names:
            print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
