#!/usr/bin/env python3
"""Place and route a design with a planted hold violation and check that nextpnr reports it."""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = os.path.join(ROOT, "flow", "selftest")
OUT = os.path.join(ROOT, "build", "selftest", "hold")
STAMP = os.path.join(OUT, "passed")


def nextpnr_version():
    text = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True).stdout
    return text.strip()


def main():
    os.makedirs(OUT, exist_ok=True)
    if os.path.exists(STAMP):
        os.remove(STAMP)
    env = dict(os.environ, TMPDIR="/tmp")
    netlist = os.path.join(OUT, "hold_plant.json")
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top hold_plant -nowidelut; write_json %s"
                    % (os.path.join(SOURCE, "hold_plant.v"), netlist)], check=True, env=env)

    # global promotion is off so the divided clock is routed in the fabric and has skew
    log = os.path.join(OUT, "nextpnr.log")
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", netlist,
                             "--lpf", os.path.join(SOURCE, "hold_plant.lpf"), "--placer", "heap",
                             "--router", "router2", "--timing-allow-fail", "--no-promote-globals",
                             "--pre-place", os.path.join(SOURCE, "hold_plant_region.py"), "--log", log],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        sys.exit("hold self-test: nextpnr failed (exit %d), log %s" % (result.returncode, log))

    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import report
    with open(log) as handle:
        hold = report.hold_by_clock(report.routed_section(handle.read()))
    if not hold:
        sys.exit("hold self-test: nextpnr printed no hold section for the planted violation, log %s" % log)
    for clock, (count, slack) in sorted(hold.items()):
        print("hold self-test: %s, %d violations, worst %.2f ns" % (clock, count, slack))
    with open(STAMP, "w") as handle:
        handle.write(nextpnr_version() + "\n")


if __name__ == "__main__":
    main()
