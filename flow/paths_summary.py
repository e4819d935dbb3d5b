#!/usr/bin/env python3
"""One line per register group across several flow/paths.py reports, worst slack first."""
import argparse
import collections
import os
import re
import sys

CLOCK = re.compile(r"== clock (\S+)")
LISTED = re.compile(r"listed below: (\d+) endpoints with slack under the margin")
GROUP = re.compile(r"\s*(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\S+) -> (\S+) (\S+)$")


def read_report(path):
    groups = {}
    listed = {}
    clock = None
    in_groups = False
    with open(path) as handle:
        for line in handle:
            match = CLOCK.match(line)
            if match:
                clock = match.group(1).split("$")[0]
                listed.setdefault(clock, None)
                in_groups = False
            elif LISTED.match(line) and clock is not None:
                listed[clock] = int(LISTED.match(line).group(1))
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
    return groups, listed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="flow/paths.py reports, best made with --margin")
    parser.add_argument("--clock", required=True, help="clock name as in the reports (sys_clk, conv_clk, ...)")
    args = parser.parse_args(argv)

    try:
        tables = [(os.path.splitext(os.path.basename(path))[0],) + read_report(path) for path in args.reports]
    except (OSError, ValueError) as error:
        print("paths_summary: %s" % error, file=sys.stderr)
        return 2

    # An empty summary is a result only when every report has the clock's section and lists no endpoint
    # under its margin there.
    rows = collections.defaultdict(dict)
    for name, groups, listed in tables:
        if listed.get(args.clock) is None:
            print("paths_summary: %s has no %s section with a margin count" % (name, args.clock), file=sys.stderr)
            return 2
        clock_groups = {key: slack for key, slack in groups.items() if key[0] == args.clock}
        if bool(clock_groups) != (listed[args.clock] > 0):
            print("paths_summary: %s lists %d endpoints of %s but %d groups" % (
                name, listed[args.clock], args.clock, len(clock_groups)), file=sys.stderr)
            return 2
        for key, slack in clock_groups.items():
            rows[key[1:]][name] = slack
    if not rows:
        print("no endpoint of %s under the margin in any of the %d reports" % (args.clock, len(tables)))
        return 0

    names = [table[0] for table in tables]
    print("worst  runs " + " ".join("%12s" % name[-12:] for name in names) + "  source -> sink port")
    for key, slacks in sorted(rows.items(), key=lambda item: min(item[1].values())):
        cells = " ".join("%12s" % ("%.2f" % slacks[name] if name in slacks else ".") for name in names)
        print("%6.2f %4d %s  %s -> %s %s" % ((min(slacks.values()), len(slacks), cells) + key))
    return 0


if __name__ == "__main__":
    sys.exit(main())
