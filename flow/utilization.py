#!/usr/bin/env python3
"""Per-unit utilization of a synthesized netlist beside the customer's estimates."""
import argparse
import collections
import json
import sys

# hierarchy prefix, row label, customer's row and its LUT, RAM and multiplier estimates
UNITS = [
    ("shell_inst.port", "Gigabit ports (3)", "Gigabit port, MAC and UDP", 7800, 12, 0),
    ("shell_inst.regbus", "Register bus", "Register bus and sweep control", 1800, 2, 0),
    ("shell_inst.sdram_ctrl", "SDRAM controller", "SDRAM controller and bank scheduler", 2600, 6, 0),
    ("shell_inst.", "Shell, other", None, None, None, None),
    ("core_inst.builder0.point_frontend", "Point front ends (2)", "Point front end", 4400, 4, 24),
    ("core_inst.builder1.point_frontend", None, None, None, None, None),
    ("core_inst.builder", "Pillar builders (2)", "Pillar builder", 5500, 24, 4),
    ("core_inst.encoder_inst", "Pillar encoder", "Pillar encoder", 6000, 12, 16),
    ("core_inst.grid_ctrl_inst", "Grid control", "Scatter and bitmap", 3200, 12, 0),
    ("core_inst.conv_inst", "Convolution", "Convolution and requantizer", 12500, 44, 68),
    ("core_inst.packetizer_inst", "Packetizer", "Output packetizer", 1500, 8, 0),
    ("core_inst.assembler_inst", "Sweep assembler", None, None, None, None),
    ("core_inst.pillar_params_inst", "Pillar parameters", None, None, None, None),
    ("core_inst.staging_inst", "Staging", None, None, None, None),
    ("core_inst.", "Core, other", None, None, None, None),
    ("", "Top level", None, None, None, None),
]


def row_of(name):
    label = None
    for prefix, row_label, *_ in UNITS:
        if row_label is not None:
            label = row_label
        if name.startswith(prefix):
            return label
    return "Top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist from flow/build.py synth")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("utilization: no single top module in %s" % args.netlist)

    counts = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()

    # cells of a module kept whole by synthesis are counted under the instance's row
    def leaves(module, prefix):
        for name, cell in module["cells"].items():
            inner = design["modules"].get(cell["type"])
            if inner is not None and not inner.get("attributes", {}).get("blackbox") and inner.get("cells"):
                yield from leaves(inner, prefix + name + ".")
            else:
                yield prefix + name, cell["type"]

    for name, kind in leaves(tops[0], ""):
        row = counts[row_of(name)]
        if kind == "LUT4":
            row["LUT4"] += 1
        elif kind == "CCU2C":
            row["LUT4"] += 2
        elif kind == "TRELLIS_DPR16X4":
            row["LUT4"] += 4
        elif kind == "TRELLIS_FF":
            row["FF"] += 1
        elif kind in ("DP16KD", "MULT18X18D"):
            row[kind] += 1
        elif kind in ("L6MUX21", "PFUMX", "$scopeinfo"):
            pass
        else:
            unknown[kind] += 1

    if args.title:
        print("%s\n" % args.title)
    print("| Unit | LUT4 | FF | DP16KD | MULT18X18D | Customer's LUTs | RAMs | Multipliers |")
    print("|---|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for prefix, label, customer, luts, rams, mults in UNITS:
        if label is None:
            continue
        row = counts.get(label, collections.Counter())
        total.update(row)
        estimate = ("%s | %s | %s" % (format(luts, ","), rams, mults)) if customer else "| |"
        print("| %s | %s | %s | %d | %d | %s |" % (label, format(row["LUT4"], ","), format(row["FF"], ","),
                                                  row["DP16KD"], row["MULT18X18D"], estimate))
    print("| Total | %s | %s | %d | %d | 45,300 | 124 | 112 |" % (format(total["LUT4"], ","), format(total["FF"], ","),
                                                              total["DP16KD"], total["MULT18X18D"]))
    if unknown:
        print("\nOther cells: " + ", ".join("%s %d" % item for item in sorted(unknown.items())))


if __name__ == "__main__":
    main()
