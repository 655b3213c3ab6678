"""Renders the static IR drop of one supply net as a small PNG heat map.

Usage: ir_map.py VOLTAGE_CSV PNG SUPPLY_VOLTS [WIDTH] [FULL_SCALE_MV]

VOLTAGE_CSV is analyze_power_grid's voltage file (Instance, X location,
Y location, Voltage). Each tile of the map shows the worst drop among the
instances in it, from dark blue (no drop) through green and yellow to red at
the full scale (default: the worst drop), and a strip along the bottom shows
the scale. The full scale and the worst drop are printed.
"""

import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 90)), (0.66, (240, 220, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    csv_path, png_path, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 480
    points = []
    with open(csv_path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{csv_path}: no voltages")
    low_x = min(x for x, _, _ in points)
    high_x = max(x for x, _, _ in points)
    low_y = min(y for _, y, _ in points)
    high_y = max(y for _, y, _ in points)
    worst = max(drop for _, _, drop in points)
    full_scale = float(sys.argv[5]) / 1000 if len(sys.argv) > 5 else worst

    # Worst drop in each tile of about four rows, empty tiles (SRAMs) left
    # white, then each tile drawn as a square of pixels
    scale = 4
    columns = width // scale
    lines = max(1, round(columns * (high_y - low_y) / max(high_x - low_x, 1e-9)))
    grid = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = min(columns - 1, int((x - low_x) / (high_x - low_x) * columns))
        line = min(lines - 1, int((high_y - y) / (high_y - low_y) * lines))
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    pixels = []
    for row in grid:
        pixel_row = []
        for value in row:
            pixel_row += [(255, 255, 255) if value is None else colour(value / full_scale)] * scale
        pixels += [pixel_row] * scale
    width = columns * scale

    # Scale strip
    pixels += [[(255, 255, 255)] * width for _ in range(4)]
    pixels += [[colour(column / (width - 1)) for column in range(width)] for _ in range(10)]
    write_png(png_path, pixels)
    print(f"{png_path}: {width} x {len(pixels)} pixels, {len(points)} instances, "
          f"worst drop {worst * 1000:.2f} mV, full scale {full_scale * 1000:.2f} mV")


if __name__ == "__main__":
    main()
