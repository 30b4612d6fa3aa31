#!/usr/bin/env python3
"""Picture of the global router's overflow over a level's outline and its macros."""

import argparse
import re
import struct
import sys
import zlib

WIDTH = 800  # pixels across the die


def read_def(path):
    """Die box and the boxes of placed blocks (partitions and SRAMs), in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return die, units, text


def block_boxes(text, units, sizes):
    boxes = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            boxes.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return boxes


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for master, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            if "ASAP7" not in master:
                sizes[master] = (float(width), float(height))
    return sizes


def read_overflow(path):
    text = open(path).read()
    items = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not items:
        sys.exit(f"congestion_map: cannot parse {path}")
    return [(int(n), float(a), float(b), float(c), float(d)) for _, n, a, b, c, d in items]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the blocks to outline")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, units, text = read_def(arguments.design)
    scale = WIDTH / die[2]
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    pixels = [[40, 40, 40] * width for _ in range(height)]

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int(v * scale) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                row = height - 1 - y
                pixels[row][3 * x:3 * x + 3] = colour

    blocks = block_boxes(text, units, read_sizes(arguments.lef))
    for box in blocks:
        fill(box, [110, 110, 110])
        fill(box, [200, 200, 200], outline=True)
    overflow = read_overflow(arguments.report)
    # Draw each overflowing gcell at least 2 um wide, so that single ones show.
    for tracks, x0, y0, x1, y1 in overflow:
        fill((x0 - 0.75, y0 - 0.75, x1 + 0.75, y1 + 0.75), [255, max(0, 200 - 50 * tracks), 0])
    write_png(arguments.output, width, height, pixels)
    total = sum(tracks for tracks, *_ in overflow)
    print(f"congestion_map: {len(overflow)} gcells, {total} tracks over, {len(blocks)} blocks, wrote {arguments.output}")


if __name__ == "__main__":
    main()
