#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list, so that a timer reading
the copy estimates those nets instead of taking parasitics that no longer
fit their pins."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    options = parser.parse_args()

    with open(options.nets) as stream:
        dropped = {plain(line.strip()) for line in stream if line.strip()}
    names = {}
    found = set()
    section = None
    skipping = False
    with open(options.spef) as source, open(options.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not re.match(r"\*\d+ ", line):
                section = None
            if section == "map":
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, plain(key))
                skipping = net in dropped
                if skipping:
                    found.add(net)
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"spef_drop: {len(found)} of {len(dropped)} nets left out of {options.out}")


if __name__ == "__main__":
    sys.exit(main())
