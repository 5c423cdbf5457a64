# Tiled density fill

import sys
import time

import pya

# Fill patterns by layer
# Each pattern is a grid of rectangles (x, y, width, height) in a cell of
# pitch_x by pitch_y um. Metal gets large squares first, then stripes along
# the layer's routing direction in the gaps that are left, because most of
# the free area between routes is too narrow for a square. Stripes are cut
# into dashes, since no filler may be over 5 um long. Activ and GatPoly share
# one cell so that their fills stay 1.1 um apart, and both keep 1.1 um clear
# of every placed cell, because no front-end fill may lie over a cell. Metal
# fill goes over cells too and keeps clear of the layer's own shapes, pins
# included, and of the TRANS marker. The top metals already meet their global
# density and get none.
FRONT_END = {
    "Activ": ((1, 0), [(0.3, 0.5, 4.0, 4.0)]),
    "GatPoly": ((5, 0), [(5.4, 0.5, 3.4, 4.0)]),
}
FRONT_END_PITCH = (10.0, 5.0)
FRONT_END_SPACE = 1.1
METALS = {
    "Metal1": ((8, 0), "horizontal"),
    "Metal2": ((10, 0), "vertical"),
    "Metal3": ((30, 0), "horizontal"),
    "Metal4": ((50, 0), "vertical"),
    "Metal5": ((67, 0), "horizontal"),
}
METAL_SQUARE = 2.8
METAL_PITCH = 4.0
STRIPE_WIDTH = 1.2
STRIPE_PITCH = 2.0
DASH_LENGTH = 4.4
DASH_PITCH = 5.0

# Metal filler rules of the kit's deck, in um
FILL_MIN_WIDTH = 1.0      # MnFil.a1
FILL_SPACE = 0.42         # MnFil.b
FILL_METAL_SPACE = 0.42   # MnFil.c
FILL_TRANS_SPACE = 1.0    # MnFil.d

CORNER_CELL = "sg13g2_Corner"
TRANS = (26, 0)
EDGE_SEAL = (39, 0)
SEAL_SPACE = 1.1
FILL_DATATYPE = 22
TILE = 200.0
WINDOW = 800.0
EDGE_MARGIN = 5.0
threads = int(globals().get("threads", "4"))

start = time.time()


def progress(message):
    print(f"{time.time() - start:6.0f} s  {message}", flush=True)


layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL  no cell {top} in {input}")
    sys.exit(1)
dbu = layout.dbu
die = top_cell.bbox()

# Fill inside the seal ring, or inside the die edge where there is none
seal = layout.find_layer(*EDGE_SEAL)
seal_region = pya.Region(top_cell.begin_shapes_rec(seal)) if seal is not None else pya.Region()
if seal_region.is_empty():
    fill_area = pya.Region(die).sized(-int(EDGE_MARGIN / dbu))
else:
    fill_area = seal_region.merged().holes().sized(-int(SEAL_SPACE / dbu))
columns = (die.width() + int(TILE / dbu) - 1) // int(TILE / dbu)
rows = (die.height() + int(TILE / dbu) - 1) // int(TILE / dbu)
progress(f"Read {top}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {columns} x {rows} tiles")
progress(f"Fill area {fill_area.bbox().to_dtype(dbu)}, {'inside the seal ring' if not seal_region.is_empty() else 'no seal ring'}")


def layer_index(number, datatype):
    index = layout.find_layer(number, datatype)
    return index if index is not None else layout.layer(number, datatype)


def grid(pitch_x, pitch_y, rectangles):
    """A pattern over the whole die, from the die origin, built as one tile and repeated."""
    for pitch in (pitch_x, pitch_y):
        if abs(TILE / pitch - round(TILE / pitch)) > 1e-9:
            print(f"FAIL  pitch {pitch} um does not divide the tile")
            sys.exit(1)
    tile_pattern = pya.Region()
    for column in range(int(round(TILE / pitch_x))):
        for row in range(int(round(TILE / pitch_y))):
            for x, y, width, height in rectangles:
                left = column * pitch_x + x
                bottom = row * pitch_y + y
                tile_pattern.insert(pya.DBox(left, bottom, left + width, bottom + height).to_itype(dbu))
    region = pya.Region()
    step = int(round(TILE / dbu))
    for column in range(columns):
        for row in range(rows):
            region += tile_pattern.moved(die.left + column * step, die.bottom + row * step)
    return region


class TileAreas(pya.TileOutputReceiver):
    """Collects one area figure per tile."""

    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


def run_tiles(name, number, inputs, script):
    """Runs one fill script over the die's tiles and returns each tile's layer area."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tiles(columns, rows)
    processor.tile_border(2 * FRONT_END_SPACE, 2 * FRONT_END_SPACE)
    processor.input("area", fill_area)
    for key, value in inputs.items():
        processor.input(key, value)
    processor.output("fill", layout, top_cell.cell_index(), layer_index(number, FILL_DATATYPE))
    areas = TileAreas()
    processor.output("layer_area", areas)
    processor.queue(script)
    processor.execute(f"fill {name}")
    return areas.areas


# Gather the cell outlines
outlines = pya.Region()
for instance in top_cell.each_inst():
    outlines.insert(instance.bbox())
progress(f"Gathered {outlines.count()} cell outlines")

# Gather the pad ring's corner cells, which get no metal fill
# Their metal has diagonal edges, and fill cut round them left slivers under
# the minimum width and spaces under the minimum.
corners = pya.Region()
for instance in top_cell.each_inst():
    if instance.cell.name == CORNER_CELL:
        corners.insert(instance.bbox())
progress(f"Gathered {corners.count()} corner cells")
trans = layout.find_layer(*TRANS)
trans_region = pya.Region(top_cell.begin_shapes_rec(trans)) if trans is not None else pya.Region()
trans_region = trans_region.rectilinear() + trans_region.non_rectilinear().extents()

# Fill each layer
# A rectangle of the grid is kept where it lies wholly inside the tile's free
# area. Tiles start on the die origin and are a whole number of pitches wide,
# so no rectangle crosses a tile edge.
areas = {}

# Carry the front-end fill over from a released GDS, where one is given
# A metal-only change must leave Activ and GatPoly as released, but its new
# vias are cells too and would move the fill's keep-out.
carried = {}
front_end_source = globals().get("front_end", "")
if front_end_source:
    source = pya.Layout()
    source.read(front_end_source)
    source_top = source.cell(top)
    if source_top is None:
        print(f"FAIL  no cell {top} in {front_end_source}")
        sys.exit(1)
    if abs(source.dbu - dbu) > 1e-9:
        print(f"FAIL  {front_end_source} has a database unit of {source.dbu}, against {dbu}")
        sys.exit(1)
    for name, (layer, _) in FRONT_END.items():
        index = source.find_layer(layer[0], FILL_DATATYPE)
        region = pya.Region(source_top.begin_shapes_rec(index)) if index is not None else pya.Region()
        if region.is_empty():
            print(f"FAIL  {front_end_source} has no {name} fill to carry over")
            sys.exit(1)
        carried[name] = region
    progress(f"Read the front-end fill of {front_end_source}")

for name, (layer, rectangles) in FRONT_END.items():
    if name in carried:
        top_cell.shapes(layer_index(layer[0], FILL_DATATYPE)).insert(carried[name])
        areas[name] = run_tiles(name, layer[0], {
            "existing": top_cell.begin_shapes_rec(layer_index(*layer)),
            "carried": carried[name],
        }, """
            _output(layer_area, (existing & _tile).area + (carried & _tile).area)
        """)
        progress(f"Carried over {carried[name].count()} {name} fill shapes")
        continue
    areas[name] = run_tiles(name, layer[0], {
        "existing": top_cell.begin_shapes_rec(layer_index(*layer)),
        "cells": outlines,
        "pattern": grid(*FRONT_END_PITCH, rectangles),
    }, f"""
        var free = (area & _tile) - cells.sized({int(FRONT_END_SPACE / dbu)});
        var fill = pattern.inside(free);
        _output(fill, fill);
        _output(layer_area, (existing & _tile).area + fill.area)
    """)
    progress(f"Filled {name}")

margin = (METAL_PITCH - METAL_SQUARE) / 2
metal_squares = grid(METAL_PITCH, METAL_PITCH, [(margin, margin, METAL_SQUARE, METAL_SQUARE)])
margin = (STRIPE_PITCH - STRIPE_WIDTH) / 2
metal_stripes = {
    "horizontal": grid(DASH_PITCH, STRIPE_PITCH, [(0.0, margin, DASH_LENGTH, STRIPE_WIDTH)]),
    "vertical": grid(STRIPE_PITCH, DASH_PITCH, [(margin, 0.0, STRIPE_WIDTH, DASH_LENGTH)]),
}

# Keep only stripe pieces that span the stripe's whole width
# Each piece is narrowed across the stripe to a line and widened again, so a
# piece that a route cuts on one side only is dropped whole. Cutting the
# dashes with a plain opening left jogs whose corners stood under the minimum
# width and space (MnFil.a1, MnFil.b). Shapes with slanted edges are taken by
# their bounding boxes, so every piece stays a rectangle on the 5 nm grid.
narrow = int(round(STRIPE_WIDTH / dbu)) // 2 - 1
minimum = int(round(FILL_MIN_WIDTH / dbu))
for name, (layer, direction) in METALS.items():
    inputs = {"trans": trans_region, "corners": corners, "squares": metal_squares, "stripes": metal_stripes[direction]}
    across = f"{narrow}, 0" if direction == "vertical" else f"0, {narrow}"
    shrink = f"{-narrow}, 0" if direction == "vertical" else f"0, {-narrow}"

    # Take every datatype of the layer but fill, so that pins are kept clear too
    datatypes = sorted(info.datatype for info in layout.layer_infos()
                       if info.layer == layer[0] and info.datatype != FILL_DATATYPE)
    for datatype in datatypes:
        inputs[f"existing{datatype}"] = top_cell.begin_shapes_rec(layer_index(layer[0], datatype))
    existing = " + ".join(f"existing{datatype}" for datatype in datatypes)
    areas[name] = run_tiles(name, layer[0], inputs, f"""
        var raw = {existing};
        var shapes = (raw.rectilinear + raw.non_rectilinear.extents).merged;
        var blocked = shapes.sized({int(round(FILL_METAL_SPACE / dbu))}) + corners.sized({int(round(FILL_METAL_SPACE / dbu))}) + trans.sized({int(round(FILL_TRANS_SPACE / dbu))});
        var free = (area & _tile) - blocked;
        var square_fill = squares.inside(free);
        var pieces = (free - square_fill.sized({int(round(FILL_SPACE / dbu))})) & stripes;
        var stripe_fill = pieces.sized({shrink}, 2).sized({across}, 2).with_bbox_min({minimum}, nil, false);
        _output(fill, square_fill + stripe_fill);
        _output(layer_area, (shapes & _tile).area + square_fill.area + stripe_fill.area)
    """)
    progress(f"Filled {name}")

# Report the density by layer
# Windows of 800 um step by 400 um, aligned to the tiles, as an estimate of
# the kit's own windows.
tile_area = {}
for column in range(columns):
    for row in range(rows):
        width = min(TILE, die.width() * dbu - column * TILE)
        height = min(TILE, die.height() * dbu - row * TILE)
        tile_area[(column, row)] = width * height / (dbu * dbu)
span = int(WINDOW / TILE)
step = span // 2
print(f"{'Layer':10s} {'Global':>8s} {'Window min':>11s} {'Window max':>11s}")
for name, by_tile in areas.items():
    total = sum(by_tile.values()) / sum(tile_area.values())
    densities = []
    for left in range(0, max(columns - span, 0) + 1, step):
        for bottom in range(0, max(rows - span, 0) + 1, step):
            window = [(c, r) for c in range(left, min(left + span, columns)) for r in range(bottom, min(bottom + span, rows))]
            densities.append(sum(by_tile.get(key, 0.0) for key in window) / sum(tile_area[key] for key in window))
    print(f"{name:10s} {100 * total:7.1f}% {100 * min(densities):10.1f}% {100 * max(densities):10.1f}%")

layout.write(output)
progress(f"Wrote {output}")
