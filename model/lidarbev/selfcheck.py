"""Quick self-checks of the model: python3 -m lidarbev.selfcheck [CASE.json ...]"""
import json
import sys
import zlib

import numpy as np

from . import arith, ethernet, scenes
from .device import MS, US, Device, TimingHazard
from .params import occupied_outputs


def check_framing():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ethernet.ip_checksum(header) == 0xB861
    frame = ethernet.udp_frame(ethernet.port_mac(1), bytes(6), bytes(4), ethernet.port_ip(1), 1, 7400, b"x")
    assert ethernet.parse_frame(frame, ethernet.port_mac(1), ethernet.port_ip(1)).payload == b"x"
    for kind in ("fcs", "ip_checksum", "udp_port"):
        bad = scenes.corrupt_frame(frame, kind)
        parsed = ethernet.parse_frame(bad, ethernet.port_mac(1), ethernet.port_ip(1))
        assert parsed is None or parsed.dst_port != 7400, kind


def sweeps_of(case):
    scene = scenes.build(case)
    device = Device(scene.variant, 0)
    items = scenes.schedule(scene.frames, scene.resets, [0, 0, 0])
    device.run(items, max(i.end for i in items) + 100 * MS)
    return scene, device, [s for s in device.sweeps if s.close_time is not None and s.aborted_time is None]


def check_encoder_forms(case, plant=False):
    """Direct and decomposed encoder agree on every pillar; returns the number compared."""
    scene, device, sweeps = sweeps_of(case)
    v = scene.variant
    compared = 0
    for system in sweeps:
        table = system.table
        builds = [arith.build_head(hs.points(), table.rotation[h], table.translation[h], table.roi, v.rows, v.cols)
                  if hs is not None else None for h, hs in enumerate(system.heads)]
        pillars = arith.join(builds)
        direct = arith.encode_direct(pillars, table.roi, v.cols, table)
        if plant:
            table.enc_weight = table.enc_weight.copy()
            table.enc_weight[5, 7] += 1
        decomposed = arith.encode_decomposed(pillars, table.roi, v.cols, table)
        if not np.array_equal(direct, decomposed):
            raise AssertionError(f"encoder forms differ in sweep {system.sequence}")
        compared += direct.size
    return compared


def slow_grid(system, variant):
    """Grid and drop counts of one sweep, point by point with plain Python integers."""
    table = system.table
    xmin, xmax, ymin, ymax, zmin, zmax = table.roi
    cells_seen, pillars, drops = set(), [], {"full": 0, "limit": 0}
    head_pillars = [{}, {}]
    for h, sweep in enumerate(system.heads):
        if sweep is None:
            continue
        rotation, translation = table.rotation[h].tolist(), table.translation[h].tolist()
        next_id = 0
        for p in sweep.points():
            point = (int(p["x"]), int(p["y"]), int(p["z"]))
            v = [((sum(rotation[i][k] * point[k] for k in range(3)) + 8192) >> 14) + translation[i]
                 for i in range(3)]
            if not (xmin <= v[0] <= xmax and ymin <= v[1] <= ymax and zmin <= v[2] <= zmax):
                continue
            row, col = (v[0] - xmin) >> 5, (v[1] - ymin) >> 5
            if row >= variant.rows or col >= variant.cols:
                continue
            cell = (row, col)
            cells_seen.add(cell)
            if cell not in head_pillars[h]:
                if next_id == 8192:
                    head_pillars[h][cell] = None
                else:
                    head_pillars[h][cell] = (next_id, [])
                    next_id += 1
            entry = head_pillars[h][cell]
            if entry is None:
                drops["limit"] += 1
            elif len(entry[1]) == 32:
                drops["full"] += 1
            else:
                entry[1].append((v[0], v[1], v[2], int(p["r"])))

    # join
    order0 = sorted((e[0], c, e[1]) for c, e in head_pillars[0].items() if e is not None)
    joined = {c: list(points) for _, c, points in order0}
    pillars = [c for _, c, _ in order0]
    for _, c, points in sorted((e[0], c, e[1]) for c, e in head_pillars[1].items() if e is not None):
        if c not in joined:
            if len(pillars) == 8192:
                drops["limit"] += len(points)
                continue
            joined[c] = []
            pillars.append(c)
        room = 32 - len(joined[c])
        joined[c] += points[:room]
        drops["full"] += max(0, len(points) - room)

    # encoder
    grid = np.zeros((variant.rows, variant.cols, 32), dtype=np.uint8)
    w, b = table.enc_weight.tolist(), table.enc_bias.tolist()
    for row, col in pillars:
        points = joined[(row, col)]
        n = len(points)
        centroid = [sum(p[i] for p in points) // n for i in range(3)]
        centre = (xmin + 32 * row + 16, ymin + 32 * col + 16)
        for c in range(32):
            best = None
            for x, y, z, r in points:
                f = (x, y, z, r, x - centroid[0], y - centroid[1], z - centroid[2], x - centre[0], y - centre[1])
                a = b[c] + sum(w[c][k] * f[k] for k in range(9))
                best = a if best is None else max(best, a)
            m, s, zp = int(table.enc_mult[c]), int(table.enc_shift[c]), table.enc_zp
            q = min(max(zp + ((best * m + (1 << (s - 1))) >> s), 0), 255)
            grid[row, col, c] = max(q, zp) - zp
    return grid, len(pillars), drops, len(cells_seen) - len(pillars)


def slow_output(grid, table, positions):
    """Convolution outputs at a few (row, position) pairs, loop by loop."""
    rows, cols, _ = grid.shape
    values = []
    for r, j in positions:
        for o in range(32):
            acc = int(table.conv_bias[o])
            for i in range(32):
                for ky in range(3):
                    for kx in range(3):
                        y, x = 2 * r - 1 + ky, 2 * j - 1 + kx
                        if 0 <= y < rows and 0 <= x < cols:
                            acc += int(table.conv_weight[o, i, ky, kx]) * int(grid[y, x, i])
            m, s, zp = int(table.conv_mult[o]), int(table.conv_shift[o]), table.conv_zp
            q = min(max(zp + ((acc * m + (1 << (s - 1))) >> s), 0), 255)
            values.append(max(q, zp) - zp)
    return values


def fast_grid(system, variant):
    table = system.table
    builds = [arith.build_head(hs.points(), table.rotation[h], table.translation[h], table.roi, variant.rows,
                               variant.cols) if hs is not None else None for h, hs in enumerate(system.heads)]
    pillars = arith.join(builds)
    z = arith.encode_direct(pillars, table.roi, variant.cols, table)
    return pillars, arith.scatter(pillars, z, table, variant.rows, variant.cols)


def check_against_loops(case, plant=False):
    """The vectorized datapath against slow_grid and slow_output on every sweep of a case."""
    scene, device, sweeps = sweeps_of(case)
    v = scene.variant
    rng = np.random.default_rng(1)
    for system in sweeps:
        if system.short:
            continue
        header, output = device.compute(system)
        grid, pillars, drops, dropped_pillars = slow_grid(system, v)
        if plant:
            grid[grid.any(axis=2)] ^= 1
        if not np.array_equal(grid, fast_grid(system, v)[1]):
            raise AssertionError(f"sweep {system.sequence} grid differs from the loop model")
        counts = (header.pillars, header.dropped_pillar_full, header.dropped_pillar_limit, header.dropped_pillars)
        if counts != (pillars, drops["full"], drops["limit"], dropped_pillars):
            raise AssertionError(f"sweep {system.sequence} counts {counts} against {pillars, drops, dropped_pillars}")
        occupied = np.flatnonzero(grid.any(axis=(1, 2)))
        picks = [(int(r) // 2, int(rng.integers(0, v.out_cols))) for r in rng.choice(occupied, 4)]
        picks += [(0, 0), (v.out_rows - 1, v.out_cols - 1)]
        fast = [int(x) for r, j in picks for x in output[r, j]]
        if fast != slow_output(grid, system.table, picks):
            raise AssertionError(f"sweep {system.sequence} output differs from the loop model")


def spread(case):
    """Histogram of grid values and of convolution outputs next to pillars, first sweep."""
    scene, device, sweeps = sweeps_of(case)
    system = sweeps[0]
    _, grid = fast_grid(system, scene.variant)
    output = arith.convolution(grid, system.table)
    near = output[occupied_outputs(grid)]
    bins = (0, 1, 32, 64, 128, 192, 255, 256)
    return (np.histogram(grid[grid.any(axis=2)], bins=bins)[0], np.histogram(near, bins=bins)[0])


def hazard_caught():
    """A head silence 20 us past LOST_TIMEOUT must stop the model."""
    scene = scenes.Scene({"variant": "surround", "seed": 3, "scene": "none"})
    scene.board_reset(0, 1000)
    start = scenes.first_start(scene)
    scene.head_sweep(0, start, scene.objects(0, 10, 8, 30), packet_points=16,
                     resume=(scene.timers[0] * US + 20 * US, 4))
    scene.calibrate()
    scene.setup()
    device = Device(scene.variant, 0)
    items = scenes.schedule(scene.frames, scene.resets, [0, 0, 0])
    try:
        device.run(items, max(i.end for i in items) + 100 * MS)
    except TimingHazard:
        return True
    return False


def planted_faults_caught(case):
    caught = 0
    for check in (check_encoder_forms, check_against_loops):
        try:
            check(case, plant=True)
        except AssertionError:
            caught += 1
    return caught == 2


def main(argv):
    check_framing()
    print("framing ok")
    first = json.load(open(argv[0])) if argv else {"variant": "highway", "seed": 5, "scene": "sparse"}
    if not planted_faults_caught(first):
        sys.exit("a planted fault was not caught")
    print("planted faults caught")
    if not hazard_caught():
        sys.exit("a timing hazard was not caught")
    print("planted timing hazard caught")
    failed = 0
    for path in argv or [None]:
        case = json.load(open(path)) if path else first
        try:
            n = check_encoder_forms(case)
            check_against_loops(case)
            grid_hist, out_hist = spread(case)
            print(f"{path}: {n} encoder values agree, loop model agrees, grid {grid_hist.tolist()}, "
                  f"output {out_hist.tolist()}")
        except AssertionError as error:
            failed += 1
            print(f"{path}: {error}")
    print(f"{len(argv or [None]) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
