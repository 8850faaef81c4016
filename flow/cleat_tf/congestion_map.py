# ==============================================================================
# congestion_map.py: picture of the global route's overflow over the floorplan
# ==============================================================================

# Reads the router's congestion report and the database's macros, and writes a
# PNG at 4 um a pixel: red for horizontal overflow, green for vertical, blue
# where a gcell has no capacity at all, white for the macros' outlines.
# Usage: openroad -python -exit -no_init congestion_map.py ODB REPORT PNG

import argparse
import re
import struct
import zlib

import odb

SCALE_UM = 4.0

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("report")
parser.add_argument("png")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / dbu / SCALE_UM) + 1
height = int(die.yMax() / dbu / SCALE_UM) + 1
pixels = bytearray(width * height * 3)


def index(x, y):
    if 0 <= x < width and 0 <= y < height:
        return ((height - 1 - y) * width + x) * 3
    return None


pattern = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
text = open(args.report).read()
items = pattern.findall(text)
if not items and "violation type" in text:
    raise SystemExit("congestion report not parsed")
total = 0
for direction, capacity, _usage, overflow, x0, y0, x1, y1 in items:
    overflow = int(overflow)
    total += overflow
    level = min(255, 40 + 20 * overflow)
    for x in range(int(float(x0) / SCALE_UM), int(float(x1) / SCALE_UM) + 1):
        for y in range(int(float(y0) / SCALE_UM), int(float(y1) / SCALE_UM) + 1):
            i = index(x, y)
            if i is None:
                continue
            channel = 0 if direction == "Horizontal" else 1
            pixels[i + channel] = max(pixels[i + channel], level)
            if capacity == "0":
                pixels[i + 2] = 200

for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, y0 = int(box.xMin() / dbu / SCALE_UM), int(box.yMin() / dbu / SCALE_UM)
    x1, y1 = int(box.xMax() / dbu / SCALE_UM), int(box.yMax() / dbu / SCALE_UM)
    for x in range(x0, x1 + 1):
        for y in (y0, y1):
            i = index(x, y)
            if i is not None:
                pixels[i:i + 3] = b"\xff\xff\xff"
    for y in range(y0, y1 + 1):
        for x in (x0, x1):
            i = index(x, y)
            if i is not None:
                pixels[i:i + 3] = b"\xff\xff\xff"


def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
               for y in range(height))
with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    out.write(chunk(b"IEND", b""))
print(f"{len(items)} congested gcells, overflow {total}, written to {args.png}")
