"""Draw the placed registers coloured by unit and the macros in grey, as a PNG.

Flat synthesis keeps unit names on registers only, so the other cells are left out."""
import argparse
import struct
import zlib

import numpy as np

UNITS = [
    ("u_proc_0/", (214, 69, 65)),
    ("u_proc_1/", (232, 140, 48)),
    ("u_xbar/", (64, 120, 200)),
    ("u_scheduler/", (80, 170, 90)),
    ("u_packer/", (150, 90, 180)),
    ("u_ring_writer/", (40, 170, 170)),
    ("u_reg_block/", (200, 170, 40)),
]
MACRO = (90, 90, 90)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--pixels", type=int, default=560)
    args = parser.parse_args()

    lines = open(args.dump).read().split("\n")
    die_width, die_height = (float(value) for value in lines[0].split()[1:3])
    scale = args.pixels / max(die_width, die_height)
    width = int(die_width * scale) + 1
    height = int(die_height * scale) + 1
    colour_sum = np.zeros((height, width, 3))
    area = np.zeros((height, width))
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    macros = []
    for line in lines[1:]:
        if not line:
            continue
        kind, name, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        if kind == "macro":
            macros.append((x0, y0, x1, y1))
            continue
        colour = next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), None)
        if colour is None:
            continue
        column = min(int((x0 + x1) / 2 * scale), width - 1)
        row = min(int((y0 + y1) / 2 * scale), height - 1)
        weight = (x1 - x0) * (y1 - y0)
        colour_sum[row, column] += weight * np.array(colour)
        area[row, column] += weight
    filled = area > 0
    image[filled] = (colour_sum[filled] / area[filled][:, None]).astype(np.uint8)
    for x0, y0, x1, y1 in macros:
        image[int(y0 * scale):int(y1 * scale), int(x0 * scale):int(x1 * scale)] = MACRO
    write_png(args.png, image[::-1].copy())


if __name__ == "__main__":
    main()
