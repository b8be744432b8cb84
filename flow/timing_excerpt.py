import argparse
import re
import sys


def read_paths(path):
    text = open(path).read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit(f"{path}: a path without startpoint, endpoint, group or slack")
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "text": block.rstrip()})
    if not paths:
        sys.exit(f"{path}: no paths")
    return paths


def unit(name):
    match = re.match(r"([^./]+)[./]", name)
    return match.group(1) if match else "port"


def main():
    parser = argparse.ArgumentParser(description="The worst path and the ten worst endpoints of a sign-off timing report.")
    parser.add_argument("report", help="a setup.rpt or hold.rpt of sign-off's timing folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    paths = sorted(read_paths(args.report), key=lambda path: path["slack"])
    print(args.title)
    print()
    print(paths[0]["text"])
    print()
    print(f"{'slack ns':>9s}  {'unit':10s} {'group':12s} endpoint")
    seen = set()
    for path in paths:
        if path["end"] in seen:
            continue
        seen.add(path["end"])
        print(f"{path['slack']:9.4f}  {unit(path['end']):10s} {path['group']:12s} {path['end']}")
        if len(seen) == args.count:
            break
    print(f"({len(paths)} paths in the report, {len(seen)} endpoints listed)")


if __name__ == "__main__":
    main()
