import struct

import pytest

from lidarbev import ethernet, packets
from lidarbev.device import MS, Frame, TimingHazard
from lidarbev.scenes import CONTROLLER_IP, CONTROLLER_MAC, CONTROLLER_PORT


def one_pair(bench, start, sweep):
    bench.packet(0, sweep, 0, start, last=True)
    bench.packet(1, sweep, 0, start + 1, last=True)


def enable_output(bench):
    assert bench.command(packets.OP_WRITE, 0x0008, [1])["status"] == 0
    bench.device.enable_changes.append((bench.time, True))


def soft_reset(bench, time_ms, word):
    bench.at(time_ms)
    assert bench.command(packets.OP_WRITE, 0x0002, [word])["status"] == 0


def command_frame(bench, time_ms, opcode, address, data=(), release=None):
    """A register command arriving on port 2 at time_ms, returning the replies it produced."""
    payload = packets.build_command(opcode, 0, address, max(len(data), 1), data)
    frame = ethernet.udp_frame(ethernet.port_mac(2), CONTROLLER_MAC, CONTROLLER_IP, ethernet.port_ip(2),
                               CONTROLLER_PORT, packets.REGISTER_PORT, payload)
    end = int(time_ms * MS)
    bench.device.advance(end)
    before = len(bench.device.replies)
    bench.device.frame(Frame(end - 1000, end, 2, frame, release))
    return bench.device.replies[before:]


# conv reset

def test_conv_reset_keeps_sweep_queued_behind_busy_convolution(bench):
    enable_output(bench)
    one_pair(bench, 25.0, 1)
    one_pair(bench, 28.0, 2)
    soft_reset(bench, 31.0, 0x10)
    soft_reset(bench, 31.1, 0x00)
    bench.run_until(200)
    first, second = bench.closed()
    assert first.uncertain
    assert not second.uncertain
    assert second.conv_reset_after_close is None


def test_conv_reset_cuts_every_sweep_the_convolution_may_have_taken(bench):
    enable_output(bench)
    one_pair(bench, 25.0, 1)
    one_pair(bench, 28.0, 2)
    soft_reset(bench, 36.0, 0x10)
    bench.run_until(200)
    assert all(s.uncertain for s in bench.closed())


def test_conv_reset_cuts_queued_sweep_when_output_is_off(bench):
    one_pair(bench, 25.0, 1)
    one_pair(bench, 28.0, 2)
    soft_reset(bench, 31.0, 0x10)
    bench.run_until(200)
    assert all(s.uncertain for s in bench.closed())


# pillar reset

def test_pillar_reset_sends_sweep_that_convolution_took(bench):
    enable_output(bench)
    one_pair(bench, 25.0, 1)
    soft_reset(bench, 31.0, 0x08)
    soft_reset(bench, 31.1, 0x00)
    one_pair(bench, 40.0, 2)
    bench.run_until(300)
    headers = [bench.header(s) for s in bench.closed()]
    assert [h["sweep0"] for h in headers] == [1, 2]
    assert [h["sequence"] for h in headers] == [0, 0]
    assert [h["restart"] for h in headers] == [1, 1]


def test_pillar_reset_aborts_sweep_queued_behind_busy_convolution(bench):
    enable_output(bench)
    one_pair(bench, 25.0, 1)
    one_pair(bench, 28.0, 2)
    soft_reset(bench, 31.0, 0x08)
    soft_reset(bench, 31.1, 0x00)
    bench.run_until(300)
    assert [bench.header(s)["sweep0"] for s in bench.closed()] == [1]
    assert bench.device.sweeps[1].aborted_time is not None


def test_pillar_reset_before_the_take_is_certain_is_a_hazard(bench):
    enable_output(bench)
    one_pair(bench, 25.0, 1)
    bench.at(27.0)
    with pytest.raises(TimingHazard):
        bench.command(packets.OP_WRITE, 0x0002, [0x08])


def test_pillar_reset_before_the_grid_is_clean_is_a_hazard(bench):
    enable_output(bench)
    one_pair(bench, 5.0, 1)
    bench.at(10.0)
    with pytest.raises(TimingHazard):
        bench.command(packets.OP_WRITE, 0x0002, [0x08])


# rx2 reset

def test_bus_answers_after_rx2_reset(bench):
    assert len(command_frame(bench, 5.0, packets.OP_WRITE, 0x0002, [0x04])) == 1
    replies = command_frame(bench, 6.2, packets.OP_READ, 0x0002)
    assert len(replies) == 1
    assert struct.unpack_from("<I", replies[0], 12)[0] == 0


def test_command_while_rx2_reset_may_last_is_a_hazard(bench):
    command_frame(bench, 5.0, packets.OP_WRITE, 0x0002, [0x04])
    with pytest.raises(TimingHazard):
        command_frame(bench, 5.5, packets.OP_READ, 0x0000)


def test_command_held_for_rx2_release_is_taken(bench):
    command_frame(bench, 5.0, packets.OP_WRITE, 0x0002, [0x04])
    assert len(command_frame(bench, 5.01, packets.OP_READ, 0x0000, release="rx2")) == 1


def test_rx0_reset_holds_until_its_bit_is_cleared(bench):
    command_frame(bench, 5.0, packets.OP_WRITE, 0x0002, [0x01])
    assert bench.device.in_reset("rx0", int(50 * MS))
    command_frame(bench, 50.0, packets.OP_WRITE, 0x0002, [0x00])
    assert not bench.device.in_reset("rx0", int(51 * MS))


def test_cut_sweep_payloads_follow_the_resync(bench):
    enable_output(bench)
    one_pair(bench, 25.0, 1)
    one_pair(bench, 28.0, 2)
    soft_reset(bench, 31.0, 0x10)
    one_pair(bench, 60.0, 3)
    bench.run_until(200)
    kinds = [item[0] for item in bench.device.output_stream()]
    assert kinds[0] == "resync"
    assert kinds[1:kinds.index("out")] == ["maybe"] * (kinds.index("out") - 1)
    assert kinds.count("out") == 2 * kinds.count("maybe")


def test_case_files_carry_held_frames_and_reset_in_frame(tmp_path):
    from lidarbev.case import write_case

    case = {"variant": "surround", "scene": "reset_sys_sending", "seed": 321,
            "settings": {"timers_us": [2000, 5000, 4000]}}
    write_case(case, "reset_sys_sending", str(tmp_path))
    lines = (tmp_path / "stimulus.txt").read_text().splitlines()
    resets = [line.split() for line in lines if line.startswith("reset")]
    assert [fields[0] for fields in resets] == ["reset", "reset_in_frame"]
    held = [line.split() for line in lines if line.startswith("frame_at_release")]
    assert len(held) == 1
    assert held[0][1:4] == [resets[1][1], "sys", "2"]
    assert "resync" in (tmp_path / "expected.txt").read_text().splitlines()
