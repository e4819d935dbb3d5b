import json
from pathlib import Path

import numpy as np
import pytest

from conftest import Bench, make_table, parse_header
from lidarbev import packets
from lidarbev.case import write_case
from lidarbev.device import MS, TimingHazard

HEAD0_LOST, HEAD1_LOST, HEAD0_ABSENT, HEAD1_ABSENT, SHORT = 0x01, 0x02, 0x04, 0x08, 0x10


def close_ms(system):
    return system.close_time / MS


def feed(bench, events):
    """Packets as (time in ms, head, sweep, index), with an optional last flag, in time order."""
    for event in sorted(events):
        time, head, sweep, index = event[:4]
        last = len(event) > 4 and event[4]
        bench.packet(head, sweep, index, time, last=last)


# pairing by the join window

def test_pair_inside_window(bench):
    bench.packet(0, 100, 0, 5.0, timestamp=1111)
    bench.packet(0, 100, 1, 5.5, timestamp=1111)
    bench.packet(0, 100, 2, 6.0, last=True, timestamp=1111)
    bench.packet(1, 200, 0, 55.9, timestamp=2222)
    assert bench.closed() == []
    bench.packet(1, 200, 1, 56.4, last=True, timestamp=2222)
    bench.run_until(200)

    closed = bench.closed()
    assert len(closed) == 1
    assert close_ms(closed[0]) == pytest.approx(56.4)
    header = bench.header(closed[0])
    assert header["sequence"] == 0
    assert header["flags"] == 0
    assert header["commit"] == 1
    assert (header["sweep0"], header["sweep1"]) == (100, 200)
    assert (header["timestamp0"], header["timestamp1"]) == (1111, 2222)
    assert (header["missing0"], header["missing1"], header["discarded0"], header["discarded1"]) == (0, 0, 0, 0)
    assert (header["received"], header["in_roi"], header["pillars"]) == (5, 5, 1)


def test_no_pair_beyond_window(bench):
    bench.packet(0, 100, 0, 5.0, timestamp=1111)
    bench.packet(0, 100, 1, 6.0, last=True, timestamp=1111)
    bench.packet(1, 200, 0, 56.1, timestamp=2222)
    bench.packet(1, 200, 1, 56.6, last=True, timestamp=2222)
    bench.run_until(200)

    first, second = bench.closed()
    assert close_ms(first) == pytest.approx(56.0)
    assert close_ms(second) == pytest.approx(107.1)
    a, b = bench.header(first), bench.header(second)
    assert (a["sequence"], a["flags"], a["sweep0"], a["sweep1"], a["timestamp1"]) == (0, HEAD1_ABSENT, 100, 0, 0)
    assert (b["sequence"], b["flags"], b["sweep0"], b["sweep1"], b["timestamp0"]) == (1, HEAD0_ABSENT, 0, 200, 0)
    assert b["timestamp1"] == 2222


def test_no_pair_beyond_window_while_first_is_open(bench):
    feed(bench, [(5.0 + k, 0, 100, k, k == 60) for k in range(61)] + [(56.1, 1, 200, 0, True)])
    bench.run_until(200)
    first, second = [bench.header(s) for s in bench.closed()]
    assert close_ms(bench.closed()[0]) == pytest.approx(65.0)
    assert (first["sweep0"], first["sweep1"], first["flags"]) == (100, 0, HEAD1_ABSENT)
    assert (second["sweep0"], second["sweep1"], second["flags"]) == (0, 200, HEAD0_ABSENT)


def test_no_pair_at_window(bench):
    bench.packet(0, 100, 0, 5.0)
    bench.packet(0, 100, 1, 6.0, last=True)
    bench.packet(1, 200, 0, 56.0, last=True)
    bench.run_until(200)
    first, second = [bench.header(s) for s in bench.closed()]
    assert (first["sweep0"], first["sweep1"]) == (100, 0)
    assert (second["sweep0"], second["sweep1"]) == (0, 200)


def test_start_near_window_is_refused_as_hazard(bench):
    feed(bench, [(5.0 + k, 0, 100, k) for k in range(51)])
    with pytest.raises(TimingHazard):
        bench.packet(1, 200, 0, 55.95)


def test_join_takes_oldest_sweep_of_other_head(bench):
    # head 0 opens two sweeps, head 1 joins the older one
    bench.packet(0, 10, 0, 5.0)
    bench.packet(0, 10, 1, 6.0, last=True)
    bench.packet(0, 11, 0, 30.0)
    bench.packet(0, 11, 1, 31.0, last=True)
    bench.packet(1, 20, 0, 40.0)
    bench.packet(1, 20, 1, 41.0, last=True)
    bench.packet(1, 21, 0, 70.0)
    bench.packet(1, 21, 1, 71.0, last=True)
    bench.run_until(200)

    first, second = [bench.header(s) for s in bench.closed()]
    assert (first["sweep0"], first["sweep1"], first["sequence"]) == (10, 20, 0)
    assert (second["sweep0"], second["sweep1"], second["sequence"]) == (11, 21, 1)


# head sweep rules

def test_new_number_ends_active_sweep(bench):
    bench.packet(0, 10, 0, 5.0)
    bench.packet(0, 10, 1, 6.0)
    bench.packet(0, 11, 0, 7.0)
    bench.packet(1, 20, 0, 8.0, last=True)
    assert len(bench.closed()) == 1
    bench.packet(0, 11, 1, 8.5, last=True)
    bench.run_until(200)

    first, second = bench.closed()
    assert close_ms(first) == pytest.approx(8.0)
    assert close_ms(second) == pytest.approx(58.0)
    a, b = bench.header(first), bench.header(second)
    assert (a["sweep0"], a["sweep1"], a["flags"], a["received"]) == (10, 20, 0, 3)
    assert (b["sweep0"], b["sweep1"], b["flags"], b["received"]) == (11, 0, HEAD1_ABSENT, 2)


def test_missing_packets(bench):
    feed(bench, [(5.0, 0, 10, 0), (5.5, 0, 10, 2), (6.0, 0, 10, 5), (6.5, 0, 10, 6, True),
                 (6.1, 1, 20, 3), (6.6, 1, 20, 4), (7.0, 1, 20, 9, True)])
    bench.run_until(200)
    header = bench.header(bench.closed()[0])
    assert (header["missing0"], header["missing1"]) == (3, 7)


@pytest.mark.parametrize("first_index, accepted", [(16, True), (17, False)])
def test_rejoin_index_rule(bench, first_index, accepted):
    bench.packet(0, 30, first_index, 5.0)
    bench.packet(0, 30, first_index + 1, 5.5)
    bench.packet(0, 31, 0, 6.0)
    bench.packet(0, 31, 1, 6.5, last=True)
    bench.packet(1, 40, 0, 7.0)
    bench.packet(1, 40, 1, 7.5, last=True)
    bench.run_until(200)

    headers = [bench.header(s) for s in bench.closed()]
    if accepted:
        assert len(headers) == 2
        assert (headers[0]["sweep0"], headers[0]["missing0"], headers[0]["sweep1"]) == (30, 16, 40)
        assert (headers[1]["sweep0"], headers[1]["flags"]) == (31, HEAD1_ABSENT)
    else:
        assert len(headers) == 1
        assert (headers[0]["sweep0"], headers[0]["sweep1"], headers[0]["missing0"]) == (31, 40, 0)
        assert headers[0]["discarded0"] == 2


def test_lost_head_is_frozen(bench):
    feed(bench, [(5.0, 0, 40, 0), (5.5, 0, 40, 1), (6.0, 0, 40, 2), (5.3, 1, 50, 0), (5.8, 1, 50, 1, True)])
    bench.run_until(7.9)
    assert bench.closed() == []
    bench.run_until(8.1)
    assert len(bench.closed()) == 1
    assert close_ms(bench.closed()[0]) == pytest.approx(8.0)

    # the same sweep number comes back and is discarded
    bench.packet(0, 40, 3, 8.5)
    bench.packet(0, 40, 4, 9.0, last=True)
    bench.packet(0, 41, 0, 105.0)
    bench.packet(1, 51, 0, 106.0, last=True)
    bench.packet(0, 41, 1, 106.5, last=True)
    bench.run_until(300)

    first, second = [bench.header(s) for s in bench.closed()]
    assert first["flags"] == HEAD0_LOST
    assert (first["received"], first["missing0"], first["discarded0"]) == (5, 0, 0)
    assert second["flags"] == 0
    assert (second["sweep0"], second["sweep1"], second["discarded0"], second["discarded1"]) == (41, 51, 2, 0)


def test_other_head_goes_on_while_one_is_lost(bench):
    events = [(5.0 + k, 1, 50, k, k == 19) for k in range(20)]
    events += [(5.2, 0, 40, 0), (9.5, 0, 40, 1), (10.5, 0, 40, 2)]
    feed(bench, events)
    bench.run_until(100)
    closed = bench.closed()
    assert len(closed) == 1
    assert close_ms(closed[0]) == pytest.approx(24.0)
    header = bench.header(closed[0])
    assert header["flags"] == HEAD0_LOST
    assert header["received"] == 21
    # head 0 came back while the sweep was still open
    assert (header["discarded0"], header["discarded1"], header["missing0"]) == (2, 0, 0)


# order of closes

def test_close_in_open_order(bench):
    events = [(5.0 + k, 0, 60, k, k == 15) for k in range(16)]
    events += [(10.5 + 1.5 * k, 1, 70, k, k == 100) for k in range(101)]
    events += [(100.2, 0, 61, 0), (101.2, 0, 61, 1, True)]
    feed(bench, [e for e in events if e[0] < 155])
    assert bench.closed() == []
    feed(bench, [e for e in events if e[0] >= 155])
    bench.run_until(300)

    first, second = bench.closed()
    assert close_ms(first) == pytest.approx(160.5)
    assert close_ms(second) == pytest.approx(160.5)
    a, b = bench.header(first), bench.header(second)
    assert (a["sequence"], a["sweep0"], a["sweep1"], a["flags"]) == (0, 60, 70, 0)
    assert (b["sequence"], b["sweep0"], b["sweep1"], b["flags"]) == (1, 61, 0, HEAD1_ABSENT)


def test_third_sweep_forces_oldest_closed(bench):
    events = [(5.0 + k, 0, 80, k) for k in range(115)]
    events += [(60.5 + k, 1, 90, k) for k in range(60)]
    events += [(120.5, 1, 91, 0)]
    for time, head, sweep, index in sorted(events):
        bench.packet(head, sweep, index, time)
    closed = bench.closed()
    assert len(closed) == 2
    assert [close_ms(s) for s in closed] == [pytest.approx(120.5)] * 2

    a, b = [bench.header(s) for s in closed]
    assert (a["sequence"], a["sweep0"], a["sweep1"], a["flags"]) == (0, 80, 0, HEAD1_ABSENT)
    assert (b["sequence"], b["sweep0"], b["sweep1"], b["flags"]) == (1, 0, 90, HEAD0_ABSENT)
    open_now = [s for s in bench.device.sweeps if s.close_time is None]
    assert len(open_now) == 1 and open_now[0].heads[1].number == 91


# short sweeps

def short_case(bench, second_start, second_last):
    feed(bench, [(5.0 + k, 0, 100, k, k == 7) for k in range(8)] + [(6.5, 1, 200, 0), (7.5, 1, 200, 1)])
    bench.packet(0, 101, 0, second_start)
    bench.packet(0, 101, 1, second_start + 1, last=second_last)
    bench.run_until(300)
    first, second = bench.closed()
    assert close_ms(first) == pytest.approx(12.0)
    assert bench.header(first)["flags"] == HEAD1_LOST
    assert bench.header(first)["received"] == 10
    return second


def test_short_sweep(bench):
    second = short_case(bench, 20.0, False)
    assert close_ms(second) == pytest.approx(23.0)
    header = bench.header(second)
    assert header["flags"] == HEAD0_LOST | HEAD1_ABSENT | SHORT
    assert header["pillars"] == 0
    assert (header["received"], header["in_roi"], header["pillar_limit"], header["pillar_full"]) == (2, 2, 2, 0)
    assert header["dropped_pillars"] == 1


def test_long_gap_is_not_short(bench):
    second = short_case(bench, 60.0, False)
    assert close_ms(second) == pytest.approx(63.0)
    header = bench.header(second)
    assert header["flags"] == HEAD0_LOST | HEAD1_ABSENT
    assert (header["pillars"], header["pillar_limit"], header["dropped_pillars"]) == (1, 0, 0)


def test_sweep_ended_by_last_flag_is_not_short(bench):
    second = short_case(bench, 20.0, True)
    assert close_ms(second) == pytest.approx(21.0)
    assert bench.header(second)["flags"] == HEAD1_ABSENT


def test_short_sweep_output_is_bias_only():
    table = make_table(conv_bias=np.arange(32, dtype=np.int64) * 40,
                       conv_weight=np.ones((32, 32, 3, 3), np.int64))
    bench = Bench(table=table)
    second = short_case(bench, 20.0, False)
    _, output = bench.device.compute(second)
    # bias b, M 1, s 1: (b + 1) >> 1, clamped at 255
    assert output.shape == (256, 128, 32)
    assert (output == np.array([min((40 * c + 1) >> 1, 255) for c in range(32)], np.uint8)).all()


# restart field at offset 54

def one_pair(bench, start, sweep):
    bench.packet(0, sweep, 0, start, last=True)
    bench.packet(1, sweep, 0, start + 1, last=True)


def test_restart_cleared_after_first_header(bench):
    one_pair(bench, 5.0, 1)
    one_pair(bench, 105.0, 2)
    bench.run_until(300)
    second = bench.header(bench.closed()[1])
    assert second["restart"] == 0
    assert second["sequence"] == 1


def test_sequence_restarts_after_pillar_reset(bench):
    one_pair(bench, 5.0, 1)
    one_pair(bench, 105.0, 2)
    bench.at(200.0)
    assert bench.command(packets.OP_WRITE, 0x0002, [0x08])["status"] == 0
    bench.at(201.0)
    assert bench.command(packets.OP_WRITE, 0x0002, [0x00])["status"] == 0
    one_pair(bench, 205.0, 3)
    bench.run_until(400)
    assert [bench.header(s)["sequence"] for s in bench.closed()] == [0, 1, 0]


def test_restart_after_power_up(bench):
    one_pair(bench, 5.0, 1)
    bench.run_until(100)
    assert bench.header(bench.closed()[0])["restart"] == 1


def test_restart_after_idle_pillar_reset(bench):
    one_pair(bench, 5.0, 1)
    bench.at(100.0)
    assert bench.command(packets.OP_WRITE, 0x0002, [0x08])["status"] == 0
    bench.at(101.0)
    assert bench.command(packets.OP_WRITE, 0x0002, [0x00])["status"] == 0
    one_pair(bench, 105.0, 2)
    one_pair(bench, 205.0, 3)
    bench.run_until(400)
    headers = [bench.header(s) for s in bench.closed()]
    assert [h["sequence"] for h in headers] == [0, 0, 1]
    assert [h["restart"] for h in headers[1:]] == [1, 0]


def test_restart_after_pillar_reset_aborting_two_sweeps(bench):
    one_pair(bench, 5.0, 1)
    feed(bench, [(95.0 + k, 0, 2, k) for k in range(66)] + [(150.5, 1, 7, 0)])
    assert len([s for s in bench.device.sweeps if s.close_time is None]) == 2
    bench.at(161.0)
    assert bench.command(packets.OP_WRITE, 0x0002, [0x08])["status"] == 0
    bench.at(162.0)
    assert bench.command(packets.OP_WRITE, 0x0002, [0x00])["status"] == 0
    one_pair(bench, 170.0, 3)
    bench.run_until(400)
    headers = [bench.header(s) for s in bench.closed()]
    assert [h["sweep0"] for h in headers] == [1, 3]
    assert headers[1]["restart"] == 1


def test_restart_after_sys_reset(bench):
    bench.load_tables()
    one_pair(bench, 5.0, 1)
    bench.at(100.0)
    bench.device.reset_board(int(100.5 * MS), int(101.0 * MS))
    one_pair(bench, 110.0, 2)
    bench.run_until(300)
    headers = [bench.header(s) for s in bench.closed()]
    assert headers[1]["sequence"] == 0
    assert headers[1]["commit"] == 0
    assert headers[1]["restart"] == 1


# discard counts

def test_discard_counted_in_first_sweep_to_close(bench):
    assert bench.command(packets.OP_WRITE, 0x1001, [4000])["status"] == 0
    events = [(5.0, 0, 10, 0), (5.5, 0, 10, 1), (6.0, 0, 10, 2, True)]
    events += [(8.8 + 0.4 * k, 1, 20, k, k == 7) for k in range(8)]
    events += [(9.5, 0, 11, 0), (9.9, 0, 11, 1), (10.3, 0, 11, 2, True)]
    # a late packet of sweep 10, whose system sweep head 1 still holds open
    events += [(9.7, 0, 10, 3)]
    feed(bench, events)
    bench.run_until(100)

    first, second = bench.closed()
    assert close_ms(first) == pytest.approx(11.6)
    assert close_ms(second) == pytest.approx(13.5)
    a, b = bench.header(first), bench.header(second)
    assert (a["sweep0"], a["sweep1"], a["flags"], a["received"]) == (10, 20, 0, 11)
    assert (b["sweep0"], b["sweep1"], b["flags"], b["received"]) == (11, 0, HEAD1_ABSENT, 3)
    assert (a["discarded0"], a["discarded1"]) == (1, 0)
    assert (b["discarded0"], b["discarded1"]) == (0, 0)


def test_discard_count_case(tmp_path):
    path = Path(__file__).resolve().parent / "cases" / "discard_count_surround.json"
    summary = write_case(json.loads(path.read_text()), path.name, tmp_path)
    assert summary["sweeps"] == 2

    headers = []
    for line in (tmp_path / "expected.txt").read_text().splitlines():
        kind, _, data = line.partition(" ")
        if kind == "out" and data[:2] == "01":
            headers.append(parse_header(bytes.fromhex(data)))
    first, second = headers
    assert first["flags"] == 0 and second["flags"] == HEAD1_ABSENT
    assert second["sweep0"] == first["sweep0"] + 1
    assert (first["discarded0"], first["discarded1"]) == (1, 0)
    assert (second["discarded0"], second["discarded1"]) == (0, 0)
