#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read_chains(path):
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, clock, inverted = line.split("\t")
        rows.append((int(chain), int(position), name, clock, int(inverted)))
    return rows


# The chain file then gives one chain a flop less than the netlist has.
def short_chains(path, rows, chain):
    flops = [row for row in rows if row[0] == chain and row[2] != "lockup"]
    dropped = flops[-1]
    lines = [line for line in path.read_text().splitlines(keepends=True)
             if not line.startswith(f"{dropped[0]}\t{dropped[1]}\t")]
    return "".join(lines), dropped


# An open scan input shifts unknowns down the rest of its chain.
def cut_scan_input(netlist, rows, chain):
    flops = [row for row in rows if row[0] == chain and row[2] != "lockup"]
    flop = flops[len(flops) // 2]
    # The chain file keeps the database's escapes; the netlist writes the name as one
    # escaped identifier.
    name = flop[2].replace("\\", "")
    start = netlist.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"scan_faults: {name} is not in the netlist")
    end = netlist.index(";", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI()", netlist[start:end])
    if count != 1:
        sys.exit(f"scan_faults: {name} has no SI pin")
    return netlist[:start] + instance + netlist[end:], flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--short-chain", type=int, default=5)
    parser.add_argument("--cut-chain", type=int, default=9)
    args = parser.parse_args()

    rows = read_chains(args.chains)
    args.out_dir.mkdir(parents=True, exist_ok=True)

    text, dropped = short_chains(args.chains, rows, args.short_chain)
    (args.out_dir / "short_chains.tsv").write_text(text)
    print(f"short_chains.tsv: chain {dropped[0]} loses position {dropped[1]} ({dropped[2]})")

    netlist, flop = cut_scan_input(args.netlist.read_text(), rows, args.cut_chain)
    (args.out_dir / "cut.v").write_text(netlist)
    print(f"cut.v: SI of chain {flop[0]} position {flop[1]} ({flop[2]}) left open")


if __name__ == "__main__":
    main()
