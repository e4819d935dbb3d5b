#!/usr/bin/env python3
"""Draw a small PNG of a placement, one colour per unit."""
import argparse
import json
import re
import struct
import zlib

UNIT_COLOURS = [
    ("shell_inst.", None),
    ("core_inst.conv", (230, 80, 60)),
    ("core_inst.encoder", (240, 170, 40)),
    ("core_inst.grid", (200, 200, 60)),
    ("core_inst.builder", (70, 170, 70)),
    ("core_inst.assembler", (60, 190, 190)),
    ("core_inst.pillar_params", (60, 190, 190)),
    ("core_inst.staging", (120, 120, 220)),
    ("core_inst.packetizer", (180, 100, 220)),
    ("core_inst.", (150, 150, 150)),
]
SHELL_COLOURS = [
    ("sdram", (40, 90, 200)),
    ("gige", (20, 150, 220)),
    ("port", (20, 150, 220)),
    ("", (90, 110, 160)),
]


def colour_of(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            if colour is None:
                rest = name[len(prefix):]
                for key, shell_colour in SHELL_COLOURS:
                    if key in rest.split(".")[0]:
                        return shell_colour
            return colour
    return (120, 120, 120)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--regions", help="draw the rectangles of this floorplan hook")
    args = parser.parse_args()
    with open(args.placement) as handle:
        placement = json.load(handle)
    scale = args.scale
    width = placement["width"] * scale
    height = placement["height"] * scale
    pixels = bytearray([24, 24, 24] * width * height)
    # several cells share a tile: give each a slot inside the tile's square
    fill = {}
    for name, (x, y, kind, *rest) in sorted(placement["cells"].items()):
        if kind in ("TRELLIS_IO", "DCCA", "EHXPLLL"):
            colour = (255, 255, 255)
        else:
            colour = colour_of(name)
        index = fill.get((x, y), 0)
        fill[(x, y)] = index + 1
        sub_x = x * scale + index % scale
        sub_y = y * scale + (index // scale) % scale
        offset = (sub_y * width + sub_x) * 3
        pixels[offset:offset + 3] = bytes(colour)
    # region outlines in magenta
    if args.regions:
        with open(args.regions) as handle:
            rectangles = re.findall(r"createRectangularRegion\(\"\w+\", (\d+), (\d+), (\d+), (\d+)\)", handle.read())
        for x0, y0, x1, y1 in rectangles:
            left, top = int(x0) * scale, int(y0) * scale
            right, bottom = (int(x1) + 1) * scale - 1, (int(y1) + 1) * scale - 1
            for x in range(left, right + 1):
                for y in (top, bottom):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((255, 60, 255))
            for y in range(top, bottom + 1):
                for x in (left, right):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((255, 60, 255))
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
