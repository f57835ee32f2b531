"""TopMetal2 wide-line spacing."""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

# TopMetal2 drawing, pin and fill shapes (GDS layer 134)
TOP_METAL2 = [(134, 0), (134, 2), (134, 22)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, default the only top cell")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this (um)")
    parser.add_argument("--space", type=float, default=5.0, help="least space (um)")
    parser.add_argument("--run", type=float, default=50.0, help="over a parallel run longer than this (um)")
    parser.add_argument("--report", help="marker database to write (.lyrdb)")
    args = parser.parse_args()

    # Read the layout
    print(f"tm2 spacing: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print("check tm2_spacing: FAIL no top cell")
        return 1
    dbu = layout.dbu

    # Merge every TopMetal2 shape of the whole hierarchy
    metal = db.Region()
    for layer, datatype in TOP_METAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"check tm2_spacing: FAIL no TopMetal2 shape in {top.name}")
        return 1
    print(f"tm2 spacing: {metal.count()} merged TopMetal2 polygons in {top.name}")

    # Keep the parts wider than the width, by shrinking and growing back
    half = int(round(args.width / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2 spacing: {wide.count()} polygons wider than {args.width} um")

    # Measure the space from each wide part to all metal where their edges run
    # side by side for longer than the run. Shielding is off, because the wide
    # part lies inside the metal and would hide the edges that face it.
    space = int(round(args.space / dbu))
    run = int(round(args.run / dbu)) + 1
    markers = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None, False)

    if args.report:
        database = rdb.ReportDatabase("tm2_spacing")
        database.top_cell_name = top.name
        cell = database.create_cell(top.name)
        category = database.create_category("TM2.bR")
        category.description = (f"TopMetal2 space under {args.space} um beside a line wider than "
                                f"{args.width} um over a run of more than {args.run} um")
        database.create_items(cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), markers)
        database.save(args.report)

    # List each place once, since both lines of a pair may report it
    places = {}
    for pair in markers.each():
        places.setdefault(pair.bbox().to_s(), pair)
    for pair in list(places.values())[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if places:
        print(f"check tm2_spacing: FAIL {len(places)} places closer than {args.space} um")
        return 1
    print(f"check tm2_spacing: PASS no wide TopMetal2 line closer than {args.space} um over {args.run} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
