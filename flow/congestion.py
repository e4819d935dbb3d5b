#!/usr/bin/env python3
"""Estimate routing demand per tile from a placement dump and the synthesized netlist, and name the buses behind it."""
import argparse
import collections
import json
import re


def positions(placement):
    with open(placement) as handle:
        cells = json.load(handle)["cells"]
    where = {}
    for name, entry in cells.items():
        where[name] = (entry[0], entry[1])
        # the packer splits a CCU2C into two slice halves that keep its name
        base = re.sub(r"\$CCU2_COMB[01]$", "", name)
        where.setdefault(base, (entry[0], entry[1]))
    return where


def bus_name(name):
    name = re.sub(r"\[\d+\]", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement", help="placement.json from flow/placement_dump.py")
    parser.add_argument("netlist", help="the synthesized netlist the run placed")
    parser.add_argument("--window", type=int, default=8)
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    where = positions(args.placement)
    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][[name for name, m in design["modules"].items()
                                if m.get("attributes", {}).get("top")][0]]

    # pins of every net bit
    pins = collections.defaultdict(list)
    unplaced = 0
    for name, cell in module["cells"].items():
        if name not in where:
            unplaced += 1
            continue
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(where[name])
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    # rectangular uniform wire density, skipping the clock and reset trees
    width, height = 127, 96
    demand = [[0.0] * width for _ in range(height)]
    contributions = collections.defaultdict(lambda: collections.Counter())
    window = args.window
    for bit, points in pins.items():
        if len(points) < 2 or len(points) > 400:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        w, h = x1 - x0 + 1, y1 - y0 + 1
        density = (w + h) / float(w * h)
        for y in range(y0, y1 + 1):
            row = demand[y]
            for x in range(x0, x1 + 1):
                row[x] += density
        label = bus_name(names.get(bit, "(unnamed)"))
        for wy in range(y0 // window, y1 // window + 1):
            for wx in range(x0 // window, x1 // window + 1):
                overlap = ((min(x1, wx * window + window - 1) - max(x0, wx * window) + 1) *
                           (min(y1, wy * window + window - 1) - max(y0, wy * window) + 1))
                contributions[(wx, wy)][label] += density * overlap

    windows = []
    for (wx, wy), counter in contributions.items():
        windows.append((sum(counter.values()), wx, wy))
    windows.sort(reverse=True)
    total = sum(sum(row) for row in demand)
    print("%d net bits placed, %d cells not found in the placement, mean demand %.1f per tile"
          % (len(pins), unplaced, total / (width * height)))
    for load, wx, wy in windows[:args.top]:
        print("\nwindow x %d-%d, y %d-%d: demand %.1f per tile" % (wx * window, wx * window + window - 1,
                                                                 wy * window, wy * window + window - 1,
                                                                 load / (window * window)))
        for label, share in contributions[(wx, wy)].most_common(8):
            print("  %5.1f%%  %s" % (100.0 * share / load, label))


if __name__ == "__main__":
    main()
