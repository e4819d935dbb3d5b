#!/usr/bin/env python3
"""Check the pin and clock constraints against the pin plan, the top-level ports and the clock rates."""
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PINS_LPF = os.path.join(ROOT, "constraints", "pins.lpf")
CLOCKS_LPF = os.path.join(ROOT, "constraints", "clocks.lpf")
TOP = os.path.join(ROOT, "rtl", "top", "lidar_top.v")
PACKAGE = "CABGA554"

LEFT_BANKS = (6, 7)
LEFT_STANDARD = "LVCMOS25"
OTHER_STANDARD = "LVCMOS33"

# clock name, MHz
# sys_clk90 and sdram_clk_phase are phase-shifted copies of sys, so they share its rate.
CLOCKS = [
    ("clk25", 25.0),
    ("rgmii0_rxc", 125.0),
    ("rgmii1_rxc", 125.0),
    ("rgmii2_rxc", 125.0),
    ("sys_clk", 125.0),
    ("sys_clk90", 125.0),
    ("sdram_clk_phase", 125.0),
    ("pillar_clk", 70.0),
    ("conv_clk", 90.0),
]
REQUIRED_CLOCKS = ("clk25", "rgmii0_rxc", "rgmii1_rxc", "rgmii2_rxc", "sys_clk", "pillar_clk", "conv_clk")

UNITS = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0}
KEYWORDS = ("LOCATE", "IOBUF", "FREQUENCY", "SYSCONFIG")

errors = []


def fail(message):
    errors.append(message)


def database_path():
    for root in (os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        path = os.path.join(root, "ECP5", "LFE5U-85F", "iodb.json")
        if root and os.path.exists(path):
            return path
    sys.exit("check_constraints: iodb.json for LFE5U-85F not found (set TRELLIS_DB)")


def pin_banks():
    with open(database_path()) as handle:
        iodb = json.load(handle)
    banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    return {name: banks[(site["row"], site["col"], site["pio"])]
            for name, site in iodb["packages"][PACKAGE].items()}


def top_ports():
    with open(TOP) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+lidar_top\b.*?\)\s*;", text, re.S)
    if not header:
        sys.exit("check_constraints: no module lidar_top in %s" % TOP)
    ports = []
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:signed\s*)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")
    for match in declaration.finditer(header.group(0)):
        if match.group(2) is None:
            ports.append(match.group(4))
            continue
        high, low = int(match.group(2)), int(match.group(3))
        for bit in range(min(high, low), max(high, low) + 1):
            ports.append("%s[%d]" % (match.group(4), bit))
    if not ports:
        sys.exit("check_constraints: no ports found on lidar_top")
    return ports


def statements(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        code = re.sub(r"(#|//).*", "", line).strip()
        if not code:
            continue
        if not code.endswith(";"):
            fail("%s:%d: statement does not end on its line: %s" % (os.path.relpath(path, ROOT), number, line))
            continue
        for statement in code[:-1].split(";"):
            statement = statement.strip()
            if statement:
                yield number, statement


# pin plan, regenerated
with tempfile.TemporaryDirectory() as scratch:
    generated = os.path.join(scratch, "pins.lpf")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pinplan.py"), "--lpf", generated],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("flow/pinplan.py failed: %s" % (result.stdout + result.stderr).strip())
    elif not os.path.exists(PINS_LPF):
        fail("constraints/pins.lpf is missing")
    else:
        with open(generated) as handle:
            expected = handle.read().split("\n")
        with open(PINS_LPF) as handle:
            committed = handle.read().split("\n")
        differing = [n for n in range(max(len(expected), len(committed)))
                     if n >= len(expected) or n >= len(committed) or expected[n] != committed[n]]
        for n in differing[:10]:
            fail("constraints/pins.lpf:%d differs from the pin plan\n    plan: %s\n    file: %s" %
                 (n + 1, expected[n] if n < len(expected) else "(end of file)",
                  committed[n] if n < len(committed) else "(end of file)"))
        if len(differing) > 10:
            fail("constraints/pins.lpf: %d more lines differ from the pin plan" % (len(differing) - 10))

# parse both files
if not os.path.exists(CLOCKS_LPF):
    fail("constraints/clocks.lpf is missing, so no clock has its frequency")
locations = {}
standards = {}
frequencies = []
for path in (PINS_LPF, CLOCKS_LPF):
    if not os.path.exists(path):
        continue
    where_file = os.path.relpath(path, ROOT)
    for number, statement in statements(path):
        where = "%s:%d" % (where_file, number)
        keyword = statement.split()[0].upper()
        if keyword == "BLOCK":
            fail("%s: nextpnr reads BLOCK and applies nothing, so the paths it names stay timed: %s"
                 % (where, statement))
            continue
        if keyword not in KEYWORDS:
            fail("%s: statement not understood: %s" % (where, statement))
            continue
        if keyword == "LOCATE":
            match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement, re.I)
            if not match:
                fail("%s: LOCATE not understood: %s" % (where, statement))
                continue
            locations.setdefault(match.group(1), []).append((match.group(2), where))
        elif keyword == "IOBUF":
            match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*\w+)*)', statement, re.I)
            if not match:
                fail("%s: IOBUF not understood: %s" % (where, statement))
                continue
            settings = dict((key.upper(), value.upper()) for key, value in
                            re.findall(r"(\w+)\s*=\s*(\w+)", match.group(2)))
            standards.setdefault(match.group(1), []).append((settings.get("IO_TYPE"), where))
        elif keyword == "FREQUENCY":
            match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*(HZ|KHZ|MHZ)', statement, re.I)
            if not match:
                fail("%s: FREQUENCY not understood: %s" % (where, statement))
                continue
            frequencies.append((match.group(1).upper(), match.group(2),
                                float(match.group(3)) * UNITS[match.group(4).upper()], where))

# every port placed once, with its standard
banks = pin_banks()
ports = top_ports()
sites = {}
for port in ports:
    placed = locations.get(port, [])
    if len(placed) != 1:
        fail("port %s has %d LOCATE lines, needs exactly one" % (port, len(placed)))
    for site, where in placed:
        if site not in banks:
            fail("%s: %s is placed on %s, which is not a %s pin" % (where, port, site, PACKAGE))
        elif site in sites:
            fail("%s: %s is placed on %s, already taken by %s" % (where, port, site, sites[site]))
        else:
            sites[site] = port
    buffers = standards.get(port, [])
    if len(buffers) != 1:
        fail("port %s has %d IOBUF lines, needs exactly one" % (port, len(buffers)))
    for standard, where in buffers:
        if standard is None:
            fail("%s: IOBUF of %s has no IO_TYPE" % (where, port))
        elif len(placed) == 1 and placed[0][0] in banks:
            bank = banks[placed[0][0]]
            wanted = LEFT_STANDARD if bank in LEFT_BANKS else OTHER_STANDARD
            if standard != wanted:
                fail("%s: %s on bank %d is %s, bank %d needs %s" % (where, port, bank, standard, bank, wanted))
for name in sorted(set(locations) | set(standards)):
    if name not in ports:
        fail("%s: %s is constrained but is not a port of lidar_top" %
             ((locations.get(name) or standards.get(name))[0][1], name))

# clock rates
def clock_of(kind, name):
    for clock, rate in CLOCKS:
        if kind == "PORT" and name == clock:
            return clock, rate
        if kind == "NET" and re.search(r"(^|[^A-Za-z0-9])%s$" % re.escape(clock), name):
            return clock, rate
    return None, None


found = {}
for kind, name, rate, where in frequencies:
    clock, wanted = clock_of(kind, name)
    if clock is None:
        fail("%s: FREQUENCY %s %s is no known clock" % (where, kind, name))
        continue
    found.setdefault(clock, []).append(where)
    if abs(rate - wanted) > 1e-6 * wanted:
        fail("%s: %s is constrained to %g MHz, the specification's rate is %g MHz" % (where, name, rate, wanted))
for clock in REQUIRED_CLOCKS:
    if clock not in found:
        fail("no FREQUENCY line for %s" % clock)
for clock, places in sorted(found.items()):
    if len(places) > 1:
        fail("%s has %d FREQUENCY lines (%s)" % (clock, len(places), ", ".join(places)))

if errors:
    for message in errors:
        print("error: " + message)
    print("constraints: %d error%s" % (len(errors), "" if len(errors) == 1 else "s"))
    sys.exit(1)
print("constraints: %d ports placed, %d clocks constrained, pin plan matches" % (len(ports), len(found)))
