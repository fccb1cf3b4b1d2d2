#!/usr/bin/env python3
"""Streams a finished fpn_corrector DEF to GDS, with the kit's cell layouts placed as instances."""

import argparse
import os
import re
import sys

import klayout.db as db

LABEL_DATATYPE = 2
METAL_LAYERS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}

# The SRAM abstracts have no layout in the kit. They stay as empty cells, which the
# checks treat as black boxes.
BLACK_BOXES = re.compile(r"^fakeram")

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45,
}


def platform_files(platform):
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128")]
    gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    return lefs, gds


def read_def(def_file, platform, lefs):
    # The technology file gives the platform's layer map. Its LEF paths are relative
    # to the DEF's folder, so they are replaced by absolute ones, or the vias are lost.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def def_contents(def_file):
    """Masters of the placed components, and the pin shapes as (name, layer, box in um)."""
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    shapes = []
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            placement = db.Trans(ORIENTATIONS[orientation], x, y)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = placement * db.Box(int(x1), int(y1), int(x2), int(y2))
                shapes.append((name, layer, box.to_dtype(1.0 / units)))
    return masters, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="fpn_corrector")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    lefs, cell_gds = platform_files(args.platform)
    missing = [path for path in lefs + cell_gds if not os.path.exists(path)]
    if missing:
        sys.exit(f"missing kit file: {', '.join(missing)}")

    layout = read_def(args.def_file, args.platform, lefs)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cell layouts
    # Every master that the DEF placed is emptied of its LEF abstract and filled with
    # the kit's drawing of the same name. The via cells of the DEF reader stay as they are.
    masters, pins = def_contents(args.def_file)
    library = db.Layout()
    for path in cell_gds:
        library.read(path)
    unknown = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            continue
        source = library.cell(name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif not BLACK_BOXES.match(name):
            unknown.append(name)
    if unknown:
        sys.exit(f"no layout for {len(unknown)} cell(s), such as {unknown[0]}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell(cell.cell_index())

    # Port labels
    # The checks find a port by a text with its name on the pin's metal. The DEF reader
    # names some labels after the net, so every port gets one with its own name.
    labelled = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labelled.add((shape.text_string.replace("\\", ""), layout.get_info(index).layer))
    added = 0
    for name, layer, box in pins:
        if layer not in METAL_LAYERS:
            sys.exit(f"pin {name} lies on {layer}, which the layer map does not hold")
        number = METAL_LAYERS[layer]
        if (name, number) in labelled:
            continue
        index = layout.layer(number, LABEL_DATATYPE)
        top.shapes(index).insert(db.DText(name, db.DTrans(box.center() - db.DPoint(0, 0))))
        labelled.add((name, number))
        added += 1

    layout.write(args.gds_file)
    print(f"Wrote {args.gds_file}: {len(pins)} pin shapes, {added} labels added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
