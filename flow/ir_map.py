#!/usr/bin/env python3
"""Static drop map of VDD and VSS from a sign-off ir folder, with the macros and feed points."""
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

NETS = ("VDD", "VSS")
BIN = 0.54
ZOOM = 2
GAP = 12
BAR_HEIGHT = 18
RAMP = [(0.0, (20, 30, 110)), (0.25, (30, 110, 220)), (0.5, (40, 190, 120)), (0.75, (240, 210, 40)), (1.0, (220, 30, 30))]
STEPS = 64
BACKGROUND, MACRO, FEED, WORST, TICK = range(STEPS, STEPS + 5)
SPECIAL = [(60, 60, 60), (235, 235, 235), (255, 255, 255), (255, 0, 255), (0, 0, 0)]


def ramp(level):
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(start, end))
    return RAMP[-1][1]


def read_drops(folder, net):
    log = (folder / f"{net}.log").read_text()
    supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
    if not supply:
        sys.exit(f"ir_map: {folder / net}.log gives no supply voltage")
    volts = float(supply.group(1))
    with open(folder / f"{net}.voltage.csv") as handle:
        rows = [(float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - volts))
                for row in csv.DictReader(handle)]
    if not rows:
        sys.exit(f"ir_map: {folder / net}.voltage.csv holds no voltages")
    return numpy.array(rows), volts


def read_layout(def_path, platform):
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]
    sizes = {}
    for lef in Path(platform, "lef").glob("fakeram*.lef"):
        size = re.search(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read_text(), re.M | re.S)
        if size:
            sizes[size.group(1)] = (float(size.group(2)), float(size.group(3)))
    macros = []
    for master, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
            macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def panel(drops, die, scale, macros, feeds):
    # Bins of two rows, shifted a quarter bin off the rails of both nets, so
    # that every bin in a row area holds exactly one rail of each net.
    width, height = (int(numpy.ceil((die[2] - die[0]) / BIN)), int(numpy.ceil((die[3] - die[1]) / BIN)))
    worst = numpy.full((height, width), -1.0)
    columns = numpy.clip(((drops[:, 0] - die[0]) / BIN).astype(int), 0, width - 1)
    rows = numpy.clip(numpy.floor((die[3] - drops[:, 1]) / BIN + 0.25).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), drops[:, 2])
    image = numpy.where(worst < 0, BACKGROUND, numpy.minimum(worst / scale * (STEPS - 1), STEPS - 1).round()).astype(numpy.uint8)
    image = image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    height, width = image.shape

    def pixel(x, y):
        row, column = round((die[3] - y) / BIN * ZOOM), round((x - die[0]) / BIN * ZOOM)
        return min(max(row, 0), height - 1), min(max(column, 0), width - 1)

    def outline(top, bottom, left, right, colour):
        image[top, left:right + 1] = image[bottom, left:right + 1] = colour
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = colour

    for x, y, w, h in macros:
        top, left = pixel(x, y + h)
        bottom, right = pixel(x + w, y)
        outline(top, bottom, left, right, MACRO)
    for x, y in feeds:
        row, column = pixel(x, y)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = FEED
    row, column = pixel(*drops[numpy.argmax(drops[:, 2]), :2])
    for ring in (6, 7):
        outline(max(row - ring, 0), min(row + ring, height - 1), max(column - ring, 0), min(column + ring, width - 1), WORST)
    return image


def colour_bar(width, scale):
    bar = numpy.full((BAR_HEIGHT + 8, width), BACKGROUND, dtype=numpy.uint8)
    bar[:BAR_HEIGHT] = numpy.linspace(0, STEPS - 1, width).round().astype(numpy.uint8)
    step = 1 if scale <= 20 else 5
    for millivolts in numpy.arange(0, scale + 1e-9, step):
        column = min(round(millivolts / scale * (width - 1)), width - 1)
        bar[BAR_HEIGHT - 6:, column] = TICK
    return bar


def write_png(path, image):
    palette = b"".join(struct.pack(">BBB", *ramp(level / (STEPS - 1))) for level in range(STEPS))
    palette += b"".join(struct.pack(">BBB", *colour) for colour in SPECIAL)
    height, width = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"tEXt", b"Software\0flow/ir_map.py"))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--config", help="configuration whose power sources are drawn")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.ir)
    drops = {net: read_drops(folder, net) for net in NETS}
    die, macros = read_layout(arguments.def_path, arguments.platform)
    sources = {}
    if arguments.config:
        sources = tomllib.loads(Path(arguments.config).read_text()).get("power", {}).get("sources", {})

    # one scale for both nets, in whole millivolts
    scale = float(numpy.ceil(1e3 * max(values[:, 2].max() for values, _ in drops.values())))
    panels = [panel(drops[net][0] * [1, 1, 1e3], die, scale, macros, [point[1:] for point in sources.get(net, [])]) for net in NETS]
    height = panels[0].shape[0]
    image = numpy.hstack([panels[0], numpy.full((height, GAP), BACKGROUND, dtype=numpy.uint8), panels[1]])
    image = numpy.vstack([image, numpy.full((GAP, image.shape[1]), BACKGROUND, dtype=numpy.uint8), colour_bar(image.shape[1], scale)])
    write_png(arguments.out, image)

    for net in NETS:
        values = drops[net][0]
        worst = values[numpy.argmax(values[:, 2])]
        share = 100 * worst[2] / max(volts for _, volts in drops.values())
        print(f"ir_map: {net} worst {1e3 * worst[2]:.2f} mV ({share:.2f}% of the supply) at ({worst[0]:g}, {worst[1]:g})")
    print(f"ir_map: {arguments.out}, colour scale 0 to {scale:g} mV, ticks every {1 if scale <= 20 else 5} mV")


if __name__ == "__main__":
    main()
