#!/usr/bin/env python3
"""Which views changed between two hand-off sets of the block, and by how much."""

import argparse
import bisect
import difflib
import fnmatch
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

TOP = "fpn_corrector"
CORNERS = ("SS", "TT", "FF")
VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"] + [f"spef/{TOP}_{corner}.spef" for corner in CORNERS]
SHOWN = 5

# A set of one grade names its models lib/fpn_corrector_CORNER.lib, and one of several grades
# lib/fpn_corrector_GRADE_CORNER.lib, with the grade's reports in reports/GRADE/. Sets before
# release 3.0 hold the 1.0 GHz grade alone.
BASE_GRADE = "1000"
MODEL = re.compile(rf"lib/{TOP}_(?:(\d+)_)?(SS|TT|FF)\.lib")


def stop(message):
    sys.exit(f"compare_handoff: {message}")


def literal(name):
    return f"``{name}``"


def listed(items, show=literal, count=SHOWN):
    items = sorted(items)
    text = ", ".join(show(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def counted(number, noun, before=None):
    return f"{before} to " * (before not in (None, number)) + f"{number} {noun}" + "s" * (number != 1)


def added_removed(old, new, noun, show=literal):
    plus, minus = set(new) - set(old), set(old) - set(new)
    if not plus and not minus:
        return f"{counted(len(new), noun)}, none added or removed"
    parts = [counted(len(new), noun, len(old))] + [f"{len(plus)} added ({listed(plus, show)})"] * bool(plus)
    return ", ".join(parts + [f"{len(minus)} removed ({listed(minus, show)})"] * bool(minus))


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        stop(f"{where}: not a list of numbers: {text[:60]!r}")


# Sets and files

def hand_off_set(folder):
    if not folder.is_dir():
        stop(f"no hand-off folder {folder}")
    manifest = folder / "MANIFEST.txt"
    if not manifest.is_file():
        stop(f"no MANIFEST.txt in {folder}")
    text = manifest.read_text()
    digests = {path: digest for digest, path in re.findall(r"^([0-9a-f]{64})\s+\d+\s+(\S+)\s*$", text, re.M)}
    if not digests:
        stop(f"{manifest} lists no files")
    found = {path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file()}
    found = {name for name in found if not name.startswith("work/") and name != "MANIFEST.txt"}
    for name in sorted(set(digests) - found):
        stop(f"{folder / name} is listed in its MANIFEST.txt but missing")
    for name in VIEWS:
        if name not in found:
            stop(f"view {folder / name} is missing")
    models = {}
    for name in found:
        match = MODEL.fullmatch(name)
        if match:
            models.setdefault(match.group(1), {})[match.group(2)] = name
    if not models:
        models[None] = {}
    if None in models and len(models) > 1:
        stop(f"{folder}: models both with and without a grade in their names")
    for grade, corners in models.items():
        for corner in CORNERS:
            if corner not in corners:
                stop(f"view {folder / model_name(grade, corner)} is missing")
    commit = re.search(r"^commit: (\w{7})", text, re.M)
    return digests, found, commit.group(1) if commit else "unknown", models


def model_name(grade, corner):
    return f"lib/{TOP}_{grade}_{corner}.lib" if grade else f"lib/{TOP}_{corner}.lib"


def canonical(name, graded):
    """The name of a view in a set of several grades, so that a one-grade set's views pair with them."""
    if not graded:
        return name
    match = MODEL.fullmatch(name)
    if match and not match.group(1):
        return model_name(BASE_GRADE, match.group(2))
    if name == "reports/timing_aged.rpt":
        return f"reports/{BASE_GRADE}/timing_aged.rpt"
    return name


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_check(path):
    with open(path, "rb") as stream:
        head = stream.read(4)
        stream.seek(max(0, path.stat().st_size - 4096))
        tail = stream.read().rstrip(b"\0")
    # ENDLIB (0004 0400) may be followed by zero padding, and the strip takes its last byte too.
    if head != b"\x00\x06\x00\x02" or not tail.endswith(b"\x00\x04\x04"):
        stop(f"{path}: no GDS HEADER or ENDLIB record, cannot parse")


def gds_undated(path):
    data = bytearray(path.read_bytes())
    position = 0
    while position + 4 <= len(data):
        length = data[position] << 8 | data[position + 1]
        record = data[position + 2] << 8 | data[position + 3]
        if length < 4 or position + length > len(data):
            stop(f"{path}: broken GDS record at byte {position}, cannot parse")
        # BGNLIB and BGNSTR hold the dates of modification and last access
        if record in (0x0102, 0x0502) and length == 28:
            data[position + 4:position + 28] = bytes(24)
        if record == 0x0400:
            return hashlib.sha256(data).hexdigest()
        position += length
    stop(f"{path}: no ENDLIB record, cannot parse")


def diff_lines(old, new, count=30):
    lines = list(difflib.unified_diff(old.read_text().splitlines(), new.read_text().splitlines(),
                                      f"old/{old.name}", f"new/{new.name}", lineterm="", n=1))
    return lines[:count] + [f"... {len(lines) - count} more lines"] * (len(lines) > count)


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/|//[^\n]*)|("(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+)', re.S)
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}
AXES = {"related_pin_transition": "time", "constrained_pin_transition": "time", "input_net_transition": "time",
        "total_output_net_capacitance": "cap"}
PIN_NUMBERS = {"capacitance": "cap", "rise_capacitance": "cap", "fall_capacitance": "cap",
               "rise_capacitance_range": "cap", "fall_capacitance_range": "cap",
               "max_transition": "time", "max_capacitance": "cap", "min_capacitance": "cap"}
PIN_TEXT = {"direction", "clock", "function", "three_state"}
LIMITS = {"max_transition": "ps", "max_capacitance": "fF", "min_capacitance": "fF"}
# The models keep their early times in timing groups with an sdf_cond, so the condition is part of an arc's key.
TIMING_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
TABLES = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition",
          "fall_transition": "transition", "rise_constraint": "constraint", "fall_constraint": "constraint"}


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.name = args[0] if args else ""
        self.simple, self.complex, self.groups = {}, [], []


def parse_liberty(path):
    text = path.read_text()
    newlines = [match.start() for match in re.finditer("\n", text)]
    line = lambda offset: bisect.bisect(newlines, offset) + 1
    tokens, position = [], 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(2):
            word = match.group(2)
            tokens.append((word[1:-1] if word[0] == '"' else word, match.start()))
    if position != len(text):
        stop(f"{path}: line {line(position)}: cannot parse")
    tokens.append((None, len(text)))

    def scan(index, closing, what):
        while tokens[index][0] != closing:
            if tokens[index][0] in ("{", "}", ";", None):
                stop(f"{path}: line {line(tokens[index][1])}: cannot parse {what}"
                     + " (truncated?)" * (index == len(tokens) - 1))
            index += 1
        return index

    stack, index = [Group("file", [], 0)], 0
    while index < len(tokens) - 1:
        (word, offset), following = tokens[index], tokens[index + 1][0]
        if word == "}" and len(stack) > 1:
            stack.pop()
            index += 1
        elif following == ":":
            if word in stack[-1].simple:
                stop(f"{path}: line {line(offset)}: {word} given twice in one {stack[-1].kind} group")
            end = scan(index + 2, ";", f"attribute {word}")
            stack[-1].simple[word] = " ".join(token for token, _ in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = scan(index + 2, ")", f"{word}(...)")
            args = [token for token, _ in tokens[index + 2:end] if token != ","]
            if tokens[end + 1][0] == "{":
                stack[-1].groups.append(Group(word, args, line(offset)))
                stack.append(stack[-1].groups[-1])
                index = end + 2
            else:
                stack[-1].complex.append((word, args))
                index = end + 1 + (tokens[end + 1][0] == ";")
        else:
            stop(f"{path}: line {line(offset)}: cannot parse at {word!r}")
    if len(stack) > 1:
        stop(f"{path}: ends inside {stack[-1].kind} {stack[-1].name} of line {stack[-1].line}, "
             "cannot parse (truncated?)")
    root = stack[0]
    if [group.kind for group in root.groups] != ["library"] or root.simple or root.complex:
        stop(f"{path}: expected exactly one library group")
    return root.groups[0]


def read_liberty(path):
    library = parse_liberty(path)
    where = lambda group: f"{path}: line {group.line}"
    load = dict(library.complex).get("capacitive_load_unit", ["", ""])
    if library.simple.get("time_unit") not in TIME_UNITS or len(load) != 2 or load[1].lower() not in CAP_UNITS:
        stop(f"{path}: time_unit or capacitive_load_unit not understood")
    scale = {"time": TIME_UNITS[library.simple["time_unit"]],
             "cap": numbers(load[0], path)[0] * CAP_UNITS[load[1].lower()]}
    defined = {args[0] for word, args in library.complex if word == "define" and args}
    model = {"other": {}, "pins": {}, "arcs": {}, "scale": scale}
    model["other"].update((f"library {word}", value) for word, value in library.simple.items())
    model["other"].update((f"library {word}({', '.join(args)})", "present") for word, args in library.complex)

    templates, cells = {}, []
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.simple[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.simple]
            if len(variables) > 2 or not set(variables) <= set(AXES):
                stop(f"{where(group)}: template axes {', '.join(variables)} not understood")
            indices = dict(group.complex)
            templates[group.name] = (variables, [[value * scale[AXES[variable]] for value in numbers(
                " ".join(indices.get(f"index_{n + 1}", [])), where(group))] for n, variable in enumerate(variables)])
        elif group.kind == "type":
            model["other"][f"type {group.name}"] = " ".join(f"{k} {v}" for k, v in sorted(group.simple.items()))
        elif group.kind == "cell":
            cells.append(group)
        else:
            stop(f"{where(group)}: library group {group.kind} not understood")
    if len(cells) != 1:
        stop(f"{path}: expected exactly one cell, found {len(cells)}")
    model["other"].update((f"cell {word}", value) for word, value in cells[0].simple.items())
    model["other"].update((f"cell {word}({', '.join(args)})", "present") for word, args in cells[0].complex)

    for group in cells[0].groups:
        if group.kind == "pg_pin":
            model["pins"][group.name] = {"direction": group.simple.get("pg_type", "")}
        elif group.kind == "pin":
            read_pin(group, model, defined, templates, where)
        elif group.kind == "bus" and set(group.simple) <= {"bus_type", "direction", "capacitance"} \
                and not group.complex and all(pin.kind == "pin" for pin in group.groups):
            for pin in group.groups:
                read_pin(pin, model, defined, templates, where)
        else:
            stop(f"{where(group)}: {group.kind} {group.name} not understood")
    return model


def read_pin(group, model, defined, templates, where):
    scale, pin = model["scale"], {"direction": group.simple.get("direction", "")}
    for word, value in list(group.simple.items()) + [(word, " ".join(args)) for word, args in group.complex]:
        if word in PIN_NUMBERS:
            values = numbers(value, where(group))
            for bound, number in zip([""] if len(values) == 1 else [" low", " high"], values):
                pin[word + bound] = number * scale[PIN_NUMBERS[word]]
        elif word in PIN_TEXT or word in defined and word in group.simple:
            pin[word] = value
        else:
            stop(f"{where(group)}: pin {group.name}: attribute {word} not understood")
    model["pins"][group.name] = pin

    for timing in group.groups:
        if timing.kind != "timing" or timing.complex or not set(timing.simple) <= set(TIMING_KEYS) \
                or not {table.kind for table in timing.groups} <= set(TABLES):
            stop(f"{where(timing)}: pin {group.name}: {timing.kind} group holds what is not understood")
        key = (group.name,) + tuple(timing.simple.get(word, "") for word in TIMING_KEYS)
        if key in model["arcs"]:
            stop(f"{where(timing)}: pin {group.name}: two timing groups alike in {', '.join(TIMING_KEYS)}")
        model["arcs"][key] = {table.kind: read_table(table, templates, scale, where) for table in timing.groups}


def read_table(group, templates, scale, where):
    if group.name != "scalar" and group.name not in templates:
        stop(f"{where(group)}: template {group.name} is not defined")
    variables, indices = templates.get(group.name, ([], []))
    own = dict(group.complex)
    if not set(own) <= {"values", "index_1", "index_2"} or group.simple or group.groups:
        stop(f"{where(group)}: {group.kind} holds what is not understood")
    indices = [[value * scale[AXES[variable]] for value in numbers(" ".join(own[f"index_{n + 1}"]), where(group))]
               if f"index_{n + 1}" in own else indices[n] for n, variable in enumerate(variables)]
    rows = [[value * scale["time"] for value in numbers(row, where(group))] for row in own.get("values", [])]
    if len(variables) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    shape = [len(index) for index in indices] + [1] * (2 - len(variables))
    if [len(row) for row in rows] != [shape[1]] * shape[0]:
        stop(f"{where(group)}: {group.kind} values do not fit the indices of its table")
    return variables, indices, rows


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    span = axis[upper] - axis[upper - 1]
    weight = (point - axis[upper - 1]) / span if span else 0.0
    return values[upper - 1] + (values[upper] - values[upper - 1]) * weight


def table_difference(old, new):
    """Largest difference of two tables at the union of their breakpoints, None when their axes differ."""
    # Each set's models take their slew breakpoints from its own pin limits, so the indices rarely match.
    if sorted(old[0]) != sorted(new[0]):
        return None
    if old[0] != new[0]:
        new = (old[0], new[1][::-1], [list(column) for column in zip(*new[2])])
    points = [sorted(set(a) | set(b)) for a, b in zip(old[1], new[1])] + [[0.0]] * (2 - len(old[0]))
    grids = []
    for variables, indices, rows in (old, new):
        indices = indices + [[0.0]] * (2 - len(variables))
        columns = [[interpolate(indices[0], column, point) for point in points[0]] for column in zip(*rows)]
        grids.append([interpolate(indices[1], row, point) for row in zip(*columns) for point in points[1]])
    return max(abs(a - b) for a, b in zip(*grids))


def arc_name(key):
    pin, related, timing_type, sense, condition, when = key
    text = f"{literal(pin)} from {literal(related)} {timing_type}" if related else f"{literal(pin)} {timing_type}"
    return text + f" {sense}" * bool(sense) + f" sdf_cond {literal(condition)}" * bool(condition) \
        + f" when {literal(when)}" * bool(when)


def compare_liberty(old, new):
    pins = added_removed(old["pins"], new["pins"], "pin")
    common = sorted(set(old["pins"]) & set(new["pins"]))
    turned = [pin for pin in common if old["pins"][pin]["direction"] != new["pins"][pin]["direction"]]
    pins += f", {len(turned)} of other direction ({listed(turned)})" * bool(turned)
    largest, notes = {}, []
    for pin in common:
        for word in sorted((set(old["pins"][pin]) | set(new["pins"][pin])) - {"direction"}):
            before, after = old["pins"][pin].get(word), new["pins"][pin].get(word)
            if isinstance(before, float) and isinstance(after, float):
                kind = word if word in LIMITS else "capacitance"
                if abs(after - before) > largest.get(kind, (0.0,))[0]:
                    largest[kind] = (abs(after - before), pin, word, before, after)
            elif before != after:
                notes.append(f"pin {literal(pin)} {word} {literal(before) if before else 'none'} "
                             f"to {literal(after) if after else 'none'}")
    for word in sorted(set(old["other"]) | set(new["other"])):
        if old["other"].get(word) != new["other"].get(word):
            notes.append(f"{word}: {old['other'].get(word, 'none')} to {new['other'].get(word, 'none')}")
    limits = {kind: f"{kind} up to {delta:.4g} {LIMITS.get(kind, 'fF')} ({literal(pin)} {word} {before:.4g} "
                    f"to {after:.4g})" for kind, (delta, pin, word, before, after) in largest.items()}

    arcs = added_removed([arc_name(key) for key in old["arcs"]], [arc_name(key) for key in new["arcs"]], "arc", str)
    moved, by_kind = [], {}
    for key in sorted(set(old["arcs"]) & set(new["arcs"])):
        worst = (0.0, "")
        for table in sorted(set(old["arcs"][key]) | set(new["arcs"][key])):
            if table not in old["arcs"][key] or table not in new["arcs"][key]:
                notes.append(f"{arc_name(key)}: {table} only in the {'new' if table in new['arcs'][key] else 'old'}")
                continue
            delta = table_difference(old["arcs"][key][table], new["arcs"][key][table])
            if delta is None:
                notes.append(f"{arc_name(key)}: {table} on other axes, not compared")
                continue
            worst = max(worst, (delta, table))
            by_kind[TABLES[table]] = max(by_kind.get(TABLES[table], 0.0), delta)
        if worst[0] > 0:
            moved.append((worst[0], arc_name(key), worst[1]))
    moved.sort(key=lambda item: -item[0])
    tables = ", ".join(f"{kind} {delta:.2f} ps" for kind, delta in sorted(by_kind.items()) if delta > 0)
    summary = (f"{pins}; {limits.pop('capacitance', 'capacitance same')}; {arcs}, {len(moved)} of other values"
               + f", largest {tables}" * bool(tables))
    details = list(limits.values()) + [f"{delta:.2f} ps at {name}, {table}" for delta, name, table in moved[:SHOWN]]
    details += notes[:2 * SHOWN] + [f"and {len(notes) - 2 * SHOWN} more changes"] * (len(notes) > 2 * SHOWN)
    return summary, details


# LEF

LEF_CONTEXTS = {"": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "MACRO"},
                "UNITS": {"DATABASE"}, "PIN": {"DIRECTION", "USE", "SHAPE", "PORT"},
                "MACRO": {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS"},
                "PORT": {"LAYER", "RECT"}, "OBS": {"LAYER", "RECT"}}


def read_lef(path):
    words = " ".join(line.split("#")[0] for line in path.read_text().splitlines()).replace(";", " ; ").split()
    words.append(None)
    lef, stack, index, layer = {"pins": {}, "obstructions": set()}, [("", "")], 0, None
    while words[index] is not None:
        word, (kind, name) = words[index], stack[-1]
        if word == "END" and kind in ("PORT", "OBS"):
            stack.pop()
            index += 1
        elif word == "END":
            expected = {"": "LIBRARY", "UNITS": "UNITS"}.get(kind, name)
            if words[index + 1] != expected:
                stop(f"{path}: END {expected} expected, cannot parse")
            if not kind:
                return lef if "MACRO" in lef else stop(f"{path}: no MACRO")
            stack.pop()
            index += 2
        elif word not in LEF_CONTEXTS[kind] or word == "MACRO" and "MACRO" in lef:
            stop(f"{path}: {word} in {kind or 'the library'} not understood")
        elif word in ("UNITS", "PORT", "OBS", "MACRO", "PIN"):
            stack.append((word, words[index + 1] if word in ("MACRO", "PIN") else ""))
            index += 2 if word in ("MACRO", "PIN") else 1
            if word == "MACRO":
                lef["MACRO"] = stack[-1][1]
            elif word == "PIN":
                pin = lef["pins"].setdefault(stack[-1][1], {"shapes": set()})
        else:
            try:
                end = words.index(";", index)
            except ValueError:
                stop(f"{path}: {word} without its ;, cannot parse (truncated?)")
            values, index = words[index + 1:end], end + 1
            if word == "LAYER":
                layer = values[0]
            elif word == "RECT" and len(values) == 4:
                x1, y1, x2, y2 = numbers(" ".join(values), path)
                shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                (pin["shapes"] if kind == "PORT" else lef["obstructions"]).add(shape)
            elif word == "RECT":
                stop(f"{path}: RECT {' '.join(values)} not understood")
            else:
                (pin if kind == "PIN" else lef)[f"{kind} {word}" if kind == "UNITS" else word] = " ".join(values)
    stop(f"{path}: no END LIBRARY, cannot parse (truncated?)")


def rectangle(shapes):
    if not shapes:
        return "none"
    layer, *corners = min(shapes)
    return f"{layer} ({' '.join(f'{value:g}' for value in corners)})"


def compare_lef(before, after):
    words = sorted((set(before) | set(after)) - {"pins", "obstructions"})
    parts = [f"{word} {before.get(word, 'none')} to {after.get(word, 'none')}"
             for word in words if before.get(word) != after.get(word)]
    parts += [added_removed(before["pins"], after["pins"], "pin")] * (set(before["pins"]) != set(after["pins"]))
    common = sorted(set(before["pins"]) & set(after["pins"]))
    for word in ("DIRECTION", "USE", "SHAPE"):
        changed = [pin for pin in common if before["pins"][pin].get(word) != after["pins"][pin].get(word)]
        parts += [f"{counted(len(changed), 'pin')} of other {word} ({listed(changed)})"] * bool(changed)
    moved = [pin for pin in common if before["pins"][pin]["shapes"] != after["pins"][pin]["shapes"]]
    if moved:
        first = [before["pins"][moved[0]]["shapes"], after["pins"][moved[0]]["shapes"]]
        parts.append(f"{counted(len(moved), 'pin')} of other shapes ({listed(moved)}; {literal(moved[0])} "
                     f"{rectangle(first[0] - first[1])} to {rectangle(first[1] - first[0])})")
    layers = sorted({shape[0] for shape in before["obstructions"] ^ after["obstructions"]})
    parts += [f"obstructions changed on {', '.join(layers)}"] * bool(layers)
    return "; ".join(parts) or f"pins, obstructions and size same ({counted(len(after['pins']), 'pin')}, " \
                               f"SIZE {after.get('SIZE')})"


# Single-bit ports go by interface, and a port that matches none of these keeps a row of its own.
PIN_GROUPS = (("*_clk", "clocks and resets"), ("*_rst_n", "clocks and resets"), ("scan_en", "test"),
              ("test_mode", "test"), ("pix_in_*", "``pix_in_*`` flags"), ("pix_out_*", "``pix_out_*`` flags"),
              ("map_*", "``map_*`` controls"), ("reg_*", "``reg_*`` controls"))


def port_name(pin):
    bus = re.fullmatch(r"(.+)\[\d+\]", pin)
    return bus.group(1) if bus else pin


def pin_group(pin):
    if port_name(pin) != pin:
        return literal(port_name(pin))
    return next((group for pattern, group in PIN_GROUPS if fnmatch.fnmatchcase(pin, pattern)), literal(pin))


def centre(shapes):
    return ((min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2,
            (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2)


def span(values):
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


def pin_moves(before, after):
    groups, stayed = {}, 0
    for pin in sorted(set(before["pins"]) & set(after["pins"])):
        shapes = before["pins"][pin]["shapes"], after["pins"][pin]["shapes"]
        if not all(shapes):
            continue
        # Round to a tenth of a database unit, so float noise is no move and -0 prints as 0.
        move = [round(new - old, 4) + 0.0 for old, new in zip(centre(shapes[0]), centre(shapes[1]))]
        if any(move):
            groups.setdefault(pin_group(pin), []).append(move)
        else:
            stayed += 1
    rows = [(group, str(len(moves)), span([x for x, _ in moves]), span([y for _, y in moves]))
            for group, moves in groups.items()]
    return rows + [("not moved", str(stayed), "", "")] if rows else []


# Port timing

# Each column is a corner, the arcs and tables read there, and whether the largest or smallest entry is the budget.
INPUT_BUDGETS = (("SS", "setup", ("setup_rising", "setup_falling"), ("rise_constraint", "fall_constraint"), max),
                 ("FF", "hold", ("hold_rising", "hold_falling"), ("rise_constraint", "fall_constraint"), max))
OUTPUT_BUDGETS = (("SS", "max", ("rising_edge",), ("cell_rise", "cell_fall"), max),
                  ("FF", "min", ("rising_edge",), ("cell_rise", "cell_fall"), min))


def budgets(model, types, tables, pick):
    entries = {}
    for (pin, _, timing_type, *_), arc in model["arcs"].items():
        if timing_type in types:
            entries.setdefault(port_name(pin), []).extend(
                (value, pin) for table in tables if table in arc for row in arc[table][2] for value in row)
    return {port: pick(values, key=lambda entry: entry[0]) for port, values in entries.items() if values}


def budget_table(models, columns, beside=None):
    """Old and new budgets of each port group, with the new set's other grades in columns beside them."""
    beside = beside or {}
    found = [[budgets(model, types, tables, pick) for model in models[corner]]
             for corner, _, types, tables, pick in columns]
    others = {grade: [[budgets(model, types, tables, pick) for model in pair[corner]]
                      for corner, _, types, tables, pick in columns] for grade, pair in beside.items()}
    header, rows = ["Group"], []
    changes = [[] for _ in columns]
    other_changes = {grade: [[] for _ in columns] for grade in beside}
    for corner, label, *_ in columns:
        header += [f"{corner} {label} old", f"{corner} {label} new", "Change", "Bit"]
        header += [f"{corner} {label} {grade}" for grade in beside]
    ports = set().union(*(set(old) | set(new) for old, new in found),
                        *(set(side) for sides in others.values() for _, side in sides))
    for port in sorted(ports):
        cells = [literal(port)]
        for index, ((old, new), changed) in enumerate(zip(found, changes)):
            # Take the change between the rounded values, so every row adds up as printed.
            before, after = (round(side[port][0], 1) if port in side else None for side in (old, new))
            cells += [f"{value:.1f}" if value is not None else "none" for value in (before, after)]
            if before is None or after is None:
                cells.append("")
            else:
                change = round(after - before, 1) + 0.0
                cells.append(f"{change:+.1f}" if change else "0.0")
                changed.append((change, port, before, after, new[port][1]))
            cells.append(new[port][1][len(port):].strip("[]") if port in new else "")
            for grade in beside:
                reference, side = others[grade][index]
                start = round(reference[port][0], 1) if port in reference else None
                value = round(side[port][0], 1) if port in side else None
                cells.append(f"{value:.1f}" if value is not None else "none")
                if start is not None and value is not None:
                    other_changes[grade][index].append((round(value - start, 1) + 0.0, port, start, value,
                                                        side[port][1]))
        rows.append(cells)
    return header, rows, changes, other_changes


def worst_change(changes, pick, text, none):
    change, port, before, after, pin = pick(changes, default=(0.0, "", 0.0, 0.0, ""))
    if pick(change, 0.0) == 0.0:
        return none
    return (f"{text} is {abs(change):.1f} ps, on {literal(port)} ({before:.1f} to {after:.1f} ps"
            + f", now set by {literal(pin)}" * (pin != port) + ").")


def port_timing(models, beside=None, grade=None, references=None):
    """Budget tables of the old and new model of each corner, with the new set's other grades beside them.

    beside holds the old and new model of each corner of another grade, the old one of the grade
    that references names (the base grade where the old set lacks that grade)."""
    references = references or {}
    beside = {other: corners for other, corners in (beside or {}).items() if "SS" in corners and "FF" in corners}
    missing = [corner for corner in ("SS", "FF") if corner not in models]
    if missing:
        return [f"Not compared, because the {' and '.join(missing)} model{'s are' if len(missing) > 1 else ' is'} "
                "not in both sets."]
    lines = ["A group's budget is the worst entry of its model tables over every bit, rise and fall, in ps. "
             "Inputs give the largest setup constraint at SS and the largest hold constraint at FF, and outputs "
             "the largest clock-to-output delay at SS and the smallest at FF. The bit is the one that sets the "
             "new value."]
    if beside:
        lines[0] += (f" The old and new columns are grade {grade} of each set, and the columns headed "
                     f"{' and '.join(beside)} give the new set's model of that grade, made with its own SDCs.")
    for columns, text, none in ((INPUT_BUDGETS, "The largest increase of a hold constraint at FF",
                                 "No hold constraint at FF increased."),
                                (OUTPUT_BUDGETS, "The largest decrease of a minimum clock-to-output at FF",
                                 "No minimum clock-to-output at FF decreased.")):
        header, rows, changes, other_changes = budget_table(models, columns, beside)
        pick = columns[1][4]
        if not rows:
            lines += ["", f"No port has {columns[0][1]} or {columns[1][1]} arcs."]
            continue
        lines += ["", *table(header, rows), "", worst_change(changes[1], pick, text, none)]
        for other in beside:
            reference = references.get(other, grade)
            lines.append(worst_change(other_changes[other][1], pick,
                                      f"{text} at grade {other}, against the old set's grade {reference},",
                                      f"{none[:-1]} at grade {other} against the old set's grade {reference}."))
    return lines


# Port slack of each grade, from the sets' port timing reports

PORT_ROW = re.compile(r"(func|shift)\s+(in|out)\s+(\S+)\s+((?:\s*(?:-?\d+\.\d+|none)){4})(?:\s.*)?")


def read_port_report(path):
    """Slack at SS setup and FF hold of each functional port group, from a set's port timing report."""
    lines = path.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("mode ")), None)
    if start is None:
        stop(f"{path}: no table of port groups, cannot parse")
    slacks = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = PORT_ROW.fullmatch(line.rstrip())
        if not match:
            stop(f"{path}: cannot parse {line[:60]!r}")
        mode, direction, group, values = match.groups()
        ss_setup, _, _, ff_hold = values.split()
        if mode == "func":
            slacks[group] = (ss_setup, ff_hold)
    if not slacks:
        stop(f"{path}: no functional port group, cannot parse")
    return slacks


def port_slack(folder, found, grades):
    """Lines of the port slack section, from the new set's reports of each grade."""
    reports = {grade: read_port_report(folder / f"reports/{grade}/port_timing.rpt") for grade in sorted(grades)
               if f"reports/{grade}/port_timing.rpt" in found}
    if not reports:
        return []
    lines = ["Worst functional slack in ns at the ports of the new set, from its port timing report of each "
             "grade (paths from each input group and to each output group, the grade's own SDC). Sets before "
             "release 3.0 have no such report, so there is nothing to compare it with.", ""]
    header = ["Group"] + [f"SS setup {grade}" for grade in reports] + [f"FF hold {grade}" for grade in reports]
    groups = sorted(set().union(*reports.values()))
    rows = [[literal(group)] + [reports[grade].get(group, ("none", "none"))[column] for column in (0, 1)
                                for grade in reports] for group in groups]
    return lines + table(header, rows)


def table(header, rows):
    widths = [max(len(cells[column]) for cells in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(f"{cell:{width}}" for cell, width in zip(cells, widths)).rstrip() for cells in [header] + rows]
    rule = "  ".join("=" * width for width in widths)
    return [rule, lines[0], rule] + lines[1:] + [rule]


# Netlist

STATEMENT = re.compile(r"\s*((?:[^;\\]++|\\\S*+\s)*+);")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", re.S)
FAMILY = re.compile(r"([A-Z][A-Za-z0-9]*?)x(?:\d|p\d)")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    netlist = {"nets": set(), "instances": {}}
    modules, position = 0, 0
    while match := STATEMENT.match(text, position):
        position, body = match.end(), match.group(1).strip()
        word = body.split(None, 1)[0] if body else ""
        declaration, instance = DECLARATION.fullmatch(body), INSTANCE.fullmatch(body)
        if word == "module":
            modules += 1
        elif word in ("input", "output", "inout", "wire") and declaration:
            _, msb, lsb, names = declaration.groups()
            bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1) if msb else [None]
            for name in (name.strip() for name in names.split(",")):
                netlist["nets"].update(name if bit is None else f"{name}[{bit}]" for bit in bits)
        elif instance and word not in ("assign", "module") and instance.group(2) not in netlist["instances"]:
            netlist["instances"][instance.group(2)] = instance.group(1)
        elif word != "assign":
            stop(f"{path}: line {text.count(chr(10), 0, match.start(1)) + 1}: cannot parse {body[:60]!r}")
    if modules != 1 or text[position:].strip() != "endmodule":
        stop(f"{path}: expected one module closed by endmodule, cannot parse (truncated?)")
    return netlist


def compare_netlist(old, new):
    before, after = old["instances"], new["instances"]
    plus, minus = set(after) - set(before), set(before) - set(after)
    resized = [name for name in set(before) & set(after) if before[name] != after[name]]

    def changed(counts):
        keys = sorted(set(counts[0]) | set(counts[1]), key=lambda key: (-abs(counts[1][key] - counts[0][key]), key))
        return [f"{key} {counts[0][key]} to {counts[1][key]}" for key in keys if counts[0][key] != counts[1][key]]

    families = changed([Counter(FAMILY.match(cell).group(1) if FAMILY.match(cell) else cell
                                for cell in instances.values()) for instances in (before, after)])
    types = changed([Counter(instances.values()) for instances in (before, after)])
    summary = (f"{counted(len(after), 'instance', len(before))}, {len(plus)} added, {len(minus)} removed, "
               f"{len(resized)} of other cell; {len(new['nets'] - old['nets'])} nets added, "
               f"{len(old['nets'] - new['nets'])} removed")
    summary += f"; by cell family {', '.join(families[:8])}" + " and more" * (len(families) > 8) if families else ""
    details = [f"{counted(len(types), 'cell type')} of other count: {', '.join(types[:10])}"
               + " and more" * (len(types) > 10)]
    details += [f"instances added: {listed(f'{name} ({after[name]})' for name in plus)}"] * bool(plus)
    details += [f"instances removed: {listed(f'{name} ({before[name]})' for name in minus)}"] * bool(minus)
    details += [f"instances of other cell: "
                f"{listed(f'{name} ({before[name]} to {after[name]})' for name in resized)}"] * bool(resized)
    return summary, details[not types:] + [added_removed(old["nets"], new["nets"], "net")]


# SPEF

SPEF_UNITS = {"FF": 1.0, "PF": 1000.0}
D_NET = re.compile(rb"^\*D_NET[ \t]+(\S+)[ \t]+(\S+)[ \t]*\r?$", re.M)


def read_spef(path):
    data = path.read_bytes()
    first = data.find(b"\n*D_NET")
    if not data.startswith(b"*SPEF") or first < 0:
        stop(f"{path}: no *SPEF header or no *D_NET, cannot parse")
    header, digest = data[:first], hashlib.sha256()
    date = re.search(rb"^\*DATE .*\n", header, re.M)
    digest.update(memoryview(data)[:date.start()] if date else b"")
    digest.update(memoryview(data)[date.end() if date else 0:])
    unit = re.search(rb"^\*C_UNIT[ \t]+(\S+)[ \t]+(\w+)", header, re.M)
    if not unit or unit.group(2).decode().upper() not in SPEF_UNITS:
        stop(f"{path}: no *C_UNIT that is understood")
    scale = numbers(unit.group(1).decode(), path)[0] * SPEF_UNITS[unit.group(2).decode().upper()]
    names = dict(re.findall(rb"^\*(\d+)[ \t]+(\S+)", header[header.find(b"*NAME_MAP"):], re.M))
    found = D_NET.findall(data, first)
    if not len(found) == data.count(b"\n*D_NET") == data.count(b"\n*END\n") + data.endswith(b"\n*END") \
            or not data[-64:].rstrip().endswith(b"\n*END"):
        stop(f"{path}: a *D_NET line or its *END is not as expected, cannot parse (truncated?)")
    nets = {}
    for name, capacitance in found:
        if name.startswith(b"*") and name[1:] not in names:
            stop(f"{path}: net {name.decode()} is not in the name map")
        nets[names.get(name[1:], name).decode()] = numbers(capacitance.decode(), path)[0] * scale
    return {"nets": nets, "digest": digest.hexdigest()}


def compare_spef(old, new):
    changes = [(abs(new["nets"][net] - old["nets"][net]), net) for net in set(old["nets"]) & set(new["nets"])]
    delta, net = max(changes, default=(0.0, ""))
    text = added_removed(old["nets"], new["nets"], "net")
    text += f"; {counted(sum(change > 0 for change, _ in changes), 'common net')} of other total capacitance"
    if delta > 0:
        text += f", largest {delta:.4g} fF on {literal(net)} ({old['nets'][net]:.4g} to {new['nets'][net]:.4g} fF)"
    return text


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=Path, help="the earlier hand-off set")
    parser.add_argument("new", type=Path, help="the later hand-off set")
    args = parser.parse_args()
    sets = [hand_off_set(args.old), hand_off_set(args.new)]
    readers = {".lef": read_lef, ".lib": read_liberty, ".v": read_netlist, ".spef": read_spef}
    cache, compared, rows, moves, timing, beside = {}, {}, [], [], {}, {}
    sections = {"Timing models": [], "Netlist": [], "SDC and register map": []}

    # Pair the views of the two sets by name. A one-grade set's models and aged report stand for
    # the base grade of a set of several, and a grade that the old set lacks is compared with
    # the old set's base grade.
    graded = any(None not in models for _, _, _, models in sets)
    grades = [{grade or BASE_GRADE for grade in models} for _, _, _, models in sets]
    pairs = {}
    for which, (_, found, _, _) in enumerate(sets):
        for name in found:
            pairs.setdefault(canonical(name, graded), [None, None])[which] = name
    base = canonical(model_name(BASE_GRADE, "SS"), graded)
    for key, (old_name, new_name) in pairs.items():
        match = MODEL.fullmatch(key)
        if match and old_name is None and new_name and match.group(1) not in grades[0] and BASE_GRADE in grades[0]:
            pairs[key][0] = pairs[base.replace("_SS.lib", f"_{match.group(2)}.lib")][0]

    def order(key):
        name = pairs[key][1] or pairs[key][0]
        match = MODEL.fullmatch(key)
        return (VIEWS.index(name) if name in VIEWS else len(VIEWS) + (0 if match else 1), key)

    for key in sorted(pairs, key=order):
        old_name, new_name = pairs[key]
        name = new_name or old_name
        if old_name is None or new_name is None:
            rows.append((name, "only new" if new_name else "only old", ""))
            continue
        paths, suffix = [args.old / old_name, args.new / new_name], Path(name).suffix
        digests = [sha256(path) for path in paths]
        notes = [f"{which} file does not match its MANIFEST.txt" for which, digest, listed_name, (listing, *_)
                 in zip(("old", "new"), digests, (old_name, new_name), sets) if listing.get(listed_name, digest) != digest]
        notes += [f"not in the {which} MANIFEST.txt" for which, listed_name, (listing, *_)
                  in zip(("old", "new"), (old_name, new_name), sets) if listed_name not in listing]
        notes += [f"against the old {old_name}"] * (old_name != new_name)
        models = []
        for path, digest in zip(paths, digests):
            if suffix in readers and (suffix, digest) not in cache:
                cache[suffix, digest] = readers[suffix](path)
            models.append(cache.get((suffix, digest)))
        match = MODEL.fullmatch(key)
        if match:
            grade, corner = match.group(1) or BASE_GRADE, match.group(2)
            if grade == BASE_GRADE:
                timing[corner] = models
            else:
                beside.setdefault(grade, {})[corner] = models
        same, changes = digests[0] == digests[1], ""

        if (suffix, *digests) in compared:
            same, first = compared[suffix, *digests]
            changes = f"the same two files as {first}"
        elif suffix == ".gds":
            for path in paths:
                gds_check(path)
            if not same and paths[0].stat().st_size == paths[1].stat().st_size:
                same = gds_undated(paths[0]) == gds_undated(paths[1])
            changes = "" if same else f"{paths[0].stat().st_size} to {paths[1].stat().st_size} bytes"
        elif suffix == ".lef":
            changes, moves, sizes = compare_lef(*models), pin_moves(*models), [model.get("SIZE") for model in models]
        elif suffix == ".lib":
            changes, details = compare_liberty(*models)
            label = f"grade {grade}, {corner}" if graded else corner
            label += f" against the old grade {BASE_GRADE}" * (grade not in grades[0])
            sections["Timing models"].append((label if details else f"{label}: no limit, arc or attribute changed",
                                              details))
        elif suffix == ".v":
            changes, details = compare_netlist(*models)
            sections["Netlist"] += [(detail, []) for detail in details]
        elif suffix == ".spef":
            same = same or models[0]["digest"] == models[1]["digest"]
            changes = compare_spef(*models)
        elif not same and name.split("/")[0] in ("sdc", "regmap"):
            sections["SDC and register map"].append((literal(name), ["::", ""] + diff_lines(*paths)))
            changes = "unified diff below"
        elif not same:
            lines = difflib.ndiff(paths[0].read_text().splitlines(), paths[1].read_text().splitlines())
            changes = f"{sum(line[:1] in '+-' for line in lines)} lines added or removed"
        compared.setdefault((suffix, *digests), (same, name))
        rows.append((name, "same" if same else "differs", "; ".join(filter(None, [changes] + notes))))

    def named(index):
        return f"grade{'s' * (len(grades[index]) > 1)} {' and '.join(sorted(grades[index]))}"

    title = f"Hand-off sets {args.old} (commit {sets[0][2]}) and {args.new} (commit {sets[1][2]})"
    if graded:
        title = (f"Hand-off sets {args.old} (commit {sets[0][2]}, {named(0)}) and "
                 f"{args.new} (commit {sets[1][2]}, {named(1)})")
    print(f"{title}\n{'=' * len(title)}\n")
    print("The content comparison leaves out the date stamps of the writers, which are the ``*DATE`` line of a SPEF "
          "file and the dates of the BGNLIB and BGNSTR records of a GDS file. Liberty tables on other breakpoints "
          "are compared at the union of their breakpoints, by linear interpolation.\n")
    width = max(len(name) for name, _, _ in rows)
    rule = f"{'=' * width}  {'=' * 8}  {'=' * 40}"
    print(f"{rule}\n{'View':{width}}  {'Result':8}  Changes\n{rule}")
    for name, result, changes in rows:
        print(f"{name:{width}}  {result:8}  {changes}".rstrip())
    print(rule)

    if moves:
        print(f"\nPin moves\n{'-' * 9}\n")
        print("A pin's move is the shift of the centre of the box around its shapes, new minus old."
              + f" The die SIZE is {sizes[0]} in the old LEF and {sizes[1]} in the new one." * (sizes[0] != sizes[1])
              + "\n")
        print("\n".join(table(("Group", "Pins", "x move (um)", "y move (um)"), moves)))

    print(f"\nPort timing\n{'-' * 11}\n")
    references = {grade: grade if grade in grades[0] else BASE_GRADE for grade in beside}
    print("\n".join(port_timing(timing, beside, BASE_GRADE, references)))
    slack = port_slack(args.new, sets[1][1], grades[1])
    if slack:
        print(f"\nPort slack by grade\n{'-' * 19}\n")
        print("\n".join(slack))

    for heading, items in sections.items():
        if items:
            print(f"\n{heading}\n{'-' * len(heading)}\n")
        for item, lines in items:
            if lines[:1] == ["::"]:
                print(f"* {item}\n\n  ::\n\n" + "\n".join(f"    {line}" for line in lines[2:]) + "\n")
            else:
                print(f"* {item}" + "".join(f"\n  - {line}" if index else f"\n\n  - {line}"
                                            for index, line in enumerate(lines)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
