#!/usr/bin/env python3
"""Stand-in decoder macro that fills the block's notch, with pins facing the notch pins."""

import argparse
import sys


def read_abstract(path):
    size = None
    outline = None
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                pins[name] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and words[1:] == [name]:
                pin = None
            elif words[0] == "POLYGON" and layer == "OVERLAP":
                values = [float(value) for value in words[1:]]
                outline = list(zip(values[0::2], values[1::2]))
    if size is None or outline is None:
        sys.exit(f"{path}: no SIZE or no OVERLAP outline")
    return size, outline, pins


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--gap", type=float, default=2.0, help="space to the notch faces, um")
    parser.add_argument("--name", default="rs_decoder_standin")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--layers", default="M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (width, height), outline, pins = read_abstract(args.abstract)
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(outline) != 6 or (xs[-1], ys[-1]) in outline:
        sys.exit("outline is not an L with its notch at the northeast")
    notch_x, notch_y = xs[1], ys[1]

    # the macro ends at the block's corner and keeps the gap from both notch faces
    left = notch_x + args.gap
    bottom = notch_y + args.gap
    macro_width = width - left
    macro_height = height - bottom

    flipped = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INOUT"}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {args.name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  FOREIGN {args.name} 0 0 ;",
             f"  SIZE {fmt(macro_width)} BY {fmt(macro_height)} ;", "  SYMMETRY X Y ;"]
    count = {"west": 0, "south": 0}
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        shapes = []
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x1 == notch_x and y0 >= notch_y:
                shapes.append((layer, (0.0, y0 - bottom, x1 - x0, y1 - bottom)))
                count["west"] += 1
            elif y1 == notch_y and x0 >= notch_x:
                shapes.append((layer, (x0 - left, 0.0, x1 - left, y1 - y0)))
                count["south"] += 1
        if not shapes:
            continue
        lines += [f"  PIN {name}", f"    DIRECTION {flipped[pin['direction']]} ;",
                  "    USE SIGNAL ;", "    PORT"]
        for layer, box in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT {' '.join(fmt(v) for v in box)} ;"]
        lines += ["    END", f"  END {name}"]
    body = f"RECT 0 0 {fmt(macro_width)} {fmt(macro_height)} ;"
    lines += ["  OBS", "    LAYER OVERLAP ;", f"      {body}"]
    for layer in args.layers.split():
        lines += [f"    LAYER {layer} ;", f"      {body}"]
    lines += ["  END", f"END {args.name}", "", "END LIBRARY", ""]
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"{args.out}: {fmt(macro_width)} x {fmt(macro_height)} um, "
          f"{count['west']} pins on the west edge, {count['south']} on the south edge")


if __name__ == "__main__":
    main()
