#!/usr/bin/env python3
"""Layout picture with a legend, drawn from the shape list of flow/unit_picture.tcl or
flow/clock_picture.tcl.

Usage: draw_picture.py SHAPES PNG [WIDTH]

Shape list records, one a line, coordinates in microns:
  title TEXT
  area X0 Y0 X1 Y1
  style NAME COLOR fill|frame|line|dot SIZE LEGEND...   (SIZE in pixels, LEGEND "-" for none)
  note TEXT
  draw NAME...   (painting order, later on top; declaration order when absent)
  box NAME X0 Y0 X1 Y1
  line NAME X0 Y0 X1 Y1
  dot NAME X Y
  label X Y TEXT
"""

import sys

import klayout.db as db
import klayout.lay as lay

TEXT_COLOR = 0x202020
BACKGROUND = "#ffffff"
TEXT_PIXELS = 17
TITLE_PIXELS = 22
LEGEND_PIXELS = 560


def read_shapes(path):
    title, area, styles, shapes, labels, notes, order = "", None, {}, [], [], [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "title":
                    title = line.split(None, 1)[1].strip()
                elif kind == "draw":
                    order = fields[1:]
                elif kind == "note":
                    notes.append(line.split(None, 1)[1].strip())
                elif kind == "area":
                    area = [float(value) for value in fields[1:5]]
                elif kind == "style":
                    name, color, look, size = fields[1:5]
                    legend = line.split(None, 5)[5].strip()
                    styles[name] = (int(color.lstrip("#"), 16), look, float(size),
                                    None if legend == "-" else legend)
                elif kind in ("box", "line"):
                    shapes.append((kind, fields[1], [float(value) for value in fields[2:6]]))
                elif kind == "dot":
                    shapes.append((kind, fields[1], [float(value) for value in fields[2:4]]))
                elif kind == "label":
                    labels.append((float(fields[1]), float(fields[2]), line.split(None, 3)[3].strip()))
                else:
                    raise ValueError(f"unknown record {kind}")
            except (IndexError, ValueError) as error:
                sys.exit(f"{path}:{number}: {error}")
    if area is None or not styles:
        sys.exit(f"{path}: no area or no styles")
    for name in [shape[1] for shape in shapes] + order:
        if name not in styles:
            sys.exit(f"{path}: undeclared style {name}")
    order += [name for name in styles if name not in order]
    return title, area, styles, shapes, labels, notes, order


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    title, area, styles, shapes, labels, notes, order = read_shapes(sys.argv[1])
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1700

    # Die on the left, legend panel on the right, title on top
    x0, y0, x1, y1 = area
    die_pixels = width - LEGEND_PIXELS
    scale = (x1 - x0) / die_pixels
    legend_x = x1 + 30 * scale
    canvas = db.DBox(x0 - 10 * scale, y0 - 10 * scale, x0 + width * scale - 10 * scale,
                     y1 + (TITLE_PIXELS + 30) * scale)
    height = round(canvas.height() / scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    font = db.TextGenerator.default_generator()
    text_layer = layout.layer(1000, 0)

    def text(x, y, string, pixels):
        region = font.text(string, layout.dbu, pixels * scale)
        top.shapes(text_layer).insert(region.moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu))))

    layers = {}
    for index, name in enumerate(order):
        layers[name] = layout.layer(index + 1, 0)

    for kind, name, values in shapes:
        color, look, size, legend = styles[name]
        if kind == "box":
            # Cells grow by SIZE pixels, so that a unit reads as an area rather than as rows
            top.shapes(layers[name]).insert(db.DBox(*values).enlarged(size * scale if look == "fill" else 0))
        elif kind == "line":
            path = db.DPath([db.DPoint(values[0], values[1]), db.DPoint(values[2], values[3])],
                            size * scale)
            top.shapes(layers[name]).insert(path)
        else:
            half = size * scale / 2
            top.shapes(layers[name]).insert(db.DBox(values[0] - half, values[1] - half,
                                                    values[0] + half, values[1] + half))

    for x, y, string in labels:
        text(x, y, string, TEXT_PIXELS)

    # Legend: a swatch and a line of text for every style that has one
    row = TEXT_PIXELS * 1.9 * scale
    y = y1 - row
    for name, (color, look, size, legend) in styles.items():
        if legend is None:
            continue
        swatch = db.DBox(legend_x, y, legend_x + 28 * scale, y + TEXT_PIXELS * scale)
        if look == "line":
            middle = swatch.center().y
            top.shapes(layers[name]).insert(db.DPath([db.DPoint(swatch.left, middle),
                                                      db.DPoint(swatch.right, middle)], max(size, 4) * scale))
        elif look == "dot":
            half = max(size, 6) * scale / 2
            center = swatch.center()
            top.shapes(layers[name]).insert(db.DBox(center.x - half, center.y - half,
                                                    center.x + half, center.y + half))
        else:
            top.shapes(layers[name]).insert(swatch)
        text(legend_x + 40 * scale, y, legend, TEXT_PIXELS)
        y -= row
    y -= row / 2
    for note in notes:
        text(legend_x, y, note, TEXT_PIXELS)
        y -= row
    text(x0, y1 + 20 * scale, title, TITLE_PIXELS)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for name in order:
        color, look, size, legend = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if look == "frame" else 0
        node.width = int(size) if look == "frame" else 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = TEXT_COLOR
    node.frame_color = TEXT_COLOR
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(canvas)
    view.save_image(sys.argv[2], width, height)


if __name__ == "__main__":
    main()
