#!/usr/bin/env python3
"""Utilization of the L-shaped core of fpn_corrector, in total and per quarter."""

import argparse
import json
import os
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}


def read_settings(path):
    """Plain `set name value` lines of flow/settings.tcl."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def kit_lefs(platform):
    lef_dir = os.path.join(platform, "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeram_256x64.lef", "fakeram_256x128.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def read_lef(paths):
    """Macro sizes, classes and pin directions, and the manufacturing grid."""
    macros = {}
    grid = None
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros, grid


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the floorplan checks need."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "rows": [], "special": [], "nets": {}, "wires": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [tuple(int(v) for v in pair) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            entry = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
            design["components"][unescape(name)] = entry

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
            name = block.split()[0]
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            entry = {"net": re.search(r"\+ NET (\S+)", block).group(1), "special": "+ SPECIAL" in block,
                     "direction": direction.group(1) if direction else "INPUT", "shapes": [], "placed": False}
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
            if place:
                entry["placed"] = True
                origin_x, origin_y = int(place.group(2)), int(place.group(3))
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\S+)(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                    entry["shapes"].append((layer, origin_x + int(x1), origin_y + int(y1),
                                            origin_x + int(x2), origin_y + int(y2)))
            design["pins"][name] = entry

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special"] = wire_shapes(section.group(1))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for block in re.split(r";\s*\n\s*- ", "\n" + section.group(1).strip().lstrip("- ")):
            name = block.split()[0] if block.split() else ""
            if not name:
                continue
            head = block.split("+")[0]
            connections = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            design["nets"][unescape(name)] = connections
            if "ROUTED" in block:
                design["wires"] += [(unescape(name),) + shape for shape in wire_shapes(block[block.index("+"):])]
    return design


def wire_shapes(text):
    """Rectangles of routed wires and the points of their vias, as (layer, x1, y1, x2, y2)."""
    shapes = []
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)?((?:\s*\+\s*SHAPE\s+\w+)?)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*\S*)+)")
    for layer, width, _, body in pattern.findall(text):
        half = int(width) // 2 if width else 0
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body):
            last_x, last_y = points[-1] if points else (0, 0)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        if len(points) == 1:
            shapes.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def outline(design):
    """Die box and the reentrant corner of the L (the notch is the north-east part)."""
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in design["die"] if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(design["die"]) != 6 or len(inner) != 1:
        raise ValueError("the die is not an L with one reentrant corner")
    return box, inner[0]


def component_box(entry, macros, dbu):
    """Placed outline of a component in microns."""
    width, height = macros[entry["master"]]["size"]
    if entry["orient"] in ROTATED:
        width, height = height, width
    x, y = entry["x"] / dbu, entry["y"] / dbu
    return x, y, x + width, y + height


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def utilization(design, macros, margin):
    """Cells, taps and macros over the core area of the L, in total and per quarter.
    Unplaced cells count in the total only."""
    dbu = design["dbu"]
    (x0, y0, x1, y1), (notch_x, notch_y) = outline(design)
    x0, y0, x1, y1, notch_x, notch_y = (v / dbu for v in (x0, y0, x1, y1, notch_x, notch_y))
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    quarters = {
        "north-west": (core[0], notch_y - margin, notch_x - margin, core[3]),
        "south-west": (core[0], core[1], notch_x, notch_y - margin),
        "south-east": (notch_x, core[1], core[2], notch_y - margin),
    }
    result = {}
    unplaced = {"cells_um2": 0.0, "macros_um2": 0.0}
    spare_area = 0.0
    for quarter, box in quarters.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        result[quarter] = {"core_um2": area, "cells_um2": 0.0, "macros_um2": 0.0}
    for name, entry in design["components"].items():
        master = macros.get(entry["master"])
        if master is None:
            raise ValueError(f"no LEF for {entry['master']}")
        if entry["master"].startswith("FILLER"):
            continue
        kind = "macros_um2" if master["class"] == "BLOCK" else "cells_um2"
        if name.startswith("spare_"):
            spare_area += master["size"][0] * master["size"][1]
        if entry["status"] == "UNPLACED":
            unplaced[kind] += master["size"][0] * master["size"][1]
            continue
        box = component_box(entry, macros, dbu)
        for quarter, quarter_box in quarters.items():
            result[quarter][kind] += overlap(box, quarter_box)
    total = {key: sum(q[key] for q in result.values()) + unplaced.get(key, 0.0)
             for key in ("core_um2", "cells_um2", "macros_um2")}
    result["L"] = total
    for entry in result.values():
        entry["utilization_pct"] = 100.0 * (entry["cells_um2"] + entry["macros_um2"]) / entry["core_um2"]
    total["spare_um2"] = spare_area
    total["without_spares_pct"] = 100.0 * (total["cells_um2"] - spare_area + total["macros_um2"]) / total["core_um2"]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros, _ = read_lef(kit_lefs(args.platform))
    design = read_def(args.def_file)
    result = utilization(design, macros, settings["die_margin"])

    print(f"{'area':12s} {'core um2':>10s} {'cells um2':>10s} {'macros um2':>11s} {'util %':>7s}")
    for name, entry in result.items():
        print(f"{name:12s} {entry['core_um2']:10.1f} {entry['cells_um2']:10.1f} "
              f"{entry['macros_um2']:11.1f} {entry['utilization_pct']:7.1f}")
    total = result["L"]
    print(f"L at {total['utilization_pct']:.2f}%: {total['spare_um2']:.1f} um2 of it are spare gates, "
          f"and {total['without_spares_pct']:.2f}% is left without them")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
