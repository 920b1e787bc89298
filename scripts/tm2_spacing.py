#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

RULE = "TM2.bR"
WIDE_UM = 5.0       # a line wider than this
RUN_UM = 50.0       # beside another for more than this
SPACE_UM = 5.0      # keeps at least this far from it
LISTED = 100


def drawn_layer(map_file, name):
    """GDS layer and datatype of a layer's drawn shapes, from the kit's layer map."""
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    sys.exit(f"tm2_spacing: {name} is not in {map_file}")


def beside(part, other):
    """The box between a side and the stretch of another that it faces, and the length of that stretch."""
    length = other.length()
    if length == 0:
        return None
    along = db.DVector(other.d()) / length
    start, end = sorted((db.DVector(point - other.p1).sprod(along) for point in (part.p1, part.p2)))
    start, end = max(start, 0.0), min(end, length)
    if end <= start:
        return None
    facing = db.Edge(other.p1 + db.Vector(along * start), other.p1 + db.Vector(along * end))
    return db.EdgePair(part, facing).bbox(), end - start


def main():
    parser = argparse.ArgumentParser(description=f"Check the kit's rule {RULE} on TopMetal2.")
    parser.add_argument("gds_file")
    parser.add_argument("report_file")
    arguments = parser.parse_args()

    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    layer, datatype = drawn_layer(map_file, "TopMetal2")
    if not os.path.exists(arguments.gds_file):
        sys.exit(f"tm2_spacing: no layout {arguments.gds_file}")
    layout = db.Layout()
    layout.read(arguments.gds_file)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"tm2_spacing: {arguments.gds_file} has no top cell")
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"tm2_spacing: {arguments.gds_file} has no TopMetal2 ({layer}/{datatype})")
    dbu = layout.dbu

    # Wide parts survive an opening by half the width; a line of exactly
    # 5 um does not, as the rule asks for wider.
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal

    # The layer is measured against itself and each pair is then cut down to
    # the sides of wide parts. A separation check of the layer against its
    # own wide parts is not used, because there a wide line's own side
    # shields it from a wide neighbour and the pair is never reported.
    pairs = metal.space_check(
        round(SPACE_UM / dbu), False, db.Region.Projection, None,
        round(RUN_UM / dbu) + 1, None)
    near = wide.interacting(pairs.edges())
    places = set()
    for pair in pairs.each():
        for side, other in ((pair.first, pair.second), (pair.second, pair.first)):
            for part in (db.Edges([side]) & near).each():
                place = beside(part, other)
                if place is not None and place[1] > RUN_UM / dbu:
                    box = place[0]
                    places.add((box.left, box.bottom, box.right, box.top))

    # Each place once, by its box
    boxes = sorted(places)
    with open(arguments.report_file, "w") as report:
        report.write(f"TopMetal2 spacing, rule {RULE}\n")
        report.write(f"layout        {arguments.gds_file}, top cell {top.name}\n")
        report.write(f"layer         TopMetal2, {layer}/{datatype}\n")
        report.write(f"rule          {SPACE_UM} um where a line wider than {WIDE_UM} um runs beside another for over {RUN_UM} um\n")
        report.write(f"shapes        {metal.count()} merged, {wide.count()} with wide parts\n")
        report.write(f"violations    {len(boxes)}\n")
        for left, bottom, right, upper in boxes[:LISTED]:
            space = min(right - left, upper - bottom) * dbu
            run = max(right - left, upper - bottom) * dbu
            report.write(f"  from ({left * dbu:.2f}, {bottom * dbu:.2f}) to ({right * dbu:.2f}, {upper * dbu:.2f}): "
                         f"{space:.2f} um apart over {run:.2f} um\n")
        result = "PASS" if not boxes else "FAIL"
        report.write(f"{result} tm2_spacing {len(boxes)} violations\n")
    print(f"{result} tm2_spacing {len(boxes)} violations")
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
