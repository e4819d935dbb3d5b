#!/usr/bin/env python3
"""Synthesis, place and route and packing, redone only when an input's content changes."""
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
VARIANTS = {"highway": 0, "surround": 1, "highway_plus": 2}
# the shell with a stand-in core, the source of the shell placement lock
SHELL_ONLY = "shell_only"
DEVICE_ARGS = ["--85k", "--package", "CABGA554", "--speed", "7"]
SEEDS = [1, 2, 3, 4]
# the seed each variant's release bitstream comes from; a variant closes when it and one other seed meet
COMMITTED_SEEDS = {"highway": 1, "surround": 1, "highway_plus": 1}
PLACER = os.environ.get("PNR_PLACER", "static")
# regions of flow/floorplan.py to apply: "none", "all" or a list such as "port0,port1,port2"
FLOORPLAN = os.environ.get("PNR_FLOORPLAN", "none")
# "spread" binds the encoder's multipliers over two DSP rows first (flow/dsp_plan.py)
DSP_PLAN = os.environ.get("PNR_DSP_PLAN", "none")
# Router2 stops converging on most seeds of the locked design (its overuse grows again after 25 to 45
# iterations), while router1 routes the same placements, so router1 is the release router. A run with
# another router gets its own folder.
RELEASE_ROUTER = "router1"
# the shell release that shell-place records with a new lock (flow/shell_release.py)
SHELL_RELEASE = "1.3"
ROUTER = os.environ.get("PNR_ROUTER", RELEASE_ROUTER)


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
    inputs = common_files() + shell_files() + [os.path.join(ROOT, "flow", name)
                                               for name in ("synth_shell.ys", "shell_netlist.py")]
    netlist = os.path.join(out_dir, "shell.json")
    raw = os.path.join(out_dir, "shell_raw.json")
    key = digest(inputs)
    stamp = os.path.join(out_dir, "stamp")
    if up_to_date(stamp, key, [netlist]):
        return netlist
    # relative paths, so that the netlist and its hash do not depend on where the checkout lies
    script = yosys_script("synth_shell.ys", out_dir, "run.ys",
                          {"COMMON_FILES": " ".join(os.path.relpath(path, ROOT) for path in common_files()),
                           "SHELL_FILES": " ".join(os.path.relpath(path, ROOT) for path in shell_files()),
                           "OUT": raw})
    print("synth shell", flush=True)
    run(["yosys", "-q", "-l", os.path.join(out_dir, "yosys.log"), "-s", script],
        os.path.join(out_dir, "yosys.out"))
    run([sys.executable, os.path.join(ROOT, "flow", "shell_netlist.py"), raw, netlist],
        os.path.join(out_dir, "shell_netlist.out"))
    with open(stamp, "w") as handle:
        handle.write(key)
    return netlist


def synth(variant):
    shell_netlist = synth_shell()
    out_dir = os.path.join(BUILD, "synth", variant)
    os.makedirs(out_dir, exist_ok=True)
    top = os.path.join(ROOT, "rtl", "top", "lidar_top.v")
    core = core_files()
    generator = []
    if variant == SHELL_ONLY:
        core = [os.path.join(out_dir, "core_stub.v")]
        generator = [os.path.join(ROOT, "flow", name) for name in ("shell_stub.py", "gen_shell_core.py")]
        subprocess.run([sys.executable, generator[0], core[0]], cwd=ROOT, check=True)
    # the core is synthesized against the shell as a black box, so a shell change redoes the merge only
    core_netlist = os.path.join(out_dir, "core.json")
    core_key = digest(common_files() + shell_files() + core + generator + [top, os.path.join(ROOT, "flow", "synth_top.ys")],
                      variant)
    core_stamp = os.path.join(out_dir, "core.stamp")
    if not up_to_date(core_stamp, core_key, [core_netlist]):
        script = yosys_script("synth_top.ys", out_dir, "top.ys",
                              {"COMMON_FILES": " ".join(common_files()),
                               "SHELL_FILES": " ".join(shell_files()),
                               "CORE_FILES": " ".join(core),
                               "VARIANT": str(VARIANTS.get(variant, 0)), "OUT": core_netlist})
        print("synth %s" % variant, flush=True)
        run(["yosys", "-q", "-l", os.path.join(out_dir, "yosys.log"), "-s", script],
            os.path.join(out_dir, "yosys.out"))
        with open(core_stamp, "w") as handle:
            handle.write(core_key)

    netlist = os.path.join(out_dir, "lidar_top.json")
    key = digest([core_netlist, shell_netlist, os.path.join(ROOT, "flow", "merge.ys")], variant)
    stamp = os.path.join(out_dir, "stamp")
    if up_to_date(stamp, key, [netlist]):
        return netlist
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


def place_and_route(variant, seed, lock=True, route=True):
    netlist = synth(variant)
    out_dir = os.path.join(BUILD, "pnr" if lock else "shell_place", variant, "seed%d" % seed)
    if PLACER != "static":
        out_dir += "-" + PLACER
    if FLOORPLAN != "none":
        out_dir += "-floorplan-" + FLOORPLAN.replace(",", "+")
    if os.environ.get("PNR_PARALLEL_REFINE"):
        out_dir += "-parallel"
    if DSP_PLAN != "none":
        out_dir += "-dsp-" + DSP_PLAN
    if ROUTER != RELEASE_ROUTER:
        out_dir += "-" + ROUTER
    os.makedirs(out_dir, exist_ok=True)
    hooks = [os.path.join(ROOT, "flow", name)
             for name in ("floorplan.py", "shell_lock.py", "placement_dump.py", "dsp_plan.py")]
    lock_file = os.path.join(ROOT, "constraints", "shell_placement.json")
    if lock and not os.path.exists(lock_file):
        raise SystemExit("pnr: %s is missing; run flow/build.py shell-place or pass --no-lock" % lock_file)
    inputs = [netlist] + constraint_files() + hooks + ([lock_file] if lock else [])
    key = digest(inputs, "%s %d %s %s %s %s %s" % (variant, seed, "lock" if lock else "free", PLACER, FLOORPLAN,
                                                   os.environ.get("PNR_PARALLEL_REFINE", ""),
                                                   "route" if route else "place") + " dsp " + DSP_PLAN + " " + ROUTER)
    stamp = os.path.join(out_dir, "stamp")
    config = os.path.join(out_dir, "lidar_top.config")
    report = os.path.join(out_dir, "report.json")
    placement = os.path.join(out_dir, "placement.json")
    if up_to_date(stamp, key, [config, report] if route else [placement]):
        return out_dir
    for name in ("exit_code", "stamp", "report.json", "placement.json", "lidar_top.config", "routed.json"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    command = (["nextpnr-ecp5"] + DEVICE_ARGS +
               ["--json", netlist, "--placer", PLACER, "--router", ROUTER, "--seed", str(seed),
                "--threads", os.environ.get("PNR_THREADS", "2"), "--log", os.path.join(out_dir, "nextpnr.log")])
    if route:
        command += ["--textcfg", config, "--report", report, "--detailed-timing-report",
                    "--write", os.path.join(out_dir, "routed.json")]
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    if FLOORPLAN != "none":
        command += ["--pre-place", hooks[0]]
    if DSP_PLAN != "none":
        command += ["--pre-place", hooks[3]]
    if os.environ.get("PNR_PARALLEL_REFINE"):
        command += ["--parallel-refine"]
    if route and ROUTER == "router2":
        # router2's overuse per tile and iteration, to find where a run fails to converge
        command += ["--router2-heatmap", os.path.join(out_dir, "heatmap")]
    if lock:
        command += ["--pre-place", hooks[1]]
    command += ["--pre-route", hooks[2]]
    print("pnr %s seed %d%s" % (variant, seed, "" if lock else " without the shell lock"), flush=True)
    env = dict(os.environ, PLACEMENT_OUT=placement, SHELL_PLACEMENT=lock_file,
               FLOORPLAN_REGIONS=FLOORPLAN, SHELL_NETLIST=os.path.join(BUILD, "synth", "shell", "shell.json"))
    if not route:
        # the dump hook ends nextpnr once the placement is written
        env["PLACEMENT_ONLY"] = "1"
    # a run past the limit is recorded as failed (exit code 124), never as done
    limit = int(os.environ.get("PNR_TIME_LIMIT", "7200"))
    with open(os.path.join(out_dir, "nextpnr.out"), "w") as out:
        try:
            code = subprocess.run(["nice", "-n", "5"] + command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  env=env, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code = 124
    with open(os.path.join(out_dir, "exit_code"), "w") as handle:
        handle.write("%d\n" % code)
    if code == 0:
        with open(stamp, "w") as handle:
            handle.write(key)
    return out_dir


def packed_clusters(variant):
    """Pack one variant and write every cell's cluster links, for the lock's check across variants."""
    netlist = synth(variant)
    out_dir = os.path.join(BUILD, "pack", variant)
    os.makedirs(out_dir, exist_ok=True)
    hook = os.path.join(ROOT, "flow", "placement_dump.py")
    clusters = os.path.join(out_dir, "clusters.json")
    key = digest([netlist, hook, os.path.join(ROOT, "flow", "shell_lock.py")] + constraint_files())
    stamp = os.path.join(out_dir, "clusters.stamp")
    if up_to_date(stamp, key, [clusters]):
        return clusters
    command = ["nextpnr-ecp5"] + DEVICE_ARGS + ["--json", netlist, "--pre-place", hook,
                                                "--log", os.path.join(out_dir, "clusters.log")]
    for lpf in constraint_files():
        command += ["--lpf", lpf]
    print("pack %s for its clusters" % variant, flush=True)
    with open(os.path.join(out_dir, "clusters.out"), "w") as out:
        subprocess.run(["nice", "-n", "5"] + command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, check=True,
                       env=dict(os.environ, PACKED_OUT=clusters))
    with open(stamp, "w") as handle:
        handle.write(key)
    return clusters


def placement_estimate(out_dir):
    """nextpnr's post-placement Fmax estimate per clock, as (achieved, constraint) in MHz."""
    with open(os.path.join(out_dir, "nextpnr.log")) as handle:
        text = handle.read()
    found = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", text)
    if not found:
        raise SystemExit("shell placement: no placement estimate in %s" % os.path.join(out_dir, "nextpnr.log"))
    return {name: (float(achieved), float(constraint)) for name, achieved, constraint in found}


def shell_placement(seeds, source="highway", jobs=2):
    """Place one design without the lock on each seed and keep the best seed's shell placement as the lock."""
    # The shell placed alone (source shell_only) put the ports far from their pins and the first
    # locked full run stalled in refinement, so the release lock comes from the full highway design.
    # The packer pairs a LUT with one of its flip-flop loads in an order that differs between netlists, so
    # every variant is packed as well, and a shell cluster that any variant packs differently is released.
    synth_shell()
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        list(pool.map(synth, sorted(set(VARIANTS) | {source})))
    with concurrent.futures.ThreadPoolExecutor(len(seeds) + 1) as pool:
        packing = pool.submit(lambda: [packed_clusters(variant) for variant in sorted(VARIANTS)])
        out_dirs = list(pool.map(lambda seed: place_and_route(source, seed, lock=False, route=False), seeds))
        packed = packing.result()

    # The lock freezes the shell's placement in every run, and the core must close around it, so the seed
    # whose slowest clock of all, shell or core, comes out best wins. Scoring the shell clocks alone chose
    # a seed whose shell spread far into the die, and three of four locked highway runs then missed sys.
    scores = []
    for seed, out_dir in zip(seeds, out_dirs):
        if exit_code(out_dir) != 0:
            print("shell placement seed %d failed, log %s" % (seed, os.path.join(out_dir, "nextpnr.log")))
            continue
        estimate = placement_estimate(out_dir)
        score = min(achieved / constraint for achieved, constraint in estimate.values())
        scores.append((score, seed, out_dir))
        print("shell placement seed %d: slowest clock at %.3f of its constraint; %s" % (
            seed, score, ", ".join("%s %.1f" % (name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", ""), value[0])
                                   for name, value in sorted(estimate.items()))), flush=True)
    if not scores:
        raise SystemExit("shell placement: no seed placed")
    score, seed, out_dir = max(scores)
    print("shell placement: the lock comes from seed %d" % seed, flush=True)
    command = [sys.executable, os.path.join(ROOT, "flow", "shell_lock.py"), "--extract", out_dir]
    for path in packed:
        command += ["--packed", path]
    subprocess.run(command, cwd=ROOT, check=True)
    subprocess.run([sys.executable, os.path.join(ROOT, "flow", "shell_release.py"), "--record", SHELL_RELEASE],
                   cwd=ROOT, check=True)


def frozen_shell():
    """The locked flow runs only on the shell netlist, files and tools of the recorded shell release."""
    netlist = synth_shell()
    if subprocess.run([sys.executable, os.path.join(ROOT, "flow", "shell_release.py"), "--check", netlist],
                      cwd=ROOT).returncode != 0:
        raise SystemExit("locked flow stopped: the shell differs from its recorded release")


def bitstream(out_dir):
    bit = os.path.join(out_dir, "lidar_top.bit")
    run(["ecppack", "--compress", os.path.join(out_dir, "lidar_top.config"), bit],
        os.path.join(out_dir, "ecppack.out"))
    return bit


def check(label, command, failures):
    print("== %s" % label, flush=True)
    if subprocess.run(command, cwd=ROOT).returncode != 0:
        failures.append(label)


def exit_code(out_dir):
    path = os.path.join(out_dir, "exit_code")
    return int(open(path).read().strip()) if os.path.exists(path) else None


def met_timing(out_dir):
    """nextpnr exits 0 only when setup is met, and prints a hold section only when hold fails."""
    log = os.path.join(out_dir, "nextpnr.log")
    return exit_code(out_dir) == 0 and os.path.exists(log) and "Hold/min time violation" not in open(log).read()


def release(variants, seeds, jobs, lock, pack):
    """Place and route every variant and seed side by side, check every run and pack what met timing."""
    synth_shell()
    if lock:
        frozen_shell()
    with concurrent.futures.ThreadPoolExecutor(len(variants)) as pool:
        list(pool.map(synth, variants))
    failures = []
    check("hold self-test", [sys.executable, os.path.join(ROOT, "flow", "hold_selftest.py")], failures)

    runs = [(variant, seed) for variant in variants for seed in seeds]
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        list(pool.map(lambda job: place_and_route(job[0], job[1], lock), runs))
    pnr = os.path.join(BUILD, "pnr") if lock else os.path.join(BUILD, "shell_place")

    flow = os.path.join(ROOT, "flow")
    # a seed that misses is listed, and the release rule judges each variant from its seeds
    print("== timing and utilization", flush=True)
    summary = subprocess.run([sys.executable, os.path.join(flow, "report.py"), "--runs", pnr,
                              "--out", os.path.join(pnr, "summary.md")] +
                             ["--variant=%s" % v for v in variants] + ["--seed=%d" % s for s in seeds], cwd=ROOT)
    if summary.returncode not in (0, 1):
        failures.append("timing and utilization report")
    for variant in variants:
        with open(os.path.join(pnr, variant, "utilization.md"), "w") as out:
            subprocess.run([sys.executable, os.path.join(flow, "utilization.py"),
                            os.path.join(BUILD, "synth", variant, "lidar_top.json")], stdout=out, check=True)
    misses = {}
    for variant, seed in runs:
        out_dir = os.path.join(pnr, variant, "seed%d" % seed)
        name = "%s seed %d" % (variant, seed)
        missed = misses.setdefault((variant, seed), [])
        if not met_timing(out_dir):
            missed.append("timing (exit code %s)" % exit_code(out_dir))
        check("crossings, " + name, [sys.executable, os.path.join(flow, "check_crossings.py"),
                                     os.path.join(out_dir, "nextpnr.log")], missed)
        check("I/O registers, " + name, [sys.executable, os.path.join(flow, "check_io.py"),
                                         os.path.join(out_dir, "routed.json")], missed)
    if lock:
        for seed in seeds:
            for other in variants[1:]:
                check("shell placement, %s and %s seed %d" % (variants[0], other, seed),
                      [sys.executable, os.path.join(flow, "shell_lock.py"), "--compare",
                       os.path.join(pnr, variants[0], "seed%d" % seed), os.path.join(pnr, other, "seed%d" % seed)],
                      failures)
    for variant in variants:
        placement = os.path.join(pnr, variant, "seed%d" % COMMITTED_SEEDS.get(variant, seeds[0]), "placement.json")
        if os.path.exists(placement):
            subprocess.run([sys.executable, os.path.join(flow, "placement_png.py"), placement,
                            os.path.join(pnr, variant, "placement.png")])

    # The release rule: a variant passes when its committed seed and at least one other pass every run check.
    verdicts = []
    for variant in variants:
        committed = COMMITTED_SEEDS.get(variant, seeds[0])
        passing = [seed for seed in seeds if not misses[(variant, seed)]]
        rule = committed in passing and len(passing) >= 2
        detail = "; ".join("seed %d misses %s" % (seed, ", ".join(misses[(variant, seed)]))
                           for seed in seeds if misses[(variant, seed)]) or "every seed passes"
        verdicts.append("%s %s the release rule (committed seed %d; seeds passing: %s; %s)"
                        % (variant, "passes" if rule else "FAILS", committed,
                           ", ".join(str(seed) for seed in passing) or "none", detail))
        if not rule:
            failures.append("%s release rule" % variant)

    # a bitstream for every run that passed
    packed = []
    if pack:
        for variant, seed in runs:
            if not misses[(variant, seed)]:
                packed.append(bitstream(os.path.join(pnr, variant, "seed%d" % seed)))
        print("== %d bitstreams: %s" % (len(packed), ", ".join(os.path.relpath(bit, ROOT) for bit in packed) or "none"))
    for line in verdicts:
        print("== " + line)

    with open(os.path.join(pnr, "summary.md"), "a") as out:
        out.write("### Release rule\n\n")
        out.write("".join("- %s\n" % line for line in verdicts) + "\n")
        out.write("### Checks\n\n")
        out.write("Bitstreams: %s\n\n" % (", ".join(os.path.relpath(bit, BUILD) for bit in packed) or "none"))
        out.write("".join("- FAIL %s\n" % label for label in failures) or "Every check passed.\n")
    if failures:
        raise SystemExit("release run: %d checks failed: %s" % (len(failures), "; ".join(failures)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["synth-shell", "synth", "pack-check", "clusters", "shell-place", "pnr",
                                          "full"])
    parser.add_argument("--variant", action="append", choices=sorted(VARIANTS))
    parser.add_argument("--seed", type=int, action="append")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--no-lock", action="store_true", help="place the shell afresh instead of from the lock file")
    parser.add_argument("--lock-source", default="highway", choices=sorted(VARIANTS) + [SHELL_ONLY],
                        help="design whose unlocked placement gives the shell lock")
    args = parser.parse_args()
    variants = args.variant or ["highway", "surround"]
    seeds = args.seed or SEEDS

    if args.stage == "synth-shell":
        synth_shell()
    elif args.stage == "shell-place":
        shell_placement(args.seed or [1], args.lock_source, args.jobs)
    elif args.stage in ("synth", "pack-check", "clusters"):
        synth_shell()
        stage = {"synth": synth, "pack-check": pack_check, "clusters": packed_clusters}[args.stage]
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for result in pool.map(stage, variants):
                print("done", result)
    else:
        release(variants, seeds, args.jobs, not args.no_lock, args.stage == "full")


if __name__ == "__main__":
    main()
