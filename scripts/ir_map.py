#!/usr/bin/env python3
# Static IR drop map of one rail

import csv
import struct
import sys
import zlib

BINS = 200
SCALE = 3


def read_pins(path):
    """Return (x, y, volts) of every cell supply pin in a sign-off voltage file."""
    pins = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        need = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not need <= set(reader.fieldnames):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(need)}")
        for row in reader:
            if row["Instance"].startswith("IO_"):
                continue
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        sys.exit(f"ir_map: no cell pins in {path}")
    return pins


def colour(fraction):
    # Blue for no drop through green and yellow to red at the worst drop
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS RAIL PNG")
    voltage_csv, supply, rail, png = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]

    # Read the pins and express each as a drop in mV
    print(f"ir_map: reading {voltage_csv}")
    pins = read_pins(voltage_csv)
    if rail == "VDD":
        drops = [(x, y, (supply - v) * 1000.0) for x, y, v in pins]
    else:
        drops = [(x, y, v * 1000.0) for x, y, v in pins]
    xs = [p[0] for p in drops]
    ys = [p[1] for p in drops]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    worst = max(p[2] for p in drops)
    print(f"ir_map: {len(drops)} pins, worst {worst:.2f} mV ({100.0 * worst / 1000.0 / 1.2:.3f}% of 1.2 V)")

    # Keep the worst drop in each bin
    grid = [[None] * BINS for _ in range(BINS)]
    for x, y, drop in drops:
        i = min(BINS - 1, int((x - x0) / (x1 - x0 + 1e-9) * BINS))
        j = min(BINS - 1, int((y - y0) / (y1 - y0 + 1e-9) * BINS))
        if grid[j][i] is None or drop > grid[j][i]:
            grid[j][i] = drop

    # Draw north up, with empty bins black
    rows = []
    for j in reversed(range(BINS)):
        row = []
        for i in range(BINS):
            value = grid[j][i]
            rgb = (0, 0, 0) if value is None else colour(max(0.0, value) / worst if worst > 0 else 0.0)
            row.extend(rgb * SCALE)
        for _ in range(SCALE):
            rows.append(row)
    write_png(png, BINS * SCALE, BINS * SCALE, rows)
    print(f"ir_map: wrote {png}")


if __name__ == "__main__":
    main()
