#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(share):
    # blue at no drop, through green and yellow, to red at the scale's top
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 90)), (0.66, (230, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


parser = argparse.ArgumentParser(description="Draw the static drop of one supply net from sign-off's voltage table.")
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir folder")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
parser.add_argument("--scale", type=float, default=4.0, help="drop in percent at the top of the colour scale")
parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
arguments = parser.parse_args()

worst = {}
extent_x = extent_y = 0.0
with open(arguments.voltages) as table:
    for row in csv.DictReader(table):
        x = float(row["X location"])
        y = float(row["Y location"])
        drop = 100.0 * (arguments.supply - float(row["Voltage"])) / arguments.supply
        key = (int(x / arguments.pixel), int(y / arguments.pixel))
        worst[key] = max(worst.get(key, drop), drop)
        extent_x = max(extent_x, x)
        extent_y = max(extent_y, y)
if not worst:
    raise SystemExit("drop_map: no voltages in " + arguments.voltages)

width = int(extent_x / arguments.pixel) + 1
height = int(extent_y / arguments.pixel) + 1
rows = []
for line in range(height - 1, -1, -1):
    row = []
    for column in range(width):
        drop = worst.get((column, line))
        row.extend([0, 0, 0] if drop is None else colour(drop / arguments.scale))
    rows.append(row)
write_png(arguments.picture, width, height, rows)
print(f"drop_map: {len(worst)} pixels, worst {max(worst.values()):.2f} %, scale 0 to {arguments.scale} %")
