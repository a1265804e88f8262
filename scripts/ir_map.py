#!/usr/bin/env python3
"""IR-drop map as a PNG, from analyze_power_grid's -voltage_file of VDD and VSS.

usage: ir_map.py VDD.voltage.csv VSS.voltage.csv OUT.png [SUPPLY_V]

Each pixel shows the worst drop of the nodes under it: blue at none, green,
yellow, red at the 2.5% limit, and magenta at twice the limit and above.
Pixels without a node (the macros, apart from their pins) stay light grey.
VDD is drawn above VSS, with a grey band between them.
"""
import csv
import struct
import sys
import zlib

import numpy

UM_PER_PIXEL = 0.54
LIMIT = 0.025
COLOURS = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)),
           (1.0, (220, 30, 30)), (2.0, (200, 40, 200))]


def read_drops(path, rail, supply):
    xs, ys, drops = [], [], []
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise SystemExit(f"ir_map: unexpected header in {path}: {header}")
        for row in reader:
            volts = float(row[5])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(supply - volts if rail == "VDD" else volts)
    if not drops:
        raise SystemExit(f"ir_map: no nodes in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            t = max(0.0, (fraction - low) / (high - low))
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def panel(xs, ys, drops, width, height, limit_v):
    worst = numpy.full((height, width), -1.0)
    columns = numpy.clip((xs / UM_PER_PIXEL).astype(int), 0, width - 1)
    # Rails lie on a 0.54 um period, so a quarter-period shift keeps every
    # pixel row on exactly one rail of each net.
    rows = numpy.clip(height - 1 - ((ys + UM_PER_PIXEL / 4) / UM_PER_PIXEL).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), drops)
    image = numpy.full((height, width, 3), 235, dtype=numpy.uint8)
    levels = numpy.linspace(0.0, 2.0, 201)
    table = numpy.array([colour(level) for level in levels], dtype=numpy.uint8)
    filled = worst >= 0
    index = numpy.clip(numpy.round(worst[filled] / limit_v * 100).astype(int), 0, 200)
    image[filled] = table[index]
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__.strip().splitlines()[2])
    supply = float(sys.argv[4]) if len(sys.argv) > 4 else 0.7
    limit_v = LIMIT * supply
    rails = [read_drops(sys.argv[1], "VDD", supply), read_drops(sys.argv[2], "VSS", supply)]
    right = max(xs.max() for xs, _, _ in rails)
    top = max(ys.max() for _, ys, _ in rails)
    width = int(right / UM_PER_PIXEL) + 1
    height = int(top / UM_PER_PIXEL) + 2
    gap = numpy.full((8, width, 3), 150, dtype=numpy.uint8)
    image = numpy.concatenate([panel(*rails[0], width, height, limit_v), gap,
                               panel(*rails[1], width, height, limit_v)])
    write_png(sys.argv[3], image)
    for name, (xs, ys, drops) in zip(("VDD", "VSS"), rails):
        worst = drops.argmax()
        print(f"ir_map: {name} worst {drops[worst] * 1000:.1f} mV ({drops[worst] / supply:.2%}) "
              f"at ({xs[worst]:.1f}, {ys[worst]:.1f}), {int(numpy.sum(drops > limit_v))} of {len(drops)} nodes over the limit")


if __name__ == "__main__":
    main()
