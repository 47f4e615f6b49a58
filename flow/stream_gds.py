# ----------------------------------------------------------------------------
# stream_gds.py : final DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader: layers and pin datatypes come from the kit's map, which puts
    # pin shapes on datatype 2 and pin labels on datatype 25 of each metal.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.macro_layout_files = args.gds
    # Cells are taken from the layouts, never from the LEF abstracts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: top cell {args.top} not found in {args.def_file}")

    # Every master that the top places must have a drawn layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit("stream_gds: no layout for " + ", ".join(sorted(empty)))

    # Library cells that the design does not place
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)

    layout.write(args.out)
    print(f"stream_gds: {args.out}, {top.child_instances()} instances in {args.top}, "
          f"{layout.cells()} cells")


if __name__ == "__main__":
    main()
