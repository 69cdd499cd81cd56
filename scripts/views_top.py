#!/usr/bin/env python3
"""usage: views_top.py BLOCK.lef TOP.v"""
import re
import sys
from collections import defaultdict
from pathlib import Path

BLOCK = "mangalore_bin"
TOP = "views_top"
PORT_BUFFER = "BUFx4_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx12f_ASAP7_75t_R"


def signal_pins(lef):
    text = lef.read_text()
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)[1].lower()
        pins.append((name, direction, use[1] if use else "SIGNAL"))
    if not pins:
        sys.exit(f"views_top: no signal pins in {lef}")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    pins = signal_pins(Path(sys.argv[1]))

    # buses by base name, widths from the highest bit
    widths = defaultdict(lambda: 0)
    directions = {}
    for name, direction, _ in pins:
        base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        widths[base] = max(widths[base], int(bit) + 1 if bit is not None else 0)
        directions[base] = direction

    lines = [f"module {TOP} ({', '.join(widths)});"]
    for base, width in widths.items():
        lines.append(f"  {directions[base]} {f'[{width - 1}:0] ' if width else ''}{base};")

    # every pin through one buffer, the clocks through a clock buffer
    wires = {}
    for index, (name, direction, use) in enumerate(pins):
        wire = wires[name] = f"block_{index}"
        lines.append(f"  wire {wire};")
        cell = CLOCK_BUFFER if use == "CLOCK" else PORT_BUFFER
        if direction == "input":
            lines.append(f"  {cell} buffer_{index} (.A({name}), .Y({wire}));")
        else:
            lines.append(f"  {cell} buffer_{index} (.A({wire}), .Y({name}));")

    # the block's buses as its model declares them, high bit first
    connections = []
    for base, width in widths.items():
        if width:
            bits = ", ".join(wires[f"{base}[{bit}]"] for bit in reversed(range(width)))
            connections.append(f"    .{base}({{{bits}}})")
        else:
            connections.append(f"    .{base}({wires[base]})")
    lines.append(f"  {BLOCK} block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"views_top: {len(pins)} pins, {sum(1 for pin in pins if pin[2] == 'CLOCK')} of them clocks")


if __name__ == "__main__":
    main()
