# Base layer XOR of two GDS files

import os
import re
import sys
import time
import xml.etree.ElementTree

import pya

# Metal stack of the kit, bottom up, by GDS layer number
# Every datatype of these layers may change in a metal-only ECO. Every other
# layer and datatype is a base layer and must be the same in both files.
METAL_STACK = [
    ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30),
    ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125),
    ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134),
]
STACK_NAMES = {number: name for name, number in METAL_STACK}
STACK_ORDER = {number: position for position, (name, number) in enumerate(METAL_STACK)}
TEXT_HASH_MASK = (1 << 64) - 1

start = time.time()
rows = []
notes = []


def progress(message):
    print(f"{time.time() - start:6.0f} s  {message}", flush=True)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        raise RuntimeError(f"no value given for {name} (-rd {name}=...)")
    return value


def write_report(path, verdict):
    """Writes the table and the verdict, which is always the last line."""
    header = (f"{'Class':6s} {'Layer':20s} {'Layer/DT':>9s} {'Shapes ref':>11s} {'Shapes new':>11s} "
              f"{'Texts ref':>10s} {'Texts new':>10s} {'XOR polygons':>13s} {'XOR um2':>12s}")
    lines = [f"Reference {reference_path}", f"Changed   {changed_path}", f"Top cell  {top_name}", ""]
    lines += [header] + [row["line"] for row in rows] + [""] + notes + [verdict]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def fail(reason):
    verdict = f"GDS XOR: FAIL ({reason})"
    print(verdict, flush=True)
    if report_path:
        try:
            write_report(report_path, verdict)
        except Exception as error:
            print(f"FAIL  cannot write the report: {error}", flush=True)
    sys.exit(1)


def read_layer_names(path):
    """Returns the kit's layer names by (layer, datatype) from its layer properties file."""
    if not os.path.isfile(path):
        raise RuntimeError(f"no layer properties file {path}")
    names = {}
    for properties in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise RuntimeError(f"no layers found in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        raise RuntimeError(f"no cell {top_name} in {path}")
    others = [other.name for other in layout.top_cells() if other.cell_index() != cell.cell_index()]
    if others:
        notes.append(f"Note: {path} has further top cells that are not compared: {', '.join(others[:5])}")
    return layout, cell


def text_summary(cell, index, with_digest):
    """Counts the flat texts of one layer and sums their hashes, independent of order."""
    if index is None:
        return 0, 0
    texts = pya.Texts(cell.begin_shapes_rec(index))
    digest = 0
    if with_digest:
        for text in texts.each():
            key = (text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())
            digest = (digest + hash(key)) & TEXT_HASH_MASK
    return texts.count(), digest


def compare_layer(key):
    """XORs one layer and datatype of the flattened top cells in deep mode."""
    number, datatype = key
    base = number not in STACK_NAMES
    index_reference = reference.find_layer(number, datatype)
    index_changed = changed.find_layer(number, datatype)

    # Take a missing layer as empty, so its shapes show up in the XOR
    regions = []
    for layout_cell, index in ((reference_top, index_reference), (changed_top, index_changed)):
        regions.append(pya.Region(layout_cell.begin_shapes_rec(index), store) if index is not None else pya.Region())
    difference = regions[0] ^ regions[1]
    texts_reference, digest_reference = text_summary(reference_top, index_reference, base)
    texts_changed, digest_changed = text_summary(changed_top, index_changed, base)

    name = layer_names.get(key) or (f"{STACK_NAMES[number]}.{datatype}" if not base else "unnamed")
    row = {
        "key": key, "base": base, "name": name,
        "shapes": (regions[0].count(), regions[1].count()),
        "texts": (texts_reference, texts_changed),
        "xor": difference.count(), "area": difference.area() * reference.dbu ** 2,
        "missing": [label for label, index in (("reference", index_reference), ("changed", index_changed)) if index is None],
        "texts_differ": base and (texts_reference, digest_reference) != (texts_changed, digest_changed),
    }
    row["differs"] = bool(row["xor"] or row["missing"] or row["texts_differ"])
    row["line"] = (f"{'base' if base else 'metal':6s} {name:20s} {f'{number}/{datatype}':>9s} "
                   f"{row['shapes'][0]:11d} {row['shapes'][1]:11d} {texts_reference:10d} {texts_changed:10d} "
                   f"{row['xor']:13d} {row['area']:12.3f}")
    if row["missing"]:
        row["line"] += f"  only in the {'changed' if index_reference is None else 'reference'} file"
    if row["texts_differ"]:
        row["line"] += "  texts differ"
    return row


try:
    reference_path = setting("reference")
    changed_path = setting("changed")
    top_name = setting("top")
    report_path = setting("report")
except RuntimeError as error:
    reference_path = changed_path = top_name = "?"
    report_path = globals().get("report")
    fail(str(error))

try:
    threads = int(globals().get("threads", "4"))
    kit = os.environ.get("PDK_ROOT", "")
    default_properties = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp") if kit else None
    properties_path = setting("layer_properties", default_properties)

    # Check the stack table against the kit's own layer numbers
    layer_names = read_layer_names(properties_path)
    for name, number in METAL_STACK:
        if layer_names.get((number, 0)) != f"{name}.drawing":
            raise RuntimeError(f"{name} is not layer {number} in {properties_path}")
    progress(f"Read {len(layer_names)} layer names from {properties_path}")

    reference, reference_top = read_layout(reference_path)
    progress(f"Read {reference_path}")
    changed, changed_top = read_layout(changed_path)
    progress(f"Read {changed_path}")
    if abs(reference.dbu - changed.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {reference.dbu} and {changed.dbu} um")

    # Compare every layer and datatype of either file
    # Deep mode works cell by cell, so a cell placed many times is compared
    # once for each context rather than at every placement. The kit's layer
    # numbers give the class, and each datatype is compared on its own.
    store = pya.DeepShapeStore()
    store.threads = threads
    keys = {(info.layer, info.datatype) for layout in (reference, changed) for info in layout.layer_infos()}
    keys = sorted(keys, key=lambda key: (key[0] in STACK_NAMES, STACK_ORDER.get(key[0], key[0]), key[1]))
    progress(f"Comparing {len(keys)} layers of {top_name} with {threads} threads")
    for key in keys:
        row = compare_layer(key)
        rows.append(row)
        progress(f"{row['name']} {key[0]}/{key[1]}: {row['shapes'][0]} and {row['shapes'][1]} shapes, "
                 f"{row['xor']} XOR polygons{', differs' if row['differs'] else ''}")
except Exception as error:
    fail(f"check did not complete: {error}")

# Sum the changed shapes by metal and via layer
changed_metal = {}
for row in rows:
    if not row["base"] and row["xor"]:
        name = STACK_NAMES[row["key"][0]]
        changed_metal[name] = changed_metal.get(name, 0) + row["xor"]
summary = ", ".join(f"{name} {count}" for name, count in changed_metal.items()) or "none"
notes.append(f"Metal stack XOR polygons by layer: {summary}")

# Refuse a pass with nothing to compare
base_rows = [row for row in rows if row["base"]]
if not base_rows or not any(row["shapes"][0] for row in base_rows):
    fail(f"no base layer shapes under {top_name} in {reference_path}")

base_differences = [row for row in base_rows if row["differs"]]
notes.append(f"Base layers compared: {len(base_rows)}, differing: {len(base_differences)}")
if base_differences:
    listed = ", ".join(f"{row['name']} {row['key'][0]}/{row['key'][1]}" for row in base_differences[:8])
    more = f" and {len(base_differences) - 8} more" if len(base_differences) > 8 else ""
    for note in notes:
        print(note)
    count = f"{len(base_differences)} base layer{'s differ' if len(base_differences) > 1 else ' differs'}"
    fail(f"{count}: {listed}{more}")

verdict = "GDS XOR: PASS"
write_report(report_path, verdict)
for note in notes:
    print(note)
progress(f"Wrote {report_path}")
print(verdict, flush=True)
