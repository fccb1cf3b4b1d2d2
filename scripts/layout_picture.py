#!/usr/bin/env python3
"""Small PNG of a placed or routed fpn_corrector layout, drawn from its DEF."""

import argparse
import colorsys
import math
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

# Cells by unit, from the hierarchical instance names
SLICE_COUNT = 8
SLICE_NAME = re.compile(r"slice\[(\d+)\]\.u_slice\.(u_\w+)?")
MAP_PARTS = ("u_dark_decoder", "u_gain_decoder", "u_dark_fifo", "u_gain_fifo")
UNIT_PREFIXES = [
    ("tracker", ("u_tracker0.", "u_tracker1.", "u_scale.")),
    ("store", ("u_store.", "u_fill.")),
    ("control", ("u_frame_ctrl.", "u_regs.", "u_status_cdc.", "u_config_cdc.", "u_rst_")),
]
NOT_DRAWN = re.compile(r"^(FILLER_|TAP_TAPCELL_|PHY_EDGE_ROW_)")
SPARE_NAME = re.compile(r"^spare_(\w+)_[a-z0-9]+_\d+$")

# Ports by interface
PIN_GROUPS = [
    ("pixel in", re.compile(r"^pix_in_")),
    ("pixel out", re.compile(r"^pix_out_")),
    ("map stream", re.compile(r"^map_")),
    ("register port", re.compile(r"^reg_(req|write|ack|addr|wdata|rdata)")),
    ("clocks, resets", re.compile(r"^\w+_(clk|rst_n)$")),
    ("scan", re.compile(r"^(scan_|test_mode$)")),
]

# DEF orientation as KLayout rotation code and mirror flag
DEF_ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}

WIRE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def hex_colour(text):
    return np.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=float) / 255.0


def hsv_colour(hue, saturation, value):
    return np.array(colorsys.hsv_to_rgb(hue / 360.0, saturation, value))


# Palette
# Lane slices run from blue to yellow, west to east. Their decoders and FIFOs take a darker
# shade of the same hue. Red, pink and purple stay free for the other units.
SLICE_HUES = np.linspace(235, 50, SLICE_COUNT)
UNIT_COLOURS = {}
for index, hue in enumerate(SLICE_HUES):
    UNIT_COLOURS[f"slice{index}"] = hsv_colour(hue, 0.55, 1.0)
    UNIT_COLOURS[f"slice{index}_map"] = hsv_colour(hue, 0.9, 0.7)
UNIT_COLOURS.update({
    "tracker": hex_colour("#d62728"),
    "store": hex_colour("#7b3294"),
    "control": hex_colour("#f768a1"),
    "rest": hex_colour("#9a9a9a"),
})
PIN_COLOURS = {
    "pixel in": hex_colour("#0b3d91"),
    "pixel out": hex_colour("#00a087"),
    "map stream": hex_colour("#d6278e"),
    "register port": hex_colour("#a0522d"),
    "clocks, resets": hex_colour("#e0301e"),
    "scan": hex_colour("#111111"),
}
LAYER_COLOURS = {
    "M2": hex_colour("#c4c4c4"), "M3": hex_colour("#a8a8a8"), "M4": hex_colour("#4e9a4a"),
    "M5": hex_colour("#2f6fb5"), "M6": hex_colour("#e0651b"), "M7": hex_colour("#6a3d9a"),
}
BACKGROUND = hex_colour("#ffffff")
CORE = hex_colour("#f2f1ec")
INK = hex_colour("#222222")
MACRO_FILL = hex_colour("#d9d4c7")
NEW_CELL = hex_colour("#000000")
NEW_CELL_HALO = hex_colour("#ffffff")
SPARE = hex_colour("#ff7f0e")
USED_SPARE = hex_colour("#ff00ff")


def read_used(path):
    """Instance names of an ECO's used spares, from its tab-separated list of instance, cell and function."""
    names = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].strip():
                sys.exit(f"{path} line {number}: not instance, cell and function separated by tabs")
            names.append(fields[0].strip())
    return names


def unit_of(name):
    name = name.replace("\\", "")
    match = SLICE_NAME.match(name)
    if match:
        index = int(match.group(1))
        return f"slice{index}_map" if match.group(2) in MAP_PARTS else f"slice{index}"
    for unit, prefixes in UNIT_PREFIXES:
        if name.startswith(prefixes):
            return unit
    return "rest"


# LEF sizes
def read_lef_sizes(paths):
    sizes = {}
    pitches = {}
    for path in paths:
        macro = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "PITCH" and layer is not None and macro is None:
                    pitches[layer] = float(words[1])
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pitches


# DEF reading
def def_sections(path, wanted):
    """Yield (section, statement) for DESIGN, UNITS, DIEAREA and every statement of the wanted sections."""
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None and not statement:
                if words[0] in wanted:
                    section = words[0]
                    continue
                if words[0] not in ("DESIGN", "UNITS", "DIEAREA"):
                    continue
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []
                if section in ("DESIGN", "UNITS", "DIEAREA"):
                    section = None


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN_RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
WIRE_PATH = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")


def read_def(path, wires):
    layout = {"design": None, "units": None, "die": None, "components": [], "pins": [], "power_pins": 0, "wires": {}}
    wanted = ("COMPONENTS", "PINS") + (("NETS",) if wires else ())
    for section, text in def_sections(path, wanted):
        if section == "DESIGN":
            layout["design"] = text.split()[1]
        elif section == "UNITS":
            layout["units"] = int(text.split()[3])
        elif section == "DIEAREA":
            points = [(int(x), int(y)) for x, y in POINT.findall(text)]
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            layout["die"] = points
        elif section == "COMPONENTS":
            words = text.split()
            placement = PLACEMENT.search(text)
            if placement is None:
                sys.exit(f"unplaced component {words[1]}")
            layout["components"].append((words[1], words[2], int(placement.group(2)),
                                         int(placement.group(3)), placement.group(4)))
        elif section == "PINS":
            name = text.split()[1]
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                layout["power_pins"] += 1
                continue
            placement = PLACEMENT.search(text)
            rect = PIN_RECT.search(text)
            if placement is None or rect is None:
                sys.exit(f"pin {name} has no placed shape")
            box = db.Box(*(int(value) for value in rect.group(2, 3, 4, 5)))
            rotation, mirror = DEF_ORIENTATIONS[placement.group(4)]
            trans = db.Trans(rotation, mirror, int(placement.group(2)), int(placement.group(3)))
            layout["pins"].append((name, trans * box))
        elif section == "NETS":
            for layer, points in WIRE_PATH.findall(text):
                previous = None
                for x, y in POINT.findall(points):
                    if previous is None:
                        current = (int(x), int(y))
                    else:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        layout["wires"].setdefault(layer, []).append(previous + current)
                    previous = current
    if None in (layout["design"], layout["units"], layout["die"]):
        sys.exit(f"{path}: no DESIGN, UNITS or DIEAREA")
    return layout


class Canvas:
    """RGB picture in which one pixel is PIXEL units, y up, drawn from KLayout regions."""

    PIXEL = 1000

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rgb = np.tile(BACKGROUND, (height, width, 1))

    def coverage(self, region):
        area = region.rasterize(db.Point(0, 0), db.Vector(self.PIXEL, self.PIXEL),
                                db.Vector(self.PIXEL, self.PIXEL), self.width, self.height)
        return np.clip(np.array(area) / float(self.PIXEL * self.PIXEL), 0.0, 1.0)

    def paint(self, region, colour, alpha=1.0):
        cover = self.coverage(region)[..., None] * alpha
        self.rgb = self.rgb * (1.0 - cover) + np.asarray(colour) * cover

    def blend(self, cover, colour_image):
        cover = cover[..., None]
        self.rgb = self.rgb * (1.0 - cover) + colour_image * cover

    def write_png(self, path, notes):
        # 64 levels a channel keep the file small and show no banding.
        levels = np.rint(np.clip(self.rgb[::-1], 0.0, 1.0) * 63.0)
        pixels = np.rint(levels * 255.0 / 63.0).astype(np.uint8)
        bgra = np.concatenate([pixels[..., ::-1], np.full((self.height, self.width, 1), 255, np.uint8)], axis=2)
        header = np.array([self.width, self.height], dtype="<u4").tobytes()
        buffer = lay.PixelBuffer.from_bytes(header + bgra.tobytes())
        buffer.transparent = False
        png = buffer.to_png_data()

        # Text chunks before IEND
        end = png.rindex(b"IEND") - 4
        chunks = b""
        for key, value in notes.items():
            body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
            chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
        with open(path, "wb") as picture:
            picture.write(png[:end] + chunks + png[end:])


def smooth(array, radius):
    """Box blur of the given radius in pixels, along both axes."""
    kernel = np.ones(2 * radius + 1) / (2 * radius + 1)
    for axis in (0, 1):
        array = np.apply_along_axis(np.convolve, axis, array, kernel, mode="same")
    return array


def px(value):
    return int(round(value * Canvas.PIXEL))


def text_region(text, height, x, y, anchor="left", rotate=False):
    """Text of the given pixel height with its anchor point at pixel (x, y)."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height * Canvas.PIXEL / 800.0)
    box = region.bbox()
    shift_x = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor]
    region.move(shift_x, -box.center().y)
    if rotate:
        region.transform(db.Trans.R90)
    region.move(px(x), px(y))
    return region


def frame_region(box, width):
    outer = db.Region(box)
    return outer - db.Region(box.enlarged(-width, -width))


def disc(centre, radius):
    return db.Region(db.Polygon.ellipse(db.Box(centre.x - radius, centre.y - radius,
                                               centre.x + radius, centre.y + radius), 64))


def label_box(canvas, text, height, x, y):
    label = text_region(text, height, x, y, anchor="centre")
    backing = label.bbox().enlarged(px(2), px(2))
    canvas.paint(db.Region(backing), BACKGROUND, 0.85)
    canvas.paint(label, INK)


def pin_group(name):
    for group, pattern in PIN_GROUPS:
        if pattern.match(name):
            return group
    sys.exit(f"pin {name} belongs to no interface group")


def edge_normal(die, point):
    """Outward unit normal of the die edge nearest to point."""
    best = None
    points = list(die.each_point_hull())
    for start, end in zip(points, points[1:] + points[:1]):
        dx, dy = end.x - start.x, end.y - start.y
        length = (dx * dx + dy * dy) ** 0.5
        along = max(0.0, min(1.0, ((point.x - start.x) * dx + (point.y - start.y) * dy) / (length * length)))
        nearest = (start.x + along * dx, start.y + along * dy)
        distance = ((point.x - nearest[0]) ** 2 + (point.y - nearest[1]) ** 2) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, dy / length, -dx / length)
    _, nx, ny = best
    probe = db.Point(int(point.x + nx * 1000), int(point.y + ny * 1000))
    if die.inside(probe):
        nx, ny = -nx, -ny
    return nx, ny


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--size", type=int, default=600, help="width of the picture in pixels")
    parser.add_argument("--wires", action="store_true",
                        help="draw routed wire density by layer instead of the cells by unit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--new-since", metavar="START_DEF",
                        help="ring every cell that the start layout lacks, as an ECO added it")
    parser.add_argument("--used", metavar="FILE",
                        help="ring every spare gate in this list of spares an ECO rewired (instance, cell, function)")
    args = parser.parse_args()

    # Platform views
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        sys.exit(f"missing LEF: {', '.join(missing)}")
    sizes, pitches = read_lef_sizes(lefs)

    layout = read_def(args.def_file, args.wires)
    start_names = None
    if args.new_since:
        start_names = {name for name, *_ in read_def(args.new_since, False)["components"]}
    used_names = read_used(args.used) if args.used else None
    microns = layout["units"]
    die_points = [db.Point(x, y) for x, y in layout["die"]]
    die = db.Polygon(die_points)
    die_box = die.bbox()

    # Picture scale
    # The die fills the width less a margin for the pin marks on the outer edges.
    margin = 9
    scale = (args.size - 2 * margin) / die_box.width()
    text_scale = min(1.5, max(0.85, args.size / 600))
    height = int(round(die_box.height() * scale)) + 2 * margin
    canvas = Canvas(args.size, height)
    to_picture = db.ICplxTrans(scale * Canvas.PIXEL, 0, False,
                               px(margin) - die_box.left * scale * Canvas.PIXEL,
                               px(margin) - die_box.bottom * scale * Canvas.PIXEL)
    die_picture = to_picture * die
    canvas.paint(db.Region(die_picture), CORE)

    def placed_box(master, x, y, orientation):
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        cell_width, cell_height = (round(value * microns) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        return to_picture * db.Box(x, y, x + cell_width, y + cell_height)

    # Cells and macros
    regions = {}
    counts = {}
    segment_counts = {}
    macros = []
    new_cells = []
    spares = {}
    used_boxes = {}
    not_drawn = 0
    for name, master, x, y, orientation in layout["components"]:
        if master.startswith("fakeram"):
            macros.append((name.replace("\\", ""), placed_box(master, x, y, orientation)))
            continue
        if NOT_DRAWN.match(name):
            not_drawn += 1
            continue
        if start_names is not None and name not in start_names:
            new_cells.append(placed_box(master, x, y, orientation).center())
        spare = SPARE_NAME.match(name)
        if spare and used_names is not None and name in used_names:
            used_boxes[name] = placed_box(master, x, y, orientation)
        if spare:
            spares.setdefault(spare.group(1), db.Region()).insert(placed_box(master, x, y, orientation))
            counts["spare"] = counts.get("spare", 0) + 1
            continue
        unit = unit_of(name)
        regions.setdefault(unit, db.Region()).insert(placed_box(master, x, y, orientation))
        counts[unit] = counts.get(unit, 0) + 1

    if used_names is not None:
        missing = [name for name in used_names if name not in used_boxes]
        if missing:
            sys.exit(f"no spare gate {', '.join(missing)} in {args.def_file}")

    # Macros go under the wires, which cross them from M5 up.
    for name, box in macros:
        canvas.paint(db.Region(box), MACRO_FILL)

    if args.wires:
        # Wire density per layer, as the share of the layer's tracks in use
        for layer in WIRE_LAYERS:
            segments = layout["wires"].get(layer, [])
            if not segments:
                sys.exit(f"no routed wires on {layer}")
            half = round(pitches[layer] * microns / 2)
            region = db.Region()
            for x0, y0, x1, y1 in segments:
                box = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                region.insert(to_picture * (box.enlarged(half, 0) if x0 == x1 else box.enlarged(0, half)))
            segment_counts[layer] = len(segments)
            canvas.blend(np.clip(canvas.coverage(region) * 0.9, 0.0, 0.9), LAYER_COLOURS[layer])
    else:
        # Each pixel takes the mean colour of the cells near it, and its strength from their area.
        # A one-pixel blur hides the row pattern, which only adds noise at this scale.
        covers = {unit: smooth(canvas.coverage(region), 1) for unit, region in regions.items()}
        total = sum(covers.values())
        mixed = sum(cover[..., None] * UNIT_COLOURS[unit] for unit, cover in covers.items())
        mixed = mixed / np.maximum(total, 1e-9)[..., None]
        canvas.blend(np.clip(total * 1.6, 0.0, 1.0), mixed)

        # Spare gates
        # A cluster covers a few pixels only, so its cells are drawn solid and boxed.
        for cluster, region in spares.items():
            cover = np.clip(smooth(canvas.coverage(region), 1) * 4.0, 0.0, 1.0)
            canvas.blend(cover, SPARE)
            box = db.Region(region.bbox().enlarged(px(3), px(3)))
            canvas.paint(box.sized(px(1)) - box, NEW_CELL_HALO)
            canvas.paint(box - box.sized(-px(1)), INK)

    for name, box in macros:
        canvas.paint(frame_region(box, px(1)), INK)

    # Cells new since the start, each in a ring that shows at any scale
    for centre in new_cells:
        ring = db.Region(db.Box(centre.x - px(10), centre.y - px(10), centre.x + px(10), centre.y + px(10)))
        canvas.paint(ring - ring.sized(-px(4)), NEW_CELL_HALO)
        canvas.paint(ring.sized(-px(1)) - ring.sized(-px(3)), NEW_CELL)

    # Used spares
    # The ring clears each cell by 3 pixels. The used spares of one cluster sit a few pixels
    # apart at the usual sizes, so each ring is drawn whole with its halo over those before it.
    for box in used_boxes.values():
        centre = box.center()
        radius = max(px(6), round(math.hypot(box.width(), box.height()) / 2) + px(3))
        canvas.paint(disc(centre, radius + px(1)) - disc(centre, radius - px(3)), NEW_CELL_HALO)
        canvas.paint(disc(centre, radius) - disc(centre, radius - px(2)), USED_SPARE)

    # Outline
    canvas.paint(db.Region(die_picture.sized(px(0.8))) - db.Region(die_picture.sized(px(-0.8))), INK)

    # Macro and slice labels
    for name, box in macros:
        match = re.search(r"bank\[(\d+)\]|tracker(\d+)", name)
        if match is None:
            sys.exit(f"macro {name} is neither a map bank nor a tracker bank")
        label = f"bank {match.group(1)}" if match.group(1) else f"tracker {match.group(2)}"
        centre = box.center()
        canvas.paint(text_region(label, 9 * text_scale, centre.x / Canvas.PIXEL, centre.y / Canvas.PIXEL,
                                 anchor="centre", rotate=box.height() > box.width()), INK)

    # Each slice carries its number where its lane cells, and again where its decoders and
    # FIFOs, lie densest, because the placer pulls the two apart.
    if not args.wires:
        missing = [index for index in range(SLICE_COUNT) if f"slice{index}" not in covers]
        if missing:
            sys.exit(f"no cells of lane slices {missing}")
        for unit in sorted(covers):
            match = re.fullmatch(r"slice(\d+)(_map)?", unit)
            if match is None:
                continue
            density = smooth(covers[unit], 14)
            row, column = np.unravel_index(np.argmax(density), density.shape)
            label_box(canvas, match.group(1), 9 * text_scale, column + 0.5, row + 0.5)

    # Pin marks
    depth = 6
    pin_counts = {}
    marks = {}
    for name, _ in layout["pins"]:
        group = pin_group(name)
        pin_counts[group] = pin_counts.get(group, 0) + 1
    for name, box in layout["pins"]:
        group = pin_group(name)
        nx, ny = edge_normal(die, box.center())
        picture = to_picture * box
        # A group of a few lone pins (the clocks) gets wider marks, or it would not show.
        along = px(0.8 if pin_counts[group] >= 10 else 1.5)
        centre = picture.center()
        if nx:
            mark = db.Box(centre.x, centre.y - along, centre.x + round(nx * px(depth)), centre.y + along)
        else:
            mark = db.Box(centre.x - along, centre.y, centre.x + along, centre.y + round(ny * px(depth)))
        marks.setdefault(group, db.Region()).insert(mark)
    for group, region in marks.items():
        canvas.paint(region, PIN_COLOURS[group])

    # Legend in the notch
    notch = (db.Region(die_box) - db.Region(die)).bbox()
    if notch.empty() or notch.right != die_box.right or notch.top != die_box.top:
        sys.exit("the legend needs a notch in the north-east corner")
    notch = to_picture * notch
    top = notch.top / Canvas.PIXEL
    inner_x = notch.left / Canvas.PIXEL + depth + 10
    title = 10 * text_scale
    lettering = 8 * text_scale
    # The rows close up where the notch is short, as with an ECO row or a lower L, down to 11 pixels.
    rows = (len(WIRE_LAYERS) + 2 if args.wires else 9 + bool(spares)) + len(PIN_GROUPS) + 2 \
        + (start_names is not None) + (used_names is not None)
    room = (notch.top - notch.bottom) / Canvas.PIXEL - depth - 12
    line = max(11 * text_scale, min(13 * text_scale, room / rows))
    swatch = 9 * text_scale
    x = inner_x
    y = top - 6

    def legend_row(colours, text):
        nonlocal y
        for number, colour in enumerate(colours):
            left = x + number * (swatch + 1)
            canvas.paint(db.Region(db.Box(px(left), px(y - swatch / 2), px(left + swatch), px(y + swatch / 2))), colour)
        canvas.paint(text_region(text, lettering, x + max(len(colours), 2) * (swatch + 1) + 4, y), INK)
        y -= line

    if args.wires:
        canvas.paint(text_region("Routed wires by layer", title, x, y), INK)
        y -= line + 2
        for layer in WIRE_LAYERS:
            legend_row([LAYER_COLOURS[layer]], layer)
        y -= 4
        legend_row([MACRO_FILL], "SRAM macro")
    else:
        canvas.paint(text_region("Placed cells by unit", title, x, y), INK)
        y -= line + 2
        legend_row([UNIT_COLOURS[f"slice{index}"] for index in range(SLICE_COUNT)], "lane slices 0 to 7")
        legend_row([UNIT_COLOURS[f"slice{index}_map"] for index in range(SLICE_COUNT)], "their decoders, FIFOs")
        legend_row([UNIT_COLOURS["tracker"]], "black tracker, dark scale")
        legend_row([UNIT_COLOURS["store"]], "map store, fill")
        legend_row([UNIT_COLOURS["control"]], "frame control, registers,")
        canvas.paint(text_region("crossings, resets", lettering, x + 2 * (swatch + 1) + 4, y), INK)
        y -= line
        legend_row([UNIT_COLOURS["rest"]], "clock tree, buffers, glue")
        if spares:
            legend_row([SPARE], f"spare gates, {len(spares)} clusters")
        legend_row([MACRO_FILL], "SRAM macro")
    if start_names is not None:
        legend_row([NEW_CELL], f"{len(new_cells)} cells added by the ECO")
    if used_names is not None:
        legend_row([USED_SPARE], f"spare gates used by the ECO, {len(used_boxes)}")
    y -= 4
    canvas.paint(text_region("Pins", title, x, y), INK)
    canvas.paint(text_region("notch, kept empty", lettering, notch.right / Canvas.PIXEL - 8, y, anchor="right"),
                 hex_colour("#808080"))
    y -= line + 2
    for group, _ in PIN_GROUPS:
        legend_row([PIN_COLOURS[group]], group)
    if y + line - swatch < notch.bottom / Canvas.PIXEL + depth + 2:
        sys.exit(f"the legend does not fit into the notch at {args.size} pixels")

    canvas.write_png(args.png_file, {
        "Software": "scripts/layout_picture.py" + (" --wires" if args.wires else "")
                    + (f" --new-since {os.path.basename(args.new_since)}" if args.new_since else "")
                    + (f" --used {os.path.basename(args.used)}" if args.used else ""),
        "Source": f"{layout['design']} {os.path.basename(args.def_file)}",
    })
    drawn = ", ".join(f"{name} {count}" for name, count in sorted((segment_counts if args.wires else counts).items()))
    pins = ", ".join(f"{group} {count}" for group, count in pin_counts.items())
    kind = "wire segments" if args.wires else "cells"
    used = f"; {len(used_boxes)} used spares ringed" if used_names is not None else ""
    print(f"{args.png_file}: {kind} {drawn}; {len(macros)} macros; not drawn {not_drawn} fill and tap; pins {pins}"
          f" ({layout['power_pins']} power pins not marked){used}")


if __name__ == "__main__":
    main()
