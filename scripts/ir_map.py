#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of a static IR drop map
# ============================================================================
# Reads a voltage file written by OpenROAD's analyze_power_grid (columns
# Instance, Terminal, Layer, X location, Y location, Voltage), bins the
# instance terminals into squares of BIN um, and writes a PNG in which each
# square shows the worst drop in it: dark blue for none, through green and
# yellow, to red at the largest drop of the map. No plotting library is
# needed; the PNG is written with zlib.
#
#   ir_map.py VOLTAGE_CSV SUPPLY_V NET OUT.png [BIN_UM [RED_MV]]
#
# NET is VDD or VSS: for VDD the drop is SUPPLY_V minus the voltage, for VSS
# the voltage itself. RED_MV sets the drop drawn in red, so that maps of two
# grids share one scale; larger drops are red too. The script prints the
# worst terminal and fails on a file without the columns, with a row it
# cannot read, or with no row.

import csv
import struct
import sys
import zlib


def fail(text):
    print(f"IR MAP FAIL: {text}")
    sys.exit(1)


def colour(f):
    # 0 to 1 along dark blue, cyan, green, yellow, red
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 160, 220)), (0.5, (40, 180, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if f <= f1:
            t = 0.0 if f1 == f0 else (f - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    if len(sys.argv) not in (5, 6, 7):
        print("usage: ir_map.py VOLTAGE_CSV SUPPLY_V NET OUT.png [BIN_UM [RED_MV]]")
        sys.exit(2)
    path, supply, net, out = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    size = float(sys.argv[5]) if len(sys.argv) >= 6 else 2.0
    red = float(sys.argv[6]) / 1000 if len(sys.argv) == 7 else None
    if net not in ("VDD", "VSS"):
        fail(f"net {net} is neither VDD nor VSS")
    if red is not None and red <= 0:
        fail(f"red drop {sys.argv[6]} mV is not positive")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        need = ["Instance", "X location", "Y location", "Voltage"]
        if reader.fieldnames is None or any(n not in reader.fieldnames for n in need):
            fail(f"{path} lacks the columns {', '.join(need)}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, v = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be read")
            drop = supply - v if net == "VDD" else v
            points.append((x, y, drop, row["Instance"]))
    if not points:
        fail(f"{path} has no row")
    xmax = max(p[0] for p in points)
    ymax = max(p[1] for p in points)
    width, height = int(xmax / size) + 1, int(ymax / size) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop, _ in points:
        i, j = int(y / size), int(x / size)
        if grid[i][j] is None or drop > grid[i][j]:
            grid[i][j] = drop
    worst = max(points, key=lambda p: p[2])
    top = red if red is not None else worst[2] if worst[2] > 0 else 1.0
    scale = 3
    rows = []
    for i in reversed(range(height)):
        row = []
        for j in range(width):
            value = grid[i][j]
            pixel = (255, 255, 255) if value is None else colour(max(0.0, value) / top)
            row.extend(pixel * scale)
        rows.extend([row] * scale)
    write_png(out, width * scale, height * scale, rows)
    print(f"{net} worst drop {worst[2] * 1000:.2f} mV ({100 * worst[2] / supply:.3f}%) "
          f"at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}) um; {len(points)} terminals, "
          f"{size:g} um squares, red at {top * 1000:.2f} mV, {out}")


if __name__ == "__main__":
    main()
