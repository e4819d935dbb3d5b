import struct
from dataclasses import dataclass, field

import numpy as np

HEAD_MAGIC = 0x4C
HEAD_PORT = 7400
OUTPUT_PORT = 7401
REGISTER_PORT = 7500

OP_READ = 0x01
OP_WRITE = 0x02
OP_COMMIT = 0x04

POINT_DTYPE = np.dtype([("x", "<i2"), ("y", "<i2"), ("z", "<i2"), ("r", "u1"), ("ring", "u1")])


# head point packets

@dataclass
class HeadPacket:
    sweep: int
    index: int
    last: bool
    timestamp: int
    points: np.ndarray = field(repr=False)


def build_head_packet(sweep, index, last, timestamp, points):
    header = struct.pack("<BBBBHHHHI", HEAD_MAGIC, 1, 0, 1 if last else 0, sweep & 0xFFFF, index,
                         len(points), 0, timestamp & 0xFFFFFFFF)
    return header + points.astype(POINT_DTYPE).tobytes()


def parse_head_packet(payload):
    """Return a HeadPacket, or None when the datagram is malformed."""
    if len(payload) < 16:
        return None
    magic, version, _, flags, sweep, index, count, _, timestamp = struct.unpack_from("<BBBBHHHHI", payload)
    if magic != HEAD_MAGIC or version != 1 or not 1 <= count <= 128 or index > 1023:
        return None
    if len(payload) != 16 + 8 * count:
        return None
    points = np.frombuffer(payload, dtype=POINT_DTYPE, count=count, offset=16)
    return HeadPacket(sweep, index, bool(flags & 1), timestamp, points)


# register commands and replies

def build_command(opcode, tag, address, count=1, data=()):
    payload = struct.pack("<BBHI", opcode, tag & 0xFF, count, address)
    return payload + b"".join(struct.pack("<I", word & 0xFFFFFFFF) for word in data)


def build_reply(opcode, tag, count, address, status, index, data=()):
    payload = struct.pack("<BBHIBBH", opcode | 0x80, tag, count, address, status, index, 0)
    return payload + b"".join(struct.pack("<I", word & 0xFFFFFFFF) for word in data)


# output packets

SWEEP_HEADER_FORMAT = "<BBHBBHHHHHIIIIIIIHHHHHHII"


@dataclass
class SweepHeader:
    sequence: int = 0
    flags: int = 0
    commit: int = 0
    rows: int = 0
    positions: int = 0
    sweep_numbers: tuple = (0, 0)
    pillars: int = 0
    timestamps: tuple = (0, 0)
    points_received: int = 0
    points_in_roi: int = 0
    dropped_outside_grid: int = 0
    dropped_pillar_full: int = 0
    dropped_pillar_limit: int = 0
    dropped_pillars: int = 0
    missing: tuple = (0, 0)
    discarded: tuple = (0, 0)
    restart: int = 0

    def pack(self):
        return struct.pack(SWEEP_HEADER_FORMAT, 0x01, 1, self.sequence & 0xFFFF, self.flags, self.commit & 0xFF,
                           self.rows, self.positions, self.sweep_numbers[0], self.sweep_numbers[1],
                           self.pillars, self.timestamps[0], self.timestamps[1], self.points_received,
                           self.points_in_roi, self.dropped_outside_grid, self.dropped_pillar_full,
                           self.dropped_pillar_limit, self.dropped_pillars, self.missing[0] & 0xFFFF,
                           self.missing[1] & 0xFFFF, self.discarded[0] & 0xFFFF, self.discarded[1] & 0xFFFF,
                           self.restart & 0xFFFF, 0, 0)


FLAG_HEAD0_LOST = 0x01
FLAG_HEAD1_LOST = 0x02
FLAG_HEAD0_ABSENT = 0x04
FLAG_HEAD1_ABSENT = 0x08
FLAG_SHORT = 0x10


def data_packet(sequence, row, first, features):
    return struct.pack("<BBHHH", 0x02, 0, sequence & 0xFFFF, row, first) + features.tobytes()


def trailer(sequence, status, packets):
    return struct.pack("<BBHI", 0x03, status, sequence & 0xFFFF, packets)


def sweep_payloads(header, output):
    """Header, data packets and trailer of one sweep; output is (rows, positions, 32) uint8."""
    payloads = [header.pack()]
    rows, positions, _ = output.shape
    for row in range(rows):
        for first in range(0, positions, 32):
            payloads.append(data_packet(header.sequence, row, first, output[row, first:first + 32]))
    payloads.append(trailer(header.sequence, 0, len(payloads) - 1))
    return payloads
