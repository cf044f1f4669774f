"""Draw the placed block as a small PNG: macros, the notch and cells coloured by unit.

Run inside OpenROAD: openroad -python scripts/layout_picture.py DATABASE PNG
"""

import struct
import sys
import zlib

import openroad
from openroad import Design, Tech

SCALE = 2
UNITS = [
    ("u_window", (220, 60, 60)),
    ("u_lookup", (240, 150, 40)),
    ("u_intake", (230, 210, 60)),
    ("u_staging", (60, 160, 230)),
    ("u_media", (60, 200, 200)),
    ("u_txn_table", (150, 90, 210)),
    ("u_record_store", (200, 120, 200)),
    ("u_commit_walk", (120, 200, 90)),
    ("u_apb_regs", (140, 140, 140)),
]
OTHER = (110, 110, 110)
MACRO = (40, 40, 90)
EMPTY = (255, 255, 255)
CORE = (235, 235, 235)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE)
    height = int(die.dy() / dbu * SCALE)
    pixels = bytearray(EMPTY * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) / dbu * SCALE))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * SCALE)))
        y0 = max(0, int((box.yMin() - die.yMin()) / dbu * SCALE))
        y1 = min(height, max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * SCALE)))
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            for x in range(x0, x1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for row in block.getRows():
        fill(row.getBBox(), CORE)
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        name = inst.getName()
        colour = next((unit_colour for prefix, unit_colour in UNITS if name.startswith(prefix)), OTHER)
        fill(inst.getBBox(), colour)
        placed += 1
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)
    if placed == 0:
        sys.exit("no placed cells found")
    write_png(picture, width, height, pixels)
    print(f"{picture}: {width} x {height} pixels, {placed} cells")


main()
