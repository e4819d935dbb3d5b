#!/usr/bin/env python3
"""Compare every routed cross-clock maximum delay with the shorter of the two clock periods."""
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
ROUTED = "Info: Routing complete."
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
DELAY = re.compile(r"^(?:Info|Warning): Max delay\s+(<async>|(?:posedge|negedge) \S+)\s+->\s+(<async>|(?:posedge|negedge) \S+)\s*:"
                   r"\s+(-?[\d.]+) ns$")
PATH_HEAD = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
PATH_STEP = re.compile(r"^Info:\s+(\S+)\s+-?[\d.]+\s+-?[\d.]+ Source (\S+)$")


def read_lpf(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if not text.upper().startswith("FREQUENCY"):
                continue
            match = FREQUENCY.match(text)
            if not match:
                raise SystemExit("FAIL %s: cannot read '%s'" % (path, text))
            clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        raise SystemExit("FAIL %s holds no FREQUENCY constraint" % path)
    return clocks


def plain_name(name):
    """Clock net name as written in the constraints, without nextpnr's buffer decorations."""
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    for suffix in ("$TRELLIS_IO_IN", "$TRELLIS_IO_OUT"):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def routed_section(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    position = text.rfind(ROUTED)
    if position < 0:
        return None
    return text[position:].splitlines()


def worst_paths(lines):
    """Launch and capture points of each cross-domain critical path."""
    paths = {}
    current = None
    for line in lines:
        head = PATH_HEAD.match(line)
        if head:
            current = (head.group(1), head.group(2))
            paths[current] = [None, None]
            continue
        if current is None:
            continue
        step = PATH_STEP.match(line)
        if step:
            if paths[current][0] is None:
                paths[current][0] = step.group(2)
            if step.group(1) == "setup":
                paths[current][1] = step.group(2)
                current = None
        elif not line.startswith("Info: ") or line.startswith("Info: Max"):
            current = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="routed nextpnr log, e.g. build/pnr/highway/seed1/nextpnr.log")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "clocks.lpf"))
    args = parser.parse_args()

    constraints = read_lpf(args.lpf)
    lines = routed_section(args.log)
    if lines is None:
        print("FAIL %s has no routed timing section ('%s' is missing)" % (args.log, ROUTED))
        return 1
    problems = []

    # clocks as routed
    routed_clocks = {}
    delays = []
    for line in lines:
        if "Max frequency for clock" in line:
            match = FMAX.match(line)
            if not match:
                problems.append("cannot read '%s'" % line)
                continue
            routed_clocks[match.group(1)] = float(match.group(4))
        elif "Max delay" in line:
            match = DELAY.match(line)
            if not match:
                problems.append("cannot read '%s'" % line)
                continue
            delays.append((match.group(1), match.group(2), float(match.group(3))))
    if not routed_clocks:
        problems.append("routed section has no clock summary")
    if len(routed_clocks) > 1 and not delays:
        problems.append("routed section has no cross-clock delays although %d clocks were timed"
                        % len(routed_clocks))

    # constraint of each routed clock
    frequency = {}
    for name, routed in sorted(routed_clocks.items()):
        wanted = constraints.get(name, constraints.get(plain_name(name)))
        if wanted is None:
            problems.append("clock %s has no FREQUENCY constraint in %s" % (name, args.lpf))
        elif abs(wanted - routed) > 1e-3 * wanted:
            problems.append("clock %s was routed at %.2f MHz but is constrained to %.2f MHz"
                            % (name, routed, wanted))
        else:
            frequency[name] = wanted

    # each ordered pair against its bound
    paths = worst_paths(lines)
    print("%-42s %-42s %9s %9s %8s  %s" % ("From", "To", "Delay ns", "Bound ns", "Result", "Worst path"))
    failed = 0
    judged = 0
    for launch, capture, delay in delays:
        path = paths.get((launch, capture), [None, None])
        route = "%s -> %s" % (path[0], path[1]) if path[0] else ""
        if "<async>" in (launch, capture):
            print("%-42s %-42s %9.2f %9s %8s  %s" % (launch, capture, delay, "-", "port", route))
            continue
        periods = []
        for edge in (launch, capture):
            name = edge.split(" ", 1)[1]
            if name in frequency:
                periods.append(1000.0 / frequency[name])
        if len(periods) != 2:
            print("%-42s %-42s %9.2f %9s %8s  %s" % (launch, capture, delay, "?", "FAIL", route))
            judged += 1
            failed += 1
            continue
        judged += 1
        bound = min(periods)
        good = delay < bound
        failed += 0 if good else 1
        print("%-42s %-42s %9.2f %9.2f %8s  %s" % (launch, capture, delay, bound, "pass" if good else "FAIL", route))

    for problem in problems:
        print("FAIL %s" % problem)
    if failed or problems:
        print("FAIL %d of %d crossings over their bound or without one, %d other problems"
              % (failed, judged, len(problems)))
        return 1
    print("PASS %d crossings below their bound" % judged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
