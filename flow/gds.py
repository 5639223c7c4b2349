# GDS merge of a routed level

import os
import re
import sys
from pathlib import Path

import klayout.db as db

MACROS = {"hhd_slice": "fakeregfile_128x64", "hhd_rollup": "fakeram_256x64"}
THRESHOLDS = ("R", "L", "SL")


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    level, def_path, gds_path = sys.argv[1:4]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    macro = MACROS[level]

    # Read the DEF with the platform's layer map and its LEFs by full path, and no placement
    # blockages, which are no mask layer
    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in THRESHOLDS]
    options.lefdef_config.lef_files = [str(path) for path in
                                       [platform / "lef" / "asap7_tech_1x_201209.lef", *cell_lefs, platform / "lef" / f"{macro}.lef"]]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(level)
    if top is None:
        sys.exit(f"gds: {def_path} has no cell {level}")
    print(f"gds: read {def_path}, {top.child_instances()} instances in {level}")

    # Read the kit's cell layouts
    library = db.Layout()
    for vt in THRESHOLDS:
        library.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: the cell library's unit {library.dbu} differs from the layout's {layout.dbu}")

    # Put the kit's layout into each cell, and leave the macro empty, since the kit has none for it
    masters = macro_names(cell_lefs) | {macro}
    replaced, missing = 0, []
    for cell in list(layout.each_cell()):
        name = cell.name
        if name not in masters:
            continue
        cell.clear()
        if name == macro:
            continue
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"gds: the kit has no layout for {', '.join(sorted(missing))}")
    print(f"gds: {replaced} cells from the kit's layouts, {macro} left empty")

    layout.write(gds_path)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
