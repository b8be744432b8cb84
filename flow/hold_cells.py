import argparse
import collections
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def read_def(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    connections = []
    for entry in nets.split(";"):
        match = re.search(r"- (\S+)", entry)
        if match:
            pins = entry.split("+")[0]
            connections.append((match.group(1), re.findall(r"\( (\S+) (\S+) \)", pins)))
    return {name.replace("\\", ""): master for name, master in masters.items()}, connections


def main():
    parser = argparse.ArgumentParser(description="Counts hold cells by the endpoints they delay.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters, connections = read_def(args.def_file)
    if not masters or not connections:
        sys.exit(f"no components or nets read from {args.def_file}")

    # drivers and loads of each net
    outputs = {"Y", "QN", "Q", "CON", "SN"}
    driven = {}
    loads = collections.defaultdict(list)
    for net, pins in connections:
        for inst, pin in pins:
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            if pin in outputs or pin.startswith("rd_out"):
                driven[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))

    holds = {name for name in masters if re.fullmatch(re.escape(args.prefix) + r"\d+", name)}
    if not holds:
        sys.exit(f"no cells named {args.prefix}<N> in {args.def_file}")

    # each hold cell goes to the class of the endpoints it drives, through further hold cells
    def endpoints(name, seen):
        found = []
        for load, pin in loads.get(driven.get((name, "Y")), []):
            if load in holds and load not in seen:
                seen.add(load)
                found.extend(endpoints(load, seen))
            else:
                found.append((load, pin))
        return found

    def unit(name):
        match = re.match(r"([^./]+)[./]", name)
        return match.group(1) if match else "top"

    classes = collections.Counter()
    areas = collections.Counter()
    for name in holds:
        ends = endpoints(name, {name})
        kinds = set()
        for load, pin in ends:
            master = masters.get(load, "")
            if master.startswith("fakeram"):
                kinds.add("SRAM inputs")
            elif master.startswith("SDF") and pin == "SI":
                kinds.add("scan inputs")
            else:
                kinds.add("functional, " + unit(load))
        if not ends:
            kinds.add("output ports")
        kind = kinds.pop() if len(kinds) == 1 else "mixed"
        classes[kind] += 1
        if masters[name] not in sizes:
            sys.exit(f"no LEF size for {masters[name]}")
        areas[kind] += sizes[masters[name]]

    print(f"{'class':32s} {'cells':>7s} {'area um2':>9s}")
    for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{kind:32s} {count:7d} {areas[kind]:9.1f}")
    print(f"{'all hold cells':32s} {sum(classes.values()):7d} {sum(areas.values()):9.1f}")


if __name__ == "__main__":
    main()
