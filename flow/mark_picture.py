#!/usr/bin/env python3
# ============================================================================
# mark_picture.py    Boxes around places on a layout picture
# ============================================================================
"""Draws a white box, and a short name beside it, around each place given as
NAME:X:Y in um on a picture of the die. The die's outline is found in the
picture as the outermost rows and columns lit over most of their length."""

import argparse
import struct
import zlib

import numpy as np

# 3 x 5 pixel glyphs of the letters that the names use
GLYPHS = {
    "a": "010101111101101", "c": "011100100100011", "e": "111100110100111",
    "f": "111100110100100", "g": "011100101101011", "i": "111010010010111",
    "l": "100100100100111", "n": "110101101101101", "p": "110101110100100",
    "r": "110101110101101", "t": "111010010010010", "y": "101101010010010",
}


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"mark_picture: {path} is not a PNG")
    pos, chunks = 8, []
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        chunks.append((kind, data[pos + 8:pos + 8 + length]))
        pos += 12 + length
    width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", chunks[0][1])
    if depth != 8 or color != 6 or interlace:
        raise SystemExit(f"mark_picture: {path} is not 8-bit RGBA without interlace")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * 4
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=row * (stride + 1) + 1).astype(np.int32)
        if kind == 1:
            out = line.copy()
            for x in range(4, stride):
                out[x] = (out[x] + out[x - 4]) & 255
        elif kind == 2:
            out = (line + previous) & 255
        elif kind == 3:
            out = line.copy()
            for x in range(stride):
                left = out[x - 4] if x >= 4 else 0
                out[x] = (out[x] + (left + previous[x]) // 2) & 255
        elif kind == 4:
            out = line.copy()
            for x in range(stride):
                a = out[x - 4] if x >= 4 else 0
                b = previous[x]
                c = previous[x - 4] if x >= 4 else 0
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                predictor = a if pa <= pb and pa <= pc else (b if pb <= pc else c)
                out[x] = (out[x] + predictor) & 255
        else:
            out = line
        image[row] = out
        previous = out
    return image.reshape(height, width, 4).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("out")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--half", type=float, default=6.0, help="half the box side in um")
    parser.add_argument("places", nargs="+", help="NAME:X:Y in um")
    args = parser.parse_args()

    image = read_png(args.picture)
    lit = image[:, :, :3].max(axis=2) > 40
    rows = np.flatnonzero(lit.sum(axis=1) > 0.8 * lit.shape[1])
    columns = np.flatnonzero(lit.sum(axis=0) > 0.8 * lit.shape[0])
    if not len(rows) or not len(columns):
        raise SystemExit(f"mark_picture: nothing is drawn in {args.picture}")
    left, right, top, bottom = columns[0], columns[-1], rows[0], rows[-1]
    scale_x = (right - left) / args.die[0]
    scale_y = (bottom - top) / args.die[1]

    white = np.array([255, 255, 255, 255], dtype=np.uint8)
    for place in args.places:
        name, x, y = place.split(":")
        px = left + float(x) * scale_x
        py = bottom - float(y) * scale_y
        half = args.half * scale_x
        x0, x1 = int(px - half), int(px + half)
        y0, y1 = int(py - half), int(py + half)
        for thickness in range(2):
            image[max(y0 + thickness, 0), max(x0, 0):x1 + 1] = white
            image[min(y1 - thickness, image.shape[0] - 1), max(x0, 0):x1 + 1] = white
            image[max(y0, 0):y1 + 1, max(x0 + thickness, 0)] = white
            image[max(y0, 0):y1 + 1, min(x1 - thickness, image.shape[1] - 1)] = white
        cursor = x0
        text_y = y0 - 12 if y0 - 12 >= 0 else y1 + 3
        for letter in name:
            glyph = GLYPHS.get(letter)
            if glyph is None:
                raise SystemExit(f"mark_picture: no glyph for '{letter}'")
            for index, bit in enumerate(glyph):
                if bit == "1":
                    gy, gx = divmod(index, 3)
                    image[text_y + 2 * gy:text_y + 2 * gy + 2, cursor + 2 * gx:cursor + 2 * gx + 2] = white
            cursor += 8
    write_png(args.out, image)


if __name__ == "__main__":
    main()
