import struct

from . import packets
from .params import TABLES, find_table, field_value

STATUS_DONE = 0
STATUS_LOCKED = 1
STATUS_IN_RESET = 2
STATUS_BAD_ADDRESS = 3
STATUS_BAD_COMMAND = 4

TIMER_DEFAULTS = {0x1000: 2000, 0x1001: 51000, 0x1002: 46000}
SYS_WRITABLE = {0x0008, 0x0009, 0x0010, 0x0011, 0x0012, 0x0013, 0x0014, 0x0015, 0x0016}


def in_banked_range(address):
    return 0x1100 <= address < 0x1500 or 0x4000 <= address < 0x8000


class RegisterFile:
    """Register file of sys with the pillar and conv tables behind it."""

    def __init__(self, variant):
        self.variant = variant
        # tables keep their contents through every reset, None marks a word never written
        self.banks = [{name: [None] * words for name, _, words, _, _ in TABLES} for _ in range(2)]
        self.reset_sys()
        self.reset_pillar()

    def reset_sys(self):
        self.current_bank = 0
        self.commit_number = 0
        self.soft_reset = 0
        self.sys_words = {0x0008: 0, 0x0009: 0, 0x0010: 0, 0x0011: 0, 0x0012: 0, 0x0013: 0,
                          0x0014: 0xC0A80A0A, 0x0015: 0xC0A80A0B, 0x0016: 0xC0A80A0C}

    def reset_pillar(self):
        self.timers = dict(TIMER_DEFAULTS)

    @property
    def write_bank(self):
        return 1 - self.current_bank

    @property
    def output_enabled(self):
        return bool(self.sys_words[0x0008] & 1)

    def local_ip(self, k):
        return struct.pack(">I", self.sys_words[0x0014 + k])

    def destination(self):
        mac = struct.pack(">H", self.sys_words[0x0010] & 0xFFFF) + struct.pack(">I", self.sys_words[0x0011])
        return mac, struct.pack(">I", self.sys_words[0x0012]), self.sys_words[0x0013] & 0xFFFF

    def bank_words(self, bank):
        words = self.banks[bank]
        for name, values in words.items():
            if any(v is None for v in values):
                raise ValueError(f"bank {bank} is used with {name} never written")
        return {name: list(values) for name, values in words.items()}

    # one command

    def execute(self, payload, device, time):
        if len(payload) < 8:
            return None
        opcode, tag, count, address = struct.unpack_from("<BBHI", payload)

        def reply(status=STATUS_DONE, index=0, data=()):
            return packets.build_reply(opcode, tag, count, address, status, index, data)

        if opcode == packets.OP_COMMIT:
            if len(payload) != 8 or not 1 <= count <= 256:
                return reply(STATUS_BAD_COMMAND)
            if device.bank_locked(self.write_bank, time):
                return reply(STATUS_LOCKED)
            self.current_bank = self.write_bank
            self.commit_number = (self.commit_number + 1) & 0xFF
            device.committed(time)
            return reply()

        if opcode not in (packets.OP_READ, packets.OP_WRITE) or not 1 <= count <= 256:
            return reply(STATUS_BAD_COMMAND)
        expected = 8 + 4 * count if opcode == packets.OP_WRITE else 8
        if len(payload) != expected:
            return reply(STATUS_BAD_COMMAND, data=[0] * count if opcode == packets.OP_READ else ())

        data = [0] * count
        for i in range(count):
            word_address = address + i
            if opcode == packets.OP_WRITE:
                word = struct.unpack_from("<I", payload, 8 + 4 * i)[0]
                status = self.write_word(word_address, word, device, time)
            else:
                status, data[i] = self.read_word(word_address, device, time)
            if status:
                return reply(status, i, data if opcode == packets.OP_READ else ())
        return reply(data=data if opcode == packets.OP_READ else ())

    def domain_in_reset(self, address, device, time):
        if address >= 0x4000:
            return device.in_reset("conv", time)
        if address >= 0x1000:
            return device.in_reset("pillar", time)
        return False

    def write_word(self, address, word, device, time):
        if address >= 0x8000:
            return STATUS_BAD_ADDRESS

        # lock by range, before the reset check
        if in_banked_range(address) and device.bank_locked(self.write_bank, time):
            return STATUS_LOCKED

        if self.domain_in_reset(address, device, time):
            return STATUS_IN_RESET
        if address < 0x1000:
            if address == 0x0002:
                self.soft_reset = word & 0x1B
                device.soft_reset(word, time)
            elif address in SYS_WRITABLE:
                self.sys_words[address] = word
            return STATUS_DONE
        if address in self.timers:
            self.timers[address] = word
            return STATUS_DONE
        table = find_table(address)
        if table is None:
            return STATUS_BAD_ADDRESS
        name, offset, bits, signed = table
        self.banks[self.write_bank][name][offset] = word & ((1 << bits) - 1)
        return STATUS_DONE

    def read_word(self, address, device, time):
        if address >= 0x8000:
            return STATUS_BAD_ADDRESS, 0
        if self.domain_in_reset(address, device, time):
            return STATUS_IN_RESET, 0

        # ID and GRID are answered by the core's decoder through the pillar bridge
        if address in (0x0000, 0x0001) and device.in_reset("pillar", time):
            return STATUS_IN_RESET, 0
        if address < 0x1000:
            return STATUS_DONE, self.read_sys(address, device, time)
        if address in self.timers:
            return STATUS_DONE, self.timers[address]
        table = find_table(address)
        if table is None:
            return STATUS_BAD_ADDRESS, 0
        name, offset, bits, signed = table
        value = self.banks[self.write_bank][name][offset]
        if value is None:
            raise ValueError(f"read of {name}[{offset}] in bank {self.write_bank}, never written")
        return STATUS_DONE, field_value(value, bits, signed) & 0xFFFFFFFF

    def read_sys(self, address, device, time):
        if address == 0x0000:
            return (0x4C42 << 16) | (1 << 8) | self.variant.code
        if address == 0x0001:
            return (self.variant.cols << 16) | self.variant.rows
        if address == 0x0002:
            return self.soft_reset
        if address == 0x0003:
            raise ValueError("STATUS depends on link state and is not modelled")
        if address == 0x0004:
            return (self.current_bank << 8) | self.commit_number
        if 0x0020 <= address < 0x002C or address == 0x000A:
            raise ValueError(f"register {address:#06x} is not modelled")
        return self.sys_words.get(address, 0)
