# nextpnr hook: write every placed cell's position, type, BEL and the cells it is tied to
import json
import os
import sys


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_lock import cluster_links  # noqa: E402

# after packing (--pre-place), the lock's cross-variant check needs only the clusters
if os.environ.get("PACKED_OUT"):
    clusters = {}
    for name, cell in ctx.cells:
        clusters[name] = [cell.type, cluster_links(cell)]
    with open(os.environ["PACKED_OUT"], "w") as handle:
        json.dump({"clusters": clusters}, handle)
    os._exit(0)

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    bel = str(cell.bel)
    location = ctx.getBelLocation(cell.bel)
    cells[name] = [location.x, location.y, cell.type, bel, cluster_links(cell)]

with open(os.environ.get("PLACEMENT_OUT", "placement.json"), "w") as handle:
    width = max(entry[0] for entry in cells.values()) + 1
    height = max(entry[1] for entry in cells.values()) + 1
    json.dump({"width": max(width, 127), "height": max(height, 96), "cells": cells}, handle)

# the lock's source run needs the placement only
if os.environ.get("PLACEMENT_ONLY"):
    os._exit(0)
