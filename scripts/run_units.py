#!/usr/bin/env python3
"""Run every unit testbench (tb/unit/*/run.sh) and total their results."""
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT = re.compile(r"^(\d+) passed, (\d+) failed", re.M)


def run(script, timeout):
    unit = os.path.basename(os.path.dirname(script))
    start = time.time()
    try:
        result = subprocess.run(["sh", script], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return unit, None, None, "time-out after %d s" % timeout, time.time() - start
    output = result.stdout + result.stderr
    found = RESULT.findall(output)
    if not found:
        return unit, None, None, "no result line (exit %d): %s" % (result.returncode, output[-300:]), time.time() - start
    passed, failed = (int(value) for value in found[-1])
    note = "" if result.returncode == 0 else "exit %d" % result.returncode
    return unit, passed, failed, note, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("units", nargs="*")
    args = parser.parse_args()
    scripts = sorted(glob.glob(os.path.join(ROOT, "tb", "unit", "*", "run.sh")))
    if args.units:
        scripts = [s for s in scripts if os.path.basename(os.path.dirname(s)) in args.units]
    if not scripts:
        print("0 passed, 1 failed")
        sys.exit("no unit testbenches found")
    total_passed = total_failed = 0
    broken = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for unit, passed, failed, note, seconds in pool.map(lambda s: run(s, args.timeout), scripts):
            if passed is None:
                broken.append(unit)
                print("%-12s could not run: %s" % (unit, note))
                continue
            print("%-12s %5d passed, %3d failed  %6.1f s %s" % (unit, passed, failed, seconds, note))
            total_passed += passed
            total_failed += failed
            if failed or note:
                broken.append(unit)
    print("units: %d passed, %d failed" % (total_passed, total_failed + (len(broken) if total_failed == 0 else 0)))
    if broken:
        print("failing units: %s" % ", ".join(broken))
        sys.exit(1)


if __name__ == "__main__":
    main()
