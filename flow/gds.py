import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and macros")
    parser.add_argument("--black-box", action="append", default=[], help="macros that have no layout, left empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology lists its LEF files relative to the DEF's folder. They are given here in full,
    # or a DEF streamed from another folder loses its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    library = db.Layout()
    for path in args.gds:
        library.read(path)
    config.macro_layouts = [library]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = library.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # every placed cell drawn, but the macros known to have no layout
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).bbox().empty()} - set(args.black_box))
    if empty:
        sys.exit(f"cells without a layout: {', '.join(empty[:20])}")

    # The kit has no layout for its SRAMs, so their cells stay empty, as in the kit's own flow. Drawn
    # from the LEF, their 24 nm pins beside the SRAM's own supply strips broke M4 spacing and width.
    for name in args.black_box:
        cell = layout.cell(name)
        if cell is not None and not cell.bbox().empty():
            sys.exit(f"{name} has shapes, but is named as a macro without a layout")

    for extra in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        extra.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    top.write(args.out, save)
    print(f"{args.out}: {len(list(top.each_inst()))} instances, {len(top.called_cells())} cells below {args.top}")


if __name__ == "__main__":
    main()
