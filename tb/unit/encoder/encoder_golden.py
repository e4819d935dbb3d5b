"""Integer golden of the pillar encoder: join, direct-form features, requantizer, header."""

import numpy as np

VARIANTS = {0: (512, 256), 1: (320, 320), 2: (544, 256)}

SLOT_BASE = 0x080000
MAP_BASE = 0x280000
RECORD_BASE = 0x380000
GRID_BASE = 0x400000
GRID_STRIDE = 0x140000
MAX_PILLARS = 8192
MAX_POINTS = 32


def slot_addr(head, set_index, pillar, k):
    return SLOT_BASE + 0x80000 * (2 * head + set_index) + 64 * pillar + 2 * k


def map_addr(head, set_index, cell):
    return MAP_BASE + 0x40000 * (2 * head + set_index) + cell


def record_addr(head, set_index, pillar):
    return RECORD_BASE + 0x2000 * (2 * head + set_index) + pillar


def requantize(z, mult, shift, zero_point):
    q = zero_point + ((z * mult + (1 << (shift - 1))) >> shift)
    q = min(max(q, 0), 255)
    return max(q, zero_point) - zero_point


def encode_direct(points, row, col, params, roi):
    """Spec's direct form: nine features per point, then max, requantizer, ReLU."""
    xmin, ymin = roi[0], roi[2]
    n = len(points)
    cx = sum(p[0] for p in points) // n
    cy = sum(p[1] for p in points) // n
    cz = sum(p[2] for p in points) // n
    px = xmin + 32 * row + 16
    py = ymin + 32 * col + 16
    if "weight_array" not in params:
        params["weight_array"] = np.array(params["weight"], dtype=np.int64)
        params["bias_array"] = np.array(params["bias"], dtype=np.int64)
    p = np.array(points, dtype=np.int64)
    features = np.column_stack([p[:, 0], p[:, 1], p[:, 2], p[:, 3], p[:, 0] - cx, p[:, 1] - cy,
                                p[:, 2] - cz, p[:, 0] - px, p[:, 1] - py])
    a = features @ params["weight_array"].T + params["bias_array"]
    best = a.max(axis=0)
    return [requantize(int(best[c]), params["mult"][c], params["shift"][c], params["zp"])
            for c in range(32)]


def max_terms_decomposed(points, row, col, params, roi):
    """Decomposed form, max(W'p) + d, per channel before requantization."""
    xmin, ymin = roi[0], roi[2]
    n = len(points)
    cx = sum(p[0] for p in points) // n
    cy = sum(p[1] for p in points) // n
    cz = sum(p[2] for p in points) // n
    px = xmin + 32 * row + 16
    py = ymin + 32 * col + 16
    result = []
    for c in range(32):
        w = params["weight"][c]
        wx, wy, wz, wr = w[0] + w[4] + w[7], w[1] + w[5] + w[8], w[2] + w[6], w[3]
        d = params["bias"][c] - w[4] * cx - w[5] * cy - w[6] * cz - w[7] * px - w[8] * py
        result.append(max(wx * x + wy * y + wz * z + wr * r for (x, y, z, r) in points) + d)
    return result


def max_terms_direct(points, row, col, params, roi):
    xmin, ymin = roi[0], roi[2]
    n = len(points)
    cx = sum(p[0] for p in points) // n
    cy = sum(p[1] for p in points) // n
    cz = sum(p[2] for p in points) // n
    px = xmin + 32 * row + 16
    py = ymin + 32 * col + 16
    result = []
    for c in range(32):
        w = params["weight"][c]
        best = None
        for (x, y, z, r) in points:
            f = (x, y, z, r, x - cx, y - cy, z - cz, x - px, y - py)
            a = params["bias"][c] + sum(w[k] * f[k] for k in range(9))
            best = a if best is None else max(best, a)
        result.append(best)
    return result


def join(sweep):
    """Returns encoded pillars [(row, col, points)] and the join's drop counts."""
    heads = sweep["heads"]
    pillars = []
    full = 0
    limit = 0
    h0 = heads[0]["pillars"] if heads[0]["present"] else []
    h1 = heads[1]["pillars"] if heads[1]["present"] else []
    by_cell1 = {(p["row"], p["col"]): i for i, p in enumerate(h1)}
    joined = set()
    for p in h0:
        pts = list(p["points"])
        i1 = by_cell1.get((p["row"], p["col"]))
        if i1 is not None:
            joined.add(i1)
            other = h1[i1]["points"]
            room = MAX_POINTS - len(pts)
            full += max(0, len(other) - room)
            pts += other[:room]
        pillars.append((p["row"], p["col"], pts))
    for i, p in enumerate(h1):
        if i in joined:
            continue
        if len(pillars) < MAX_PILLARS:
            pillars.append((p["row"], p["col"], list(p["points"])))
        else:
            limit += len(p["points"])
    return pillars, full, limit


def expected(sweep, variant):
    """Expected grid words, row bitmap and header bytes of one sweep."""
    rows, cols = VARIANTS[variant]
    params = sweep["params"]
    roi = sweep["roi"]
    heads = sweep["heads"]
    short = sweep["short"]
    pillars, join_full, join_limit = join(sweep)
    if short:
        pillars_out = []
    else:
        pillars_out = pillars

    grid = {}
    row_bits = 0
    base = GRID_BASE + GRID_STRIDE * sweep["grid_buf"]
    for (row, col, pts) in pillars_out:
        g = encode_direct(pts, row, col, params, roi)
        cell = row * cols + col
        for w in range(8):
            word = g[4 * w] | (g[4 * w + 1] << 8) | (g[4 * w + 2] << 16) | (g[4 * w + 3] << 24)
            grid[base + 8 * cell + w] = word
        row_bits |= 1 << row

    occupied = set()
    for h in (0, 1):
        if heads[h]["present"]:
            occupied |= set(heads[h]["cells"])
    recv = sum(heads[h]["received"] for h in (0, 1) if heads[h]["present"])
    inside = sum(heads[h]["inside"] for h in (0, 1) if heads[h]["present"])
    outside = sum(heads[h]["outside"] for h in (0, 1) if heads[h]["present"])
    b_full = sum(heads[h]["full"] for h in (0, 1) if heads[h]["present"])
    b_limit = sum(heads[h]["limit"] for h in (0, 1) if heads[h]["present"])
    if short:
        kept = inside - outside - b_full - b_limit
        d_full, d_limit, encoded = b_full, b_limit + kept, 0
    else:
        d_full, d_limit, encoded = b_full + join_full, b_limit + join_limit, len(pillars)
    dropped_pillars = min(len(occupied) - encoded, 65535)

    rec = sweep["record"]
    p0, p1 = heads[0]["present"], heads[1]["present"]
    flags = (rec["lost0"] << 0) | (rec["lost1"] << 1) | ((not p0) << 2) | ((not p1) << 3) | (short << 4)
    fields = [
        (1, 0x01), (1, 1), (2, rec["seq"]), (1, flags), (1, rec["commit"]),
        (2, rows // 2), (2, cols // 2),
        (2, rec["sweep0"] if p0 else 0), (2, rec["sweep1"] if p1 else 0),
        (2, encoded),
        (4, rec["ts0"] if p0 else 0), (4, rec["ts1"] if p1 else 0),
        (4, recv), (4, inside), (4, outside), (4, d_full), (4, d_limit),
        (2, dropped_pillars),
        (2, rec["missing0"] if p0 else 0), (2, rec["missing1"] if p1 else 0),
        (2, rec["discarded0"] if p0 else 0), (2, rec["discarded1"] if p1 else 0),
        (2, rec["aborted"]), (4, 0), (4, 0),
    ]
    header = b"".join((v & ((1 << (8 * n)) - 1)).to_bytes(n, "little") for n, v in fields)
    assert len(header) == 64
    return grid, row_bits, header, len(pillars_out)
