#!/usr/bin/env python3
"""Random sweeps for the conv unit testbench, with expected output bytes."""

import argparse
import os

import numpy as np

GRIDS = {0: (512, 256), 1: (320, 320), 2: (544, 256)}
GRID_BASE = 0x400000
GRID_STRIDE = 0x140000


def convolve(grid, weight, bias, mult, shift, zp):
    rows, cols, _ = grid.shape
    out_rows, out_pos = rows // 2, cols // 2
    padded = np.zeros((rows + 2, cols + 2, 32), dtype=np.int64)
    padded[1:-1, 1:-1] = grid
    acc = np.broadcast_to(bias.astype(np.int64), (out_rows, out_pos, 32)).copy()
    for ky in range(3):
        for kx in range(3):
            patch = padded[ky:ky + 2 * out_rows:2, kx:kx + 2 * out_pos:2, :]
            acc += patch @ weight[:, :, ky, kx].astype(np.int64).T
    return requantize(acc, mult, shift, zp)


def requantize(acc, mult, shift, zp):
    shift = shift.astype(np.int64)
    y = (acc * mult.astype(np.int64) + (np.int64(1) << (shift - 1))) >> shift
    q = np.clip(zp + y, 0, 255)
    return (np.maximum(q, zp) - zp).astype(np.uint8)


def random_params(rng):
    weight = rng.integers(-128, 128, size=(32, 32, 3, 3))
    weight[0, 0, 0, 0] = -128
    weight[1, 1, 2, 2] = 127
    bias = rng.integers(-(1 << 23), 1 << 23, size=32)
    bias[:8] = rng.integers(-4000000, 4000000, size=8)
    mult = rng.integers(0, 1 << 16, size=32)
    mult[2] = 65535
    # most channels scaled into a useful range, a few at the extremes
    shift = rng.integers(20, 29, size=32)
    shift[3], shift[4], shift[5] = 1, 40, 16
    zp = int(rng.integers(0, 256))
    return weight, bias, mult, shift, zp


def row_pattern(rng, rows, style):
    occupied = np.zeros(rows, dtype=bool)
    if style == "full":
        occupied[:] = True
    elif style == "sparse_a":
        for first, count in ((0, 3), (9, 2), (40, 1), (77, 4)):
            occupied[first:first + count] = True
        occupied[rows - 2:] = True
        occupied[int(rng.integers(100, rows - 10))] = True
    elif style == "sparse_b":
        # empty rows straight before occupied ones, and rows that were
        # occupied in the previous sweep now empty
        for first, count in ((1, 1), (4, 1), (10, 1), (41, 2), (120, 1)):
            occupied[first:first + count] = True
        occupied[rows - 1] = True
    else:
        occupied[rng.random(rows) < 0.03] = True
    return occupied


def write_hex_words(path, words):
    with open(path, "w") as out:
        for word in words:
            out.write("%08x\n" % (int(word) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--styles", default="sparse_a,sparse_b,sparse_a")
    parser.add_argument("--abort", default="", help="sweep index cut by a reset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    rows, cols = GRIDS[args.variant]
    styles = args.styles.split(",")
    aborts = {int(x) for x in args.abort.split(",") if x}
    os.makedirs(args.out, exist_ok=True)

    plan = []
    for index, style in enumerate(styles):
        bank = index % 2
        grid_buf = index % 2
        weight, bias, mult, shift, zp = random_params(rng)

        occupied = row_pattern(rng, rows, style)
        grid = rng.integers(0, 256, size=(rows, cols, 32), dtype=np.int64)
        grid[rng.random((rows, cols)) < 0.3] = 0
        grid[~occupied] = 0

        # register writes, with junk above each field
        junk = rng.integers(0, 1 << 32, size=9216 + 97, dtype=np.uint64)
        words = []
        flat = weight.reshape(-1)
        for n in range(9216):
            words.append((int(junk[n]) & 0xFFFFFF00) | (int(flat[n]) & 0xFF))
        for c in range(32):
            words.append((int(junk[9216 + c]) & 0xFF000000) | (int(bias[c]) & 0xFFFFFF))
        for c in range(32):
            words.append((int(junk[9248 + c]) & 0xFFFF0000) | int(mult[c]))
        for c in range(32):
            words.append((int(junk[9280 + c]) & 0xFFFFFFC0) | int(shift[c]))
        words.append((int(junk[9312]) & 0xFFFFFF00) | zp)
        write_hex_words(os.path.join(args.out, "params%d.hex" % index), words)

        # grid rows in SDRAM; empty rows are left to the testbench's junk fill
        base = GRID_BASE + GRID_STRIDE * grid_buf
        with open(os.path.join(args.out, "sdram%d.hex" % index), "w") as out:
            for row in np.nonzero(occupied)[0]:
                out.write("@%x\n" % (base - GRID_BASE + 8 * int(row) * cols))
                cells = grid[row].astype(np.uint32)
                packed = (cells[:, 0::4] | (cells[:, 1::4] << 8) |
                          (cells[:, 2::4] << 16) | (cells[:, 3::4] << 24))
                for word in packed.reshape(-1):
                    out.write("%08x\n" % int(word))

        header = rng.integers(0, 256, size=64)
        descriptor = 0
        for n, byte in enumerate(header):
            descriptor |= int(byte) << (8 * n)
        descriptor |= bank << 512
        descriptor |= grid_buf << 513
        for row in np.nonzero(occupied)[0]:
            descriptor |= 1 << (514 + int(row))
        with open(os.path.join(args.out, "desc%d.hex" % index), "w") as out:
            out.write("%0265x\n" % descriptor)

        result = convolve(grid, weight, bias, mult, shift, zp)
        out_words = (result[:, :, 0::4].astype(np.uint32) |
                     (result[:, :, 1::4].astype(np.uint32) << 8) |
                     (result[:, :, 2::4].astype(np.uint32) << 16) |
                     (result[:, :, 3::4].astype(np.uint32) << 24)).reshape(-1)
        write_hex_words(os.path.join(args.out, "expect%d.hex" % index), out_words)

        skipped = 0
        for r in range(rows // 2):
            window = occupied[max(0, 2 * r - 1):2 * r + 2]
            skipped += not window.any()
        plan.append((bank, grid_buf, 1 if index in aborts else 0, len(out_words),
                     rows // 2 - skipped))

    with open(os.path.join(args.out, "plan.txt"), "w") as out:
        out.write("%d\n" % len(plan))
        for bank, grid_buf, abort, count, computed in plan:
            out.write("%d %d %d %d %d\n" % (bank, grid_buf, abort, count, computed))


if __name__ == "__main__":
    main()
