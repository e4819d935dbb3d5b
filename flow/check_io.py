#!/usr/bin/env python3
"""Check in a routed netlist that every RGMII and SDRAM pin is driven or sampled by its I/O register or DDR cell."""
import argparse
import json
import re
import sys

SIGNALS = re.compile(r"^(rgmii\d_(rxd|rx_ctl|txd|tx_ctl|txc)|sdram_\w+)(\[\d+\])?$")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("--signals", default=SIGNALS.pattern, help="regular expression for the pins to check")
    args = parser.parse_args()
    signals = re.compile(args.signals)
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if len(modules) != 1:
        sys.exit("check_io: expected one module in %s, found %d" % (args.routed, len(modules)))
    cells = modules[0]["cells"]

    # A pad instantiated in the RTL keeps its instance name, so its pin is
    # found by the net on its B port instead.
    net_names = {}
    for net, info in modules[0].get("netnames", {}).items():
        bits = info.get("bits", [])
        if len(bits) == 1:
            net_names.setdefault(bits[0], []).append(net)

    # who drives and who reads every net bit
    drivers, readers = {}, {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    readers.setdefault(bit, []).append((name, port))

    def io_logic_drives(bits, port):
        return bool(bits) and all(cells[drivers[bit][0]]["type"] in IO_LOGIC and drivers[bit][1] == port
                                  for bit in bits if bit in drivers) and all(bit in drivers for bit in bits)

    def registered_input(bits):
        for bit in bits:
            for name, port in readers.get(bit, []):
                if cells[name]["type"] in IO_LOGIC and port == "PADDI":
                    used = cells[name]["connections"]
                    if used.get("INFF") or used.get("RXDATA0") or used.get("RXDATA1"):
                        return True
        return False

    checked, misses = 0, []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        if name.endswith("$tr_io"):
            signal = name[:-len("$tr_io")]
        else:
            pad_bits = cell["connections"].get("B", [])
            names = [net for bit in pad_bits for net in net_names.get(bit, []) if signals.match(net)]
            signal = names[0] if names else name
        if not signals.match(signal):
            continue
        checked += 1
        connections = cell["connections"]
        direction = cell["parameters"].get("DIR", "")
        if direction in ("OUTPUT", "BIDIR"):
            if connections.get("I"):
                misses.append("%s: output driven from the fabric, not from its IOLOGIC" % signal)
            elif not io_logic_drives(connections.get("IOLDO", []), "IOLDO"):
                misses.append("%s: output has no IOLOGIC register or DDR cell" % signal)
        if direction == "BIDIR":
            if connections.get("T"):
                misses.append("%s: output enable driven from the fabric, not from its IOLOGIC" % signal)
            elif not io_logic_drives(connections.get("IOLTO", []), "IOLTO"):
                misses.append("%s: output enable has no IOLOGIC register" % signal)
        if direction in ("INPUT", "BIDIR"):
            if not registered_input(connections.get("O", [])):
                misses.append("%s: input is not sampled by its IOLOGIC register or DDR cell" % signal)
        if direction not in ("INPUT", "OUTPUT", "BIDIR"):
            misses.append("%s: I/O direction %r not understood" % (signal, direction))

    if checked == 0:
        sys.exit("check_io: no RGMII or SDRAM pin found in %s" % args.routed)
    for miss in misses:
        print("check_io: " + miss)
    print("check_io: %d RGMII and SDRAM pins, %d without an I/O register" % (checked, len(misses)))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
