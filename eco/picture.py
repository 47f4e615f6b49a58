# ----------------------------------------------------------------------------
# picture.py : the ECO's spare cells and nets over the layout
# ----------------------------------------------------------------------------
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--nets", required=True, help="report with one net name in its second column")
    parser.add_argument("--cells", required=True, help="report with one spare cell name in its first column")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = set()
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "drt:":
                nets.add(words[1].replace("\\", ""))
    cells = set()
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if words:
                cells.add(words[0])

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

    # Overlays: the touched nets' wires, and the outlines of the spares used
    wires = layout.layer(db.LayerInfo(1000, 0, "ECO nets"))
    spares = layout.layer(db.LayerInfo(1001, 0, "ECO spare cells"))
    found_nets = set()
    for index in layout.layer_indexes():
        if index in (wires, spares):
            continue
        for shape in top.shapes(index).each():
            name = shape.property("net")
            if name is not None and str(name).replace("\\", "") in nets:
                top.shapes(wires).insert(shape.bbox())
                found_nets.add(str(name))
    found_cells = 0
    for instance in top.each_inst():
        name = instance.property("inst")
        if name is not None and str(name) in cells:
            top.shapes(spares).insert(instance.bbox())
            found_cells += 1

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
    for number, colour in ((1000, 0xe01010), (1001, 0x1040f0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    unit = layout.dbu
    x1, y1, x2, y2 = args.box
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = max(1, round(args.width * (y2 - y1) / (x2 - x1)))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} px, {len(found_nets)} nets, "
          f"{found_cells} spare cells, database unit {unit}")


if __name__ == "__main__":
    main()
