#!/usr/bin/env python3
"""Draws the placed block as a PNG: macros in grey, standard cells coloured by unit."""
import struct
import sys
import zlib

UNITS = [
    ("u_map_registers", (230, 159, 0)),
    ("u_input_stage", (86, 180, 233)),
    ("u_table_unit", (0, 158, 115)),
    ("u_reorder", (204, 121, 167)),
    ("u_equalizer", (213, 94, 0)),
    ("u_demapper", (240, 228, 66)),
    ("u_llr", (0, 114, 178)),
    ("u_register_file", (120, 120, 120)),
    ("u_apb_slave", (120, 120, 120)),
    ("u_clocking", (0, 0, 0)),
]
OTHER = (170, 170, 170)
MACRO = (90, 90, 90)
BACKGROUND = (255, 255, 255)


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(boxes_path, image_path, width=1400):
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "die":
        sys.exit(f"{boxes_path}: no die line")
    x0, y0, x1, y1 = map(float, lines[0][1:5])
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, rgb):
        left = int((box[0] - x0) * scale)
        right = max(left + 1, int((box[2] - x0) * scale))
        top = int((y1 - box[3]) * scale)
        bottom = max(top + 1, int((y1 - box[1]) * scale))
        for y in range(max(top, 0), min(bottom, height)):
            start = (y * width + max(left, 0)) * 3
            count = min(right, width) - max(left, 0)
            if count > 0:
                pixels[start:start + 3 * count] = bytes(rgb) * count

    macros = [line for line in lines[1:] if line[5].startswith("fakeram")]
    cells = [line for line in lines[1:] if not line[5].startswith("fakeram")]
    if not macros or not cells:
        sys.exit(f"{boxes_path}: no macros or no cells")
    for line in macros:
        fill(list(map(float, line[1:5])), MACRO)
    for line in cells:
        fill(list(map(float, line[1:5])), colour(line[0]))
    write_png(image_path, width, height, pixels)
    print(f"{image_path}: {width} x {height}, {len(macros)} macros, {len(cells)} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
