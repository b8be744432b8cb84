#!/usr/bin/env python3
"""Compare the block's Liberty with its flat timing, port group by port group.

Each port's flat slack, under the budgets read back from the same stand-alone constraints, gives the
setup, hold or clock-to-output figure that the Liberty should hold at the slews and load of the flat run.
"""
import argparse
import bisect
import re
import sys

import liberty
from liberty import matches

# what the stand-alone constraints set besides the budgets
DERATES = {"early": 1.0, "late": 1.0}
DRIVER = []
HELD = set()

BUDGET = re.compile(r"^(set_input_delay|set_output_delay) -clock (\S+) -(max|min) "
                    r"\[expr \{(-?[\d.]+) ([+-]) \$(early|late)\(\S+\)\}\] \[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]$")


def read_constraints(path, corner):
    periods, uncertainty, loads, budgets = {}, {}, [], []
    arrivals = None
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"foreach \{clock figures\} \[dict get \{(.*?)\} \$::view_corner\]", text, re.S)
    for line in table.group(1).strip().splitlines():
        name, values = line.strip().split(" ", 1)
        if name == corner:
            arrivals = {(clock, side): float(value)
                        for clock, early, late in re.findall(r"(\w+) \{([-\d.]+) ([-\d.]+)\}", values)
                        for side, value in (("early", early), ("late", late))}
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[all_clocks\]", line)
        if match:
            uncertainty[match.group(1)] = float(match.group(2))
        match = re.match(r"set_load ([\d.]+) \[all_outputs\]", line)
        if match:
            loads.append(float(match.group(1)))
        match = re.match(r"set_timing_derate -(early|late) ([\d.]+) -cell_delay -net_delay$", line)
        if match:
            DERATES[match.group(1)] = float(match.group(2))
        match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \S+ \[all_inputs\]", line)
        if match:
            DRIVER[:] = [match.group(1)]
        match = re.match(r"set_case_analysis \d \[get_ports (\S+)\]", line)
        if match:
            HELD.add(match.group(1))
        match = BUDGET.match(line)
        if match:
            command, clock, side, value, sign, reference, braced, bare = match.groups()
            patterns = braced or bare
            value = float(value) + (1 if sign == "+" else -1) * arrivals[(clock, reference)]
            budgets.append((command == "set_input_delay", clock, side, value, patterns.split()))
    if arrivals is None or not budgets or not loads:
        sys.exit("liberty_check: no budgets, arrivals at %s or loads in %s" % (corner, path))
    return periods, uncertainty, loads[-1], budgets


def driver_delays(library_path, cell_name, pins):
    """The driving cell's delay into each input pin's capacitance over its delay into none, rise and fall.

    That share of its delay is what the timer adds at an input port, from a zero slew."""
    library, cell = liberty.cell(library_path, cell_name)
    templates = {group.name: group for group in library.groups if group.kind.endswith("template")}
    timing = [group for _, pin in liberty.pins(cell) for group in pin.find("timing")][0]
    delays = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "input":
            continue
        loaded = {"input_net_transition": 0.0, "total_output_net_capacitance": float(pin.attributes.get("capacitance", 0.0))}
        empty = {"input_net_transition": 0.0, "total_output_net_capacitance": 0.0}
        delays[name] = {edge: lookup(timing.find("cell_" + edge)[0], templates, loaded)
                        - lookup(timing.find("cell_" + edge)[0], templates, empty) for edge in ("rise", "fall")}
    return delays


def read_ports(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[(row["mode"], row["port"])] = row
    return rows


def number(text):
    return None if text in ("-", "", None) else float(text)


def interpolate(axis, point):
    # the two nearest breakpoints, extrapolating linearly beyond the ends
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, templates, variables):
    template = templates.get(table.name)
    names = [template.attributes.get("variable_%d" % n) for n in (1, 2)] if template else []
    rows = liberty.values(table)
    first = liberty.index(table, 1, template)
    if len(rows) == 1:
        lower, upper, share = interpolate(first, variables[names[0]])
        return rows[0][lower] + share * (rows[0][upper] - rows[0][lower])
    second = liberty.index(table, 2, template)
    i0, i1, s = interpolate(first, variables[names[0]])
    j0, j1, t = interpolate(second, variables[names[1]])
    near = rows[i0][j0] + t * (rows[i0][j1] - rows[i0][j0])
    far = rows[i1][j0] + t * (rows[i1][j1] - rows[i1][j0])
    return near + s * (far - near)


def arc(pin, clock, timing_type, early=None):
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != timing_type:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        return timing
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--ports", required=True, help="flat timing of each port, flow/port_timing.tcl")
    parser.add_argument("--sdc", required=True, help="the stand-alone constraints of the flat session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--boundary-share", type=float, required=True,
                        help="share of the driving cell's delays at the pins that the tolerance allows besides")
    parser.add_argument("--scan-mode", default="shift", help="mode whose flat timing judges the scan ports")
    parser.add_argument("--driver-lib", required=True, help="Liberty of the ports' driving cell at this corner")
    parser.add_argument("--report", help="file for the figures of every port")
    args = parser.parse_args()

    periods, uncertainty, load, budgets = read_constraints(args.sdc, args.corner)
    flat = read_ports(args.ports)
    library, cell = liberty.cell(args.lib)
    templates = {group.name: group for group in library.groups if group.kind.endswith("template")}
    pins = dict(liberty.pins(cell))
    drive = driver_delays(args.driver_lib, DRIVER[0], pins)
    failures = 0
    report = open(args.report, "w") if args.report else None
    if report:
        report.write("port\tfigure\tliberty\tflat\tgap\tallowed\n")

    # one group for each budget line pair, named by its patterns
    groups = {}
    for is_input, clock, side, value, patterns in budgets:
        key = (" ".join(patterns), is_input, clock)
        groups.setdefault(key, {})[side] = value

    print("%s at %s: tolerance %.1f ps and %.0f%% of the driving cell's delays at the pins" % (args.lib, args.corner,
          args.tolerance_ps, 100 * args.boundary_share))
    print("%-28s %-9s %-7s %5s %9s %9s %8s  %-16s %s" % ("group", "clock", "figure", "ports", "liberty", "flat", "gap", "at", "verdict"))
    for (patterns, is_input, clock), sides in groups.items():
        names = [name for name in pins if any(matches(name, pattern) for pattern in patterns.split())
                 and (pins[name].attributes.get("direction") == "input") == is_input]
        if names and all(name in HELD for name in names):
            print("%-28s %-9s %-7s %5d %9s %9s %8s  %-16s %s" % (patterns[:28], clock, "-", len(names), "-", "-", "-", "-",
                  "held by case analysis, not compared"))
            continue
        mode = args.scan_mode if patterns.startswith("scan_") else "func"
        clock_row = flat[(mode, clock)]
        period = periods[clock]
        checks = (("setup", "setup_rising", "max"), ("hold", "hold_rising", "min")) if is_input else \
                 (("late", "rising_edge", "max"), ("early", "rising_edge", "min"))
        for figure, timing_type, side in checks:
            models, implieds, outside, missing, untimed = [], [], [], [], []
            worst_gap, worst_port = 0.0, None
            for name in names:
                row = flat[(mode, name)]
                slack = number(row["slack_" + side])
                if slack is None:
                    untimed.append(name)
                    continue
                early = None if is_input else figure == "early"
                timing = arc(pins[name], clock, timing_type, early)
                if timing is None:
                    missing.append(name)
                    continue
                budget = sides[side]
                # The model starts at the pins. The driving cell's share of the flat delays is added, and
                # the derates that the top puts on the model's delay arcs.
                values, bounds = [], []
                clock_slew = number(clock_row["slew_%s_rise" % side])
                clock_drive = drive[clock]["rise"]
                for edge in ("rise", "fall"):
                    if is_input:
                        table = timing.find(edge + "_constraint")
                        variables = {"related_pin_transition": clock_slew,
                                     "constrained_pin_transition": number(row["slew_%s_%s" % (side, edge)])}
                        data_drive = drive[name][edge]
                        shift = data_drive - clock_drive if figure == "setup" else clock_drive - data_drive
                        boundary = data_drive + clock_drive
                        scale = 1.0
                    else:
                        table = timing.find("cell_" + edge)
                        # the output pin's own capacitance is part of the net that its tables are looked up at
                        total = load + float(pins[name].attributes.get("capacitance", 0.0))
                        variables = {"input_net_transition": clock_slew, "total_output_net_capacitance": total}
                        shift = clock_drive
                        boundary = clock_drive
                        scale = DERATES["late" if figure == "late" else "early"]
                    if table:
                        values.append(scale * lookup(table[0], templates, variables) + shift)
                        bounds.append(boundary)
                model = max(values) if is_input or side == "max" else min(values)
                if is_input and figure == "setup":
                    implied = period - uncertainty["setup"] - budget - slack
                elif is_input:
                    implied = budget - uncertainty["hold"] - slack
                elif figure == "late":
                    implied = period - budget - uncertainty["setup"] - slack
                else:
                    implied = slack - budget + uncertainty["hold"]
                gap = model - implied
                models.append(model)
                implieds.append(implied)
                allowed = args.tolerance_ps + args.boundary_share * max(bounds)
                if report:
                    report.write("%s\t%s\t%.2f\t%.2f\t%+.2f\t%.2f\n" % (name, figure, model, implied, gap, allowed))
                if abs(gap) > allowed:
                    outside.append(name)
                if abs(gap) >= abs(worst_gap):
                    worst_gap, worst_port = gap, name
            if not models:
                verdict = "FAIL, %d without the arc" % len(missing) if missing else \
                          "not timed flat in %s (%d ports)" % (mode, len(untimed))
                failures += bool(missing)
                print("%-28s %-9s %-7s %5d %9s %9s %8s  %-16s %s" % (patterns[:28], clock, figure, len(names), "-", "-", "-", "-",
                      verdict))
                continue
            pick = min if figure == "early" else max
            verdict = "pass" if not outside and not missing else "FAIL"
            if outside:
                verdict += ", %d outside" % len(outside)
            if missing:
                verdict += ", %d without the arc" % len(missing)
            if untimed:
                verdict += ", %d not timed flat" % len(untimed)
            failures += verdict.startswith("FAIL")
            print("%-28s %-9s %-7s %5d %9.1f %9.1f %+8.1f  %-16s %s" % (patterns[:28], clock, figure, len(models), pick(models),
                  pick(implieds), worst_gap, worst_port, verdict))
    print("%s: %s" % (args.corner, "FAIL in %d figures" % failures if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
