import numpy as np

from . import ethernet, packets
from .device import MS, US, BoardReset, Frame
from .params import TABLES, Table, random_geometry, random_roi, random_table
from .variants import variant as variant_by_name

CONTROLLER_MAC = ethernet.mac_bytes("02:00:00:00:02:00")
CONTROLLER_IP = ethernet.ip_bytes("192.168.10.1")
CONTROLLER_PORT = 7600
DEST_PORT = 7601


def head_mac(h):
    return bytes([0x02, 0, 0, 0, 0x01, h])


def head_ip(h):
    return bytes([192, 168, 10, 100 + h])


class Scene:
    """Timed frames into the three ports, built from planned head sweeps and register traffic."""

    def __init__(self, case):
        self.case = case
        self.settings = case.get("settings", {})
        self.variant = variant_by_name(case["variant"])
        self.rng = np.random.default_rng(case["seed"])
        self.geometry = random_geometry(self.variant.name, self.rng)
        self.roi = random_roi(self.variant, self.rng)
        self.head_ppm = [int(self.rng.integers(-100, 101)) for _ in range(2)]
        self.head_clock_offset = [int(self.rng.integers(0, 1 << 31)) for _ in range(2)]
        self.sweep_number = [int(self.rng.integers(1, 60000)) for _ in range(2)]
        self.frames = []            # (time_ns, port, bytes)
        self.held = {}              # (time_ns, port) of a frame sent as a domain leaves reset: (domain, armed_ns)
        self.resets = []
        self.resets_in_frame = set()    # start times of resets that wait for a frame on port 2
        self.planned = []           # head sweeps: (head, number, start, points, packets)
        self.tag = 0
        self.ns_per_word = self.settings.get("register_ns_per_word", 500)
        self.timers = self.settings.get("timers_us", [500, 5000, 4000])
        self.table = None

    # points

    def cell_points(self, head, cells, counts, interior=4):
        """Head-frame points spread inside the given cells, grouped by cell."""
        rows = np.repeat(np.asarray([c[0] for c in cells], dtype=np.int64), counts)
        cols = np.repeat(np.asarray([c[1] for c in cells], dtype=np.int64), counts)
        n = len(rows)
        xmin, xmax, ymin, ymax, zmin, zmax = self.roi
        v = np.stack([xmin + 32 * rows + self.rng.integers(interior, 32 - interior, n),
                      ymin + 32 * cols + self.rng.integers(interior, 32 - interior, n),
                      self.rng.integers(zmin + 60, zmax - 60, n)], axis=1)
        return self.to_points(head, v)

    def to_points(self, head, v):
        p = self.geometry.to_head(head, v)
        points = np.zeros(len(p), dtype=packets.POINT_DTYPE)
        points["x"], points["y"], points["z"] = p[:, 0], p[:, 1], p[:, 2]
        points["r"] = self.rng.integers(0, 256, len(p))
        points["ring"] = self.rng.integers(0, 256, len(p))
        return points

    def exact_points(self, head, targets):
        """Head-frame points whose transform hits each target exactly on its given axes (None is free)."""
        rotation = np.asarray(self.geometry.q14[head], dtype=np.int64)
        translation = self.geometry.translation[head]
        result = []
        steps = np.arange(-3, 4)
        offsets = np.stack(np.meshgrid(steps, steps, steps, indexing="ij"), axis=-1).reshape(-1, 3)
        for target in targets:
            guess = np.array([t if t is not None else c for t, c in zip(target, self.roi_centre())])
            candidates = self.geometry.to_head(head, guess)[None, :] + offsets
            v = ((candidates @ rotation.T + (1 << 13)) >> 14) + translation
            match = np.ones(len(v), dtype=bool)
            for axis, t in enumerate(target):
                if t is not None:
                    match &= v[:, axis] == t
            if not match.any():
                raise ValueError(f"no head-{head} point reaches {target} exactly")
            result.append(candidates[np.flatnonzero(match)[0]])
        points = self.to_points(head, np.zeros((len(result), 3)))
        p = np.asarray(result)
        points["x"], points["y"], points["z"] = p[:, 0], p[:, 1], p[:, 2]
        return points

    def roi_centre(self):
        xmin, xmax, ymin, ymax, zmin, zmax = self.roi
        return [(xmin + xmax) // 2, (ymin + ymax) // 2, (zmin + zmax) // 2]

    def band_cells(self, first_row, rows, count, cols=None):
        """Distinct random cells inside a band of grid rows."""
        cols = cols or self.variant.cols
        chosen = self.rng.choice(rows * cols, size=min(count, rows * cols), replace=False)
        return [(first_row + int(c // cols), int(c % cols)) for c in chosen]

    def objects(self, head, first_row, rows, count, max_points=24):
        cells = self.band_cells(first_row, rows, count)
        counts = self.rng.integers(1, max_points + 1, len(cells))
        points = self.cell_points(head, cells, counts)
        return points[self.rng.permutation(len(points))]

    def outside_points(self, head, count):
        """Points past the ROI faces, filtered without being counted as dropped."""
        xmin, xmax, ymin, ymax, zmin, zmax = self.roi
        centre = self.roi_centre()
        v = np.tile(centre, (count, 1))
        axis = self.rng.integers(0, 3, count)
        low = [xmin, ymin, zmin]
        high = [xmax, ymax, zmax]
        for i, a in enumerate(axis):
            distance = int(self.rng.integers(20, 400))
            v[i, a] = low[a] - distance if self.rng.random() < 0.5 else high[a] + distance
        return self.to_points(head, v)

    # head sweeps

    def head_sweep(self, head, start_ns, points, duration_ns=2 * MS, packet_points=None, last_flag=True,
                   skip=(), corrupt=None, stop_after=None, number=None, resume=None, max_spacing=200 * US):
        """Plan one head sweep as packets spread evenly over its duration.

        skip lists packet indices never sent, corrupt maps an index to a frame fault, stop_after ends
        the sweep early (the head falls silent), and resume = (delay_ns, index) holds packets from
        that index back until delay_ns after the packet before it. Returns the send time of every
        packet by index."""
        if number is None:
            number = self.sweep_number[head]
            self.sweep_number[head] = (self.sweep_number[head] + 1) & 0xFFFF or 1
        chunks = []
        i = 0
        while i < len(points):
            size = packet_points or int(self.rng.integers(1, 129))
            chunks.append(points[i:i + size])
            i += size
        if not chunks:
            chunks = [points[:0]]
        count = len(chunks)
        spacing = min(duration_ns // max(count, 1), max_spacing)
        timestamp = self.head_time(head, start_ns)
        sent = {}
        for index, chunk in enumerate(chunks):
            if len(chunk) == 0:
                continue
            if stop_after is not None and index >= stop_after:
                break
            time = start_ns + index * spacing
            if resume is not None and index >= resume[1]:
                time = start_ns + (resume[1] - 1) * spacing + resume[0] + (index - resume[1]) * spacing
            if index in skip:
                continue
            last = last_flag and index == count - 1
            payload = packets.build_head_packet(number, index, last, timestamp, chunk)
            frame = self.head_frame(head, payload)
            if corrupt and index in corrupt:
                frame = corrupt_frame(frame, corrupt[index])
            self.frames.append((int(time), head, frame))
            sent[index] = int(time)
        self.planned.append((head, number, start_ns, points, sent))
        return sent

    def head_time(self, head, time_ns):
        return int(self.head_clock_offset[head] + time_ns / 1000 * (1 + self.head_ppm[head] * 1e-6)) & 0xFFFFFFFF

    def head_frame(self, head, payload):
        return ethernet.udp_frame(ethernet.port_mac(head), head_mac(head), head_ip(head), ethernet.port_ip(head),
                                  packets.HEAD_PORT, packets.HEAD_PORT, payload)

    # register traffic

    def command(self, time_ns, opcode, address, data=(), count=None, release=None):
        count = count if count is not None else max(len(data), 1)
        payload = packets.build_command(opcode, self.tag, address, count, data)
        self.tag = (self.tag + 1) & 0xFF
        frame = ethernet.udp_frame(ethernet.port_mac(2), CONTROLLER_MAC, CONTROLLER_IP, ethernet.port_ip(2),
                                   CONTROLLER_PORT, packets.REGISTER_PORT, payload)
        self.frames.append((int(time_ns), 2, frame))
        if release is not None:
            self.hold(time_ns, 2, *release)
        words = len(data) if opcode == packets.OP_WRITE else count if opcode == packets.OP_READ else 1
        return int(time_ns + 4 * US + self.ns_per_word * words)

    def write(self, time_ns, address, data):
        return self.command(time_ns, packets.OP_WRITE, address, data)

    def read(self, time_ns, address, count=1, release=None):
        return self.command(time_ns, packets.OP_READ, address, count=count, release=release)

    def hold(self, time_ns, port, domain, armed_ns):
        """The frame at time_ns on port goes out as soon as the domain leaves a reset asserted after armed_ns.

        The model takes it at time_ns, which must lie shortly after the release it waits for."""
        self.held[(int(time_ns), port)] = (domain, int(armed_ns))

    def commit(self, time_ns):
        return self.command(time_ns, packets.OP_COMMIT, 0)

    def write_tables(self, time_ns, table, names=None):
        words = table.words()
        for name, base, size, _, _ in TABLES:
            if names is not None and name not in names:
                continue
            for offset in range(0, size, 256):
                time_ns = self.write(time_ns, base + offset, words[name][offset:offset + 256])
        return time_ns

    def write_network(self, time_ns):
        mac = CONTROLLER_MAC
        time_ns = self.write(time_ns, 0x0010, [int.from_bytes(mac[:2], "big"), int.from_bytes(mac[2:], "big"),
                                               int.from_bytes(CONTROLLER_IP, "big"), DEST_PORT])
        time_ns = self.write(time_ns, 0x1000, self.timers)
        return self.write(time_ns, 0x0008, [1])

    def setup(self, time_ns=300 * US):
        """Identity reads, network and timer registers, every table of the write bank, then a commit."""
        time_ns = self.read(time_ns, 0x0000, 2)
        time_ns = self.write_network(time_ns)
        time_ns = self.write_tables(time_ns, self.table)
        time_ns = self.commit(time_ns)
        return self.read(time_ns, 0x0004)

    def arp(self, time_ns, port, target_ip=None):
        if port == 2:
            mac, ip = CONTROLLER_MAC, CONTROLLER_IP
        else:
            mac, ip = head_mac(port), head_ip(port)
        frame = ethernet.arp_request(mac, ip, target_ip or ethernet.port_ip(port))
        self.frames.append((int(time_ns), port, frame))

    def board_reset(self, time_ns, length_ns):
        self.resets.append((int(time_ns), int(length_ns)))

    # calibration and output

    def calibrate(self):
        """Choose the parameter bank from the first planned sweep of each head."""
        first = [None, None]
        for head, _, _, points, _ in self.planned:
            if first[head] is None:
                first[head] = points
        self.table = random_table(self.variant, self.geometry, self.roi, self.rng, first)


def corrupt_frame(frame, kind):
    frame = bytearray(frame)
    if kind == "fcs":
        frame[-1] ^= 0x40
        return bytes(frame)
    if kind == "ip_checksum":
        frame[24] ^= 0x01
    elif kind == "udp_port":
        frame[37] ^= 0x02
    else:
        raise ValueError(kind)
    return bytes(frame[:-4]) + ethernet.fcs(bytes(frame[:-4]))


def schedule(frames, resets, rx_ppm, held=None):
    """Start and end of every frame at the pins, each port sending one frame at a time."""
    held = held or {}
    port_free = [0, 0, 0]
    items = []
    for time, port, data in sorted(frames, key=lambda f: f[0]):
        byte_ns = 8.0 / (1.0 + rx_ppm[port] * 1e-6)
        start = max(time, port_free[port])
        end = start + (8 + len(data)) * byte_ns
        port_free[port] = end + 12 * byte_ns
        release = held.get((time, port))
        items.append(Frame(int(start), int(end), port, data, release[0] if release else None))
    items += [BoardReset(t, t + length) for t, length in resets]
    return items


# scene catalogue

def first_start(scene):
    """Start of the first head sweep, after the setup traffic has been sent."""
    saved = (list(scene.frames), scene.tag, scene.table)
    scene.table = Table.from_words({name: [0] * words for name, _, words, _, _ in TABLES})
    end = scene.setup()
    scene.frames, scene.tag, scene.table = saved
    return int(np.ceil((end + 400 * US) / (500 * US))) * 500 * US


def band_start(scene, rows=8):
    return int(scene.rng.integers(1, scene.variant.rows - rows - 1))


def pair(scene, start, points, offset=400 * US, **options):
    """One head sweep from each head, head 1 starting a little later."""
    scene.head_sweep(0, start, points[0], **options)
    scene.head_sweep(1, start + offset, points[1], **options)


def sparse(scene):
    t0 = first_start(scene)
    for h in range(3):
        scene.arp(t0 - 200 * US, h)
    scene.arp(t0 - 150 * US, 2, ethernet.ip_bytes("192.168.10.77"))
    for k in range(scene.settings.get("sweeps", 2)):
        row = band_start(scene)
        points = []
        for h in range(2):
            p = np.concatenate([scene.objects(h, row, 8, 40), scene.outside_points(h, 20)])
            points.append(p[scene.rng.permutation(len(p))])
        pair(scene, t0 + k * 12 * MS, points)


def overfull(scene):
    t0 = first_start(scene)
    for k in range(2):
        row = band_start(scene, 6)
        cells = scene.band_cells(row, 6, 24)
        shared, own0, own1 = cells[:8], cells[8:16], cells[16:]
        points = [[], []]
        for c in shared:
            for h in range(2):
                points[h].append(scene.cell_points(h, [c], [int(scene.rng.integers(12, 30))]))
        for c in own0:
            points[0].append(scene.cell_points(0, [c], [int(scene.rng.integers(20, 70))]))
        for c in own1:
            points[1].append(scene.cell_points(1, [c], [int(scene.rng.integers(20, 70))]))
        for h in range(2):
            p = np.concatenate(points[h])
            points[h] = p[scene.rng.permutation(len(p))] if k else p
        pair(scene, t0 + k * 12 * MS, points)


def boundary(scene):
    t0 = first_start(scene)
    xmin, xmax, ymin, ymax, zmin, zmax = scene.roi
    rows, cols = scene.variant.rows, scene.variant.cols
    grid_x, grid_y = xmin + 32 * rows, ymin + 32 * cols
    row = band_start(scene, 4)
    x_mid = xmin + 32 * row + 40
    y_mid = ymin + 32 * int(scene.rng.integers(2, cols - 2)) + 7
    z_mid = (zmin + zmax) // 2
    targets = [
        (xmin, y_mid, z_mid), (xmin - 1, y_mid, z_mid), (xmin + 31, y_mid, z_mid), (xmin + 32, y_mid, z_mid),
        (grid_x - 1, y_mid, z_mid), (grid_x, y_mid, z_mid), (xmax, y_mid, z_mid), (xmax + 1, y_mid, z_mid),
        (x_mid, ymin, z_mid), (x_mid, ymin - 1, z_mid), (x_mid, ymin + 32, z_mid),
        (x_mid, grid_y - 1, z_mid), (x_mid, grid_y, z_mid), (x_mid, ymax, z_mid), (x_mid, ymax + 1, z_mid),
        (x_mid, y_mid, zmin), (x_mid, y_mid, zmin - 1), (x_mid, y_mid, zmax), (x_mid, y_mid, zmax + 1),
        (xmin, ymin, zmin), (grid_x - 1, grid_y - 1, zmax), (xmin, grid_y - 1, zmin), (grid_x - 1, ymin, zmax),
        (x_mid + 32, -1, z_mid), (x_mid + 32, 0, z_mid), (-32, y_mid + 32, -1),
    ]
    for k in range(2):
        points = []
        for h in range(2):
            exact = scene.exact_points(h, targets)
            p = np.concatenate([exact, scene.objects(h, row, 3, 10, 6)])
            points.append(p[scene.rng.permutation(len(p))] if k else p)
        pair(scene, t0 + k * 12 * MS, points)


def empty_rows(scene):
    t0 = first_start(scene)
    rows = scene.variant.rows
    even = 2 * int(scene.rng.integers(3, rows // 4))
    odd = even + rows // 3 + 1 - (even + rows // 3 + 1) % 2 + 1
    plan = [[(even - 3, 3), (odd - 3, 3)], [(even, 3), (odd, 3)], [(even - 1, 1), (odd + 3, 2)]]
    for k, bands in enumerate(plan[:scene.settings.get("sweeps", 3)]):
        points = [np.concatenate([scene.objects(h, first, count, 30, 8) for first, count in bands])
                  for h in range(2)]
        pair(scene, t0 + k * 12 * MS, points)


def runs(scene):
    t0 = first_start(scene)
    packet_points = scene.settings.get("packet_points")
    for k in range(2):
        row = band_start(scene, 6)
        cells = scene.band_cells(row, 6, 12)
        points = []
        for h in range(2):
            pieces = []
            pieces.append(scene.cell_points(h, [cells[0]], [50]))
            for i in range(40):
                pieces.append(scene.cell_points(h, [cells[1 + i % 2]], [1]))
            for i in range(36):
                pieces.append(scene.cell_points(h, [cells[3 + i % 3]], [1]))
            for i in range(20):
                pieces.append(scene.cell_points(h, [cells[6 + (i % 2) * (1 + i % 4)]], [2]))
            pieces.append(scene.objects(h, row, 6, 60, 10))
            pieces.append(scene.cell_points(h, [cells[0]], [5]))
            points.append(np.concatenate(pieces))
        pair(scene, t0 + k * 12 * MS, points, packet_points=packet_points)


def pillar_limit(scene):
    t0 = first_start(scene)
    rows = 40
    row = band_start(scene, rows)
    cells = scene.band_cells(row, rows, 9000)
    head0 = scene.cell_points(0, cells[:8400], scene.rng.integers(1, 3, 8400))
    head1 = scene.cell_points(1, cells[4000:4000 + 1200] + cells[8400:9000], scene.rng.integers(1, 4, 1800))
    pair(scene, t0, [head0, head1], duration_ns=4 * MS, packet_points=128)


def packet_loss(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    points = [scene.objects(h, row, 8, 30) for h in range(2)]
    pair(scene, t0, points, packet_points=40, corrupt={0: "fcs"})
    points = [scene.objects(h, row, 8, 30) for h in range(2)]
    scene.head_sweep(0, t0 + 12 * MS, points[0], packet_points=40, skip=(0, 3))
    # head 1 joins late, first seen at index 17, and sits this sweep out
    late = scene.objects(1, row, 8, 60, 30)
    scene.head_sweep(1, t0 + 12 * MS + 400 * US, late, packet_points=24, skip=tuple(range(17)))
    points = [scene.objects(h, row, 8, 30) for h in range(2)]
    pair(scene, t0 + 24 * MS, points, packet_points=40)


def silence_resume(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    lost = scene.timers[0] * US
    points = [scene.objects(h, row, 8, 40) for h in range(2)]
    scene.head_sweep(0, t0, points[0], duration_ns=5 * MS, packet_points=20)
    # head 1 stops after packet 7, stays silent past the timeout, then sends the rest of its sweep
    scene.head_sweep(1, t0 + 300 * US, points[1], duration_ns=2 * MS, packet_points=20,
                     resume=(lost + 300 * US, 8))
    points = [scene.objects(h, row, 8, 40) for h in range(2)]
    pair(scene, t0 + 12 * MS, points)


def late_head_lost(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    for k in range(3):
        points = [scene.objects(h, row, 8, 30) for h in range(2)]
        stop = 3 if k == 1 else None
        scene.head_sweep(0, t0 + k * 12 * MS, points[0], packet_points=32)
        scene.head_sweep(1, t0 + k * 12 * MS + 1500 * US, points[1], packet_points=32, stop_after=stop)


def drift_join(scene):
    scene.head_ppm = [-100, 100]
    t0 = first_start(scene)
    row = band_start(scene)
    period, window = 16 * MS, scene.timers[1] * US
    offsets = [window - 300 * US, window + 300 * US, None]
    for k, offset in enumerate(offsets):
        start = t0 + k * period
        scene.head_sweep(0, int(start * (1 + 100e-6)), scene.objects(0, row, 8, 30))
        if offset is not None:
            scene.head_sweep(1, int((start + offset) * (1 - 100e-6)), scene.objects(1, row, 8, 30))


def antiphase(scene):
    scene.head_ppm = [-200, -200]
    t0 = first_start(scene)
    row = band_start(scene)
    period = 12 * MS * (1 + 200e-6)
    for k in range(3):
        start = t0 + k * period
        scene.head_sweep(0, int(start), scene.objects(0, row, 8, 30))
        scene.head_sweep(1, int(start + period / 2), scene.objects(1, row, 8, 30))


def lost_before_join(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    points = [scene.objects(h, row, 8, 30) for h in range(2)]
    scene.head_sweep(0, t0, points[0], packet_points=24, stop_after=3)
    scene.head_sweep(1, t0 + 1500 * US, points[1], packet_points=24, stop_after=8)
    scene.head_sweep(0, t0 + 12 * MS, scene.objects(0, row, 8, 30))
    pair(scene, t0 + 24 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def short_sweep(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    pair(scene, t0, [scene.objects(h, row, 8, 30) for h in range(2)])
    points = [scene.objects(h, row, 8, 30) for h in range(2)]
    pair(scene, t0 + 3 * MS, points, offset=200 * US, packet_points=16, stop_after=2)
    pair(scene, t0 + 24 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def bad_frames(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    points = [scene.objects(h, row, 8, 40) for h in range(2)]
    scene.head_sweep(0, t0, points[0], packet_points=20, corrupt={2: "fcs", 4: "ip_checksum", 6: "udp_port"})
    scene.head_sweep(1, t0 + 400 * US, points[1], packet_points=20, corrupt={1: "ip_checksum", 5: "fcs"})
    bad = packets.build_head_packet(7, 0, False, 0, scene.objects(0, row, 8, 2, 2))
    scene.frames.append((t0 + 2500 * US, 0, scene.head_frame(0, bad[:1] + b"\x02" + bad[2:])))
    scene.frames.append((t0 + 2600 * US, 0, scene.head_frame(0, bad[:-8])))

    # register traffic with faults
    time = t0 + 4 * MS
    before = len(scene.frames)
    time = scene.read(time, 0x0000)
    scene.frames[before] = (scene.frames[before][0], 2, corrupt_frame(scene.frames[before][2], "fcs"))
    before = len(scene.frames)
    time = scene.read(time, 0x0001)
    scene.frames[before] = (scene.frames[before][0], 2, corrupt_frame(scene.frames[before][2], "udp_port"))
    time = scene.command(time, 0x07, 0x0000)
    time = scene.read(time, 0x9000, 2)
    time = scene.read(time, 0x0100, 2)
    time = scene.write(time, 0x110A, [5, -6 & 0xFFFFFFFF, 7])
    time = scene.read(time, 0x110A, 3)
    time = scene.write(time, 0x1400, [0xFFFF8000, 0x00FFFFFF, 0x12345678])
    time = scene.read(time, 0x1400, 3)
    time = scene.read(time, 0x1000, 4)
    pair(scene, t0 + 12 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def commit_race(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    other = random_table(scene.variant, scene.geometry, scene.roi, scene.rng,
                         [scene.objects(h, row, 8, 30) for h in range(2)])
    start = scene.write_tables(t0, other)
    start = int(np.ceil((start + 400 * US) / MS)) * MS
    scene.head_sweep(0, start, scene.objects(0, row, 8, 30))
    close = max(scene.head_sweep(1, start + 400 * US, scene.objects(1, row, 8, 30)).values())

    # the commit lands just before the close, the next sweep opens just after it
    scene.commit(close - 250 * US)
    second = close + 300 * US
    pair(scene, second, [scene.objects(h, row, 8, 30) for h in range(2)], duration_ns=10 * MS, packet_points=6)
    time = scene.write(second + 1 * MS, 0x1460, [3])
    time = scene.commit(time + 50 * US)
    scene.read(time + 50 * US, 0x0004)
    pair(scene, second + 22 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def conv_reset_weights(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    time = scene.write(t0, 0x0002, [0x10])
    time = scene.write(time, 0x4000, list(range(16)))
    time = scene.read(time, 0x6400, 2)
    time = scene.read(time, 0x1000, 3)
    time = scene.read(time, 0x0002)
    release = scene.write(time, 0x0002, [0])
    time = scene.write(release + 20 * US, 0x6400, [11, 0xFFFFFFF0, 13, 14])
    time = scene.read(time, 0x6400, 4)
    start = int(np.ceil((time + 400 * US) / MS)) * MS
    for k in range(2):
        pair(scene, start + k * 12 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def reset_rx(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    pair(scene, t0, [scene.objects(h, row, 8, 30) for h in range(2)])
    start = t0 + 12 * MS
    times = scene.head_sweep(0, start, scene.objects(0, row, 8, 30), packet_points=16)
    scene.head_sweep(1, start + 40 * US, scene.objects(1, row, 8, 30), packet_points=16)

    # port 0 held in reset over packets 6 to 8, packet 9 arrives just after the release
    scene.write(times[5] + 30 * US, 0x0002, [0x01])
    scene.write(times[9] - 25 * US, 0x0002, [0x00])
    pair(scene, t0 + 24 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def paused_pair(scene, start, row, pause_index, pause_ns):
    """Both heads send a long sweep and fall silent together after packet pause_index - 1."""
    times = []
    for h in range(2):
        times.append(scene.head_sweep(h, start + h * 30 * US, scene.objects(h, row, 8, 60, 30), packet_points=24,
                                      duration_ns=3 * MS, resume=(pause_ns, pause_index)))
    return max(times[0][pause_index - 1], times[1][pause_index - 1])


def reset_pillar(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    quiet = paused_pair(scene, t0, row, 20, 350 * US)
    time = scene.write(quiet + 40 * US, 0x0002, [0x08])
    time = scene.read(time, 0x1000)
    release = scene.write(time + 30 * US, 0x0002, [0x00])
    time = scene.write(release + 20 * US, 0x1000, scene.timers)
    scene.read(time, 0x1000, 3)
    pair(scene, t0 + 12 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def reset_conv(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    pair(scene, t0, [scene.objects(h, row, 8, 30) for h in range(2)])
    reset = t0 + 14 * MS
    time = scene.write(reset, 0x0002, [0x10])
    release = scene.write(time + 100 * US, 0x0002, [0x00])
    time = scene.write(release + 20 * US, 0x6420, [0x1234])
    scene.read(time, 0x6420)
    pair(scene, t0 + 16 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def reset_sys(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    quiet = paused_pair(scene, t0, row, 20, 400 * US)
    reset = quiet + 40 * US
    scene.board_reset(reset, 2 * US)
    time = scene.read(reset + 52 * US, 0x0000)
    time = scene.commit(max(time, reset + 300 * US))
    scene.write_network(time)
    pair(scene, t0 + 12 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def reset_conv_queued(scene):
    # both grid buffers must be clean after power-up, so the second sweep waits only for the convolution
    t0 = first_start(scene) + 28 * MS
    row = band_start(scene)
    pair(scene, t0, [scene.objects(h, row, 8, 30) for h in range(2)])

    # the second sweep is encoded and waits while the first one is still being sent
    pair(scene, t0 + 3600 * US, [scene.objects(h, row, 8, 30) for h in range(2)])
    pair(scene, t0 + 6600 * US, [scene.objects(h, row, 8, 30) for h in range(2)])
    reset = t0 + 7600 * US
    time = scene.write(reset, 0x0002, [0x10])
    release = scene.write(time + 100 * US, 0x0002, [0x00])
    time = scene.command(release, packets.OP_WRITE, 0x6420, [0x1234], release=("conv", reset))
    scene.read(time + 20 * US, 0x6420)


def reset_pillar_taken(scene):
    t0 = first_start(scene) + 20 * MS
    row = band_start(scene)

    # The first sweep has a cell in every other row up to row 258, so the
    # convolution computes those rows slowly and the whole clear after the
    # reset would overtake it there. Both heads share the cells to keep the
    # pillar count, and the encoding time, low.
    cells = [(2 * k, int(scene.rng.integers(0, scene.variant.cols))) for k in range(130)]
    scene.head_sweep(0, t0, scene.cell_points(0, cells, [2] * len(cells)))
    close = max(scene.head_sweep(1, t0 + 400 * US, scene.cell_points(1, cells, [1] * len(cells))).values())

    # a second sweep is still arriving when pillar is reset while the first one is being sent
    for h in range(2):
        scene.head_sweep(h, close + 1 * MS + h * 40 * US, scene.objects(h, row, 8, 30), packet_points=16,
                         duration_ns=5 * MS, stop_after=18)
    reset = close + 4700 * US
    time = scene.write(reset, 0x0002, [0x08])
    release = scene.write(time + 100 * US, 0x0002, [0x00])
    scene.read(release, 0x1000, 3, release=("pillar", reset))
    first = scene.head_sweep(0, release + 10 * US, scene.objects(0, row, 8, 30))
    scene.hold(first[0], 0, "pillar", reset)
    scene.head_sweep(1, release + 400 * US, scene.objects(1, row, 8, 30))


def reset_sys_sending(scene):
    t0 = first_start(scene) + 16 * MS
    row = band_start(scene)
    scene.head_sweep(0, t0, scene.objects(0, row, 8, 30))
    close = max(scene.head_sweep(1, t0 + 400 * US, scene.objects(1, row, 8, 30)).values())
    for h in range(2):
        scene.head_sweep(h, close + 1 * MS + h * 40 * US, scene.objects(h, row, 8, 30), packet_points=16,
                         duration_ns=5 * MS, stop_after=19)

    # The testbench pulls the reset pin once a frame is leaving port 2, up to
    # a few hundred microseconds after this time, so nothing else lands near it.
    reset = close + 5 * MS
    scene.board_reset(reset, 2 * US)
    scene.resets_in_frame.add(reset)
    time = scene.read(reset + 4 * US, 0x0000, release=("sys", reset))
    time = scene.commit(max(time, reset + 1 * MS))
    scene.write_network(time)
    pair(scene, reset + 2 * MS, [scene.objects(h, row, 8, 30) for h in range(2)])


def reset_rx2_bus(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    pair(scene, t0, [scene.objects(h, row, 8, 30) for h in range(2)])

    # the bus must answer again once the rx2 reset has passed, whatever the bit was left at
    reset = t0 + 1 * MS
    time = scene.write(reset, 0x0002, [0x04])
    scene.read(time + 20 * US, 0x0000, release=("rx2", reset))
    scene.read(reset + 1100 * US, 0x0001)


def reset_rx_release(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    for k, head in enumerate((0, 1)):
        start = t0 + k * 12 * MS
        points = [scene.objects(h, row, 8, 30) for h in range(2)]

        # the head's port is reset between packets 5 and 6, and packet 6 arrives at the release
        times = scene.head_sweep(head, start + head * 400 * US, points[head], packet_points=16,
                                 resume=(120 * US, 6))
        reset = times[5] + 40 * US
        time = scene.write(reset, 0x0002, [1 << head])
        release = scene.write(time + 60 * US, 0x0002, [0x00])
        scene.hold(times[6], head, f"rx{head}", reset)
        other = 1 - head
        scene.head_sweep(other, start + other * 400 * US, points[other], packet_points=16)
        if times[6] < release + 4 * US:
            raise ValueError("packet 6 is placed before the release")


def register_order(scene):
    t0 = first_start(scene)
    row = band_start(scene)

    # Each read leaves right behind a write to the same addresses, so it
    # waits in port 2's receive store while the write executes.
    def write_then_read(time, address, data):
        scene.write(time, address, data)
        return scene.read(time, address, len(data))

    time = write_then_read(t0, 0x0012, [0xC0A80A63])
    time = write_then_read(time, 0x0010, [0x1234, 0x56789ABC, 0x0A000001, 0x4321])
    time = write_then_read(time, 0x0000, [0])
    time = write_then_read(time, 0x1000, [scene.timers[0] + 7, scene.timers[1] - 3])
    time = write_then_read(time, 0x1120, [0x18000, 0x7FFF])
    time = write_then_read(time, 0x1400, [0xFFFF8000, 0x00FFFFFF])
    time = write_then_read(time, 0x4000, [5, 0xFF, 0x80])
    time = write_then_read(time, 0x6400, [0x00123456, 0xFFFFFFF0])

    # a read on each side of a write, all three back to back
    scene.read(time, 0x1001)
    time = write_then_read(time, 0x1001, [scene.timers[1] + 11])

    scene.write_network(time)
    start = int(np.ceil((time + 1 * MS) / MS)) * MS
    pair(scene, start, [scene.objects(h, row, 8, 30) for h in range(2)])


def discard_count(scene):
    """Head 0 opens a second system sweep, then sends a late packet of its first one while that is still open."""
    t0 = first_start(scene)
    row = band_start(scene)
    window = scene.timers[1] * US
    first = scene.head_sweep(0, t0, scene.objects(0, row, 8, 30), packet_points=64)
    number = scene.planned[-1][1]
    scene.head_sweep(1, t0 + window - 200 * US, scene.objects(1, row, 8, 30), packet_points=12,
                     duration_ns=3200 * US)
    second = scene.head_sweep(0, t0 + window + 700 * US, scene.objects(0, row, 8, 30), packet_points=64)

    late = packets.build_head_packet(number, len(first), False, scene.head_time(0, t0),
                                     scene.objects(0, row, 8, 4, 4))
    scene.frames.append((second[0] + 50 * US, 0, scene.head_frame(0, late)))


def long_sweep(scene):
    t0 = first_start(scene)
    row = band_start(scene)
    scene.head_sweep(0, t0, scene.objects(0, row, 8, 30))
    # head 1 keeps one sweep going past two head 0 sweeps, so a third system sweep forces the first closed
    scene.head_sweep(1, t0 + 400 * US, scene.objects(1, row, 8, 30), packet_points=2, duration_ns=30 * MS)
    scene.head_sweep(0, t0 + 12 * MS, scene.objects(0, row, 8, 30))
    scene.head_sweep(0, t0 + 24 * MS, scene.objects(0, row, 8, 30))
    scene.head_sweep(1, t0 + 33 * MS, scene.objects(1, row, 8, 30))


def full_sweep(scene):
    t0 = first_start(scene)
    rows, cols = scene.variant.rows, scene.variant.cols
    per_row = scene.settings.get("cells_per_row", 16)
    points = []
    cells = [(r, int(c)) for r in range(rows) for c in scene.rng.choice(cols, per_row, replace=False)]
    for h in range(2):
        if h:
            # head 1 sees most of head 0's cells and a tenth of its own
            moved = scene.rng.choice(len(cells), len(cells) // 10, replace=False)
            cells = list(cells)
            for i in moved:
                cells[i] = (cells[i][0], int(scene.rng.integers(0, cols)))
        counts = scene.rng.integers(1, 19, len(cells))
        counts[scene.rng.choice(len(cells), 200, replace=False)] = 40
        p = scene.cell_points(h, cells, counts)
        p = p[scene.rng.permutation(len(p))][:80000]
        if len(p) < 80000:
            p = np.concatenate([p, scene.outside_points(h, 80000 - len(p))])
        points.append(p)
    lost_at_close = scene.settings.get("head1_lost_at_close", False)
    scene.head_sweep(0, t0, points[0], duration_ns=95 * MS, packet_points=128)
    scene.head_sweep(1, t0 + 20 * MS, points[1], duration_ns=95 * MS, packet_points=128,
                     stop_after=620 if lost_at_close else None)


SCENES = {
    "sparse": sparse, "overfull": overfull, "boundary": boundary, "empty_rows": empty_rows, "runs": runs,
    "pillar_limit": pillar_limit, "packet_loss": packet_loss, "silence_resume": silence_resume,
    "late_head_lost": late_head_lost, "drift_join": drift_join, "antiphase": antiphase,
    "lost_before_join": lost_before_join, "short_sweep": short_sweep, "bad_frames": bad_frames,
    "commit_race": commit_race, "conv_reset_weights": conv_reset_weights, "reset_rx": reset_rx,
    "reset_pillar": reset_pillar, "reset_conv": reset_conv, "reset_sys": reset_sys, "long_sweep": long_sweep,
    "reset_conv_queued": reset_conv_queued, "reset_pillar_taken": reset_pillar_taken,
    "reset_sys_sending": reset_sys_sending, "reset_rx2_bus": reset_rx2_bus, "reset_rx_release": reset_rx_release,
    "full_sweep": full_sweep, "register_order": register_order, "discard_count": discard_count,
}


def build(case):
    """Scene of a case: its frames, board resets and parameter bank."""
    scene = Scene(case)
    scene.board_reset(0, 1 * US)
    SCENES[case["scene"]](scene)
    scene.calibrate()
    scene.setup()
    return scene
