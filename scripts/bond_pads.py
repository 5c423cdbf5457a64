#!/usr/bin/env python3
# Bond pads on the pad ring

import re
import sys

# Pad geometry in um
# Each bond pad stands outside its pad cell, joined to the cell's pin strip by
# a TopMetal2 exit. The exit is longer than the port stub that the layout
# draws past the strip (10 um), so no TopMetal1 reaches under the opening.
PAD_CELL_PREFIX = "sg13g2_IOPad"
PAD_DIAMETER = 64.0
PAD_EXIT = 14.0
PAD_STRIP_OVERLAP = 3.0

# Kit rules that the placement must meet (SG13G2 layout rules, sections 6.9 and 6.10)
PAD_TO_SEAL = 25.0
PAD_EXIT_MIN = 7.0
PAD_SPACE_MIN = 8.4

SIDES = ("north", "east", "south", "west")


def side_of(box, die):
    """The die edge that a pad cell faces, from the nearest gap."""
    left, bottom, right, top = box
    die_left, die_bottom, die_right, die_top = die
    gaps = {
        "west": left - die_left,
        "east": die_right - right,
        "south": bottom - die_bottom,
        "north": die_top - top,
    }
    return min(gaps, key=gaps.get), gaps


def pad_sites(pads, die):
    """Bond-pad centres for pad cells given as (name, master, box) in um."""
    sites = []
    for name, master, box in pads:
        side, gaps = side_of(box, die)
        left, bottom, right, top = box
        offset = PAD_EXIT + PAD_DIAMETER / 2
        if side == "south":
            centre = ((left + right) / 2, bottom - offset)
        elif side == "north":
            centre = ((left + right) / 2, top + offset)
        elif side == "west":
            centre = (left - offset, (bottom + top) / 2)
        else:
            centre = (right + offset, (bottom + top) / 2)
        sites.append({"name": name, "master": master, "side": side, "box": box,
                      "edge_gap": gaps[side], "centre": centre})

    # Number the pads along each side, west to east and south to north
    for side in SIDES:
        along = 0 if side in ("north", "south") else 1
        row = sorted((site for site in sites if site["side"] == side), key=lambda site: site["centre"][along])
        for order, site in enumerate(row, start=1):
            site["order"] = order
        for first, second in zip(row, row[1:]):
            space = second["centre"][along] - first["centre"][along] - PAD_DIAMETER
            if space < PAD_SPACE_MIN:
                raise ValueError(f"bond pads of {first['name']} and {second['name']} are {space:.2f} um apart, "
                                 f"under the {PAD_SPACE_MIN} um of Pad.bR")
    return sites


def check_fit(sites, seal_inner):
    """Fails where a bond pad and its clearance to the seal ring don't fit in front of its pad cell."""
    needed = seal_inner + PAD_TO_SEAL + PAD_DIAMETER + PAD_EXIT
    if PAD_EXIT < PAD_EXIT_MIN:
        raise ValueError(f"exit of {PAD_EXIT} um is under the {PAD_EXIT_MIN} um of Pad.fR")
    for site in sites:
        if site["edge_gap"] + 1e-6 < needed:
            raise ValueError(
                f"{site['name']} stands {site['edge_gap']:.2f} um from the die edge, and the seal ring "
                f"({seal_inner:.2f} um), its space to the pad opening ({PAD_TO_SEAL} um), the bond pad "
                f"({PAD_DIAMETER} um) and its exit ({PAD_EXIT} um) need {needed:.2f} um")
    return needed


def read_def(path):
    """Pad cells, die box and pad nets from a DEF, in um."""
    pads = []
    die = None
    units = 1000.0
    signals = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith(PAD_CELL_PREFIX):
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                pads.append((words[1], words[2], float(match.group(1)) / units, float(match.group(2)) / units,
                             match.group(3)))
            elif section == "NETS" and words[0] == "-":
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if pin == "pad":
                        signals[instance] = words[1].replace("\\", "")
    return die, pads, signals


def pad_cell_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_pads(def_path, lef_path):
    die, placed, signals = read_def(def_path)
    sizes = pad_cell_sizes(lef_path)
    pads = []
    for name, master, x, y, orientation in placed:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        pads.append((name, master, (x, y, x + width, y + height)))
    return die, pads, signals


def add_to_layout(layout, top_cell, seal_inner):
    """Draws a bond pad in front of every pad cell, as flat shapes in the top cell."""
    import pya

    dbu = layout.dbu
    die = top_cell.dbbox()
    pads = []
    for instance in top_cell.each_inst():
        if instance.cell.name.startswith(PAD_CELL_PREFIX):
            box = pad_outline(instance)
            pads.append((f"{instance.cell.name} at ({box[0]:.2f}, {box[1]:.2f})", instance.cell.name, box))
    sites = pad_sites(pads, (die.left, die.bottom, die.right, die.top))
    needed = check_fit(sites, seal_inner)
    print(f"Bond pads need {needed:.2f} um in front of the pads, seal ring inner edge at {seal_inner:.2f} um",
          flush=True)

    # Build one pad from the kit's generator, facing south
    scratch = pya.Layout()
    scratch.dbu = dbu
    scratch.technology_name = "sg13g2"
    pad_cell = scratch.create_cell("bondpad", "SG13_dev", {
        "diameter": f"{PAD_DIAMETER}u", "shape": "octagon", "stack": "nil", "topMetal": "TM2",
        "padType": "bondpad"})
    if pad_cell is None:
        raise RuntimeError("the kit's PCell library SG13_dev has no bondpad (run KLayout with -n sg13g2)")
    shapes = {}
    for index in scratch.layer_indexes():
        region = pya.Region(pad_cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = scratch.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    topmetal2 = shapes[(134, 0)]

    # Draw the exit as wide as the octagon's flat side, so that it meets the opening on one edge only
    flat = [edge for edge in topmetal2.edges().each() if edge.y1 == edge.y2 and edge.y1 == topmetal2.bbox().top]
    exit_left, exit_right = min(flat[0].x1, flat[0].x2), max(flat[0].x1, flat[0].x2)
    # End the exit on the strip's far edge, measured from the pad's centre, because
    # the kit's octagon stands 5 nm proud of its diameter and a supply cell's own
    # TopMetal2 begins exactly there.
    exit_end = int(round((PAD_DIAMETER / 2 + PAD_EXIT + PAD_STRIP_OVERLAP) / dbu))
    exit_box = pya.Box(exit_left, topmetal2.bbox().top, exit_right, exit_end)

    # Rotate the pad towards each side and copy it into the top cell
    rotations = {"south": 0, "north": 2, "west": 3, "east": 1}
    layers = {key: layout.layer(*key) for key in shapes}
    for site in sites:
        x, y = site["centre"]
        placement = pya.Trans(rotations[site["side"]], False, int(round(x / dbu)), int(round(y / dbu)))
        for key, region in shapes.items():
            top_cell.shapes(layers[key]).insert(region.transformed(placement))
        top_cell.shapes(layers[(134, 0)]).insert(pya.Region(exit_box).transformed(placement))
    print(f"Placed {len(sites)} bond pads of {PAD_DIAMETER} um", flush=True)
    return sites


def pad_outline(instance):
    """The pad cell's own 80 x 180 um frame, without the overhang of its guard ring."""
    import pya

    frame = pya.Box(0, 0, int(round(80.0 / instance.layout().dbu)), int(round(180.0 / instance.layout().dbu)))
    box = frame.transformed(instance.trans).to_dtype(instance.layout().dbu)
    return (box.left, box.bottom, box.right, box.top)


def table(def_path, lef_path):
    die, pads, signals = def_pads(def_path, lef_path)
    sites = pad_sites(pads, die)
    supplies = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                "sg13g2_IOPadIOVss": "IOVSS"}
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Pad", "     - Signal", "     - Side",
             "     - Order", "     - Bond pad x (um)", "     - Bond pad y (um)"]
    for side in SIDES:
        for site in sorted((site for site in sites if site["side"] == side), key=lambda site: site["order"]):
            signal = signals.get(site["name"], supplies.get(site["master"], ""))
            x, y = site["centre"]
            lines += [f"   * - ``{site['name']}``", f"     - ``{signal}``", f"     - {side.capitalize()}",
                      f"     - {site['order']}", f"     - {x:.2f}", f"     - {y:.2f}"]
    return "\n".join(lines)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print("usage: bond_pads.py DEF PAD_LEF [SEAL_RING_DEPTH_UM]")
        sys.exit(2)
    try:
        print(table(sys.argv[1], sys.argv[2]))
        if len(sys.argv) == 4:
            die, pads, signals = def_pads(sys.argv[1], sys.argv[2])
            needed = check_fit(pad_sites(pads, die), float(sys.argv[3]))
            print(f"PASS  {len(pads)} bond pads fit, each needs {needed:.2f} um in front of its pad cell",
                  file=sys.stderr)
    except ValueError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        sys.exit(1)
