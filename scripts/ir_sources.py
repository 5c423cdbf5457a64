#!/usr/bin/env python3
"""Supply sources of the partition where the top's TopMetal2 straps cross its pins."""

import argparse
import re
import sys


def read_supply_pins(path, layer):
    """TopMetal1 pin rectangles of VDD and VSS, in um, from the PINS section."""
    pins = {"VDD": [], "VSS": []}
    units = 1000.0
    die = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for statement in section.split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net.group(1) not in pins:
            continue
        # A pin may hold several ports, each with its own shape and place
        for port in re.finditer(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                statement):
            name, x1, y1, x2, y2, x, y, orient = port.groups()
            if name != layer or orient != "N":
                continue
            x1, y1, x2, y2, x, y = (int(value) / units for value in (x1, y1, x2, y2, x, y))
            pins[net.group(1)].append((x + x1, y + y1, x + x2, y + y2))
    return pins, die


def strap_centres(net_index, args, height):
    """Centres of the top's straps of one net, in the partition's own y."""
    centres = []
    step = args.pitch / 2.0
    first = args.offset + args.width / 2.0 + net_index * step
    k = 0
    while True:
        global_y = first + k * args.pitch
        local_y = global_y - args.origin
        if local_y > height:
            break
        if local_y >= 0:
            if args.mirrored:
                local_y = height - local_y
            centres.append(local_y)
        k += 1
    return sorted(centres)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="top's TopMetal2 strap pitch, um")
    parser.add_argument("--width", type=float, default=15.0, help="top's TopMetal2 strap width, um")
    parser.add_argument("--offset", type=float, default=22.5,
                        help="first strap's lower edge above the top's core edge, um")
    parser.add_argument("--origin", type=float, default=40.0,
                        help="partition's lower edge above the top's core edge, um")
    parser.add_argument("--mirrored", action="store_true", default=True,
                        help="partition placed MX, as the lower pair is")
    parser.add_argument("--upright", dest="mirrored", action="store_false")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--volts", type=float, default=1.2, help="VDD at the corner of the analysis")
    parser.add_argument("--csv", help="analyze_power_grid source file prefix, one per net")
    args = parser.parse_args()

    print(f"Reading supply pins from {args.def_file}", flush=True)
    pins, die = read_supply_pins(args.def_file, args.layer)
    if die is None or not pins["VDD"] or not pins["VSS"]:
        print("FAIL  no die area or no supply pins on " + args.layer)
        return 1
    height = die[3] - die[1]
    print(f"Die {die[2] - die[0]:.2f} x {height:.2f} um, "
          f"{len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS pins", flush=True)

    points = {}
    for index, net in enumerate(("VDD", "VSS")):
        rows = strap_centres(index, args, height)
        points[net] = []
        for x1, y1, x2, y2 in sorted(pins[net]):
            for y in rows:
                if y1 <= y <= y2:
                    points[net].append(((x1 + x2) / 2.0, y, x2 - x1))
        print(f"{net}: straps at y = {', '.join(f'{y:.1f}' for y in rows)}; "
              f"{len(points[net])} crossings", flush=True)
        if not points[net]:
            print(f"FAIL  no crossing for {net}")
            return 1

    # Sources for sign-off's [power] table
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y, _ in points[net])
        print(f"sources.{net} = [{entries}]")

    if args.csv:
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            path = args.csv.replace(".csv", f"_{net}.csv")
            with open(path, "w") as handle:
                for x, y, size in points[net]:
                    handle.write(f"{x:.3f},{y:.3f},{size:.3f},{volts}\n")
            print(f"Wrote {path}", flush=True)
        with open(args.csv, "w") as handle:
            handle.write("net,x_um,y_um\n")
            for net in ("VDD", "VSS"):
                for x, y, _ in points[net]:
                    handle.write(f"{net},{x:.3f},{y:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
