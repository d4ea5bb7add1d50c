"""Placement picture with the registers coloured by the unit that their
names carry: macros orange, miss table red, way select's record register
dark blue, the rest of the way select light blue, record buffer green, line
state purple, fill engine amber, fetch master brown, lookup input cyan,
control, bridge and invalidate unit magenta, other registers dark grey,
other cells light grey.

    openroad -python -exit scripts/analysis/module_picture.py ODB PNG
"""
import re
import struct
import sys
import zlib

import numpy as np
import odb

if len(sys.argv) != 3:
    sys.exit(__doc__)
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
if chip is None:
    sys.exit(f"no design in {sys.argv[1]}")
block = chip.getBlock()
scale = 4.0  # pixels per um
die = block.getDieArea()
width = int(die.xMax() / 1000 * scale) + 1
height = int(die.yMax() / 1000 * scale) + 1
image = np.full((height, width, 3), 255, np.uint8)
units = [("table_entr", (220, 30, 30)), ("select.record|select.stage3", (30, 60, 230)),
         ("select.", (100, 160, 255)), ("buffer.", (20, 160, 40)), ("state", (160, 60, 200)),
         ("fill", (240, 150, 0)), ("fetch", (120, 70, 20)), ("lookup", (0, 190, 190)),
         ("control|bridge|invalidate", (250, 0, 200))]
dbu = block.getDbUnitsPerMicron()


def paint(box, colour):
    x0 = int(box.xMin() / dbu * scale)
    x1 = max(x0 + 1, int(box.xMax() / dbu * scale))
    y0 = int(box.yMin() / dbu * scale)
    y1 = max(y0 + 1, int(box.yMax() / dbu * scale))
    image[height - y1:height - y0, x0:x1] = colour


painted = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), (230, 170, 90))
        continue
    colour = (200, 200, 200)
    if master.getName().startswith(("SDF", "DFF", "ICG")):
        colour = (90, 90, 90)
        for pattern, unit_colour in units:
            if re.search(pattern, inst.getName()):
                colour = unit_colour
                break
    paint(inst.getBBox(), colour)
    painted += 1
if painted == 0:
    sys.exit(f"no standard cells in {sys.argv[1]}")


def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))


rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
with open(sys.argv[2], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n"
              + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))
print(f"{painted} cells drawn to {sys.argv[2]}")
