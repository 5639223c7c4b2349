# Top GDS merge

import os
import re
import sys
from pathlib import Path

import klayout.db as db

THRESHOLDS = ("R", "L", "SL")
PARTITIONS = ("hhd_slice", "hhd_rollup")


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def lef_size(path, name):
    found = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.S)
    if found is None:
        sys.exit(f"gds: {path} gives no size of {name}")
    return float(found.group(1)), float(found.group(2))


# DEF orientations as KLayout transformations about the origin
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def partition_places(def_path):
    """Die, and the lower-left corner and orientation of each partition instance, by master"""
    units = None
    die = None
    places = {name: [] for name in PARTITIONS}
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s.*\b(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            found = pattern.match(line)
            if found and found.group(1) in places:
                if found.group(4) not in ORIENTATIONS:
                    sys.exit(f"gds: unknown orientation {found.group(4)} in {line.strip()}")
                places[found.group(1)].append(
                    (int(found.group(2)) / units, int(found.group(3)) / units, found.group(4)))
    return die, places


def main():
    def_path, gds_path = sys.argv[1:3]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    # The reader takes relative LEF paths from the DEF's folder
    partition_lefs = {name: os.path.abspath(os.environ[f"{name.upper()}_LEF"]) for name in PARTITIONS}
    partition_gds = {name: os.environ[f"{name.upper()}_GDS"] for name in PARTITIONS}

    # Read the DEF with the platform's layer map, the kit's LEFs and the partitions' abstracts, and
    # no placement blockages, which are no mask layer
    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in THRESHOLDS]
    options.lefdef_config.lef_files = [str(path) for path in
                                       [platform / "lef" / "asap7_tech_1x_201209.lef", *cell_lefs,
                                        *partition_lefs.values()]]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell("hhd_top")
    if top is None:
        sys.exit(f"gds: {def_path} has no cell hhd_top")
    print(f"gds: read {def_path}, {top.child_instances()} instances in hhd_top")

    # Put the kit's layout into each standard cell
    library = db.Layout()
    for vt in THRESHOLDS:
        library.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: the cell library's unit {library.dbu} differs from the layout's {layout.dbu}")
    masters = macro_names(cell_lefs)
    replaced, missing = 0, []
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"gds: the kit has no layout for {', '.join(sorted(missing))}")
    print(f"gds: {replaced} cells from the kit's layouts")

    # Put each partition's own GDS in place of its abstract. Its standard cells are the kit's, so
    # those of the same name already in the layout stand for them.
    die, places = partition_places(def_path)
    for name in PARTITIONS:
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"gds: the layout has no instance of {name}")
        path = partition_gds[name]
        if not os.path.isfile(path):
            print(f"gds: no GDS of {name} at {path}, its abstract stays")
            continue
        own = db.Layout()
        own.read(path)
        clashes = [cell.name for cell in own.each_cell()
                   if cell.name != name and layout.cell(cell.name) is not None
                   and layout.cell(cell.name).bbox() != cell.bbox()]
        if clashes:
            sys.exit(f"gds: {path} draws {', '.join(sorted(clashes)[:5])} otherwise than the top")
        abstract.name = f"{name}_abstract"
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, merge)
        full = layout.cell(name)
        if full is None:
            sys.exit(f"gds: {path} has no cell {name}")
        width, height = lef_size(partition_lefs[name], name)
        # Rails may stand out of the outline by half their width
        box = full.dbbox()
        ends = (box.left, box.bottom, box.right - width, box.top - height)
        if max(abs(end) for end in ends) > 0.05:
            sys.exit(f"gds: {name} in {path} spans {box}, its abstract {width} x {height} um from the origin")
        # Place each instance anew from the DEF, since the reader mirrored the partitions about an
        # abstract that has no size. DEF gives the lower-left corner of the turned outline.
        count = sum(1 for instance in top.each_inst() if instance.cell_index == abstract.cell_index())
        if count != len(places[name]):
            sys.exit(f"gds: {count} instances of {name} in the layout, {len(places[name])} in the DEF")
        for instance in list(top.each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.delete()
        corners = []
        for x, y, orientation in places[name]:
            turn = db.DTrans(ORIENTATIONS[orientation])
            outline = turn * db.DBox(0, 0, width, height)
            trans = db.DTrans(db.DVector(x - outline.left, y - outline.bottom)) * turn
            top.insert(db.DCellInstArray(full.cell_index(), trans))
            placed = trans * db.DBox(0, 0, width, height)
            if abs(placed.left - x) > 1e-3 or abs(placed.bottom - y) > 1e-3:
                sys.exit(f"gds: {name} {orientation} lands at {placed}, the DEF gives ({x}, {y})")
            corners.append((x, y, orientation))
        layout.delete_cell(abstract.cell_index())
        print(f"gds: {len(corners)} instances of {name} take {path}")

    # Everything within the die, but for rails that stand out by half their width
    if not top.dbbox().inside(die.enlarged(0.05, 0.05)):
        sys.exit(f"gds: the layout spans {top.dbbox()}, beyond the die {die}")

    layout.write(gds_path)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
