"""Port-group table of the block's Liberty models for the integration notes.

For each input group: the largest setup and hold check over its pins, and for
each output group the range of clock-to-output delays, all at the first index
of each table (the sharpest edge and the smallest load), and for each clock
pin its least and largest clock-tree path for a sharp rising edge. Prints the
tables of the integration notes' sections Clocks and Timing.
"""
import argparse
import fnmatch
import re
import sys

CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]

INPUT_GROUPS = [
    ("``serdesK_data``, ``serdesK_valid``", ["serdes*_data*", "serdes*_valid"]),
    ("``dec_blk_*``", ["dec_blk_*"]),
    ("``frm_pull``", ["frm_pull"]),
    ("``cfg_in_*``, ``cfg_out_ready``", ["cfg_in_*", "cfg_out_ready"]),
]

CLOCK_PINS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "core_clk"]

OUTPUT_GROUPS = [
    ("``dec_cw_*``", ["dec_cw_*"]),
    ("``frm_data``, ``frm_valid``", ["frm_data*", "frm_valid"]),
    ("``dpll_phase``", ["dpll_phase*"]),
    ("``cfg_in_ready``, ``cfg_out_*``", ["cfg_in_ready", "cfg_out_*"]),
]


def first_value(block, table):
    match = re.search(table + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", block)
    if not match:
        return None
    return float(match.group(1).split(",")[0])


def read_pins(path):
    text = open(path).read()
    pins = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    if not starts:
        sys.exit(f"{path}: no pins")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        arcs = []
        for timing in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if not kind:
                continue
            if kind.group(1).endswith("clock_tree_path"):
                # a sharp rising edge at the clock pin
                values = [v for v in (first_value(timing, "cell_rise"),) if v is not None]
            else:
                values = [v for v in (first_value(timing, t) for t in
                                      ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")) if v is not None]
            arcs.append((kind.group(1), related.group(1) if related else None, values))
        pins[name] = arcs
    return pins


def members(pins, patterns):
    names = [name for name in pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not names:
        sys.exit(f"no pin matches {patterns}")
    return names


def arc_values(pins, names, kind):
    values = []
    for name in names:
        for arc_kind, related, arc_values_ in pins[name]:
            if arc_kind == kind:
                values.extend(arc_values_)
    if not values:
        sys.exit(f"no {kind} arc on {names[0]} and the rest of its group")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder with lateen_bmp_slow.lib, _typical.lib and _fast.lib")
    args = parser.parse_args()
    libs = {tag: read_pins(f"{args.folder}/lateen_bmp_{name}.lib") for tag, name in CORNERS}

    width = 35
    rule = "=" * width + "  " + "  ".join(["=" * 19] * 3)
    print(rule)
    print((f"{'inputs':{width}s}  " + "  ".join(f"{tag + ', setup and hold':19s}" for tag, _ in CORNERS)).rstrip())
    print(rule)
    for label, patterns in INPUT_GROUPS:
        cells = []
        for tag, _ in CORNERS:
            names = members(libs[tag], patterns)
            setup = max(arc_values(libs[tag], names, "setup_rising"))
            hold = max(arc_values(libs[tag], names, "hold_rising"))
            cells.append(f"{setup:.1f} ps, {hold:.1f} ps")
        print((f"{label:{width}s}  " + "  ".join(f"{c:19s}" for c in cells)).rstrip())
    print(rule)
    print()
    rule = "=" * width + "  " + "  ".join(["=" * 18] * 3)
    print(rule)
    print(f"{'outputs':{width}s}  " + "  ".join(f"{'clock to output ' + tag:18s}" for tag, _ in CORNERS))
    print(rule)
    for label, patterns in OUTPUT_GROUPS:
        cells = []
        for tag, _ in CORNERS:
            values = arc_values(libs[tag], members(libs[tag], patterns), "rising_edge")
            cells.append(f"{min(values):.1f} to {max(values):.1f} ps")
        print((f"{label:{width}s}  " + "  ".join(f"{c:18s}" for c in cells)).rstrip())
    print(rule)
    print()
    rule = "=" * 10 + "  " + "  ".join(["=" * 17] * 3)
    print(rule)
    print((f"{'clock pin':10s}  " + "  ".join(f"{tag + ', least to most':17s}" for tag, _ in CORNERS)).rstrip())
    print(rule)
    for pin in CLOCK_PINS:
        cells = []
        for tag, _ in CORNERS:
            least = arc_values(libs[tag], [pin], "min_clock_tree_path")
            most = arc_values(libs[tag], [pin], "max_clock_tree_path")
            cells.append(f"{min(least):.1f} to {max(most):.1f} ps")
        print((f"{pin:10s}  " + "  ".join(f"{c:17s}" for c in cells)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
