#!/usr/bin/env python3
"""Rewrite an RGB or RGBA PNG as an indexed PNG, so that a layout picture stays small."""

import struct
import sys
import zlib


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(a, b, c):
    p = a + b - c
    pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
    if pa <= pb and pa <= pc:
        return a
    return b if pb <= pc else c


def decode(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path} is no PNG")
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if color == 2 else 4
    stride = width * channels
    raw = zlib.decompress(compressed)
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                line[i] = (line[i] + paeth(left, up, corner)) & 255
        rows.append(bytes(line))
        previous = line
    return width, height, channels, rows


def encode(path, width, height, channels, rows):
    # drop low bits of each channel until 256 colors remain
    for shift in range(8):
        mask = (0xFF << shift) & 0xFF
        palette = {}
        for line in rows:
            for x in range(width):
                pixel = bytes(v & mask for v in line[x * channels:x * channels + 3])
                palette.setdefault(pixel, len(palette))
            if len(palette) > 256:
                break
        if len(palette) <= 256:
            break
    indexed = []
    for line in rows:
        out = bytearray(1 + width)
        for x in range(width):
            out[1 + x] = palette[bytes(v & mask for v in line[x * channels:x * channels + 3])]
        indexed.append(bytes(out))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colors = b"".join(sorted(palette, key=palette.get))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", colors))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(indexed), 9)))
        handle.write(chunk(b"IEND", b""))
    return len(palette)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: png_palette.py IN.png OUT.png")
    width, height, channels, rows = decode(sys.argv[1])
    colors = encode(sys.argv[2], width, height, channels, rows)
    print(f"{sys.argv[2]}: {width} x {height} pixels, {colors} colors")


if __name__ == "__main__":
    main()
