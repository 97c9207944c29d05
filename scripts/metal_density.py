#!/usr/bin/env python3
"""Metal density in 800 um windows of a GDS, drawing and filler apart.

    $PYTHON_EXE scripts/metal_density.py FILE.gds [--metal 2] [--minimum 25]
        [--window X0 Y0 X1 Y1 ...] [--split]

Without --window, the windows are laid as the kit's density deck lays them: 800 um squares
stepped by 400 um from the lower left corner of the chip boundary, plus a row and a column
flush with its top and right edges. Coordinates are in um of the die.
"""

import argparse
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# Layer numbers from the kit's layer map (drawing, filler, no-fill, slit)
METALS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
FILLER = 22
NO_FILL = 23
SLIT = 24
TRANS = (26, 0)
SEAL_BOUNDARY = (39, 4)
PR_BOUNDARY = (189, 0)

WINDOW_UM = 800.0
STEP_UM = 400.0
HALO_UM = 20.0

# Filler keep-outs of the kit's rules MFil.c, MFil.b, MFil.d and MFil.a1
SPACE_UM = 0.42
TRANS_UM = 1.0
FILLER_WIDTH_UM = 1.0


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--metal", type=int, default=2, choices=sorted(METALS))
    parser.add_argument("--minimum", type=float, default=25.0, help="percent")
    parser.add_argument("--window", type=float, nargs=4, action="append",
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--split", action="store_true",
                        help="SRAM, halo and logic parts and the room left for filler")
    return parser.parse_args()


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{len(tops)} top cells in {path}")
    return layout, tops[0]


def layer_region(layout, cell, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec_overlapping(index, box))
    region.merge()
    return region & db.Region(box)


def chip_box(layout, cell):
    for layer in (PR_BOUNDARY, SEAL_BOUNDARY):
        index = layout.find_layer(*layer)
        if index is not None:
            region = db.Region(cell.begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox(), f"{layer[0]}/{layer[1]}"
    return cell.bbox(), "extent"


def deck_windows(chip, dbu):
    size = round(WINDOW_UM / dbu)
    step = round(STEP_UM / dbu)

    # Lower left of every window, then the row and column flush with the far edges
    def starts(low, high):
        count = max(1 + (high - low - size) // step, 1)
        found = [low + index * step for index in range(count)]
        if high > found[-1] + size:
            found.append(max(high - size, low))
        return found

    return [db.Box(x, y, x + size, y + size)
            for y in starts(chip.bottom, chip.top) for x in starts(chip.left, chip.right)]


def percent(area, whole):
    return 100.0 * area / whole


def split(layout, cell, window, drawn, filler, number):
    dbu = layout.dbu
    macros = db.Region()
    for instance in cell.each_inst():
        if instance.cell.name.startswith("RM_"):
            macros.insert(instance.bbox())
    macros.merge()
    whole = db.Region(window)
    halo = macros.sized(round(HALO_UM / dbu))
    parts = [("SRAM", macros & whole), (f"halo {HALO_UM:g} um", (halo - macros) & whole),
             ("logic", whole - halo)]

    print(f"  {'part':<12} {'area um2':>10} {'drawing %':>10} {'filler %':>10} {'total %':>9}")
    for name, part in parts:
        area = part.area()
        if area == 0:
            continue
        total = (drawn | filler) & part
        print(f"  {name:<12} {area * dbu * dbu:>10.0f} {percent((drawn & part).area(), area):>10.2f}"
              f" {percent((filler & part).area(), area):>10.2f} {percent(total.area(), area):>9.2f}")

    # Room where a filler square would still keep every rule
    margin = round(5.0 / dbu)
    reach = window.enlarged(margin, margin)
    trans = layer_region(layout, cell, TRANS, reach)
    no_fill = layer_region(layout, cell, (number, NO_FILL), reach)
    space = round(SPACE_UM / dbu)
    half = round(FILLER_WIDTH_UM / dbu / 2)
    blocked = drawn.sized(space) | filler.sized(space) | trans.sized(round(TRANS_UM / dbu)) | no_fill
    free = whole - blocked
    room = free.sized(-half).sized(half) & free
    print(f"  free of keep-outs {free.area() * dbu * dbu:.0f} um2, of it "
          f"{room.area() * dbu * dbu:.0f} um2 at least {FILLER_WIDTH_UM:g} um wide "
          f"({percent(room.area(), window.area()):.2f}% of the window)")


def main():
    options = arguments()
    layout, cell = load(options.gds)
    dbu = layout.dbu
    number = METALS[options.metal]
    name = f"Metal{options.metal}"
    chip, source = chip_box(layout, cell)

    if options.window:
        windows = [db.DBox(*corners).to_itype(dbu) for corners in options.window]
    else:
        windows = deck_windows(chip, dbu)
    for window in windows:
        if window.empty() or window.area() == 0 or not chip.contains(window.p1) \
                or not chip.contains(window.p2):
            raise Failure(f"window {window.to_dtype(dbu)} is not inside the chip {chip.to_dtype(dbu)}")

    if layout.find_layer(number, 0) is None:
        raise Failure(f"no {name} drawing ({number}/0) in {options.gds}")

    print(f"{name} in {len(windows)} windows of {cell.name}, chip {chip.to_dtype(dbu)} from {source}")
    print(f"  {'window um':<36} {'drawing %':>10} {'filler %':>10} {'total %':>9}")
    low = []
    for window in windows:
        drawn = layer_region(layout, cell, (number, 0), window)
        filler = layer_region(layout, cell, (number, FILLER), window)
        slit = layer_region(layout, cell, (number, SLIT), window)
        if drawn.is_empty():
            raise Failure(f"{name} drawing is empty in window {window.to_dtype(dbu)}")
        total = (drawn | filler) - slit
        ratio = percent(total.area(), window.area())
        corners = window.to_dtype(dbu)
        label = f"({corners.left:.0f}, {corners.bottom:.0f}) - ({corners.right:.0f}, {corners.top:.0f})"
        print(f"  {label:<36} {percent(drawn.area(), window.area()):>10.3f}"
              f" {percent(filler.area(), window.area()):>10.3f} {ratio:>9.3f}")
        if ratio < options.minimum:
            low.append((label, ratio))
        if options.split:
            split(layout, cell, window, drawn, filler, number)

    for label, ratio in low:
        print(f"  below: {label} at {ratio:.3f}%")
    verdict = "PASS" if not low else "FAIL"
    print(f"metal_density {name} windows_below {len(low)} minimum {options.minimum:g}% {verdict}")
    return 0 if not low else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"metal_density FAIL: {failure}")
        sys.exit(1)
