#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import struct
import sys
import zlib

import numpy

# Colour scale from no drop (blue) through green and yellow to the limit and above (red)
STOPS = numpy.array([
    [0.0, 40, 40, 160],
    [0.25, 40, 140, 220],
    [0.5, 60, 190, 90],
    [0.75, 240, 220, 40],
    [1.0, 220, 40, 30],
])
BAR_PIXELS = 24


def read_voltages(path):
    print(f"ir_map: reading {path}")
    points = []
    try:
        with open(path, newline="") as file:
            rows = csv.DictReader(file)
            wanted = {"X location", "Y location", "Voltage"}
            if not rows.fieldnames or not wanted <= set(rows.fieldnames):
                sys.exit(f"ir_map: {path} lacks the columns {', '.join(sorted(wanted))}")
            for number, row in enumerate(rows, start=2):
                try:
                    points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
                except ValueError:
                    sys.exit(f"ir_map: {path} line {number} is not a point: {row}")
    except OSError as error:
        sys.exit(f"ir_map: cannot read {path}: {error}")
    if not points:
        sys.exit(f"ir_map: {path} holds no points")
    print(f"ir_map: {len(points)} points")
    return numpy.array(points)


def colours(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, STOPS[:, 0], STOPS[:, index]) for index in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="map of a rail's static drop from a sign-off NET.voltage.csv")
    parser.add_argument("--voltage", required=True, help="the sign-off ir check's NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="the rail's supply in volts")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so its drop is a rise")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop that the scale's red end stands for")
    parser.add_argument("--bin-um", type=float, default=4.0, help="size of a map pixel")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    points = read_voltages(arguments.voltage)
    drop = points[:, 2] if arguments.ground else arguments.supply - points[:, 2]
    drop_pct = 100.0 * drop / arguments.supply
    if drop_pct.min() < -1e-6 or drop_pct.max() > 50.0:
        sys.exit(f"ir_map: drops from {drop_pct.min():.3f}% to {drop_pct.max():.3f}% are no static drop, "
                 "so --supply or --ground is wrong")

    # Bin the points and keep each pixel's worst drop
    x = ((points[:, 0] - points[:, 0].min()) / arguments.bin_um).astype(int)
    y = ((points[:, 1].max() - points[:, 1]) / arguments.bin_um).astype(int)
    worst = numpy.full((y.max() + 1, x.max() + 1), -numpy.inf)
    numpy.maximum.at(worst, (y, x), drop_pct)
    image = numpy.full(worst.shape + (3,), 255, dtype=numpy.uint8)
    filled = numpy.isfinite(worst)
    image[filled] = colours(worst[filled] / arguments.limit_pct)

    # Add the scale below the map, from no drop to the limit
    bar = colours(numpy.linspace(0.0, 1.0, image.shape[1]))
    image = numpy.concatenate([image, numpy.full((4, image.shape[1], 3), 255, numpy.uint8),
                               numpy.repeat(bar[numpy.newaxis], BAR_PIXELS, axis=0)])
    write_png(arguments.png, image)

    peak = numpy.argmax(drop_pct)
    print(f"ir_map: worst drop {drop_pct[peak]:.3f}% at ({points[peak, 0]:.1f}, {points[peak, 1]:.1f}) um, "
          f"{100.0 * numpy.mean(drop_pct > arguments.limit_pct):.1f}% of points over {arguments.limit_pct}%")
    print(f"ir_map: wrote {arguments.png} ({image.shape[1]} x {image.shape[0]} pixels, {arguments.bin_um} um a pixel)")


if __name__ == "__main__":
    main()
