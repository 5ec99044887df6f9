#!/usr/bin/env python3
# ==========================================================================
# layout_png.py : draw instance boxes into a PNG
# ==========================================================================
import struct
import sys
import zlib

WIDTH = 900
BACKGROUND = (255, 255, 255)
FIXED = {"macro": (150, 150, 150), "tap": (225, 225, 225), "cell": (205, 205, 205), "pin": (0, 0, 0)}
PALETTE = [(120, 120, 120), (31, 119, 180), (44, 160, 44), (255, 127, 14), (214, 39, 40),
           (148, 103, 189), (140, 86, 75), (227, 119, 194), (23, 190, 207), (188, 189, 34),
           (0, 0, 128), (128, 0, 0)]


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    rows = [line.split() for line in open(boxes_path) if line.strip()]
    die = [int(v) for v in rows[0][1:5]]
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(bytes(BACKGROUND) * (WIDTH * height))

    # macros and cells first, flops and pins on top
    order = {"macro": 0, "tap": 1, "cell": 2, "flop": 3, "pin": 4}
    for kind, x0, y0, x1, y1, colour in sorted(rows[1:], key=lambda r: order[r[0]]):
        rgb = PALETTE[int(colour) % len(PALETTE)] if kind == "flop" else FIXED[kind]
        left = max(0, int((int(x0) - die[0]) * scale))
        right = min(WIDTH - 1, max(left, int((int(x1) - die[0]) * scale)))
        top = max(0, int((die[3] - int(y1)) * scale))
        bottom = min(height - 1, max(top, int((die[3] - int(y0)) * scale)))
        span = bytes(rgb) * (right - left + 1)
        for y in range(top, bottom + 1):
            start = 3 * (y * WIDTH + left)
            pixels[start:start + len(span)] = span

    # die outline
    for x in range(WIDTH):
        for y in (0, height - 1):
            pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = b"\0\0\0"
    for y in range(height):
        for x in (0, WIDTH - 1):
            pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = b"\0\0\0"

    raw = b"".join(b"\0" + bytes(pixels[3 * WIDTH * y:3 * WIDTH * (y + 1)]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
