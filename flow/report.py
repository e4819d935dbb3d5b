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
    # the last timing summary in the log is the routed one
    sections = log.split("Info: Routing..")
    routed = sections[-1] if len(sections) > 1 else ""
    if not routed:
        result["problems"].append("log has no routing section")
    hold = re.findall(r"(\d+) Hold/min time violations", routed)
    # nextpnr prints a hold section only when it finds a violation
    result["hold_violations"] = hold[-1] if hold else "none printed"
    result["crossings"] = re.findall(r"Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([\d.]+) ns", routed)
    errors = re.findall(r"ERROR: (.*)", log)
    result["errors"] = errors[-3:]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", action="append")
    parser.add_argument("--seed", type=int, action="append")
    parser.add_argument("--out", help="markdown file to write (default: stdout)")
    args = parser.parse_args()
    lines = []
    failed = False
    for variant in args.variant or ["highway", "surround"]:
        lines.append("### %s\n" % variant)
        lines.append("| Seed | Exit | LUT4 | FF | DP16KD | MULT18X18D | Hold violations | Clocks (achieved / constraint MHz) |")
        lines.append("|---|---|---|---|---|---|---|---|")
        for seed in args.seed or [1, 2, 3, 4]:
            run = parse_run(os.path.join(BUILD, "pnr", variant, "seed%d" % seed))
            if run["problems"] and "fmax" not in run:
                lines.append("| %d | missing | | | | | | %s |" % (seed, "; ".join(run["problems"])))
                failed = True
                continue
            use = run["use"]
            clocks = ", ".join("%s %.1f / %.1f%s" % (name.split(".")[-1], achieved, constraint,
                                                     "" if achieved >= constraint else " FAIL")
                               for name, (achieved, constraint) in sorted(run["fmax"].items()))
            lines.append("| %d | %d | %d | %d | %d | %d | %s | %s |" % (
                seed, run["exit"], use["TRELLIS_COMB"]["used"], use["TRELLIS_FF"]["used"],
                use["DP16KD"]["used"], use["MULT18X18D"]["used"], run["hold_violations"], clocks))
            if run["exit"] != 0 or run["problems"]:
                failed = True
        lines.append("")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
