#!/usr/bin/env python3

import argparse
import bisect
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
VOLTS = re.compile(r'^set ::so::volts "([^"]+)"$')
RESISTORS = re.compile(r"^Number of resistors\s*:\s*(\d+)\s*$", re.M)
NM_PER_UM = 1000
TOLERANCE_UM = 0.0005
PIN_LAYER = "M9"
VIA_LAYER = "M8"

# The drop analysis loads the grid with power_mw, instance by instance, so the via currents should
# add up to power_mw / volts within the four digits of the CSV. The bound is far wider than that
# and still catches a CSV of another run, currents in the wrong unit, or the rows of several pins lost.
LIMIT = 0.10


def fail(message):
    print(f"pin currents: FAIL, {message}")
    sys.exit(1)


def read_script(path):
    sources = None
    volts = None
    with open(path) as file:
        for line in file:
            if line.startswith("set ::so::sources "):
                sources = [(layer, *(int(value) / NM_PER_UM for value in box))
                           for layer, *box in SOURCE.findall(line)]
            elif line.startswith("set ::so::volts "):
                match = VOLTS.match(line.strip())
                try:
                    volts = float(match.group(1))
                except (AttributeError, ValueError):
                    fail(f"{path} has a supply that cannot be read: {line.strip()[:80]}")
    if not sources:
        fail(f"{path} lists no sources")
    if not volts or volts <= 0:
        fail(f"{path} gives no supply voltage")
    others = [layer for layer, *_ in sources if layer != PIN_LAYER]
    if others:
        fail(f"{path} has a source on {others[0]}, not on {PIN_LAYER}")
    return sorted(box for _, *box in sources), volts


def read_resistors(path):
    match = RESISTORS.search(path.read_text())
    if not match:
        fail(f"{path} gives no number of resistors")
    return int(match.group(1))


def pin_of(boxes, lefts, x, y):
    index = bisect.bisect_right(lefts, x + TOLERANCE_UM) - 1
    if index < 0:
        return None
    left, bottom, right, top = boxes[index]
    if x <= right + TOLERANCE_UM and bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM:
        return index
    return None


def read_currents(path, boxes):
    lefts = [box[0] for box in boxes]
    currents = [0.0] * len(boxes)
    vias = [0] * len(boxes)
    outside = [0, 0.0]
    strap = [0, 0.0]
    rows = 0
    with open(path) as file:
        if file.readline().rstrip("\n").split(",") != HEADER:
            fail(f"{path} line 1 is not the header {','.join(HEADER)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split(",")
            try:
                # a file cut short can end in a number that still parses, such as 9. for 9.146e-07
                if not line.endswith("\n") or len(fields) != len(HEADER) or not fields[0] or not fields[3]:
                    raise ValueError
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
            rows += 1

            # The analysis holds every M9 node inside a pin at the supply, so almost no current runs
            # along a strap and the pin's current is that of the V8 vias below it. The CSV gives
            # magnitudes only, so a via that carried current back up would add instead of subtract.
            layers = (fields[0], fields[3])
            if layers == (PIN_LAYER, PIN_LAYER):
                strap[0] += 1
                strap[1] += abs(current)
                continue
            if layers == (VIA_LAYER, PIN_LAYER):
                x, y = x1, y1
            elif layers == (PIN_LAYER, VIA_LAYER):
                x, y = x0, y0
            else:
                continue
            pin = pin_of(boxes, lefts, x, y)
            if pin is None:
                outside[0] += 1
                outside[1] += abs(current)
                continue
            currents[pin] += abs(current)
            vias[pin] += 1
    return currents, vias, outside, strap, rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) for value, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="a sign-off output folder")
    parser.add_argument("--net", action="append", help="a supply net, once for each; default VDD and VSS")
    arguments = parser.parse_args()
    nets = arguments.net or ["VDD", "VSS"]

    folder = arguments.signoff / "ir"
    report = arguments.signoff / "report.json"
    for path in [report] + [folder / f"{net}{suffix}" for net in nets for suffix in (".tcl", ".current.csv", ".log")]:
        if not path.is_file():
            fail(f"{path} is missing")
    try:
        power_mw = float(json.loads(report.read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{report} has no power_mw")

    print(f"pin currents: {arguments.signoff}")
    print(f"power_mw: {power_mw:.2f}")
    print()

    failures = []
    for net in nets:
        boxes, volts = read_script(folder / f"{net}.tcl")
        currents, vias, outside, strap, rows = read_currents(folder / f"{net}.current.csv", boxes)
        resistors = read_resistors(folder / f"{net}.log")
        if rows != resistors:
            fail(f"{folder / f'{net}.current.csv'} holds {rows:,} resistors, the analysis log {resistors:,}")

        empty = [index + 1 for index, count in enumerate(vias) if not count]
        if empty:
            left, _, right, _ = boxes[empty[0] - 1]
            fail(f"{len(empty)} of the {len(boxes)} {net} pins meet no {VIA_LAYER}-{PIN_LAYER} via,"
                 f" pin {empty[0]} at x = {(left + right) / 2:.2f} um first")

        # per pin
        milliamps = [current * 1e3 for current in currents]
        print(f"{net}: {len(boxes)} {PIN_LAYER} pins at {volts:g} V, {rows:,} resistors,"
              f" {sum(vias):,} {VIA_LAYER}-{PIN_LAYER} vias under the pins")
        table(["pin", "x um", "vias", "mA"],
              [[index + 1, f"{(box[0] + box[2]) / 2:.2f}", f"{count:,}", f"{value:.3f}"]
               for index, (box, count, value) in enumerate(zip(boxes, vias, milliamps))])

        # summary
        total = sum(milliamps)
        expected = power_mw / volts
        error = total / expected - 1
        low = min(range(len(milliamps)), key=milliamps.__getitem__)
        high = max(range(len(milliamps)), key=milliamps.__getitem__)
        print(f"{net} total: {total:.2f} mA, mean {total / len(milliamps):.3f} mA,"
              f" minimum {milliamps[low]:.3f} mA (pin {low + 1}), maximum {milliamps[high]:.3f} mA (pin {high + 1})")
        print(f"{net} against power_mw / volts: {total:.2f} mA against {expected:.2f} mA, {100 * error:+.3f} %")
        print(f"{net} vias outside the pins: {outside[0]:,} with {outside[1] * 1e3:.4f} mA")
        print(f"{net} {PIN_LAYER} strap segments: {strap[0]:,} with {strap[1] * 1e3:.2e} mA")
        print()
        if abs(error) > LIMIT:
            failures.append(f"{net} total {total:.2f} mA misses {expected:.2f} mA by {100 * error:+.1f} %")

    if failures:
        fail(", ".join(failures) + f", more than {100 * LIMIT:.0f} %")
    print("pin currents: done")


if __name__ == "__main__":
    main()
