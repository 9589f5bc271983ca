#!/usr/bin/env python3
"""Write the kit's cell models for every threshold voltage into a build folder.

Usage: asap7_models.py OUT_DIR

The platform ships its Verilog cell models for RVT only. The LVT and SLVT
cells have the same functions, so each RVT file is written again with the
cell names' suffix changed. The files repeat their user-defined primitives,
which are kept once. The platform's Verilator stand-in for the flops is not used, since the
simulator reads the primitives.
"""
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: asap7_models.py OUT_DIR")
    out_dir = os.path.abspath(sys.argv[1])
    sources = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(MODEL_DIR, "empty.v"))
    missing = [path for path in sources if not os.path.exists(path)]
    if len(sources) < 6 or missing:
        sys.exit(f"models: cell models missing in {MODEL_DIR}")
    os.makedirs(out_dir, exist_ok=True)

    # several files repeat the same primitives, which are kept at their first
    written = []
    primitives = set()

    def first_primitive(match):
        if match.group(1) in primitives:
            return ""
        primitives.add(match.group(1))
        return match.group(0)

    for suffix, vt in SUFFIXES.items():
        for source in sources:
            text = open(source).read()
            text = re.sub(r"^primitive\s+(\w+).*?^endprimitive\b", first_primitive, text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            name = os.path.basename(source).replace("RVT", vt)
            if name == "empty.v":
                name = f"empty_{vt}.v"
            path = os.path.join(out_dir, name)
            with open(path, "w") as out:
                out.write(f"// written by scripts/asap7_models.py from {source}\n")
                out.write(text)
            written.append(path)

    with open(os.path.join(out_dir, "models.f"), "w") as listing:
        listing.write("".join(path + "\n" for path in written))
    print(f"models: {len(written)} files in {out_dir}")


if __name__ == "__main__":
    main()
