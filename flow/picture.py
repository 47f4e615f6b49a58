# ----------------------------------------------------------------------------
# picture.py : layout picture of a GDS or DEF
# ----------------------------------------------------------------------------
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="GDS, or DEF with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first")
    parser.add_argument("--map", help="the kit's LEF/DEF layer map, for a DEF")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    if args.layout.endswith(".def"):
        if not args.lef or not args.map:
            sys.exit("picture: a DEF needs --lef and --map")
        config = options.lefdef_config
        config.map_file = args.map
        config.lef_files = args.lef
        config.read_lef_with_def = False
        config.paths_relative_to_cwd = True
        config.produce_cell_outlines = True
        # Cells as their LEF abstracts, which shows the placement
        config.macro_resolution_mode = 1
        options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.layout, options, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    view.zoom_fit()

    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
