#!/usr/bin/env python3
"""Share of each threshold flavour among the placed standard cells of a DEF."""
import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of cells")
    args = parser.parse_args()

    cell = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    flavour = re.compile(r"_ASAP7_75t_(SL|L|R)$")
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = 0
    in_components = False
    declared = None
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                declared = int(line.split()[1])
                seen = 0
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components:
                continue
            match = cell.match(line)
            if not match:
                continue
            seen += 1
            master = match.group(1)
            tag = flavour.search(master)
            if tag is None:
                macros += 1
            elif master.startswith(PHYSICAL):
                physical += 1
            else:
                counts[FLAVOURS[tag.group(1)]] += 1
    if declared is None:
        sys.exit(f"{args.def_path}: no COMPONENTS section")
    if seen != declared:
        sys.exit(f"{args.def_path}: {seen} components read, {declared} declared")

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.def_path}: no standard cells")
    print(f"{total} standard cells, without {physical} taps, fillers and decaps and {macros} macros")
    for name, count in counts.items():
        print(f"  {name:5s} {count:7d}  {100.0 * count / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "pass" if share <= args.slvt_limit else "FAIL"
    print(f"SLVT share {share:.1f}% against {args.slvt_limit:.0f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
