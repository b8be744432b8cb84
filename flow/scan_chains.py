#!/usr/bin/env python3
"""Scan chain include for the shift testbench, from the chain record of placement."""

import argparse
import re
import sys
from pathlib import Path

CLOCK_PORTS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "core_clk"]
CHAIN_COUNT = 32
SCAN_CELL = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def read_record(path):
    chains = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}:{number}: bad chain line")
                chains.append({"index": int(fields[1]), "clock": fields[2],
                               "length": int(fields[3]), "flops": []})
            elif line.strip():
                if not chains:
                    fail(f"{path}:{number}: flop before the first chain line")
                # the record escapes brackets as in DEF, the netlist does not
                chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_netlist(path):
    cells = {}
    flops = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            cells[cell] = cells.get(cell, 0) + 1
            if SCAN_CELL.match(cell):
                flops.add(name.lstrip("\\"))
    return cells, flops


def check(chains, flops):
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        fail(f"chains are not numbered 0 to {CHAIN_COUNT - 1}")
    seen = set()
    for chain in chains:
        if chain["clock"] not in CLOCK_PORTS:
            fail(f"chain {chain['index']} has an unknown clock {chain['clock']}")
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{flop} is listed twice")
            seen.add(flop)
    missing = sorted(seen - flops)
    unlisted = sorted(flops - seen)
    if missing:
        fail(f"{len(missing)} recorded flops are not scan flops of the netlist, first {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are in no chain, first {unlisted[0]}")


def write_include(path, chains):
    longest = max(chain["length"] for chain in chains)
    lines = [
        f"localparam int SCAN_CHAINS = {len(chains)};",
        f"localparam int SCAN_MAX_LENGTH = {longest};",
        "localparam int SCAN_LENGTH [SCAN_CHAINS] = '{"
        + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam int SCAN_CLOCK [SCAN_CHAINS] = '{"
        + ", ".join(str(CLOCK_PORTS.index(chain["clock"])) for chain in chains) + "};",
        "localparam string SCAN_CLOCK_NAME [SCAN_CHAINS] = '{"
        + ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};",
        "",
        "// QN of each flop, scan-in end at bit 0",
        "task automatic read_chain(input int chain, output logic [SCAN_MAX_LENGTH-1:0] state);",
        "  state = 'x;",
        "  case (chain)",
    ]
    for chain in chains:
        lines.append(f"    {chain['index']}: begin")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"      state[{position}] = dut.\\{flop} .QN;")
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "endtask", ""]
    path.write_text("\n".join(lines))


def write_flavours(path, cells, model_files):
    models = {}
    for model_file in model_files:
        text = Path(model_file).read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(0)
    copies = ["`timescale 1ns/10ps", "`celldefine"]
    for cell in sorted(cells):
        flavour = re.match(r"(\w+_ASAP7_75t_)(L|SL|R)$", cell)
        if not flavour:
            continue
        base = flavour.group(1) + "R"
        if base not in models:
            fail(f"no model for {cell} ({base})")
        if flavour.group(2) != "R":
            copies.append(re.sub(r"^module\s+\w+", f"module {cell}", models[base], count=1))
    copies += ["`endcelldefine", ""]
    path.write_text("\n\n".join(copies))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain record (7_place.chains)")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("models", nargs="+", help="kit cell models (R flavour)")
    args = parser.parse_args()

    for path in [args.chains, args.netlist, *args.models]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    chains = read_record(args.chains)
    cells, flops = read_netlist(args.netlist)
    check(chains, flops)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_include(out / "scan_chains.svh", chains)
    write_flavours(out / "cell_flavours.v", cells, args.models)
    lengths = sorted({chain["length"] for chain in chains})
    print(f"scan_chains: {len(chains)} chains, {len(flops)} flops, lengths {lengths}, "
          f"{len(cells)} cell types")


if __name__ == "__main__":
    main()
