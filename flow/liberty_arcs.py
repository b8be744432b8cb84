#!/usr/bin/env python3
"""Every port of the block's Liberty carries its arcs.

A port with a budget needs setup and hold to the budget's clock (inputs) or a clock-to-output arc from
it (outputs). Reset pins and test pins need setup and hold, which stand for recovery and removal at
the resets, to some clock. Clock ports need their pulse width and period checks.
"""
import argparse
import re
import sys

import liberty
from liberty import matches
from liberty_check import read_constraints


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True, help="the stand-alone func constraints, for the budgets")
    args = parser.parse_args()

    periods, _, _, budgets = read_constraints(args.sdc, "SS")
    with open(args.sdc) as handle:
        text = handle.read()
    resets = set(re.findall(r"set_max_delay \S+ -ignore_clock_latency -from \[get_ports (\S+)\]", text))
    held = set(re.findall(r"set_case_analysis \d \[get_ports (\S+)\]", text))

    _, cell = liberty.cell(args.lib)
    missing = []
    counted = 0
    for name, pin in liberty.pins(cell):
        direction = pin.attributes.get("direction")
        arcs = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                for timing in pin.find("timing")}
        if name in periods:
            need = [(name, "min_pulse_width"), (name, "minimum_period")]
        elif name in resets or name in held:
            clocks = {clock for clock, _ in arcs if clock in periods}
            need = [(clock, kind) for clock in sorted(clocks) or ["a clock"] for kind in ("setup_rising", "hold_rising")]
        else:
            clocks = [clock for is_input, clock, _, _, patterns in budgets
                      if is_input == (direction == "input") and any(matches(name, pattern) for pattern in patterns)]
            if not clocks:
                missing.append("%s: no budget in %s" % (name, args.sdc))
                continue
            kinds = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
            need = [(clock, kind) for clock in sorted(set(clocks)) for kind in kinds]
        counted += 1
        for clock, kind in need:
            if (clock, kind) not in arcs:
                missing.append("%s: no %s arc from %s" % (name, kind, clock))

    for line in missing[:20]:
        print("MISSING  " + line)
    if len(missing) > 20:
        print("MISSING  and %d more" % (len(missing) - 20))
    print("%s: %d ports, %d without their arcs" % (args.lib, counted, len({line.split(":")[0] for line in missing})))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
