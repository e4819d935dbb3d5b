#!/usr/bin/env python3
"""Run top-level testbench cases: reference model, then simulation.

    scripts/run_cases.py [--ci]          every CI case in tests/cases
    scripts/run_cases.py --all           every case, full-length ones too
    scripts/run_cases.py NAME ...        the named cases
    scripts/run_cases.py --selftest      the testbench's own checks on the stand-in top level

Prints one line per case and a final "N passed, M failed" line, and exits
non-zero if any case failed or could not run.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VARIANTS = {"highway": 0, "surround": 1, "highway+": 2}
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


class Case:
    def __init__(self, name, run_dir, binary=None, expect_failure=False, must_show=None,
                 stimulus=None, expected=None, model=True, case_files=True, args=(), launcher=()):
        self.name = name
        self.run_dir = run_dir
        self.binary = binary
        self.expect_failure = expect_failure
        self.must_show = must_show
        self.stimulus = stimulus or run_dir / "stimulus.txt"
        self.expected = expected or run_dir / "expected.txt"
        self.model = model
        self.case_files = case_files
        self.args = list(args)
        self.launcher = list(launcher)


def make(build, target, log, *variables):
    command = ["make", "-f", "tb/sim.mk", "BUILD=%s" % build, target] + list(variables)
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode == 0


def variant_of(stimulus):
    for line in stimulus.read_text().splitlines():
        fields = line.split("#")[0].split()
        if len(fields) == 2 and fields[0] == "variant":
            return VARIANTS.get(fields[1])
    return None


def run_model(case, timeout):
    source = ROOT / "tests" / "cases" / (case.name + ".json")
    if not source.is_file():
        return "no case file %s" % source
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    with open(case.run_dir / "model.log", "w") as out:
        try:
            result = subprocess.run([sys.executable, "-m", "lidarbev.case", str(source), str(case.run_dir)],
                                    cwd=ROOT, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return "reference model timed out"
    if result.returncode != 0:
        return "reference model failed, see %s" % (case.run_dir / "model.log")
    return None


def run_case(case, timeout, binaries):
    started = time.time()
    case.run_dir.mkdir(parents=True, exist_ok=True)
    if case.model:
        problem = run_model(case, timeout)
        if problem:
            return case, False, problem, 0.0

    for path in (case.stimulus, case.expected) if case.case_files else ():
        if not path.is_file():
            return case, False, "missing %s" % path, 0.0
    binary = case.binary
    if binary is None:
        variant = variant_of(case.stimulus)
        if variant is None:
            return case, False, "stimulus names no known variant", 0.0
        if variant in binaries and binaries[variant] is None:
            return case, False, "simulator build for variant %d failed" % variant, 0.0
        binary = binaries.get(variant)
    if binary is None or not Path(binary).is_file():
        return case, False, "missing simulator binary %s" % binary, 0.0

    command = case.launcher + [str(binary)] + case.args
    if case.case_files:
        command += ["+stimulus=%s" % case.stimulus, "+expected=%s" % case.expected,
                    "+latency=%s" % (case.run_dir / "latency.txt")]
    log = case.run_dir / "sim.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.time() - started
    text = log.read_text(errors="replace")
    summaries = SUMMARY.findall(text)
    speed = re.search(r"speed ([\d.]+ \S+)", text)
    detail = "%s passed, %s failed" % summaries[-1] if summaries else "no summary line"
    if speed:
        detail += ", %s" % speed.group(1)
    if code is None:
        return case, False, "timed out after %d s" % timeout, elapsed

    failed_run = code != 0 or not summaries or summaries[-1][1] != "0"
    if case.expect_failure:
        shown = case.must_show is None or case.must_show in text
        if failed_run and code != 0 and shown:
            return case, True, "failed as it must (%s)" % detail, elapsed
        return case, False, "was expected to fail (%s), see %s" % (detail, log), elapsed
    if failed_run:
        return case, False, "%s, exit %d, see %s" % (detail, code, log), elapsed
    return case, True, detail, elapsed


def planted_copy(source_dir, target_dir, fault):
    """Copy a case with one planted fault in its files."""
    target_dir.mkdir(parents=True, exist_ok=True)
    stimulus = (source_dir / "stimulus.txt").read_text()
    lines = (source_dir / "expected.txt").read_text().splitlines()
    if fault == "byte":
        n = next(n for n, line in enumerate(lines) if line.startswith("out "))
        digit = lines[n][4]
        lines[n] = "out " + ("1" if digit == "0" else "0") + lines[n][5:]
    elif fault == "missing":
        lines.append("out 00")
    elif fault == "variant":
        stimulus = re.sub(r"^variant \S+", "variant surround", stimulus, flags=re.MULTILINE)
    elif fault == "resync":
        lines = [line for line in lines if not line.startswith("maybe ")]
    elif fault == "held":
        # the stand-in has no domain resets to watch, so a held frame is never sent
        frame = re.search(r"^frame (\d+) 2 (\S+)$", stimulus, flags=re.MULTILINE)
        stimulus = stimulus.replace("\nend ", "\nframe_at_release %s sys 2 %s\nend " % frame.groups(), 1)
    (target_dir / "stimulus.txt").write_text(stimulus)
    (target_dir / "expected.txt").write_text("\n".join(lines) + "\n")


# checks of the checker: each must fail, showing the message given
PLANTED_FILES = [
    ("byte", "FAIL out payload 0 differs at byte 0"),
    ("missing", "missing: 1 out"),
    ("variant", "stimulus is for variant surround"),
    ("held", "frames held for a reset release never sent"),
    ("resync", "while resynchronizing is no part of a cut sweep"),
]
PLANTED_DESIGN = [
    ("fault_fcs", "bad FCS"),
    ("fault_checksum", "IPv4 header checksum wrong"),
]
PLANTED_SDRAM = [
    ("trcd", "tRCD, READ or WRITE too soon after ACTIVE"),
    ("trp", "tRP, ACTIVE too soon after PRECHARGE"),
    ("tras", "tRAS, PRECHARGE too soon after ACTIVE"),
    ("twr", "tWR, PRECHARGE too soon after write data"),
    ("trfc", "tRFC, command during refresh"),
    ("state", "READ or WRITE to a bank that is not open"),
    ("contention", "bus contention, WRITE while read data is on DQ"),
    ("bus", "bus contention on DQ during read data"),
    ("setup", "tIS, command or address changed before the clock edge"),
    ("init", "init, command before the 200 us power-up wait"),
    ("refresh", "refresh interval, 8192 refreshes not issued within 64 ms"),
]


def selftest_cases(build):
    sim = build / "sim"
    source = ROOT / "tests" / "cases" / "selftest_loopback"
    directed = sim / "directed" / "sdram_directed"
    pll = sim / "directed" / "pll_directed"
    stand_in = sim / "selftest" / "tb_top"
    four_state = sim / "icarus" / "selftest" / "tb_top.vvp"
    cases = [
        Case("selftest_loopback", build / "cases" / "selftest_loopback", stand_in,
             stimulus=source / "stimulus.txt", expected=source / "expected.txt", model=False),
        Case("selftest_loopback_icarus", build / "cases" / "selftest_loopback_icarus", four_state,
             stimulus=source / "stimulus.txt", expected=source / "expected.txt", model=False,
             launcher=["vvp", "-n"]),
        Case("selftest_sdram_directed", build / "cases" / "selftest_sdram_directed", directed,
             model=False, case_files=False),
        Case("selftest_pll_directed", build / "cases" / "selftest_pll_directed", pll,
             model=False, case_files=False),
        Case("selftest_pll_wrong_ppm", build / "cases" / "selftest_pll_wrong_ppm", pll, expect_failure=True,
             must_show="FAIL CLKOP offset in ppm", model=False, case_files=False, args=["+expect_ppm=0"]),
    ]
    for fault, message in PLANTED_FILES:
        folder = build / "cases" / ("selftest_planted_" + fault)
        planted_copy(source, folder, fault)
        cases.append(Case("selftest_planted_" + fault, folder, stand_in, expect_failure=True,
                          must_show=message, model=False))
    for fault, message in PLANTED_DESIGN:
        cases.append(Case("selftest_planted_" + fault, build / "cases" / ("selftest_planted_" + fault), stand_in,
                          stimulus=source / "stimulus.txt", expected=source / "expected.txt",
                          expect_failure=True, must_show=message, model=False, args=["+" + fault]))
    cases.append(Case("selftest_planted_fault_unknown", build / "cases" / "selftest_planted_fault_unknown",
                      four_state, stimulus=source / "stimulus.txt", expected=source / "expected.txt",
                      expect_failure=True, must_show="unknown level on CKE or CS_n", model=False,
                      args=["+fault_unknown"], launcher=["vvp", "-n"]))
    for check, message in PLANTED_SDRAM:
        cases.append(Case("selftest_sdram_" + check, build / "cases" / ("selftest_sdram_" + check), directed,
                          expect_failure=True, must_show=message, model=False, case_files=False,
                          args=["+violate=" + check]))
    return cases


def ci_cases(names, build, everything):
    folder = ROOT / "tests" / "cases"
    if not names:
        for path in sorted(folder.glob("*.json")):
            try:
                settings = json.loads(path.read_text())
            except ValueError:
                settings = {}
            if not everything and isinstance(settings, dict) and settings.get("ci", True) is False:
                continue
            names.append(path.stem)
    return [Case(name, build / "cases" / name) for name in names]


def longest_first(cases):
    """Order cases by the time recorded in their files, unknown ones first."""
    def recorded(case):
        try:
            seconds = json.loads((ROOT / "tests" / "cases" / (case.name + ".json")).read_text()).get("ci_seconds")
        except (OSError, ValueError, AttributeError):
            seconds = None
        return float("inf") if seconds is None else float(seconds)

    return sorted(cases, key=recorded, reverse=True)


def record_time(name, seconds, log):
    # The simulator's CPU time depends less on the other jobs of a shared machine than the wall time does.
    cpu = re.findall(r"cpu ([\d.]+) s on", log.read_text(errors="replace")) if log.is_file() else []
    if cpu:
        seconds = float(cpu[-1])
    path = ROOT / "tests" / "cases" / (name + ".json")
    settings = json.loads(path.read_text())
    settings["ci_seconds"] = int(round(seconds))
    path.write_text(json.dumps(settings) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="case names (tests/cases/<name>.json)")
    parser.add_argument("--ci", action="store_true", help="every CI case (the default without names)")
    parser.add_argument("--all", action="store_true", help="every case, the full-length ones too")
    parser.add_argument("--selftest", action="store_true", help="run the testbench's own checks")
    parser.add_argument("--build", default="build", help="build directory")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per case")
    parser.add_argument("--no-make", action="store_true", help="use the simulator binaries as they are")
    parser.add_argument("--record", action="store_true",
                        help="write each passing case's simulator time into its file, for the order of later runs")
    options = parser.parse_args()
    build = Path(options.build)
    if not build.is_absolute():
        build = ROOT / build

    binaries = {}
    problems = []
    if options.selftest:
        cases = selftest_cases(build)
        targets = ["tb-selftest-bin", "tb-icarus-selftest"]
    else:
        # Side by side, the longest case started last would set the end of the run.
        cases = longest_first(ci_cases(list(options.names), build, options.all))
        if not cases:
            problems.append("no cases found in tests/cases")
        targets = []
        for variant in VARIANTS.values():
            binaries[variant] = build / "sim" / ("variant%d" % variant) / "tb_top"

    # a failed build must not leave an old binary in use
    if not options.no_make:
        (build / "sim").mkdir(parents=True, exist_ok=True)
        for target in targets:
            log = build / "sim" / ("%s.log" % target)
            if not make(build, target, log):
                problems.append("build of %s failed, see %s" % (target, log))
                cases = []
        builds = {}
        with ThreadPoolExecutor(max_workers=len(binaries) or 1) as pool:
            for variant in binaries:
                log = build / "sim" / ("variant%d.log" % variant)
                builds[variant] = pool.submit(make, build, "tb-bin", log, "VARIANT=%d" % variant)
        for variant, job in builds.items():
            if not job.result():
                print("build of variant %d failed, see %s" % (variant, build / "sim" / ("variant%d.log" % variant)))
                binaries[variant] = None

    # cases that fail for a reason written in the known-issues list still run
    misses = {}
    listing = ROOT / "tests" / "cases" / "known_misses.txt"
    if listing.is_file():
        for line in listing.read_text().splitlines():
            fields = line.split("#")[0].split(None, 1)
            if fields:
                misses[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

    passed = 0
    failed = len(problems)
    listed = 0
    for problem in problems:
        print("FAIL", problem)
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        jobs = [pool.submit(run_case, case, options.timeout, binaries) for case in cases]
        for job in jobs:
            case, good, detail, elapsed = job.result()
            if case.name in misses and not good:
                print("MISS %s (listed: %s): %s (%.1f s)" % (case.name, misses[case.name], detail, elapsed),
                      flush=True)
                listed += 1
                continue
            if case.name in misses:
                print("FAIL %s: passes but is still listed as a known miss (%.1f s)" % (case.name, elapsed),
                      flush=True)
                failed += 1
                continue
            print("%s %s: %s (%.1f s)" % ("PASS" if good else "FAIL", case.name, detail, elapsed), flush=True)
            if good:
                passed += 1
                if options.record and not options.selftest:
                    record_time(case.name, elapsed, case.run_dir / "sim.log")
            else:
                failed += 1

    if listed:
        print("%d listed misses (tests/cases/known_misses.txt)" % listed)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
