"""Congestion picture of a global route, from the router's heat map.

Run by flow/groute.tcl in a GUI session, or by hand:
    python3 scripts/congestion_picture.py HEATMAP.csv OUTLINES.csv PICTURE.png [CEILING]

CEILING (um) crops the picture, for example to the band under the partitions.
"""

import csv
import struct
import sys
import zlib

SCALE = 4  # pixels per um


def colour(percent):
    """White up to 50%, through yellow to red at 100%, purple above."""
    if percent > 100.0:
        return (128, 0, 160)
    if percent <= 50.0:
        return (255, 255, 255)
    share = (percent - 50.0) / 50.0
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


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
    heatmap, outlines, picture = sys.argv[1:4]
    ceiling = float(sys.argv[4]) if len(sys.argv) > 4 else None

    # Read the die and the macros, in database units
    boxes = []
    with open(outlines) as source:
        for name, *corners in csv.reader(source):
            box = [int(value) / 1000.0 for value in corners]
            if name == "die":
                die = box
            else:
                boxes.append((name, box))
    if ceiling is not None:
        die[3] = min(die[3], ceiling)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(value * SCALE) for value in box)
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                at = (row + x) * 3
                pixels[at:at + 3] = bytes(rgb)

    def inside(x, y):
        return any(x0 < x < x1 and y0 < y < y1 for name, (x0, y0, x1, y1) in boxes)

    # Paint each routing cell outside the macros by its usage, the macros grey
    hottest = 0.0
    with open(heatmap) as source:
        for row in csv.DictReader(source):
            box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
            percent = float(row["value (%)"])
            if percent <= 50.0 or box[1] > die[3] or inside((box[0] + box[2]) / 2, (box[1] + box[3]) / 2):
                continue
            hottest = max(hottest, percent)
            fill(box, colour(percent))
    for name, box in boxes:
        fill(box, (205, 205, 205))

    # Outline the macros in black
    for name, (x0, y0, x1, y1) in boxes:
        fill((x0, y0, x1, y0 + 1.0 / SCALE), (0, 0, 0))
        fill((x0, y1 - 1.0 / SCALE, x1, y1), (0, 0, 0))
        fill((x0, y0, x0 + 1.0 / SCALE, y1), (0, 0, 0))
        fill((x1 - 1.0 / SCALE, y0, x1, y1), (0, 0, 0))

    write_png(picture, width, height, pixels)
    print(f"congestion_picture: {picture}, {width} x {height} px, hottest routing cell outside the macros {hottest:.0f}%")


if __name__ == "__main__":
    main()
