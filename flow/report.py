#!/usr/bin/env python3
"""Summarize place-and-route runs: utilization, Fmax per clock, hold, crossings."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
RESOURCES = [("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "FF"), ("DP16KD", "DP16KD"),
             ("MULT18X18D", "MULT18X18D"), ("TRELLIS_IO", "I/O"), ("EHXPLLL", "PLL")]


def routed_section(log):
    # the last timing summary in the log is the routed one
    sections = log.split("Info: Routing complete.")
    return sections[-1] if len(sections) > 1 else ""


def hold_by_clock(routed):
    """Violation count and worst hold slack (ns) per clock, from nextpnr's hold section."""
    hold = {}
    for block in re.split(r"\n(?=(?:Warning|ERROR): Hold/min time violation for )", routed)[1:]:
        header = re.match(r"(?:Warning|ERROR): Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')",
                          block)
        slack = re.search(r"Info:\s+hold\s+-?[\d.]+\s+(-?[\d.]+)", block)
        if header is None or slack is None:
            raise ValueError("unparsed hold report: %s" % block.splitlines()[0])
        clock = re.sub(r"^(posedge|negedge) ", "", header.group(1)) if header.group(1) else \
            "%s -> %s" % (header.group(2), header.group(3))
        count, worst = hold.get(clock, (0, 0.0))
        hold[clock] = (count + 1, min(worst, float(slack.group(1))))
    total = re.search(r"(\d+) Hold/min time violations", routed)
    if total and not hold:
        raise ValueError("hold violations counted but none parsed")
    return hold


def hold_selftest_passed():
    stamp = os.path.join(BUILD, "selftest", "hold", "passed")
    if not os.path.exists(stamp):
        return False
    import subprocess
    version = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True).stdout.strip()
    return open(stamp).read().strip() == version


def parse_run(run_dir):
    result = {"dir": run_dir, "problems": []}
    exit_file = os.path.join(run_dir, "exit_code")
    report_file = os.path.join(run_dir, "report.json")
    log_file = os.path.join(run_dir, "nextpnr.log")
    if not os.path.exists(exit_file):
        result["problems"].append("no exit code (run missing or killed)")
        return result
    result["exit"] = int(open(exit_file).read().strip())
    if not os.path.exists(log_file):
        result["problems"].append("no nextpnr log")
        return result
    log = open(log_file).read()
    if os.path.exists(report_file):
        report = json.load(open(report_file))
        result["fmax"] = {name: (entry["achieved"], entry["constraint"])
                          for name, entry in report.get("fmax", {}).items()}
        result["use"] = {key: report["utilization"].get(key, {"used": 0, "available": 0})
                         for key, _ in RESOURCES}
    else:
        result["problems"].append("no report.json (run stopped before routing)")
    routed = routed_section(log)
    if not routed:
        result["problems"].append("log has no routed timing section")
    try:
        result["hold"] = hold_by_clock(routed)
    except ValueError as error:
        result["problems"].append(str(error))
        result["hold"] = {}
    result["crossings"] = re.findall(r"Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([\d.]+) ns", routed)
    errors = re.findall(r"ERROR: (.*)", log)
    result["errors"] = errors[-3:]
    return result


def short_clock(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").split(".")[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", action="append")
    parser.add_argument("--seed", type=int, action="append")
    parser.add_argument("--out", help="markdown file to write (default: stdout)")
    parser.add_argument("--runs", default=os.path.join(BUILD, "pnr"), help="folder holding VARIANT/seedN")
    args = parser.parse_args()
    hold_shown = hold_selftest_passed()
    lines = []
    failed = False
    unparsed = False
    if not hold_shown:
        lines.append("The hold self-test has not passed with this nextpnr, so a run without a hold section "
                     "is not counted as meeting hold.\n")
    for variant in args.variant or ["highway", "surround"]:
        lines.append("### %s\n" % variant)
        lines.append("| Seed | Exit | LUT4 | FF | DP16KD | MULT18X18D | Setup, achieved / constraint MHz | Hold |")
        lines.append("|---|---|---|---|---|---|---|---|")
        for seed in args.seed or [1, 2, 3, 4]:
            run = parse_run(os.path.join(args.runs, variant, "seed%d" % seed))
            if "fmax" not in run:
                lines.append("| %d | %s | | | | | | %s |" % (seed, run.get("exit", "missing"), "; ".join(run["problems"])))
                failed = True
                continue
            use = run["use"]
            setup = ", ".join("%s %.1f / %.1f%s" % (short_clock(name), achieved, constraint,
                                                    "" if achieved >= constraint else " FAIL")
                              for name, (achieved, constraint) in sorted(run["fmax"].items()))
            hold = []
            for name in sorted(run["fmax"]):
                if name in run["hold"]:
                    count, slack = run["hold"][name]
                    hold.append("%s %d violations, worst %.2f ns FAIL" % (short_clock(name), count, slack))
                elif hold_shown:
                    hold.append("%s met" % short_clock(name))
                else:
                    hold.append("%s not shown" % short_clock(name))
            for name in sorted(set(run["hold"]) - set(run["fmax"])):
                count, slack = run["hold"][name]
                hold.append("%s %d violations, worst %.2f ns FAIL" % (short_clock(name), count, slack))
            lines.append("| %d | %d | %d | %d | %d | %d | %s | %s |" % (
                seed, run["exit"], use["TRELLIS_COMB"]["used"], use["TRELLIS_FF"]["used"],
                use["DP16KD"]["used"], use["MULT18X18D"]["used"], setup, ", ".join(hold)))
            if (run["exit"] != 0 or run["problems"] or run["hold"] or not hold_shown or
                    any(achieved < constraint for achieved, constraint in run["fmax"].values())):
                failed = True
            if run["problems"]:
                unparsed = True
                lines.append("| | | | | | | %s | |" % "; ".join(run["problems"]))
        lines.append("")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    # 2: a run that could not be read, 1: a run that missed timing, judged per seed by the release rule
    sys.exit(2 if unparsed else 1 if failed else 0)


if __name__ == "__main__":
    main()
