import sys

import klayout.db as kdb

# TopVia2 is 133, TopMetal2 134 (drawing 0, pin 2, obstruction 4, fill 22, text 25) in the kit's layer map
TOP_VIA2 = 133
TOP_METAL2 = 134


def check(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{path} has {len(tops)} top cells")
        top = tops[0]

    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in (TOP_VIA2, TOP_METAL2):
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            shapes[f"{info.layer}/{info.datatype}"] = count
    total = sum(shapes.values())
    failures = 0
    verdict = "pass" if total == 0 else "FAIL"
    failures += total > 0
    print(f"{verdict}  no TopMetal2 in GDS: {total} shapes on TopMetal2 or TopVia2 {shapes or ''}")

    # wide lines are what survives an opening by half the wide width
    dbu = layout.dbu
    drawing = layout.find_layer(TOP_METAL2, 0)
    metal = kdb.Region()
    if drawing is not None:
        metal = kdb.Region(top.begin_shapes_rec(drawing))
    metal.merge()
    half = int(round(2.5 / dbu))
    wide = metal.sized(-half).sized(half)
    # Shielding is off, because each wide part lies on its own line and would
    # hide every neighbour from it.
    pairs = metal.separation_check(wide, int(round(5.0 / dbu)), False, kdb.Metrics.Euclidian,
                                   None, int(round(50.0 / dbu)) + 1, None, False)
    violations = [pair for pair in pairs.each()]
    verdict = "pass" if not violations else "FAIL"
    failures += bool(violations)
    where = [f"{pair.first.p1.x * dbu:.2f} {pair.first.p1.y * dbu:.2f}" for pair in violations[:3]]
    print(f"{verdict}  TM2.bR in GDS: {metal.count()} TopMetal2 polygons, {wide.count()} parts 5 um wide "
          f"or more, {len(violations)} edge pairs under 5 um over more than 50 um {where or ''}")
    return failures


if __name__ == "__main__":
    gds_path = globals().get("gds") or (sys.argv[1] if len(sys.argv) > 1 else "")
    top_cell = globals().get("top") or (sys.argv[2] if len(sys.argv) > 2 else "")
    try:
        if not gds_path:
            raise RuntimeError("no GDS named")
        found = check(gds_path, top_cell)
    except Exception as error:
        print(f"FAIL  the GDS check could not run: {error}")
        sys.exit(1)
    print(f"gds_top_metal2: {gds_path} {'passes' if found == 0 else f'has {found} failures'}")
    sys.exit(1 if found else 0)
