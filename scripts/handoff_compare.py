#!/usr/bin/env python3
"""usage: handoff_compare.py FOLDER MODE_CORNER..."""
import math
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
SLACKS = ("slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall")


def read_figures(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    figures = {"ports": {}}
    for line in path.read_text().splitlines():
        key, _, rest = line.partition(" ")
        if key == "port":
            name, *values = rest.split()
            figures["ports"][name] = dict(zip(figures["columns"], values))
        elif key == "columns":
            figures["columns"] = rest.split()
        elif key == "worst":
            figures["setup"], figures["hold"] = (float(value) for value in rest.split())
        else:
            figures[key] = rest
    if "setup" not in figures or not figures["ports"]:
        raise ValueError(f"{path} holds no timing")
    return figures


def slack(text):
    return math.inf if text == "INF" else -math.inf if text == "-INF" else float(text)


def difference(first, second):
    if first == second:
        return 0.0
    return abs(second - first)


def compare(folder, case):
    block = read_figures(folder / f"block_{case}.txt")
    readback = read_figures(folder / f"readback_{case}.txt")
    faults = []
    if set(block["ports"]) != set(readback["ports"]):
        faults.append("the port lists differ")
    worst_port = (0.0, "none", "")
    for name in sorted(set(block["ports"]) & set(readback["ports"])):
        for column in SLACKS:
            first = slack(block["ports"][name][column])
            second = slack(readback["ports"][name][column])
            gap = difference(first, second)
            if gap > worst_port[0] or math.isnan(gap):
                worst_port = (gap, name, column)
    setup_gap = difference(block["setup"], readback["setup"])
    hold_gap = difference(block["hold"], readback["hold"])
    print(f"{case}: setup {block['setup']:+.3f} against {readback['setup']:+.3f} ps, "
          f"hold {block['hold']:+.3f} against {readback['hold']:+.3f} ps, "
          f"largest port difference {worst_port[0]:.3f} ps ({worst_port[1]} {worst_port[2]})")
    for what, gap in (("worst setup", setup_gap), ("worst hold", hold_gap), ("a port slack", worst_port[0])):
        if not gap <= TOLERANCE_PS:
            faults.append(f"{what} differs by {gap:.3f} ps")
    return faults


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    failed = 0
    for case in sys.argv[2:]:
        try:
            faults = compare(folder, case)
        except ValueError as fault:
            faults = [str(fault)]
        for fault in faults:
            print(f"{case}: FAIL, {fault}")
        failed += bool(faults)
    passed = len(sys.argv) - 2 - failed
    print(f"handoff constraints: {passed} passed, {failed} failed (tolerance {TOLERANCE_PS:g} ps)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
