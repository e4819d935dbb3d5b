#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench, against the release bar."""

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_cases  # noqa: E402

ROOT = run_cases.ROOT
BAR = 90.0
CASES = {
    0: ["sparse_highway", "bad_frames_highway", "reset_conv_highway"],
    1: ["sparse_surround", "reset_sys_surround", "silence_resume_surround"],
    2: ["sparse_highway_plus", "full_highway_plus_lost"],
}

# Verilator's own main aborts on $fatal before it writes the coverage file,
# and the testbench ends every failing case with $fatal. This main lets the
# run finish, writes the file and still exits non-zero.
MAIN = """\
#include "verilated.h"
#include "Vtb_top.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->fatalOnError(false);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), ""}};
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    context->coveragep()->write();
    return context->gotError() ? 1 : 0;
}
"""


def make_variable(name):
    command = ["make", "-s", "-f", "tb/sim.mk", "--eval", "show: ; @:$(info $(%s))" % name, "show"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


def build(variant, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    main = out_dir / "coverage_main.cpp"
    main.write_text(MAIN)
    flags = shlex.split(make_variable("VERILATOR_TB_FLAGS"))
    flags = [flag for flag in flags if flag != "--binary"] + ["--cc", "--exe", "--build", "--timing"]
    sources = shlex.split(make_variable("TB_FILES")) + shlex.split(make_variable("RTL_FILES"))
    binary = out_dir / "tb_top"
    command = (["verilator"] + flags + ["--coverage-line", "-GVARIANT=%d" % variant] +
               shlex.split(make_variable("RTL_INCLUDES")) +
               ["-Mdir", str(out_dir / "obj"), "-o", str(binary)] +
               [str(ROOT / path) for path in sources] + [str(main)])
    with open(out_dir / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        return None
    return binary


def merge(data_files, out_dir):
    merged = out_dir / "merged.dat"
    info = out_dir / "merged.info"
    for command in (["verilator_coverage", "--write", str(merged)] + [str(path) for path in data_files],
                    ["verilator_coverage", "--write-info", str(info), str(merged)]):
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("verilator_coverage failed: %s" % result.stderr.strip())
    return info


def read_info(info):
    """Per RTL file, a map of line number to hit count."""
    lines = {}
    current = None
    for text in info.read_text().splitlines():
        if text.startswith("SF:"):
            path = Path(text[3:])
            if not path.is_absolute():
                path = ROOT / path
            relative = os.path.relpath(path.resolve(), ROOT)
            current = lines.setdefault(relative, {}) if relative.startswith("rtl" + os.sep) else None
        elif text.startswith("DA:") and current is not None:
            number, count = text[3:].split(",")[:2]
            current[int(number)] = current.get(int(number), 0) + int(count)
        elif text == "end_of_record":
            current = None
    return lines


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: a fixed set per variant)")
    parser.add_argument("--variant", type=int, default=0, choices=sorted(CASES))
    parser.add_argument("--build", default="build/coverage")
    parser.add_argument("--bar", type=float, default=BAR, help="percent of RTL lines")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per case")
    parser.add_argument("--no-build", action="store_true", help="use the coverage binary as it is")
    parser.add_argument("--uncovered", action="store_true", help="list the lines never reached, per file")
    options = parser.parse_args()
    out_dir = Path(options.build)
    if not out_dir.is_absolute():
        out_dir = ROOT / out_dir
    out_dir = out_dir / ("variant%d" % options.variant)

    # instrumented build
    binary = out_dir / "tb_top"
    if not options.no_build:
        binary = build(options.variant, out_dir)
        if binary is None:
            print("FAIL coverage build, see %s" % (out_dir / "build.log"))
            return 1
    elif not binary.is_file():
        print("FAIL no coverage binary %s" % binary)
        return 1

    # cases
    names = options.cases or CASES[options.variant]
    cases = []
    for name in names:
        run_dir = out_dir / "cases" / name
        data = run_dir / "coverage.dat"
        if data.exists():
            data.unlink()
        cases.append(run_cases.Case(name, run_dir, binary,
                                    args=["+verilator+coverage+file+%s" % data]))
    data_files = []
    problems = 0
    print("%-28s %-6s %s" % ("Case", "Result", "Detail"))
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        for case, good, detail, elapsed in pool.map(lambda c: run_cases.run_case(c, options.timeout, {}), cases):
            data = case.run_dir / "coverage.dat"
            if data.is_file():
                data_files.append(data)
                verdict = "pass" if good else "fail"
            else:
                verdict = "no data"
                problems += 1
            print("%-28s %-6s %s (%.0f s)" % (case.name, verdict, detail, elapsed), flush=True)
    if problems or not data_files:
        print("FAIL %d case(s) left no coverage data" % problems)
        return 1

    # merge and tabulate
    per_file = read_info(merge(data_files, out_dir))
    sources = set(os.path.relpath(ROOT / path, ROOT) for path in shlex.split(make_variable("RTL_FILES")))
    missing = sorted(path for path in sources - set(per_file) if path.endswith(".v"))
    total_lines = total_hit = 0
    print()
    print("%-36s %7s %7s %7s" % ("File", "Lines", "Hit", "Percent"))
    for path in sorted(per_file):
        counts = per_file[path]
        hit = sum(1 for count in counts.values() if count > 0)
        total_lines += len(counts)
        total_hit += hit
        share = 100.0 * hit / len(counts) if counts else 100.0
        print("%-36s %7d %7d %7.1f" % (path, len(counts), hit, share))
    for path in missing:
        print("%-36s %7s %7s %7s" % (path, "-", "-", "-"))
    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    print("%-36s %7d %7d %7.1f" % ("total", total_lines, total_hit, total))

    if options.uncovered:
        print()
        for path in sorted(per_file):
            never = [number for number, count in per_file[path].items() if count == 0]
            if never:
                print("%s: %s" % (path, ranges(never)))

    if missing:
        print("note: no line points in %s (instances and continuous assignments only, or not elaborated)"
              % ", ".join(missing))
    if total < options.bar:
        print("FAIL line coverage %.1f%% is below the bar of %.0f%%" % (total, options.bar))
        return 1
    print("PASS line coverage %.1f%% meets the bar of %.0f%%" % (total, options.bar))
    return 0


if __name__ == "__main__":
    sys.exit(main())
