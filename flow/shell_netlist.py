#!/usr/bin/env python3
"""Give the shell's synthesized netlist one packing: usage shell_netlist.py RAW.json OUT.json

nextpnr's packer puts a flip-flop beside the LUT that drives its D pin, and where one LUT output reaches several
D pins it picks the one in the order of the whole netlist, which differs between variants. So every LUT output
and every LUT RAM output that reaches flip-flop D pins is left with exactly one: a further D load gets its own
LUT4 copy, or its own copy of the LUT RAM (written with the same port, so it holds the same words). A flip-flop
with a fixed D gets it from a LUT4 of its own, because the packer ties fixed D pins to one shared driver.
Yosys would merge these copies back, so they are made here, after synthesis. The src attributes are dropped,
so the netlist's hash does not depend on where the checkout lies.
"""
import json
import sys
from collections import defaultdict

TOP = "shell"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = design["modules"][TOP]
    cells = module["cells"]

    loads = defaultdict(list)
    drivers = {}
    highest = 0
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                highest = max(highest, bit)
                if cell["type"] == "TRELLIS_FF" and port == "DI":
                    loads[bit].append(name)
                elif (cell["type"], port) in (("LUT4", "Z"), ("TRELLIS_DPR16X4", "DO"), ("CCU2C", "S0"), ("CCU2C", "S1")):
                    drivers[bit] = (name, index)
    for entry in module["netnames"].values():
        highest = max([highest] + [bit for bit in entry["bits"] if not isinstance(bit, str)])

    def new_net(label):
        nonlocal highest
        highest += 1
        module["netnames"][label] = {"hide_name": 1, "bits": [highest], "attributes": {}}
        return highest

    def copy_of(name, suffix):
        original = cells[name]
        cell = {"hide_name": original.get("hide_name", 0), "type": original["type"],
                "parameters": dict(original["parameters"]), "attributes": {},
                "port_directions": dict(original.get("port_directions", {})),
                "connections": {port: list(bits) for port, bits in original["connections"].items()}}
        cells[name + suffix] = cell
        return cell

    # extra flip-flop loads, per driving cell and output bit
    extra = defaultdict(dict)
    for bit, flops in loads.items():
        if bit in drivers and len(flops) > 1:
            name, index = drivers[bit]
            extra[name][index] = sorted(flops)[1:]
    lut_copies = ram_copies = 0
    for name in sorted(extra):
        kind = cells[name]["type"]
        if kind == "CCU2C":
            sys.exit("shell_netlist: carry output %s reaches several D pins; a copy would break its chain" % name)
        if kind == "LUT4":
            for number, flop in enumerate(extra[name][0], 1):
                copy = copy_of(name, "_copy%d" % number)
                copy["connections"]["Z"] = [new_net("%s_copy%d_z" % (name, number))]
                cells[flop]["connections"]["DI"] = list(copy["connections"]["Z"])
                lut_copies += 1
        else:
            for number in range(1, max(len(flops) for flops in extra[name].values()) + 1):
                copy = copy_of(name, "_copy%d" % number)
                copy["connections"]["DO"] = [new_net("%s_copy%d_do%d" % (name, number, index)) for index in range(4)]
                for index, flops in extra[name].items():
                    if len(flops) >= number:
                        cells[flops[number - 1]]["connections"]["DI"] = [copy["connections"]["DO"][index]]
                ram_copies += 1

    # a LUT4 of its own for every fixed D
    ties = 0
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] != "TRELLIS_FF" or not isinstance(cell["connections"]["DI"][0], str):
            continue
        level = cell["connections"]["DI"][0] == "1"
        output = new_net(name + "_tie_z")
        cells[name + "_tie"] = {"hide_name": 0, "type": "LUT4",
                                "parameters": {"INIT": ("1" if level else "0") * 16}, "attributes": {},
                                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                                    "Z": "output"},
                                "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [output]}}
        cell["connections"]["DI"] = [output]
        ties += 1

    for other in design["modules"].values():
        for entry in list(other.get("cells", {}).values()) + list(other.get("netnames", {}).values()) + [other]:
            attributes = entry.get("attributes", {})
            for key in [key for key in attributes if key.endswith("src")]:
                del attributes[key]
    with open(sys.argv[2], "w") as handle:
        json.dump(design, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print("shell_netlist: %d LUT4 copies, %d LUT RAM copies, %d fixed-D LUT4 cells" % (lut_copies, ram_copies, ties))


if __name__ == "__main__":
    main()
