#!/usr/bin/env python3
"""Record or check the frozen shell: usage shell_release.py --record VERSION | --check [SHELL_NETLIST]

A shell release freezes the files that make the shell's netlist together with the placement lock, the pin and
clock constraints, the hash of the synthesized shell netlist and the tool versions. The locked flow runs
--check first and stops on any difference, because the lock only fits the netlist it was taken from.
"""
import glob
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD = os.path.join(ROOT, "constraints", "shell_release.json")
NETLIST = os.path.join(ROOT, "build", "synth", "shell", "shell.json")
FROZEN = ["rtl/shell/*.v", "rtl/common/*.v", "flow/synth_shell.ys", "flow/shell_netlist.py",
          "constraints/shell_placement.json", "constraints/pins.lpf", "constraints/clocks.lpf"]


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def frozen_files():
    files = {}
    for pattern in FROZEN:
        matches = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matches:
            raise SystemExit("shell_release: no file matches %s" % pattern)
        for path in matches:
            files[os.path.relpath(path, ROOT)] = sha256(path)
    return files


def tool_versions():
    versions = {}
    for tool, flag in (("yosys", "-V"), ("nextpnr-ecp5", "--version")):
        result = subprocess.run([tool, flag], capture_output=True, text=True)
        text = (result.stdout + result.stderr).strip()
        if result.returncode != 0 or not text:
            raise SystemExit("shell_release: cannot read the version of %s" % tool)
        versions[tool] = text.splitlines()[0]
    return versions


def current(netlist):
    if not os.path.exists(netlist):
        raise SystemExit("shell_release: %s is missing; synthesize the shell first" % netlist)
    return {"netlist_sha256": sha256(netlist), "tools": tool_versions(), "files": frozen_files()}


def record(version, netlist):
    state = current(netlist)
    state = dict({"release": version, "generated_by": "flow/shell_release.py --record %s" % version}, **state)
    with open(RECORD, "w") as handle:
        json.dump(state, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print("shell release %s recorded: netlist %s, %d files" % (version, state["netlist_sha256"][:16],
                                                                len(state["files"])))


def differences(recorded, state):
    found = []
    if recorded["netlist_sha256"] != state["netlist_sha256"]:
        found.append("shell netlist hash %s, release %s" % (state["netlist_sha256"][:16],
                                                            recorded["netlist_sha256"][:16]))
    for tool, text in sorted(recorded["tools"].items()):
        if state["tools"].get(tool) != text:
            found.append("%s is '%s', release '%s'" % (tool, state["tools"].get(tool), text))
    for path in sorted(set(recorded["files"]) | set(state["files"])):
        if recorded["files"].get(path) != state["files"].get(path):
            found.append("%s %s" % (path, "changed" if path in recorded["files"] and path in state["files"]
                                    else "added" if path in state["files"] else "missing"))
    return found


def check(netlist):
    if not os.path.exists(RECORD):
        print("shell_release: %s is missing" % os.path.relpath(RECORD, ROOT))
        return 1
    with open(RECORD) as handle:
        recorded = json.load(handle)
    found = differences(recorded, current(netlist))
    for line in found:
        print("shell_release: differs from release %s: %s" % (recorded["release"], line))
    if found:
        print("shell_release: the shell is not that of release %s; the locked flow stops" % recorded["release"])
        return 1
    print("shell_release: shell release %s, netlist %s, %d files, tools as recorded"
          % (recorded["release"], recorded["netlist_sha256"][:16], len(recorded["files"])))
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--record":
        record(sys.argv[2], NETLIST)
    elif len(sys.argv) in (2, 3) and sys.argv[1] == "--check":
        sys.exit(check(sys.argv[2] if len(sys.argv) == 3 else NETLIST))
    else:
        sys.exit(__doc__.strip().splitlines()[0].split(": ", 1)[1])


if __name__ == "__main__":
    main()
