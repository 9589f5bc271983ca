#!/usr/bin/env python3
"""Design descriptions of the late change, generated from the frozen ones.

usage: design_json.py SRC OUT_DIR designs/NAME.json ...

SRC is the patched copy that make eco-sources writes (rtl/, tb/, model/ and
tests/cases with eco/rtl.patch, eco/model.patch and eco/tb.patch applied).
Each frozen description is written again to OUT_DIR/NAME_eco.json with every
file under rtl/, tb/, model/ and tests/ taken from the copy, and each bench run
told to read its cases from the copy (+cases=), since the patched cases' expected
outputs differ from the frozen ones. Paths stay relative to the project's root,
as sign-off reads them. The output is generated: do not edit it.
"""
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    src, out_dir = sys.argv[1], sys.argv[2]
    root = os.getcwd()
    # relative to the root without resolving the build folder's link
    prefix = os.path.relpath(os.path.abspath(src), root)
    if prefix.startswith(".."):
        sys.exit(f"design_json: {src} lies outside the project's root")
    os.makedirs(out_dir, exist_ok=True)

    def moved(path):
        if not path.startswith(COPIED):
            return path
        new = os.path.join(prefix, path)
        if not os.path.exists(new):
            sys.exit(f"design_json: {new} is missing; run make eco-sources")
        return new

    for name in sys.argv[3:]:
        design = json.load(open(name))
        design["files"] = [moved(f) for f in design["files"]]
        bench = design["bench"]
        bench["files"] = [moved(f) for f in bench["files"]]
        bench["data"] = [moved(f) for f in bench.get("data") or []]
        cases = os.path.join(prefix, "tests/cases")
        bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
        if design.get("model"):
            design["model"] = moved(design["model"])
        out = os.path.join(out_dir, os.path.basename(name).replace(".json", "_eco.json"))
        with open(out, "w") as f:
            json.dump(design, f, indent=2)
            f.write("\n")
        print(f"design_json: wrote {out}")


if __name__ == "__main__":
    main()
