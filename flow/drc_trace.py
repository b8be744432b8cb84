import argparse
import collections
import re
import sys

import klayout.db as db

# drawn layers of the routing metals and the pin purpose that the GDS merge gives LEF pins
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_PURPOSE = 251


def read_markers(path, rules):
    markers = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0] not in rules:
                continue
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed marker line")
            markers.append((fields[0], *map(float, fields[1:])))
    return markers


def pin_names(lef_paths):
    """Every pin shape and the size of every macro, in the macro's own coordinates."""
    shapes = collections.defaultdict(list)
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[macro] = (float(width), float(height))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                layer = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes[macro].append((pin, layer, db.DBox(*map(float, words[1:5]))))
    return shapes, sizes


def main():
    parser = argparse.ArgumentParser(description="Names the shapes at each DRC marker of a rule.")
    parser.add_argument("--markers", required=True, help="sign-off's drc/violations.txt")
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for macro placement")
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs")
    parser.add_argument("--rule", action="append", required=True)
    args = parser.parse_args()

    markers = read_markers(args.markers, set(args.rule))
    if not markers:
        print("no markers of " + ", ".join(args.rule))
        return

    # macros: name, master, origin and orientation from the DEF
    text = open(args.def_file).read()
    macro_pins, sizes = pin_names(args.lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in macro_pins:
            placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not placed:
        sys.exit("no macro of the given LEFs is placed in the DEF")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    def shapes_at(layer, box):
        found = []
        index = layout.find_layer(layer, 0)
        if index is None:
            return found
        shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            if shapes.cell().cell_index() == top.cell_index():
                found.append(shapes.shape().dbbox().transformed(shapes.dtrans()))
            shapes.next()
        return found

    unexplained = 0
    print(f"{'rule':7s} {'x':>8s} {'y':>8s}  {'macro':34s} {'macro shapes at the marker':40s} wires")
    for rule, x0, y0, x1, y1 in markers:
        layer = re.match(r"(M\d)", rule).group(1)
        box = db.DBox(min(x0, x1) - 0.001, min(y0, y1) - 0.001, max(x0, x1) + 0.001, max(y0, y1) + 0.001)
        owners = []
        for name, master, mx, my, orient in placed:
            width, height = sizes[master]
            # DEF orientations of a placed macro, N and FN only here
            if orient not in ("N", "FN"):
                sys.exit(f"{name}: orientation {orient} not handled")
            for pin, pin_layer, rect in macro_pins[master]:
                if pin_layer != layer:
                    continue
                if orient == "N":
                    placed_rect = db.DBox(mx + rect.left, my + rect.bottom, mx + rect.right, my + rect.top)
                else:
                    placed_rect = db.DBox(mx + width - rect.right, my + rect.bottom, mx + width - rect.left, my + rect.top)
                if placed_rect.touches(box):
                    owners.append((name, pin))
        wires = shapes_at(METALS[layer], box)
        if owners:
            macro = owners[0][0]
            pins = ", ".join(sorted({pin for owner, pin in owners}))
        else:
            macro = "-"
            pins = "-"
            unexplained += 1
        print(f"{rule:7s} {x0:8.3f} {y0:8.3f}  {macro:34s} {pins:40s} {len(wires)}")
    print(f"{len(markers)} markers, {len(markers) - unexplained} at the pin shapes of a macro, "
          f"{unexplained} elsewhere")
    if unexplained:
        sys.exit(1)


if __name__ == "__main__":
    main()
