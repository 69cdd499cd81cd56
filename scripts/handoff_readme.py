#!/usr/bin/env python3
"""usage: handoff_readme.py HANDOFF_FOLDER WORK_FOLDER"""
import re
import subprocess
import sys
import textwrap
from collections import Counter
from pathlib import Path

import klayout.db as db

TOP = "mangalore_bin"
RELEASE = "1.2"
SRAMS = ("fakeram_256x64", "fakeregfile_64x64")
# constraints by mode, grade and corner: the functional mode of each speed grade, and scan shift
CASES = [("func_fast", "ss", "SS"), ("func_fast", "ff", "FF"), ("func_standard", "ss", "SS"),
         ("func_standard", "ff", "FF"), ("shift", "ss", "SS"), ("shift", "ff", "FF")]
DESCRIPTIONS = {"func_fast": "functional constraints of the fast grade (833.3 ps, 1200 MHz)",
                "func_standard": "functional constraints of the standard grade (937.5 ps, 1066.7 MHz)",
                "shift": "scan shift constraints (10 ns)"}


def empty_srams(gds):
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        sys.exit(f"readme: {gds} has the top cells {[cell.name for cell in tops]}")
    placed = Counter(layout.cell(inst.cell_index).name for inst in tops[0].each_inst())
    found = {}
    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None or not cell.is_empty() or placed[name] == 0:
            sys.exit(f"readme: {name} is not an empty abstract placed in {gds}")
        found[name] = placed[name]
    return found


def lef_facts(lef):
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    supply = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}", text, re.M | re.S)
        if block is None:
            sys.exit(f"readme: {lef} has no pin {net}")
        supply[net] = (len(re.findall(r"^\s*RECT\b", block[1], re.M)),
                       sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", block[1], re.M))))
    return size[1], size[2], len(pins) - 2, supply


def operating_point(lib):
    text = lib.read_text()[:5000]
    voltage = re.search(r"nom_voltage\s*:\s*(\S+?);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(\S+?);", text)
    return f"{float(voltage[1]):g} V, {float(temperature[1]):g} C"


def figures(path):
    found = {"references": {}, "shifts": {}}
    for line in path.read_text().splitlines():
        key, *words = line.split()
        if key == "worst":
            found["setup"], found["hold"] = (float(word) for word in words)
        elif key == "reference":
            found["references"][words[0]] = (words[1], float(words[2]), float(words[3]))
        elif key == "shift":
            found["shifts"][tuple(words[:3])] = (float(words[3]), float(words[4]))
    return found


def source_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True)
        # make release renews the sign-off record in the checkout, which changes no hand-off file
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  ":!runs/signoff.csv"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "a tree outside a git checkout"
    return f"commit {head.stdout.strip()}" + (" with uncommitted changes" if changes.stdout.strip() else "")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, work = Path(sys.argv[1]), Path(sys.argv[2])
    srams = empty_srams(folder / f"{TOP}.gds")
    width, height, signal_pins, supply = lef_facts(folder / f"{TOP}.lef")

    files = [("file", "contents")]
    files += [
        (f"{TOP}.gds", "layout, from the final DEF and the kit's cell layouts"),
        (f"{TOP}.lef", f"abstract: {width} x {height} um, {signal_pins} signal pins, supply pins on "
                       f"{', '.join(supply['VDD'][1])}"),
        (f"{TOP}_ss.lib", f"timing model at SS ({operating_point(folder / f'{TOP}_ss.lib')})"),
        (f"{TOP}_ff.lib", f"timing model at FF ({operating_point(folder / f'{TOP}_ff.lib')})"),
        (f"{TOP}.v", "final netlist, fillers left out"),
        (f"{TOP}_pg.v", "the same with VDD and VSS on every cell and port, for LVS"),
        (f"{TOP}.spef", "parasitics of the final layout, for both corners (see Parasitics)"),
    ]
    files += [(f"{TOP}_{mode}_{process}.sdc", f"{DESCRIPTIONS[mode]} at {corner}") for mode, process, corner in CASES]

    resolved = [("mode", "corner", "clock", "reference arrival (ps)", "output credit (ps)", "worst setup, hold (ps)")]
    for mode, process, corner in CASES:
        found = figures(work / f"block_{mode}_{process}.txt")
        for clock, (pin, early, late) in found["references"].items():
            low, high = found["shifts"].get((clock, "output", "max"), (0.0, 0.0))
            resolved.append((mode, corner, clock, f"{early:.1f} early, {late:.1f} late", f"{-high:.1f} to {-low:.1f}",
                             f"{found['setup']:+.1f}, {found['hold']:+.1f}"))

    sram_text = " and ".join(f"{count} {name}" for name, count in srams.items())
    supply_text = f"{supply['VDD'][0]} straps of VDD and {supply['VSS'][0]} of VSS"
    layers = ", ".join(supply["VDD"][1])
    sections = [
        ("mangalore_bin hand-off views", "=", [
            f"mangalore_bin is the Mangalore-BIN binner hardened as one flat ASAP7 macro of {width} x {height} um, "
            f"release {RELEASE}, built from {source_commit()}. "
            "Every file here was written from the final database of one build by make handoff. Times are in ps "
            "and capacitances in fF, as in the kit's Liberty files."]),
        ("Files", "-", [table(files)]),
        ("Layout", "-", [
            f"The {sram_text} SRAM macros are abstracts without a layout of their own. Their cells are empty in "
            f"{TOP}.gds, so the top must merge the SRAM layouts into its own GDS under the same cell names. The "
            "LVS netlist holds them as cells of their own.",
            f"The supply pins are {supply_text}, 1.6 um wide, on {layers}, one pin for each net, and the "
            "abstract obstructs every layer up to M9 over the whole die, the pins included. The top must join "
            "every strap, since the block's drop was judged with all of them fed. A top grid built by pdngen on "
            "M8 and M9 stops short of the block and joins none of them. Pad straps across the block, with a "
            "pdngen grid of the block instance that connects M9 to Pad, join all of them from above, as the "
            "integration notes describe in their section Supply."]),
        ("Timing models", "-", [
            "The models were written in one session per corner from the block's timing with extracted "
            "parasitics and propagated clocks, and from the functional constraints without driving cells, so "
            "their arcs start at the block's pins. Their setup and hold arcs contain the block's derates, while "
            "the clock-to-output arcs are nominal. The top must therefore derate the block's cell delays by 5 % "
            "early and late, as its own cells, and apply no check derate to it. Clock uncertainty is left to "
            "the top."]),
        ("Parasitics", "-", [
            "The kit's extraction rules hold a single model, and the extraction scales no corner, so the slow "
            "corner with maximum RC and the fast corner with minimum RC are timed on the same extraction, as "
            f"sign-off does for this kit. {TOP}.spef is therefore the parasitics for both corners."]),
        ("Constraints", "-", [
            "The block's constraints set its port budgets against the mean clock arrival at the registers, "
            "through a reference register whose clock arrival differs by corner. The files here give every port "
            "delay as a number against the ideal edge of its clock, as the block's own timing resolved it, so "
            "there is one file for each mode and corner, and the functional mode has one for each speed grade: "
            "func_fast at 833.3 ps (1200 MHz) and func_standard at 937.5 ps (1066.7 MHz). The external delays "
            "are the same in both; the period and the bounds of the crossings and resets differ. A top takes "
            "the files of the grade at which it runs the block; the Liberty models, abstract, netlists and "
            "parasitics serve both. Input delays add the late arrival at the reference "
            "register for -max and the early one for -min. Output delays subtract the early arrival for -max "
            "and the late one for -min. The block's timing also removes the pessimism of the clock path that "
            "an output's launching register shares with the reference register, so each output delay carries "
            "that credit as well (in the table, its range over the outputs).",
            "The worst slack in the table is the block's own. make handoff times each file alone with the "
            "netlist and the parasitics, and fails unless the worst setup and hold slack and every port's slack "
            "agree with the block's timing under its own constraints to within 1 ps.",
            table(resolved)]),
    ]
    parts = []
    for title, underline, paragraphs in sections:
        parts.append(f"{title}\n{underline * len(title)}")
        for paragraph in paragraphs:
            parts.append(paragraph if paragraph.startswith("=") else textwrap.fill(paragraph, 78))
    text = "\n\n".join(parts) + "\n"
    (folder / "README.txt").write_text(text)
    print(f"readme: {folder / 'README.txt'}")


if __name__ == "__main__":
    main()
