"""Placement picture for the run records: cells coloured by unit, macros grey, blockages outlined.

openroad -python -exit -no_init -no_splash scripts/layout_image.py DATABASE IMAGE.png
"""

import struct
import sys
import zlib

import odb

WIDTH = 1200

# Unit colours, by the first level of the instance name
COLOURS = {
    "g_lane": (230, 120, 40),
    "merge": (240, 200, 40),
    "track": (60, 140, 230),
    "ssc": (60, 190, 90),
    "out_queue": (200, 70, 160),
    "records": (150, 110, 210),
    "regfile": (90, 200, 200),
    "ahb_slave": (220, 80, 80),
}
OTHER = (170, 170, 170)
MACRO = (110, 110, 110)
BACKGROUND = (255, 255, 255)
DIE_EDGE = (0, 0, 0)


def unit_of(name):
    first = name.split("/")[0].split(".")[0]
    for prefix, colour in COLOURS.items():
        if first.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def fill(box, colour, outline=False):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                index = (y * WIDTH + x) * 3
                pixels[index:index + 3] = bytes(colour)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        colour = MACRO if master.isBlock() else unit_of(inst.getName())
        fill(inst.getBBox(), colour)
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), DIE_EDGE, outline=True)
    fill(die, DIE_EDGE, outline=True)

    write_png(sys.argv[2], WIDTH, height, pixels)


if __name__ == "__main__":
    main()
