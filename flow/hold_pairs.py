import argparse
import collections
import csv
import re
import sys


def group(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$_DFF\w*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description="Groups the hold trace by launch and capture registers.")
    parser.add_argument("trace", help="table of flow/hold_trace.tcl")
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()

    with open(args.trace) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"no endpoints in {args.trace}")

    pairs = collections.defaultdict(list)
    for row in rows:
        launch = "port " + group(row["launch"]) if row["launch_leaf"] == "port" else group(row["launch"])
        pairs[(group(row["endpoint"]), launch)].append(row)

    print(f"{'endpoints':>9s} {'skew ps':>8s} {'least':>6s} {'most':>6s} {'slack':>6s}  capture <- launch")
    for (capture, launch), members in sorted(pairs.items(), key=lambda item: -len(item[1]))[:args.rows]:
        skews = [float(row["skew_ps"]) for row in members]
        slacks = [float(row["slack_ps"]) for row in members]
        print(f"{len(members):9d} {sum(skews) / len(skews):8.1f} {min(skews):6.1f} {max(skews):6.1f} {min(slacks):6.1f}"
              f"  {capture} <- {launch}")
    print(f"{len(rows):9d} endpoints behind hold cells")


if __name__ == "__main__":
    main()
