#!/usr/bin/env python3
"""Hand-off list of the spare gates in a placed or routed fpn_corrector DEF, with the checks that it can be trusted."""

import argparse
import csv
import math
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCAN_PORT = re.compile(r"^(scan_(in|out|en)\b|test_mode$)")
SCAN_PINS = ("SI", "SE")
TIE_LEVELS = {"TIELO": ("L", "low"), "TIEHI": ("H", "high")}


class ListError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Settings
def braced(text, start):
    """End of the braced word that opens at start, one past its closing brace."""
    depth = 0
    index = start
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ListError("unbalanced braces")


def tcl_words(text):
    """Words of a Tcl list, braces stripped from braced words."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            end = braced(text, index)
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def tcl_setting(text, name):
    """Value of a top-level `set name value`, a braced value over several lines included."""
    found = re.search(rf"^set {name}[ \t]+", text, re.M)
    if not found:
        raise ListError(f"no `set {name}`")
    start = found.end()
    if text[start] == "{":
        return text[start + 1:braced(text, start) - 1]
    value = text[start:].split("\n", 1)[0].strip()
    if not re.fullmatch(r"[\w.]+", value):
        raise ListError(f"cannot read the value of {name}")
    return value


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    clusters = tcl_words(tcl_setting(text, "spare_clusters"))
    mix = tcl_words(tcl_setting(text, "spare_mix"))
    if not clusters or len(clusters) % 2 or not mix or len(mix) % 2:
        raise ListError("spare_clusters and spare_mix must be lists of pairs")
    names = clusters[0::2]
    if len(set(names)) != len(names):
        raise ListError("a cluster is named twice in spare_clusters")
    counts = {}
    for cell, count in zip(mix[0::2], mix[1::2]):
        if not re.fullmatch(r"\w+", cell) or not count.isdigit() or cell in counts:
            raise ListError(f"cannot read `{cell} {count}` of spare_mix")
        counts[cell] = int(count)
    vt = tcl_setting(text, "spare_vt")
    tie = tcl_setting(text, "spare_tie")
    if tie[:5] not in TIE_LEVELS:
        raise ListError(f"spare_tie {tie} is no tie cell")
    return names, counts, vt, tie


# Kit views
def read_lef(paths):
    """Size and signal pins (name and direction) of each macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del macro["pins"][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# DEF
def def_statements(path, wanted):
    """(section, statement) for UNITS and every statement of the wanted sections, and last the
    entry counts that the section headers give. Net statements stop at their first `+`, so the
    wires are never held."""
    counts = {}
    section = None
    statement = []
    cut = False
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] in wanted and len(words) > 1:
                    section = words[0]
                    counts[section] = int(words[1])
                elif words[0] == "UNITS":
                    yield "UNITS", line
                continue
            if not statement and words[:2] == ["END", section]:
                section = None
                continue
            if not cut:
                if section == "NETS" and "+" in line:
                    statement.append(line.split("+", 1)[0])
                    cut = True
                else:
                    statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement).rstrip().rstrip(";")
                statement = []
                cut = False
    if not ended:
        raise ListError("the DEF ends before END DESIGN")
    yield "COUNTS", counts


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}}
    placement = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for section, text in def_statements(path, ("COMPONENTS", "NETS")):
        if section == "UNITS":
            design["units"] = int(text.split()[3])
        elif section == "COMPONENTS":
            words = text.split()
            place = placement.search(text)
            design["components"][unescape(words[1])] = {
                "master": words[2],
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            }
        elif section == "NETS":
            name = unescape(text.split()[1])
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
            design["nets"][name] = pins
        elif section == "COUNTS":
            for name, key in (("COMPONENTS", "components"), ("NETS", "nets")):
                if name not in text:
                    raise ListError(f"no {name} section")
                if text[name] != len(design[key]):
                    raise ListError(f"{name} holds {len(design[key])} entries, its header says {text[name]}")
    if design["units"] is None:
        raise ListError("no UNITS DISTANCE MICRONS line")
    return design


# Spares used by an ECO
def read_used(path):
    """Cell and function of each spare in an ECO's list, one `instance<tab>cell<tab>function` a line,
    with the faults of the lines."""
    used = {}
    faults = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 3 or not all(fields):
            faults.append(f"line {number} of {os.path.basename(path)} is not instance, cell and function"
                          " separated by tabs")
            continue
        name, cell, function = fields
        if name in used:
            faults.append(f"{name} is listed twice in {os.path.basename(path)}")
            continue
        used[name] = (cell, function)
    if not used and not faults:
        faults.append(f"{os.path.basename(path)} lists no spare gate")
    return used, faults


def check_used(design, cells, used, faults):
    gates = {name for names in cells.values() for name in names}
    for name, (cell, _) in used.items():
        if name not in design["components"]:
            faults.append(f"used spare {name} is not in the DEF")
        elif name not in gates:
            faults.append(f"used spare {name} is no spare gate")
        elif design["components"][name]["master"] != cell:
            faults.append(f"used spare {name} is a {design['components'][name]['master']}, not a {cell}")


# Checks
def spare_cells(design, clusters, mix, vt, tie_master, faults):
    """Spare gates and tie cells by cluster, with the faults of their names and masters."""
    cells = {cluster: [] for cluster in clusters}
    ties = {cluster: [] for cluster in clusters}
    by_length = sorted(clusters, key=len, reverse=True)
    gate_name = re.compile(r"([a-z0-9]+)_(\d+)")
    lower = {cell.lower(): cell for cell in mix}
    for name, entry in design["components"].items():
        if not name.startswith("spare_"):
            continue
        cluster = next((c for c in by_length if name.startswith(f"spare_{c}_")), None)
        if cluster is None:
            faults.append(f"{name} belongs to no cluster of spare_clusters")
            continue
        rest = name[len(f"spare_{cluster}_"):]
        if re.fullmatch(r"tie_\d+", rest):
            if entry["master"] == tie_master:
                ties[cluster].append(name)
            else:
                faults.append(f"tie cell {name} is a {entry['master']}, not a {tie_master}")
            continue
        found = gate_name.fullmatch(rest)
        cell = lower.get(found.group(1)) if found else None
        if cell is None or entry["master"] != f"{cell}_ASAP7_75t_{vt}":
            faults.append(f"{name} is a {entry['master']}, which its name and spare_mix do not give")
        cells[cluster].append(name)
    return cells, ties


def check_mix(design, cells, mix, vt, faults):
    for cluster, names in cells.items():
        if not names:
            faults.append(f"cluster {cluster} has no spare cell")
            continue
        found = {}
        for name in names:
            master = design["components"][name]["master"]
            found[master] = found.get(master, 0) + 1
        wanted = {f"{cell}_ASAP7_75t_{vt}": count for cell, count in mix.items()}
        differences = [f"{master} {found.get(master, 0)} for {wanted.get(master, 0)}"
                       for master in sorted(set(found) | set(wanted)) if found.get(master, 0) != wanted.get(master, 0)]
        if differences:
            faults.append(f"cluster {cluster} differs from spare_mix: {', '.join(differences)}")


def check_connections(design, macros, cells, ties, used, faults):
    """Ties, tied inputs and output net of each spare gate, from the nets, with the faults of the
    pins and tie nets. A free spare has every input tied and its output open. A used spare drives
    a net and has an input off its tie, and a used flop keeps SE and SI tied."""
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    tie_net_of = {}
    for cluster, names in ties.items():
        for name in names:
            net = net_of.get((name, TIE_LEVELS[design["components"][name]["master"][:5]][0]))
            if net is None:
                faults.append(f"tie cell {name} drives no net")
            else:
                tie_net_of[net] = (cluster, name)
    cluster_of = {}
    for group in (cells, ties):
        for cluster, names in group.items():
            cluster_of.update((name, cluster) for name in names)

    # Tie nets
    for net, (cluster, _) in tie_net_of.items():
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                faults.append(f"tie net {net} reaches port {pin}")
            elif inst not in cluster_of:
                faults.append(f"tie net {net} reaches {inst} {pin}, which is no spare")
            elif cluster_of[inst] != cluster:
                faults.append(f"tie net {net} reaches {inst} {pin} of cluster {cluster_of[inst]}")

    # Scan nets touch a scan port, or an SI or SE pin of a cell that is no spare.
    scan_nets = set()
    for net, pins in design["nets"].items():
        if any((inst == "PIN" and SCAN_PORT.match(pin)) or (pin in SCAN_PINS and inst not in cluster_of)
               for inst, pin in pins):
            scan_nets.add(net)

    wiring = {}
    for cluster, names in cells.items():
        for name in names:
            master = design["components"][name]["master"]
            pins = macros[master]["pins"]
            flop = "CLK" in pins
            in_use = name in used
            ties_here = []
            tied = []
            inputs = 0
            output = None
            for pin, direction in sorted(pins.items()):
                net = net_of.get((name, pin))

                # A used flop's clock and data can come from any net, a chain flop's output included.
                if flop and net in scan_nets and (not in_use or pin in SCAN_PINS or direction == "OUTPUT"):
                    faults.append(f"spare flop {name} {pin} is on scan net {net}")

                if direction == "OUTPUT":
                    output = net
                    if not in_use and net is not None:
                        faults.append(f"output {name} {pin} is on net {net}, not open")
                    elif in_use and net is None:
                        faults.append(f"used spare {name} output {pin} is open")
                    elif in_use and net in tie_net_of:
                        faults.append(f"used spare {name} output {pin} drives tie net {net}")
                    continue
                inputs += 1
                if net is None:
                    faults.append(f"input {name} {pin} is not connected")
                elif net not in tie_net_of or tie_net_of[net][0] != cluster:
                    if not in_use:
                        faults.append(f"input {name} {pin} is on {net}, not on a tie net of its cluster")
                    elif flop and pin in SCAN_PINS:
                        faults.append(f"used spare flop {name} {pin} is on {net}, not on a tie net of its cluster")
                else:
                    tied.append(pin)
                    if tie_net_of[net][1] not in ties_here:
                        ties_here.append(tie_net_of[net][1])
            if in_use and inputs and len(tied) == inputs:
                faults.append(f"used spare {name} has every input still on its tie net")
            wiring[name] = {"ties": ties_here, "tied": tied, "output": output}
    return wiring


def area(design, macros, name):
    width, height = macros[design["components"][name]["master"]]["size"]
    return width * height


def centre(design, macros, name):
    x, y, orientation = design["components"][name]["place"]
    width, height = macros[design["components"][name]["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--out", required=True, help="CSV list to write")
    parser.add_argument("--max-spread", type=float, default=15.0,
                        help="largest distance of a cell from its cluster centre (um)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--used", metavar="FILE",
                        help="spares that an ECO rewired, a line of instance, cell and function each, tab separated")
    args = parser.parse_args()

    try:
        clusters, mix, vt, tie_master = read_settings(args.settings)
    except (OSError, ListError) as error:
        print(f"FAIL spare list: cannot read spare_clusters and spare_mix from {args.settings} ({error})")
        return 1
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    try:
        macros = read_lef(lefs)
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError, ListError) as error:
        print(f"FAIL spare list: cannot read {args.def_file} ({error})")
        return 1

    faults = []
    used = {}
    if args.used:
        try:
            used, faults = read_used(args.used)
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL spare list: cannot read the used list {args.used} ({error})")
            return 1
    cells, ties = spare_cells(design, clusters, mix, vt, tie_master, faults)
    unknown = sorted({design["components"][name]["master"] for names in list(cells.values()) + list(ties.values())
                      for name in names} - set(macros))
    if unknown:
        print(f"FAIL spare list: no LEF view of {', '.join(unknown)}")
        return 1
    check_mix(design, cells, mix, vt, faults)
    check_used(design, cells, used, faults)
    wiring = check_connections(design, macros, cells, ties, used, faults)

    # Placement and spread
    level = TIE_LEVELS[tie_master[:5]][1]
    rows = []
    total_area = 0.0
    for cluster in clusters:
        members = cells[cluster] + ties[cluster]
        unplaced = [name for name in members if design["components"][name]["place"] is None]
        faults += [f"{name} is not placed" for name in unplaced]
        placed = [name for name in members if name not in unplaced]
        if not placed:
            continue
        centres = [centre(design, macros, name) for name in placed]
        middle_x = sum(x for x, _ in centres) / len(centres)
        middle_y = sum(y for _, y in centres) / len(centres)
        spread = max(math.hypot(x - middle_x, y - middle_y) for x, y in centres)
        cluster_area = sum(area(design, macros, name) for name in members)
        total_area += cluster_area
        used_here = sum(name in used for name in cells[cluster])
        print(f"     {cluster:<14} {len(cells[cluster]):3d} gates {len(ties[cluster]):2d} ties {cluster_area:6.2f} um2"
              f"  centre ({middle_x:6.1f}, {middle_y:6.1f}) um  farthest {spread:4.1f} um"
              + (f"  {used_here:2d} used" if args.used else ""))
        if spread > args.max_spread:
            faults.append(f"cluster {cluster} spreads {spread:.1f} um from its centre, over {args.max_spread:g} um")
        for name in cells[cluster]:
            if name in unplaced:
                continue
            entry = design["components"][name]
            x, y, orientation = entry["place"]
            pins = macros[entry["master"]]["pins"]
            inputs = [pin for pin, direction in sorted(pins.items()) if direction != "OUTPUT"]
            ties_here = " ".join(wiring[name]["ties"])
            if not inputs:
                tie = "no inputs"
            elif name not in used:
                tie = f"{level} via {ties_here}"
            elif wiring[name]["tied"]:
                tie = f"{' '.join(wiring[name]['tied'])} {level} via {ties_here}"
            else:
                tie = "none"
            if name in used:
                state = [wiring[name]["output"], "used", used[name][1]]
            else:
                state = ["open", "free", ""]
            rows.append([name, entry["master"], cluster, f"{x / design['units']:.3f}", f"{y / design['units']:.3f}",
                         orientation, " ".join(inputs), tie, *state])

    if faults:
        for fault in faults[:40]:
            print(f"FAIL spare list: {fault}")
        if len(faults) > 40:
            print(f"     and {len(faults) - 40} more")
        print(f"FAIL spare list: {len(faults)} fault(s), no list written")
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "cluster", "x_um", "y_um", "orientation", "inputs", "tie", "output",
                         "status", "function"])
        writer.writerows(rows)
    note = f" ({len(used)} used by the ECO)" if args.used else ""
    print(f"PASS spare list: {len(rows)} gates{note} in {len(clusters)} clusters, {total_area:.1f} um2 with their"
          f" ties, each within {args.max_spread:g} um of its centre, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
