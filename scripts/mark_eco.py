#!/usr/bin/env python3
"""Used spares and their nets marked on a layout picture."""

import argparse
import re
import sys

from check_floorplan import read_used_spares
from ir_map import write_png
from mark_spares import fail, read_png


def read_layout(path, used):
    """Die box, the used spares' centres and the routed segments of their nets, in microns."""
    dbu = None
    die = None
    spares = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match and match.group(1).replace("\\", "") in used:
                    spares[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif section == "nets":
                statement += line
                if line.rstrip().endswith(";"):
                    name = statement.split()[1]
                    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement.split("+")[0])
                    if any(pin.replace("\\", "") in used for pin in pins):
                        nets[name] = statement
                    statement = ""
    if dbu is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    segments = []
    for text in nets.values():
        for path_text in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
            path_text = re.sub(r"RECT\s*\([^)]*\)", "", path_text)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path_text):
                last_x, last_y = points[-1] if points else (None, None)
                points.append((float(x) if x != "*" else last_x, float(y) if y != "*" else last_y))
            segments += [(first[0] / dbu, first[1] / dbu, second[0] / dbu, second[1] / dbu)
                         for first, second in zip(points, points[1:])]
    spares = {name: (x / dbu, y / dbu) for name, (x, y) in spares.items()}
    return [value / dbu for value in die[:4]], spares, nets, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True, help="picture of the whole die, marked in place")
    parser.add_argument("--used-spares", required=True, help="settings file of the change that lists its spares")
    args = parser.parse_args()

    used = read_used_spares([args.used_spares])
    die, spares, nets, segments = read_layout(args.def_file, used)
    if len(spares) != len(used):
        fail(f"{args.def_file} holds {len(spares)} of the {len(used)} spares that {args.used_spares} lists")
    if not segments:
        fail(f"{args.def_file} has no routed wire on the nets of its used spares")
    pixels, width, height = read_png(args.png)
    scale = min(width, height) / max(die[2] - die[0], die[3] - die[1])
    offset_x = (width - (die[2] - die[0]) * scale) / 2.0
    offset_y = (height - (die[3] - die[1]) * scale) / 2.0

    def place(x_um, y_um):
        return int(offset_x + (x_um - die[0]) * scale), int(height - 1 - (offset_y + (y_um - die[1]) * scale))

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = 3 * (y * width + x)
            pixels[index:index + 3] = bytes(colour)

    # Draw the nets' wires, then each used spare as a square
    for x1, y1, x2, y2 in segments:
        first, second = place(x1, y1), place(x2, y2)
        steps = max(abs(second[0] - first[0]), abs(second[1] - first[1]), 1)
        for step in range(steps + 1):
            x = first[0] + (second[0] - first[0]) * step // steps
            y = first[1] + (second[1] - first[1]) * step // steps
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    paint(x + dx, y + dy, (0, 255, 255))
    for x_um, y_um in spares.values():
        x, y = place(x_um, y_um)
        for dx in range(-5, 6):
            for dy in range(-5, 6):
                paint(x + dx, y + dy, (0, 0, 0) if max(abs(dx), abs(dy)) == 5 else (255, 255, 0))
    write_png(args.png, pixels, width, height)
    print(f"Marked {len(spares)} used spares and {len(nets)} nets ({len(segments)} wire segments) on {args.png}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
