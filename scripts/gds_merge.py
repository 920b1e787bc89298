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
EDGE_SEAL = (39, 0)
FILL = 22
METAL_SPACE = 0.425                 # fill to metal, 0.42 and a snap
FILL_SPACE = 0.45                   # fill to fill, 0.42 and a margin
TRANS_SPACE = 1.0                   # fill to TRANS
SEAL_SPACE = 1.2                    # fill to the seal ring
SLANT_SPACE = 1.0                   # fill to slanted metal
GRID = 5                            # drawing grid, nm
# The kit's filler rules for Metal1 to Metal5: at least 1 um wide, at most
# 5 um, at least 4 um2, 0.42 um from other fill and 0.42 um from metal.
FILL_MIN_WIDTH = 1.0
FILL_MAX_WIDTH = 5.0
FILL_MIN_AREA = 4.0
FILL_ROUNDS = 3
METALS = [10, 30, 50, 67]
NOFILL = 23
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)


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


# Fill cells on a pitch of their size and the space; a cell needs only its
# own box inside the region, and each piece of the region gets its own
# origin, so that narrow gaps take what fits.
def fill_with(top, region, cell, width, height, space):
    layout = top.layout()
    box = db.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu)))
    row_step = db.Vector(int(round((width + space) / layout.dbu)), 0)
    column_step = db.Vector(0, int(round((height + space) / layout.dbu)))
    top.fill_region(region, cell.cell_index(), box, row_step, column_step, None)


def add_fill(layout, top, keep_cells):
    """Activ and GatPoly in the free area outside every cell (the band
    between pads and core, between the bond pads and around the memories),
    in a checkerboard of 50 um fields so that the two keep 1.1 um apart;
    then Metal2 to Metal5 in the gaps that the kit's metal fill left, which
    keep windows of 800 um over their minimum."""
    um = 1 / layout.dbu
    inside = flat_region(layout, top, EDGE_SEAL).holes()
    if inside.is_empty():
        inside = db.Region(top.bbox().enlarged(int(-70 * um)))
    # The seal ring's Activ and metal line the hole's edge
    inside = inside.sized(int(-SEAL_SPACE * um))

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

    # The kit's metal fill takes wide gaps only, and the routes leave
    # narrower ones. What is left 0.42 um from all metal, 0.6 um from the
    # fill so far and 1 um from TRANS becomes plain rectangles: the gaps
    # are opened to the least width, a piece that is not a rectangle is cut
    # into strips across x or y, whichever keeps more area, each the fill
    # space from its neighbours, and every rectangle is cut into equal
    # parts of at most 5 um. Further rounds fill what the rounds before left.
    # Any two rectangles that still come closer than the fill space are
    # both dropped.
    keep_out = flat_region(layout, top, NO_METAL_FILL) \
        + flat_region(layout, top, TRANS).sized(int(TRANS_SPACE * um))
    space = int(FILL_SPACE * um)
    for number in METALS:
        metal = (flat_region(layout, top, (number, 0)) + flat_region(layout, top, (number, 2))).merged()
        fill = flat_region(layout, top, (number, FILL))
        # Sizing cuts the corners of slanted metal (the corner pads), so
        # that takes a wider margin
        blocked = keep_out + flat_region(layout, top, (number, NOFILL)) \
            + metal.non_rectilinear().sized(int(SLANT_SPACE * um))
        gaps = inside - metal.sized(int(METAL_SPACE * um)) \
            - fill.merged().sized(space) - blocked
        rectangles = db.Region()
        for _ in range(FILL_ROUNDS):
            rectangles += fill_rectangles(gaps - rectangles.sized(space), um)
        crowded = rectangles.space_check(space).polygons(1)
        rectangles = rectangles.not_interacting(crowded)
        top.shapes(layout.layer(number, FILL)).insert(rectangles)
        print(f"gds_merge: {rectangles.count()} fill rectangles on layer {number}, "
              f"{rectangles.area() * layout.dbu ** 2:.0f} um2")


def fill_rectangles(gaps, um):
    """Rectangles of the fill rules' sizes inside the gaps, apart by the fill space."""
    half = int(FILL_MIN_WIDTH * um / 2) + GRID
    pieces = gaps.sized(-half).sized(half)
    pieces = pieces.rectilinear().with_area(int(FILL_MIN_AREA * um * um), None, False)
    rectangles = db.Region()
    for piece in pieces.each():
        if piece.is_box():
            best = split(piece.bbox(), um)
        else:
            best = max(([part for box in strips(piece, upright, um) for part in split(box, um)] for upright in (True, False)),
                       key=lambda boxes: sum(box.area() for box in boxes))
        for box in best:
            rectangles.insert(box)
    return rectangles


def strips(piece, upright, um):
    """A piece cut into strips, across x when upright, each trimmed by half
    the fill space where it meets another."""
    mode = db.Polygon.TD_vtrapezoids if upright else db.Polygon.TD_htrapezoids
    boxes = [part.bbox() for part in db.Region(piece).decompose_trapezoids_to_region(mode).each()]
    if not upright:
        boxes = [db.Box(box.bottom, box.left, box.top, box.right) for box in boxes]
    # Strips meet only along their sides at the cut lines
    by_right, by_left = {}, {}
    for box in boxes:
        by_right.setdefault(box.right, []).append(box)
        by_left.setdefault(box.left, []).append(box)
    trim = int(FILL_SPACE * um / 2)
    kept = []
    for box in boxes:
        left, right = box.left, box.right
        if any(other.bottom < box.top and other.top > box.bottom for other in by_right.get(box.left, [])):
            left += trim
        if any(other.bottom < box.top and other.top > box.bottom for other in by_left.get(box.right, [])):
            right -= trim
        if right - left >= FILL_MIN_WIDTH * um:
            kept.append(db.Box(left, box.bottom, right, box.top) if upright else db.Box(box.bottom, left, box.top, right))
    return kept


def split(box, um):
    """A box cut into equal parts of at most the largest fill width, the
    fill space apart, on the drawing grid; parts under the least width or
    area are left out."""
    space, largest, grid = int(FILL_SPACE * um), int(FILL_MAX_WIDTH * um), int(GRID * um / 1000)
    least, least_area = FILL_MIN_WIDTH * um, FILL_MIN_AREA * um * um

    def cuts(low, high):
        count = -(-(high - low + space) // (largest + space))
        size = (high - low - (count - 1) * space) // count // grid * grid
        return [(low + index * (size + space), low + index * (size + space) + size) for index in range(count)]

    parts = []
    for left, right in cuts(box.left, box.right):
        for bottom, top in cuts(box.bottom, box.top):
            part = db.Box(left, bottom, right, top)
            if min(part.width(), part.height()) >= least and part.area() >= least_area:
                parts.append(part)
    return parts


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
