# GDS from a routed DEF
#
# Run with: klayout -zz -r scripts/merge_gds.py -rd def_file=D -rd out=O
#   -rd tech=LYT -rd lefs="L1 L2" -rd gds="G1 G2" -rd top=NAME [-rd pad_ring=1]
# pad_ring=1 adds the seal ring and the bond pads, and needs the kit's PCells
# (klayout -n sg13g2, with KLAYOUT_PATH at the kit's libs.tech/klayout).

import os
import sys
import tempfile

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

lefs = lefs.split()
cell_gds = gds.split()
pad_ring = globals().get("pad_ring", "0") == "1"

# Read the DEF with the kit's layer map and the LEF views
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
# The layer map is named relative to the technology, not to the DEF
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL  no cell {top} in the DEF")
    sys.exit(1)
print(f"Read {top} with {top_cell.child_instances()} instances", flush=True)

# Replace each library cell's LEF view by its layout
# The LEF views are emptied and marked as ghost cells, so that each GDS fills
# them by name and the placements stay as they are. A cell that one GDS has
# already filled is skipped in the next, so the kit's cells that a partition
# brings along are not drawn twice.
macros = set()
for path in lefs:
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
library_cells = [cell.name for cell in layout.each_cell() if cell.name in macros]
for name in library_cells:
    layout.cell(name).clear()
    layout.cell(name).ghost_cell = True
own_cells = {cell.name for cell in layout.each_cell() if cell.name not in macros}
print(f"Cleared the LEF views of {len(library_cells)} cells", flush=True)

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds:

    # Rename a block's cells that share a name with the DEF's own via cells
    # A partition's router names its vias as the top's does (VIA_Via1_XY and
    # so on). Merged by name, both levels would draw through one cell, and a
    # via of either level would change the other.
    block = pya.Layout()
    block.read(path)
    clashes = [cell for cell in block.each_cell() if cell.name in own_cells]
    if clashes:
        prefix = block.top_cell().name
        for cell in clashes:
            cell.name = f"{prefix}_{cell.name}"
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(out))) as folder:
            renamed = os.path.join(folder, os.path.basename(path))
            block.write(renamed)
            layout.read(renamed, gds_options)
        print(f"Merged {path}, {len(clashes)} cells renamed with the prefix {prefix}_", flush=True)
    else:
        layout.read(path, gds_options)
        print(f"Merged {path}", flush=True)

# Every placed cell must have a layout now
empty = [name for name in sorted(library_cells) if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell()]
if empty:
    print(f"FAIL  {len(empty)} cells without layout: {', '.join(empty[:10])}")
    sys.exit(1)

# Drop cells that the kit's files bring but nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# Add the seal ring and a bond pad on every pad cell
if pad_ring:
    import bond_pads
    import seal_ring

    try:
        seal_inner = seal_ring.add_to_layout(layout, top_cell)
        bond_pads.add_to_layout(layout, top_cell, seal_inner)
    except (RuntimeError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

layout.write(out)
print(f"Wrote {out}", flush=True)
