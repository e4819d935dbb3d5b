#!/usr/bin/env python3
"""Top-level testbench on the synthesized netlist with the project's own cell models, judged against the model."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_smoke  # noqa: E402
import run_cases  # noqa: E402

ROOT = run_cases.ROOT
NETLIST = ROOT / "tb" / "netlist"
VARIANTS = {"highway": 0, "surround": 1, "highway_plus": 2}
CELL_MODELS = [NETLIST / "logic_cells.v", NETLIST / "dp16kd.v", NETLIST / "mult18x18d.v", NETLIST / "bidir_pad.v"]
FAILURE = re.compile(r"^\[[\d.]+ ns\] FAIL (.*)$", re.MULTILINE)
FRAMES = re.compile(r"^frames into ports 0 to 2: (\d+) (\d+) (\d+), out of ports 0 to 2: (\d+) (\d+) (\d+)$",
                    re.MULTILINE)
SIMULATED = re.compile(r"^simulated ([\d.]+) ms$", re.MULTILINE)
SPEED = re.compile(r"walltime ([\d.]+) s; speed ([\d.]+ \S+)")
INSTANCE = re.compile(r"^  (\\\S+|[A-Za-z_]\w*) +(?:#\(|(?:\\\S+|[A-Za-z_][\w$]*) +\()", re.MULTILINE)
TAPPED = ("sdram_dq_o", "sdram_dq_oe_n")
MODULE = re.compile(r"^module\s+(\\\S+|\w+)", re.MULTILINE)


def run(command, log, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0


def model_names(paths):
    names = set()
    for path in paths:
        names.update(name.lstrip("\\") for name in MODULE.findall(Path(path).read_text()))
    return names


def check_cells(name, label, models, out_dir, jobs):
    """Cell models against the RTL of the check design NAME_design.v, mapped by synth_ecp5."""
    out_dir.mkdir(parents=True, exist_ok=True)
    design = NETLIST / ("%s_design.v" % name)
    gates = out_dir / ("%s_gates.v" % name)
    script = ("read_verilog %s; synth_ecp5 -nowidelut -top %s_design; "
              "rename %s_design %s_design_gates; write_verilog -noattr %s" % (design, name, name, name, gates))
    if not run(["yosys", "-q", "-p", script], out_dir / "synth.log"):
        return "synthesis of the %s check failed, see %s" % (label, out_dir / "synth.log")
    binary = out_dir / ("%s_tb" % name)
    command = (["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--build-jobs", str(jobs),
                "--top-module", "%s_tb" % name, "-Mdir", str(out_dir / "obj"), "-o", str(binary),
                str(NETLIST / ("%s_tb.sv" % name)), str(design), str(gates)] + [str(path) for path in models])
    if not run(command, out_dir / "build.log"):
        return "build of the %s check failed, see %s" % (label, out_dir / "build.log")
    if not run([str(binary)], out_dir / "run.log", timeout=600):
        return "the %s models differ from the RTL, see %s" % (label, out_dir / "run.log")
    return None


def gate_verilog(netlist, out_dir):
    """Netlist as Verilog with one wire a bit, and the VARIANT parameter that tb_top sets."""
    gates = out_dir / "lidar_top_gates.v"
    # Multi-bit wires whose bits are driven by different cells make Verilator
    # see combinational loops through whole vectors and settle them by
    # iteration, so every wire is split into its bits first.
    script = "read_json %s; splitnets; opt_clean; write_verilog -noattr %s" % (netlist, gates)
    if not run(["yosys", "-q", "-p", script], out_dir / "write_verilog.log"):
        return None
    text = gates.read_text()
    header = re.search(r"^module lidar_top\(.*?\);\n", text, re.MULTILINE | re.DOTALL)
    if not header:
        return None
    end = text.index("\nendmodule", header.end())

    # the testbench taps the design's DQ drive as vectors
    taps = ""
    for name in TAPPED:
        bits = sorted(int(k) for k in re.findall(r"^  wire \\%s\[(\d+)\] ;$" % name, text[:end], re.MULTILINE))
        if not bits or bits != list(range(len(bits))):
            return None
        taps += "  wire [%d:0] %s = {%s};\n" % (len(bits) - 1, name,
                                              ", ".join("\\%s[%d] " % (name, k) for k in reversed(bits)))
    text = (text[:header.end()] + "  parameter VARIANT = 0;\n" + text[header.end():end + 1] + taps +
            text[end + 1:])
    text = re.sub(r'TRELLIS_IO #\(\s*\.DIR\("BIDIR"\)\s*\)', "netlist_bidir_pad", text)
    gates.write_text(text)
    return gates


def plant_lut(gates, pattern):
    """Invert the INIT of the first LUT4 whose Z drives a net matching pattern; returns the net."""
    text = gates.read_text()
    for match in re.finditer(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-fA-F]{4})\)\n  \) \S+ +\((.*?)\n  \);", text, re.DOTALL):
        output = re.search(r"\.Z\(([^)]*)\)", match.group(2))
        if output and re.search(pattern, output.group(1)):
            inverted = "%04x" % (~int(match.group(1), 16) & 0xFFFF)
            start, end = match.span(1)
            gates.write_text(text[:start] + inverted + text[end:])
            return output.group(1).strip(), match.group(1), inverted
    return None


def build_key(command, sources):
    """Digest of the build command and every source, so that an unchanged build is skipped."""
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def expected_items(expected):
    counts = {"out": 0, "reply": 0, "arp": 0, "resync": 0}
    payload_bytes = {"out": 0, "reply": 0, "arp": 0}
    for line in expected.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in counts:
            continue
        counts[fields[0]] += 1
        if fields[0] in payload_bytes:
            payload_bytes[fields[0]] += len(fields[-1]) // 2
    return counts, payload_bytes


def point_frames(stimulus):
    """Frames of point packets per head; ARP and other short frames are left out."""
    heads = [0, 0]
    for line in stimulus.read_text().splitlines():
        fields = line.split("#")[0].split()
        if len(fields) == 4 and fields[0] == "frame" and fields[2] in ("0", "1") and len(fields[3]) // 2 > 100:
            heads[int(fields[2])] += 1
    return heads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", default="highway", choices=sorted(VARIANTS))
    parser.add_argument("--case", help="case name (default sparse_<variant>)")
    parser.add_argument("--netlist", help="Yosys JSON netlist (default: flow/build.py synth output)")
    parser.add_argument("--build", default="build/netlist_sim")
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="limit of the simulation run, seconds")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("JOBS", "4")), help="compiler jobs")
    parser.add_argument("--plant-lut", metavar="PATTERN",
                        help="invert the INIT of the first LUT4 driving a net that matches PATTERN (must fail)")
    parser.add_argument("--corrupt-expected", type=int, metavar="N",
                        help="flip one byte in the middle of the N-th expected output payload (must fail)")
    options = parser.parse_args()
    variant = VARIANTS[options.variant]
    out_dir = Path(options.build)
    if not out_dir.is_absolute():
        out_dir = ROOT / out_dir
    out_dir = out_dir / (options.variant + ("_planted" if options.plant_lut else ""))
    out_dir.mkdir(parents=True, exist_ok=True)
    times = []
    mark = time.time()

    def lap(label):
        nonlocal mark
        now = time.time()
        times.append((label, now - mark))
        print("%-28s %7.0f s" % (label, now - mark), flush=True)
        mark = now

    def print_elapsed():
        print("elapsed: %s, total %.0f s" % (", ".join("%s %.0f s" % item for item in times),
                                              sum(seconds for _, seconds in times)))

    def fail(message):
        print("FAIL %s" % message)
        print_elapsed()
        return 1

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT, capture_output=True,
                           text=True).stdout.strip()
    print("commit %s%s" % (commit or "unknown", " with local changes" if dirty else ""), flush=True)

    # netlist
    source_digest = netlist_smoke.rtl_digest()
    if options.netlist:
        netlist = Path(options.netlist).resolve()
    else:
        netlist = ROOT / "build" / "synth" / options.variant / "lidar_top.json"
        if not run([sys.executable, "flow/build.py", "synth", "--variant", options.variant], out_dir / "synth.log"):
            return fail("synthesis, see %s" % (out_dir / "synth.log"))
    if not netlist.is_file():
        return fail("no netlist %s" % netlist)
    lap("synthesis")

    # cell models against the RTL of their check designs
    problem = (check_cells("logic_cells", "logic cell", [NETLIST / "logic_cells.v"], out_dir / "logic_cells",
                           options.jobs) or
               check_cells("cell_models", "RAM and multiplier", CELL_MODELS, out_dir / "cell_models", options.jobs))
    if problem:
        return fail(problem)
    lap("cell model checks")

    gates = gate_verilog(netlist, out_dir)
    if gates is None:
        return fail("cannot write the netlist as Verilog, see %s" % (out_dir / "write_verilog.log"))
    if netlist_smoke.preloaded_rams(gates):
        return fail("the netlist has block RAM contents, which the DP16KD model does not load")
    tb_files = netlist_smoke.snapshot_testbench(out_dir)
    known = model_names(CELL_MODELS + tb_files + [gates])
    used = set(name.lstrip("\\") for name in INSTANCE.findall(gates.read_text()))
    unknown = sorted(used - known)
    if unknown:
        return fail("no model for the netlist's cells %s" % ", ".join(unknown))
    if options.plant_lut:
        planted = plant_lut(gates, options.plant_lut)
        if planted is None:
            return fail("no LUT4 drives a net matching %s" % options.plant_lut)
        print("planted: LUT4 driving %s, INIT %s -> %s" % planted)
    lap("netlist to Verilog")

    # gate-level testbench
    # GCC at -O2 spent over 40 minutes on one of the four compile groups of the
    # netlist, where -O1 builds all of them in about 6 minutes.
    flags = [flag.replace("-O2", "-O1") if flag.startswith("OPT_FAST=") else flag
             for flag in netlist_smoke.testbench_flags(options.jobs)]
    binary = out_dir / "obj" / "tb_top"
    sources = tb_files + CELL_MODELS + [gates]
    command = (["verilator"] + flags + ["-GVARIANT=%d" % variant, "-DNETLIST_CELL_MODELS", "-DNO_INCLUDES",
                                        "-Mdir", str(out_dir / "obj"), "-o", str(binary)] +
               [str(path) for path in sources])
    stamp = out_dir / "obj" / "stamp"
    key = build_key(command, sources)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print("testbench binary is up to date", flush=True)
    elif not run(command, out_dir / "build.log") or not binary.is_file():
        return fail("netlist testbench build, see %s" % (out_dir / "build.log"))
    else:
        stamp.write_text(key)
    if netlist_smoke.rtl_digest() != source_digest:
        return fail("the RTL changed during the build, so the netlist may not be that of this tree")
    lap("testbench build")

    # case from the reference model
    name = options.case or "sparse_" + options.variant
    case = run_cases.Case(name, out_dir / ("case" if options.corrupt_expected is None else "case_corrupted"))
    case.run_dir.mkdir(parents=True, exist_ok=True)
    problem = run_cases.run_model(case, 1800)
    if problem:
        return fail(problem)
    if options.corrupt_expected is not None:
        lines = case.expected.read_text().splitlines()
        outs = [k for k, line in enumerate(lines) if line.startswith("out ")]
        if options.corrupt_expected >= len(outs):
            return fail("the case has only %d output payloads" % len(outs))
        index = outs[options.corrupt_expected]
        payload = bytearray.fromhex(lines[index].split()[1])
        payload[len(payload) // 2] ^= 0x01
        lines[index] = "out " + payload.hex()
        case.expected.write_text("\n".join(lines) + "\n")
        print("planted: byte %d of output payload %d flipped in the expected file" %
              (len(payload) // 2, options.corrupt_expected))
    counts, payload_bytes = expected_items(case.expected)
    head_frames = point_frames(case.stimulus)
    lap("reference model")

    # simulation
    case.binary = binary
    case.model = False
    case.args = ["+progress"]
    _, good, detail, elapsed = run_cases.run_case(case, options.timeout, {})
    lap("simulation")

    # verdict
    log = case.run_dir / "sim.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    summaries = run_cases.SUMMARY.findall(text)
    frames = FRAMES.findall(text)
    simulated = SIMULATED.findall(text)
    speed = SPEED.findall(text)
    failures = FAILURE.findall(text)
    wanted = counts["out"] + counts["reply"] + counts["arp"]
    print("case %s: %d and %d point packets from heads 0 and 1; %d output payloads (%d bytes), %d replies, "
          "%d ARP replies expected" % (name, head_frames[0], head_frames[1], counts["out"], payload_bytes["out"],
                                       counts["reply"], counts["arp"]))
    if frames:
        print("frames into ports 0 to 2: %s, out of ports 0 to 2: %s" % (" ".join(frames[-1][:3]),
                                                                        " ".join(frames[-1][3:])))
    if simulated:
        print("simulated %s ms%s" % (simulated[-1], ", %s" % speed[-1][1] if speed else ""))
    for line in failures[:5]:
        print("  FAIL %s" % line)
    if not summaries:
        return fail("the run ended without its summary line (%s), see %s" % (detail, log))
    passed, failed = (int(n) for n in summaries[-1])
    print("testbench: %d passed, %d failed" % (passed, failed))
    if not good or failed:
        return fail("the netlist does not pass the case (%s), see %s" % (detail, log))
    if passed != wanted:
        return fail("%d checks passed where the case expects %d" % (passed, wanted))
    if min(head_frames) == 0:
        return fail("the case has no point packets from one of the heads")
    print("PASS every one of %d output bytes (%d payloads) matches the model, %d replies too" %
          (payload_bytes["out"], counts["out"], counts["reply"] + counts["arp"]))
    print_elapsed()
    return 0


if __name__ == "__main__":
    sys.exit(main())
