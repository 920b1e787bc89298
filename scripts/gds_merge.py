"""Stream the routed DEF to GDS with the kit's cell, pad, bond pad and
memory layouts in place of their LEF views, and add the seal ring."""

import argparse
import multiprocessing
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
SQUARE = 5                          # sizing mode that cuts no corner
METALS = [10, 30, 50, 67]
FILL_TILE = 400.0                   # um
FILL_REACH = 10.0                   # shapes read around a tile, um
FILL_PROCESSES = 12
METAL_FILL_JOB = None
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
    # narrower ones. What is left 0.42 um from all metal, 0.45 um from the
    # kit's fill and 1 um from TRANS takes plain rectangles, in tiles that
    # keep half the fill space from their edges, several tiles at a time.
    # Any two rectangles that still come closer than the fill space are
    # both dropped.
    global METAL_FILL_JOB
    METAL_FILL_JOB = (layout, top, inside)
    step = int(FILL_TILE * um)
    box = top.bbox()
    tasks = [(number, (x, y, x + step, y + step)) for number in METALS
             for x in range(box.left, box.right, step) for y in range(box.bottom, box.top, step)]
    with multiprocessing.get_context("fork").Pool(FILL_PROCESSES) as pool:
        results = pool.map(metal_fill, tasks, chunksize=1)
    space = int(FILL_SPACE * um)
    for number in METALS:
        rectangles = db.Region()
        for (task_number, _), boxes in zip(tasks, results):
            if task_number == number:
                for corners in boxes:
                    rectangles.insert(db.Box(*corners))
        crowded = rectangles.space_check(space).polygons(1)
        rectangles = rectangles.not_interacting(crowded)
        top.shapes(layout.layer(number, FILL)).insert(rectangles)
        print(f"gds_merge: {rectangles.count()} fill rectangles on layer {number}, "
              f"{rectangles.area() * layout.dbu ** 2:.0f} um2")


def metal_fill(task):
    """The own fill of one metal in one tile, as box corners."""
    number, corners = task
    layout, top, inside = METAL_FILL_JOB
    um = 1 / layout.dbu
    space = int(FILL_SPACE * um)
    tile = db.Box(*corners)
    reach = tile.enlarged(int(FILL_REACH * um), int(FILL_REACH * um))

    def near(layer):
        index = layout.find_layer(*layer)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec_overlapping(index, reach))

    keep_out = near(NO_METAL_FILL) + near(TRANS).sized(int(TRANS_SPACE * um))
    metal = (near((number, 0)) + near((number, 2))).merged()
    fill = near((number, FILL))
    # Sizing cuts the corners of slanted metal (the corner pads), so
    # that takes a wider margin
    blocked = keep_out + near((number, NOFILL)) + metal.non_rectilinear().sized(int(SLANT_SPACE * um))
    area = inside & db.Region(tile.enlarged(-(space // 2), -(space // 2)))
    gaps = area - metal.sized(int(METAL_SPACE * um), SQUARE) - fill.merged().sized(space, SQUARE) - blocked
    rectangles = db.Region()
    for vertical, height, offset in fill_rounds(number):
        rectangles += band_rectangles(gaps - rectangles.sized(space), vertical, int(height * um), int(offset * um), um)
    # The seal ring's bevelled corners leave slanted gap edges off the
    # drawing grid, so every rectangle shrinks onto the grid.
    grid = int(GRID * um / 1000)
    boxes = []
    for polygon in rectangles.each():
        box = polygon.bbox()
        left, bottom = -(-box.left // grid) * grid, -(-box.bottom // grid) * grid
        right, top = box.right // grid * grid, box.top // grid * grid
        if min(right - left, top - bottom) >= FILL_MIN_WIDTH * um and (right - left) * (top - bottom) >= FILL_MIN_AREA * um * um:
            boxes.append((left, bottom, right, top))
    return boxes


def fill_rounds(number):
    """(vertical bands, band height, band offset) of each round: bands
    across the layer's routing direction first, then along it, then lower
    bands for the shorter gaps, each height also at half its pitch."""
    across = number in (30, 67)
    rounds = []
    for height in (5.0, 3.5, 2.5):
        offset = (height + FILL_SPACE) / 2
        rounds += [(across, height, 0), (across, height, offset), (not across, height, 0)]
    return rounds


def band_rectangles(gaps, vertical, height, offset, um):
    """Rectangles that fill a band's whole height wherever the gaps span it;
    the bands lie along x, or along y when vertical, the fill space apart."""
    space = int(FILL_SPACE * um)
    pitch = height + space
    mirror = db.Trans(db.Trans.M45)
    if vertical:
        gaps = gaps.transformed(mirror)
    box = gaps.bbox()
    start = (box.bottom // pitch - 1) * pitch + offset
    least = int(FILL_MIN_WIDTH * um) // 2 + GRID
    rectangles = db.Region()
    # Every other band at a time, so that a blocked column spreads over its
    # own band alone. Sizing keeps square corners.
    for parity in (0, 1):
        bands = db.Region()
        for y in range(start + parity * pitch, box.top + pitch, 2 * pitch):
            bands.insert(db.Box(box.left - pitch, y, box.right + pitch, y + height))
        blocked = (bands - gaps).sized(0, height, SQUARE) & bands
        full = ((gaps & bands) - blocked).sized(-least, 0, SQUARE).sized(least, 0, SQUARE)
        rows = {}
        for polygon in full.each():
            if polygon.is_box():
                rows.setdefault(polygon.bbox().bottom, []).append(polygon.bbox())
        for row in rows.values():
            for part in spaced(row, um):
                for piece in split(part, um):
                    rectangles.insert(piece)
    rectangles = rectangles.inside(gaps)
    if vertical:
        rectangles = rectangles.transformed(mirror)
    return rectangles


def spaced(row, um):
    """Boxes of one band, moved apart to the fill space where a narrow
    blockage left them closer, and dropped when that leaves them too narrow."""
    space, grid = int(FILL_SPACE * um), int(GRID * um / 1000)
    row = sorted(row, key=lambda box: box.left)
    lefts, rights = [box.left for box in row], [box.right for box in row]
    for index in range(1, len(row)):
        short = space - (lefts[index] - rights[index - 1])
        if short > 0:
            back = -(-short // (2 * grid)) * grid
            rights[index - 1] -= back
            lefts[index] += -(-(short - back) // grid) * grid
    return [db.Box(left, box.bottom, right, box.top) for left, right, box in zip(lefts, rights, row)
            if right - left >= FILL_MIN_WIDTH * um]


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
