#!/usr/bin/env python3
"""Netlist rules of the shell boundary and the shell's single packing.

usage: check_shell.py shell SHELL.json | merged LIDAR_TOP.json SHELL.json

Both forms fail on a shell flip-flop with a constant D and on a shell LUT, carry or LUT RAM output that
reaches more than one flip-flop D pin. The shell form also checks that every output port towards the core is
driven by a flip-flop or a block RAM output register. The merged form checks every net between shell and
core cells in a variant's flattened netlist, in both directions, and every boundary net for a constant. An
input bit that the shell leaves unused (a bit that the shell sets from its own parameters) reaches no shell cell,
so a constant there does not cross.
"""
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_shell_core import SIGNALS  # noqa: E402

PREFIX = "shell_inst."
CONSTANTS = ("0", "1", "x", "z")
# output pins of the cells that synth_ecp5 leaves, for cells written without port directions
OUTPUTS = {
    "TRELLIS_FF": {"Q"}, "LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"},
    "TRELLIS_DPR16X4": {"DO"}, "DP16KD": {"DOA%d" % bit for bit in range(18)} | {"DOB%d" % bit for bit in range(18)},
    "ODDRX1F": {"Q"}, "IDDRX1F": {"Q0", "Q1"},
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB"},
}
PACKED_WITH_FF = ("LUT4", "CCU2C", "TRELLIS_DPR16X4")
CLOCK_SOURCES = ("EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB")
PADS = ("TRELLIS_IO", "BB", "IB", "OB", "OBZ", "$_TBUF_")


def is_output(cell, port):
    directions = cell.get("port_directions")
    if directions and port in directions:
        return directions[port] == "output"
    known = OUTPUTS.get(cell["type"])
    if known is None:
        raise SystemExit("check_shell: no port directions for %s cell port %s" % (cell["type"], port))
    return port in known or (cell["type"] == "TRELLIS_DPR16X4" and port.startswith("DO"))


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise SystemExit("check_shell: module %s not in %s" % (top, path))
        self.module = modules[top]
        self.cells = self.module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"].startswith("$scopeinfo"):
                continue
            for port, bits in cell["connections"].items():
                output = is_output(cell, port)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port))

    def registered(self, bit):
        """A bit driven by a flip-flop or by a block RAM port with its output register."""
        if bit not in self.driver:
            return False
        name, port, _ = self.driver[bit]
        cell = self.cells[name]
        if cell["type"] == "TRELLIS_FF":
            return port == "Q"
        if cell["type"] == "DP16KD":
            side = port[2]
            return cell["parameters"].get("REGMODE_" + side, "NOREG").strip() == "OUTREG"
        return False

    def clock(self, bit):
        return bit in self.driver and self.cells[self.driver[bit][0]]["type"] in CLOCK_SOURCES

    def describe(self, bit):
        if bit not in self.driver:
            return "no driver"
        name, port, _ = self.driver[bit]
        return "%s.%s (%s)" % (name, port, self.cells[name]["type"])


def packing_rules(netlist, in_shell):
    """Constant-D shell flip-flops and shell LUT outputs with more than one flip-flop D load."""
    failures = []
    for name, cell in sorted(netlist.cells.items()):
        if in_shell(name) and cell["type"] == "TRELLIS_FF":
            if any(isinstance(bit, str) for bit in cell["connections"].get("DI", [])):
                failures.append("constant D: %s" % name)
    for bit, (name, port, _) in sorted(netlist.driver.items(), key=lambda item: item[1]):
        if not in_shell(name) or netlist.cells[name]["type"] not in PACKED_WITH_FF:
            continue
        flops = [load for load, pin in netlist.loads[bit] if pin == "DI" and netlist.cells[load]["type"] == "TRELLIS_FF"]
        if len(flops) > 1:
            failures.append("%d flip-flop D loads: %s.%s (%s)" % (len(flops), name, port, ", ".join(sorted(flops)[:3])))
    return failures


def check_shell(path):
    netlist = Netlist(path, "shell")
    failures = packing_rules(netlist, lambda name: True)
    ports = netlist.module["ports"]
    for name, width, direction in SIGNALS:
        if name not in ports:
            failures.append("boundary port missing: %s" % name)
            continue
        if direction != "out":
            continue
        for index, bit in enumerate(ports[name]["bits"]):
            label = "%s[%d]" % (name, index)
            if isinstance(bit, str):
                failures.append("constant boundary output: %s = %s" % (label, bit))
            elif name.endswith("_clk"):
                if not netlist.clock(bit):
                    failures.append("clock output not from a clock cell: %s, %s" % (label, netlist.describe(bit)))
            elif not netlist.registered(bit):
                failures.append("unregistered boundary output: %s, %s" % (label, netlist.describe(bit)))
    return failures, "%d cells" % len(netlist.cells)


def used_inputs(shell_path):
    """Input port bits of the shell's own netlist that reach a shell cell."""
    shell = Netlist(shell_path, "shell")
    used = set()
    for name, port in shell.module["ports"].items():
        if port["direction"] == "input":
            used |= {(name, index) for index, bit in enumerate(port["bits"]) if shell.loads.get(bit)}
    return used


def check_merged(path, shell_path):
    netlist = Netlist(path, "lidar_top")
    in_shell = lambda name: name.startswith(PREFIX)  # noqa: E731
    failures = packing_rules(netlist, in_shell)

    # every net that joins a shell cell and a core cell
    crossing = 0
    bits = set(netlist.driver) | set(netlist.loads)
    for bit in sorted(bits):
        names = [load for load, _ in netlist.loads[bit]]
        if bit in netlist.driver:
            names.append(netlist.driver[bit][0])
        names = [name for name in names if netlist.cells[name]["type"] not in PADS]
        sides = {in_shell(name) for name in names}
        if len(sides) < 2:
            continue
        crossing += 1
        if bit not in netlist.driver:
            failures.append("boundary net without a driver: bit %d" % bit)
        elif not (netlist.registered(bit) or netlist.clock(bit)):
            failures.append("unregistered boundary net: %s" % netlist.describe(bit))

    # the named boundary signals of the top level, for constants
    used = used_inputs(shell_path)
    netnames = netlist.module["netnames"]
    unused = 0
    for name, width, direction in SIGNALS:
        if name not in netnames:
            failures.append("boundary signal missing from the netlist: %s" % name)
            continue
        for index, bit in enumerate(netnames[name]["bits"]):
            if not isinstance(bit, str):
                continue
            if direction == "in" and (name, index) not in used:
                unused += 1
            else:
                failures.append("constant boundary net: %s[%d] = %s" % (name, index, bit))
    return failures, "%d boundary nets, %d fixed input bits that the shell leaves unused" % (crossing, unused)


def main():
    if sys.argv[1:2] == ["shell"] and len(sys.argv) == 3:
        failures, size = check_shell(sys.argv[2])
    elif sys.argv[1:2] == ["merged"] and len(sys.argv) == 4:
        failures, size = check_merged(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__.strip().splitlines()[2])
    for line in failures:
        print("FAIL " + line)
    kinds = defaultdict(int)
    for line in failures:
        kinds[line.split(":")[0].lstrip("0123456789 ")] += 1
    summary = ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())) or "no breach"
    print("check_shell %s %s: %s; %s" % (sys.argv[1], os.path.relpath(sys.argv[2]), size, summary))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
