#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF.

Usage: slvt_share.py FILE [FILE ...] [--top MODULE] [--limit PCT] [--lef LEF ...]

FILE is a structural Verilog netlist or a DEF. Several files make one design:
an instance of a module or DEF design that another file defines is counted
with that file's cells, so a top can be given with its slice netlist. Cells
are the kit's core cells as its LEF classes them, without fill, decap and taps;
macros are left out. The threshold voltage is the kit's cell name suffix.
Exits 1 above the limit, and also on a master that no file or LEF defines.
"""
import argparse
import glob
import os
import re
import sys
from collections import Counter

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(w for w in words[1:] if w != ";")
                    name = None
    return classes


def verilog_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        masters = Counter()
        body = match.group(2)
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            words = statement.split(None, 2)
            if len(words) >= 2 and words[0] not in keywords and "(" in statement:
                masters[words[0]] += 1
        modules[match.group(1)] = masters
    return modules


def def_module(path):
    design = None
    masters = Counter()
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                masters[words[2]] += 1
    if design is None:
        sys.exit(f"SLVT FAIL: {path} has no DESIGN line")
    return {design: masters}


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=35.0, help="percent of cells")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files of the kit and macros")
    args = parser.parse_args()

    lefs = args.lef if args.lef else sorted(glob.glob(KIT_LEFS))
    if not lefs:
        sys.exit(f"SLVT FAIL: no LEF found at {KIT_LEFS}")
    classes = lef_classes(lefs)

    modules = {}
    for path in args.files:
        if not os.path.exists(path):
            sys.exit(f"SLVT FAIL: no file {path}")
        modules.update(def_module(path) if path.endswith(".def") else verilog_modules(path))
    if not modules:
        sys.exit("SLVT FAIL: no module or design read")
    if args.top:
        top = args.top
    else:
        used = {master for masters in modules.values() for master in masters}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"SLVT FAIL: give --top, the files hold {len(tops)} top modules")
        top = tops[0]
    if top not in modules:
        sys.exit(f"SLVT FAIL: no module {top}")

    # flatten the counts down every level
    cells = Counter()
    macros = Counter()
    unknown = Counter()
    left_out = Counter()

    def count(module, times, path):
        if module in path:
            sys.exit(f"SLVT FAIL: {module} instantiates itself")
        for master, number in modules[module].items():
            if master in modules:
                count(master, times * number, path + [module])
            elif master not in classes:
                unknown[master] += times * number
            elif not classes[master].startswith("CORE"):
                macros[master] += times * number
            elif classes[master] in ("CORE SPACER", "CORE WELLTAP"):
                left_out[master] += times * number
            else:
                cells[master] += times * number

    count(top, 1, [])

    if unknown:
        for master, number in unknown.most_common():
            print(f"unknown master {master}: {number} instances")
        sys.exit(f"SLVT FAIL: {sum(unknown.values())} instances of masters that no LEF defines")

    by_vt = Counter()
    for master, number in cells.items():
        suffix = VT_SUFFIX.search(master)
        by_vt[VT_NAMES[suffix.group(1)] if suffix else "other"] += number
    total = sum(by_vt.values())
    if total == 0:
        sys.exit("SLVT FAIL: no standard cells counted")

    print(f"design {top}, {' '.join(args.files)}")
    print(f"{'threshold':<10} {'cells':>9} {'share':>8}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if by_vt[vt]:
            print(f"{vt:<10} {by_vt[vt]:>9} {100.0 * by_vt[vt] / total:>7.2f}%")
    print(f"{'all':<10} {total:>9}")
    print(f"left out: {sum(macros.values())} macros, {sum(left_out.values())} fill, decap and tap cells")

    share = 100.0 * by_vt["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: {share:.2f}% of {total} cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
