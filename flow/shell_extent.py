#!/usr/bin/env python3
"""Where each shell unit sits in a placement dump, and how far its cells are from its own pins."""
import json
import sys

UNITS = [
    ("port0", "shell_inst.port0.", "rgmii0_"),
    ("port1", "shell_inst.port1.", "rgmii1_"),
    ("port2", "shell_inst.port2.", "rgmii2_"),
    ("sdram_ctrl", "shell_inst.sdram_ctrl.", "sdram_"),
    ("regbus", "shell_inst.regbus.", None),
    ("tx_mux", "shell_inst.tx_mux.", None),
]
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: shell_extent.py PLACEMENT_JSON")
    with open(sys.argv[1]) as handle:
        cells = json.load(handle)["cells"]
    print("| Unit | Cells | x | y | Centre | Distance to the nearest own pin, median / 90% |")
    print("|---|---|---|---|---|---|")
    for unit, prefix, pin_prefix in UNITS:
        spots = [(entry[0], entry[1]) for name, entry in cells.items()
                 if name.startswith(prefix) and entry[2] in LOGIC]
        if not spots:
            sys.exit("shell_extent: no placed cells under %s" % prefix)
        xs, ys = [x for x, _ in spots], [y for _, y in spots]
        centre = "%d, %d" % (sum(xs) / len(xs), sum(ys) / len(ys))
        distance = ""
        if pin_prefix:
            pins = {(entry[0], entry[1]) for name, entry in cells.items()
                    if name.startswith(pin_prefix) and entry[2] == "TRELLIS_IO"}
            if not pins:
                sys.exit("shell_extent: no pins named %s*" % pin_prefix)
            near = [min(abs(x - px) + abs(y - py) for px, py in pins) for x, y in spots]
            distance = "%d / %d" % (percentile(near, 0.5), percentile(near, 0.9))
        print("| %s | %d | %d-%d | %d-%d | %s | %s |" % (
            unit, len(spots), percentile(xs, 0.05), percentile(xs, 0.95), percentile(ys, 0.05),
            percentile(ys, 0.95), centre, distance))


if __name__ == "__main__":
    main()
