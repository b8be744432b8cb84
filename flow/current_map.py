#!/usr/bin/env python3
"""Supply current per tile of the layout, from sign-off's power per instance and the final DEF."""
import argparse
import re
import sys


def placements(def_path):
    units = None
    where = {}
    sizes = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    die = re.compile(r"^DIEAREA")
    with open(def_path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die.match(line):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                sizes["width"] = max(points[0::2])
                sizes["height"] = max(points[1::2])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    where[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or not where:
        sys.exit(f"{def_path}: no units or no placed components")
    return units, sizes, where


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--tile", type=float, required=True, help="tile side, um")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power of each instance of a macro, spread over its area")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    args = parser.parse_args()

    units, sizes, where = placements(args.def_path)
    tile = args.tile * units
    columns = int(-(-sizes["width"] // tile))
    rows = int(-(-sizes["height"] // tile))
    grid = [[0.0] * columns for _ in range(rows)]
    total = 0.0
    missing = 0
    with open(args.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            sys.exit(f"{args.power}: unexpected header {header}")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            watts = float(fields[column])
            if watts == 0.0:
                continue
            name = fields[0].replace("\\", "")
            if name not in where:
                missing += 1
                continue
            _, x, y, _ = where[name]
            grid[min(int(y // tile), rows - 1)][min(int(x // tile), columns - 1)] += watts
            total += watts
    if missing:
        sys.exit(f"{missing} powered instances are not in {args.def_path}")

    # macros in 1 um steps over their outline
    shapes = macro_sizes(args.lef)
    for entry in args.macro_mw:
        master, milliwatts = entry.split("=")
        if master not in shapes:
            sys.exit(f"no LEF gives the size of {master}")
        width, height = shapes[master]
        if any(orient in ("E", "W", "FE", "FW") for cell, _, _, orient in where.values() if cell == master):
            sys.exit(f"{master} is turned; its outline is not handled")
        placed = [(x, y) for cell, x, y, _ in where.values() if cell == master]
        if not placed:
            sys.exit(f"no instance of {master}")
        steps = int(width) * int(height)
        for x, y in placed:
            share = float(milliwatts) / 1000.0 / steps
            for i in range(int(width)):
                for j in range(int(height)):
                    px = x + (i + 0.5) * units
                    py = y + (j + 0.5) * units
                    grid[min(int(py // tile), rows - 1)][min(int(px // tile), columns - 1)] += share
            total += float(milliwatts) / 1000.0

    print(f"supply current in mA per {args.tile:g} um tile at {args.volts} V, north row first, "
          f"x from 0 in steps of {args.tile:g} um; {1000.0 * total / args.volts:.1f} mA in all")
    print("y_um    " + " ".join(f"{column * args.tile:6.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        cells = " ".join(f"{1000.0 * grid[row][column] / args.volts:6.2f}" for column in range(columns))
        print(f"{row * args.tile:6.0f}  {cells}")


if __name__ == "__main__":
    main()
