#!/usr/bin/env python3
# Picture of an ECO's cells
#
# Draws the cells of a region of the ECO's DEF: released cells grey, fill
# light, and cells that the start DEF lacks red, with the nets that the ECO
# created as lines between their pins' cells.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) [^\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in COMPONENT.findall(section):
        cells[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    net_section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in net_section.split("\n    - ")[1:]:
        words = block.split(None, 1)
        nets[words[0]] = re.findall(r"\( (\S+) \S+ \)", block.split("+")[0])
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="released DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--pixel-um", type=float, default=0.25)
    parser.add_argument("--net-prefix", default="eco1_")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start, _ = read_components(args.start)
    cells, nets = read_components(args.def_path)
    x1, y1, x2, y2 = args.area
    width = int((x2 - x1) / args.pixel_um)
    height = int((y2 - y1) / args.pixel_um)
    pixels = bytearray([255] * (width * height * 3))

    def fill(cx1, cy1, cx2, cy2, rgb):
        px1 = max(0, int((cx1 - x1) / args.pixel_um))
        px2 = min(width, int((cx2 - x1) / args.pixel_um))
        py1 = max(0, int((y2 - cy2) / args.pixel_um))
        py2 = min(height, int((y2 - cy1) / args.pixel_um))
        for py in range(py1, py2):
            row = py * width * 3
            for px in range(px1, px2):
                pixels[row + px * 3:row + px * 3 + 3] = bytes(rgb)

    # Cells, then the new ones on top
    added = [name for name in cells if name not in start and not cells[name][0].startswith("sg13g2_fill")]
    for name, (master, x, y) in cells.items():
        if master not in sizes or name in added:
            continue
        w, h = sizes[master]
        if x + w < x1 or x > x2 or y + h < y1 or y > y2:
            continue
        rgb = (235, 235, 235) if master.startswith("sg13g2_fill") else (150, 150, 150)
        fill(x + 0.05, y + 0.05, x + w - 0.05, y + h - 0.05, rgb)
    shown = 0
    for name in added:
        master, x, y = cells[name]
        w, h = sizes.get(master, (1.0, 1.0))
        if x + w < x1 or x > x2 or y + h < y1 or y > y2:
            continue
        fill(x, y, x + w, y + h, (210, 30, 30))
        shown += 1

    # New nets as thin lines from each cell to the net's first cell
    for net, members in nets.items():
        if not net.startswith(args.net_prefix):
            continue
        points = [(cells[m][1] + sizes.get(cells[m][0], (1, 1))[0] / 2, cells[m][2] + sizes.get(cells[m][0], (1, 1))[1] / 2)
                  for m in members if m in cells]
        for (ax, ay), (bx, by) in zip(points[:1] * len(points), points[1:]):
            steps = int(max(abs(bx - ax), abs(by - ay)) / args.pixel_um) + 1
            for step in range(steps + 1):
                t = step / steps
                fill(ax + t * (bx - ax), ay + t * (by - ay), ax + t * (bx - ax) + args.pixel_um,
                     ay + t * (by - ay) + args.pixel_um, (30, 60, 200))
    write_png(args.png, pixels, width, height)
    print(f"eco_map: {len(added)} cells added, {shown} in the area, wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
