"""Draws the dump of scripts/layout_picture.tcl as a PNG.

usage: python3 scripts/layout_picture.py DUMP OUT.png [WIDTH_PX]
Macros are red, SRAMs with their pin edge in yellow, cells blue, taps black, pins green.
"""
import struct
import sys
import zlib

COLOURS = {
    "row": (235, 235, 245),
    "blockage": (250, 200, 0),
    "cell": (80, 140, 220),
    "tap": (0, 0, 0),
    "macro": (200, 60, 60),
    "sram": (200, 60, 60),
    "pin": (0, 160, 0),
}
PIN_EDGE = (255, 255, 0)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    items = [line.split() for line in open(sys.argv[1])]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    die = [int(value) for value in items[0][1:5]]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((box[1] - die[1]) * scale)
        y1 = max(y0 + 1, int((box[3] - die[1]) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                if outline and y not in (y0, y1 - 1) and x not in (x0, x1 - 1):
                    continue
                image[height - 1 - y][x] = colour

    for kind in ("row", "blockage", "cell", "tap", "macro", "sram", "pin"):
        for item in items:
            if item[0] != kind:
                continue
            box = [int(value) for value in item[1:5]]
            if kind == "sram":
                fill(box, COLOURS[kind])
                # the kit's SRAM has its pins on the west edge in R0 and MX
                edge = (box[2] - box[0]) // 8
                if item[5] in ("R0", "MX"):
                    fill([box[0], box[1], box[0] + edge, box[3]], PIN_EDGE)
                else:
                    fill([box[2] - edge, box[1], box[2], box[3]], PIN_EDGE)
            else:
                fill(box, COLOURS[kind], outline=(kind == "blockage"))

    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(sys.argv[2], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
