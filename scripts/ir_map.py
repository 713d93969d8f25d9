"""Static IR-drop map from the sign-off's voltage reports.

usage: ir_map.py IR_DIR NOMINAL_VOLTS LIMIT_PERCENT OUT.png

Reads IR_DIR/VDD.voltage.csv and IR_DIR/VSS.voltage.csv (one row for each
cell supply pin) and draws the worst drop in each 1 um square, VDD on the
left and VSS on the right, on a scale from 0 (blue) to the limit (red).
Squares over the limit are white, squares without a pin are black. A colour
bar runs along the bottom.
"""

import csv
import struct
import sys
import zlib

BIN_UM = 1.0
GAP = 8
BAR = 12
SCALE = 2


def read_drops(path, nominal, ground):
    drops = {}
    width = height = 0.0
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = 100.0 * (volts if ground else nominal - volts) / nominal
            key = (int(x / BIN_UM), int(y / BIN_UM))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
            width = max(width, x)
            height = max(height, y)
    if not drops:
        raise SystemExit(f"ir_map: no voltages in {path}")
    return drops, int(width / BIN_UM) + 1, int(height / BIN_UM) + 1


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 200, 0), (255, 255, 0), (255, 0, 0)]
    if fraction > 1.0:
        return (255, 255, 255)
    position = max(0.0, fraction) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[c] + (high[c] - low[c]) * part) for c in range(3))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    ir_dir, nominal, limit, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    maps = []
    for net, ground in (("VDD", False), ("VSS", True)):
        drops, columns, rows = read_drops(f"{ir_dir}/{net}.voltage.csv", nominal, ground)
        worst = max(drops.values())
        print(f"ir_map: {net} worst {worst:.2f}% over {len(drops)} squares of {BIN_UM} um")
        maps.append((drops, columns, rows))

    columns = max(m[1] for m in maps)
    rows = max(m[2] for m in maps)
    width = 2 * columns + GAP
    height = rows + GAP + BAR
    pixels = bytearray(width * height * 3)
    for panel, (drops, _, _) in enumerate(maps):
        left = panel * (columns + GAP)
        for (column, row), drop in drops.items():
            y = rows - 1 - row
            offset = (y * width + left + column) * 3
            pixels[offset:offset + 3] = bytes(colour(drop / limit))
    for x in range(width):
        red, green, blue = colour(x / (width - 1))
        for y in range(rows + GAP, height):
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes((red, green, blue))
    scaled = bytearray()
    for y in range(height):
        line = bytearray()
        for x in range(width):
            line += pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] * SCALE
        scaled += line * SCALE
    write_png(out, scaled, width * SCALE, height * SCALE)


if __name__ == "__main__":
    main()
