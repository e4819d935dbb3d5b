#!/usr/bin/env python3
"""Run flow/ooc.py on every unit and collect one table of achieved clocks and utilization."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# unit targets are about a third above the clock they run on
SYS, RX, PILLAR, CONV = 166, 166, 93, 120
UNITS = [
    # the gigabit port's DDR cells pack only at the top level, so its MACs are timed alone
    ("mac_rx", {"clk": RX}, []),
    ("mac_tx", {"clk": SYS}, []),
    ("tx_mux", {"clk": SYS}, []),
    ("mdio_master", {"clk": SYS}, []),
    ("regbus", {"sys_clk": SYS, "pillar_clk": PILLAR, "conv_clk": CONV}, []),
    ("reset_ctrl", {"sys_clk": SYS, "pillar_clk": PILLAR, "conv_clk": CONV}, []),
    ("sdram_ctrl", {"sys_clk": SYS, "sdram_clk_phase": SYS, "p0_clk": SYS, "p1_clk": PILLAR, "p2_clk": PILLAR,
                    "p3_clk": PILLAR, "p4_clk": CONV, "p5_clk": PILLAR}, ["IO_CELLS=0"]),
    ("staging", {"sys_clk": SYS, "pillar_clk": PILLAR}, []),
    ("regdec", {"clk": PILLAR}, []),
    ("pillar_params", {"clk": PILLAR}, []),
    ("assembler", {"clk": PILLAR}, []),
    ("builder", {"clk": PILLAR}, ["VARIANT=0"]),
    ("encoder", {"clk": PILLAR}, ["VARIANT=0"]),
    ("grid_ctrl", {"clk": PILLAR}, ["VARIANT=0"]),
    ("conv", {"conv_clk": CONV, "pillar_clk": PILLAR}, ["VARIANT=0"]),
    ("packetizer", {"sys_clk": SYS, "conv_clk": CONV}, []),
]
LINE = re.compile(r"^(\S+) (\S+): ([0-9.]+) MHz against ([0-9.]+), (met|MISSED)$")


def run(unit):
    top, clocks, params = unit
    command = [sys.executable, os.path.join(ROOT, "flow", "ooc.py"), top]
    command += ["--clock=%s=%s" % item for item in clocks.items()]
    command += ["--param=%s" % param for param in params]
    result = subprocess.run(["nice", "-n", "5"] + command, cwd=ROOT, capture_output=True, text=True)
    return top, result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--unit", action="append", help="only these units")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ooc", "summary.md"))
    args = parser.parse_args()
    units = [unit for unit in UNITS if not args.unit or unit[0] in args.unit]

    rows, failed = [], False
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for top, code, output in pool.map(run, units):
            figures = [LINE.match(line) for line in output.splitlines()]
            figures = [match for match in figures if match]
            usage = re.search(r"^%s: (.*TRELLIS_COMB.*)$" % re.escape(top), output, re.M)
            if code != 0 and not figures:
                rows.append("| %s | run failed: %s | |" % (top, output.strip().splitlines()[-1] if output.strip() else code))
                failed = True
                continue
            clocks = ", ".join("%s %s / %s%s" % (m.group(2), m.group(3), m.group(4), "" if m.group(5) == "met" else " MISSED")
                               for m in figures)
            rows.append("| %s | %s | %s |" % (top, clocks, usage.group(1) if usage else "no utilization line"))
            if code != 0 or not usage:
                failed = True

    text = ("| Unit | Achieved / target MHz | Utilization |\n|---|---|---|\n" + "\n".join(rows) + "\n")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
