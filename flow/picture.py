#!/usr/bin/env python3
"""Rewrite a layout picture as a palette PNG so that it stays small enough to keep in runs/."""
import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path}: not a PNG file")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    raw = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            out = line
        elif kind == 1:
            out = line.copy()
            for column in range(channels, stride):
                out[column] = (out[column] + out[column - channels]) & 255
        elif kind == 2:
            out = (line + previous) & 255
        elif kind == 3:
            out = line.copy()
            for column in range(stride):
                left = out[column - channels] if column >= channels else 0
                out[column] = (out[column] + ((left + previous[column]) >> 1)) & 255
        elif kind == 4:
            out = line.copy()
            for column in range(stride):
                left = out[column - channels] if column >= channels else 0
                up = previous[column]
                corner = previous[column - channels] if column >= channels else 0
                guess = left + up - corner
                near_left, near_up, near_corner = abs(guess - left), abs(guess - up), abs(guess - corner)
                if near_left <= near_up and near_left <= near_corner:
                    predicted = left
                elif near_up <= near_corner:
                    predicted = up
                else:
                    predicted = corner
                out[column] = (out[column] + predicted) & 255
        else:
            raise ValueError(f"{path}: unknown row filter {kind}")
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_palette_png(path, image, levels):
    step = 256 // levels
    reduced = (image // step) * step + step // 2
    codes = (reduced[:, :, 0].astype(numpy.int32) << 16) | (reduced[:, :, 1].astype(numpy.int32) << 8) | reduced[:, :, 2]
    colours, index = numpy.unique(codes, return_inverse=True)
    if len(colours) > 256:
        raise ValueError(f"{len(colours)} colours after reduction, more than a palette holds")
    height, width = codes.shape
    index = index.reshape(height, width).astype(numpy.uint8)
    palette = b"".join(struct.pack(">BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in colours)
    rows = b"".join(b"\x00" + index[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py INPUT.png OUTPUT.png")
    write_palette_png(sys.argv[2], read_png(sys.argv[1]), levels=6)
