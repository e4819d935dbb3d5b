#!/usr/bin/env python3
"""Full-length rate runs: back-to-back sweeps at the heads' own rate, latency and SDRAM load."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from lidarbev import case as model_case  # noqa: E402
from lidarbev import scenes  # noqa: E402
from lidarbev.device import MS, US  # noqa: E402

CASES = ROOT / "tests" / "cases" / "rates"
VARIANTS = {"highway": 0, "surround": 1, "highway+": 2}
LIMIT_MS = 80.0
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)
MONITOR = "tb/top/sdram_monitor.sv"

PORT_NAMES = ["staging", "builder 0", "builder 1", "encoder", "convolution", "clear"]
WINDOW_PORTS = {3: "encoder", 4: "convolution", 5: "clear"}
# activity of a window client merges across gaps shorter than this, in 100 us bins
WINDOW_GAP_BINS = 10


# scenes

def full_points(scene, head, cells):
    """A head's 80,000 points over the given cells, a few hundred cells at 40 points."""
    counts = scene.rng.integers(1, 19, len(cells))
    counts[scene.rng.choice(len(cells), 200, replace=False)] = 40
    points = scene.cell_points(head, cells, counts)
    points = points[scene.rng.permutation(len(points))][:80000]
    if len(points) < 80000:
        points = np.concatenate([points, scene.outside_points(head, 80000 - len(points))])
    return points


def row_cells(scene):
    """Cells for one sweep of both heads, every grid row occupied in each."""
    rows, cols = scene.variant.rows, scene.variant.cols
    per_row = scene.settings.get("cells_per_row", 16)
    cells = [(r, int(c)) for r in range(rows) for c in scene.rng.choice(cols, per_row, replace=False)]
    moved = list(cells)
    for i in scene.rng.choice(len(cells), len(cells) // 10, replace=False):
        moved[i] = (cells[i][0], int(scene.rng.integers(0, cols)))
    return cells, moved


def head_period(scene, head):
    """100 ms of the head's own clock, in board time."""
    return 100 * MS / (1 + scene.head_ppm[head] * 1e-6)


def rate_sweeps(scene):
    t0 = scenes.first_start(scene)
    offset = int(scene.settings.get("head1_offset_ms", 10) * MS)
    for k in range(scene.settings.get("sweeps", 3)):
        cells = row_cells(scene)
        for head in range(2):
            start = t0 + head * offset + k * head_period(scene, head)
            scene.head_sweep(head, int(start), full_points(scene, head, cells[head]), duration_ns=99 * MS,
                             packet_points=128)


def back_to_back(scene):
    t0 = scenes.first_start(scene)
    offset = int(scene.settings.get("head1_offset_ms", 50.8) * MS)
    cells = row_cells(scene)
    for head in range(2):
        scene.head_sweep(head, t0 + head * offset, full_points(scene, head, cells[head]), duration_ns=99 * MS,
                         packet_points=128)

    # head 1 joins the next sweep and falls silent after three packets
    cells = row_cells(scene)
    scene.head_sweep(0, int(t0 + head_period(scene, 0)), full_points(scene, 0, cells[0]), duration_ns=99 * MS,
                     packet_points=128)
    scene.head_sweep(1, int(t0 + offset + head_period(scene, 1)), full_points(scene, 1, cells[1]),
                     duration_ns=99 * MS, packet_points=128, stop_after=3)


scenes.SCENES["rate_sweeps"] = rate_sweeps
scenes.SCENES["back_to_back"] = back_to_back


# build and run

def build_binary(build, variant, jobs):
    flags = subprocess.run(["make", "-s", "-f", "tb/sim.mk", "--eval=flags: ; $(info $(VERILATOR_TB_FLAGS))", "flags"],
                           cwd=ROOT, capture_output=True, text=True).stdout.strip()
    files = subprocess.run(["make", "-s", "-f", "tb/sim.mk", "--eval=files: ; $(info $(TB_FILES))", "files"],
                           cwd=ROOT, capture_output=True, text=True).stdout.strip()
    if "--build-jobs" not in flags or "tb/top/tb_top.sv" not in files:
        return None, "cannot read VERILATOR_TB_FLAGS and TB_FILES from tb/sim.mk"
    flags = re.sub(r"--build-jobs \d+", "--build-jobs %d" % jobs, flags)
    log = build / "sim" / ("variant%d.log" % variant)
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["nice", "-n", "5", "make", "-f", "tb/sim.mk", "BUILD=%s" % build, "VARIANT=%d" % variant,
               "TB_FILES=%s %s" % (files, MONITOR), "VERILATOR_TB_FLAGS=%s" % flags, "tb-bin"]
    with open(log, "w") as out:
        code = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    binary = build / "sim" / ("variant%d" % variant) / "tb_top"
    if code != 0 or not binary.is_file():
        return None, "build of variant %d failed, see %s" % (variant, log)
    return binary, None


def generate(name, folder):
    settings = json.loads((CASES / (name + ".json")).read_text())
    folder.mkdir(parents=True, exist_ok=True)
    summary = model_case.write_case(settings, name + ".json", str(folder))
    (folder / "model.json").write_text(json.dumps(summary) + "\n")
    return settings, summary


def simulate(binary, folder, timeout):
    command = ["nice", "-n", "5", str(binary), "+stimulus=%s" % (folder / "stimulus.txt"),
               "+expected=%s" % (folder / "expected.txt"), "+latency=%s" % (folder / "latency.txt"),
               "+sdram_load=%s" % (folder / "sdram_load.txt"), "+progress"]
    started = time.time()
    with open(folder / "sim.log", "w") as out:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - started


# results

def read_latency(folder):
    rows = []
    for line in (folder / "latency.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ValueError("unreadable latency line: %s" % line)
        own = None if fields[4] == "-" else int(fields[4]) / 1e6
        rows.append((int(fields[0]), int(fields[1]), int(fields[2]) / 1e6, own))
    return rows


def read_load(folder):
    bins = []
    complete = False
    for line in (folder / "sdram_load.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "end":
            complete = True
            continue
        if len(fields) != 20:
            raise ValueError("unreadable SDRAM load line: %s" % line)
        values = [int(v) for v in fields[:19]]
        bins.append({"end_ns": values[0], "cycles": values[1], "busy": values[2:8], "words": values[8:14],
                     "idle": values[14], "act": values[15], "pre": values[16], "ref": values[17],
                     "column": values[18], "requests": int(fields[19], 16)})
    if not complete:
        raise ValueError("SDRAM load file has no end line")
    if not bins:
        raise ValueError("SDRAM load file has no bins")
    return bins


def active_bins(bins, port):
    active = [b["busy"][port] > 0 or (b["requests"] >> port) & 1 for b in bins]
    # merge short gaps
    last = None
    for i, flag in enumerate(active):
        if flag:
            if last is not None and 0 < i - last - 1 < WINDOW_GAP_BINS:
                for j in range(last + 1, i):
                    active[j] = True
            last = i
    return active


def intervals(flags):
    """First and last bin of every run of active bins."""
    runs = []
    start = None
    for i, flag in enumerate(flags + [False]):
        if flag and start is None:
            start = i
        elif not flag and start is not None:
            runs.append((start, i - 1))
            start = None
    return runs


def split(runs, bins, cuts_ms):
    """Runs cut at the given times, so that back-to-back convolutions get a row each."""
    pieces = []
    for first, last in runs:
        for cut in sorted(cuts_ms):
            index = next((i for i in range(first, last + 1) if bins[i]["end_ns"] / 1e6 > cut), None)
            if index is not None and first < index <= last:
                pieces.append((first, index - 1))
                first = index
        pieces.append((first, last))
    return pieces


def load_table(bins, trailers_ms):
    """One row per window: a run of activity of the encoder, the convolution or the clear."""
    flags = {port: active_bins(bins, port) for port in WINDOW_PORTS}
    rows = []
    for port, name in WINDOW_PORTS.items():
        runs = intervals(flags[port])
        if port == 4:
            runs = split(runs, bins, trailers_ms)
        for first, last in runs:
            chunk = bins[first:last + 1]
            cycles = sum(b["cycles"] for b in chunk)
            length_ms = cycles / 125_000
            own = sum(b["busy"][port] for b in chunk)
            words = sum(b["words"][port] for b in chunk)
            points = sum(sum(b["busy"][:3]) for b in chunk)
            total = cycles - sum(b["idle"] for b in chunk)
            others = [WINDOW_PORTS[p] for p in WINDOW_PORTS
                      if p != port and any(flags[p][first:last + 1])]
            rows.append((chunk[0]["end_ns"] / 1e6 - 0.1, name, length_ms, own, words, points, total, cycles, others))
    lines = ["%-12s %8s %7s %9s %9s %6s %9s %6s  %s" % (
        "window", "from ms", "ms", "own kc", "k words", "c/word", "points/ms", "busy", "sharing with")]
    for start, name, length_ms, own, words, points, total, cycles, others in sorted(rows):
        lines.append("%-12s %8.1f %7.1f %9.0f %9.0f %6.2f %9.0f %5.1f%%  %s" % (
            name, start, length_ms, own / 1000, words / 1000, own / words if words else 0.0,
            points / length_ms, 100 * total / cycles, ", ".join(others) or "points only"))
    return lines


def port_table(bins):
    cycles = sum(b["cycles"] for b in bins)
    lines = ["%-12s %10s %10s %8s" % ("port", "busy kc", "k words", "words/c")]
    for p in range(6):
        busy = sum(b["busy"][p] for b in bins)
        words = sum(b["words"][p] for b in bins)
        lines.append("%-12s %10.0f %10.0f %8.2f" % (PORT_NAMES[p], busy / 1000, words / 1000,
                                                    words / busy if busy else 0.0))
    idle = sum(b["idle"] for b in bins)
    refresh = sum(b["ref"] for b in bins)
    lines.append("%-12s %10.0f" % ("idle", idle / 1000))
    lines.append("run of %.1f ms, %d refreshes" % (cycles / 125_000, refresh))
    return lines


def judge(name, settings, summary, folder, code, elapsed, limit_ms):
    """Problems found in one run, and the lines of its report."""
    problems = []
    report = ["== %s (%s, %.0f s)" % (name, settings["variant"], elapsed)]
    if code is None:
        problems.append("timed out")
    text = (folder / "sim.log").read_text(errors="replace") if (folder / "sim.log").is_file() else ""
    found = SUMMARY.findall(text)
    if not found:
        problems.append("no summary line in sim.log")
    else:
        passed, failed = (int(v) for v in found[-1])
        report.append("%d passed, %d failed" % (passed, failed))
        if failed or code != 0:
            problems.append("%d failed checks, exit %s" % (failed, code))
    simulated = re.findall(r"simulated ([\d.]+) ms", text)
    if simulated and elapsed > 0:
        report.append("simulated %s ms, %.3f ms per second" % (simulated[-1], float(simulated[-1]) / elapsed))

    try:
        rows = read_latency(folder)
    except (OSError, ValueError) as error:
        rows = []
        problems.append(str(error))
    if len(rows) != summary["sweeps"]:
        problems.append("%d trailers for %d sweeps of the model" % (len(rows), summary["sweeps"]))
    budget = settings.get("budget_ms")
    for sequence, status, trailer, own in rows:
        note = ""
        if status != 0:
            problems.append("sweep %d ended with status %d" % (sequence, status))
        if own is None:
            problems.append("sweep %d has no final point packet" % sequence)
            continue
        if own > limit_ms:
            problems.append("sweep %d left %.2f ms after its final point packet (limit %.1f)" %
                            (sequence, own, limit_ms))
            note = " over the limit"
        elif budget is not None and own > budget:
            note = " over the budget"
        report.append("sweep %d: trailer at %.3f ms, %.2f ms after its final point packet%s" %
                      (sequence, trailer, own, note))
    if budget is not None:
        report.append("budget %.1f ms, limit %.1f ms" % (budget, limit_ms))

    try:
        bins = read_load(folder)
        report += port_table(bins)
        report += load_table(bins, [trailer for _, _, trailer, _ in rows])
    except (OSError, ValueError) as error:
        problems.append(str(error))
    for problem in problems:
        report.append("FAIL %s" % problem)
    return problems, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases in tests/cases/rates (all by default)")
    parser.add_argument("--build", default="build/rates")
    parser.add_argument("--jobs", type=int, default=2, help="simulations side by side, and build jobs")
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds per run")
    parser.add_argument("--judge-only", action="store_true", help="judge the results already in the build folder")
    parser.add_argument("--limit-ms", type=float, default=LIMIT_MS, help="latency limit from the final point packet")
    options = parser.parse_args()
    build = Path(options.build)
    if not build.is_absolute():
        build = ROOT / build
    names = options.names or sorted(p.stem for p in CASES.glob("*.json"))
    if not names:
        print("FAIL no cases in %s" % CASES)
        return 1

    prepared = {}
    failures = 0
    for name in names:
        folder = build / "cases" / name
        if options.judge_only:
            settings = json.loads((CASES / (name + ".json")).read_text())
            summary = json.loads((folder / "model.json").read_text())
        else:
            settings, summary = generate(name, folder)
            print("model %s: %d sweeps closing at %s ms, end %.1f ms" % (
                name, summary["sweeps"], summary["closes_ms"], summary["end_ms"]), flush=True)
        prepared[name] = (settings, summary, folder)

    binaries = {}
    if not options.judge_only:
        for variant in sorted({VARIANTS[s["variant"]] for s, _, _ in prepared.values()}):
            binaries[variant], problem = build_binary(build, variant, options.jobs)
            if problem:
                print("FAIL %s" % problem)
                failures += 1

    def run(name):
        settings, summary, folder = prepared[name]
        if options.judge_only:
            elapsed = float((folder / "elapsed").read_text()) if (folder / "elapsed").is_file() else 0.0
            code = 0 if (folder / "sim.log").is_file() else None
        else:
            binary = binaries.get(VARIANTS[settings["variant"]])
            if binary is None:
                return ["no simulator for %s" % name], ["== %s" % name]
            code, elapsed = simulate(binary, folder, options.timeout)
            (folder / "elapsed").write_text("%.1f\n" % elapsed)
        return judge(name, settings, summary, folder, code, elapsed, options.limit_ms)

    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(run, names))
    lines = []
    for name, (problems, report) in zip(names, results):
        lines += report + [""]
        print("%s %s" % ("FAIL" if problems else "PASS", name), flush=True)
        failures += len(problems)
    (build / "report.txt").write_text("\n".join(lines))
    print("\n".join(lines))
    print("%d runs, %d problems" % (len(names), failures))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
