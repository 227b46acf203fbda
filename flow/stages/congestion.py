"""Draws the global-route congestion map that congestion.tcl dumps."""
import struct
import sys
import zlib

data_file, png_file = sys.argv[1], sys.argv[2]
scale = 2
macros = []
rows = {}
with open(data_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            die_x, die_y, columns, row_count = (int(value) for value in fields[1:])
        elif fields[0] == "macro":
            macros.append([int(value) for value in fields[1:]])
        elif fields[0] == "row":
            rows[int(fields[1])] = [float(value) for value in fields[2:]]
if len(rows) != row_count or any(len(row) != columns for row in rows.values()):
    sys.exit("congestion: the dump is incomplete")


def colour(ratio):
    # blue below half use, then green, yellow and red at full, magenta above
    if ratio > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 140, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


width, height = columns * scale, row_count * scale
pixels = [[(0, 0, 0)] * width for _ in range(height)]
for row, values in rows.items():
    for column, ratio in enumerate(values):
        for dy in range(scale):
            for dx in range(scale):
                pixels[height - 1 - (row * scale + dy)][column * scale + dx] = colour(ratio)
# Macros are drawn grey, since their obstructions count as full use.
for x0, y0, x1, y1 in macros:
    px0, px1 = int(x0 / die_x * (width - 1)), int(x1 / die_x * (width - 1))
    py0, py1 = int(y0 / die_y * (height - 1)), int(y1 / die_y * (height - 1))
    for y in range(py0, py1 + 1):
        for x in range(px0, px1 + 1):
            pixels[height - 1 - y][x] = (70, 70, 70)
    for x in range(px0, px1 + 1):
        pixels[height - 1 - py0][x] = pixels[height - 1 - py1][x] = (255, 255, 255)
    for y in range(py0, py1 + 1):
        pixels[height - 1 - y][px0] = pixels[height - 1 - y][px1] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
peak = max(max(values) for values in rows.values())
over = sum(1 for values in rows.values() for ratio in values if ratio > 1.0)
print(f"congestion: {columns} x {row_count} cells, highest use {peak:.2f}, {over} cells over capacity")
