import numpy as np
import pytest

from conftest import make_points, make_table
from lidarbev import arith

ROTATION = [[8192, 0, 0], [-12000, 5000, 7], [3, -16384, 100]]
TRANSLATION = [7, -3, 0]


# rigid transform

@pytest.mark.parametrize("point, expected", [
    ((3, 0, 0), (9, -5, 0)),            # 1.5 rounds up, -2.2 floors
    ((-3, 0, 0), (6, -1, 0)),           # -1.5 rounds up to -1
    ((1, 0, 0), (8, -4, 0)),            # 0.5 rounds up to 1
    ((-1, 0, 0), (7, -2, 0)),           # -0.5 rounds up to 0
    ((-5, 0, 0), (5, 1, 0)),            # -2.5 rounds up to -2
    ((0, 1, 0), (7, -3, -1)),           # -0.5 in z rounds up to 0, then -1 from the rotation sum
    ((100, -200, 30000), (57, -124, 383)),
])
def test_transform_rounding(point, expected):
    v = arith.transform(make_points([point]), ROTATION, TRANSLATION)
    assert tuple(int(a) for a in v[0]) == expected


def test_transform_identity_keeps_negative_points():
    identity = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
    v = arith.transform(make_points([(-32768, -1, 32767)]), identity, [-5, 0, 5])
    assert [int(a) for a in v[0]] == [-32773, -1, 32772]


# ROI and grid index

ROI = (-100, 27, -50, 77, -10, 10)


def test_roi_inclusive_on_every_face():
    inside = [(-100, 0, 0), (27, 0, 0), (0, -50, 0), (0, 77, 0), (0, 0, -10), (0, 0, 10)]
    outside = [(-101, 0, 0), (28, 0, 0), (0, -51, 0), (0, 78, 0), (0, 0, -11), (0, 0, 11)]
    v = np.array(inside + outside, dtype=np.int64)
    assert arith.inside_roi(v, ROI).tolist() == [True] * 6 + [False] * 6


def test_grid_index_floor_from_negative_origin():
    v = np.array([(-100, -50, 0), (-69, -19, 0), (-68, -18, 0), (27, 77, 0)], dtype=np.int64)
    row, col = arith.grid_index(v, ROI)
    assert row.tolist() == [0, 0, 1, 3]
    assert col.tolist() == [0, 0, 1, 3]


def test_upper_bound_points_outside_grid_are_dropped():
    # four 32-unit cells span -100 to 27, so XMAX = 28 and YMAX = 78 reach index 4
    roi = (-100, 28, -50, 78, -10, 10)
    identity = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
    points = make_points([(27, 0, 0), (28, 0, 0), (0, 78, 0), (0, 77, 0), (29, 0, 0), (0, 0, 11)])
    build = arith.build_head(points, identity, [0, 0, 0], roi, 4, 4)
    assert build.received == 6
    assert build.in_roi == 4
    assert build.outside_grid == 2
    assert len(build.cell) == 2
    assert sorted(build.cell.tolist()) == [3 * 4 + 1, 3 * 4 + 3]


# builder caps

IDENTITY = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
OPEN_ROI = (0, 32767, 0, 32767, -100, 100)


def cell_point(row, col, offset=5):
    return (32 * row + offset, 32 * col + offset, 0)


def test_point_cap_per_pillar():
    points = make_points([cell_point(1, 2)] * 40 + [cell_point(0, 0)] * 3)
    build = arith.build_head(points, IDENTITY, [0, 0, 0], OPEN_ROI, 8, 8)
    assert build.full == 8
    assert build.limit == 0
    assert int(build.kept.sum()) == 35
    assert build.kept[:32].all() and not build.kept[32:40].any()
    assert build.pillar_cells.tolist() == [1 * 8 + 2, 0]


def test_pillar_cap_per_head():
    cells = [(i // 128, i % 128) for i in range(8195)]
    xyz = [cell_point(r, c) for r, c in cells] + [cell_point(*cells[8193])] * 4 + [cell_point(*cells[5])]
    build = arith.build_head(make_points(xyz), IDENTITY, [0, 0, 0], OPEN_ROI, 128, 128)
    assert len(build.pillar_cells) == 8192
    assert build.pillar_cells[8191] == 8191
    # cells 8192 to 8194 get no ID: one point each, four more in 8193
    assert build.limit == 3 + 4
    assert build.full == 0
    assert build.pillar[5] == 5 and build.pillar[-1] == 5


def test_pillar_ids_follow_first_appearance():
    points = make_points([cell_point(3, 3), cell_point(0, 1), cell_point(3, 3), cell_point(2, 0)])
    build = arith.build_head(points, IDENTITY, [0, 0, 0], OPEN_ROI, 4, 4)
    assert build.pillar_cells.tolist() == [15, 1, 8]
    assert build.pillar.tolist() == [0, 1, 0, 2]


# join of the two heads

def build(xyz, rows=128, cols=128):
    return arith.build_head(make_points(xyz), IDENTITY, [0, 0, 0], OPEN_ROI, rows, cols)


def test_join_order_head0_then_new_head1_cells():
    head0 = build([cell_point(5, 5), cell_point(1, 1), cell_point(5, 5)], 8, 8)
    head1 = build([cell_point(7, 0), cell_point(1, 1), cell_point(0, 3), cell_point(5, 5)], 8, 8)
    pillars = arith.join([head0, head1])
    assert pillars.cells.tolist() == [45, 9, 56, 3]
    # head 0's kept points come first, then head 1's, each in arrival order
    assert pillars.point_pillar.tolist() == [0, 1, 0, 2, 1, 3, 0]
    assert pillars.occupied_cells == 4


def test_join_point_cap():
    head0 = build([cell_point(2, 2, 3)] * 20 + [cell_point(4, 4)])
    head1 = build([cell_point(2, 2, 9)] * 20)
    pillars = arith.join([head0, head1])
    assert pillars.full == 8
    assert pillars.limit == 0
    in_cell = pillars.point_pillar == 0
    assert int(in_cell.sum()) == 32
    assert pillars.v[in_cell][:20, 0].tolist() == [67] * 20
    assert pillars.v[in_cell][20:, 0].tolist() == [73] * 12


def test_join_pillar_limit_and_dropped_pillars():
    cells0 = [(i // 128, i % 128) for i in range(8192)]
    cells1 = [(100, c) for c in range(5)] + [(0, 0)]
    head0 = build([cell_point(r, c) for r, c in cells0])
    head1 = build([cell_point(r, c) for r, c in cells1] + [cell_point(100, 2)] * 2)
    pillars = arith.join([head0, head1])
    assert len(pillars.cells) == 8192
    assert pillars.limit == 5 + 2
    assert pillars.full == 0
    assert pillars.occupied_cells - len(pillars.cells) == 5


def test_dropped_pillars_count_cells_without_id():
    cells0 = [(i // 128, i % 128) for i in range(8195)]
    head0 = build([cell_point(r, c) for r, c in cells0])
    head1 = build([cell_point(127, 127), cell_point(0, 0)])
    pillars = arith.join([head0, head1])
    assert pillars.occupied_cells == 8196
    assert len(pillars.cells) == 8192
    assert pillars.limit == 1


def test_join_with_head0_absent():
    head1 = build([cell_point(1, 0), cell_point(0, 1)], 4, 4)
    pillars = arith.join([None, head1])
    assert pillars.cells.tolist() == [4, 1]
    assert pillars.occupied_cells == 2


# centroid and features

def test_centroid_floors_negative_sums():
    roi = (-200, 100, -200, 100, -100, 100)
    points = make_points([(-3, -1, -7), (-2, -1, 2)])
    head = arith.build_head(points, IDENTITY, [0, 0, 0], roi, 16, 16)
    pillars = arith.join([head, None])
    f, centroid, centre = arith.features(pillars, roi, 16)
    # sums -5, -2, -5 over two points floor to -3, -1, -3
    assert [int(c[0]) for c in centroid] == [-3, -1, -3]
    # cell (6, 6), centre at 8 on both axes
    assert int(centre[0][0]) == 8
    assert int(centre[1][0]) == 8
    assert f[0].tolist() == [-3, -1, -7, 0, 0, 0, -4, -11, -9]
    assert f[1].tolist() == [-2, -1, 2, 0, 1, 0, 5, -10, -9]


def test_centroid_exact_division():
    roi = (0, 1000, 0, 1000, -100, 100)
    points = make_points([(33, 40, 3), (35, 41, 4), (37, 42, 5)])
    pillars = arith.join([arith.build_head(points, IDENTITY, [0, 0, 0], roi, 8, 8), None])
    _, centroid, _ = arith.features(pillars, roi, 8)
    assert [int(c[0]) for c in centroid] == [35, 41, 4]


# encoder

def test_encode_direct_hand_values():
    roi = (0, 1000, 0, 1000, -100, 100)
    weight = np.zeros((32, 9), np.int64)
    weight[0] = [1, 0, 0, 0, 0, 0, 0, 0, 0]
    weight[1] = [0, 0, 0, 0, -2, 0, 0, 0, 0]
    weight[2] = [0, 0, 0, 1, 0, 0, 0, 0, 3]
    bias = np.zeros(32, np.int64)
    bias[0] = 10
    table = make_table(enc_weight=weight, enc_bias=bias)
    points = make_points([(40, 70, 0), (50, 90, 0)], intensity=[7, 200])
    pillars = arith.join([arith.build_head(points, IDENTITY, [0, 0, 0], roi, 8, 8), None])
    z = arith.encode_direct(pillars, roi, 8, table)
    # centroid x 45, pillar centre (48, 80)
    assert z[0, 0] == 60
    assert z[0, 1] == 10
    assert z[0, 2] == 200 + 30
    assert z[0, 3] == 0


def test_encoder_forms_agree_on_random_data():
    rng = np.random.default_rng(7)
    roi = (-4000, 3000, -2500, 2500, -500, 500)
    for trial in range(6):
        table = make_table(enc_weight=rng.integers(-128, 128, (32, 9)),
                           enc_bias=rng.integers(-(1 << 23), 1 << 23, 32))
        builds = []
        for head in range(2):
            n = int(rng.integers(200, 2000))
            xyz = np.stack([rng.integers(-4000, 3001, n), rng.integers(-2500, 2501, n),
                            rng.integers(-500, 501, n)], axis=1)
            # crowd some cells past the cap
            xyz[: n // 4, :2] = xyz[0, :2] + rng.integers(0, 8, (n // 4, 2))
            points = make_points(xyz, intensity=rng.integers(0, 256, n))
            builds.append(arith.build_head(points, IDENTITY, [0, 0, 0], roi, 218, 156))
        pillars = arith.join(builds)
        direct = arith.encode_direct(pillars, roi, 156, table)
        decomposed = arith.encode_decomposed(pillars, roi, 156, table)
        assert direct.shape == (len(pillars.cells), 32)
        assert np.array_equal(direct, decomposed)


# requantizer

@pytest.mark.parametrize("z, multiplier, shift, zero_point, expected", [
    (1 << 30, 65535, 1, 0, 255),                # clamp high
    (-(1 << 30), 65535, 1, 0, 0),               # clamp low
    (-(1 << 30), 65535, 1, 40, 0),              # clamp low under ReLU
    (509, 1, 1, 0, 255),                        # 254.5 rounds to 255
    (511, 1, 1, 0, 255),                        # 255.5 rounds to 256, clamped
    (507, 1, 1, 0, 254),                        # 253.5 rounds to 254
    (1, 1, 1, 0, 1),                            # 0.5 rounds up
    (2, 1, 2, 0, 1),                            # 0.5 rounds up
    (5, 1, 2, 0, 1),                            # 1.25
    (6, 1, 2, 0, 2),                            # 1.5 rounds up
    (-2, 1, 1, 100, 0),                         # q = 99, below the zero point
    (-1, 1, 1, 100, 0),                         # -0.5 rounds to 0, q = zp
    (1, 1, 1, 100, 1),
    (310, 1, 1, 100, 155),                      # q = 255 exactly
    (312, 1, 1, 100, 155),                      # q = 256 clamps
    ((1 << 39) - 1, 1, 40, 0, 0),
    (1 << 39, 1, 40, 0, 1),
    (3 << 39, 1, 40, 0, 2),
    (1 << 24, 65535, 40, 0, 1),                 # (2^40 - 2^24 + 2^39) >> 40
    ((1 << 23) - 1, 65535, 40, 0, 0),
    (123456789, 0, 1, 0, 0),                    # M = 0
    (123456789, 0, 40, 77, 0),
    (1000, 65535, 20, 3, 62),                   # 62.4990 rounds down
])
def test_requantize_edges(z, multiplier, shift, zero_point, expected):
    g = arith.requantize(np.array([z]), np.array([multiplier]), np.array([shift]), zero_point)
    assert int(g[0]) == expected
    assert g.dtype == np.uint8


def test_requantize_per_channel_vectors():
    z = np.array([[10, 10, 10]])
    g = arith.requantize(z, np.array([1, 3, 65535]), np.array([1, 2, 16]), 0)
    assert g.tolist() == [[5, 8, 10]]


# convolution

def conv_table(bias=0):
    weight = np.zeros((32, 32, 3, 3), np.int64)
    # output 2 reads input 5 with weight 1 + 3 ky + kx
    weight[2, 5] = np.arange(1, 10).reshape(3, 3)
    b = np.zeros(32, np.int64)
    b[2] = bias
    return make_table(conv_weight=weight, conv_bias=b)


def single_cell_grid(row, col, value=1, rows=4, cols=4):
    grid = np.zeros((rows, cols, 32), np.uint8)
    grid[row, col, 5] = value
    return grid


@pytest.mark.parametrize("cell, expected", [
    ((0, 0), {(0, 0): 5}),                      # top-left, ky = kx = 1
    ((0, 3), {(0, 1): 6}),                      # top-right, kx = 2
    ((3, 0), {(1, 0): 8}),                      # bottom-left, ky = 2
    ((3, 3), {(1, 1): 9}),                      # bottom-right
    ((1, 1), {(0, 0): 9, (0, 1): 7, (1, 0): 3, (1, 1): 1}),
    ((2, 2), {(1, 1): 5}),
])
def test_convolution_edges_and_stride(cell, expected):
    acc = arith.convolution_acc(single_cell_grid(*cell, value=3), conv_table(bias=-7))
    assert acc.shape == (2, 2, 32)
    for r in range(2):
        for j in range(2):
            assert acc[r, j, 2] == 3 * expected.get((r, j), 0) - 7, (r, j)
    others = np.delete(acc, 2, axis=2)
    assert not others.any()


def test_convolution_full_grid_padding():
    grid = np.zeros((4, 6, 32), np.uint8)
    grid[:, :, 5] = 1
    acc = arith.convolution_acc(grid, conv_table())
    # top row loses ky = 0, left column loses kx = 0
    assert acc[:, :, 2].tolist() == [[28, 39, 39], [33, 45, 45]]


def test_convolution_output_is_requantized():
    table = conv_table(bias=11)
    table.conv_mult = np.full(32, 3, np.int64)
    table.conv_shift = np.full(32, 2, np.int64)
    table.conv_zp = 4
    out = arith.convolution(single_cell_grid(3, 3, value=200), table)
    # (200 x 9 + 11) x 3 = 5433, (5433 + 2) >> 2 = 1358, clamp 255, less zp
    assert out[1, 1, 2] == 251
    # bias only: (33 + 2) >> 2 = 8, q = 12
    assert out[0, 0, 2] == 8
    assert out[0, 0, 0] == 0


def test_bias_only_row_over_empty_input():
    table = make_table(conv_bias=np.arange(32, dtype=np.int64) * 100 - 1000,
                       conv_mult=np.full(32, 1, np.int64), conv_shift=np.full(32, 3, np.int64), conv_zp=10)
    expected = [max(min(10 + ((b + 4) >> 3), 255), 10) - 10 for b in range(-1000, 2200, 100)]
    row = arith.bias_only_row(table, 128)
    assert row.shape == (128, 32)
    assert row[0].tolist() == expected
    assert (row == row[0]).all()
    out = arith.convolution(np.zeros((8, 256, 32), np.uint8), table)
    assert (out == row[None, :, :]).all()


def test_scatter_empty_cells_hold_zero():
    table = make_table(enc_zp=30, enc_mult=np.ones(32, np.int64), enc_shift=np.ones(32, np.int64))
    roi = (0, 1000, 0, 1000, -100, 100)
    pillars = arith.join([arith.build_head(make_points([(40, 70, 0)]), IDENTITY, [0, 0, 0], roi, 4, 4), None])
    z = np.full((1, 32), 21, np.int64)
    grid = arith.scatter(pillars, z, table, 4, 4)
    assert grid.shape == (4, 4, 32)
    # (21 + 1) >> 1 = 11 above the zero point
    assert (grid[1, 2] == 11).all()
    grid[1, 2] = 0
    assert not grid.any()


def test_scatter_places_each_pillar_in_its_cell():
    table = make_table()
    roi = (0, 1000, 0, 1000, -100, 100)
    points = make_points([(40, 70, 0), (100, 5, 0), (41, 71, 0)])
    pillars = arith.join([arith.build_head(points, IDENTITY, [0, 0, 0], roi, 4, 4), None])
    z = np.array([[9] * 32, [99] * 32], np.int64)
    grid = arith.scatter(pillars, z, table, 4, 4)
    # (z + 1) >> 1 with zp 0
    assert (grid[1, 2] == 5).all()
    assert (grid[3, 0] == 50).all()
    assert int(grid.astype(np.int64).sum()) == 32 * 55
