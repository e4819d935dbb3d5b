# nextpnr hook: write every placed cell's position, type, BEL and the cells it is tied to
import json
import os


def driver_of(cell, port):
    if port not in cell.ports:
        return None
    net = cell.ports[port].net
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell


def slice_of(bel):
    return bel.rsplit(".", 1)[0] if "/SLICE" in bel else None


# The packer ties a carry chain, a LUT to the flip-flop it feeds in the same slice, and a LUT RAM to its
# write port into one cluster. A lock that pins part of a cluster makes nextpnr 0.11 abort, so the links go
# into the dump for the shell lock to close over.
def links(cell, bel):
    tied = []
    if cell.type == "TRELLIS_COMB":
        for port in ("FCI", "WAD0"):
            source = driver_of(cell, port)
            if source is not None and source.type in ("TRELLIS_COMB", "TRELLIS_RAMW") and \
                    not source.name.startswith("$PACKER_"):
                tied.append(source.name)
    elif cell.type == "TRELLIS_FF":
        source = driver_of(cell, "DI")
        if source is not None and source.type == "TRELLIS_COMB" and source.bel is not None:
            if slice_of(str(source.bel)) == slice_of(bel):
                tied.append(source.name)
    return tied


cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    bel = str(cell.bel)
    location = ctx.getBelLocation(cell.bel)
    cells[name] = [location.x, location.y, cell.type, bel, links(cell, bel)]

with open(os.environ.get("PLACEMENT_OUT", "placement.json"), "w") as handle:
    width = max(entry[0] for entry in cells.values()) + 1
    height = max(entry[1] for entry in cells.values()) + 1
    json.dump({"width": max(width, 127), "height": max(height, 96), "cells": cells}, handle)
