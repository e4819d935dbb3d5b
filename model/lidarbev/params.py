import math
from dataclasses import dataclass

import numpy as np

from . import arith
from .variants import VEHICLE_UNIT_QUARTER_MM

# banked tables: name, first address, words, bits, signed
TABLES = [
    ("EXTRINSICS0", 0x1100, 12, 18, True),
    ("EXTRINSICS1", 0x1110, 12, 18, True),
    ("ROI", 0x1120, 6, 16, True),
    ("ENC_WEIGHT", 0x1200, 288, 8, True),
    ("ENC_BIAS", 0x1400, 32, 24, True),
    ("ENC_MULT", 0x1420, 32, 16, False),
    ("ENC_SHIFT", 0x1440, 32, 6, False),
    ("ENC_ZP", 0x1460, 1, 8, False),
    ("CONV_WEIGHT", 0x4000, 9216, 8, True),
    ("CONV_BIAS", 0x6400, 32, 24, True),
    ("CONV_MULT", 0x6420, 32, 16, False),
    ("CONV_SHIFT", 0x6440, 32, 6, False),
    ("CONV_ZP", 0x6460, 1, 8, False),
]


def find_table(address):
    for name, base, words, bits, signed in TABLES:
        if base <= address < base + words:
            return name, address - base, bits, signed
    return None


def field_value(word, bits, signed):
    value = word & ((1 << bits) - 1)
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class Table:
    """One parameter bank as the datapath uses it."""
    rotation: list
    translation: list
    roi: tuple
    enc_weight: np.ndarray
    enc_bias: np.ndarray
    enc_mult: np.ndarray
    enc_shift: np.ndarray
    enc_zp: int
    conv_weight: np.ndarray
    conv_bias: np.ndarray
    conv_mult: np.ndarray
    conv_shift: np.ndarray
    conv_zp: int

    def words(self):
        """Register words of every table, keyed by table name."""
        extrinsics = []
        for h in range(2):
            extrinsics.append([int(v) for v in np.asarray(self.rotation[h]).ravel()]
                              + [int(v) for v in self.translation[h]])
        return {
            "EXTRINSICS0": extrinsics[0],
            "EXTRINSICS1": extrinsics[1],
            "ROI": [int(v) for v in self.roi],
            "ENC_WEIGHT": [int(v) for v in self.enc_weight.ravel()],
            "ENC_BIAS": [int(v) for v in self.enc_bias],
            "ENC_MULT": [int(v) for v in self.enc_mult],
            "ENC_SHIFT": [int(v) for v in self.enc_shift],
            "ENC_ZP": [int(self.enc_zp)],
            "CONV_WEIGHT": [int(v) for v in self.conv_weight.ravel()],
            "CONV_BIAS": [int(v) for v in self.conv_bias],
            "CONV_MULT": [int(v) for v in self.conv_mult],
            "CONV_SHIFT": [int(v) for v in self.conv_shift],
            "CONV_ZP": [int(self.conv_zp)],
        }

    @classmethod
    def from_words(cls, words):
        def values(name):
            _, _, count, bits, signed = next(t for t in TABLES if t[0] == name)
            return np.array([field_value(w, bits, signed) for w in words[name]], dtype=np.int64)

        extrinsics = [values("EXTRINSICS0"), values("EXTRINSICS1")]
        return cls(
            rotation=[e[:9].reshape(3, 3) for e in extrinsics],
            translation=[e[9:] for e in extrinsics],
            roi=tuple(int(v) for v in values("ROI")),
            enc_weight=values("ENC_WEIGHT").reshape(32, 9),
            enc_bias=values("ENC_BIAS"),
            enc_mult=values("ENC_MULT"),
            enc_shift=values("ENC_SHIFT"),
            enc_zp=int(values("ENC_ZP")[0]),
            conv_weight=values("CONV_WEIGHT").reshape(32, 32, 3, 3),
            conv_bias=values("CONV_BIAS"),
            conv_mult=values("CONV_MULT"),
            conv_shift=values("CONV_SHIFT"),
            conv_zp=int(values("CONV_ZP")[0]),
        )


# geometry

def rotation_matrix(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    return np.array([[cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr],
                     [sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr],
                     [-sp, cp * sr, cp * cr]])


@dataclass
class Geometry:
    """Float pose of each head, kept by the scene generator to place points."""
    rotation: list      # float rotation, head frame to vehicle frame
    scale: float        # vehicle units per 4 mm
    q14: list
    translation: list

    def to_head(self, h, v):
        """Head-frame int16 coordinates that land near vehicle coordinates v."""
        p = (np.asarray(v, dtype=np.float64) - self.translation[h]) @ self.rotation[h] / self.scale
        return np.clip(np.round(p), -32768, 32767).astype(np.int64)


def random_geometry(variant_name, rng):
    scale = 4 * 4 / VEHICLE_UNIT_QUARTER_MM[variant_name]
    rotations, translations = [], []
    for h in range(2):
        yaw = rng.uniform(-0.05, 0.05)
        if variant_name == "surround" and h == 1:
            yaw += math.pi / 2
        rotations.append(rotation_matrix(yaw, rng.uniform(-0.02, 0.02), rng.uniform(-0.02, 0.02)))
        translations.append(np.array([rng.integers(-300, 300), rng.integers(-200, 200) + (150 if h else -150),
                                      rng.integers(200, 400)], dtype=np.int64))
    q14 = [np.round(r * scale * (1 << 14)).astype(np.int64) for r in rotations]
    return Geometry(rotations, scale, q14, translations)


def random_roi(variant, rng):
    """ROI whose lower corner is the grid origin and whose upper faces reach past the grid."""
    xmin = int(rng.integers(-2400, -1200))
    ymin = -16 * variant.cols + int(rng.integers(-40, 40))
    zmin = int(rng.integers(-500, -300))
    return (xmin, xmin + 32 * variant.rows + int(rng.integers(40, 200)),
            ymin, ymin + 32 * variant.cols + int(rng.integers(40, 200)),
            zmin, zmin + int(rng.integers(700, 900)))


# quantizer choice

def multiplier_and_shift(scale):
    """Largest 16-bit M with M / 2^s close to scale, s in 1..40."""
    shift = 40
    while shift > 1 and scale * (1 << shift) > 65535:
        shift -= 1
    return max(1, min(65535, int(round(scale * (1 << shift))))), shift


def choose_requantizer(values, rng, zero_point, bias_range):
    """Bias, multiplier and shift per channel so that values spread over most of 0..255."""
    lo = np.percentile(values, 10, axis=0) if len(values) else np.zeros(32)
    hi = np.percentile(values, 95, axis=0) if len(values) else np.full(32, 1000.0)
    bias, mult, shift = [], [], []
    for c in range(32):
        span = max(float(hi[c] - lo[c]), 64.0)
        target_low = rng.uniform(-30, 15)
        target_high = rng.uniform(200, 300)
        scale = (target_high - target_low) / span
        m, s = multiplier_and_shift(scale)
        b = int(round(target_low / scale - lo[c]))
        bias.append(int(np.clip(b, -bias_range, bias_range - 1)))
        mult.append(m)
        shift.append(s)
    return np.array(bias, np.int64), np.array(mult, np.int64), np.array(shift, np.int64)


def occupied_outputs(grid):
    """Output positions whose 3x3 input window holds a pillar."""
    rows, cols, _ = grid.shape
    padded = np.zeros((rows + 2, cols + 2), dtype=bool)
    padded[1:-1, 1:-1] = grid.any(axis=2)
    mask = np.zeros((rows // 2, cols // 2), dtype=bool)
    for ky in range(3):
        for kx in range(3):
            mask |= padded[ky:ky + rows:2, kx:kx + cols:2]
    return mask


def random_table(variant, geometry, roi, rng, calibration_points=None):
    """A legal random bank, calibrated on the scene's points when they are given."""
    enc_weight = rng.integers(-128, 128, size=(32, 9))
    enc_weight[:, 0:3] = rng.integers(-6, 7, size=(32, 3))
    table = Table(
        rotation=geometry.q14, translation=geometry.translation, roi=roi,
        enc_weight=enc_weight.astype(np.int64), enc_bias=np.zeros(32, np.int64),
        enc_mult=np.ones(32, np.int64), enc_shift=np.ones(32, np.int64), enc_zp=int(rng.integers(0, 24)),
        conv_weight=rng.integers(-128, 128, size=(32, 32, 3, 3)).astype(np.int64),
        conv_bias=np.zeros(32, np.int64), conv_mult=np.ones(32, np.int64), conv_shift=np.ones(32, np.int64),
        conv_zp=int(rng.integers(0, 24)))

    # encoder scales from the scene's own pillars
    z = np.zeros((0, 32))
    if calibration_points is not None:
        builds = [arith.build_head(p, table.rotation[h], table.translation[h], roi, variant.rows, variant.cols)
                  if p is not None and len(p) else None for h, p in enumerate(calibration_points)]
        pillars = arith.join(builds)
        z = arith.encode_direct(pillars, roi, variant.cols, table)
    table.enc_bias, table.enc_mult, table.enc_shift = choose_requantizer(z, rng, table.enc_zp, 1 << 23)

    # convolution scales from the occupied output positions
    sums = np.zeros((0, 32))
    if calibration_points is not None and len(z):
        grid = arith.scatter(pillars, z + table.enc_bias, table, variant.rows, variant.cols)
        acc = arith.convolution_acc(grid, table)
        sums = acc[occupied_outputs(grid)]
    bias, mult, shift = choose_requantizer(sums, rng, table.conv_zp, 1 << 23)

    # half the channels put bias-only rows near zero, the others centre the occupied outputs
    middle = np.median(sums, axis=0) if len(sums) else np.zeros(32)
    for c in range(32):
        scale = mult[c] / float(1 << shift[c])
        if c % 2:
            target = rng.uniform(-20, 60) / scale
        else:
            target = rng.uniform(90, 150) / scale - middle[c]
        bias[c] = int(np.clip(round(target), -(1 << 23), (1 << 23) - 1))
    table.conv_bias, table.conv_mult, table.conv_shift = bias, mult, shift
    return table
