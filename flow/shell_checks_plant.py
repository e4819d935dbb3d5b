#!/usr/bin/env python3
"""Plant one breach of each shell rule in copies of the real netlists and show that its check fails on it.

usage: shell_checks_plant.py VARIANT
"""
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")
SHELL = os.path.join(ROOT, "build", "synth", "shell", "shell.json")
PREFIX = "shell_inst."


def run(command):
    result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, data):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump(data, handle)
    return path


def netlist_plants(text):
    """Each planted netlist with the line that its check must print."""
    merged = json.loads(text)
    module = merged["modules"]["lidar_top"]
    cells = module["cells"]
    shell_flops = sorted(name for name, cell in cells.items()
                         if name.startswith(PREFIX) and cell["type"] == "TRELLIS_FF")
    plants = []

    # a constant D on a shell flip-flop
    planted = json.loads(text)
    planted["modules"]["lidar_top"]["cells"][shell_flops[0]]["connections"]["DI"] = ["1"]
    plants.append(("constant-D shell flip-flop", planted, "constant D: " + shell_flops[0]))

    # a second D load on a shell LUT that already drives one
    drivers = {}
    for name, cell in cells.items():
        if name.startswith(PREFIX) and cell["type"] == "LUT4":
            drivers[cell["connections"]["Z"][0]] = name
    lut = flop = None
    for name in shell_flops:
        bit = cells[name]["connections"]["DI"][0]
        if bit in drivers:
            lut = drivers[bit]
        elif lut is not None and flop is None:
            flop = name
    planted = json.loads(text)
    planted["modules"]["lidar_top"]["cells"][flop]["connections"]["DI"] = list(cells[lut]["connections"]["Z"])
    plants.append(("LUT output with two D loads", planted, "2 flip-flop D loads: " + lut))

    # a core LUT driving a shell flip-flop across the boundary
    core_lut = sorted(name for name, cell in cells.items()
                      if not name.startswith(PREFIX) and cell["type"] == "LUT4")[0]
    planted = json.loads(text)
    planted["modules"]["lidar_top"]["cells"][shell_flops[1]]["connections"]["DI"] = \
        list(cells[core_lut]["connections"]["Z"])
    plants.append(("unregistered boundary net", planted, "unregistered boundary net: " + core_lut))

    # a constant on a boundary signal that reaches the shell
    planted = json.loads(text)
    netnames = planted["modules"]["lidar_top"]["netnames"]
    bit = netnames["out_valid"]["bits"][0]
    for cell in planted["modules"]["lidar_top"]["cells"].values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = ["0" if value == bit else value for value in bits]
    netnames["out_valid"]["bits"] = ["0"]
    plants.append(("constant boundary net", planted, "constant boundary net: out_valid[0]"))
    return plants


def cluster_plants(text):
    clusters = json.loads(text)
    entries = clusters["clusters"]
    shell = sorted(name for name, entry in entries.items() if name.startswith(PREFIX) and entry[0] == "TRELLIS_FF")
    core = sorted(name for name, entry in entries.items()
                  if not name.startswith(PREFIX) and not name.startswith("$") and entry[0] == "TRELLIS_COMB")
    plants = []
    planted = json.loads(text)
    del planted["clusters"][shell[0]]
    plants.append(("locked cell missing", planted, "not in the netlist: " + shell[0]))
    planted = json.loads(text)
    planted["clusters"][PREFIX + "planted_flop"] = ["TRELLIS_FF", []]
    plants.append(("shell cell not in the lock", planted, "not in the lock file: " + PREFIX + "planted_flop"))
    planted = json.loads(text)
    planted["clusters"][shell[1]] = ["TRELLIS_FF", [core[0]]]
    plants.append(("shell cell packed with a core cell", planted, "would split a cluster"))
    return plants


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    variant = sys.argv[1]
    merged_path = os.path.join(ROOT, "build", "synth", variant, "lidar_top.json")
    clusters_path = os.path.join(ROOT, "build", "pack", variant, "clusters.json")
    for path in (merged_path, clusters_path, SHELL):
        if not os.path.exists(path):
            sys.exit("shell_checks_plant: %s is missing" % path)
    with open(merged_path) as handle:
        merged = handle.read()
    with open(clusters_path) as handle:
        clusters = handle.read()
    caught = missed = 0
    with tempfile.TemporaryDirectory() as folder:
        jobs = [(label, ["flow/check_shell.py", "merged", write(folder, "plant%d.json" % index, planted), SHELL], line)
                for index, (label, planted, line) in enumerate(netlist_plants(merged))]
        jobs += [(label, ["flow/shell_lock.py", "--check", write(folder, "clusters%d.json" % index, planted)],
                  line) for index, (label, planted, line) in enumerate(cluster_plants(clusters))]

        # a shell netlist that differs by one cell parameter from the recorded release
        with open(SHELL) as handle:
            shell = json.load(handle)
        name = sorted(name for name, cell in shell["modules"]["shell"]["cells"].items() if cell["type"] == "LUT4")[0]
        parameters = shell["modules"]["shell"]["cells"][name]["parameters"]
        parameters["INIT"] = parameters["INIT"][::-1] if parameters["INIT"] != parameters["INIT"][::-1] \
            else "0" * 15 + "1"
        jobs.append(("changed shell netlist", ["flow/shell_release.py", "--check", write(folder, "shell.json", shell)],
                     "the locked flow stops"))
        for label, command, line in jobs:
            code, output = run(command)
            if code != 0 and line in output:
                caught += 1
                print("plant caught: %s" % label)
            else:
                missed += 1
                print("plant MISSED: %s (exit %d, no line '%s')" % (label, code, line))
    print("shell check plants on %s: %d caught, %d missed" % (variant, caught, missed))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
