import pytest

from lidarbev import packets
from lidarbev.device import MS

READ, WRITE, COMMIT = packets.OP_READ, packets.OP_WRITE, packets.OP_COMMIT


def wait(bench, ms):
    bench.run_until(bench.time / MS + ms)


def test_identity_and_commit_registers(bench):
    reply = bench.command(READ, 0x0000, count=2)
    assert reply["status"] == 0
    assert reply["data"] == [0x4C420100, (256 << 16) | 512]
    assert bench.command(READ, 0x0004)["data"] == [0x101]


def test_reply_layout(bench):
    payload = packets.build_command(WRITE, 0xA5, 0x1000, 2, [111, 222])
    reply = bench.command(None, None, payload=payload)
    assert reply["opcode"] == 0x82
    assert reply["tag"] == 0xA5
    assert (reply["count"], reply["address"]) == (2, 0x1000)
    assert (reply["status"], reply["index"], reply["reserved"]) == (0, 0, 0)
    assert reply["length"] == 12
    reply = bench.command(READ, 0x1000, count=2)
    assert reply["opcode"] == 0x81
    assert reply["length"] == 12 + 8
    assert reply["data"] == [111, 222]


def test_unlisted_low_addresses_read_zero(bench):
    assert bench.command(WRITE, 0x0100, [55])["status"] == 0
    reply = bench.command(READ, 0x0100)
    assert (reply["status"], reply["data"]) == (0, [0])


@pytest.mark.parametrize("address", [0x8000, 0xFFFF, 0x1003, 0x10FF, 0x111C, 0x1126, 0x1461, 0x6461])
def test_bad_address(bench, address):
    reply = bench.command(READ, address)
    assert (reply["status"], reply["index"], reply["data"]) == (3, 0, [0])


def test_read_stops_at_first_bad_word(bench):
    assert bench.command(WRITE, 0x111A, [5, (-6) & 0xFFFFFFFF])["status"] == 0
    reply = bench.command(READ, 0x111A, count=4)
    assert (reply["status"], reply["index"]) == (3, 2)
    assert reply["data"] == [5, 0xFFFFFFFA, 0, 0]


def test_write_stops_at_first_bad_word(bench):
    reply = bench.command(WRITE, 0x1000, [700, 9000, 8000, 1])
    assert (reply["status"], reply["index"]) == (3, 3)
    assert bench.command(READ, 0x1000, count=3)["data"] == [700, 9000, 8000]

    assert bench.command(WRITE, 0x1100, [77])["status"] == 0
    reply = bench.command(WRITE, 0x10FF, [1, 1234])
    assert (reply["status"], reply["index"]) == (3, 0)
    assert bench.command(READ, 0x1100)["data"] == [77]


def test_table_fields_sign_and_zero_extend(bench):
    words = {0x1100: (0x3FFFF, 0xFFFFFFFF), 0x1120: (0x18000, 0xFFFF8000), 0x1200: (0x180, 0xFFFFFF80),
             0x1420: (0x1FFFF, 0xFFFF), 0x1460: (0x1FF, 0xFF), 0x1400: (0x800000, 0xFF800000)}
    for address, (written, expected) in words.items():
        assert bench.command(WRITE, address, [written])["status"] == 0
        assert bench.command(READ, address)["data"] == [expected], hex(address)


@pytest.mark.parametrize("payload", [
    packets.build_command(0x03, 1, 0x1000, 1),
    packets.build_command(READ, 1, 0x1000, 0),
    packets.build_command(READ, 1, 0x1000, 257),
    packets.build_command(WRITE, 1, 0x1000, 2, [1]),
    packets.build_command(WRITE, 1, 0x1000, 1, [1, 2]),
    packets.build_command(READ, 1, 0x1000, 1) + bytes(4),
    packets.build_command(COMMIT, 1, 0, 1) + bytes(4),
])
def test_bad_command(bench, payload):
    reply = bench.command(None, None, payload=payload)
    assert reply["status"] == 4
    assert reply["opcode"] == payload[0] | 0x80
    assert bench.command(READ, 0x1000)["data"] == [2000]
    assert bench.command(READ, 0x0004)["data"] == [0x101]


def test_domain_in_reset(bench):
    assert bench.command(WRITE, 0x4000, [9])["status"] == 0
    assert bench.command(WRITE, 0x0002, [0x08])["status"] == 0
    assert bench.command(READ, 0x0002)["data"] == [0x08]
    reply = bench.command(READ, 0x0FFF, count=2)
    assert (reply["status"], reply["index"], reply["data"]) == (2, 1, [0, 0])
    # ID and GRID come from the core's decoder in pillar
    reply = bench.command(READ, 0x0000, count=2)
    assert (reply["status"], reply["index"], reply["data"]) == (2, 0, [0, 0])
    assert bench.command(WRITE, 0x0000, [1])["status"] == 0
    assert bench.command(WRITE, 0x1120, [1])["status"] == 2
    assert bench.command(READ, 0x4000)["data"] == [9]

    assert bench.command(WRITE, 0x0002, [0x10])["status"] == 0
    assert bench.command(READ, 0x1000)["status"] == 0
    assert bench.command(WRITE, 0x6400, [3])["status"] == 2
    assert bench.command(READ, 0x0000)["status"] == 0


def test_bank_locked_by_open_sweep(bench):
    # bank 1 is current, so the sweep takes it
    wait(bench, 1)
    bench.packet(0, 40, 0, bench.time / MS)
    wait(bench, 1)
    assert bench.command(WRITE, 0x1120, [11])["status"] == 0
    assert bench.command(COMMIT, 0)["status"] == 0
    assert bench.command(READ, 0x0004)["data"] == [0x002]

    # bank 1 is now the write bank and still in use
    reply = bench.command(WRITE, 0x1120, [12])
    assert (reply["status"], reply["index"]) == (1, 0)
    assert bench.command(COMMIT, 0)["status"] == 1
    assert bench.command(READ, 0x0004)["data"] == [0x002]
    assert bench.command(READ, 0x1120)["data"] == [0]
    assert bench.command(WRITE, 0x1001, [40000])["status"] == 0


def lock_write_bank(bench):
    """Open a sweep on bank 1, then commit so that bank 1 becomes the locked write bank."""
    wait(bench, 1)
    bench.packet(0, 41, 0, bench.time / MS)
    wait(bench, 1)
    assert bench.command(COMMIT, 0)["status"] == 0
    assert bench.command(READ, 0x0004)["data"] == [0x002]


def test_locked_bank_comes_before_domain_in_reset(bench):
    lock_write_bank(bench)
    assert bench.command(WRITE, 0x0002, [0x10])["status"] == 0
    reply = bench.command(WRITE, 0x4000, [9])
    assert (reply["status"], reply["index"]) == (1, 0)

    assert bench.command(WRITE, 0x0002, [0x00])["status"] == 0
    assert bench.command(READ, 0x4000)["data"] == [0]


@pytest.mark.parametrize("address", [0x1130, 0x6470])
def test_locked_bank_covers_unlisted_addresses(bench, address):
    lock_write_bank(bench)
    reply = bench.command(WRITE, address, [7])
    assert (reply["status"], reply["index"]) == (1, 0)
