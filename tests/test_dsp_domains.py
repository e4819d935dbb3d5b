import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "dsp_domains.py"


def multiplier(**params):
    return {"type": "MULT18X18D", "parameters": params, "attributes": {}}


def check(tmp_path, cells):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"lidar_top": {"cells": cells}}}))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_line_zero_passes(tmp_path):
    result = check(tmp_path, {
        "m0": multiplier(REG_INPUTA_CLK="CLK0", REG_OUTPUT_CLK="CLK0", REG_OUTPUT_CE="CE0"),
        "comb": multiplier(REG_INPUTA_CLK="NONE", REG_OUTPUT_CLK="NONE", REG_OUTPUT_CE="CE1"),
    })
    assert result.returncode == 0
    assert "every registered multiplier on line 0" in result.stdout


def test_moved_clock_line_fails(tmp_path):
    result = check(tmp_path, {
        "m0": multiplier(REG_INPUTA_CLK="CLK0", REG_OUTPUT_CLK="CLK0"),
        "m1": multiplier(REG_INPUTA_CLK="CLK1", REG_OUTPUT_CLK="CLK1"),
    })
    assert result.returncode == 1
    assert "m1 REG_INPUTA_CLK = CLK1" in result.stdout
    assert "2 register lines off line 0" in result.stdout


def test_moved_enable_line_fails(tmp_path):
    result = check(tmp_path, {"m0": multiplier(REG_OUTPUT_CLK="CLK0", REG_OUTPUT_CE="CE2")})
    assert result.returncode == 1
    assert "m0 REG_OUTPUT_CE = CE2" in result.stdout


def test_unreadable_netlist_is_an_error(tmp_path):
    path = tmp_path / "routed.json"
    path.write_text("{")
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    assert result.returncode == 2


def place_and_route(tmp_path, hooks):
    case = ROOT / "tests" / "cases" / "dsp_mix"
    netlist = tmp_path / "two_clocks.json"
    if not netlist.exists():
        subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top two_clocks -json %s"
                        % (case / "two_clocks.v", netlist)], check=True, capture_output=True)
    routed = tmp_path / ("routed_%d.json" % len(hooks))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", str(netlist),
               "--lpf-allow-unconstrained", "--freq", "100", "--write", str(routed)]
    for hook in hooks:
        command += ["--pre-route", str(hook)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr[-2000:]
    return routed, result.stdout + result.stderr


def test_hook_gives_each_block_one_clock(tmp_path):
    mix = ROOT / "tests" / "cases" / "dsp_mix" / "mix.py"
    mixed, _ = place_and_route(tmp_path, [mix])
    assert subprocess.run([sys.executable, str(SCRIPT), str(mixed)]).returncode == 1

    fixed, log = place_and_route(tmp_path, [mix, SCRIPT])
    assert "2 registered, 1 moved to a block of their own clock" in log
    assert subprocess.run([sys.executable, str(SCRIPT), str(fixed)]).returncode == 0
    cells = next(iter(json.loads(fixed.read_text())["modules"].values()))["cells"]
    assert cells["mb"]["parameters"]["REG_OUTPUT_CLK"] == "CLK0"
