#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power groups: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    power = {}
    masters = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} line 1 is not the header {' '.join(COLUMNS)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12) + 1e-15:
                fail(f"{path} line {number}: the parts do not add up to the total")
            power[fields[0]] = total * 1e3
            masters[fields[0]] = fields[1]
    if not power:
        fail(f"{path} holds no instances")
    return power, masters


def read_netlist(path):
    if not path.is_file():
        fail(f"{path} is missing")
    cells = {}
    loads = defaultdict(list)
    text = path.read_text()
    if not text.lstrip().startswith("module"):
        fail(f"{path} is not a Verilog netlist")
    body = text.split(");", 1)[1]
    for statement in body.split(";"):
        match = CELL.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "module", "endmodule", "assign"):
            continue
        master, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not cells:
        fail(f"{path} holds no cells")
    return cells, loads


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rates = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
            try:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
    if not rates:
        fail(f"{path} holds no activity")
    return rates


def trace_clocks(clocks, cells, loads):
    # Walk forward from each clock port. A flop reached only through buffers, inverters and the
    # configuration clock mux runs free, and one behind any clock gate is gated. The mux is an AO22
    # like any other, so it is known by the name of its wrapper.
    root = {}
    gated = {}
    network = set()
    todo = []
    for clock in clocks:
        if clock not in loads:
            fail(f"clock port {clock} drives nothing in the netlist")
        todo.append((clock, clock, False))
    seen = set()
    while todo:
        net, clock, behind_gate = todo.pop()
        if (net, behind_gate) in seen:
            continue
        seen.add((net, behind_gate))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if BUFFER.match(master) and pin == "A":
                output, through_gate = pins.get("Y"), behind_gate
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output, through_gate = pins.get("GCLK"), True
            elif "clock_mux" in name and pin in ("A1", "B1"):
                output, through_gate = pins.get("Y"), behind_gate
            else:
                if FLOP.match(master) and pin == "CLK":
                    root[name] = clock
                    gated[name] = gated.get(name, False) or behind_gate
                continue
            network.add(name)
            if output:
                todo.append((output, clock, through_gate))
    return root, gated, network


def unit_of(name):
    first = name.split(".", 1)[0]
    if "." in name and first.startswith("u_"):
        return first[2:]
    if re.match(r"^_\d", name):
        return "(top)"
    if name.startswith("clkbuf_"):
        return "(clock tree)"
    if re.match(r"^hold\d", name):
        return "(hold buffers)"
    if re.match(r"^(input|output)\d+$|^scan_out_buffer_", name):
        return "(port buffers)"
    return "(repair)"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="a sign-off output folder")
    parser.add_argument("--netlist", type=Path, help="default: the folder's layout/final.v")
    parser.add_argument("--limits", type=Path, required=True,
                        help="TOML whose [power] macro_mw sets each macro's estimate")
    parser.add_argument("--clock", action="append", required=True, help="a clock port, once for each")
    arguments = parser.parse_args()

    power, masters = read_table(arguments.signoff / "power" / "instances.tsv")
    cells, loads = read_netlist(arguments.netlist or arguments.signoff / "layout" / "final.v")
    rates = read_activity(arguments.signoff / "activity" / "activity.tcl")
    for clock in arguments.clock:
        if not rates.get(clock):
            fail(f"clock port {clock} has no activity")
    if not arguments.limits.is_file():
        fail(f"{arguments.limits} is missing")
    estimates = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw", {})

    # the table and the netlist must hold the same cells
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"the power table lacks {len(missing)} cells of the netlist, {missing[0]} first")
    extra = [name for name in power if name not in cells and not PHYSICAL.match(masters[name])]
    if extra:
        fail(f"the netlist lacks {len(extra)} cells of the power table, {extra[0]} first")
    physical = [name for name in power if PHYSICAL.match(masters[name])]
    if any(power[name] != 0.0 for name in physical):
        fail("a filler or tap cell draws power")

    root, gated, network = trace_clocks(arguments.clock, cells, loads)
    unclocked = [name for name, (master, _) in cells.items() if FLOP.match(master) and name not in root]
    if unclocked:
        fail(f"no clock port reaches {len(unclocked)} flops, {unclocked[0]} first")

    # groups
    groups = ["macros, Liberty", "macros, specification estimate", "flops, free-running", "flops, gated",
              "buffers and inverters", "other logic and clock gates"]
    group_power = dict.fromkeys(groups, 0.0)
    group_cells = dict.fromkeys(groups, 0)
    clock_flops = defaultdict(lambda: defaultdict(float))
    macros = []
    units = defaultdict(lambda: defaultdict(float))
    for name, (master, pins) in cells.items():
        unit = units[unit_of(name)]
        unit["cells"] += 1
        unit["mW"] += power[name]
        if not STANDARD.search(master):
            if master not in estimates:
                fail(f"macro {master} ({name}) has no estimate under [power] macro_mw")
            group = "macros, Liberty"
            group_power["macros, specification estimate"] += estimates[master]
            macros.append((name, master, power[name], estimates[master]))
        elif FLOP.match(master):
            clock_rate = rates[root[name]]
            clock_pin = rates.get(f"{name}.CLK")
            data_pins = [rates[f"{name}.{pin}"] for pin in ("Q", "QN") if f"{name}.{pin}" in rates]
            if clock_pin is None or not data_pins:
                fail(f"flop {name} has no activity")
            kind = "gated" if gated[name] else "free"
            group = "flops, gated" if gated[name] else "flops, free-running"
            for tally in (unit, clock_flops[root[name]]):
                tally[f"{kind} flops"] += 1
                tally[f"{kind} mW"] += power[name]
                tally[f"{kind} clock"] += clock_pin / clock_rate
                tally[f"{kind} data"] += 2 * max(data_pins) / clock_rate
        elif BUFFER.match(master):
            group = "buffers and inverters"
        else:
            group = "other logic and clock gates"
        group_cells[group] += 1
        group_power[group] += power[name]

    total = sum(power.values())
    estimate = group_power["macros, specification estimate"]
    report = arguments.signoff / "report.json"
    if not report.is_file():
        fail(f"{report} is missing, so the total cannot be compared")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures or "clock_power_mw" not in figures:
        fail(f"{report} has no power_mw or clock_power_mw")
    if abs(total + estimate - figures["power_mw"]) > 0.005:
        fail(f"the table and the estimate give {total + estimate:.3f} mW against power_mw {figures['power_mw']:.3f}")

    print(f"power source: {arguments.signoff}")
    print(f"power instances: {len(power)} in the table, {len(cells)} in the netlist,"
          f" {len(physical)} fill and tap cells")
    print(f"power total: {total + estimate:.2f} mW, {total:.2f} mW from the table and {estimate:.2f} mW of macro"
          f" estimate, power_mw {figures['power_mw']:.2f}")
    print()

    rows = [[group, f"{group_power[group]:.2f}", f"{group_cells[group]:,}" if group_cells[group] else ""]
            for group in groups]
    rows.append(["total", f"{total + estimate:.2f}", f"{sum(group_cells.values()):,}"])
    table("groups", ["group", "mW", "cells"], rows)

    # clock network
    kinds = {"buffers and inverters": [], "clock gates": [], "clock mux": []}
    for name in network:
        master = cells[name][0]
        if BUFFER.match(master):
            kinds["buffers and inverters"].append(name)
        elif CLOCK_GATE.match(master):
            kinds["clock gates"].append(name)
        else:
            kinds["clock mux"].append(name)
    rows = [[kind, f"{sum(power[name] for name in members):.3f}", f"{len(members):,}"]
            for kind, members in kinds.items()]
    rows.append(["total", f"{sum(power[name] for name in network):.3f}", f"{len(network):,}"])
    table(f"clock network (clock_power_mw {figures['clock_power_mw']:.3f})", ["kind", "mW", "cells"], rows)

    # The clock share is the flop's clock transitions against its clock port's, and the data
    # toggles are output transitions per cycle of that port.
    def flop_columns(tally):
        row = []
        for kind in ("free", "gated"):
            flops = int(tally[f"{kind} flops"])
            row += [f"{flops:,}", f"{tally[f'{kind} mW']:.3f}"]
            row += [f"{tally[f'{kind} clock'] / flops:.3f}" if flops else "",
                    f"{tally[f'{kind} data'] / flops:.3f}" if flops else ""]
        return row

    flop_header = ["free-running", "mW", "clock share", "data toggles", "gated", "mW", "clock share", "data toggles"]
    rows = [[clock, f"{rates[clock] / 2e6:.1f}"] + flop_columns(clock_flops[clock])
            for clock in arguments.clock]
    table("flops by clock", ["clock", "MHz"] + flop_header, rows)

    rows = [[name, master, f"{liberty:.3f}", f"{specified:.3f}"] for name, master, liberty, specified in sorted(macros)]
    rows.append(["total", "", f"{sum(row[2] for row in macros):.3f}", f"{estimate:.3f}"])
    table("macros", ["instance", "cell", "Liberty mW", "estimate mW"], rows)

    rows = [[name, f"{int(units[name]['cells']):,}", f"{units[name]['mW']:.3f}"] + flop_columns(units[name])
            for name in sorted(units, key=lambda unit: -units[unit]["mW"])]
    rows.append(["total", f"{len(cells):,}", f"{total:.3f}"] + [""] * len(flop_header))
    table("units, macros at their Liberty power", ["unit", "cells", "mW"] + flop_header, rows)
    print("power groups: done")


if __name__ == "__main__":
    main()
