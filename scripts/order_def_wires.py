#!/usr/bin/env python3
"""Routed paths of each DEF net put in connected order."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def split_paths(tokens):
    """Paths of a ROUTED clause, each a list of tokens that starts with its layer."""
    paths = [[]]
    for token in tokens:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    if any(not path for path in paths):
        fail("empty path in a ROUTED clause")
    return paths


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def via_layers(name):
    """Lower and upper routing layer of a via, from the kit's via names."""
    match = re.match(r"(?:Via|via)(\d)", name)
    if match:
        lower = int(match.group(1)) - 1
    elif name.startswith("TopVia1"):
        lower = 4
    elif name.startswith("TopVia2"):
        lower = 5
    else:
        fail(f"via {name} of unknown layers")
    return LAYERS[lower], LAYERS[lower + 1]


def path_points(path):
    """Points of a path on their layers, and whether it is a plain wire of two points."""
    if path[0] not in LAYERS:
        fail(f"path on unknown layer {path[0]}")
    layer = path[0]
    points = []
    index = 1
    plain = True
    x = y = None
    while index < len(path):
        token = path[index]
        if token == "(":
            end = path.index(")", index)
            values = path[index + 1:end]
            if len(values) < 2:
                fail(f"short point in path {' '.join(path)}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) > 2:
                plain = False
            points.append((layer, x, y))
            index = end + 1
        elif token == "RECT":
            plain = False
            index = path.index(")", index) + 1
        elif token in ("TAPER", "VIRTUAL"):
            plain = False
            index += 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            plain = False
            index += 2
        else:
            # A via joins the point to the layer on its other side
            plain = False
            lower, upper = via_layers(token)
            if points:
                layer = upper if layer == lower else lower
                points.append((layer, x, y))
            index += 1
    if not points:
        fail(f"path without a point: {' '.join(path)}")
    return points, plain and len(points) == 2


def order(paths):
    """Paths in an order where each starts on a point of the ones before, on its own layer, where the wiring
    allows."""
    parsed = [(path,) + path_points(path) for path in paths]
    ordered = [parsed[0][0]]
    seen = set(parsed[0][1])
    left = parsed[1:]
    moved = 0
    while left:
        pick = next((item for item in left if item[1][0] in seen), None)
        path = None
        if pick is not None:
            path = pick[0]
        else:
            pick = next((item for item in left if item[2] and item[1][-1] in seen), None)
            if pick is not None:
                (layer, x1, y1), (_, x2, y2) = pick[1]
                path = [layer, "(", str(x2), str(y2), ")", "(", str(x1), str(y1), ")"]
            else:
                pick = left[0]
                path = pick[0]
        if pick is not left[0]:
            moved += 1
        left.remove(pick)
        ordered.append(path)
        seen.update(pick[1])
    return ordered, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF, rewritten in place")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{args.def_file} has no NETS section")

    # Rewrite each routed net's statement, keeping every other line as it was
    output = lines[:start + 1]
    statement = []
    nets = 0
    changed = 0
    for line in lines[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(part.strip() for part in statement)
        statement = []
        tokens = text.split()
        if "ROUTED" not in tokens:
            output.append(text)
            continue
        begin = tokens.index("ROUTED") + 1
        finish = begin
        while finish < len(tokens) and tokens[finish] not in ("+", ";"):
            finish += 1
        paths, moved = order(split_paths(tokens[begin:finish]))
        nets += 1
        changed += moved > 0
        routed = "\n      NEW ".join(" ".join(path) for path in paths)
        output.append(" ".join(tokens[:begin]) + " " + routed + " " + " ".join(tokens[finish:]))
    if statement:
        fail("unfinished net statement before END NETS")
    output += lines[end:]

    temporary = args.def_file + ".ordering"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output))
    os.replace(temporary, args.def_file)
    print(f"Ordered the paths of {changed} of {nets} routed nets in {args.def_file}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
