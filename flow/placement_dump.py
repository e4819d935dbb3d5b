# nextpnr post-route hook: write every placed cell's BEL, tile and type
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    cells[name] = [location.x, location.y, cell.type, str(cell.bel)]

with open(os.environ.get("PLACEMENT_OUT", "placement.json"), "w") as handle:
    width = max(entry[0] for entry in cells.values()) + 1
    height = max(entry[1] for entry in cells.values()) + 1
    json.dump({"width": max(width, 127), "height": max(height, 96), "cells": cells}, handle)

# a placement-only run (the shell lock) stops here, before routing
if os.environ.get("PLACEMENT_ONLY") == "1":
    os._exit(0)
