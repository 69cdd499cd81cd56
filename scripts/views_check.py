#!/usr/bin/env python3
"""usage: views_check.py HANDOFF_WORK VIEWS_WORK"""
import math
import re
import sys
from pathlib import Path

CORNERS = (("ss", "SS"), ("ff", "FF"))
INTERFACES = (
    ("m_axi_*", r"^m_axi_"),
    ("vreq_*, pret_*", r"^(vreq|pret)_"),
    ("draw_*", r"^draw_"),
    ("reg_*", r"^reg_"),
    ("scan_in, scan_out", r"^scan_(in|out)"),
)
SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_STRAPS = 45
# figure, direction, the worst of a group
FIGURES = (
    ("setup required", "input", "setup", min),
    ("hold required", "input", "hold", max),
    ("clock to output, late", "output", "late", max),
    ("clock to output, early", "output", "early", min),
)


def number(text):
    return math.inf if text == "INF" else -math.inf if text == "-INF" else float(text)


def block_figures(path):
    """Boundary figures of the block's own timing, from the ideal clock edge at its port."""
    if not path.is_file():
        sys.exit(f"views_check: {path} is missing")
    columns, found = None, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "columns":
            columns = words[1:]
        elif words[0] == "port":
            row = dict(zip(columns, words[2:]))
            edges = ("rise", "fall")
            if row["direction"] == "input":
                setup = [number(row[f"arrival_max_{edge}"]) + number(row[f"slack_max_{edge}"])
                         for edge in edges if row[f"slack_max_{edge}"] != "INF"]
                hold = [number(row[f"arrival_min_{edge}"]) - number(row[f"slack_min_{edge}"])
                        for edge in edges if row[f"slack_min_{edge}"] != "INF"]
                found[words[1]] = {"setup": min(setup, default=None), "hold": max(hold, default=None)}
            elif any(row[f"slack_max_{edge}"] != "INF" for edge in edges):
                found[words[1]] = {"late": max(number(row[f"arrival_max_{edge}"]) for edge in edges),
                                   "early": min(number(row[f"arrival_min_{edge}"]) for edge in edges)}
    if not found:
        sys.exit(f"views_check: {path} holds no ports")
    return found


def top_figures(path):
    """Boundary figures at the block's pins in the top, from the arrival at its clock pin."""
    if not path.is_file():
        sys.exit(f"views_check: {path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "pin":
            values = [None if word == "-" else float(word) for word in words[4:]]
            found[words[1]] = dict(zip(("setup", "hold", "late", "early"), values))
    if not found:
        sys.exit(f"views_check: {path} holds no pins")
    return found


def compare(own, plain, top, pattern, direction, key, worst):
    names = [name for name in top if re.match(pattern, name)
             and own.get(name, {}).get(key) is not None and top[name].get(key) is not None
             and (key in ("setup", "hold")) == (direction == "input")]
    if not names:
        return None
    gaps = [top[name][key] - own[name][key] for name in names]
    return (len(names), worst(own[name][key] for name in names), worst(plain[name][key] for name in names),
            worst(top[name][key] for name in names), min(gaps), max(gaps))


def supply_faults(lines):
    """Every supply strap of each net joined by the top grid, and each net one piece with a port."""
    faults = []
    for net in SUPPLY_NETS:
        joined = [re.fullmatch(rf"supply {net}: (\d+) of (\d+) pin shapes joined by the top grid, .*", line)
                  for line in lines]
        joined = [found for found in joined if found]
        if len(joined) != 1:
            faults.append(f"{net}: no count of joined pin shapes")
        elif (int(joined[0][1]), int(joined[0][2])) != (SUPPLY_STRAPS, SUPPLY_STRAPS):
            faults.append(f"{net}: {joined[0][1]} of {joined[0][2]} pin shapes joined, "
                          f"{SUPPLY_STRAPS} of {SUPPLY_STRAPS} needed")
        whole = [re.fullmatch(rf"supply {net}: check_power_grid passes, one piece, top ports (\d+)", line)
                 for line in lines]
        whole = [found for found in whole if found]
        if len(whole) != 1 or int(whole[0][1]) == 0:
            faults.append(f"{net}: the grid is not one piece with a port of the top")
    return faults


def list_table(rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    handoff_work, views_work = Path(sys.argv[1]), Path(sys.argv[2])
    figures = {}
    for process, _ in CORNERS:
        figures[process] = [block_figures(handoff_work / f"block_func_fast_{process}.txt"),
                            block_figures(views_work / f"block_views_{process}.txt"),
                            top_figures(views_work / f"top_{process}.txt"),
                            top_figures(views_work / f"top_{process}_underated.txt")]

    # the block's own timing against the top, by interface and corner
    rows = [("ports", "figure (ps)") + tuple(f"{label} {corner}" for _, corner in CORNERS
                                             for label in ("block", "top", "top - block"))]
    plain_rows = [("figure (ps)",) + tuple(f"{label}, {corner}" for _, corner in CORNERS
                                          for label in ("no drivers - block", "top - no drivers"))]
    plain_gaps = {}
    for label, pattern in INTERFACES:
        for figure, direction, key, worst in FIGURES:
            row = []
            for process, corner in CORNERS:
                own, plain, top, _ = figures[process]
                found = compare(own, plain, top, pattern, direction, key, worst)
                if found is None:
                    break
                count, block, _, in_top, low, high = found
                row += [f"{block:.1f}", f"{in_top:.1f}", f"{low:+.1f} to {high:+.1f}"]
                plain_gaps.setdefault((figure, corner, 0), []).extend(
                    compare(own, own, plain, pattern, direction, key, worst)[4:])
                plain_gaps.setdefault((figure, corner, 1), []).extend(
                    compare(plain, plain, top, pattern, direction, key, worst)[4:])
            if row:
                rows.append((f"``{label}`` ({count})", figure, *row))
    for figure, *_ in FIGURES:
        plain_rows.append((figure,) + tuple(
            f"{min(plain_gaps[(figure, corner, step)]):+.1f} to {max(plain_gaps[(figure, corner, step)]):+.1f}"
            for _, corner in CORNERS for step in (0, 1)))

    lines = []
    for process, corner in CORNERS:
        _, _, top, underated = figures[process]
        lost = [underated[name]["late"] - top[name]["late"] for name in top if top[name]["late"] is not None]
        lines.append(f"Without the top's derates on the block's cell, clock to output reads "
                     f"{-max(lost):.1f} to {-min(lost):.1f} ps earlier at {corner}.")
    supply_path = views_work / "top_supply.txt"
    if not supply_path.is_file():
        sys.exit(f"views_check: {supply_path} is missing")
    supply = supply_path.read_text().splitlines()
    faults = supply_faults(supply)
    text = "\n\n".join([list_table(rows, (20, 20, 8, 8, 12, 8, 8, 12)),
                         list_table(plain_rows, (24, 19, 19, 19, 19)),
                         "\n".join(lines),
                         "::\n\n" + "\n".join(f"   {line}" for line in supply)]) + "\n"
    (views_work / "summary.rst").write_text(text)
    print(text)
    if faults:
        sys.exit("\n".join(f"views_check: {fault}" for fault in faults))


if __name__ == "__main__":
    main()
