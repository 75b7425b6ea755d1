# openroad -python -exit scripts/layout_image.py ODB PNG [PIXELS_PER_UM [CONGESTION_REPORT]]
# Draws a placed or routed database as a small picture for runs/: cell density
# in grey (fill and taps left out), macros and hardened blocks in colour,
# keep-out blockages in red, and the overflowing cells of a global-route
# congestion report in orange.
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * PIXELS_PER_UM) + 1
height = int(die.dy() / dbu * PIXELS_PER_UM) + 1
density = [[0.0] * width for _ in range(height)]
colour = [[None] * width for _ in range(height)]


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) / dbu * PIXELS_PER_UM)
    x1 = int((box.xMax() - die.xMin()) / dbu * PIXELS_PER_UM)
    y0 = int((box.yMin() - die.yMin()) / dbu * PIXELS_PER_UM)
    y1 = int((box.yMax() - die.yMin()) / dbu * PIXELS_PER_UM)
    return max(x0, 0), min(x1, width - 1), max(y0, 0), min(y1, height - 1)


# CELLS AND MACROS
pixel_area = (dbu / PIXELS_PER_UM) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        fill = (70, 110, 200) if master.getName().startswith("fake") else (40, 70, 40)
        if master.getName() == "thermal_droop_sensor":
            fill = (200, 160, 40)
        x0, x1, y0, y1 = pixel_box(box)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = x in (x0, x1) or y in (y0, y1)
                colour[y][x] = (230, 230, 230) if edge else fill
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    x0, x1, y0, y1 = pixel_box(box)
    share = box.getDX() * box.getDY() / pixel_area / ((x1 - x0 + 1) * (y1 - y0 + 1))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            density[y][x] += share

# KEEP-OUTS
for blockage in block.getBlockages():
    x0, x1, y0, y1 = pixel_box(blockage.getBBox())
    for x in range(x0, x1 + 1):
        for y in (y0, y1):
            colour[y][x] = (220, 50, 50)
    for y in range(y0, y1 + 1):
        for x in (x0, x1):
            colour[y][x] = (220, 50, 50)

# CONGESTION
if len(sys.argv) > 4:
    import re
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(sys.argv[4]) as report:
        for line in report:
            match = pattern.search(line)
            if not match:
                continue
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            box = odb.Rect(int(x0 * dbu), int(y0 * dbu), int(x1 * dbu), int(y1 * dbu))
            px0, px1, py0, py1 = pixel_box(box)
            for y in range(py0, py1 + 1):
                for x in range(px0, px1 + 1):
                    colour[y][x] = (255, 140, 0)

# PNG
rows = []
for y in reversed(range(height)):
    row = bytearray([0])
    for x in range(width):
        if colour[y][x] is not None:
            row += bytes(colour[y][x])
        else:
            level = int(min(density[y][x], 1.0) * 200)
            row += bytes((level, level, level))
    rows.append(bytes(row))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    image.write(chunk(b"IEND", b""))
