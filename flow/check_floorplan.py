#!/usr/bin/env python3
"""Holds a placed DEF of Lateen-BMP to its floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

results = []


def report(item, ok, detail, note=False):
    ok = bool(ok)
    status = "note" if note else ("PASS" if ok else "FAIL")
    results.append(bool(note or ok))
    print(f"{status:5} {item}: {detail}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\w+)\s*\n\s*TYPE ROUTING", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "rect": [float(v) for v in rect.groups()] if rect else None,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return masters, layers


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = float(design["dbu"])
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
    design["rows"] = [
        (int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
        for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    ]
    design["tracks"] = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        design["tracks"].setdefault((layer, axis), []).append((int(start), int(step)))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        pins[name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "special": special,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = defaultdict(int)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";")[1:]:
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        body = entry.split("+", 1)
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body[0][name.end():])
        if len(body) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body[1]):
                routed_layers[layer] += 1
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def transform(rect, comp, master):
    """Centre of a LEF rectangle in the placed orientation."""
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    width, height = master["width"], master["height"]
    orient = comp["orient"]
    if orient in ("N", "R0"):
        px, py = x, y
    elif orient in ("FN", "MY"):
        px, py = width - x, y
    elif orient in ("FS", "MX"):
        px, py = x, height - y
    elif orient in ("S", "R180"):
        px, py = width - x, height - y
    else:
        return None
    return comp["x"] + px, comp["y"] + py


def box(comp, master):
    rotated = comp["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90")
    width, height = (master["height"], master["width"]) if rotated else (master["width"], master["height"])
    return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "settings.tcl"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [os.path.join(args.platform, "lef/asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, f"lef/{settings[key]}.lef")
             for key in ("macro_skew_master", "macro_bbuf_master")]
    masters, layers = read_lef(lefs)
    design = read_def(args.def_file)
    components = design["components"]

    # outline
    die = design["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    notch_x = min(x for x, y in die if y == height and x > 0) if len(die) > 4 else width
    notch_y = max(y for x, y in die if x == width) if len(die) > 4 else height
    notch_w = (width - notch_x) / width
    notch_h = (height - notch_y) / height
    report("outline", len(die) == 6 and abs(notch_w - settings["fp_notch_width_share"]) < 0.01
           and abs(notch_h - settings["fp_notch_height_share"]) < 0.01,
           f"{width:.2f} x {height:.2f} um with a notch of {notch_w:.1%} x {notch_h:.1%} "
           f"from ({notch_x:.2f}, {notch_y:.2f})")

    margin = settings["fp_core_margin"]
    core = [(margin, margin), (width - margin, margin), (width - margin, notch_y - margin),
            (notch_x - margin, notch_y - margin), (notch_x - margin, height - margin),
            (margin, height - margin)]
    core_area = polygon_area(core)

    # utilization over the L
    cell_area = macro_area = 0.0
    unplaced = []
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None:
            report("masters", False, f"{comp['master']} of {name} is in no LEF")
            continue
        if comp["status"] == "UNPLACED":
            unplaced.append(name)
        area = master["width"] * master["height"]
        if master["block"]:
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = settings["fp_utilization"]
    notch_share = settings["fp_notch_width_share"] * settings["fp_notch_height_share"]
    a, b = 1.0 - notch_share, -4.0 * margin
    c = 4.0 * margin ** 2 - (cell_area + macro_area) / (target / 100.0)
    side = (-b + (b * b - 4 * a * c) ** 0.5) / (2 * a)
    detail = (f"{utilization:.1f}% of {core_area:.0f} um2 (cells and taps {cell_area:.0f} um2, "
              f"macros {macro_area:.0f} um2); target {target:.0f}%, met by a bounding box of {side:.1f} um")
    report("utilization over the L", abs(utilization - target) <= args.utilization_tolerance, detail)
    report("placement", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    # macros
    def in_notch(b):
        return overlap(b, (notch_x, notch_y, width, height))

    halo = settings["macro_halo"]
    macros = {name: comp for name, comp in components.items()
              if masters.get(comp["master"], {}).get("block")}
    boxes = {name: box(comp, masters[comp["master"]]) for name, comp in macros.items()}
    for name, b in sorted(boxes.items()):
        inside = b[0] >= 0 and b[1] >= 0 and b[2] <= width and b[3] <= height and not in_notch(b)
        report(f"macro {name}", inside and macros[name]["status"] in ("FIXED", "FIRM", "PLACED"),
               f"{macros[name]['orient']} at ({b[0]:.3f}, {b[1]:.3f}) to ({b[2]:.3f}, {b[3]:.3f})"
               + ("" if inside else ", outside the L"))
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    report("macro overlaps", not clashes, f"{len(clashes)}")
    intruders = []
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None or master["block"] or comp["x"] is None:
            continue
        cell = box(comp, master)
        for macro, b in boxes.items():
            if overlap(cell, (b[0] - halo + 0.001, b[1] - halo + 0.001, b[2] + halo - 0.001, b[3] + halo - 0.001)):
                intruders.append(f"{name} in {macro}")
                break
        if in_notch(cell):
            intruders.append(f"{name} in the notch")
    report("keep-outs", not intruders, f"{len(intruders)} cells in a macro's {halo} um keep-out or the notch"
           + (f", such as {intruders[0]}" if intruders else ""))

    off_track = []
    for name, comp in macros.items():
        master = masters[comp["master"]]
        pin = next(p for p in master["pins"].values() if p["rect"] and p["direction"] != "INOUT")
        px, py = transform(pin["rect"], comp, master)
        grids = design["tracks"].get(("M4", "Y"), [])
        if not any(round(py * design["dbu"] - start) % step == 0 for start, step in grids):
            off_track.append(name)
    report("macro pins on M4 tracks", not off_track, ", ".join(off_track) or "all")

    def pin_side(name):
        comp = macros[name]
        master = masters[comp["master"]]
        pin = next(p for p in master["pins"].values() if p["rect"] and p["direction"] != "INOUT")
        px, _ = transform(pin["rect"], comp, master)
        return "east" if px > (boxes[name][0] + boxes[name][2]) / 2 else "west"

    def unit(name):
        return re.split(r"[./]", name.replace("\\", ""))[0]

    groups = defaultdict(list)
    for name in macros:
        groups[unit(name)].append(name)
    skew_master, bbuf_master = settings["macro_skew_master"], settings["macro_bbuf_master"]
    for lane in range(4):
        names = groups.get(f"u_skew{lane}", [])
        ok = len(names) == 2 and all(macros[n]["master"] == skew_master for n in names)
        detail = f"{len(names)} macros"
        if ok:
            west, east = sorted(names, key=lambda n: boxes[n][0])
            channel = boxes[east][0] - boxes[west][2]
            row = "north" if boxes[west][1] > height / 2 else "south"
            column = "west" if boxes[west][0] + boxes[east][2] < width / 2 else "east"
            expected = ("north" if lane < 2 else "south", "west" if lane % 2 == 0 else "east")
            facing = pin_side(west) == "east" and pin_side(east) == "west"
            in_half = boxes[east][2] <= width / 2
            ok = (row, column) == expected and facing and in_half \
                and abs(channel - settings["macro_skew_channel"]) <= 1.0
            detail = (f"{row}-{column} group, channel {channel:.2f} um, pins facing "
                      f"{pin_side(west)} and {pin_side(east)}" + ("" if in_half else ", past the west half"))
        report(f"lane {lane} skew buffers", ok, detail)

    names = groups.get("u_bbuf", [])
    ok = len(names) == 4 and all(macros[n]["master"] == bbuf_master for n in names)
    detail = f"{len(names)} macros"
    if ok:
        columns = sorted(names, key=lambda n: boxes[n][0])
        west, east = columns[:2], columns[2:]
        channel = min(boxes[n][0] for n in east) - max(boxes[n][2] for n in west)
        facing = all(pin_side(n) == "east" for n in west) and all(pin_side(n) == "west" for n in east)
        lower_arm = all(boxes[n][3] <= notch_y for n in names)
        east_end = max(boxes[n][2] for n in names) >= width - margin - 1.0
        ok = facing and lower_arm and east_end and abs(channel - settings["macro_bbuf_channel"]) <= 1.0
        detail = (f"columns with a channel of {channel:.2f} um, pins facing the channel: {facing}, "
                  f"in the lower arm: {lower_arm}, at its east end: {east_end}")
    report("block buffer", ok, detail)

    short = [row for row in design["rows"] if row[2] < settings["tap_min_row_width"]]
    report("rows", not short, f"{len(design['rows'])} rows, shortest {min(r[2] for r in design['rows']):.2f} um"
           + (f", {len(short)} under {settings['tap_min_row_width']} um" if short else ""))

    # pins by edge
    pins = design["pins"]
    tolerance = settings["pin_length"] + 0.01

    def edge(pin):
        x, y = pin["x"], pin["y"]
        if x is None:
            return "unplaced"
        if x <= tolerance:
            return "west"
        if y <= tolerance:
            return "south"
        if x >= width - tolerance and y < notch_y:
            return "east"
        if abs(x - notch_x) <= tolerance and y > notch_y:
            return "notch west"
        if abs(y - notch_y) <= tolerance and x > notch_x:
            return "notch south"
        return "inside"

    rules = [(r"serdes\d_.*|rx_clk\d|rx_rst\d_n", "west"), (r"dec_cw_.*", "notch west"),
             (r"dec_blk_.*", "notch south"), (r"frm_.*|dpll_.*", "east"),
             (r"cfg_.*|core_clk|core_rst_n|scan_.*", "south")]
    signal_pins = {name: pin for name, pin in pins.items() if not pin["special"]}
    for pattern, side in rules:
        names = [n for n in signal_pins if re.fullmatch(pattern, n.replace("\\", "").split("[")[0])]
        wrong = [n for n in names if edge(signal_pins[n]) != side]
        report(f"pins on the {side} edge", names and not wrong,
               f"{len(names)} pins" + (f", {len(wrong)} elsewhere, such as {wrong[0]} "
                                       f"({edge(signal_pins[wrong[0]])})" if wrong else ""))
    spans = []
    for lane in range(4):
        ys_lane = [p["y"] for n, p in signal_pins.items() if n.startswith(f"serdes{lane}_")]
        clocks = [signal_pins[n]["y"] for n in (f"rx_clk{lane}", f"rx_rst{lane}_n") if n in signal_pins]
        spans.append((min(ys_lane), max(ys_lane), clocks))
    ordered = all(spans[k][0] > spans[k + 1][1] for k in range(3))
    grouped = all(low <= y <= high for low, high, clocks in spans for y in clocks) and \
        all(len(clocks) == 2 for _, _, clocks in spans)
    report("lane pins north to south", ordered and grouped,
           "; ".join(f"lane {k} {low:.0f}-{high:.0f} um" for k, (low, high, _) in enumerate(spans)))
    clock = signal_pins.get("core_clk")
    report("core_clk below the inner corner", clock is not None and abs(clock["x"] - notch_x) <= 5.0,
           f"x {clock['x']:.2f} um against {notch_x:.2f}" if clock else "missing")

    # routing layers
    top_layer = settings["fp_signal_layers"].split("-")[1]
    allowed = layers[:layers.index(top_layer) + 1]
    high_pins = [n for n, p in signal_pins.items() if p["layer"] not in allowed]
    high_wires = {layer: count for layer, count in design["routed_layers"].items()
                  if layer in layers and layer not in allowed}
    report("signal layers", layers.index(top_layer) <= layers.index("M7") and not high_pins and not high_wires,
           f"signal range {settings['fp_signal_layers']}, pins on {sorted({p['layer'] for p in signal_pins.values()})}, "
           f"wires above {top_layer}: {sum(high_wires.values())}")

    # scan chains
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
    port_net = {pin: pin_net.get(("PIN", pin)) for pin in pins}

    def loads(net, pin_name):
        return [comp for comp, pin in design["nets"].get(net, []) if comp != "PIN" and pin == pin_name]

    def driver(net):
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                return ("PIN", pin)
            master = masters[components[comp]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (comp, pin)
        return None

    # repair may put buffers on a chain's links
    def through_buffers(net):
        for _ in range(64):
            buffers = [comp for comp, pin in design["nets"].get(net, [])
                       if comp != "PIN" and pin == "A" and components[comp]["master"].startswith("BUF")]
            if len(buffers) != 1 or loads(net, "SI"):
                return net
            net = pin_net.get((buffers[0], "Y"))
        return net

    def source_port(comp, pin):
        for _ in range(64):
            source = driver(pin_net.get((comp, pin)))
            if source is None:
                return None
            comp, pin = source
            if comp == "PIN":
                return pin
            master_name = components[comp]["master"]
            inputs = [p for p, info in masters[master_name]["pins"].items() if info["direction"] == "INPUT"]
            if master_name.startswith("ICG"):
                pin = "CLK"
            elif len(inputs) == 1:
                pin = inputs[0]
            else:
                return f"{comp} ({master_name})"
        return None

    scan_flops = {name for name, comp in components.items()
                  if "SI" in masters.get(comp["master"], {}).get("pins", {})}
    sync_pattern = settings["scan_sync_first_stage"][0]
    plan = []
    for port, count in zip(settings["scan_chains"][0::2], settings["scan_chains"][1::2]):
        plan += [port] * int(float(count))
    seen = set()
    lengths = []
    chain_lines = []
    chain_ok = True
    for index, expected in enumerate(plan):
        net = port_net.get(f"scan_in[{index}]")
        members = []
        while True:
            net = through_buffers(net)
            nxt = loads(net, "SI")
            if len(nxt) != 1 or nxt[0] in seen:
                break
            members.append(nxt[0])
            seen.add(nxt[0])
            net = pin_net.get((nxt[0], "QN"))
        out_net = port_net.get(f"scan_out[{index}]")
        reaches = net == out_net or any(
            components[c]["master"].startswith("BUF") and pin_net.get((c, "Y")) == out_net
            for c in loads(net, "A"))
        clocks = {source_port(flop, "CLK") for flop in members}
        last = members[-1].replace("\\", "") if members else ""
        ends_on_sync = fnmatch.fnmatchcase(last, sync_pattern)
        ok = members and reaches and clocks == {expected} and len(members) <= settings["scan_max_length"] \
            and not ends_on_sync
        chain_ok = chain_ok and ok
        lengths.append(len(members))
        chain_lines.append(f"chain {index:2d} {','.join(sorted(map(str, clocks))) or '-':9} {len(members):4d} flops"
                           + ("" if reaches else ", not at scan_out") + (", ends on a synchronizer" if ends_on_sync else ""))
    missed = scan_flops - seen
    scan_ports = sum(1 for name in port_net if name.startswith("scan_in["))
    report("scan chains", chain_ok and len(plan) == scan_ports and not missed,
           f"{len(plan)} chains, {len(seen)} of {len(scan_flops)} scan flops, lengths "
           + " ".join(str(length) for length in lengths) + f" (limit {settings['scan_max_length']:.0f})")
    for line in chain_lines:
        print(f"      {line}")
    off_enable = [flop for flop in scan_flops if source_port(flop, "SE") != "scan_en"]
    report("scan enable", not off_enable, f"{len(scan_flops) - len(off_enable)} SE pins reach scan_en"
           + (f", not {off_enable[0]}" if off_enable else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
