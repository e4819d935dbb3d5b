#!/usr/bin/env python3
"""Top-level testbench on the synthesized netlist, judged against the RTL on the same case."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_cases  # noqa: E402

ROOT = run_cases.ROOT
VARIANTS = {"highway": 0, "surround": 1, "highway_plus": 2}
CASES = {"highway": "sparse_highway", "surround": "sparse_surround", "highway_plus": "sparse_highway_plus"}
CELL_MODELS = [ROOT / "tb" / "netlist" / "mult18x18d.v", ROOT / "tb" / "netlist" / "dp16kd.v",
               ROOT / "tb" / "netlist" / "bidir_pad.v"]
FAILURE = re.compile(r"^\[[\d.]+ ns\] FAIL (.*)$", re.MULTILINE)


def make_variable(name):
    command = ["make", "-s", "-f", "tb/sim.mk", "--eval", "show: ; @:$(info $(%s))" % name, "show"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


def run(command, log, timeout=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode == 0


def yosys_datdir():
    try:
        return Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                   check=True).stdout.strip())
    except (OSError, subprocess.CalledProcessError):
        return None


def gate_verilog(netlist, out_dir):
    """Netlist as Verilog, with the VARIANT parameter that tb_top sets."""
    gates = out_dir / "lidar_top_gates.v"
    if not run(["yosys", "-q", "-p", "read_json %s; write_verilog -noattr %s" % (netlist, gates)],
               out_dir / "write_verilog.log"):
        return None
    text = gates.read_text()
    header = re.search(r"^module lidar_top\(.*?\);\n", text, re.MULTILINE | re.DOTALL)
    if not header:
        return None
    text = text[:header.end()] + "  parameter VARIANT = 0;\n" + text[header.end():]
    # The library's pad model tests its enable for z, which Verilator takes for a tristate port and
    # refuses, so the bidirectional pads get a plain model of their own.
    text = re.sub(r'TRELLIS_IO #\(\s*\.DIR\("BIDIR"\)\s*\)', "netlist_bidir_pad", text)
    gates.write_text(text)
    return gates


def preloaded_rams(gates):
    """Block RAMs with initial contents, which the DP16KD model does not load."""
    count = 0
    inside = False
    for line in gates.read_text().splitlines():
        if line.startswith("  DP16KD #("):
            inside = True
        elif inside and line.startswith("  ) "):
            inside = False
        elif inside and ".INITVAL_" in line and re.search(r"'h0*\)", line) is None:
            count += 1
    return count


def snapshot_testbench(out_dir):
    """Copy of the testbench files, so that both runs use exactly the same ones."""
    copies = []
    for path in shlex.split(make_variable("TB_FILES")):
        copy = out_dir / "testbench" / path
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / path).read_text()
        if not copy.is_file() or copy.read_text() != text:
            copy.write_text(text)
        copies.append(copy)
    return copies


def check_cell_models(library, out_dir):
    """The RAM and multiplier models against the RTL of a small design mapped by synth_ecp5."""
    out_dir.mkdir(parents=True, exist_ok=True)
    design = ROOT / "tb" / "netlist" / "cell_models_design.v"
    gates = out_dir / "cell_models_gates.v"
    script = ("read_verilog %s; synth_ecp5 -nowidelut -top cell_models_design; "
              "rename cell_models_design cell_models_design_gates; write_verilog -noattr %s" % (design, gates))
    if not run(["yosys", "-q", "-p", script], out_dir / "synth.log"):
        return "synthesis of the model check failed, see %s" % (out_dir / "synth.log")
    command = (["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "cell_models_tb",
                "-DNO_INCLUDES", "-I%s" % (library / "ecp5"), "-Mdir", str(out_dir / "obj"),
                "-o", str(out_dir / "cell_models_tb"), str(ROOT / "tb" / "netlist" / "cell_models_tb.sv"),
                str(design), str(gates)] + [str(path) for path in CELL_MODELS] +
               [str(library / "ecp5" / "common_sim.vh"), str(library / "ecp5" / "ccu2c_sim.vh"),
                str(library / "simcells.v")])
    if not run(command, out_dir / "build.log"):
        return "build of the model check failed, see %s" % (out_dir / "build.log")
    if not run([str(out_dir / "cell_models_tb")], out_dir / "run.log"):
        return "the cell models differ from the RTL, see %s" % (out_dir / "run.log")
    return None


def check_power_up(out_dir):
    """TX_EN of mac_tx from configuration, in the RTL and in its own synthesized netlist."""
    log = out_dir / "power_up.log"
    with open(log, "w") as out:
        result = subprocess.run([str(ROOT / "tb" / "netlist" / "power_up.sh")], cwd=ROOT, stdout=out,
                                stderr=subprocess.STDOUT, env=dict(os.environ, BUILD_DIR=str(out_dir)))
    if result.returncode != 0:
        return "TX_EN of mac_tx is not quiet from configuration, see %s" % log
    return None


def testbench_flags(jobs):
    flags = shlex.split(make_variable("VERILATOR_TB_FLAGS"))
    if "--build-jobs" in flags:
        flags[flags.index("--build-jobs") + 1] = str(jobs)
    return flags


def build_netlist_bench(variant, gates, library, tb_files, out_dir, jobs):
    out_dir.mkdir(parents=True, exist_ok=True)
    binary = out_dir / "tb_top"
    flags = testbench_flags(jobs)
    # The library's model files are read without cells_sim.v, which adds only
    # a black-box DP16KD that would clash with ours. NO_INCLUDES keeps its
    # Diamond I/O register wrappers out, since the testbench's primitive
    # models define the same names.
    sources = (tb_files + CELL_MODELS +
               [library / "ecp5" / "common_sim.vh", library / "ecp5" / "ccu2c_sim.vh", library / "simcells.v", gates])
    command = (["verilator"] + flags + ["-GVARIANT=%d" % variant, "-DNO_INCLUDES", "-DNETLIST_CELL_MODELS", "-I%s" % (library / "ecp5"),
                                        "-Mdir", str(out_dir / "obj"), "-o", str(binary)] +
               [str(path) for path in sources])

    # the gate-level build takes long, so it is skipped when nothing changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = out_dir / "stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    if not run(command, out_dir / "build.log") or not binary.is_file():
        return None
    stamp.write_text(digest.hexdigest())
    return binary


def rtl_digest():
    digest = hashlib.sha256()
    for path in sorted((ROOT / "rtl").rglob("*")):
        if path.is_file():
            digest.update(str(path.relative_to(ROOT)).encode())
            digest.update(path.read_bytes())
    return digest.hexdigest()


def outcome(log):
    text = log.read_text(errors="replace") if log.is_file() else ""
    counts = run_cases.SUMMARY.findall(text)
    return (tuple(int(n) for n in counts[-1]) if counts else None), FAILURE.findall(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", default="highway", choices=sorted(VARIANTS))
    parser.add_argument("--case", help="case name (default sparse_<variant>)")
    parser.add_argument("--netlist", help="Yosys JSON netlist (default: flow/build.py synth output)")
    parser.add_argument("--build", default="build/netlist")
    parser.add_argument("--until-us", type=int, help="cut the case's stimulus at this time")
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("JOBS", "2")),
                        help="compiler jobs for the testbench builds")
    options = parser.parse_args()
    variant = VARIANTS[options.variant]
    out_dir = Path(options.build)
    if not out_dir.is_absolute():
        out_dir = ROOT / out_dir
    out_dir = out_dir / options.variant
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # netlist
    source_digest = rtl_digest()
    if options.netlist:
        netlist = Path(options.netlist).resolve()
    else:
        netlist = ROOT / "build" / "synth" / options.variant / "lidar_top.json"
        if not run([sys.executable, "flow/build.py", "synth", "--variant", options.variant], out_dir / "synth.log"):
            print("FAIL synthesis, see %s" % (out_dir / "synth.log"))
            return 1
    if not netlist.is_file():
        print("FAIL no netlist %s" % netlist)
        return 1
    library = yosys_datdir()
    if library is None or not (library / "ecp5" / "common_sim.vh").is_file():
        print("FAIL Yosys's ECP5 simulation library was not found (yosys-config --datdir)")
        return 1
    problem = check_cell_models(library, out_dir / "cell_models") or check_power_up(out_dir)
    if problem:
        print("FAIL %s" % problem)
        return 1
    gates = gate_verilog(netlist, out_dir)
    if gates is None:
        print("FAIL cannot write the netlist as Verilog, see %s" % (out_dir / "write_verilog.log"))
        return 1

    if preloaded_rams(gates):
        print("FAIL the netlist has block RAM contents, which the DP16KD model does not load")
        return 1

    # both testbenches
    tb_files = snapshot_testbench(out_dir)
    gate_binary = build_netlist_bench(variant, gates, library, tb_files, out_dir / "gates", options.jobs)
    if gate_binary is None:
        print("FAIL netlist testbench build, see %s" % (out_dir / "gates" / "build.log"))
        return 1
    rtl_build = out_dir / "rtl"
    if not run(["make", "-f", "tb/sim.mk", "BUILD=%s" % rtl_build, "tb-bin", "VARIANT=%d" % variant,
                "TB_FILES=%s" % " ".join(str(path) for path in tb_files),
                "VERILATOR_TB_FLAGS=%s" % shlex.join(testbench_flags(options.jobs))], out_dir / "rtl_build.log"):
        print("FAIL RTL testbench build, see %s" % (out_dir / "rtl_build.log"))
        return 1
    rtl_binary = rtl_build / "sim" / ("variant%d" % variant) / "tb_top"
    if rtl_digest() != source_digest:
        print("FAIL the RTL changed while the netlist and the RTL testbench were built, so they may differ")
        return 1
    built = time.time()

    # case files, cut short if asked
    name = options.case or CASES[options.variant]
    source = run_cases.Case(name, out_dir / "source")
    source.run_dir.mkdir(parents=True, exist_ok=True)
    problem = run_cases.run_model(source, options.timeout)
    if problem:
        print("FAIL %s" % problem)
        return 1
    stimulus = source.stimulus
    if options.until_us:
        stimulus = out_dir / "stimulus_cut.txt"
        limit = options.until_us * 1000
        kept = []
        for line in source.stimulus.read_text().splitlines():
            fields = line.split("#")[0].split()
            if fields and fields[0] in ("frame", "reset") and int(fields[1]) >= limit:
                continue
            if fields and fields[0] == "end":
                line = "end %d" % limit
            kept.append(line)
        stimulus.write_text("\n".join(kept) + "\n")

    # RTL and netlist side by side
    runs = {}
    for label, binary in (("rtl", rtl_binary), ("netlist", gate_binary)):
        case = run_cases.Case(label, out_dir / ("run_" + label), binary, stimulus=stimulus,
                              expected=source.expected, model=False)
        runs[label] = case
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict((case.name, (good, detail, elapsed)) for case, good, detail, elapsed in
                       pool.map(lambda c: run_cases.run_case(c, options.timeout, {}), runs.values()))
    finished = time.time()

    # verdict
    rtl_counts, rtl_failures = outcome(runs["rtl"].run_dir / "sim.log")
    gate_counts, gate_failures = outcome(runs["netlist"].run_dir / "sim.log")
    print("case %s%s" % (name, ", cut at %d us" % options.until_us if options.until_us else ""))
    print("%-8s %-8s %-8s %8s  %s" % ("Run", "Passed", "Failed", "Time s", "Detail"))
    for label in ("rtl", "netlist"):
        counts = rtl_counts if label == "rtl" else gate_counts
        good, detail, elapsed = results[label]
        print("%-8s %-8s %-8s %8.0f  %s" % (label, counts[0] if counts else "-", counts[1] if counts else "-",
                                             elapsed, detail))
    print("time: builds %.0f s, runs %.0f s" % (built - started, finished - built))
    if rtl_counts is None or gate_counts is None:
        print("FAIL a run ended without its summary line")
        return 1
    if rtl_counts[1] == 0:
        if gate_counts == rtl_counts:
            print("PASS the netlist passes the case as the RTL does")
            return 0
        print("FAIL the RTL passes the case and the netlist does not")
        return 1
    print("note: the RTL does not pass this case, so the netlist is compared with the RTL's outcome")
    if gate_counts == rtl_counts and gate_failures == rtl_failures:
        print("PASS the netlist has the RTL's outcome: %d passed, %d failed, the same failure lines" % rtl_counts)
        return 0
    differing = [(a, b) for a, b in zip(rtl_failures, gate_failures) if a != b]
    if differing:
        print("  first difference: rtl '%s', netlist '%s'" % differing[0])
    print("FAIL the netlist's outcome differs from the RTL's")
    return 1


if __name__ == "__main__":
    sys.exit(main())
