#!/usr/bin/env python3
"""One unit alone: synthesis and out-of-context place and route, with its clocks constrained."""
import argparse
import glob
import os
import re
import subprocess
import sys

# the release router of the full flow unless PNR_ROUTER names another
ROUTER = os.environ.get("PNR_ROUTER", "router1")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=MHZ",
                        help="clock input port and its target")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="build folder, default build/ooc/TOP")
    parser.add_argument("--files", nargs="*", help="RTL files, default every file under rtl/")
    args = parser.parse_args()

    if not args.clock:
        raise SystemExit("ooc: give at least one --clock")
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "ooc", args.top))
    os.makedirs(out, exist_ok=True)
    files = args.files or sorted(glob.glob(os.path.join(ROOT, "rtl/common/*.v")) +
                                 glob.glob(os.path.join(ROOT, "rtl/shell/*.v")) +
                                 glob.glob(os.path.join(ROOT, "rtl/core/*.v")))
    env = dict(os.environ, TMPDIR="/tmp")

    # synthesis
    script = ["read_verilog -DSYNTHESIS -I%s %s" % (os.path.join(ROOT, "rtl/top"), " ".join(files))]
    for param in args.param:
        name, value = param.split("=", 1)
        script.append("chparam -set %s %s %s" % (name, value, args.top))
    script += ["synth_ecp5 -top %s -nowidelut" % args.top, "stat",
               "write_json %s/netlist.json" % out]
    with open(os.path.join(out, "synth.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(out, "synth.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "synth.log"), "-s",
                                 os.path.join(out, "synth.ys")], stdout=log, stderr=subprocess.STDOUT,
                                env=env)
    if result.returncode != 0:
        raise SystemExit("ooc: yosys failed, see %s/synth.log" % out)

    # clocks
    targets = {}
    with open(os.path.join(out, "clocks.py"), "w") as handle:
        for clock in args.clock:
            port, mhz = clock.split("=", 1)
            targets[port] = float(mhz)
            handle.write("ctx.addClock(%r, %s)\n" % (port, float(mhz)))

    # place and route
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context",
               "--json", os.path.join(out, "netlist.json"), "--pre-pack", os.path.join(out, "clocks.py"),
               "--placer", "static", "--router", ROUTER, "--seed", str(args.seed), "--timing-allow-fail",
               "--report", os.path.join(out, "report.json")]
    log_path = os.path.join(out, "nextpnr.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    # nextpnr exits 1 on a missed clock, which is a figure, not a failure
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0 and not re.search(r"ERROR: Max frequency for clock", text):
        raise SystemExit("ooc: nextpnr failed (exit %d), see %s" % (result.returncode, log_path))

    # achieved figures, from the last timing summary (a miss is a warning under --timing-allow-fail)
    found = {}
    for match in re.finditer(r"(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                             text):
        found[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    utilization = re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):\s+(\d+)/", text)
    status = 0
    for port, target in targets.items():
        names = [name for name in found if name == port or name.endswith("$" + port) or
                 name.split("$")[0] == port]
        if not names:
            print("%s: no timing figure for clock %s (no register-to-register path, or a wrong port name)"
                  % (args.top, port))
            status = 1
            continue
        achieved = found[names[0]][0]
        verdict = "met" if achieved >= target else "MISSED"
        print("%s %s: %.1f MHz against %.1f, %s" % (args.top, port, achieved, target, verdict))
        if achieved < target:
            status = 1
    seen = {}
    for kind, count in utilization:
        seen[kind] = count
    print("%s: %s" % (args.top, ", ".join("%s %s" % item for item in seen.items())))
    return status


if __name__ == "__main__":
    sys.exit(main())
