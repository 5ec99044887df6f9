#!/usr/bin/env python3
# ==========================================================================
# layout_png.py : draw instance boxes into a PNG
# ==========================================================================
# layout_png.py BOXES PNG. With LAYOUT_LEGEND naming a file of "KIND COLOUR
# LABEL" lines, a legend is drawn under the layout: a swatch of the colour
# that KIND and COLOUR give a box, and the label in lowercase. With
# LAYOUT_MACRO_EDGES=1 each macro is outlined, so that abutting ones show.
import os
import struct
import sys
import zlib

WIDTH = 900
BACKGROUND = (255, 255, 255)
FIXED = {"macro": (150, 150, 150), "tap": (225, 225, 225), "cell": (205, 205, 205), "pin": (0, 0, 0)}
PALETTE = [(120, 120, 120), (31, 119, 180), (44, 160, 44), (255, 127, 14), (214, 39, 40),
           (148, 103, 189), (140, 86, 75), (227, 119, 194), (23, 190, 207), (188, 189, 34),
           (0, 0, 128), (128, 0, 0)]

# 5 x 7 glyphs, a row a byte with the leftmost pixel at 0x10
FONT = dict(zip("abcdefghijklmnopqrstuvwxyz0123456789_.,()-/ ", """
00000E010F110F 1010161911111E 00000E1010110E 01010D1311110F 00000E111F100E 0609081C080808 000F11110F010E
10101619111111 04000C0404040E 0200060202120C 10101214181412 0C04040404040E 00001A15151111 00001619111111
00000E1111110E 001E11111E1010 000F11110F0101 00001619101010 00000E100E011E 08081C08080906 0000111111130D
00001111110A04 0000111115150A 0000110A040A11 001111110F010E 00001F0204081F 0E11131519110E 040C040404040E
0E11010204081F 1F02040201110E 02060A121F0202 1F101E0101110E 0608101E11110E 1F010204080808 0E11110E11110E
0E11110F01020C 0000000000001F 00000000000C0C 000000000C0408 02040808080402 08040202020408 0000001F000000
00010204081000 00000000000000""".split()))
DESCENDERS = {"g": "0F1111110F010E", "p": "1E1111111E1010", "q": "0F1111110F0101", "y": "111111110F010E"}
SCALE, ROW = 2, 24


def legend_rows(path):
    entries = [line.split(None, 2) for line in open(path) if line.strip()]
    columns = 2
    return entries, columns, (len(entries) + columns - 1) // columns * ROW + ROW // 2


def draw_legend(pixels, top, entries, columns):
    def fill(x0, y0, x1, y1, rgb):
        for y in range(y0, y1):
            pixels[3 * (y * WIDTH + x0):3 * (y * WIDTH + x1)] = bytes(rgb) * (x1 - x0)

    for index, (kind, colour, label) in enumerate(entries):
        x = 12 + (index % columns) * (WIDTH // columns)
        y = top + ROW // 2 + (index // columns) * ROW
        rgb = PALETTE[int(colour) % len(PALETTE)] if kind == "flop" else FIXED[kind]
        fill(x, y, x + 14, y + 14, (0, 0, 0))
        fill(x + 1, y + 1, x + 13, y + 13, rgb)
        for position, char in enumerate(label.strip().lower()):
            glyph = DESCENDERS.get(char) or FONT.get(char, FONT[" "])
            drop = 2 if char in DESCENDERS else 0
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + 22 + (6 * position + column) * SCALE
                        if left + SCALE > x - 12 + WIDTH // columns:
                            break
                        top_row = y - 2 + (row + drop) * SCALE
                        fill(left, top_row, left + SCALE, top_row + SCALE, (0, 0, 0))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    rows = [line.split() for line in open(boxes_path) if line.strip()]
    die = [int(v) for v in rows[0][1:5]]
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    legend = legend_rows(os.environ["LAYOUT_LEGEND"]) if os.environ.get("LAYOUT_LEGEND") else None
    layout_height = height
    if legend:
        height += legend[2]
    pixels = bytearray(bytes(BACKGROUND) * (WIDTH * height))

    # macros and cells first, flops and pins on top
    order = {"macro": 0, "tap": 1, "cell": 2, "flop": 3, "pin": 4}
    for kind, x0, y0, x1, y1, colour in sorted(rows[1:], key=lambda r: order[r[0]]):
        rgb = PALETTE[int(colour) % len(PALETTE)] if kind == "flop" else FIXED[kind]
        left = max(0, int((int(x0) - die[0]) * scale))
        right = min(WIDTH - 1, max(left, int((int(x1) - die[0]) * scale)))
        top = max(0, int((die[3] - int(y1)) * scale))
        bottom = min(layout_height - 1, max(top, int((die[3] - int(y0)) * scale)))
        span = bytes(rgb) * (right - left + 1)
        for y in range(top, bottom + 1):
            start = 3 * (y * WIDTH + left)
            pixels[start:start + len(span)] = span
        if kind == "macro" and os.environ.get("LAYOUT_MACRO_EDGES") == "1":
            edge = bytes((60, 60, 60))
            for y in range(top, bottom + 1):
                for x in ([left, right] if top < y < bottom else range(left, right + 1)):
                    pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = edge

    # die outline
    for x in range(WIDTH):
        for y in (0, layout_height - 1):
            pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = b"\0\0\0"
    for y in range(layout_height):
        for x in (0, WIDTH - 1):
            pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = b"\0\0\0"

    if legend:
        draw_legend(pixels, layout_height, legend[0], legend[1])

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
