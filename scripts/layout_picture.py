#!/usr/bin/env python3
"""Layout picture"""

import argparse
import collections
import fnmatch
import os
import shlex
import sys

import klayout.db as db
import klayout.lay as lay

DENSITY_COLORS = [0xdbe9f6, 0x9ecae1, 0x4292c6, 0x08519c]
MACRO_HEIGHT = 20.0
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap")


def add_text(shapes, string, point, halign=db.HAlign.HAlignLeft):
    text = db.Text(string, db.Trans(point))
    text.halign, text.valign = halign, db.VAlign.VAlignCenter
    shapes.insert(text)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="instance name pattern, marked with a dot, such as spare_*")
    parser.add_argument("--mark-names", help="file whose lines begin with the names of instances to mark")
    parser.add_argument("--mark-label", help="key text of the marked instances")
    args = parser.parse_args(argv)
    names = set()
    if args.mark_names:
        with open(args.mark_names) as handle:
            names = {line.split()[0] for line in handle if line.strip()}
    marking = bool(args.mark or names)
    label = args.mark_label or (args.mark or "").rstrip("_*")

    # Read outlines and pins only
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.pin_property_name = 1
    for name in ("routing", "special_routing", "via_geometry", "obstructions", "lef_pins", "lef_labels",
                 "labels", "blockages", "placement_blockages", "regions", "fills"):
        setattr(config, f"produce_{name}", False)

    # Build every macro from its LEF. The FOREIGN GDS cells that the LEFs name are not loaded,
    # so these cells would otherwise come out empty.
    config.macro_resolution_mode = 1

    print(f"layout_picture: reading {args.def_path} with {len(args.lef)} LEF files")
    source = db.Layout()
    source.read(args.def_path, options)
    top = source.top_cell()
    layers = {source.get_info(index).name: index for index in source.layer_indexes()}
    die = top.bbox_per_layer(layers["OUTLINE"])
    um = source.dbu

    # Collect macros and bin the cell area at about six pixels per bin
    step = max(1, die.width() // (args.width // 6))
    macros, area, count, marked = [], collections.Counter(), 0, []
    for inst in top.each_inst():
        box = inst.bbox_per_layer(layers["OUTLINE"])
        if inst.cell.name.startswith(NOT_LOGIC) or box.empty():
            continue
        if (args.mark and fnmatch.fnmatchcase(str(inst.property(1)), args.mark)) or str(inst.property(1)) in names:
            marked.append(box.center())
        if box.height() * um > MACRO_HEIGHT:
            macros.append((inst.property(1) or inst.cell.name, box))
        else:
            count += 1
            area[(box.center().x - die.left) // step, (box.center().y - die.bottom) // step] += int(box.area())
    print(f"layout_picture: {len(macros)} macros, {count} cells, "
          f"die {die.width() * um:.0f} x {die.height() * um:.0f} um")

    picture = db.Layout()
    picture.dbu = um
    canvas = picture.create_cell("PICTURE")
    density_layers = [picture.layer(10 + level, 0) for level in range(len(DENSITY_COLORS))]
    die_layer, macro_layer, pin_layer, text_layer = (picture.layer(number, 0) for number in range(1, 5))
    texts = canvas.shapes(text_layer)

    # Draw density, die and macros
    for (column, row), value in area.items():
        if value > 0.05 * step * step:
            level = min(len(density_layers) - 1, value * len(density_layers) // (step * step))
            x, y = die.left + column * step, die.bottom + row * step
            canvas.shapes(density_layers[level]).insert(db.Box(x, y, x + step, y + step))
    canvas.shapes(die_layer).insert(die)
    for name, box in macros:
        canvas.shapes(macro_layer).insert(box)
        add_text(texts, name.removesuffix(".u_macro").split(".")[-1], box.center(), db.HAlign.HAlignCenter)

    # Grow the signal pins to a visible marker
    margin = die.width() // 50
    scale = (die.width() + 2 * margin) / args.width
    pins = set()
    for name, index in layers.items():
        if name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.property(1) not in ("VDD", "VSS"):
                    pins.add(shape.property(1))
                    canvas.shapes(pin_layer).insert(shape.bbox().enlarged(round(2 * scale)))
    print(f"layout_picture: {len(pins)} signal pins")

    # Mark the matching instances
    mark_layer = picture.layer(5, 0)
    radius = round(3 * scale)
    for point in marked:
        canvas.shapes(mark_layer).insert(db.Box(point.x - radius, point.y - radius, point.x + radius, point.y + radius))
    if marking:
        print(f"layout_picture: {len(marked)} instances marked as {label}")
    if names and len(marked) != len(names):
        sys.exit(f"layout_picture: FAIL, {len(names)} names to mark but {len(marked)} instances found")

    # Put the title and the density key above the die
    frame = die.enlarged(margin, margin)
    frame.top += round(24 * scale)
    row = die.top + round(14 * scale)
    if args.title:
        add_text(texts, args.title, db.Point(die.left, row))
    key = die.right - round(len(density_layers) * 50 * scale)
    if marking:
        spot = key - round(190 * scale)
        canvas.shapes(mark_layer).insert(db.Box(spot, row - radius, spot + 2 * radius, row + radius))
        add_text(texts, label, db.Point(spot + round(10 * scale), row))
    add_text(texts, "cell area", db.Point(key - round(8 * scale), row), db.HAlign.HAlignRight)
    for level, layer in enumerate(density_layers):
        x = key + round(level * 50 * scale)
        canvas.shapes(layer).insert(db.Box(x, row - round(5 * scale), x + round(10 * scale), row + round(5 * scale)))
        add_text(texts, f"{max(5, 100 * level // len(density_layers))}%", db.Point(x + round(14 * scale), row))

    view = lay.LayoutView()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-lazy-rendering", "false")):
        view.set_config(name, value)
    view.show_layout(picture, False)
    view.clear_layers()

    # Stack the layers, density first
    styles = [(layer, color, color) for layer, color in zip(density_layers, DENSITY_COLORS)]
    styles += [(macro_layer, 0xf4a340, 0x7a3e00), (pin_layer, 0xd62728, 0xd62728), (mark_layer, 0x2ca02c, 0x1a6e1a),
               (die_layer, None, 0x000000), (text_layer, None, 0x000000)]
    for layer, fill, border in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layer).layer}/0@1"
        node.dither_pattern = 1 if fill is None else 0
        node.fill_color = fill or 0
        node.frame_color = border
        node.width = 2 if layer == die_layer else 1
        view.insert_layer(view.end_layers(), node)

    # Render the die with its margin
    view.max_hier()
    height = round(args.width * frame.height() / frame.width())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame.to_dtype(um), False)
    print(f"layout_picture: wrote {args.out} ({args.width} x {height} px, {os.path.getsize(args.out)} bytes)")


# Inside the KLayout application the options arrive as one string, given with -rd args="...".
if __name__ == "__main__":
    main(shlex.split(globals()["args"]) if "args" in globals() else sys.argv[1:])
