#!/usr/bin/env python3
"""Abstract LEF of the L-shaped block, written from the routed DEF."""

import argparse
import hashlib
import os
import re
import sys

# pin groups and their faces, as the specification's floorplan places them; lane resets go with their lanes
FACES = [
    (r"serdes\d+_.*|rx_clk\d+|rx_rst\d+_n", "west", "pin_layers_west"),
    (r"dec_cw_.*", "notch west", "pin_layers_notch_west"),
    (r"dec_blk_.*", "notch south", "pin_layers_notch_south"),
    (r"frm_.*|dpll_.*", "east", "pin_layers_east"),
    (r"cfg_.*|core_clk|core_rst_n|scan_.*", "south", "pin_layers_south"),
]

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
    "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+\{([^}]*)\}", line)
            if match:
                settings[match.group(1)] = match.group(2).split()
    return settings


def read_tech(path):
    layers = []
    with open(path) as file:
        name = None
        for line in file:
            words = line.split()
            if line.startswith("LAYER ") and name is None:
                name = words[1]
            elif name and words[:1] == ["TYPE"] and (not layers or layers[-1][0] != name):
                layers.append((name, words[1].rstrip(";")))
            elif name and words == ["END", name]:
                name = None
    return layers


def read_def(path):
    units = 1000
    outline = None
    pins = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS"):
                break
        text = []
        for line in file:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                ports.append({"shapes": [], "at": (0, 0), "orient": "N"})
            elif word == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "at": (0, 0), "orient": "N"})
                x0, y0, x1, y1 = (int(words[index + k]) for k in (3, 4, 7, 8))
                ports[-1]["shapes"].append((words[index + 1], (x0, y0, x1, y1)))
                index += 9
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                ports[-1]["at"] = (int(words[index + 2]), int(words[index + 3]))
                ports[-1]["orient"] = words[index + 5]
                index += 6
                continue
            index += 1
        for port in ports:
            a, b, c, d = ORIENTS[port["orient"]]
            px, py = port["at"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                xs = [px + a * x + b * y for x, y in ((x0, y0), (x1, y1))]
                ys = [py + c * x + d * y for x, y in ((x0, y0), (x1, y1))]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins.append(pin)
    if outline is None:
        sys.exit("no DIEAREA in " + path)
    return units, outline, pins


def l_faces(outline):
    """Names the six edges of an L whose notch is at the northeast."""
    if len(outline) != 6:
        sys.exit(f"outline has {len(outline)} corners, not an L")
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if (xs[-1], ys[-1]) in outline or len(xs) != 3 or len(ys) != 3:
        sys.exit("outline is not an L with its notch at the northeast")
    left, notch_x, right = xs
    bottom, notch_y, top = ys
    faces = {
        "west": ("x", left, bottom, top),
        "south": ("y", bottom, left, right),
        "east": ("x", right, bottom, notch_y),
        "notch south": ("y", notch_y, notch_x, right),
        "notch west": ("x", notch_x, notch_y, top),
        "north": ("y", top, left, notch_x),
    }
    return faces, (left, bottom, right, top, notch_x, notch_y)


def face_of(box, faces):
    x0, y0, x1, y1 = box
    for name, (axis, at, low, high) in faces.items():
        if axis == "x" and at in (x0, x1) and low <= y0 and y1 <= high:
            return name
        if axis == "y" and at in (y0, y1) and low <= x0 and x1 <= high:
            return name
    return None


def check_faces(pins, faces, settings):
    rows = []
    failures = []
    for pattern, face, layer_key in FACES:
        layers = settings.get(layer_key, [])
        members = [pin for pin in pins if re.fullmatch(pattern, pin["name"])]
        off_face = [pin["name"] for pin in members
                    if any(face_of(box, faces) != face for _, box in pin["shapes"])]
        off_layer = [pin["name"] for pin in members
                     if any(layer not in layers for layer, _ in pin["shapes"])]
        rows.append((pattern, face, " ".join(layers), len(members), len(off_face), len(off_layer)))
        if not members:
            failures.append(f"{face}: no pin matches {pattern}")
        for name in off_face[:5]:
            failures.append(f"{name} is not on the {face} face")
        for name in off_layer[:5]:
            failures.append(f"{name} is not on {' or '.join(layers)}")
    grouped = {pin["name"] for pin in pins for pattern, _, _ in FACES
               if re.fullmatch(pattern, pin["name"])}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["name"] not in grouped:
            failures.append(f"{pin['name']} belongs to no pin group")
    return rows, failures


def um(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()[:12]


def write_lef(path, design, source, units, outline, pins, obstruct, box):
    left, bottom, right, top, notch_x, notch_y = box
    arms = [(left, bottom, right, notch_y), (left, notch_y, notch_x, top)]

    def rect(values):
        return " ".join(um(value, units) for value in values)

    lines = [
        f"# {design} abstract, written by flow/abstract.py from {os.path.basename(source)} {digest(source)}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {design} 0 0 ;",
        f"  SIZE {um(right - left, units)} BY {um(top - bottom, units)} ;",
        "  SYMMETRY X Y ;",
    ]
    power = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = sorted((pin for pin in pins if pin not in power), key=lambda pin: pin["name"])
    for pin in signals + power:
        lines += [f"  PIN {pin['name']}",
                  f"    DIRECTION {pin['direction']} ;",
                  f"    USE {pin['use']} ;"]
        lines.append("    PORT")
        for layer in dict.fromkeys(layer for layer, _ in pin["shapes"]):
            lines.append(f"      LAYER {layer} ;")
            for shape_layer, shape in pin["shapes"]:
                if shape_layer == layer:
                    lines.append(f"        RECT {rect(shape)} ;")
        lines += ["    END", f"  END {pin['name']}"]
    lines += ["  OBS", "    LAYER OVERLAP ;",
              "      POLYGON " + " ".join(f"{um(x, units)} {um(y, units)}" for x, y in outline) + " ;"]
    for layer in obstruct:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {rect(arm)} ;" for arm in arms]
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with the pin layers")
    parser.add_argument("--top-layer", default="M7", help="highest layer obstructed over the L")
    parser.add_argument("--design", default="lateen_bmp")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, outline, pins = read_def(args.def_file)
    faces, box = l_faces(outline)
    settings = read_settings(args.settings)

    # routing and cut layers from M1 up to the top layer; the cut above it stays free for the top's vias
    layers = read_tech(args.tech)
    names = [name for name, _ in layers]
    first = next(index for index, (_, kind) in enumerate(layers) if kind == "ROUTING")
    last = names.index(args.top_layer)
    obstruct = [name for name, kind in layers[first:last + 1] if kind in ("ROUTING", "CUT")]

    rows, failures = check_faces(pins, faces, settings)
    print(f"{'pins':<40} {'face':<12} {'layers':<8} {'count':>5} {'off face':>8} {'off layer':>9}")
    for pattern, face, layer_names, count, off_face, off_layer in rows:
        print(f"{pattern:<40} {face:<12} {layer_names:<8} {count:>5} {off_face:>8} {off_layer:>9}")
    power = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    for pin in power:
        straps = sum(1 for layer, _ in pin["shapes"] if layer == args.top_layer)
        print(f"{pin['name']} ({pin['use'].lower()}): {straps} {args.top_layer} straps")
        if straps == 0 or straps < len(pin["shapes"]):
            failures.append(f"{pin['name']} is not on {args.top_layer} straps alone")
    if not power:
        failures.append("no supply pins")

    if failures:
        for failure in failures:
            print("FAIL", failure)
        sys.exit(1)

    write_lef(args.out, args.design, args.def_file, units, outline, pins, obstruct, box)
    print(f"{args.out}: {len(pins)} pins, obstruction on {obstruct[0]} to {obstruct[-1]} over the L, "
          f"notch {um(box[2] - box[4], units)} x {um(box[3] - box[5], units)} um free")


if __name__ == "__main__":
    main()
