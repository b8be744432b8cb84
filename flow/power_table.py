#!/usr/bin/env python3
"""Power breakdown of the reference manual, from sign-off's power per instance."""

import argparse
import collections
import json
import re
import sys
import textwrap
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^{},\s]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_INPUTS = ("CLK", "A")

# hold cells are told by name, by the same rule as flow/hold_cells.py
HOLD = re.compile(r"hold\d+")
PORT_BUFFER = re.compile(r"(input|output)\d+|scan_out_buffer_\d+")

CLASSES = [
    ("clock tree", "Clock buffers and clock gates", "clock"),
    ("registers", "Registers", "sequential"),
    ("logic", "Combinational logic", "combinational"),
    ("hold", "Hold cells", "combinational"),
    ("ports", "Port and scan buffers", "combinational"),
]
SHARED_CLOCK = "clock tree, shared"
UNATTRIBUTED = "unattributed"
TOP_GROUPS = 12
EVERY_CYCLE = 0.99
RARELY = 0.1


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path).read_text()


def read_power(path):
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t")[:6] != header:
        fail(f"{path}: not a power table per instance")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        power[fields[0]] = (fields[1], *(float(value) for value in fields[2:5]))
    return power


def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(read_text(path)):
        if master in KEYWORDS:
            continue
        pins = [(pin, net.lstrip("\\")) for pin, nets in CONNECTION.findall(body) for net in NET.findall(nets)]
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no cells")
    return cells


def family(master):
    return re.sub(r"(x\d\w*|xp\d+)?_ASAP7_75t_\w+$", "", master)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def read_synth(path):
    units = collections.defaultdict(set)
    for name, (master, _) in read_netlist(path).items():
        local = name.split(".", 1)[1] if "." in name else name
        units[local, family(master)].add(unit_of(name))
    return units


def read_groups(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the session that groups the cells did not finish")

    # a later line overrides an earlier one, as in sign-off's own sums
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    periods = {source: float(period) for source, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)}
    if not groups or not periods:
        fail(f"{path}: no groups or clocks")
    return groups, periods


def read_activity(path):
    text = read_text(path)
    return {name.replace("\\", ""): float(density)
            for name, density in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) \S+\}$', text, re.M)}


def read_report(path):
    report = json.loads(read_text(path))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{path}: no passed power check")
    figures = {name: figure["value"] for name, figure in check["figures"].items()}
    notes = check.get("notes", [])
    total = next((item["text"] for item in check["items"] if item["name"] == "total"), "")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not run:
        fail(f"{path}: the power check names no run")
    inputs = report.get("inputs", {})
    layout = next((digest for name, digest in inputs.items() if name.endswith(".def")), "")
    return figures, notes, run.groups(), layout


def connect(cells):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)
    fanout = {name: {load for pin, net in pins if pin in OUTPUT_PINS for load in loads[net]}
              for name, (_, pins) in cells.items()}
    fanin = {name: {driver[net] for pin, net in pins if pin not in OUTPUT_PINS and net in driver}
             for name, (_, pins) in cells.items()}
    return driver, fanout, fanin


def reach(name, step, unit, memo):
    if name in memo:
        return memo[name]
    # an empty entry stops a loop of flat cells
    memo[name] = set()
    found = set()
    for other in step[name]:
        found |= {unit[other]} if unit.get(other) else reach(other, step, unit, memo)
    memo[name] = found
    return found


def attribute(cells, synth, links, clock_cells):
    unit = {name: unit_of(name) for name in cells}
    rule = {name: "name" for name in cells if unit[name]}
    top_level = set()
    for name, (master, _) in cells.items():
        if unit[name]:
            continue
        found = synth.get((name, family(master)), set())
        if len(found) == 1 and None not in found:
            unit[name], rule[name] = next(iter(found)), "synthesis"
        elif None in found:
            top_level.add(name)

    _, fanout, fanin = links
    known = dict(unit)
    forward, backward = {}, {}
    for name in cells:
        if known[name]:
            continue
        loads = reach(name, fanout, known, forward)
        if len(loads) == 1:
            unit[name], rule[name] = next(iter(loads)), "loads"
        elif name in clock_cells:
            unit[name], rule[name] = SHARED_CLOCK, "shared"
        elif len(drivers := reach(name, fanin, known, backward)) == 1:
            unit[name], rule[name] = next(iter(drivers)), "driver"
        else:
            unit[name], rule[name] = UNATTRIBUTED, "none"
    return unit, rule, top_level


def clock_sources(cells, registers, periods, links):
    driver = links[0]
    inputs = {name: dict(pins) for name, (_, pins) in cells.items()}
    source, gated = {}, set()
    for register in registers:
        net = inputs[register].get("CLK")
        seen = set()
        while net in driver and net not in periods and net not in seen:
            seen.add(net)
            pins = inputs[driver[net]]
            if "GCLK" in pins:
                gated.add(register)
            net = next((pins[pin] for pin in CLOCK_INPUTS if pin in pins), None)
        source[register] = net if net in periods else None
    return source, gated


def group_name(register):
    name = re.sub(r"\$_\w+$", "", register)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\](?=\.)", "[*]", name)


def table(header, rows, left=1):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if column < left else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule, ""]


def mw(watts):
    return f"{watts * 1e3:.2f}"


def paragraph(text):
    return textwrap.fill(text, 75, break_long_words=False, break_on_hyphens=False).splitlines() + [""]


def render(args):
    power = read_power(args.power)
    cells = read_netlist(args.netlist)
    synth = read_synth(args.synth)
    groups, periods = read_groups(args.groups)
    activity = read_activity(args.activity)
    figures, notes, (run, mode, corner), layout = read_report(args.report)

    # the netlist holds every cell with power, the fillers and taps of the DEF aside
    missing = sorted(name for name in cells if name not in power)
    if missing:
        fail(f"{args.power} has no power for {len(missing)} cells of {args.netlist}, {missing[0]} first")
    powered = sorted(name for name, row in power.items() if name not in cells and any(row[1:]))
    if powered:
        fail(f"{args.netlist} lacks {len(powered)} cells that draw power, {powered[0]} first")

    macros = {name for name, (master, _) in cells.items() if master.startswith("fakeram")}
    logic = [name for name in cells if name not in macros]
    group = {name: groups.get(name, "combinational") for name in logic}
    registers = {name for name in logic if group[name] == "sequential"}
    clock_cells = {name for name in logic if group[name] == "clock"}
    total = {name: sum(power[name][1:]) for name in logic}

    def watts(names):
        return sum(total[name] for name in names)

    def sums(names):
        parts = [sum(power[name][kind] for name in names) for kind in (1, 2, 3)]
        return [mw(part) for part in parts] + [mw(sum(parts))]

    # reconcile with sign-off's split
    logic_mw = figures["power_mw"] - figures["macro_power_mw"]
    for name, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw")):
        summed = watts(cell for cell in logic if group[cell] == name) * 1e3
        if abs(summed - figures[figure]) > 0.01:
            fail(f"the {name} cells add up to {summed:.3f} mW, sign-off's {figure} is {figures[figure]:.3f}")
    if abs(watts(logic) * 1e3 - logic_mw) > 0.01:
        fail(f"the cells outside the SRAMs add up to {watts(logic) * 1e3:.3f} mW, sign-off has {logic_mw:.3f}")

    # by class
    def class_of(name):
        if group[name] == "clock":
            return "clock tree"
        if group[name] == "sequential":
            return "registers"
        if HOLD.fullmatch(name):
            return "hold"
        if PORT_BUFFER.fullmatch(name):
            return "ports"
        return "logic"

    members = collections.defaultdict(list)
    for name in logic:
        members[class_of(name)].append(name)
    class_rows = [[title, signoff, len(members[key])] + sums(members[key]) for key, title, signoff in CLASSES]
    class_rows.append(["All cells outside the SRAMs", "", len(logic)] + sums(logic))

    # by unit
    links = connect(cells)
    unit, rule, top_level = attribute(cells, synth, links, clock_cells)
    by_unit = collections.defaultdict(list)
    for name in logic:
        by_unit[unit[name]].append(name)
    named = sorted((key for key in by_unit if key not in (SHARED_CLOCK, UNATTRIBUTED)),
                   key=lambda key: -watts(by_unit[key]))
    unit_rows = [[key, len(by_unit[key]), len(registers.intersection(by_unit[key]))] + sums(by_unit[key])
                 for key in named + [SHARED_CLOCK, UNATTRIBUTED] if by_unit[key]]
    unit_rows.append(["all", len(logic), len(registers)] + sums(logic))
    counts = collections.Counter(rule[name] for name in logic)
    flat = [name for name in logic if rule[name] != "name"]
    added = [name for name in flat if name not in top_level and not synth.get((name, family(cells[name][0])))]

    # register groups
    sources, gated = clock_sources(cells, registers, periods, links)
    clocked, changes = {}, {}
    for name in registers:
        period = periods.get(sources[name], 0.0)
        clocked[name] = activity.get(f"{name}.CLK", 0.0) * period / 2
        changes[name] = activity.get(f"{name}.QN", 0.0) * period
    register_groups = collections.defaultdict(list)
    for name in registers:
        register_groups[group_name(name)].append(name)
    largest = sorted(register_groups, key=lambda key: -watts(register_groups[key]))[:TOP_GROUPS]
    group_rows = []
    for key in largest:
        names = register_groups[key]
        group_rows.append([key, len(names), mw(watts(names)), f"{watts(names) / len(names) * 1e6:.2f}",
                           f"{100 * sum(clocked[name] for name in names) / len(names):.0f}",
                           f"{100 * sum(changes[name] for name in names) / len(names):.0f}"])
    group_rows.append(["all registers", len(registers), mw(watts(registers)),
                       f"{watts(registers) / len(registers) * 1e6:.2f}", "", ""])
    free = [name for name in registers if clocked[name] >= EVERY_CYCLE]
    idle = [name for name in free if changes[name] < RARELY]

    # leakage and clocks
    leakage = sum(power[name][3] for name in logic) * 1e3
    macro_leakage = sum(power[name][3] for name in macros) * 1e3
    slvt_leakage = sum(power[name][3] for name in logic if cells[name][0].endswith("_SL")) * 1e3
    speeds = sorted({round(period * 1e12) for period in periods.values()})
    speed = f"every clock at {speeds[0]} ps" if len(speeds) == 1 else f"clocks of {speeds[0]} to {speeds[-1]} ps"
    source = args.run or f"the sign-off run in {Path(args.power).parent.parent}"

    out = [f".. generated by {args.command} (flow/power_table.py); rerun it rather than edit this file", "",
           "Power by class and unit", "=======================", ""]
    out += paragraph(
        f"Lateen-BMP draws {figures['power_mw']:.1f} mW, of which the {len(macros)} SRAMs take "
        f"{figures['macro_power_mw']:.1f} mW and the logic around them {logic_mw:.1f} mW. The figures are "
        f"those of the power check of {source}, mode {mode} at corner {corner}, with the "
        f"parasitics of the routed layout (DEF SHA-256 {layout[:12]}) and the activity of the routed "
        f"netlist running the workload test (``{run}``), counted over the whole "
        f"{figures['workload_ns']:.0f} ns of the simulation with {speed}. This section is generated by "
        "flow/power_table.py from the power per instance of that run, the routed netlist and the "
        "synthesized netlist, and breaks down the power outside the SRAMs. Power in the tables is in mW."
        + (" Glitch power is left out, because the simulation has no cell delays."
           if any("glitch" in note for note in notes) else ""))
    out += ["By class", "--------", ""]
    out += paragraph(
        "Each cell falls in one class only. The clock tree is the sign-off clock group, the cells with an "
        "output on a clock net, which are the clock buffers and the clock gates. Its switching power is "
        "that of the clock nets and therefore includes the clock pins of the registers. The registers are "
        "the sign-off sequential group. Their internal power is drawn mostly at the clock pin on every "
        "clock edge, and their switching power is that of the register outputs. Hold cells are the "
        "buffers and delay cells added by the hold repair of the layout flow (``hold<N>``). Port buffers "
        "are placed at every input and output port (``input<N>``, ``output<N>``), and scan buffers at the "
        "outputs of the scan chains. The rest of the sign-off combinational group is combinational logic.")
    out += table(["Class", "Sign-off group", "Cells", "Internal", "Switching", "Leakage", "Total"], class_rows,
                 left=2)
    out += paragraph(
        f"The clock tree matches the sign-off clock power of {figures['clock_power_mw']:.2f} mW, the "
        f"registers the sequential power of {figures['sequential_power_mw']:.2f} mW, and the other three "
        f"classes together the combinational power of {figures['combinational_power_mw']:.2f} mW. These "
        f"add up to {logic_mw:.2f} mW, and with the {figures['macro_power_mw']:.2f} mW of the SRAMs to the "
        f"total of {figures['power_mw']:.2f} mW. Leakage outside the SRAMs is {leakage:.2f} mW, of which "
        f"{slvt_leakage:.2f} mW is drawn by the SLVT cells, and the SRAMs leak {macro_leakage:.2f} mW.")
    out += ["By unit", "-------", ""]
    out += paragraph(
        "A cell belongs to the unit (top-level instance) that its name begins with. A cell with a flat "
        "name goes to the unit of the cell of the same name and function in the synthesized netlist, if "
        "only one unit has such a cell. Failing that, it goes to the one unit that its outputs reach "
        "through other flat cells, or else to the one unit that drives it. Clock buffers thus go to the unit of the "
        "registers, clock gates and SRAMs that they clock, and those that clock more than one unit form the "
        "shared clock tree. The cells that none of these rules places are unattributed.")
    out += table(["Unit", "Cells", "Registers", "Internal", "Switching", "Leakage", "Total"], unit_rows)
    out += paragraph(
        f"Of the {len(logic)} cells, {counts['name']} are placed by name, "
        f"{counts['synthesis'] or 'none'} by the synthesized netlist, {counts['loads']} by their loads and "
        f"{counts['driver']} by their drivers. "
        f"The shared clock tree has {counts['shared']} cells, and {counts['none']} cells are unattributed. "
        f"Of the {len(flat)} cells with flat names, {len(top_level)} are top-level cells of the "
        f"synthesized netlist as well, where they belong to no unit, and {len(added)} were added by the "
        "layout.")
    out += ["Register groups", "---------------", ""]
    out += paragraph(
        "Registers are grouped by name without the bit index, and the copies of a generate loop are "
        "counted together ([*]). Clocked is the share of cycles in which the clock pin sees a rising edge, "
        "and changes is the share in which the output changes, both in percent and averaged over the "
        "group.")
    out += table(["Register", "Bits", "mW", "uW per bit", "Clocked", "Changes"], group_rows)
    out += paragraph(
        f"Of the {len(registers)} registers, {len(free)} are clocked in every cycle and draw "
        f"{mw(watts(free))} mW. Of these, {len(idle)} change in fewer than {100 * RARELY:.0f} % of the "
        f"cycles and still draw {mw(watts(idle))} mW, nearly all of it internal power at the clock pin. "
        f"They draw {watts(idle) / len(idle) * 1e6:.2f} uW per bit, against "
        f"{watts(gated) / len(gated) * 1e6:.2f} uW per bit for the {len(gated)} registers behind the "
        f"clock gates, which draw {mw(watts(gated))} mW in all.")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power per instance (power/instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--groups", help="sign-off's clock groups (power/clocks.log, found beside --power)")
    parser.add_argument("--activity", help="activity of the workload (activity/activity.tcl of the run)")
    parser.add_argument("--report", help="sign-off's report (report.json of the run)")
    parser.add_argument("--run", help="the run that made the power figures, as the text names it")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    parser.add_argument("--command", default="make power-table", help="command named in the first line")
    args = parser.parse_args()

    run = Path(args.power).parent.parent
    args.groups = args.groups or str(Path(args.power).parent / "clocks.log")
    args.activity = args.activity or str(run / "activity" / "activity.tcl")
    args.report = args.report or str(run / "report.json")

    text = render(args)
    out = Path(args.out)
    if args.check:
        if not out.is_file():
            fail(f"missing {out}")
        if out.read_text() != text:
            fail(f"{out} differs from the power of {run}: run {args.command}")
        print(f"power_table: {out} matches {run}")
        return
    out.write_text(text)
    print(f"power_table: {len(text.splitlines())} lines in {out}")


if __name__ == "__main__":
    main()
