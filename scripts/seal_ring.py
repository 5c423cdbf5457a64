# Seal ring at the die edge

# The kit's generator keeps its EdgeSeal boundary on the die edge and draws
# the ring inside it, so the ring's outer passivation starts edgeBox (25 um)
# in from the edge.
SEAL_LAYERS_SKIPPED = {(39, 4), (63, 0)}


def add_to_layout(layout, top_cell):
    """Draws the kit's seal ring round the die as flat shapes in the top cell and returns its inner edge in um."""
    import pya

    dbu = layout.dbu
    die = top_cell.bbox()
    scratch = pya.Layout()
    scratch.dbu = dbu
    scratch.technology_name = "sg13g2"

    # Size the ring as the kit's own script does, less its edge box on each side
    declaration = pya.Library.library_by_name("SG13_dev").layout().pcell_declaration("sealring")
    if declaration is None:
        raise RuntimeError("the kit's PCell library SG13_dev has no sealring (run KLayout with -n sg13g2)")
    edge_box = float(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default.rstrip("u"))
    width = die.width() * dbu - 2 * edge_box
    height = die.height() * dbu - 2 * edge_box
    ring = scratch.create_cell("sealring", "SG13_dev", {"w": f"{height:.3f}u", "l": f"{width:.3f}u"})
    if ring.bbox().width() != die.width() or ring.bbox().height() != die.height():
        raise RuntimeError(f"seal ring of {ring.dbbox().width():.3f} x {ring.dbbox().height():.3f} um "
                           f"does not match the die of {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um")

    # Copy every layer but the text into the top cell, aligned to the die
    placement = pya.Trans(die.left - ring.bbox().left, die.bottom - ring.bbox().bottom)
    drawn = pya.Region()
    for index in scratch.layer_indexes():
        info = scratch.get_info(index)
        region = pya.Region(ring.begin_shapes_rec(index))
        if region.is_empty() or (info.layer, info.datatype) == (63, 0):
            continue
        top_cell.shapes(layout.layer(info.layer, info.datatype)).insert(region.transformed(placement))
        if (info.layer, info.datatype) not in SEAL_LAYERS_SKIPPED:
            drawn += region.transformed(placement)

    # Measure the ring's inner edge on the west side at mid height
    centre = die.center()
    probe = pya.Region(pya.Box(die.left, centre.y, centre.x, centre.y + 1))
    inner = (drawn & probe).bbox().right - die.left
    print(f"Seal ring drawn, {inner * dbu:.2f} um deep from the die edge", flush=True)
    return inner * dbu
