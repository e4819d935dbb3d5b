#!/usr/bin/env python3
"""Model-check the protocol models with Rumur, then check that each planted fault is found."""
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "protocol")
LIMIT = 300
# model, the constant that plants its fault, and the message the fault must raise
MODELS = [
    ("sdram_ports", "EPOCH_FILTER: true;", "EPOCH_FILTER: false;", "old epoch"),
    ("builder_pipeline", "BYPASS: true;", "BYPASS: false;", "wrong slot|two pillars|wrong ID"),
]


def check(name, source):
    c_file = os.path.join(OUT, name + ".c")
    binary = os.path.join(OUT, name)
    subprocess.run(["rumur", "--deadlock-detection", "stuck", "--output", c_file, source], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", binary, c_file, "-lpthread"], check=True)
    start = time.time()
    try:
        result = subprocess.run([binary], capture_output=True, text=True, timeout=LIMIT)
    except subprocess.TimeoutExpired:
        return "time-out", time.time() - start, ""
    output = result.stdout + result.stderr
    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    if "No error found" in output and result.returncode == 0:
        return "pass", time.time() - start, states.group(0) if states else ""
    trace = output.split("error trace for the error:", 1)
    detail = trace[1].strip().splitlines()[0].strip() if len(trace) > 1 else output[-400:]
    return "error", time.time() - start, detail


def main():
    os.makedirs(OUT, exist_ok=True)
    failed = 0
    for name, good, bad, expected in MODELS:
        source = os.path.join(ROOT, "protocol", name + ".m")
        status, seconds, detail = check(name, source)
        print("%-18s %-8s %6.1f s  %s" % (name, status, seconds, detail))
        if status != "pass":
            failed += 1
        with open(source) as handle:
            text = handle.read()
        if good not in text:
            print("%-18s cannot plant fault: '%s' not found" % (name, good))
            failed += 1
            continue
        planted = os.path.join(OUT, name + "_planted.m")
        with open(planted, "w") as handle:
            handle.write(text.replace(good, bad))
        status, seconds, detail = check(name + "_planted", planted)
        caught = status == "error" and re.search(expected, detail)
        print("%-18s %-8s %6.1f s  planted fault %s: %s" % (name, "caught" if caught else "MISSED",
                                                         seconds, bad, detail))
        if not caught:
            failed += 1
    print("%d passed, %d failed" % (2 * len(MODELS) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
