# =============================================================================
# layout_png.py : placement picture of a database, coloured by unit
# =============================================================================
#
# openroad -python -no_splash -exit scripts/layout_png.py DATABASE PNG WIDTH_PX

import struct
import sys
import zlib

import odb

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
PALETTE = [
    (228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163),
    (255, 127, 0), (166, 86, 40), (247, 129, 191), (0, 150, 150),
    (180, 180, 0), (90, 90, 200), (200, 60, 120), (60, 160, 220),
]
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (40, 40, 40)
MACRO_FILL = (175, 190, 210)
FILLER = (200, 200, 200)
PIN = (0, 0, 0)


def unit_of(instance):
    name = instance.getName().replace("\\", "")
    for separator in ("/", "."):
        if separator in name:
            return name.split(separator)[0]
    return "top"


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
database_path, png_path, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width_px / die.dx()
width = width_px
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour, outline=None):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(outline if (edge and outline) else colour)


# -----------------------------------------------------------------------------
# Draw
# -----------------------------------------------------------------------------
fill(block.getCoreArea(), CORE)

units = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        fill(instance.getBBox(), MACRO_FILL, MACRO)
        continue
    if not instance.isPlaced():
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.isEndCap():
        fill(instance.getBBox(), FILLER)
        continue
    unit = unit_of(instance)
    colour = units.setdefault(unit, PALETTE[len(units) % len(PALETTE)])
    fill(instance.getBBox(), colour)

for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            fill(box, PIN)

write_png(png_path, pixels, width, height)
for unit, colour in sorted(units.items()):
    print(f"{unit:24s} rgb{colour}")
