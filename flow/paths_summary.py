#!/usr/bin/env python3
"""One line per register group across several flow/paths.py reports, worst slack first."""
import argparse
import collections
import os
import re
import sys

CLOCK = re.compile(r"== clock (\S+)")
GROUP = re.compile(r"\s*(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\S+) -> (\S+) (\S+)$")


def read_report(path):
    groups = {}
    clock = None
    in_groups = False
    with open(path) as handle:
        for line in handle:
            match = CLOCK.match(line)
            if match:
                clock = match.group(1).split("$")[0]
                in_groups = False
            elif line.startswith("by register"):
                in_groups = True
            elif in_groups and line.startswith("count"):
                continue
            elif in_groups and line.strip():
                match = GROUP.match(line.rstrip("\n"))
                if not match:
                    raise ValueError("%s: unparsed group line: %s" % (path, line.rstrip()))
                key = (clock,) + match.group(5, 6, 7)
                groups[key] = float(match.group(2))
            else:
                in_groups = False
    if clock is None:
        raise ValueError("%s: no clock section" % path)
    return groups


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="flow/paths.py reports, best made with --margin")
    parser.add_argument("--clock", required=True, help="clock name as in the reports (sys_clk, conv_clk, ...)")
    args = parser.parse_args(argv)

    try:
        tables = [(os.path.splitext(os.path.basename(path))[0], read_report(path)) for path in args.reports]
    except (OSError, ValueError) as error:
        print("paths_summary: %s" % error, file=sys.stderr)
        return 2

    rows = collections.defaultdict(dict)
    for name, groups in tables:
        for key, slack in groups.items():
            if key[0] == args.clock:
                rows[key[1:]][name] = slack
    if not rows:
        print("paths_summary: no group of %s in the reports" % args.clock, file=sys.stderr)
        return 2

    names = [name for name, _ in tables]
    print("worst  runs " + " ".join("%12s" % name[-12:] for name in names) + "  source -> sink port")
    for key, slacks in sorted(rows.items(), key=lambda item: min(item[1].values())):
        cells = " ".join("%12s" % ("%.2f" % slacks[name] if name in slacks else ".") for name in names)
        print("%6.2f %4d %s  %s -> %s %s" % ((min(slacks.values()), len(slacks), cells) + key))
    return 0


if __name__ == "__main__":
    sys.exit(main())
