"""Draw the congestion map of route_check.tcl as a PNG, one bin per 8 x 8 pixels."""

import csv
import struct
import sys
import zlib

SCALE = 8

# blue below half use, green to yellow up to 70%, red from 100%
STOPS = [(0.0, (20, 30, 90)), (0.5, (40, 160, 80)), (0.7, (230, 210, 40)), (1.0, (220, 40, 30))]


def colour(share):
    if share >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share < high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[0][1]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(csv_path, png_path):
    shares = {}
    with open(csv_path) as stream:
        for row in csv.DictReader(stream):
            share = max(float(row["horizontal_use"]), float(row["vertical_use"]))
            shares[int(row["column"]), int(row["row"])] = share
    columns = max(c for c, _ in shares) + 1
    rows = max(r for _, r in shares) + 1
    width, height = columns * SCALE, rows * SCALE
    raw = bytearray()
    for y in range(height):
        row = rows - 1 - y // SCALE
        raw.append(0)
        for x in range(width):
            raw.extend(colour(shares[x // SCALE, row]))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
