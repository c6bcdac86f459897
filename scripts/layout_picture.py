#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py : placed or routed layout as a small PNG, colored by unit
# ----------------------------------------------------------------------------
# Run under OpenROAD's Python: openroad -python -exit scripts/layout_picture.py DB PNG

import struct
import sys
import zlib

import odb

WIDTH = 800
BACKGROUND = (255, 255, 255)
BLOCK = (200, 200, 200)
EDGE = (60, 60, 60)
MACRO = (40, 60, 140)
OTHER = (120, 120, 120)
CLOCK = (0, 0, 0)
SKIP = ("TAPCELL", "FILLER", "DECAP")
CLOCK_NAMES = ("clkbuf", "delaybuf", "clk_reg", "clkload")
UNITS = {
    "u_router": (230, 120, 20),
    "u_merge": (30, 150, 60),
    "u_col_asm": (200, 40, 60),
    "u_regs": (140, 60, 170),
    "u_unpack": (30, 150, 60),
    "u_expand": (200, 40, 60),
    "u_read": (230, 120, 20),
    "u_fill": (140, 60, 170),
    "u_port": (20, 150, 170),
}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale)
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def fill(box, color, outline=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(y0, 0), min(y1, height)):
            for x in range(max(x0, 0), min(x1, WIDTH)):
                edge = outline and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
                pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(EDGE if edge else color)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            color = MACRO if master.getName().startswith("fakeram") else BLOCK
            fill(inst.getBBox(), color, outline=True)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName().startswith(SKIP):
            continue
        if inst.getName().startswith(CLOCK_NAMES):
            continue
        unit = inst.getName().split("/")[0]
        fill(inst.getBBox(), UNITS.get(unit, OTHER))
    # Clock tree buffers are drawn last, in black, over the logic.
    for inst in block.getInsts():
        if inst.getName().startswith(CLOCK_NAMES) and inst.isPlaced():
            fill(inst.getBBox(), CLOCK)

    write_png(sys.argv[2], pixels, WIDTH, height)
    print(f"layout_picture: {sys.argv[2]} ({WIDTH} x {height})")


if __name__ == "__main__":
    main()
