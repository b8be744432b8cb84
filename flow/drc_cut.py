import argparse

import klayout.db as db
import klayout.lay as lay

# layer, colour, fill pattern, name
DRAWN = [
    ((235, 0), 0x808080, 1, "macro outline"),
    ((40, 251), 0x3070ff, 5, "M4 macro pins (LEF)"),
    ((40, 0), 0xff8000, 9, "M4 wires"),
    ((50, 0), 0x20a020, 1, "M5 wires"),
    ((1000, 0), 0xff0000, 0, "DRC markers"),
]


def main():
    parser = argparse.ArgumentParser(description="Draws a small cut of the layout around DRC markers.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--markers", required=True, help="sign-off's drc/violations.txt")
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--center", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--size", type=float, default=1.2, help="side of the cut in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    marker_layer = layout.layer(1000, 0)
    with open(args.markers) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in args.rule:
                x0, y0, x1, y1 = map(float, fields[1:5])
                top.shapes(marker_layer).insert(db.DBox(x0 - 0.002, y0, x1 + 0.002, y1))

    view = lay.LayoutView()
    index = view.show_layout(layout, True)
    view.active_cellview_index = index
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for (number, datatype), colour, pattern, name in DRAWN:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2 if number == 1000 else 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    half = args.size / 2
    view.zoom_box(db.DBox(args.center[0] - half, args.center[1] - half, args.center[0] + half, args.center[1] + half))
    view.save_image(args.out, 640, 640)


if __name__ == "__main__":
    main()
