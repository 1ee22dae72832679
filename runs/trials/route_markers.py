"""Markers of a detailed-route report by layer and type, in bins, and as a PNG map (probe P1).

usage: route_markers.py REPORT FLOORPLAN_JSON OUT_PNG
"""
import collections
import json
import re
import struct
import sys
import zlib

BOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')
SCALE = 2.0


def markers(report):
    kind = None
    nets = []
    for line in open(report):
        found = re.match(r'\s*violation type:\s*(.*)', line)
        if found:
            kind = found.group(1).strip()
            continue
        found = re.match(r'\s*srcs:\s*(.*)', line)
        if found:
            nets = [s[4:] for s in found.group(1).split() if s.startswith('net:')]
            continue
        found = BOX.search(line)
        if found:
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            yield x, y, found.group(5), kind, nets
        elif 'bbox' in line:
            sys.exit(f'unparsed line: {line.strip()}')


def png(path, width, height, pixels):
    rows = b''.join(b'\0' + bytes(row) for row in pixels)
    def chunk(name, data):
        return struct.pack('>I', len(data)) + name + data + struct.pack('>I', zlib.crc32(name + data) & 0xffffffff)
    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    open(path, 'wb').write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(rows, 9)) + chunk(b'IEND', b''))


report, floorplan_path, out = sys.argv[1:4]
floorplan = json.load(open(floorplan_path))
die = floorplan['die_um']
found = list(markers(report))
if not found:
    sys.exit('no marker in the report')

by_type = collections.Counter((layer, kind) for _, _, layer, kind, _ in found)
bins = collections.Counter((int(x // 10), int(y // 10)) for x, y, _, _, _ in found)
print('markers', len(found))
for (layer, kind), count in by_type.most_common(12):
    print(f'  {layer:4s} {kind:28s} {count}')
densest = sum(count for _, count in bins.most_common(max(1, len(bins) // 10)))
print(f'densest tenth of the 10 um bins: {densest} markers')
for (i, j), count in bins.most_common(8):
    print(f'  x {i * 10:3d} y {j * 10:3d} um: {count}')

# map: 0.5 um a pixel, each marker spread over 2.5 um, macros outlined
width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
count = [[0] * width for _ in range(height)]
for x, y, _, _, _ in found:
    for j in range(int(y * SCALE) - 2, int(y * SCALE) + 3):
        for i in range(int(x * SCALE) - 2, int(x * SCALE) + 3):
            if 0 <= i < width and 0 <= j < height:
                count[j][i] += 1
peak = max(max(row) for row in count)
pixels = []
for j in range(height - 1, -1, -1):
    row = bytearray()
    for i in range(width):
        shade = int(255 * (1 - min(1.0, 2 * count[j][i] / peak)))
        row += bytes([255, shade, shade])
    pixels.append(row)
for macro in floorplan['macros']:
    x0, y0 = macro['origin_um']
    x1, y1 = x0 + macro['size_um'][0], y0 + macro['size_um'][1]
    for i in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
        for y in (y0, y1):
            pixels[height - 1 - int(y * SCALE)][3 * i:3 * i + 3] = bytes([0, 0, 255])
    for j in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
        for x in (x0, x1):
            pixels[height - 1 - j][3 * int(x * SCALE):3 * int(x * SCALE) + 3] = bytes([0, 0, 255])
png(out, width, height, pixels)
