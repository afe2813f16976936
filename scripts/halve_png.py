#!/usr/bin/env python3
"""Halve a layout picture."""

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or color not in (2, 6):
        sys.exit(f"halve_png: {path} is not 8-bit RGB or RGBA")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    image = np.zeros((height, stride), np.uint8)
    previous = np.zeros(stride, np.int32)
    offset = 0

    # Undo the row filters
    for row in range(height):
        kind = raw[offset]
        line = np.frombuffer(raw[offset + 1:offset + 1 + stride], np.uint8).astype(np.int32)
        offset += 1 + stride
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros(stride, np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    p = left + up - corner
                    guess = min((abs(p - left), 0, left), (abs(p - up), 1, up), (abs(p - corner), 2, corner))[2]
                current[x] = (line[x] + guess) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    open(path, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Keep the brightest pixel of each 2x2 block, so that thin cell outlines stay
source, target = sys.argv[1], sys.argv[2]
image = read_png(source)
height, width, _ = image.shape
image = image[:height // 2 * 2, :width // 2 * 2].reshape(height // 2, 2, width // 2, 2, 3).max(axis=(1, 3))
write_png(target, image)
print(f"halve_png: {target}, {width // 2} x {height // 2}")
