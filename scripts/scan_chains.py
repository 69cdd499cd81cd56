#!/usr/bin/env python3
# a chain inverts once at every scan flop, whose only output is QN, and once at every
# inverter that timing repair put on the scan path

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    with open(path) as file:
        text = file.read()
    body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
    for statement in body.split(";"):
        match = CELL.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module", "endmodule"):
            continue
        master, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            chains[int(fields[0])].append((int(fields[1]), fields[2]))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


def next_stops(net, chain, cells, loads):
    stops = []
    seen = {net}
    todo = [(net, 0)]
    while todo:
        current, inverters = todo.pop()
        if current == f"scan_out[{chain}]":
            stops.append((None, inverters))
        for name, pin in loads[current]:
            master, pins = cells[name]
            if master.startswith("SDF") and pin == "SI":
                stops.append((name, inverters))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                output = pins.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    todo.append((output, inverters + (1 if "INV" in master else 0)))
    return stops


def walk(chain, cells, loads):
    net = f"scan_in[{chain}]"
    flops = 0
    inverters = 0
    while True:
        stops = next_stops(net, chain, cells, loads)
        if len(stops) != 1:
            raise SystemExit(f"chain {chain}: {len(stops)} scan loads after {flops} flops on net {net}")
        name, found = stops[0]
        inverters += found
        if name is None:
            return flops, inverters
        flops += 1
        net = cells[name][1].get("QN")
        if net is None or flops > len(cells):
            raise SystemExit(f"chain {chain}: flop {name} has no QN net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    listed = read_chains(args.chains)
    if sorted(listed) != list(range(16)):
        raise SystemExit(f"the chain list names chains {sorted(listed)}, not 0 to 15")

    rows = []
    for chain in range(16):
        flops, inverters = walk(chain, cells, loads)
        length = len(listed[chain])
        rows.append((chain, length, length + inverters, flops, inverters))
        print(f"chain {chain}: {length} flops listed, {flops} on the path, {inverters} inverters")

    # the testbench reads the first three columns
    with open(args.output, "w") as file:
        file.write("# chain length inversions walked_flops inverters\n")
        for row in rows:
            file.write(" ".join(str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
