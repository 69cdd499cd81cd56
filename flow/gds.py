#!/usr/bin/env python3
"""usage: PLATFORM_DIR=... GDS_ALLOW_EMPTY=REGEXP gds.py DEF OUT.gds"""
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_files(platform):
    lef = platform / "lef"
    return [lef / "asap7_tech_1x_201209.lef"] + [
        lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")
    ] + [lef / "fakeram_256x64.lef", lef / "fakeregfile_64x64.lef"]


def macro_names(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, out_file = Path(sys.argv[1]), Path(sys.argv[2])
    platform = Path(os.environ["PLATFORM_DIR"])
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", r"^$"))

    # the technology's reader settings, with absolute LEF paths
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefs = lef_files(platform)
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(str(def_file), options)
    if layout.dbu != technology.dbu:
        sys.exit(f"gds: the DEF was read at {layout.dbu} um, the kit's unit is {technology.dbu} um")

    # cell layouts of the kit
    library = db.Layout()
    for path in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
        library.read(str(path))
    library_cells = {cell.name: cell for cell in library.each_cell()}

    # every LEF macro that the design places takes its layout, or stays empty where allowed
    macros = macro_names(lefs)
    replaced, emptied, missing = 0, [], []
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        cell.clear()
        if cell.name in library_cells:
            cell.copy_tree(library_cells[cell.name])
            replaced += 1
        elif allow_empty.search(cell.name):
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: expected one top cell, found {len(top)}")
    layout.write(str(out_file))
    print(f"gds: {top[0].name} with {replaced} cell layouts, empty abstracts for {', '.join(sorted(emptied)) or 'none'}")


if __name__ == "__main__":
    main()
