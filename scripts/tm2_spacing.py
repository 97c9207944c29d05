#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS.

    $PYTHON_EXE scripts/tm2_spacing.py FILE.gds [TOPCELL]
    klayout -b -r scripts/tm2_spacing.py -rd gds=FILE.gds [-rd topcell=TOPCELL]
"""

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# TopMetal2 drawing, from the kit's sg13g2.map and DRC layer definitions
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SHOWN = 20


def arguments():
    if "gds" in globals():
        return globals()["gds"], globals().get("topcell")
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__.strip())
    return sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None


def main():
    path, topcell = arguments()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"tm2_spacing FAIL: cannot read {path}: {error}")
        return 1
    if topcell:
        cell = layout.cell(topcell)
        if cell is None:
            print(f"tm2_spacing FAIL: no cell {topcell} in {path}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"tm2_spacing FAIL: {len(tops)} top cells in {path}, name one")
            return 1
        cell = tops[0]

    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"tm2_spacing FAIL: no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {path}")
        return 1
    metal = db.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"tm2_spacing FAIL: TopMetal2 is empty in {cell.name}")
        return 1

    # Close, long gaps, then those with a wide line on one side
    # Sizing in and out by half the width drops every line of 5 um or less, so only lines
    # wider than 5 um remain. A 1 dbu margin on the run keeps a run of exactly 50 um legal.
    # The gaps come from a space check on TopMetal2 alone, because a separation check against
    # its own wide part skips the edges that the two layers share.
    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    run = round(RUN_UM / dbu) + 1
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    gaps = metal.space_check(round(SPACE_UM / dbu), False, db.Region.Euclidian, None, run, None)
    pairs = [pair for pair in gaps.each()
             if wide_run(pair.first, pair.second, wide_edges) >= run
             or wide_run(pair.second, pair.first, wide_edges) >= run]

    places = sorted(pair.bbox() for pair in pairs)
    for box in places[:SHOWN]:
        print(f"  at x {box.center().x * dbu:.3f} y {box.center().y * dbu:.3f} um, "
              f"gap {pair_gap(box, dbu)}, box {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
              f"{box.right * dbu:.3f} {box.top * dbu:.3f}")
    if len(places) > SHOWN:
        print(f"  and {len(places) - SHOWN} more")
    verdict = "PASS" if not places else "FAIL"
    print(f"tm2_spacing_violations {len(places)} limit 0 {verdict} "
          f"({metal.count()} TopMetal2 shapes in {cell.name}, {wide.count()} wider than "
          f"{WIDE_UM:g} um)")
    return 0 if not places else 1


def wide_run(edge, other, wide_edges):
    """Length over which the wide part of edge faces other."""
    direction = other.d()
    length = direction.length()
    if length == 0:
        return 0

    def along(point):
        return ((point.x - other.p1.x) * direction.x + (point.y - other.p1.y) * direction.y) / length

    longest = 0
    for part in (db.Edges(edge) & wide_edges).each():
        low = max(0, min(along(part.p1), along(part.p2)))
        high = min(length, max(along(part.p1), along(part.p2)))
        longest = max(longest, high - low)
    return longest


def pair_gap(box, dbu):
    return f"{min(box.width(), box.height()) * dbu:.3f} um"


if __name__ == "__main__" or "gds" in globals():
    status = main()
    if status:
        sys.exit(status)
