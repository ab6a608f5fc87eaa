#!/usr/bin/env python3
# RTL file lists of the design descriptions
#
# Each file in rtl/ holds one module of its own name. This script follows the
# instances from each level's top module and writes the file list into
# designs/LEVEL.json, and the bench's list of the other levels' files for a
# partition that the top's bench tests where it stands. Run it after
# adding or removing an RTL module; --check only compares.

import json
import os
import re
import sys

LEVELS = ["vpu_top", "vpu_lane", "vpu_permute"]
BENCH = "tb/vpu_tb.sv"


def modules():
    found = {}
    for name in sorted(os.listdir("rtl")):
        if name.endswith(".v"):
            found[name[:-2]] = os.path.join("rtl", name)
    return found


def children(path, known):
    text = re.sub(r"//.*", "", open(path).read())
    used = []
    for match in re.finditer(r"^\s*(\w+)\s*(#\s*\(.*?\)\s*)?\\?[\w.\[\]]+\s*\(", text, re.M | re.S):
        name = match.group(1)
        if name in known and name not in used:
            used.append(name)
    return used


def closure(top, known):
    order = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        if name in order:
            continue
        order.append(name)
        pending.extend(children(known[name], known))
    return [known[name] for name in order]


def main():
    check = "--check" in sys.argv
    known = modules()
    files = {level: closure(level, known) for level in LEVELS}
    stale = []
    for level in LEVELS:
        path = f"designs/{level}.json"
        design = json.load(open(path))
        wanted = dict(design)
        wanted["files"] = files[level]
        if level != "vpu_top" and design.get("bench", {}).get("top") == "vpu_tb":
            bench = dict(design["bench"])
            bench["files"] = [f for f in files["vpu_top"] if f not in files[level]] + [BENCH]
            wanted["bench"] = bench
        if wanted != design:
            stale.append(level)
            if not check:
                with open(path, "w") as out:
                    json.dump(wanted, out, indent=2)
                    out.write("\n")
        print(f"design_files: {level}: {len(files[level])} files{' (updated)' if level in stale and not check else ''}")
    if check and stale:
        print(f"design_files: FAIL stale file lists in {', '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
