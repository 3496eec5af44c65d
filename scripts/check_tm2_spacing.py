# TopMetal2 spacing of wide lines
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main(path):
    print(f"Reading TopMetal2 of {path}")
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"ERROR: {path} has {len(tops)} top cells, not one")
    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if layer is None:
        raise SystemExit(f"ERROR: {path} has no TopMetal2 shapes")
    metal = db.Region(tops[0].begin_shapes_rec(layer)).merged()
    print(f"  {metal.count()} TopMetal2 polygons in {tops[0].name}")
    if metal.is_empty():
        raise SystemExit(f"ERROR: {path} has no TopMetal2 shapes")

    # Keep the parts of lines wider than 5 um
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    print(f"  {wide.count()} parts wider than {WIDE_UM:g} um")

    # Measure against every line, where the two run side by side for more than 50 um
    space = int(round(SPACE_UM / layout.dbu))
    run = int(round(RUN_UM / layout.dbu)) + 1
    close = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None, False)
    found = close.count()
    for pair in list(close.each())[:10]:
        box = pair.bbox()
        print(f"  too close: {pair.distance() * layout.dbu:.3f} um near ({box.center().x * layout.dbu:.1f}, {box.center().y * layout.dbu:.1f})")
    if found:
        print(f"TopMetal2 spacing: {found} places under {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um")
        return 1
    print(f"TopMetal2 spacing: passed, {SPACE_UM:g} um kept beside every line wider than {WIDE_UM:g} um over {RUN_UM:g} um")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_tm2_spacing.py LAYOUT.gds")
    sys.exit(main(sys.argv[1]))
