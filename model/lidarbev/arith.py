from dataclasses import dataclass

import numpy as np

PILLAR_LIMIT = 8192
POINT_CAP = 32


def transform(points, rotation, translation):
    p = np.stack([points["x"], points["y"], points["z"]], axis=1).astype(np.int64)
    return ((p @ np.asarray(rotation, dtype=np.int64).T + (1 << 13)) >> 14) + np.asarray(translation, dtype=np.int64)


def inside_roi(v, roi):
    xmin, xmax, ymin, ymax, zmin, zmax = roi
    return ((v[:, 0] >= xmin) & (v[:, 0] <= xmax) & (v[:, 1] >= ymin) & (v[:, 1] <= ymax)
            & (v[:, 2] >= zmin) & (v[:, 2] <= zmax))


def grid_index(v, roi):
    return (v[:, 0] - roi[0]) >> 5, (v[:, 1] - roi[2]) >> 5


def requantize(z, multiplier, shift, zero_point):
    z = np.asarray(z, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    q = zero_point + ((z * np.asarray(multiplier, dtype=np.int64) + (np.int64(1) << (shift - 1))) >> shift)
    q = np.clip(q, 0, 255)
    return (np.maximum(q, zero_point) - zero_point).astype(np.uint8)


@dataclass
class HeadBuild:
    """One head's in-grid points after its builder, in arrival order."""
    v: np.ndarray           # vehicle x, y, z of in-grid points
    r: np.ndarray           # intensity
    cell: np.ndarray
    pillar: np.ndarray      # pillar ID of each point, -1 when the cell got none
    kept: np.ndarray        # point joined its pillar
    pillar_cells: np.ndarray
    received: int
    in_roi: int
    outside_grid: int
    full: int
    limit: int


def build_head(points, rotation, translation, roi, rows, cols):
    v = transform(points, rotation, translation)
    keep = inside_roi(v, roi)
    in_roi = int(keep.sum())
    row, col = grid_index(v, roi)
    in_grid = keep & (row < rows) & (col < cols)
    v = v[in_grid]
    r = np.asarray(points["r"], dtype=np.int64)[in_grid]
    cell = row[in_grid] * cols + col[in_grid]

    # pillar IDs in order of first appearance
    unique_cells, first_seen, inverse = np.unique(cell, return_index=True, return_inverse=True)
    appearance = np.empty(len(unique_cells), dtype=np.int64)
    appearance[np.argsort(first_seen, kind="stable")] = np.arange(len(unique_cells))
    pillar = appearance[inverse]
    pillar[pillar >= PILLAR_LIMIT] = -1

    # position of each point within its cell
    order = np.argsort(inverse, kind="stable")
    group_start = np.zeros(len(unique_cells), dtype=np.int64)
    group_start[1:] = np.cumsum(np.bincount(inverse, minlength=len(unique_cells)))[:-1]
    rank = np.empty(len(cell), dtype=np.int64)
    rank[order] = np.arange(len(cell)) - group_start[inverse[order]]

    has_pillar = pillar >= 0
    kept = has_pillar & (rank < POINT_CAP)
    pillar_cells = unique_cells[np.argsort(first_seen, kind="stable")][:PILLAR_LIMIT]
    return HeadBuild(v, r, cell, pillar, kept, pillar_cells, len(points), in_roi,
                     in_roi - len(cell), int((has_pillar & ~kept).sum()), int((~has_pillar).sum()))


@dataclass
class Pillars:
    cells: np.ndarray       # cell of each encoded pillar, in pillar order
    point_pillar: np.ndarray
    v: np.ndarray
    r: np.ndarray
    full: int               # points dropped by the join, pillar full
    limit: int              # points dropped by the join, pillar limit
    occupied_cells: int


def join(builds):
    """The sweep's pillars from one or two head builds (None for an absent head)."""
    head0, head1 = builds
    parts_v, parts_r, parts_pillar, cells = [], [], [], []
    full = limit = 0
    occupied = set()

    if head0 is not None:
        cells.append(head0.pillar_cells)
        parts_v.append(head0.v[head0.kept])
        parts_r.append(head0.r[head0.kept])
        parts_pillar.append(head0.pillar[head0.kept])
        occupied.update(np.unique(head0.cell).tolist())
    head0_cells = cells[0] if cells else np.zeros(0, dtype=np.int64)
    head0_slot = {int(c): i for i, c in enumerate(head0_cells)}
    count = np.bincount(parts_pillar[0], minlength=len(head0_cells)) if cells else np.zeros(0, np.int64)

    if head1 is not None:
        occupied.update(np.unique(head1.cell).tolist())
        # head 1 pillars in ID order: joined to head 0's pillar or new
        new_cells = []
        target = np.full(len(head1.pillar_cells), -1, dtype=np.int64)
        next_slot = len(head0_cells)
        for pid, c in enumerate(head1.pillar_cells.tolist()):
            if c in head0_slot:
                target[pid] = head0_slot[c]
            elif next_slot < PILLAR_LIMIT:
                target[pid] = next_slot
                new_cells.append(c)
                next_slot += 1
        cells.append(np.asarray(new_cells, dtype=np.int64))

        kept = np.flatnonzero(head1.kept)
        slot = target[head1.pillar[kept]]
        limit += int((slot < 0).sum())
        kept, slot = kept[slot >= 0], slot[slot >= 0]

        # room left in head 0 pillars, head 1 points in arrival order
        total = np.concatenate([count, np.zeros(next_slot - len(count), dtype=np.int64)])
        order = np.argsort(slot, kind="stable")
        slot_sorted = slot[order]
        starts = np.searchsorted(slot_sorted, slot_sorted, side="left")
        rank = np.empty(len(slot), dtype=np.int64)
        rank[order] = np.arange(len(slot)) - starts
        fits = total[slot] + rank < POINT_CAP
        full += int((~fits).sum())
        parts_v.append(head1.v[kept[fits]])
        parts_r.append(head1.r[kept[fits]])
        parts_pillar.append(slot[fits])

    all_cells = np.concatenate(cells) if cells else np.zeros(0, dtype=np.int64)
    return Pillars(all_cells, np.concatenate(parts_pillar) if parts_pillar else np.zeros(0, np.int64),
                   np.concatenate(parts_v) if parts_v else np.zeros((0, 3), np.int64),
                   np.concatenate(parts_r) if parts_r else np.zeros(0, np.int64),
                   full, limit, len(occupied))


def features(pillars, roi, cols):
    """The nine features of every kept point, and its pillar."""
    n = np.bincount(pillars.point_pillar, minlength=len(pillars.cells))
    sums = [np.bincount(pillars.point_pillar, weights=pillars.v[:, axis], minlength=len(pillars.cells))
            for axis in range(3)]
    centroid = [np.round(s).astype(np.int64) // n for s in sums]
    row, col = pillars.cells // cols, pillars.cells % cols
    centre_x = roi[0] + 32 * row + 16
    centre_y = roi[2] + 32 * col + 16

    p = pillars.point_pillar
    x, y, z = pillars.v[:, 0], pillars.v[:, 1], pillars.v[:, 2]
    f = np.stack([x, y, z, pillars.r, x - centroid[0][p], y - centroid[1][p], z - centroid[2][p],
                  x - centre_x[p], y - centre_y[p]], axis=1)
    return f.astype(np.int64), centroid, (centre_x, centre_y)


def pillar_max(values, point_pillar, pillar_count):
    order = np.argsort(point_pillar, kind="stable")
    starts = np.searchsorted(point_pillar[order], np.arange(pillar_count))
    return np.maximum.reduceat(values[order], starts, axis=0)


def encode_direct(pillars, roi, cols, table):
    """Pre-requantizer maximum z of every pillar and channel, nine features a point."""
    if len(pillars.cells) == 0:
        return np.zeros((0, 32), dtype=np.int64)
    f, _, _ = features(pillars, roi, cols)
    a = f @ table.enc_weight.T + table.enc_bias
    return pillar_max(a, pillars.point_pillar, len(pillars.cells))


def encode_decomposed(pillars, roi, cols, table):
    """The same z as the hardware forms it: max of W'p, then the per-pillar term d."""
    if len(pillars.cells) == 0:
        return np.zeros((0, 32), dtype=np.int64)
    w = table.enc_weight
    w_point = np.stack([w[:, 0] + w[:, 4] + w[:, 7], w[:, 1] + w[:, 5] + w[:, 8], w[:, 2] + w[:, 6], w[:, 3]],
                       axis=1)
    p = np.concatenate([pillars.v, pillars.r[:, None]], axis=1).astype(np.int64)
    _, centroid, centre = features(pillars, roi, cols)
    d = (table.enc_bias[None, :] - np.outer(centroid[0], w[:, 4]) - np.outer(centroid[1], w[:, 5])
         - np.outer(centroid[2], w[:, 6]) - np.outer(centre[0], w[:, 7]) - np.outer(centre[1], w[:, 8]))
    return pillar_max(p @ w_point.T, pillars.point_pillar, len(pillars.cells)) + d


def scatter(pillars, z, table, rows, cols):
    grid = np.zeros((rows * cols, 32), dtype=np.uint8)
    if len(pillars.cells):
        grid[pillars.cells] = requantize(z, table.enc_mult, table.enc_shift, table.enc_zp)
    return grid.reshape(rows, cols, 32)


def convolution_acc(grid, table):
    """Accumulators of the stride-2 3x3 convolution with padding 1, (rows/2, cols/2, 32)."""
    rows, cols, _ = grid.shape
    padded = np.zeros((rows + 2, cols + 2, 32), dtype=np.float64)
    padded[1:-1, 1:-1] = grid
    acc = np.zeros((rows // 2, cols // 2, 32), dtype=np.float64)
    # float64 sums stay exact: at most 288 terms of 255 x 128 plus a 24-bit bias
    for ky in range(3):
        for kx in range(3):
            window = padded[ky:ky + rows:2, kx:kx + cols:2]
            acc += window @ table.conv_weight[:, :, ky, kx].T.astype(np.float64)
    return acc.astype(np.int64) + table.conv_bias


def convolution(grid, table):
    return requantize(convolution_acc(grid, table), table.conv_mult, table.conv_shift, table.conv_zp)


def bias_only_row(table, positions):
    value = requantize(table.conv_bias, table.conv_mult, table.conv_shift, table.conv_zp)
    return np.broadcast_to(value, (positions, 32)).copy()
