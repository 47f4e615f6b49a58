# ----------------------------------------------------------------------------
# picture.py : revision 1.2 clock tree over the layout
# ----------------------------------------------------------------------------
import argparse

import klayout.db as db
import klayout.lay as lay


PARTS = ("leaf", "column", "trunk", "cells")
COLOURS = {"leaf": 0x30a030, "column": 0x1040f0, "trunk": 0xe01010, "cells": 0x000000}


def net_part(name):
    """Part of the tree that a net belongs to, from its driver's name"""
    if name == "clk" or name.startswith(("ctree_feeder", "ctree_sram")):
        return "trunk"
    if not name.startswith("ctree_"):
        return None
    name = name.removesuffix("_net")
    if "_l1_" in name:
        return "leaf"
    if "_l2_" in name or name.split("_", 2)[2].startswith("t") or name.endswith("_drive"):
        return "column"
    return "trunk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Overlays: trunk nets, tap and branch nets, leaf nets, tree cells
    layers = {part: layout.layer(db.LayerInfo(1000 + index, 0, part))
              for index, part in enumerate(PARTS)}
    counts = dict.fromkeys(PARTS, 0)
    for index in layout.layer_indexes():
        if index in layers.values():
            continue
        for shape in top.shapes(index).each():
            name = shape.property("net")
            part = net_part(str(name)) if name is not None else None
            if part is not None:
                top.shapes(layers[part]).insert(shape.bbox())
    for instance in top.each_inst():
        name = instance.property("inst")
        if name is not None and str(name).startswith("ctree_"):
            top.shapes(layers["cells"]).insert(instance.bbox())
            counts["cells"] += 1
    # Through a file, as the hand-off picture does it
    overlay = args.out + ".oas"
    layout.write(overlay)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(overlay, True)
    view.load_layer_props(args.lyp)
    view.max_hier()

    # The layout pale, the change bright
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        properties.fill_color = 0xd0d0d0
        properties.frame_color = 0xc0c0c0
        view.set_layer_properties(node, properties)
        node.next()
    for index, part in enumerate(PARTS):
        number = 1000 + index
        colour = COLOURS[part]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    unit = layout.dbu
    box = layout.top_cell().dbbox()
    x1, y1, x2, y2 = args.box if args.box else (box.left, box.bottom, box.right, box.top)
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = max(1, round(args.width * (y2 - y1) / (x2 - x1)))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} px, {counts['cells']} tree cells, "
          f"database unit {unit}")


if __name__ == "__main__":
    main()
