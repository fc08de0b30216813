#!/usr/bin/env python3
"""Heat map of a global-route congestion report, over the macro rows, as a PNG."""
import re
import struct
import sys
import zlib

report, macros_def, out = sys.argv[1:4]
scale = 4  # pixels per micron
width, height = 427, 209

# Overflow per square micron
overflow = [[0] * width for _ in range(height)]
box = re.compile(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
over = 0
for line in open(report):
    found = re.search(r'congestion:(\d+)', line)
    if found:
        over = int(found.group(1))
    found = box.search(line)
    if found:
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        for y in range(int(y0), min(int(y1) + 1, height)):
            for x in range(int(x0), min(int(x1) + 1, width)):
                overflow[y][x] += over

# Macro outlines from the DEF, in grey
macro = [[False] * width for _ in range(height)]
placed = re.compile(r'- \S+ fakeram_256x128 \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)')
for line in open(macros_def):
    found = placed.search(line)
    if found:
        x, y = int(found.group(1)) // 1000, int(found.group(2)) // 1000
        for row in range(y, min(y + 84, height)):
            for column in range(x, min(x + 17, width)):
                macro[row][column] = True

rows = []
for y in range(height - 1, -1, -1):
    line = bytearray()
    for x in range(width):
        level = overflow[y][x]
        if level:
            pixel = (255, max(0, 200 - 20 * level), 0)
        elif macro[y][x]:
            pixel = (70, 70, 70)
        else:
            pixel = (15, 15, 30)
        line += bytes(pixel) * scale
    rows.extend([bytes(line)] * scale)

raw = b''.join(b'\x00' + row for row in rows)
def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))
with open(out, 'wb') as png:
    png.write(b'\x89PNG\r\n\x1a\n')
    png.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width * scale, height * scale, 8, 2, 0, 0, 0)))
    png.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    png.write(chunk(b'IEND', b''))
