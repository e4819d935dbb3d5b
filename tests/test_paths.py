import copy
import importlib.util
import json
import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("paths", ROOT / "flow" / "paths.py")
paths = importlib.util.module_from_spec(spec)
spec.loader.exec_module(paths)
summary_spec = importlib.util.spec_from_file_location("paths_summary", ROOT / "flow" / "paths_summary.py")
paths_summary = importlib.util.module_from_spec(summary_spec)
summary_spec.loader.exec_module(paths_summary)

CLOCK = "$glbnet$clk"
OTHER = "$glbnet$other"


def ff(name):
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK"}}


def base_run():
    """Three registers on one clock, one on another; ff_b to ff_c fails a 10 ns period by 0.316 ns."""
    cells = {
        "clkbuf": {"type": "DCCA", "parameters": {}},
        "otherbuf": {"type": "DCCA", "parameters": {}},
        "ff_a": ff("ff_a"),
        "lut": {"type": "TRELLIS_COMB", "parameters": {}},
        "ff_b": ff("ff_b"),
        "ff_c_TRELLIS_FF_Q_3": ff("ff_c"),
        "ff_d": ff("ff_d"),
    }
    arcs = [
        (CLOCK, "clkbuf", "CLKO", [("ff_a", "CLK", 0), ("ff_b", "CLK", 0), ("ff_c_TRELLIS_FF_Q_3", "CLK", 0)]),
        (OTHER, "otherbuf", "CLKO", [("ff_d", "CLK", 0)]),
        ("a", "ff_a", "Q", [("lut", "A", 1000), ("ff_d", "M", 700)]),
        ("sum", "lut", "F", [("ff_b", "DI", 500)]),
        ("b", "ff_b", "Q", [("ff_c_TRELLIS_FF_Q_3", "LSR", 9500)]),
    ]
    report = {
        "fmax": {CLOCK: {"achieved": 97.0, "constraint": 100.0}, OTHER: {"achieved": 200.0, "constraint": 50.0}},
        "detailed_net_timings": [
            {"net": "sum", "driver": "lut", "port": "F", "event": "posedge " + CLOCK,
             "endpoints": [{"cell": "ff_b", "port": "DI", "event": "posedge " + CLOCK, "delay": [2.168, 2.168]}]},
            {"net": "b", "driver": "ff_b", "port": "Q", "event": "posedge " + CLOCK,
             "endpoints": [{"cell": "ff_c_TRELLIS_FF_Q_3", "port": "LSR", "event": "posedge " + CLOCK,
                            "delay": [9.96, 9.96]}]},
            {"net": "a", "driver": "ff_a", "port": "Q", "event": "posedge " + CLOCK,
             "endpoints": [{"cell": "ff_d", "port": "M", "event": "posedge " + OTHER, "delay": [1.16, 1.16]}]},
        ],
        "critical_paths": [
            {"from": "posedge " + CLOCK, "to": "posedge " + CLOCK, "path": [
                {"type": "clk-to-q", "delay": 0.46, "from": {"cell": "ff_b", "port": "Q"},
                 "to": {"cell": "ff_b", "port": "Q"}},
                {"type": "routing", "delay": 9.5, "from": {"cell": "ff_b", "port": "Q"},
                 "to": {"cell": "ff_c_TRELLIS_FF_Q_3", "port": "LSR"}},
                {"type": "setup", "delay": 0.356, "from": {"cell": "ff_c_TRELLIS_FF_Q_3", "port": "LSR"},
                 "to": {"cell": "ff_c_TRELLIS_FF_Q_3", "port": "LSR"}}]},
            {"from": "posedge " + CLOCK, "to": "posedge " + OTHER, "path": [
                {"type": "clk-to-q", "delay": 0.46, "from": {"cell": "ff_a", "port": "Q"},
                 "to": {"cell": "ff_a", "port": "Q"}},
                {"type": "routing", "delay": 0.7, "from": {"cell": "ff_a", "port": "Q"},
                 "to": {"cell": "ff_d", "port": "M"}},
                {"type": "setup", "delay": 0.0, "from": {"cell": "ff_d", "port": "M"},
                 "to": {"cell": "ff_d", "port": "M"}}]},
        ],
    }
    return cells, arcs, report


def write_run(folder, cells, arcs, report, complete=True):
    folder.mkdir(exist_ok=True)
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    (folder / "report.json").write_text(json.dumps(report))
    lines = []
    for net, driver, port, users in arcs:
        fields = [net, driver, port]
        for user, user_port, delay in users:
            fields += [user, user_port, str(delay)]
        lines.append("\t".join(fields))
    if complete:
        lines.append("#end")
    (folder / "arcs.tsv").write_text("\n".join(lines) + "\n")
    return folder


def run(folder, capsys):
    code = paths.main([str(folder), "--arcs", str(folder / "arcs.tsv"), "--out", str(folder / "out.txt")])
    text = (folder / "out.txt").read_text() if (folder / "out.txt").exists() else ""
    return code, text, capsys.readouterr().err


def test_failing_endpoint_is_listed_and_calibrated(tmp_path, capsys):
    code, text, _ = run(write_run(tmp_path / "run", *base_run()), capsys)
    assert code == 0
    clock = text.split("== clock clk ")[1].split("== ")[0]
    assert "endpoints 2, failing 1, WNS -0.316 ns, TNS -0.316 ns" in clock
    assert re.search(r"\n +1 +-0\.316 +-0\.316 +0  ff_b -> ff_c LSR\n", clock)
    assert "(9.500 ns b)" in clock
    assert "0 differ by more than 0.050 ns" in text


def test_margin_lists_near_critical_endpoints(tmp_path, capsys):
    folder = write_run(tmp_path / "run", *base_run())
    code = paths.main([str(folder), "--arcs", str(folder / "arcs.tsv"), "--out", str(folder / "out.txt"),
                       "--margin", "8.0"])
    clock = (folder / "out.txt").read_text().split("== clock clk ")[1].split("== ")[0]
    assert code == 0
    assert "endpoints 2, failing 1, WNS -0.316 ns, TNS -0.316 ns" in clock
    assert "2 endpoints with slack under the margin of 8.000 ns" in clock
    assert re.search(r"\n +1 +7\.832 +0\.000 +1  ff_a -> ff_b DI\n", clock)


def test_cross_clock_path_is_kept_apart(tmp_path, capsys):
    code, text, _ = run(write_run(tmp_path / "run", *base_run()), capsys)
    assert code == 0
    assert "== clock other " not in text
    assert "clk -> other: endpoints 1, worst delay 1.160 ns, failing 0" in text


def test_logic_depth_counts_cells(tmp_path, capsys):
    cells, arcs, report = base_run()
    arcs[4] = ("b", "ff_b", "Q", [("ff_c_TRELLIS_FF_Q_3", "LSR", 100)])
    report["detailed_net_timings"][1]["endpoints"][0]["delay"] = [0.56, 0.56]
    report["critical_paths"][0]["path"] = [
        {"type": "clk-to-q", "delay": 0.46, "from": {"cell": "ff_a", "port": "Q"}, "to": {"cell": "ff_a", "port": "Q"}},
        {"type": "routing", "delay": 1.0, "from": {"cell": "ff_a", "port": "Q"}, "to": {"cell": "lut", "port": "A"}},
        {"type": "logic", "delay": 0.208, "from": {"cell": "lut", "port": "A"}, "to": {"cell": "lut", "port": "F"}},
        {"type": "routing", "delay": 0.5, "from": {"cell": "lut", "port": "F"}, "to": {"cell": "ff_b", "port": "DI"}},
        {"type": "setup", "delay": 0.0, "from": {"cell": "ff_b", "port": "DI"}, "to": {"cell": "ff_b", "port": "DI"}}]
    report["fmax"][CLOCK]["constraint"] = 500.0
    code, text, _ = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 0
    assert re.search(r"\n +1 +-?[0-9.]+ +-?[0-9.]+ +1  ff_a -> ff_b DI\n", text)


def test_wrong_endpoint_arrival_fails(tmp_path, capsys):
    cells, arcs, report = base_run()
    report["detailed_net_timings"][0]["endpoints"][0]["delay"] = [2.3, 2.3]
    code, text, _ = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 1
    assert "endpoint ff_b.DI: arrival 2.168 ns here, nextpnr 2.300 ns" in text


def test_wrong_critical_path_source_fails(tmp_path, capsys):
    cells, arcs, report = base_run()
    report["critical_paths"][0]["path"][0]["from"]["cell"] = "ff_a"
    code, text, _ = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 1
    assert "starts at ff_b here, nextpnr ff_a" in text


def test_missing_detailed_timing_fails(tmp_path, capsys):
    cells, arcs, report = base_run()
    del report["detailed_net_timings"]
    code, text, _ = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 1
    assert "no detailed net timing" in text


def test_unknown_cell_type_is_an_error(tmp_path, capsys):
    cells, arcs, report = base_run()
    cells["mystery"] = {"type": "ALU54B", "parameters": {}}
    arcs.append(("m", "mystery", "R0", [("ff_b", "M", 100)]))
    code, _, err = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 2
    assert "ALU54B (mystery) has no timing model" in err


def test_unknown_lut_mode_is_an_error(tmp_path, capsys):
    cells, arcs, report = base_run()
    cells["lut"]["parameters"]["MODE"] = "ROM"
    code, _, err = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 2
    assert "mode ROM" in err


def test_unmodelled_port_is_an_error(tmp_path, capsys):
    cells, arcs, report = base_run()
    arcs.append(("x", "ff_a", "Q", [("lut", "WAD0", 100)]))
    code, _, err = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 2
    assert "no timing for connected ports ['WAD0']" in err


def test_missing_delay_entry_never_defaults_to_zero(tmp_path, capsys):
    model = paths.DelayModel()
    del model.db["SLOGICB"][1][("CLK", "LSR")]
    with pytest.raises(paths.TimingError, match="no LSR setup to CLK in Trellis table SLOGICB"):
        model.model("ff", "TRELLIS_FF", {}, {"CLK", "LSR", "Q"})
    with pytest.raises(paths.TimingError, match="no Z0 -> F0 arc"):
        model.path("SLOGICB", "Z0", "F0")


def test_truncated_route_delays_are_an_error(tmp_path, capsys):
    code, _, err = run(write_run(tmp_path / "run", *base_run(), complete=False), capsys)
    assert code == 2
    assert "truncated" in err


def test_unparsed_route_delay_line_is_an_error(tmp_path, capsys):
    folder = write_run(tmp_path / "run", *base_run())
    text = (folder / "arcs.tsv").read_text()
    (folder / "arcs.tsv").write_text(text.replace("\t500\n", "\t500\textra\n"))
    code, _, err = run(folder, capsys)
    assert code == 2
    assert "unparsed route delay line" in err


def test_multiplier_on_clk2_is_timed_on_its_own_clock(tmp_path, capsys):
    cells, arcs, report = base_run()
    cells["mult"] = {"type": "MULT18X18D", "parameters": {
        "REG_INPUTA_CLK": "CLK2", "REG_INPUTB_CLK": "CLK2", "REG_OUTPUT_CLK": "CLK2"}}
    arcs[0][3].append(("mult", "CLK0", 0))
    arcs[1][3].append(("mult", "CLK2", 0))
    arcs.append(("p", "mult", "P0", [("ff_b", "M", 1000)]))
    report = copy.deepcopy(report)
    report["detailed_net_timings"].append(
        {"net": "p", "driver": "mult", "port": "P0", "event": "posedge " + CLOCK,
         "endpoints": [{"cell": "ff_b", "port": "M", "event": "posedge " + CLOCK, "delay": [1.656, 1.656]}]})
    code, text, _ = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 0
    assert "mult: other, CLK0 clk" in text
    assert "other -> clk: endpoints 1, worst delay 1.656 ns" in text


def test_base_name_keeps_generate_scopes():
    assert paths.base_name("a.lane[3].word[2]_TRELLIS_FF_Q_17") == "a.lane[3].word"
    assert paths.base_name("a.sum$CCU2_COMB1") == "a.sum"


def test_wide_function_multiplexer_is_not_guessed(tmp_path, capsys):
    cells, arcs, report = base_run()
    arcs[3] = ("sum", "lut", "OFX", [("ff_b", "DI", 500)])
    code, _, err = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 2
    assert "no timing for connected ports ['OFX']" in err


def test_wide_block_ram_reads_on_port_b(tmp_path, capsys):
    cells, arcs, report = base_run()
    cells["ram"] = {"type": "DP16KD", "parameters": {
        "REGMODE_A": "NOREG", "REGMODE_B": "OUTREG", "DATA_WIDTH_A": "100100", "DATA_WIDTH_B": "100100"}}
    arcs[0][3].append(("ram", "CLKA", 0))
    arcs[1][3].append(("ram", "CLKB", 0))
    arcs.append(("q", "ram", "DOA0", [("ff_d", "DI", 1000)]))
    code, text, _ = run(write_run(tmp_path / "run", cells, arcs, report), capsys)
    assert code == 1
    assert "endpoint ff_d.DI: timed here, absent from nextpnr's report" in text
    assert "endpoints 1, failing 0, WNS 14.146 ns, TNS 0.000 ns, worst arrival 5.854 ns" in text


def test_missing_run_is_an_error(tmp_path, capsys):
    code = paths.main([str(tmp_path / "absent")])
    assert code == 2
    assert "No such file" in capsys.readouterr().err


def test_summary_puts_runs_side_by_side(tmp_path, capsys):
    for name in ("one", "two"):
        folder = write_run(tmp_path / name, *base_run())
        assert paths.main([str(folder), "--arcs", str(folder / "arcs.tsv"), "--out", str(tmp_path / (name + ".txt")),
                           "--margin", "8.0"]) == 0
    capsys.readouterr()
    code = paths_summary.main([str(tmp_path / "one.txt"), str(tmp_path / "two.txt"), "--clock", "clk"])
    lines = capsys.readouterr().out.splitlines()
    assert code == 0
    assert re.match(r" *-0\.32 +2 +-0\.32 +-0\.32  ff_b -> ff_c LSR$", lines[1])
    assert re.match(r" *7\.83 +2 +7\.83 +7\.83  ff_a -> ff_b DI$", lines[2])


def test_summary_unparsed_group_line_is_an_error(tmp_path, capsys):
    folder = write_run(tmp_path / "run", *base_run())
    paths.main([str(folder), "--arcs", str(folder / "arcs.tsv"), "--out", str(tmp_path / "r.txt")])
    text = (tmp_path / "r.txt").read_text().replace("ff_b -> ff_c LSR", "ff_b to ff_c LSR")
    (tmp_path / "r.txt").write_text(text)
    assert paths_summary.main([str(tmp_path / "r.txt"), "--clock", "clk"]) == 2
    assert "unparsed group line" in capsys.readouterr().err


def test_summary_with_no_endpoint_under_the_margin_is_a_result(tmp_path, capsys):
    folder = write_run(tmp_path / "run", *base_run())
    assert paths.main([str(folder), "--arcs", str(folder / "arcs.tsv"), "--out", str(tmp_path / "r.txt"),
                       "--margin", "-5.0"]) == 0
    capsys.readouterr()
    assert paths_summary.main([str(tmp_path / "r.txt"), "--clock", "clk"]) == 0
    assert "no endpoint of clk under the margin in any of the 1 reports" in capsys.readouterr().out


def test_summary_without_the_clock_section_is_an_error(tmp_path, capsys):
    folder = write_run(tmp_path / "run", *base_run())
    assert paths.main([str(folder), "--arcs", str(folder / "arcs.tsv"), "--out", str(tmp_path / "r.txt"),
                       "--margin", "8.0"]) == 0
    capsys.readouterr()
    assert paths_summary.main([str(tmp_path / "r.txt"), "--clock", "other_clk"]) == 2
    assert "no other_clk section" in capsys.readouterr().err


def test_summary_with_listed_endpoints_but_no_groups_is_an_error(tmp_path, capsys):
    folder = write_run(tmp_path / "run", *base_run())
    assert paths.main([str(folder), "--arcs", str(folder / "arcs.tsv"), "--out", str(tmp_path / "r.txt"),
                       "--margin", "8.0"]) == 0
    text = (tmp_path / "r.txt").read_text()
    cut = text.index("by register")
    (tmp_path / "r.txt").write_text(text[:cut])
    capsys.readouterr()
    assert paths_summary.main([str(tmp_path / "r.txt"), "--clock", "clk"]) == 2
    assert "groups" in capsys.readouterr().err
