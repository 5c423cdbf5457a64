#!/usr/bin/env python3
"""Spare clusters marked on a layout picture."""

import argparse
import re
import struct
import sys
import zlib
from math import cos, sin

from ir_map import write_png

SPARE = re.compile(r"spare_(\w+)_c(\d+)r(\d+)_")


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_png(path):
    """Pixels of an 8-bit RGB or RGBA PNG without interlace, as RGB rows."""
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    position = 8
    chunks = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks += body
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        fail(f"{path}: depth {depth}, colour type {colour}, interlace {interlace} are not read here")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(chunks)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                best = left if distances[0] <= distances[1] and distances[0] <= distances[2] else \
                    up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + best) & 0xFF
            elif kind != 0:
                fail(f"{path}: unknown filter {kind}")
        rows.append(line)
        previous = line
    pixels = bytearray()
    for line in rows:
        for index in range(0, stride, channels):
            pixels += line[index:index + 3]
    return pixels, width, height


def read_clusters(path):
    """Die box and the centre of each spare cluster, in microns."""
    dbu = None
    die = None
    clusters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match and SPARE.match(match.group(1)):
                    prefix = SPARE.match(match.group(1)).group(0)
                    clusters.setdefault(prefix, []).append((float(match.group(2)), float(match.group(3))))
    if dbu is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    centres = {name: (sum(x for x, _ in points) / len(points) / dbu, sum(y for _, y in points) / len(points) / dbu)
               for name, points in clusters.items()}
    return [value / dbu for value in die[:4]], centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True, help="picture of the whole die, marked in place")
    parser.add_argument("--clusters", type=int, required=True, help="clusters that the DEF must hold")
    parser.add_argument("--reach-um", type=float, default=200.0, help="radius of the ring drawn round each cluster")
    args = parser.parse_args()

    die, centres = read_clusters(args.def_file)
    if len(centres) != args.clusters:
        fail(f"{args.def_file} holds {len(centres)} spare clusters, {args.clusters} expected")
    pixels, width, height = read_png(args.png)

    # Take the die as centred in the picture, at the scale of its wider side
    scale = min(width, height) / max(die[2] - die[0], die[3] - die[1])
    offset_x = (width - (die[2] - die[0]) * scale) / 2.0
    offset_y = (height - (die[3] - die[1]) * scale) / 2.0

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = 3 * (y * width + x)
            pixels[index:index + 3] = bytes(colour)

    # Draw each cluster as a filled square in a ring of the reach
    for x_um, y_um in centres.values():
        x = int(offset_x + (x_um - die[0]) * scale)
        y = int(height - 1 - (offset_y + (y_um - die[1]) * scale))
        radius = args.reach_um * scale
        steps = max(90, int(8 * radius))
        for step in range(steps):
            angle = 6.283185307179586 * step / steps
            paint(int(x + radius * cos(angle)), int(y + radius * sin(angle)), (255, 255, 255))
        for dx in range(-4, 5):
            for dy in range(-4, 5):
                edge = max(abs(dx), abs(dy)) == 4
                paint(x + dx, y + dy, (0, 0, 0) if edge else (255, 0, 255))
    write_png(args.png, pixels, width, height)
    print(f"Marked {len(centres)} spare clusters on {args.png}, with rings of {args.reach_um:g} um", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
