import struct
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from lidarbev import packets  # noqa: E402
from lidarbev.device import MS, US, Device  # noqa: E402
from lidarbev.params import TABLES, Table  # noqa: E402
from lidarbev.variants import variant  # noqa: E402

IDENTITY_Q14 = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]


def make_table(**fields):
    """A parameter bank of zeros with identity extrinsics and shifts of 1."""
    table = Table(
        rotation=[np.array(IDENTITY_Q14), np.array(IDENTITY_Q14)],
        translation=[np.zeros(3, np.int64), np.zeros(3, np.int64)],
        roi=(0, 32767, 0, 32767, -32768, 32767),
        enc_weight=np.zeros((32, 9), np.int64),
        enc_bias=np.zeros(32, np.int64),
        enc_mult=np.ones(32, np.int64),
        enc_shift=np.ones(32, np.int64),
        enc_zp=0,
        conv_weight=np.zeros((32, 32, 3, 3), np.int64),
        conv_bias=np.zeros(32, np.int64),
        conv_mult=np.ones(32, np.int64),
        conv_shift=np.ones(32, np.int64),
        conv_zp=0,
    )
    for name, value in fields.items():
        setattr(table, name, value)
    return table


def make_points(xyz, intensity=None):
    xyz = np.asarray(xyz, dtype=np.int64).reshape(-1, 3)
    points = np.zeros(len(xyz), dtype=packets.POINT_DTYPE)
    points["x"], points["y"], points["z"] = xyz[:, 0], xyz[:, 1], xyz[:, 2]
    if intensity is not None:
        points["r"] = intensity
    return points


class Bench:
    """A model device with one committed parameter bank, driven packet by packet."""

    def __init__(self, variant_name="highway", table=None):
        self.device = Device(variant(variant_name))
        self.registers = self.device.registers
        self.tag = 0
        self.time = 300 * US
        self.table = table or make_table()
        self.load_tables()

    def load_tables(self):
        words = self.table.words()
        for name, base, size, _, _ in TABLES:
            for offset in range(0, size, 256):
                reply = self.command(packets.OP_WRITE, base + offset, words[name][offset:offset + 256])
                assert reply["status"] == 0, name
        assert self.command(packets.OP_COMMIT, 0)["status"] == 0

    def command(self, opcode, address, data=(), count=None, payload=None):
        if payload is None:
            count = count if count is not None else max(len(data), 1)
            payload = packets.build_command(opcode, self.tag, address, count, data)
        self.tag = (self.tag + 1) & 0xFF
        self.time += 20 * US
        self.device.advance(self.time)
        reply = self.registers.execute(payload, self.device, self.time)
        return parse_reply(reply)

    def packet(self, head, sweep, index, time_ms, last=False, timestamp=0, count=1):
        time = int(round(time_ms * MS))
        assert time >= self.time
        self.time = time
        points = make_points([[100, 100, 0]] * count)
        packet = packets.HeadPacket(sweep, index, last, timestamp, points)
        self.device.advance(time)
        self.device.head_packet(head, packet, time)

    def at(self, time_ms):
        time = int(round(time_ms * MS))
        assert time >= self.time
        self.device.advance(time)
        self.time = time

    def run_until(self, time_ms):
        time = int(round(time_ms * MS))
        self.device.advance(time)
        self.time = max(self.time, time)

    def closed(self):
        done = [s for s in self.device.sweeps if s.close_time is not None and s.aborted_time is None]
        return sorted(done, key=lambda s: s.close_time)

    def header(self, system):
        header, _ = self.device.compute(system)
        return parse_header(header.pack())


def parse_reply(reply):
    if reply is None:
        return None
    opcode, tag, count, address, status, index, reserved = struct.unpack_from("<BBHIBBH", reply)
    words = [struct.unpack_from("<I", reply, 12 + 4 * i)[0] for i in range((len(reply) - 12) // 4)]
    return {"opcode": opcode, "tag": tag, "count": count, "address": address, "status": status,
            "index": index, "reserved": reserved, "data": words, "length": len(reply)}


# sweep header offsets, read straight from the format table
HEADER_FIELDS = [
    ("type", 0, "B"), ("version", 1, "B"), ("sequence", 2, "H"), ("flags", 4, "B"), ("commit", 5, "B"),
    ("rows", 6, "H"), ("positions", 8, "H"), ("sweep0", 10, "H"), ("sweep1", 12, "H"), ("pillars", 14, "H"),
    ("timestamp0", 16, "I"), ("timestamp1", 20, "I"), ("received", 24, "I"), ("in_roi", 28, "I"),
    ("outside_grid", 32, "I"), ("pillar_full", 36, "I"), ("pillar_limit", 40, "I"),
    ("dropped_pillars", 44, "H"), ("missing0", 46, "H"), ("missing1", 48, "H"), ("discarded0", 50, "H"),
    ("discarded1", 52, "H"), ("restart", 54, "H"), ("reserved56", 56, "I"), ("reserved60", 60, "I"),
]


def parse_header(data):
    assert len(data) == 64
    return {name: struct.unpack_from("<" + code, data, offset)[0] for name, offset, code in HEADER_FIELDS}


@pytest.fixture
def bench():
    return Bench()
