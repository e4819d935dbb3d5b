from dataclasses import dataclass, field

import numpy as np

from . import arith, ethernet, packets
from .params import Table
from .registers import RegisterFile

MS = 1_000_000
US = 1_000

# The longest the rx2 reset may last after a write of SOFT_RESET bit 2, which must not lock out the bus.
RX2_PULSE_NS = 1 * MS


class TimingHazard(Exception):
    """An input lands so close to a threshold that the outcome depends on the RTL's own delays."""


@dataclass
class Frame:
    start: int      # first preamble byte at the pin, ns
    end: int        # last FCS byte at the pin, ns
    port: int
    data: bytes
    release: str = None     # sent by the testbench as this domain leaves reset


@dataclass
class BoardReset:
    start: int
    end: int


@dataclass
class HeadSweep:
    head: int
    number: int
    start: int
    timestamp: int
    packets: list = field(default_factory=list)
    cause: str = ""
    end_time: int = None
    system: object = None

    @property
    def ended(self):
        return bool(self.cause)

    @property
    def missing(self):
        return max(p.index for p in self.packets) + 1 - len(self.packets)

    def points(self):
        return np.concatenate([p.points for p in self.packets])


@dataclass
class SystemSweep:
    opened_by: int
    open_time: int
    bank: int
    commit: int
    table: Table
    heads: list = field(default_factory=lambda: [None, None])
    close_time: int = None
    aborted_time: int = None
    window_expired: bool = False
    sequence: int = 0
    short: bool = False
    restart: int = 0
    discarded: list = field(default_factory=lambda: [0, 0])
    uncertain: bool = False
    conv_reset_after_close: int = None
    busy_rows: int = 0
    closed_by_lost: int = None


@dataclass
class HeadState:
    active: HeadSweep = None
    last_ended: HeadSweep = None
    rejected: int = None
    lost: bool = False
    last_time: int = None
    armed: bool = False
    discarded: int = 0
    discard_time: int = None
    foreign_close: int = None


class Device:
    """The FPGA as seen at its pins, driven by timed frames."""

    def __init__(self, variant, osc_ppm=0, margin_ns=100 * US, edge_margin_ns=10 * US,
                 latency_ns=80 * MS):
        self.variant = variant
        self.clock_scale = 1.0 / (1.0 + osc_ppm * 1e-6)
        self.margin = margin_ns
        self.edge_margin = edge_margin_ns
        self.latency = latency_ns
        # the shortest time a sweep can spend between close and trailer, its output at line rate
        self.min_output_ns = variant.out_rows * variant.packets_per_row * 1070 * 8
        self.registers = RegisterFile(variant)
        self.heads = [HeadState(), HeadState()]
        self.sweeps = []
        self.sequence = 0
        self.previous_close = None
        self.restart = True
        self.commit_times = []
        self.enable_changes = []
        self.reset_events = []          # (time, bits before, bits after) of SOFT_RESET writes
        self.soft_reset_bits = 0
        self.rx2_pulses = []            # times of SOFT_RESET writes with bit 2 set
        self.board_reset = []           # (start, end)
        self.replies = []
        self.arps = []

    # time and thresholds

    def timer_ns(self, address):
        return self.registers.timers[address] * US * self.clock_scale

    def near(self, a, b, margin=None):
        return abs(a - b) < (self.margin if margin is None else margin)

    def hazard(self, text, time):
        raise TimingHazard(f"{text} at {time / MS:.6f} ms")

    # domain resets

    def in_reset(self, domain, time):
        if any(start <= time <= end for start, end in self.board_reset):
            return True
        if domain == "rx2":
            return any(p <= time < p + RX2_PULSE_NS for p in self.rx2_pulses)
        bit = {"rx0": 0, "rx1": 1, "pillar": 3, "conv": 4}[domain]
        return bool(self.soft_reset_bits >> bit & 1)

    def soft_reset(self, word, time):
        before = self.soft_reset_bits
        # bit 2 resets rx2 for a while and never holds it, so a command can still reach the bus
        after = word & 0x1B
        if word & 0x04:
            self.rx2_pulses.append(time)
        if word & 0x100:
            raise ValueError("SOFT_RESET bit 8 is not used by the cases, the board reset pin is")
        self.soft_reset_bits = after
        rising = after & ~before
        if rising & 0x08:
            self.reset_pillar(time)
        if rising & 0x10:
            self.reset_conv(time)
        self.reset_events.append((time, before, after))

    def rx_window_hazard(self, port, frame):
        """Drop a frame whose port was in reset, and refuse one that touches a reset edge."""
        if frame.release is not None:
            return False
        edges = [t for t, before, after in self.reset_events if (before ^ after) >> port & 1]
        for start, end in self.board_reset:
            edges += [start, end]
        for t in edges:
            if frame.start - self.edge_margin < t < frame.end + self.edge_margin:
                self.hazard(f"frame on port {port} overlaps a reset edge", frame.end)
        if port == 2:
            for p in self.rx2_pulses:
                if p - self.edge_margin < frame.end < p + RX2_PULSE_NS + self.edge_margin:
                    self.hazard("frame on port 2 while the rx2 reset may last", frame.end)
        return self.in_reset(f"rx{port}", frame.end)

    def reset_pillar(self, time):
        for sweep in self.sweeps:
            if sweep.close_time is not None and sweep.aborted_time is None \
                    and time - sweep.close_time < self.latency:
                # a sweep that the convolution has taken is sent, one that it has not is aborted
                if self.latest_take(sweep) + self.margin < time:
                    continue
                if self.conv_busy_before(sweep, time):
                    sweep.aborted_time = time
                    continue
                self.hazard("pillar reset while the convolution may or may not have taken a closed sweep", time)
            if sweep.close_time is None and sweep.aborted_time is None:
                sweep.aborted_time = time
        self.restart = True
        self.heads = [HeadState(), HeadState()]
        self.sequence = 0
        self.previous_close = None
        self.registers.reset_pillar()

    def reset_conv(self, time):
        # a sweep queued behind one that the convolution cannot have finished is not in conv yet
        cut = [sweep for sweep in self.sweeps
               if sweep.close_time is not None and sweep.aborted_time is None
               and time - sweep.close_time < self.latency and not self.conv_busy_before(sweep, time)]
        for sweep in cut:
            sweep.uncertain = True
            sweep.conv_reset_after_close = time

    # bounds on when the convolution takes and finishes a sweep

    def output_on(self, system):
        enabled = False
        for time, value in self.enable_changes:
            if time <= system.close_time:
                enabled = value
        return enabled

    def earliest_done(self, system):
        """The convolution sends at line rate, so it cannot finish a sweep sooner than the port allows."""
        return system.close_time + (self.min_output_ns if self.output_on(system) else 0)

    def conv_busy_before(self, system, time):
        """True when an older sweep certainly still holds the convolution at this time."""
        for older in self.sweeps:
            if older is system:
                return False
            if older.close_time is None or older.aborted_time is not None or older.uncertain:
                continue
            if self.earliest_done(older) > time + self.margin:
                return True
        return False

    def latest_take(self, system):
        """A generous bound on when the convolution has taken a closed sweep."""
        points = sum(len(hs.points()) for hs in system.heads if hs is not None)
        encoded = system.close_time + 4 * MS + points * 4 * 1.2 / 70e6 * 1e9
        # both grid buffers are cleared whole after a reset, about 20 ms each on highway+
        resets = [0] + [t for t, before, after in self.reset_events if (after & ~before) & 0x08]
        resets += [start for start, end in self.board_reset]
        reset = max(t for t in resets if t <= system.close_time)
        before = [s for s in self.sweeps if s is not system and s.close_time is not None
                  and reset <= s.close_time <= system.close_time and s.aborted_time is None]
        cleared = reset + 25 * MS * min(2, 1 + len(before))
        take = max(encoded, cleared)
        for older in self.sweeps:
            if older is system:
                break
            if older.close_time is None or older.aborted_time is not None:
                continue
            if not older.short and older.busy_rows == 0:
                self.compute(older)
            blocks = -(-self.variant.out_cols // 64)
            busy = older.busy_rows * blocks * 9216 / 90e6 * 1e9
            take = max(take, self.latest_take(older) + busy + self.min_output_ns + 1 * MS)
        return take

    def reset_board(self, start, end):
        self.board_reset.append((start, end))
        for sweep in self.sweeps:
            if sweep.aborted_time is None and (sweep.close_time is None or start - sweep.close_time < self.latency):
                if sweep.close_time is None:
                    sweep.aborted_time = start
                else:
                    sweep.uncertain = True
                    sweep.conv_reset_after_close = start
        self.registers.reset_sys()
        self.registers.reset_pillar()
        self.heads = [HeadState(), HeadState()]
        self.sequence = 0
        self.previous_close = None
        self.restart = True
        self.soft_reset_bits = 0
        self.enable_changes.append((start, False))

    # bank locks

    def bank_locked(self, bank, time):
        locked = False
        for sweep in self.sweeps:
            if sweep.bank != bank:
                continue
            if self.near(time, sweep.open_time):
                self.hazard("banked access near a sweep open", time)
            if time < sweep.open_time:
                continue
            if sweep.aborted_time is not None:
                if self.near(time, sweep.aborted_time, self.edge_margin):
                    self.hazard("banked access near a reset", time)
                locked |= time < sweep.aborted_time
                continue
            if sweep.close_time is None:
                locked = True
                continue
            end_min = sweep.close_time + self.min_output_ns
            end_max = sweep.close_time + self.latency
            if sweep.conv_reset_after_close is not None:
                end_min = min(end_min, sweep.close_time)
                end_max = min(end_max, sweep.conv_reset_after_close)
            if time < end_min - self.margin:
                locked = True
            elif time <= end_max + self.margin:
                self.hazard("banked access while a sweep may or may not have sent its trailer", time)
        return locked

    def committed(self, time):
        for sweep in self.sweeps:
            if self.near(time, sweep.open_time):
                self.hazard("commit near a sweep open", time)
        self.commit_times.append(time)

    # sweep assembly

    def head_packet(self, head, packet, time, at_release=False):
        if self.in_reset("pillar", time) or not at_release and any(
                self.near(time, t, self.edge_margin) for t, b, a in self.reset_events if (b ^ a) & 0x08):
            self.hazard("head packet while the pillar domain is in reset", time)
        state = self.heads[head]
        if state.armed and self.near(time - state.last_time, self.timer_ns(0x1000)):
            self.hazard(f"head {head} gap near LOST_TIMEOUT", time)
        state.last_time = time

        if state.active is not None and packet.sweep == state.active.number:
            state.active.packets.append(packet)
            if packet.last:
                self.end_head_sweep(head, "last", time)
        elif state.last_ended is not None and packet.sweep == state.last_ended.number:
            self.discard(head, time, state.last_ended)
        elif state.rejected is not None and packet.sweep == state.rejected:
            self.discard(head, time)
        else:
            if state.active is not None:
                self.end_head_sweep(head, "new", time)
            if packet.index <= 16:
                self.start_head_sweep(head, packet, time)
                if packet.last:
                    self.end_head_sweep(head, "last", time)
            else:
                state.rejected = packet.sweep
                self.discard(head, time)
        state.armed = state.active is not None
        self.try_close(time, head)

    def discard(self, head, time, ended=None):
        state = self.heads[head]

        # A packet of a head sweep that a forced close has just ended would have joined that sweep had it
        # come sooner, so it cannot move to the other side of the close.
        forced = ended is not None and ended.cause == "forced" and ended.end_time == state.foreign_close
        if state.foreign_close is not None and time - state.foreign_close < self.margin and not forced:
            self.hazard(f"head {head} packet discarded just after a close", time)
        state.discarded += 1
        state.discard_time = time

    def end_head_sweep(self, head, cause, time):
        state = self.heads[head]
        sweep = state.active
        sweep.cause = cause
        sweep.end_time = time
        state.active = None
        state.last_ended = sweep
        if cause == "lost":
            state.lost = True

    def start_head_sweep(self, head, packet, time):
        state = self.heads[head]
        if state.lost:
            for system in self.sweeps:
                if system.closed_by_lost == head and self.near(time, system.close_time):
                    self.hazard(f"head {head} returns just as a sweep closes on its loss", time)
        state.lost = False
        sweep = HeadSweep(head, packet.sweep, time, packet.timestamp, [packet])
        state.active = sweep
        window = self.timer_ns(0x1001)

        target = None
        for system in self.open_sweeps():
            if system.heads[head] is None and system.opened_by != head:
                if self.near(time - system.open_time, window):
                    self.hazard(f"head {head} sweep start near the join window", time)
                if target is None and time - system.open_time < window:
                    target = system
        if target is None:
            open_now = self.open_sweeps()
            if len(open_now) >= 2:
                self.force_close(open_now[0], time, head)
            target = self.open_system_sweep(head, time)
        target.heads[head] = sweep
        sweep.system = target

    def open_system_sweep(self, head, time):
        for t in self.commit_times:
            if self.near(time, t):
                self.hazard("sweep open near a commit", time)
        bank = self.registers.current_bank
        table = Table.from_words(self.registers.bank_words(bank))
        system = SystemSweep(head, time, bank, self.registers.commit_number, table)
        self.sweeps.append(system)
        return system

    def open_sweeps(self):
        return [s for s in self.sweeps if s.close_time is None and s.aborted_time is None]

    def closable(self, system, time):
        present = [hs for hs in system.heads if hs is not None]
        if not all(hs.ended for hs in present):
            return False
        if len(present) == 2 or system.window_expired:
            return True
        other = 1 - system.opened_by
        if self.heads[other].lost:
            system.closed_by_lost = other
            return True
        started = self.heads[other].active
        if started is not None and self.near(time, started.start):
            self.hazard(f"head {other} returns just as a sweep could close on its loss", time)
        return False

    def try_close(self, time, by_head=None):
        for system in self.open_sweeps():
            if not self.closable(system, time):
                break
            self.close(system, time, by_head)

    def force_close(self, system, time, by_head):
        for head, sweep in enumerate(system.heads):
            if sweep is not None and not sweep.ended:
                self.end_head_sweep(head, "forced", time)
        for older in self.open_sweeps():
            if older is system:
                break
            self.close(older, time, by_head)
        self.close(system, time, by_head)

    def close(self, system, time, by_head=None):
        present = [hs for hs in system.heads if hs is not None]
        all_lost = all(hs.cause == "lost" for hs in present)
        gap = self.timer_ns(0x1002)
        if self.previous_close is not None and all_lost:
            if self.near(time - self.previous_close, gap):
                self.hazard("close near MIN_CLOSE_GAP", time)
            system.short = time - self.previous_close < gap
        system.close_time = time
        system.sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.previous_close = time
        system.restart = 1 if self.restart else 0
        self.restart = False

        # Each head's discards go to the next close that holds the head. The RTL keeps a close set off by
        # a head's own packet in order with that head's discards, so only other closes race with them.
        for head, sweep in enumerate(system.heads):
            if sweep is None:
                continue
            state = self.heads[head]
            if by_head != head:
                if state.discard_time is not None and time - state.discard_time < self.margin:
                    self.hazard(f"close just after a head {head} packet was discarded", time)
                state.foreign_close = time
            system.discarded[head] = state.discarded
            state.discarded = 0

    def advance(self, until):
        """Fire lost-head timeouts and join-window expiries up to a time."""
        while True:
            events = []
            timeout = self.timer_ns(0x1000)
            for head, state in enumerate(self.heads):
                if state.active is not None:
                    events.append((state.last_time + timeout, 0, head))
            window = self.timer_ns(0x1001)
            for system in self.open_sweeps():
                if not system.window_expired:
                    events.append((system.open_time + window, 1, system))
            events = [e for e in events if e[0] <= until]
            if not events:
                return
            time, kind, item = min(events, key=lambda e: (e[0], e[1]))
            time = int(time)
            if kind == 0:
                self.end_head_sweep(item, "lost", time)
            else:
                item.window_expired = True
            self.try_close(time)

    # frames

    def frame(self, frame):
        port = frame.port
        if self.rx_window_hazard(port, frame):
            return
        if any(start <= frame.end <= end for start, end in self.board_reset):
            return
        parsed = ethernet.parse_frame(frame.data, ethernet.port_mac(port), self.registers.local_ip(port))
        if parsed is None:
            return
        if isinstance(parsed, ethernet.ArpRequest):
            reply = ethernet.arp_payload(2, ethernet.port_mac(port), self.registers.local_ip(port),
                                         parsed.sender_mac, parsed.sender_ip)
            self.arps.append((port, reply))
            return
        if port < 2 and parsed.dst_port == packets.HEAD_PORT:
            packet = packets.parse_head_packet(parsed.payload)
            if packet is not None:
                self.head_packet(port, packet, frame.end, frame.release is not None)
        elif port == 2 and parsed.dst_port == packets.REGISTER_PORT:
            enabled = self.registers.output_enabled
            reply = self.registers.execute(parsed.payload, self, frame.end)
            if reply is not None:
                self.replies.append(reply)
            if self.registers.output_enabled != enabled:
                self.enable_changes.append((frame.end, self.registers.output_enabled))

    def run(self, items, end_time):
        for item in sorted(items, key=lambda i: i.end if isinstance(i, Frame) else i.start):
            if isinstance(item, Frame):
                self.advance(item.end)
                self.frame(item)
            else:
                self.advance(item.start)
                self.reset_board(item.start, item.end)
        self.advance(end_time)
        return self.output_stream()

    # output

    def output_enabled_for(self, system):
        enabled = False
        for time, value in self.enable_changes:
            if time <= system.close_time - self.margin:
                enabled = value
            elif time < system.close_time + self.latency:
                self.hazard("output enable changes while a sweep is sent", time)
        return enabled

    def output_stream(self):
        """Lines of the out stream: ('out', payload) and ('resync',)."""
        stream = []
        resync = False
        for system in self.sweeps:
            if system.close_time is None or system.aborted_time is not None:
                continue
            if system.uncertain:
                # a cut sweep may send any prefix of its payloads before the next header
                if not resync:
                    stream.append(("resync",))
                    resync = True
                header, output = self.compute(system)
                stream += [("maybe", p) for p in packets.sweep_payloads(header, output)]
                continue
            if not self.output_enabled_for(system):
                continue
            resync = False
            header, output = self.compute(system)
            stream += [("out", p) for p in packets.sweep_payloads(header, output)]
        return stream

    def compute(self, system):
        """Header and output map of one closed system sweep."""
        v = self.variant
        table = system.table
        builds = [None, None]
        for head, sweep in enumerate(system.heads):
            if sweep is not None:
                builds[head] = arith.build_head(sweep.points(), table.rotation[head], table.translation[head],
                                                table.roi, v.rows, v.cols)
        present = [b for b in builds if b is not None]
        header = packets.SweepHeader(sequence=system.sequence, commit=system.commit, rows=v.out_rows,
                                     positions=v.out_cols, restart=system.restart)
        header.points_received = sum(b.received for b in present)
        header.points_in_roi = sum(b.in_roi for b in present)
        header.dropped_outside_grid = sum(b.outside_grid for b in present)

        pillars = arith.join(builds)
        if system.short:
            header.dropped_pillar_limit = header.points_in_roi - header.dropped_outside_grid
            header.dropped_pillars = pillars.occupied_cells
            output = np.broadcast_to(arith.bias_only_row(table, v.out_cols), (v.out_rows, v.out_cols, 32)).copy()
        else:
            z = arith.encode_direct(pillars, table.roi, v.cols, table)
            grid = arith.scatter(pillars, z, table, v.rows, v.cols)
            output = arith.convolution(grid, table)
            system.busy_rows = busy_output_rows(grid)
            header.pillars = len(pillars.cells)
            header.dropped_pillar_full = sum(b.full for b in present) + pillars.full
            header.dropped_pillar_limit = sum(b.limit for b in present) + pillars.limit
            header.dropped_pillars = pillars.occupied_cells - len(pillars.cells)

        flags = packets.FLAG_SHORT if system.short else 0
        numbers, stamps, missing = [0, 0], [0, 0], [0, 0]
        for head, sweep in enumerate(system.heads):
            if sweep is None:
                flags |= packets.FLAG_HEAD0_ABSENT << head
                continue
            if sweep.cause == "lost":
                flags |= packets.FLAG_HEAD0_LOST << head
            numbers[head] = sweep.number
            stamps[head] = sweep.timestamp
            missing[head] = sweep.missing
        header.flags = flags
        header.sweep_numbers, header.timestamps = tuple(numbers), tuple(stamps)
        header.missing, header.discarded = tuple(missing), tuple(system.discarded)
        return header, output


def busy_output_rows(grid):
    """Output rows that read at least one occupied input row."""
    occupied = np.zeros(grid.shape[0] + 2, dtype=bool)
    occupied[1:-1] = grid.any(axis=(1, 2))
    return int((occupied[0:-2:2] | occupied[1:-1:2] | occupied[2::2]).sum())
