#!/usr/bin/env python3
"""Pin table of the integration notes, from the pins of a routed DEF."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

BIT = re.compile(r"^(.*)\[(\d+)\]$")
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units = None
    outline = None
    tracks = {}
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            elif text.startswith("TRACKS "):
                fields = text.split()
                tracks.setdefault((fields[1], fields[-2]), int(fields[6]))
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                if text.startswith("- "):
                    fields = text.split()
                    pin = {"name": fields[1], "direction": "", "use": "SIGNAL", "shapes": [], "at": None}
                    pins.append(pin)
                if pin is None:
                    continue
                for key in ("DIRECTION", "USE"):
                    match = re.search(rf"\+ {key} (\w+)", text)
                    if match:
                        pin[key.lower()] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    pin["shapes"].append((match.group(1), *map(int, match.groups()[1:])))
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    pin["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or outline is None:
        fail(f"{path}: no UNITS or DIEAREA line")
    if not in_pins or not pins:
        fail(f"{path}: no PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline, tracks, pins


def placed_shapes(pin):
    if pin["at"] is None:
        fail(f"pin {pin['name']} is not placed")
    x, y, turn = pin["at"]
    a, b, c, d = TURNS[turn]
    shapes = []
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        corners = [(a * px + b * py, c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
        xs = [x + cx for cx, _ in corners]
        ys = [y + cy for _, cy in corners]
        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def edges_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    clockwise = area < 0
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            upward = y1 > y0
            facing = "west" if upward == clockwise else "east"
            outer = x0 == (min(xs) if facing == "west" else max(xs))
            edges.append({"facing": facing, "vertical": True, "at": x0, "span": (min(y0, y1), max(y0, y1)),
                          "outer": outer})
        elif y0 == y1:
            rightward = x1 > x0
            facing = "north" if rightward == clockwise else "south"
            outer = y0 == (max(ys) if facing == "north" else min(ys))
            edges.append({"facing": facing, "vertical": False, "at": y0, "span": (min(x0, x1), max(x0, x1)),
                          "outer": outer})
        else:
            fail("the outline has an edge that is not horizontal or vertical")
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    for edge in edges:
        edge["name"] = f"{edge['facing']} edge" if edge["outer"] else f"notch {opposite[edge['facing']]} face"
    names = [edge["name"] for edge in edges]
    for edge in edges:
        if names.count(edge["name"]) > 1:
            axis = "x" if edge["vertical"] else "y"
            edge["name"] += f" at {axis} = {edge['at']}"
    # clockwise from the west edge
    if not clockwise:
        edges.reverse()
    start = min(range(len(edges)), key=lambda i: (edges[i]["facing"] != "west", not edges[i]["outer"]))
    return edges[start:] + edges[:start]


def edge_of(pin, shapes, edges):
    found = []
    for edge in edges:
        for _, x0, y0, x1, y1 in shapes:
            if edge["vertical"]:
                touches = x0 <= edge["at"] <= x1 and edge["span"][0] <= y0 and y1 <= edge["span"][1]
            else:
                touches = y0 <= edge["at"] <= y1 and edge["span"][0] <= x0 and x1 <= edge["span"][1]
            if touches:
                found.append(edge)
                break
    if len(found) != 1:
        fail(f"pin {pin['name']} touches {len(found)} edges of the outline, not one")
    return found[0]


def split_name(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins):
    """Splits the pins of one edge, in order, into buses and interleaved buses."""
    groups = []
    start = 0
    while start < len(pins):
        best = 1
        best_cycle = 1
        for cycle in (1, 2, 3, 4):
            heads = pins[start:start + cycle]
            if len(heads) < cycle or any(pin["index"] is None for pin in heads):
                continue
            if len({pin["bus"] for pin in heads}) != cycle:
                continue
            length = cycle
            steps = {}
            while start + length < len(pins):
                pin = pins[start + length]
                before = pins[start + length - cycle]
                if pin["bus"] != before["bus"] or pin["index"] is None or pin["direction"] != before["direction"]:
                    break
                step = pin["index"] - before["index"]
                if abs(step) != 1 or steps.setdefault(pin["bus"], step) != step:
                    break
                length += 1
            whole = length - length % cycle if cycle > 1 else length
            if cycle > 1 and whole < 2 * cycle:
                continue
            if whole > best:
                best, best_cycle = whole, cycle
        groups.append((pins[start:start + best], best_cycle))
        start += best
    return groups


def regular(members):
    """Evenly spread: each pin within a track of the line through the end pins, which are snapped too."""
    if len(members) < 3:
        return True
    first, last = members[0]["position"], members[-1]["position"]
    pitch = (last - first) / (len(members) - 1)
    track = max(pin["track"] for pin in members)
    return all(abs(pin["position"] - (first + index * pitch)) <= track for index, pin in enumerate(members))


def split_irregular(members):
    """Cuts a bus where its spacing changes, so that each part has one pitch."""
    parts = [[members[0]]]
    for member in members[1:]:
        trial = parts[-1] + [member]
        if regular(trial):
            parts[-1] = trial
        else:
            parts.append([member])
    return parts


def microns(value, units):
    return f"{value / units:.3f}"


def row(members, cycle, units):
    first, last = members[0], members[-1]
    if first["index"] is None:
        name = first["name"]
    else:
        name = f"{first['bus']}[{first['index']}:{last['index']}]" if len(members) > 1 else first["name"]
    positions = [pin["position"] for pin in members]
    steps = [abs(b - a) for a, b in zip(positions, positions[1:])]
    if not steps:
        pitch = spread = ""
    else:
        pitch = f"{abs(positions[-1] - positions[0]) / len(steps) / units:.3f}"
        spread = microns(steps[0], units) if max(steps) == min(steps) else \
            f"{microns(min(steps), units)} to {microns(max(steps), units)}"
    layers = sorted({pin["layer"] for pin in members})
    widths = sorted({pin["width"] for pin in members})
    note = f", one of {cycle} interleaved buses" if cycle > 1 else ""
    return [name, first["direction"].lower(), str(len(members)), " and ".join(layers),
            microns(first["position"], units), microns(last["position"], units) if len(members) > 1 else "",
            pitch, spread, " and ".join(microns(width, units) for width in widths)], note


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in rows]
    lines.append(rule)
    return lines


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        straps = {}
        for layer, x0, y0, x1, y1 in placed_shapes(pin):
            vertical = (y1 - y0) > (x1 - x0)
            key = (layer, vertical, (y0, y1) if vertical else (x0, x1), (x1 - x0) if vertical else (y1 - y0))
            straps.setdefault(key, []).append((x0 + x1) // 2 if vertical else (y0 + y1) // 2)
        for (layer, vertical, (low, high), width), centres in sorted(straps.items(), key=lambda item: min(item[1])):
            centres.sort()
            steps = {b - a for a, b in zip(centres, centres[1:])}
            axis, across = ("x", "y") if vertical else ("y", "x")
            pitch = microns(steps.pop(), units) if len(steps) == 1 else "irregular" if steps else ""
            rows.append([pin["name"], layer, str(len(centres)), f"{axis} {microns(centres[0], units)}",
                         f"{axis} {microns(centres[-1], units)}", pitch, microns(width, units),
                         f"{across} {microns(low, units)} to {microns(high, units)}"])
    return rows


def render(def_path, command):
    units, outline, tracks, pins = read_def(def_path)
    edges = edges_of(outline)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]

    by_edge = {edge["name"]: [] for edge in edges}
    depths = set()
    for pin in signals:
        shapes = placed_shapes(pin)
        edge = edge_of(pin, shapes, edges)
        layer, x0, y0, x1, y1 = shapes[0]
        bus, index = split_name(pin["name"])
        if edge["vertical"]:
            position, width, depth = (y0 + y1) // 2, y1 - y0, x1 - x0
        else:
            position, width, depth = (x0 + x1) // 2, x1 - x0, y1 - y0
        depths.add(depth)
        track = tracks.get(("Y" if edge["vertical"] else "X", layer))
        if track is None:
            fail(f"no tracks of {layer} for pin {pin['name']}")
        by_edge[edge["name"]].append({"name": pin["name"], "bus": bus, "index": index, "layer": layer, "track": track,
                                      "direction": pin["direction"], "position": position, "width": width})

    lines = [f".. generated by {command} from {def_path}; rerun it rather than edit this file", ""]
    depth = " or ".join(microns(value, units) for value in sorted(depths))
    intro = (f"The routed layout has {len(signals)} signal pins and two supply pins. Positions are pin centres in um "
             f"from the block's south-west corner, along the edge. Every signal pin is {depth} um deep. A bus takes "
             "one row where its pins are spread evenly, each snapped to the nearest track of its layer, so the "
             "steps between neighbours vary by up to a track around the pitch. Where two layers are given, the "
             "pins alternate between them.")
    lines += textwrap.wrap(intro, 100) + [""]
    header = ["pins", "dir", "bits", "layer", "first", "last", "pitch", "steps", "width"]
    for edge in edges:
        members = by_edge[edge["name"]]
        title = edge["name"][0].upper() + edge["name"][1:]
        lines += [title, "~" * len(title), ""]
        axis, along = ("x", "y") if edge["vertical"] else ("y", "x")
        low, high = (microns(value, units) for value in edge["span"])
        where = f"{axis} = {microns(edge['at'], units)} um, {along} from {low} to {high} um"
        if not members:
            lines += [f"The edge ({where}) has no pins.", ""]
            continue
        # vertical edges read north to south, horizontal ones west to east
        members.sort(key=lambda pin: -pin["position"] if edge["vertical"] else pin["position"])
        order = "north to south" if edge["vertical"] else "west to east"
        lines += [f"{len(members)} pins at {where}, from {order}.", ""]
        rows = []
        notes = []
        for group, cycle in runs(members):
            buses = [[pin for pin in group if pin["bus"] == bus] for bus in dict.fromkeys(p["bus"] for p in group)]
            for bus in buses:
                for part in split_irregular(bus):
                    cells, note = row(part, cycle, units)
                    rows.append(cells)
                    if note:
                        notes.append(cells[0])
        lines += table(header, rows) + [""]
        if notes:
            lines += [" and ".join(f"``{name}``" for name in notes) + " alternate pin by pin along the edge.", ""]

    title = "Supply straps"
    lines += [title, "~" * len(title), ""]
    lines += table(["net", "layer", "straps", "first", "last", "pitch", "width", "extent"], supply_rows(supplies, units))
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText include to write")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    parser.add_argument("--command", default="make pin-table", help="command named in the first line")
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        fail(f"missing {args.def_path}")
    text = render(args.def_path, args.command)
    out = Path(args.out)
    if args.check:
        if not out.is_file():
            fail(f"missing {out}")
        if out.read_text() != text:
            fail(f"{out} differs from the pins of {args.def_path}: run {args.command}")
        print(f"pin_table: {out} matches {args.def_path}")
        return
    out.write_text(text)
    print(f"pin_table: {len(text.splitlines())} lines in {out}")


if __name__ == "__main__":
    main()
