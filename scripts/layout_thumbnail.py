#!/usr/bin/env python3
# ==============================================================================
# layout_thumbnail.py    Small picture of a placed or routed DEF
# ==============================================================================

import re
import struct
import sys
import zlib

# With --units, the registers take the colour of their unit and the gates,
# which synthesis names by number, stay grey.
arguments = sys.argv[1:]
by_unit = "--units" in arguments
if by_unit:
    arguments.remove("--units")
if len(arguments) < 3:
    sys.exit("usage: layout_thumbnail.py [--units] LAYOUT.def OUT.png WIDTH LEF...")
def_file, png_file, width = arguments[0], arguments[1], int(arguments[2])

units_by_name = [
    (re.compile(r"^g_lane\\?\[\d\\?\]\.u_lane\.p0_|^u_window\.input_"), (220, 40, 40)),
    (re.compile(r"^g_lane\\?\[0"), (240, 160, 40)),
    (re.compile(r"^g_lane\\?\[1"), (160, 200, 40)),
    (re.compile(r"^g_lane\\?\[2"), (40, 190, 170)),
    (re.compile(r"^g_lane\\?\[3"), (150, 110, 230)),
    (re.compile(r"^u_window\."), (50, 110, 240)),
    (re.compile(r"^u_output\."), (30, 170, 60)),
    (re.compile(r"^u_ring"), (240, 230, 60)),
]

# Cell sizes from the LEF files
sizes = {}
for lef in arguments[3:]:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1

# Grey for cells, by how much of each pixel they cover; pink for macros
cover = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]
unit = [[None] * width for _ in range(height)]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
for name, master, x, y, orient in placed.findall(section):
    if master not in sizes:
        continue
    w, h, kind = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
        continue
    x0 = (float(x) / units - die[0]) * scale
    y0 = (float(y) / units - die[1]) * scale
    x1, y1 = x0 + w * scale, y0 + h * scale
    colour = None
    if by_unit:
        colour = next((value for pattern, value in units_by_name if pattern.search(name)), None)
    for row in range(int(y0), min(int(y1) + 1, height)):
        for col in range(int(x0), min(int(x1) + 1, width)):
            if kind == "BLOCK":
                macro[row][col] = True
            elif colour:
                unit[row][col] = colour
            else:
                overlap = (min(x1, col + 1) - max(x0, col)) * (min(y1, row + 1) - max(y0, row))
                cover[row][col] += max(overlap, 0.0)

rows = []
for row in range(height - 1, -1, -1):
    line = bytearray([0])
    for col in range(width):
        if macro[row][col]:
            line += bytes((232, 150, 160))
        elif unit[row][col]:
            line += bytes(unit[row][col])
        else:
            level = int(40 + 215 * min(cover[row][col], 1.0))
            line += bytes((level, level, level))
    rows.append(bytes(line))

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))
