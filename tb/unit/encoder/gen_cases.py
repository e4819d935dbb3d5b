#!/usr/bin/env python3
"""Writes the encoder testbench's sweep files and their expected results."""

import argparse
import os
import random

import encoder_golden as golden


def random_params(rng, zero_weights=False):
    weight = [[0 if zero_weights else rng.choice([-128, 127, rng.randint(-128, 127)])
               for _ in range(9)] for _ in range(32)]
    bias = [rng.choice([-(1 << 23), (1 << 23) - 1, rng.randint(-(1 << 23), (1 << 23) - 1)])
            for _ in range(32)]
    mult = [rng.randint(1, 65535) for _ in range(32)]
    shift = []
    for c in range(32):
        typical = 2_000_000 * mult[c]
        s = typical.bit_length() - 8 + rng.randint(-3, 3)
        shift.append(min(max(s, 1), 40))
    shift[5] = 40
    shift[6] = 1
    mult[6] = rng.randint(1, 3)
    return {"weight": weight, "bias": bias, "mult": mult, "shift": shift,
            "zp": rng.choice([0, 255, rng.randint(0, 255)])}


def requant_edge_params(rng):
    """All weights zero, so z is the bias and every edge of the requantizer is reached."""
    p = random_params(rng, zero_weights=True)
    zp = rng.randint(20, 200)
    p["zp"] = zp
    limit = 255 - zp
    # (target y, rounding offset) pairs: y is the shifted value before the zero point
    targets = [-1, 0, 1, limit - 1, limit, limit + 1, -zp - 1, -zp, 300, -300,
               2, limit // 2, 255, 256, -255, -256, 600, 1000, 1029, 4100]
    for c in range(32):
        s = rng.randint(1, 24)
        # The last two saturate only through bits 33 to 35 of t, with s - 1 = 23
        if targets[c % len(targets)] > 1024:
            s = 24
        m = rng.randint(1024, 65535)
        y = targets[c % len(targets)]
        # Pick z so that z * m lands on a rounding tie or next to one
        tie = (2 * y - 1) * (1 << (s - 1))
        z = tie // m + rng.choice([-1, 0, 1])
        z = min(max(z, -(1 << 23)), (1 << 23) - 1)
        p["bias"][c], p["mult"][c], p["shift"][c] = z, m, s
    return p


def param_writes(params, bank):
    writes = []
    for c in range(32):
        for k in range(9):
            writes.append((0x1200 + 9 * c + k, params["weight"][c][k] & 0xFFFFFFFF, bank))
        writes.append((0x1400 + c, params["bias"][c] & 0xFFFFFFFF, bank))
        writes.append((0x1420 + c, params["mult"][c], bank))
        writes.append((0x1440 + c, params["shift"][c], bank))
    writes.append((0x1460, params["zp"], bank))
    return writes


def make_points(rng, row, col, count, roi, wild):
    xmin, xmax, ymin, ymax, zmin, zmax = roi
    pts = []
    for _ in range(count):
        if wild:
            x = rng.randint(-32768, 32767)
            y = rng.randint(-32768, 32767)
        else:
            x = min(xmin + 32 * row + rng.randint(0, 31), 32767)
            y = min(ymin + 32 * col + rng.randint(0, 31), 32767)
        z = rng.choice([zmin, zmax, rng.randint(zmin, zmax)])
        pts.append((x, y, z, rng.randint(0, 255)))
    return pts


def make_sweep(rng, variant, cfg, sets, params, seq):
    rows, cols = golden.VARIANTS[variant]
    roi = cfg["roi"]
    all_cells = cfg.get("cells") or rng.sample(range(rows * cols), cfg["n0"] + cfg["n1"] + 40)
    cells0 = all_cells[:cfg["n0"]]
    shared = cells0[:cfg["overlap"]] if cfg["n0"] else []
    cells1 = shared + all_cells[cfg["n0"]:cfg["n0"] + cfg["n1"] - len(shared)]
    rng.shuffle(cells1)
    count_of = cfg.get("count", lambda: rng.randint(1, 32))
    heads = []
    for h, cells in ((0, cells0), (1, cells1)):
        present = cfg["present"][h]
        pillars = []
        for cell in cells:
            row, col = divmod(cell, cols)
            pillars.append({"row": row, "col": col,
                            "points": make_points(rng, row, col, count_of(), roi, cfg.get("wild", False))})
        # Cells with points but no pillar ID (bitmap bit set, map word 0)
        dropped = list(cfg.get("dropped%d" % h, []))
        kept = sum(len(p["points"]) for p in pillars)
        full = rng.randint(0, 500)
        limit = rng.randint(0, 500)
        outside = rng.randint(0, 1000)
        inside = kept + full + limit + outside
        heads.append({"present": present, "pillars": pillars, "set": sets[h],
                      "cells": [p["row"] * cols + p["col"] for p in pillars] + dropped,
                      "received": inside + rng.randint(0, 5000), "inside": inside,
                      "outside": outside, "full": full, "limit": limit})
    record = {"seq": seq, "bank": cfg["bank"], "commit": rng.randint(0, 255),
              "lost0": int(cfg.get("lost0", 0)), "lost1": int(cfg.get("lost1", 0)),
              "sweep0": rng.randint(0, 65535), "sweep1": rng.randint(0, 65535),
              "ts0": rng.randint(0, 2**32 - 1), "ts1": rng.randint(0, 2**32 - 1),
              "missing0": rng.randint(0, 65535), "missing1": rng.randint(0, 65535),
              "discarded0": rng.randint(0, 65535), "discarded1": rng.randint(0, 65535),
              "aborted": rng.randint(0, 65535)}
    return {"heads": heads, "record": record, "params": params, "roi": roi,
            "short": int(cfg.get("short", 0)), "grid_buf": cfg["grid_buf"]}


def record_bits(sweep):
    r = sweep["record"]
    heads = sweep["heads"]
    v = r["seq"] | (sweep["params_bank"] << 16) | (r["commit"] << 17)
    v |= heads[0]["present"] << 25 | heads[1]["present"] << 26
    v |= r["lost0"] << 27 | r["lost1"] << 28 | sweep["short"] << 29
    v |= r["sweep0"] << 30 | r["sweep1"] << 46 | r["ts0"] << 62 | r["ts1"] << 94
    v |= r["missing0"] << 126 | r["missing1"] << 142 | r["discarded0"] << 158
    v |= r["discarded1"] << 174 | r["aborted"] << 190
    return v


def done_bits(head):
    v = head["set"] | (len(head["pillars"]) << 1) | (head["received"] << 15)
    v |= head["inside"] << 47 | head["outside"] << 79
    return v, head["full"] | (head["limit"] << 32)


def roi_bits(roi):
    v = 0
    for i, b in enumerate(roi):
        v |= (b & 0xFFFF) << (16 * i)
    return v


def write_sweep(path, sweep, variant, rois, writes):
    rows, cols = golden.VARIANTS[variant]
    grid, row_bits, header, encoded = golden.expected(sweep, variant)
    with open(path, "w") as f:
        for (addr, data, bank) in writes:
            f.write("W %x %x %x\n" % (addr, data, bank))
        f.write("S %064x\n" % record_bits(sweep))
        for h in (0, 1):
            head = sweep["heads"][h]
            done, drop = done_bits(head)
            f.write("D%d %x %032x %016x\n" % (h, head["present"], done, drop))
        f.write("ROI %024x %024x\n" % (roi_bits(rois[0]), roi_bits(rois[1])))
        f.write("GB %x\n" % sweep["grid_buf"])
        for h in (0, 1):
            head = sweep["heads"][h]
            if not head["present"]:
                continue
            s = head["set"]
            f.write("U %x %x\n" % (h, s))
            bitmap = {}
            for cell in head["cells"]:
                bitmap[cell >> 5] = bitmap.get(cell >> 5, 0) | (1 << (cell & 31))
            for word, bits in sorted(bitmap.items()):
                f.write("B %x %x %x %x\n" % (h, s, word, bits))
            for pid, p in enumerate(head["pillars"]):
                cell = p["row"] * cols + p["col"]
                f.write("C %x %x %x %x\n" % (h, s, pid, len(p["points"])))
                f.write("M %x %x\n" % (golden.record_addr(h, s, pid), p["row"] | (p["col"] << 16)))
                f.write("M %x %x\n" % (golden.map_addr(h, s, cell), (1 << 31) | pid))
                for k, (x, y, z, r) in enumerate(p["points"]):
                    a = golden.slot_addr(h, s, pid, k)
                    f.write("M %x %x\n" % (a, (x & 0xFFFF) | ((y & 0xFFFF) << 16)))
                    f.write("M %x %x\n" % (a + 1, (z & 0xFFFF) | (r << 16) | (0xA5 << 24)))
        for addr in sorted(grid):
            f.write("E %x %x\n" % (addr, grid[addr]))
        f.write("H %0128x\n" % int.from_bytes(header, "little"))
        f.write("RB %0136x\n" % row_bits)
        f.write("P %x %x\n" % (encoded, sum(len(p) for (_, _, p) in golden.join(sweep)[0])
                                if not sweep["short"] else 0))
        f.write("END\n")


def check_forms(rng, count):
    """Direct and decomposed forms give the same pre-requantizer maxima."""
    for _ in range(count):
        params = random_params(rng)
        xmin = rng.randint(-32768, 32767 - 32 * 544)
        ymin = rng.randint(-32768, 32767 - 32 * 320)
        roi = (xmin, xmin + 32 * 544 - 1, ymin, ymin + 32 * 320 - 1, -32768, 32767)
        row, col = rng.randint(0, 543), rng.randint(0, 319)
        pts = make_points(rng, row, col, rng.randint(1, 32), roi, rng.random() < 0.3)
        a = golden.max_terms_direct(pts, row, col, params, roi)
        b = golden.max_terms_decomposed(pts, row, col, params, roi)
        if a != b:
            return False
        # Bound that the lanes' 28-bit accumulators rely on
        if max(abs(v) for v in a) >= (1 << 27):
            return False
    return True


def roi_for(variant, xmin, ymin):
    rows, cols = golden.VARIANTS[variant]
    return (xmin, xmin + 32 * rows - 1, ymin, ymin + 32 * cols - 1, -32768, 32767)


def scenarios(name, variant, rng):
    rows, cols = golden.VARIANTS[variant]
    top_x = 32767 - 32 * rows + 1
    top_y = 32767 - 32 * cols + 1
    if name == "basic":
        cells = rng.sample(range(rows * cols), 200)
        return [
            dict(n0=60, n1=50, overlap=20, present=(1, 1), bank=0, grid_buf=0,
                 roi=roi_for(variant, -20000, -3000), dropped1=cells[25:28], cells=cells[:150]),
            dict(n0=40, n1=0, overlap=0, present=(1, 0), bank=1, grid_buf=1, lost0=1,
                 roi=roi_for(variant, -32768, -32768)),
            dict(n0=0, n1=45, overlap=0, present=(0, 1), bank=0, grid_buf=0, lost1=1,
                 roi=roi_for(variant, top_x, top_y)),
            dict(n0=30, n1=30, overlap=10, present=(1, 1), bank=1, grid_buf=1, short=1,
                 lost0=1, lost1=1, roi=roi_for(variant, -100, -100)),
            dict(n0=25, n1=25, overlap=25, present=(1, 1), bank=0, grid_buf=0, wild=True,
                 roi=roi_for(variant, -5000, 700), count=lambda: rng.choice([1, 31, 32])),
            dict(n0=0, n1=0, overlap=0, present=(1, 1), bank=1, grid_buf=1,
                 roi=roi_for(variant, 0, 0)),
        ]
    if name == "requant":
        return [dict(n0=20, n1=10, overlap=5, present=(1, 1), bank=1, grid_buf=0,
                     roi=roi_for(variant, -700, -900), requant=True)]
    if name == "cap":
        cells = rng.sample(range(rows * cols), 8190 + 40 + 10)
        return [dict(n0=8190, n1=40, overlap=10, present=(1, 1), bank=0, grid_buf=1,
                     roi=roi_for(variant, -12000, -4000), cells=cells,
                     count=lambda: rng.randint(1, 2), dropped1=cells[100:105])]
    if name == "full":
        cells = rng.sample(range(rows * cols), 8192 + 300 + 20)
        return [dict(n0=8192, n1=300, overlap=150, present=(1, 1), bank=0, grid_buf=0,
                     roi=roi_for(variant, -9000, -4000), cells=cells,
                     count=lambda: rng.randint(1, 3), dropped0=cells[8192:8212])]
    if name == "both":
        # Both heads at their 8,192-pillar limit, so the walk covers 16,384 records
        cells = rng.sample(range(rows * cols), 2 * 8192 + 40)
        return [dict(n0=8192, n1=8192, overlap=100, present=(1, 1), bank=1, grid_buf=1,
                     roi=roi_for(variant, -9000, -4000), cells=cells, count=lambda: 1)]
    if name == "perf":
        cells = rng.sample(range(rows * cols), 8192 + 20)
        # 160,000 points in 8,192 pillars, head 0 only, to time the datapath
        counts = [19] * 8192
        for i in range(160000 - 19 * 8192):
            counts[i] += 1
        it = iter(counts)
        return [dict(n0=8192, n1=0, overlap=0, present=(1, 0), bank=0, grid_buf=0,
                     roi=roi_for(variant, -9000, -4000), cells=cells, count=lambda: next(it))]
    raise SystemExit("unknown case " + name)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--case", required=True)
    ap.add_argument("--variant", type=int, default=0)
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    rng = random.Random(args.seed)
    if not check_forms(random.Random(args.seed + 1000), 200):
        raise SystemExit("direct and decomposed forms disagree")

    os.makedirs(args.out, exist_ok=True)
    bank_params = [random_params(rng), random_params(rng)]
    initial = param_writes(bank_params[0], 0) + param_writes(bank_params[1], 1)
    sweep_sets = [0, 0]
    cfgs = scenarios(args.case, args.variant, rng)
    for i, cfg in enumerate(cfgs):
        writes = initial if i == 0 else []
        if cfg.get("requant"):
            bank_params[cfg["bank"]] = requant_edge_params(rng)
            writes = writes + param_writes(bank_params[cfg["bank"]], cfg["bank"])
        sets = list(sweep_sets)
        for h in (0, 1):
            if cfg["present"][h]:
                sweep_sets[h] ^= 1
        # The other bank holds a different ROI, so that a wrong bank choice shows
        rois = [cfg["roi"], cfg["roi"]]
        other = cfg["roi"]
        rois[1 - cfg["bank"]] = (other[0] + 640, other[1] + 640, other[2] - 480, other[3] - 480,
                                 other[4], other[5])
        sweep = make_sweep(rng, args.variant, cfg, sets, bank_params[cfg["bank"]], i)
        sweep["params_bank"] = cfg["bank"]
        write_sweep(os.path.join(args.out, "sweep%d.txt" % i), sweep, args.variant, rois, writes)
    with open(os.path.join(args.out, "count.txt"), "w") as f:
        f.write("%d\n" % len(cfgs))


if __name__ == "__main__":
    main()
