import struct
import zlib

import numpy as np
import pytest

from conftest import parse_header
from lidarbev import ethernet, packets
from lidarbev.variants import variant


# output packets

@pytest.mark.parametrize("name, per_row", [("highway", 4), ("surround", 5), ("highway+", 4)])
def test_data_packets_per_row(name, per_row):
    v = variant(name)
    rng = np.random.default_rng(3)
    output = rng.integers(0, 256, (v.rows // 2, v.cols // 2, 32), dtype=np.uint8)
    header = packets.SweepHeader(sequence=0x1234, rows=v.rows // 2, positions=v.cols // 2)
    payloads = packets.sweep_payloads(header, output)
    data = payloads[1:-1]
    assert len(payloads[0]) == 64
    assert len(data) == (v.rows // 2) * per_row
    assert all(len(p) == 1032 for p in data)

    # row-major, positions in steps of 32, channel fastest
    for k in (0, 1, per_row, len(data) - 1):
        row, first = divmod(k, per_row)
        first *= 32
        kind, reserved, sequence, out_row, out_first = struct.unpack_from("<BBHHH", data[k])
        assert (kind, reserved, sequence, out_row, out_first) == (2, 0, 0x1234, row, first)
        assert data[k][8:] == output[row, first:first + 32].tobytes()
        assert data[k][8 + 32 * 3 + 7] == output[row, first + 3, 7]

    trailer = payloads[-1]
    assert len(trailer) == 8
    assert struct.unpack("<BBHI", trailer) == (3, 0, 0x1234, len(data))


def test_trailer_fields():
    assert packets.trailer(0x10005, 1, 77) == bytes([3, 1, 0x05, 0x00, 77, 0, 0, 0])


def test_sweep_header_layout():
    header = packets.SweepHeader(sequence=65537, flags=0x1B, commit=0x1FE, rows=256, positions=128,
                                 sweep_numbers=(0xA1B2, 7), pillars=8192, timestamps=(0xDEADBEEF, 1),
                                 points_received=160000, points_in_roi=150000, dropped_outside_grid=3,
                                 dropped_pillar_full=4, dropped_pillar_limit=5, dropped_pillars=6,
                                 missing=(7, 8), discarded=(9, 10))
    fields = parse_header(header.pack())
    assert fields["type"] == 1 and fields["version"] == 1
    assert fields["sequence"] == 1
    assert fields["flags"] == 0x1B
    assert fields["commit"] == 0xFE
    assert (fields["rows"], fields["positions"]) == (256, 128)
    assert (fields["sweep0"], fields["sweep1"]) == (0xA1B2, 7)
    assert fields["pillars"] == 8192
    assert (fields["timestamp0"], fields["timestamp1"]) == (0xDEADBEEF, 1)
    assert (fields["received"], fields["in_roi"], fields["outside_grid"]) == (160000, 150000, 3)
    assert (fields["pillar_full"], fields["pillar_limit"], fields["dropped_pillars"]) == (4, 5, 6)
    assert (fields["missing0"], fields["missing1"], fields["discarded0"], fields["discarded1"]) == (7, 8, 9, 10)
    assert fields["reserved56"] == 0 and fields["reserved60"] == 0


def test_head_packet_layout():
    points = np.zeros(2, dtype=packets.POINT_DTYPE)
    points["x"], points["y"], points["z"], points["r"], points["ring"] = [-2, 3], [1, 2], [0, -1], [9, 8], [0x41, 0]
    payload = packets.build_head_packet(0x0102, 1023, True, 0x11223344, points)
    assert payload[:16] == bytes([0x4C, 1, 0, 1, 0x02, 0x01, 0xFF, 0x03, 2, 0, 0, 0, 0x44, 0x33, 0x22, 0x11])
    assert payload[16:24] == bytes([0xFE, 0xFF, 1, 0, 0, 0, 9, 0x41])
    parsed = packets.parse_head_packet(payload)
    assert (parsed.sweep, parsed.index, parsed.last, parsed.timestamp) == (0x0102, 1023, True, 0x11223344)


@pytest.mark.parametrize("change", ["magic", "version", "count0", "count129", "index1024", "length"])
def test_malformed_head_packets(change):
    points = np.zeros(3, dtype=packets.POINT_DTYPE)
    payload = bytearray(packets.build_head_packet(5, 10, False, 0, points))
    if change == "magic":
        payload[0] = 0x4D
    elif change == "version":
        payload[1] = 2
    elif change == "count0":
        payload[8] = 0
    elif change == "count129":
        payload[8:10] = struct.pack("<H", 129)
    elif change == "index1024":
        payload[6:8] = struct.pack("<H", 1024)
    else:
        payload += bytes(8)
    assert packets.parse_head_packet(bytes(payload)) is None


# Ethernet and IPv4

def test_fcs_check_value():
    # CRC-32 check value 0xCBF43926, sent least significant byte first
    assert ethernet.fcs(b"123456789") == bytes([0x26, 0x39, 0xF4, 0xCB])


def test_fcs_residue_of_whole_frame():
    frame = ethernet.ethernet_frame(ethernet.port_mac(1), bytes(6), 0x0800, bytes(range(1, 11)))
    assert len(frame) == 64
    assert frame[24:60] == bytes(36)
    assert zlib.crc32(frame) ^ 0xFFFFFFFF == 0xDEBB20E3


def test_ipv4_checksum_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ethernet.ip_checksum(header) == 0xB861
    filled = header[:10] + bytes([0xB8, 0x61]) + header[12:]
    assert ethernet.ip_checksum(filled) == 0


def test_ipv4_header_fields():
    header = ethernet.ipv4_header(bytes([192, 168, 10, 12]), bytes([192, 168, 10, 1]), 8 + 1032)
    assert header[0] == 0x45
    assert struct.unpack(">H", header[2:4])[0] == 20 + 8 + 1032
    assert header[9] == 17
    assert ethernet.ip_checksum(header) == 0


def test_udp_frame_round_trip():
    frame = ethernet.udp_frame(ethernet.port_mac(2), bytes([2, 0, 0, 0, 2, 0]), bytes([192, 168, 10, 1]),
                               bytes([192, 168, 10, 12]), 7600, 7500, b"\x01\x02\x03")
    assert frame[:6] == bytes([0x02, 0x4C, 0x42, 0x00, 0x00, 0x02])
    assert len(frame) == 64
    parsed = ethernet.parse_frame(frame, ethernet.port_mac(2), bytes([192, 168, 10, 12]))
    assert parsed.payload == b"\x01\x02\x03"
    assert (parsed.src_port, parsed.dst_port) == (7600, 7500)
    bad = frame[:-1] + bytes([frame[-1] ^ 1])
    assert ethernet.parse_frame(bad, ethernet.port_mac(2), bytes([192, 168, 10, 12])) is None
