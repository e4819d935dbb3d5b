#!/usr/bin/env python3
"""Synthesis, place and route and packing, redone only when an input's content changes."""
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
VARIANTS = {"highway": 0, "surround": 1, "highway_plus": 2}
DEVICE_ARGS = ["--85k", "--package", "CABGA554", "--speed", "7"]
SEEDS = [1, 2, 3, 4]


def rtl(pattern):
    return sorted(glob.glob(os.path.join(ROOT, pattern)))


def common_files():
    return rtl("rtl/common/*.v")


def shell_files():
    return rtl("rtl/shell/*.v")


def core_files():
    return rtl("rtl/core/*.v")


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()[:16]


def up_to_date(stamp, key, outputs):
    if not os.path.exists(stamp) or any(not os.path.exists(out) for out in outputs):
        return False
    with open(stamp) as handle:
        return handle.read().strip() == key


def run(command, log, cwd=ROOT):
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-30:]
        sys.stderr.write("".join(tail))
        raise SystemExit("%s failed (exit %d), log %s" % (command[0], result.returncode, log))


def yosys_script(template, out_dir, name, substitutions):
    with open(os.path.join(ROOT, "flow", template)) as handle:
        text = handle.read()
    for key, value in substitutions.items():
        text = text.replace("{%s}" % key, value)
    path = os.path.join(out_dir, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def synth_shell():
    out_dir = os.path.join(BUILD, "synth", "shell")
    os.makedirs(out_dir, exist_ok=True)
    inputs = common_files() + shell_files() + [os.path.join(ROOT, "flow", "synth_shell.ys")]
    netlist = os.path.join(out_dir, "shell.json")
    key = digest(inputs)
    stamp = os.path.join(out_dir, "stamp")
    if up_to_date(stamp, key, [netlist]):
        return netlist
    script = yosys_script("synth_shell.ys", out_dir, "run.ys",
                          {"COMMON_FILES": " ".join(common_files()),
                           "SHELL_FILES": " ".join(shell_files()), "OUT": netlist})
    print("synth shell", flush=True)
    run(["yosys", "-q", "-l", os.path.join(out_dir, "yosys.log"), "-s", script],
        os.path.join(out_dir, "yosys.out"))
    with open(stamp, "w") as handle:
        handle.write(key)
    return netlist


def synth(variant):
    shell_netlist = synth_shell()
    out_dir = os.path.join(BUILD, "synth", variant)
    os.makedirs(out_dir, exist_ok=True)
    top = os.path.join(ROOT, "rtl", "top", "lidar_top.v")
    inputs = (common_files() + shell_files() + core_files() + [top, shell_netlist] +
              [os.path.join(ROOT, "flow", name) for name in ("synth_top.ys", "merge.ys")])
    netlist = os.path.join(out_dir, "lidar_top.json")
    key = digest(inputs, variant)
    stamp = os.path.join(out_dir, "stamp")
    if up_to_date(stamp, key, [netlist]):
        return netlist
    core_netlist = os.path.join(out_dir, "core.json")
    script = yosys_script("synth_top.ys", out_dir, "top.ys",
                          {"COMMON_FILES": " ".join(common_files()),
                           "SHELL_FILES": " ".join(shell_files()),
                           "CORE_FILES": " ".join(core_files()),
                           "VARIANT": str(VARIANTS[variant]), "OUT": core_netlist})
    print("synth %s" % variant, flush=True)
    run(["yosys", "-q", "-l", os.path.join(out_dir, "yosys.log"), "-s", script],
        os.path.join(out_dir, "yosys.out"))
    merge = yosys_script("merge.ys", out_dir, "merge.ys",
                         {"TOP": core_netlist, "SHELL": shell_netlist, "OUT": netlist})
    run(["yosys", "-q", "-l", os.path.join(out_dir, "merge.log"), "-s", merge],
        os.path.join(out_dir, "merge.out"))
    with open(stamp, "w") as handle:
        handle.write(key)
    return netlist


def constraint_files():
    return [os.path.join(ROOT, "constraints", name) for name in ("pins.lpf", "clocks.lpf")]


def pack_check(variant):
    netlist = synth(variant)
    out_dir = os.path.join(BUILD, "pack", variant)
    os.makedirs(out_dir, exist_ok=True)
    command = (["nextpnr-ecp5"] + DEVICE_ARGS +
               ["--json", netlist, "--pack-only", "--log", os.path.join(out_dir, "nextpnr.log")])
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    print("pack check %s" % variant, flush=True)
    run(command, os.path.join(out_dir, "nextpnr.out"))
    return out_dir


def place_and_route(variant, seed):
    netlist = synth(variant)
    out_dir = os.path.join(BUILD, "pnr", variant, "seed%d" % seed)
    os.makedirs(out_dir, exist_ok=True)
    extra = [os.path.join(ROOT, "flow", "placement_dump.py"),
             os.path.join(ROOT, "flow", "shell_lock.py"),
             os.path.join(ROOT, "constraints", "shell_placement.json")]
    extra = [path for path in extra if os.path.exists(path)]
    inputs = [netlist] + constraint_files() + extra
    key = digest(inputs, "%s %d" % (variant, seed))
    stamp = os.path.join(out_dir, "stamp")
    config = os.path.join(out_dir, "lidar_top.config")
    report = os.path.join(out_dir, "report.json")
    if up_to_date(stamp, key, [config, report]):
        return out_dir
    command = (["nextpnr-ecp5"] + DEVICE_ARGS +
               ["--json", netlist, "--placer", "static", "--router", "router2", "--seed", str(seed),
                "--textcfg", config, "--report", report, "--detailed-timing-report",
                "--log", os.path.join(out_dir, "nextpnr.log")])
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    lock = os.path.join(ROOT, "flow", "shell_lock.py")
    if os.path.exists(lock) and os.path.exists(os.path.join(ROOT, "constraints", "shell_placement.json")):
        command += ["--pre-place", lock]
    dump = os.path.join(ROOT, "flow", "placement_dump.py")
    if os.path.exists(dump):
        command += ["--post-route", dump]
    print("pnr %s seed %d" % (variant, seed), flush=True)
    env_dir = dict(os.environ, PLACEMENT_OUT=os.path.join(out_dir, "placement.json"))
    # a run past the limit is recorded as failed (exit code 124), never as done
    limit = int(os.environ.get("PNR_TIME_LIMIT", "10800"))
    with open(os.path.join(out_dir, "nextpnr.out"), "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, env=env_dir,
                                    timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = 124
    with open(os.path.join(out_dir, "exit_code"), "w") as handle:
        handle.write("%d\n" % code)
    result = subprocess.CompletedProcess(command, code)
    if result.returncode == 0:
        with open(stamp, "w") as handle:
            handle.write(key)
    return out_dir


def shell_placement(variant="highway", seed=1):
    """Place one variant without the lock and keep its shell placement as the committed file."""
    netlist = synth(variant)
    out_dir = os.path.join(BUILD, "shell_place")
    os.makedirs(out_dir, exist_ok=True)
    command = (["nextpnr-ecp5"] + DEVICE_ARGS +
               ["--json", netlist, "--placer", "static", "--seed", str(seed),
                "--pre-route", os.path.join(ROOT, "flow", "placement_dump.py"),
                "--log", os.path.join(out_dir, "nextpnr.log")])
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    print("shell placement from %s seed %d" % (variant, seed), flush=True)
    env = dict(os.environ, PLACEMENT_OUT=os.path.join(out_dir, "placement.json"), PLACEMENT_ONLY="1")
    with open(os.path.join(out_dir, "nextpnr.out"), "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or not os.path.exists(os.path.join(out_dir, "placement.json")):
        raise SystemExit("placement for the shell lock failed, log %s" % os.path.join(out_dir, "nextpnr.log"))
    subprocess.run([sys.executable, os.path.join(ROOT, "flow", "shell_lock.py"), "--extract", out_dir],
                   cwd=ROOT, check=True)


def bitstream(variant, seed):
    out_dir = place_and_route(variant, seed)
    config = os.path.join(out_dir, "lidar_top.config")
    with open(os.path.join(out_dir, "exit_code")) as handle:
        if handle.read().strip() != "0":
            raise SystemExit("pnr of %s seed %d failed; no bitstream" % (variant, seed))
    bit = os.path.join(out_dir, "lidar_top.bit")
    run(["ecppack", "--compress", config, bit], os.path.join(out_dir, "ecppack.out"))
    return bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["synth-shell", "synth", "pack-check", "shell-place", "pnr", "bit", "full"])
    parser.add_argument("--variant", action="append", choices=sorted(VARIANTS))
    parser.add_argument("--seed", type=int, action="append")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    variants = args.variant or ["highway", "surround"]
    seeds = args.seed or SEEDS

    if args.stage == "synth-shell":
        synth_shell()
        return
    if args.stage == "shell-place":
        shell_placement()
        return
    if args.stage in ("synth", "pack-check"):
        synth_shell()
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            work = synth if args.stage == "synth" else pack_check
            for result in pool.map(work, variants):
                print("done", result)
        return
    if args.stage in ("pnr", "bit", "full"):
        synth_shell()
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            list(pool.map(synth, variants))
        jobs = [(variant, seed) for variant in variants for seed in seeds]
        work = place_and_route if args.stage == "pnr" else bitstream
        failures = []
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            futures = {pool.submit(work, variant, seed): (variant, seed) for variant, seed in jobs}
            for future in concurrent.futures.as_completed(futures):
                try:
                    print("done", futures[future], future.result(), flush=True)
                except SystemExit as error:
                    failures.append((futures[future], str(error)))
        summary = os.path.join(BUILD, "pnr", "summary.md")
        report = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "report.py"), "--out", summary] +
                                ["--variant=%s" % v for v in variants] + ["--seed=%d" % s for s in seeds])
        checks = [report.returncode]
        for variant in variants:
            first = os.path.join(BUILD, "pnr", variant, "seed%d" % seeds[0])
            if os.path.exists(os.path.join(first, "placement.json")):
                subprocess.run([sys.executable, os.path.join(ROOT, "flow", "placement_png.py"),
                                os.path.join(first, "placement.json"),
                                os.path.join(BUILD, "pnr", variant, "placement.png")])
            crossings = os.path.join(ROOT, "flow", "check_crossings.py")
            if os.path.exists(crossings):
                for seed in seeds:
                    log = os.path.join(BUILD, "pnr", variant, "seed%d" % seed, "nextpnr.log")
                    checks.append(subprocess.run([sys.executable, crossings, log]).returncode)
        if len(variants) > 1:
            runs = [os.path.join(BUILD, "pnr", variant, "seed%d" % seeds[0]) for variant in variants]
            for other in runs[1:]:
                checks.append(subprocess.run([sys.executable, os.path.join(ROOT, "flow", "shell_lock.py"),
                                              "--compare", runs[0], other]).returncode)
        if failures or any(checks):
            raise SystemExit("failed: %s, checks %s" % (failures, checks))


if __name__ == "__main__":
    main()
