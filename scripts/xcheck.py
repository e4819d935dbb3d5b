#!/usr/bin/env python3
"""Four-state run of the top level under Icarus: no unknown level on an output pin after reset."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_cases  # noqa: E402

ROOT = run_cases.ROOT
MONITOR = ROOT / "tb" / "netlist" / "unknown_monitor.sv"
SOURCE_CASE = {0: "sparse_highway", 1: "sparse_surround", 2: "sparse_highway_plus"}

# A register that is read but never written, feeding WE_n through the
# command register. Its pin must go unknown once the controller runs.
PLANT_FILE = "shell/sdram_ctrl.v"
PLANT_FROM = "wire [56:0] pin_d = {cke, cmd,"
PLANT_TO = "reg planted_unknown;\n    wire [56:0] pin_d = {cke, cmd ^ {3'b000, planted_unknown},"


def make_variable(name):
    command = ["make", "-s", "-f", "tb/sim.mk", "--eval", "show: ; @:$(info $(%s))" % name, "show"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


def rtl_files(rtl):
    files = []
    for folder in ("common", "shell", "core", "top"):
        files += sorted((rtl / folder).glob("*.v"))
    return files


def planted_copy(rtl, out_dir):
    copy = out_dir / "planted_rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    target = copy / PLANT_FILE
    text = target.read_text()
    if text.count(PLANT_FROM) != 1:
        raise SystemExit("FAIL cannot plant the unknown level: '%s' not found once in %s" % (PLANT_FROM, PLANT_FILE))
    target.write_text(text.replace(PLANT_FROM, PLANT_TO))
    return copy


def compile_design(variant, rtl, out_dir):
    image = out_dir / "tb_top.vvp"
    includes = ["-I%s" % (rtl / folder) for folder in ("top", "shell", "core", "common")]
    sources = [str(ROOT / path) for path in shlex.split(make_variable("TB_FILES"))]
    command = (["iverilog", "-g2012", "-s", "tb_top", "-s", "unknown_monitor", "-Ptb_top.VARIANT=%d" % variant] +
               includes + ["-o", str(image)] + sources + [str(MONITOR)] + [str(path) for path in rtl_files(rtl)])
    with open(out_dir / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.is_file():
        return None
    return image


def short_stimulus(source, target, head_start_ns, head_frames, spacing_ns, tail_ns):
    """Reset and register traffic of a model case, then its first head frames moved up."""
    kept = []
    heads = []
    for line in source.read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields or fields[0] == "end":
            continue
        if fields[0] == "frame":
            when, port = int(fields[1]), int(fields[2])
            if port == 2 and when < head_start_ns:
                kept.append((when, line))
            elif port in (0, 1) and len(heads) < head_frames:
                heads.append(fields)
        elif fields[0] == "reset":
            if int(fields[1]) < head_start_ns:
                kept.append((int(fields[1]), line))
        else:
            kept.append((-1, line))
    if len(heads) < head_frames:
        raise SystemExit("FAIL source case has only %d head frames" % len(heads))
    for n, fields in enumerate(heads):
        when = head_start_ns + n * spacing_ns
        kept.append((when, "frame %d %s %s" % (when, fields[2], fields[3])))
    last_frame = head_start_ns + (head_frames - 1) * spacing_ns
    end = last_frame + tail_ns
    kept.sort(key=lambda item: item[0])
    target.write_text("\n".join(line for _, line in kept) + "\nend %d\n" % end)
    reset_ends = [int(line.split()[1]) + int(line.split()[2]) for _, line in kept if line.startswith("reset ")]
    return last_frame, max(reset_ends) if reset_ends else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", type=int, default=0, choices=sorted(SOURCE_CASE))
    parser.add_argument("--build", default="build/xcheck")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    parser.add_argument("--plant", action="store_true", help="run a copy with an undriven register on WE_n")
    parser.add_argument("--settle-us", type=float, default=20.0, help="time after the reset pin rises")
    parser.add_argument("--head-start-us", type=int, default=600)
    parser.add_argument("--head-frames", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    out_dir = Path(options.build)
    if not out_dir.is_absolute():
        out_dir = ROOT / out_dir
    out_dir = out_dir / ("variant%d" % options.variant) / ("planted" if options.plant else "design")
    out_dir.mkdir(parents=True, exist_ok=True)
    rtl = Path(options.rtl)
    if not rtl.is_absolute():
        rtl = ROOT / rtl
    started = time.time()

    # design
    if options.plant:
        rtl = planted_copy(rtl, out_dir)
    image = compile_design(options.variant, rtl, out_dir)
    if image is None:
        print("FAIL Icarus cannot compile the design, see %s" % (out_dir / "build.log"))
        for line in (out_dir / "build.log").read_text().splitlines()[:12]:
            print("  " + line)
        return 1
    compiled = time.time()

    # stimulus from a model case
    source = run_cases.Case(SOURCE_CASE[options.variant], out_dir / "source")
    source.run_dir.mkdir(parents=True, exist_ok=True)
    problem = run_cases.run_model(source, options.timeout)
    if problem:
        print("FAIL %s" % problem)
        return 1
    stimulus = out_dir / "stimulus.txt"
    expected = out_dir / "expected.txt"
    last_frame, reset_end = short_stimulus(source.stimulus, stimulus, options.head_start_us * 1000,
                                    options.head_frames, 20000, 120000)
    # only the pins are judged here, so nothing is expected from the port
    expected.write_text("# four-state run, pins only\n")
    start_ns = reset_end + int(options.settle_us * 1000)

    # simulation
    log = out_dir / "sim.log"
    command = ["vvp", "-n", str(image), "+stimulus=%s" % stimulus, "+expected=%s" % expected,
               "+latency=%s" % (out_dir / "latency.txt"), "+xcheck_start_ns=%d" % start_ns]
    with open(log, "w") as out:
        try:
            subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            print("FAIL simulation timed out after %d s, see %s" % (options.timeout, log))
            return 1
    finished = time.time()
    text = log.read_text(errors="replace")

    # verdict
    problems = []
    summary = re.search(r"^xcheck: (no unknown level.*|\d+ changes to an unknown level.*|FAIL the run ended.*)$",
                        text, re.MULTILINE)
    if not summary:
        problems.append("the monitor printed no summary")
    elif not summary.group(1).startswith("no unknown"):
        problems.append(summary.group(1))
    simulated = re.search(r"^simulated ([\d.]+) ms$", text, re.MULTILINE)
    if not simulated or float(simulated.group(1)) * 1.0e6 < last_frame:
        problems.append("the run stopped before the last head frame")
    model_unknowns = [line for line in text.splitlines() if "unknown" in line and not line.startswith("xcheck:")]
    if model_unknowns:
        problems.append("%d unknown-level reports from the PHY and SDRAM models" % len(model_unknowns))
    bench = run_cases.SUMMARY.findall(text)

    for line in text.splitlines():
        if line.startswith("xcheck: FAIL"):
            print("  " + line[len("xcheck: "):])
    for line in model_unknowns[:10]:
        print("  " + line)
    print("stimulus: reset ends at %.1f us, last head frame at %.1f us, pins checked from %.1f us to %s ms"
          % (reset_end / 1000.0, last_frame / 1000.0, start_ns / 1000.0,
             simulated.group(1) if simulated else "?"))
    # worded apart from a test summary, because payloads are not judged here
    print("payload comparison, not judged here: %s" %
          ("%s equal, %s different or missing" % bench[-1] if bench else "no summary line"))
    print("time: compile %.0f s, simulation %.0f s" % (compiled - started, finished - compiled))
    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        print("FAIL four-state run%s, see %s" % (" of the planted copy" if options.plant else "", log))
        return 1
    print("PASS no unknown level on any output pin after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
