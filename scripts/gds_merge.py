"""Stream the routed DEF to GDS with the kit's cell, pad, bond pad and
memory layouts in place of their LEF views, and add the seal ring."""

import argparse
import sys

import klayout.db as db


def read_def(def_file, lef_files, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.read_lef_with_def = False
    config.lef_files = lef_files
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# Each macro cell of the DEF takes the content of the cell of the same
# name in the kit's GDS, subcells included.
def replace_macros(layout, gds_files):
    names = {cell.name for cell in layout.each_cell()}
    replaced = set()
    for gds_file in gds_files:
        library = db.Layout()
        library.read(gds_file)
        for cell in library.each_cell():
            if cell.name not in names or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)
    return replaced


# FILL
# Layers by number and datatype; fill shapes are datatype 22.
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL2 = (10, 0)
METAL2_PIN = (10, 2)
EDGE_SEAL = (39, 0)
FILL = 22
METAL2_SPACE = 0.42                 # fill to metal and to fill
METAL2_BARS = [(0.5, 3.0), (3.0, 0.5), (0.5, 1.5), (1.5, 0.5)]


def flat_region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def bar_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    index = layout.layer(layer[0], FILL)
    cell.shapes(index).insert(db.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu))))
    return cell


# Fill cells on a pitch of their size and the space; each piece of the
# region gets its own origin, so that narrow gaps take what fits.
def fill_with(top, region, cell, width, height, space):
    layout = top.layout()
    pitch = db.Box(0, 0, int(round((width + space) / layout.dbu)), int(round((height + space) / layout.dbu)))
    top.fill_region(region, cell.cell_index(), pitch, None)


def add_fill(layout, top, keep_cells):
    """Activ and GatPoly in the free area outside every cell (the band
    between pads and core, between the bond pads and around the memories),
    in a checkerboard of 50 um fields so that the two keep 1.1 um apart;
    then Metal2 in the gaps that the kit's metal fill left."""
    um = 1 / layout.dbu
    inside = flat_region(layout, top, EDGE_SEAL).holes()
    if inside.is_empty():
        inside = db.Region(top.bbox().enlarged(int(-70 * um)))

    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in keep_cells:
            cells.insert(instance.bbox())
    free = inside - cells.merged().sized(int(1.2 * um))

    field = int(50 * um)
    box = top.bbox()
    black = db.Region()
    white = db.Region()
    for column, x in enumerate(range(box.left, box.right, field)):
        for row, y in enumerate(range(box.bottom, box.top, field)):
            tile = db.Box(x, y, x + field, y + field)
            (black if (column + row) % 2 == 0 else white).insert(tile)
    activ_area = free & black.sized(int(-0.6 * um))
    gatpoly_area = free & white.sized(int(-0.6 * um))
    fill_with(top, activ_area, bar_cell(layout, "fill_activ", ACTIV, 5.0, 5.0), 5.0, 5.0, 0.5)
    fill_with(top, gatpoly_area, bar_cell(layout, "fill_gatpoly", GATPOLY, 5.0, 5.0), 5.0, 5.0, 0.9)

    # The kit's Metal2 fill takes wide gaps only, and the upright Metal2
    # routes leave narrow ones: bars across and along them, longest first,
    # each pass keeping 0.42 um from all metal and fill so far.
    for index, (width, height) in enumerate(METAL2_BARS):
        metal = flat_region(layout, top, METAL2) + flat_region(layout, top, METAL2_PIN) \
            + flat_region(layout, top, (METAL2[0], FILL))
        gaps = inside - metal.merged().sized(int(METAL2_SPACE * um))
        cell = bar_cell(layout, f"fill_metal2_{index}", METAL2, width, height)
        fill_with(top, gaps, cell, width, height, METAL2_SPACE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--map")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--gds", nargs="+")
    parser.add_argument("--seal", help="GDS whose top cell is the seal ring")
    parser.add_argument("--fill", help="a merged GDS to add the own fill to")
    parser.add_argument("--top", default="meerkat_toe")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.fill:
        layout = db.Layout()
        layout.read(args.fill)
        top = layout.cell(args.top)
        macros = set()
        for lef_file in args.lef:
            with open(lef_file) as lef:
                macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
        add_fill(layout, top, macros)
        options = db.SaveLayoutOptions()
        options.write_context_info = False
        layout.write(args.out, options)
        print(f"gds_merge: fill added, written to {args.out}")
        return

    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no top cell {args.top} in {args.def_file}")

    replaced = replace_macros(layout, args.gds)
    macros = set()
    for lef_file in args.lef:
        with open(lef_file) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = sorted((placed & macros) - replaced)
    if missing:
        sys.exit(f"gds_merge: {len(missing)} placed cells have no layout, such as {missing[:5]}")

    # SEAL RING
    if args.seal:
        seal = db.Layout()
        seal.read(args.seal)
        seal_top = seal.top_cell()
        ring = layout.create_cell(seal_top.name)
        ring.copy_tree(seal_top)
        top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"gds_merge: {len(replaced)} cells from the kit, top {args.top}, written to {args.out}")


if __name__ == "__main__":
    main()
