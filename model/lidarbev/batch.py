"""Generate many cases at once: python3 -m lidarbev.batch CASEDIR OUTDIR [--ci]"""
import glob
import json
import os
import sys
import time

from .case import write_case


def main(argv):
    ci_only = "--ci" in argv
    argv = [a for a in argv if a != "--ci"]
    if len(argv) != 2:
        sys.exit("usage: python3 -m lidarbev.batch CASEDIR OUTDIR [--ci]")
    failed = 0
    paths = sorted(glob.glob(os.path.join(argv[0], "*.json")))
    done = 0
    for path in paths:
        with open(path) as f:
            case = json.load(f)
        if "scene" not in case or (ci_only and not case.get("ci")):
            continue
        name = os.path.basename(path)[:-5]
        began = time.time()
        try:
            summary = write_case(case, os.path.basename(path), os.path.join(argv[1], name))
            print(f"{name}: end {summary['end_ms']} ms, {summary['sweeps']} sweeps, "
                  f"{time.time() - began:.1f} s")
            done += 1
        except Exception as error:
            failed += 1
            print(f"{name}: {type(error).__name__}: {error}")
    print(f"{done} generated, {failed} failed")
    sys.exit(1 if failed or not done else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
