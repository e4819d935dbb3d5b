#!/usr/bin/env python3
"""Lock the shell's placement from a committed file, extract it from a routed run, or compare two runs.

Inside nextpnr (--pre-place) it binds every shell cell listed in constraints/shell_placement.json to its BEL.
"""
import json
import os
import sys

PREFIX = "shell_inst."
PLACEMENT = os.environ.get("SHELL_PLACEMENT", "constraints/shell_placement.json")


def shell_cells(placement_file):
    with open(placement_file) as handle:
        cells = json.load(handle)["cells"]
    return {name: entry[3] for name, entry in cells.items() if name.startswith(PREFIX)}


def lock_in_nextpnr():
    with open(PLACEMENT) as handle:
        wanted = json.load(handle)["cells"]
    bound = missing = 0
    for name, cell in ctx.cells:
        if not name.startswith(PREFIX):
            continue
        bel_name = wanted.get(name)
        if bel_name is None:
            missing += 1
            continue
        bel = bel_name
        if cell.bel is not None:
            ctx.unbindBel(cell.bel)
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        bound += 1
    print("shell_lock: %d shell cells locked, %d not in the placement file" % (bound, missing))
    if missing:
        raise RuntimeError("shell netlist differs from the committed placement")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--extract":
        cells = shell_cells(os.path.join(sys.argv[2], "placement.json"))
        with open(PLACEMENT, "w") as handle:
            json.dump({"generated_by": "flow/shell_lock.py --extract from a routed highway run",
                       "cells": dict(sorted(cells.items()))}, handle, indent=0)
        print("%d shell cells written to %s" % (len(cells), PLACEMENT))
    elif len(sys.argv) == 4 and sys.argv[1] == "--compare":
        first = shell_cells(os.path.join(sys.argv[2], "placement.json"))
        second = shell_cells(os.path.join(sys.argv[3], "placement.json"))
        differ = [name for name in first if first[name] != second.get(name)]
        extra = [name for name in second if name not in first]
        print("%d shell cells, %d placed differently, %d only in the second run" % (len(first), len(differ), len(extra)))
        for name in (differ + extra)[:10]:
            print("  %s: %s / %s" % (name, first.get(name), second.get(name)))
        sys.exit(1 if differ or extra or not first else 0)
    else:
        sys.exit("usage: shell_lock.py --extract RUN_DIR | --compare RUN_A RUN_B")


if "ctx" in globals():
    lock_in_nextpnr()
elif __name__ == "__main__":
    main()
