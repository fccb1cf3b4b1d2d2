#!/usr/bin/env python3
"""Where the area of a synthesized netlist and of its layout goes, as a reStructuredText record."""

import argparse
import collections
import gzip
import re
import shlex
import statistics
import sys
from pathlib import Path


class AreaError(Exception):
    pass


# Units of the specification's estimate
# Each kept instance path (generate indexes folded to [i]) belongs to one RTL module, and each
# module to one unit. The first pattern that matches wins.
UNIT_ESTIMATES = [
    ("Lanes", 28000),
    ("Decoders", 9500),
    ("FIFOs", 9000),
    ("Tracker and scale", 3000),
    ("Store and fill", 2500),
    ("Control", 2000),
]
SRAM_UNIT = "SRAM macros"

MODULES = [
    (r"slice\[i\]\.u_slice\.u_(dark|gain)_decoder", "fpn_map_decoder", "Decoders"),
    (r"slice\[i\]\.u_slice\.u_(dark|gain)_fifo", "fpn_map_fifo", "FIFOs"),
    (r"slice\[i\]\.u_slice\.u_lane", "fpn_lane", "Lanes"),
    (r"slice\[i\]\.u_slice\.u_clock_gate", "fpn_clock_gate", "Lanes"),
    (r"slice\[i\]\.u_slice", "fpn_lane_slice", "Lanes"),
    (r"u_tracker[01]\.u_sram", "fpn_sram_256x128", "Tracker and scale"),
    (r"u_tracker[01]\.u_\w+_gate", "fpn_clock_gate", "Tracker and scale"),
    (r"u_tracker[01](\.g_lane\[i\])?", "fpn_black_tracker", "Tracker and scale"),
    (r"u_scale", "fpn_dark_scale", "Tracker and scale"),
    (r"u_store\.bank\[i\]\.u_sram", "fpn_sram_256x64", "Store and fill"),
    (r"u_store(\.bank\[i\](\.decoder\[i\])?)?", "fpn_map_store", "Store and fill"),
    (r"u_fill\.u_fifo\.u_sync_\w+", "fpn_sync", "Store and fill"),
    (r"u_fill\.u_fifo", "fpn_async_fifo", "Store and fill"),
    (r"u_fill\.u_sync_\w+", "fpn_sync", "Store and fill"),
    (r"u_fill", "fpn_map_fill", "Store and fill"),
    (r"u_frame_ctrl", "fpn_frame_ctrl", "Control"),
    (r"u_regs\.u_clock_gate", "fpn_clock_gate", "Control"),
    (r"u_regs", "fpn_regs", "Control"),
    (r"u_config_cdc\.u_sync_\w+", "fpn_sync", "Control"),
    (r"u_config_cdc", "fpn_config_cdc", "Control"),
    (r"u_status_cdc\.u_sync_\w+", "fpn_sync", "Control"),
    (r"u_status_cdc", "fpn_status_cdc", "Control"),
    (r"u_rst_\w+", "fpn_reset_sync", "Control"),
    (r"\(top\)", "fpn_corrector", "Control"),
]
MODULE_PATTERNS = [(re.compile(pattern + r"$"), module, unit) for pattern, module, unit in MODULES]

# Decoder functions
DECODER = "slice[0].u_slice.u_dark_decoder"
DECODER_REGISTERS = [0, 0, 0]
DECODER_PATTERN = re.compile(r"slice\[(\d+)\]\.u_slice\.u_(dark|gain)_decoder$")
FUNCTIONS = ["Word buffer", "Read data register", "Funnel shift", "Leading-one detect", "Length add",
             "Request and control", "Value stage"]
REGISTER_FUNCTIONS = {
    "queue_word": "Word buffer",
    "fetch_data": "Read data register",
    "fetch_valid": "Read data register",
    "bit_position": "Length add",
    "escape_next": "Length add",
    "code_bits": "Value stage",
    "code_zeros": "Value stage",
    "code_escape": "Value stage",
    "code_valid": "Value stage",
    "val_data": "Value stage",
    "val_valid": "Value stage",
}
OUTSIDE = "(outside the decoder)"

# Rules for combinational cells, in order, on the set of registers that a cell's output reaches
RULES = [
    ("reaches queue_word registers alone", "Word buffer",
     lambda reached: reached == {"queue_word"}),
    ("reaches code_bits", "Funnel shift",
     lambda reached: "code_bits" in reached),
    ("reaches code_zeros or escape_next", "Leading-one detect",
     lambda reached: bool(reached & {"code_zeros", "escape_next"})),
    ("reaches bit_position", "Length add",
     lambda reached: "bit_position" in reached),
    ("reaches val_data or val_valid alone", "Value stage",
     lambda reached: bool(reached) and reached <= {"val_data", "val_valid"}),
    ("reaches fetch_data or fetch_valid alone", "Read data register",
     lambda reached: bool(reached) and reached <= {"fetch_data", "fetch_valid"}),
    ("anything else, the decoder's outputs included", "Request and control",
     lambda reached: True),
]

# Cells that the layout adds, by name
LAYOUT_CLASSES = [
    ("Slew and design repair buffers", r"load_slew\d+$"),
    ("Setup repair buffers", r"rebuffer\d+$"),
    ("Hold buffers", r"hold\d+$"),
    ("Clock tree buffers", r"clkbuf_.*"),
    ("Port buffers", r"(input|output)\d+$"),
    ("Scan enable buffers", r"scan_en_buf_.*"),
    ("Spare cells", r"spare_.*"),
    ("Tap and end cells", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_.*"),
    ("Filler cells", r"FILLER_.*"),
]
LAYOUT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in LAYOUT_CLASSES]
BUFFER_CLASSES = ["Slew and design repair buffers", "Setup repair buffers", "Hold buffers", "Clock tree buffers",
                  "Port buffers", "Scan enable buffers"]

# Classes that the logs are checked against together
# repair_timing -setup does not print the prefix of its buffers, and a build may name them
# load_slew as repair_design does, so the two classes are compared as one.
LOG_GROUPS = [
    ("Slew and design repair buffers", "Setup repair buffers"),
    ("Hold buffers",),
    ("Clock tree buffers",),
    ("Port buffers",),
    ("Scan enable buffers",),
    ("Tie cells",),
]
GROUPS_SHOWN = 8


def fail(message):
    raise AreaError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        return source.read()


def fold(path):
    return re.sub(r"\[\d+\]", "[i]", path)


def unit_path(instance):
    parts = instance.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def module_of(folded):
    for pattern, module, unit in MODULE_PATTERNS:
        if pattern.match(folded):
            return module, unit
    fail(f"instance path {folded} belongs to no known module")


def number(value):
    return f"{value:,}"


def area_text(value):
    return f"{value:,.1f}"


# Liberty
class Library:
    def __init__(self):
        self.area = {}
        self.outputs = {}
        self.sequential = set()
        self.clock_gates = set()
        self.files = []

    def read(self, path):
        text = read_text(path)
        self.files.append(str(path))
        chunks = re.split(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
        if len(chunks) < 3:
            fail(f"{path}: no cell found")
        for index in range(1, len(chunks), 2):
            name, body = chunks[index], chunks[index + 1]
            found = re.search(r"\barea\s*:\s*([-+0-9.eE]+)\s*;?\s*\n", body)
            if not found:
                fail(f"{path}: cell {name} has no area")
            self.area[name] = float(found.group(1))
            outputs = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", pin.group(2))
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
            self.outputs[name] = outputs
            if re.search(r"\b(ff|latch|ff_bank)\s*\(", body):
                self.sequential.add(name)
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                self.clock_gates.add(name)

    def area_of(self, cell, where):
        if cell not in self.area:
            fail(f"{where}: no area for cell {cell}")
        return self.area[cell]

    def is_output(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return pin in self.outputs.get(cell, ()) or base in self.outputs.get(cell, ())


def read_kit(kit, corner):
    kit = Path(kit)
    if not kit.is_dir():
        fail(f"missing kit folder {kit}")
    files = sorted(path for path in kit.iterdir() if re.search(r"\.lib(\.gz)?$", path.name)
                   and (f"_{corner}_" in path.name or not re.search(r"_(SS|TT|FF)_", path.name)))
    if not files:
        fail(f"{kit}: no Liberty file of corner {corner}")
    library = Library()
    for path in files:
        library.read(path)
    return library


# LEF sizes, for cells without a Liberty view (filler and tap cells)
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for found in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", found.group(2), re.M)
            if not size:
                fail(f"{path}: macro {found.group(1)} has no SIZE")
            sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Verilog netlist
NET_TOKEN = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+)"
CONNECTION = re.compile(r"\.\s*([\w$]+)\s*\(\s*(\{[^{}]*\}|" + NET_TOKEN + r"?)\s*\)")


class Instance:
    __slots__ = ("name", "cell", "pins", "line")

    def __init__(self, name, cell, pins, line):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.line = line


def net_names(expression, where):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1].strip()
        names = re.findall(NET_TOKEN, inner + " ")
        rest = re.sub(NET_TOKEN, "", inner + " ")
        if rest.replace(",", "").strip():
            fail(f"{where}: concatenation not understood: {expression[:80]}")
        return [name.strip().lstrip("\\") for name in names]
    if not expression:
        return []
    return [expression.strip().lstrip("\\")]


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    line = 1
    module_seen = False
    for statement in re.split(r";", text):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        where = f"{path} line {start}"
        if not body:
            continue
        if body.startswith("module "):
            if module_seen:
                fail(f"{where}: a second module; the netlist must be flat")
            if not re.fullmatch(r"module\s+[\w$]+\s*\(([\s\w$,]*)\)", body, re.S):
                fail(f"{where}: module header not understood: {body[:80]}")
            module_seen = True
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|[\w$]+)", body)
        if declaration:
            if declaration.group(1) != "wire":
                ports[declaration.group(3)] = declaration.group(1)
            continue
        if re.fullmatch(r"assign\s+" + NET_TOKEN + r"\s*=\s*" + NET_TOKEN, body + " "):
            fail(f"{where}: assign statements are not supported: {body[:80]}")
        header = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body)
        if not header or not body.endswith(")"):
            fail(f"{where}: line matches no known form: {body.splitlines()[0][:100]}")
        inside = body[header.end():-1]
        pins = {}
        for connection in CONNECTION.finditer(inside):
            pins[connection.group(1)] = net_names(connection.group(2), where)
        if CONNECTION.sub("", inside).replace(",", "").strip():
            fail(f"{where}: connection list not understood: {inside.strip()[:100]}")
        name = header.group(2).lstrip("\\")
        if name in instances:
            fail(f"{where}: instance {name} appears twice")
        instances[name] = Instance(name, header.group(1), pins, start)
    if not module_seen:
        fail(f"{path}: no module")
    return instances, ports


# Synthesis tables
def read_cells_by_unit(path):
    counts = {}
    for number_, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(\d+)\s+(\S+)", line)
        if not found:
            fail(f"{path} line {number_}: not a count and a unit: {line!r}")
        counts[found.group(2)] = int(found.group(1))
    if not counts:
        fail(f"{path}: no unit counts")
    return counts


def read_results(path):
    figures = {}
    for number_, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        found = re.fullmatch(r"(cells|registers|area|cpu|peak memory|worst slack|total negative slack)\s+(.*)", line)
        if found:
            figures[found.group(1)] = found.group(2)
        elif not line.startswith("slacks are"):
            fail(f"{path} line {number_}: not understood: {line!r}")
    for key in ("cells", "area"):
        if key not in figures:
            fail(f"{path}: no {key} line")
    return int(figures["cells"]), float(figures["area"])


def synthesis_units(instances, library, netlist_path):
    rows = collections.OrderedDict()
    for instance in instances.values():
        folded = fold(unit_path(instance.name))
        module, unit = module_of(folded)
        if instance.cell.startswith("fakeram"):
            unit = SRAM_UNIT
        key = (unit, module, folded)
        row = rows.setdefault(key, [0, 0.0, 0])
        row[0] += 1
        row[1] += library.area_of(instance.cell, f"{netlist_path} line {instance.line}")
        row[2] += instance.cell in library.sequential
    return rows


# Decoder functions
def connectivity(instances, library):
    drivers = {}
    loads = collections.defaultdict(list)
    for instance in instances.values():
        for pin, nets in instance.pins.items():
            for net in nets:
                if library.is_output(instance.cell, pin):
                    drivers[net] = (instance.name, pin)
                else:
                    loads[net].append((instance.name, pin))
    return drivers, loads


def register_name(instance_name, prefix):
    return re.split(r"[\[$]", instance_name[len(prefix):], maxsplit=1)[0]


def decoder_functions(prefix, instances, library, loads):
    members = {name: instance for name, instance in instances.items() if name.startswith(prefix)
               and "." not in name[len(prefix):]}
    if not members:
        fail(f"no cell of {prefix[:-1]} in the netlist")

    def is_register(instance):
        return instance.cell in library.sequential and instance.cell not in library.clock_gates

    gated = {}
    for name, instance in members.items():
        if instance.cell in library.clock_gates:
            reached = set()
            for pin, nets in instance.pins.items():
                if library.is_output(instance.cell, pin):
                    for net in nets:
                        for load, _ in loads.get(net, []):
                            if load in members and is_register(members[load]):
                                reached.add(register_name(load, prefix))
            gated[name] = reached

    cones = {}

    def cone(name):
        if name in cones:
            return cones[name]
        cones[name] = set()
        instance = members[name]
        reached = set()
        for pin, nets in instance.pins.items():
            if not library.is_output(instance.cell, pin):
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    if load not in members:
                        reached.add(OUTSIDE)
                    elif load in gated:
                        reached |= gated[load]
                    elif is_register(members[load]):
                        reached.add(register_name(load, prefix))
                    else:
                        reached |= cone(load)
        cones[name] = reached
        return reached

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    counts = {function: [0, 0.0] for function in FUNCTIONS}
    rule_counts = [0] * len(RULES)
    for name, instance in members.items():
        if name in gated:
            functions = {REGISTER_FUNCTIONS.get(register, "Request and control") for register in gated[name]}
            function = functions.pop() if len(functions) == 1 else "Request and control"
        elif is_register(instance):
            function = REGISTER_FUNCTIONS.get(register_name(name, prefix), "Request and control")
        else:
            reached = cone(name)
            for index, (_, rule_function, test) in enumerate(RULES):
                if test(reached):
                    function = rule_function
                    rule_counts[index] += 1
                    break
        counts[function][0] += 1
        counts[function][1] += library.area_of(instance.cell, f"cell {name}")
    if sum(count for count, _ in counts.values()) != len(members):
        fail(f"{prefix[:-1]}: functions count {sum(c for c, _ in counts.values())} cells of {len(members)}")
    return counts, len(members), rule_counts


# DEF
class Layout:
    def __init__(self):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.units = 1000


def read_def(path, with_nets=True):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    layout = Layout()
    section = None
    skipped = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS"}
    top = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
           "END DESIGN")
    component = re.compile(r"- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) [NSEWF]+ ;")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    pin_name = None
    net = None
    net_open = False

    def add(text):
        nonlocal net_open
        head = re.split(r"(?:^|\s)\+\s|;", text)[0]
        net_open = head == text
        net[2].append(head)

    def flush():
        if net is None:
            return
        head = " ".join(net[2])
        if connection.sub("", head).strip():
            fail(f"{path} line {net[1]}: net {net[0]} not understood: {head[:100]}")
        layout.nets[net[0].replace("\\", "")] = [
            (instance.replace("\\", ""), pin) for instance, pin in connection.findall(head)]

    with open(path) as source:
        for number_, raw in enumerate(source, start=1):
            line = raw.strip()
            where = f"{path} line {number_}"
            if section is None:
                if not line:
                    continue
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                opened = re.match(r"(\w+)\s+\d+\s*;$", line)
                if opened and opened.group(1) in skipped | {"COMPONENTS", "PINS", "NETS"}:
                    section = opened.group(1)
                    continue
                if line.startswith(top):
                    if line == "END DESIGN":
                        break
                    continue
                fail(f"{where}: line matches no known form: {line[:100]}")
            if line == f"END {section}":
                section = None
                continue
            if section in skipped or (section == "NETS" and not with_nets):
                continue
            if section == "COMPONENTS":
                found = component.fullmatch(line)
                if not found:
                    fail(f"{where}: component line matches no known form: {line[:100]}")
                name = found.group(1).replace("\\", "")
                layout.components[name] = (found.group(2), int(found.group(4)), int(found.group(5)))
            elif section == "PINS":
                if line.startswith("- "):
                    pin_name = line.split()[1]
                elif re.fullmatch(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) [NSEWF]+ ;", line):
                    position = re.findall(r"-?\d+", line)
                    layout.pins[pin_name] = (int(position[0]), int(position[1]))
                elif not re.match(r"\+ (PORT|LAYER|POLYGON|VIA)\b", line) and line != ";":
                    fail(f"{where}: pin line matches no known form: {line[:100]}")
            elif section == "NETS":
                if line.startswith("- "):
                    flush()
                    net = [line.split()[1], number_, []]
                    add(line[2 + len(net[0]):])
                elif net and net_open and line.startswith("("):
                    add(line)
                elif line.startswith(("+ ", "NEW ")) or line == ";":
                    net_open = False
                else:
                    fail(f"{where}: net line matches no known form: {line[:100]}")
    flush()
    if section is not None:
        fail(f"{path}: section {section} has no END")
    if not layout.components:
        fail(f"{path}: no COMPONENTS section")
    if with_nets and not layout.nets:
        fail(f"{path}: no NETS section")
    return layout


# Layout logs
STAGES = ["place", "cts", "route", "eco"]
ALL = tuple(STAGES)
INSERT, REMOVE = "inserted", "removed"
TIE_LINE = r"RSZ-9912\] Tie cells held too many pins or too much wire: added (\d+), moved \d+, removed (\d+) buffers behind them\.$"

# Counted lines: stages, command, class (None where the line does not say), kind, pattern, group
LOG_FORMS = [
    (("place",), "buffer_ports", "Port buffers", INSERT, r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers\.$", 1),
    (("place",), "scan stitching", "Scan enable buffers", INSERT, r"^Scan enable tree: (\d+) buffers in \d+ levels$", 1),
    (("cts",), "clock_tree_synthesis", "Clock tree buffers", INSERT, r"CTS-0018\]\s+Created (\d+) clock buffers\.$", 1),
    (("cts",), "insert_buffer (SRAM clocks)", "Clock tree buffers", INSERT, r"^SRAM clock \S+ fed from \S+, [0-9.]+ um away$", 0),
    (ALL, "repair_design", "Slew and design repair buffers", INSERT, r"RSZ-0038\] Inserted (\d+) buffers in \d+ nets\.$", 1),
    (ALL, "tie cell repair", "Tie cells", INSERT, TIE_LINE, 1),
    (ALL, "tie cell repair", None, REMOVE, r"RSZ-9910\] Removed (\d+) tie cells whose loads a neighbour serves\.$", 1),
    (ALL, "tie cell repair", None, REMOVE, TIE_LINE, 2),
    (ALL, "repair_timing -setup", "Setup repair buffers", INSERT, r"RSZ-0040\] Inserted (\d+) buffers\.$", 1),
    (ALL, "repair_timing -setup", None, REMOVE, r"RSZ-0059\] Removed (\d+) buffers\.$", 1),
    (ALL, "repair_timing -hold", "Hold buffers", INSERT, r"RSZ-0032\] Inserted (\d+) hold buffers\.$", 1),
    (("cts",), "scan order", None, REMOVE, r"^Scan order: removed (\d+) buffers that drove the old order alone$", 1),
]
LOG_PATTERNS = [(stages, command, name, kind, re.compile(pattern), group)
                for stages, command, name, kind, pattern, group in LOG_FORMS]

# Lines that speak of adding or removing but change no cell count
LOG_QUIET = [re.compile(pattern) for pattern in (
    r"CTS-0015\]\s+Created \d+ clock nets\.$",
    r"CTS-\d+\]\s+Dummy loads inserted 0$",
    r"ODB-\d+\] LEF file: \S+, created \d+ (?:library cells|layers, \d+ vias)$",
    r"GRT-\d+\] This (?:repair|incremental session) removed the detailed wires of \d+ net",
    r"^ECO \w+: \d+ cells added or resized$",
    r"^\s*(?:Iter|Iteration)?\s*\|.*\|",
)]
LOG_WORDS = re.compile(r"\b(?:insert|inserted|remove|removed|removes|created|added|deleted|cloned|split)\b", re.I)
SETUP_TABLE_FIELDS = 11


def read_logs(folder):
    counts = collections.OrderedDict()
    setup_lines = {}
    for stage in STAGES:
        path = Path(folder) / f"{stage}.log"
        forms = [form for form in LOG_PATTERNS if stage in form[0]]
        for _, command, name, kind, _, _ in forms:
            counts.setdefault((stage, command, name, kind), 0)
        capture = None
        for number_, line in enumerate(read_text(path).splitlines(), start=1):
            matched = False
            for _, command, name, kind, pattern, group in forms:
                found = pattern.search(line)
                if found:
                    counts[(stage, command, name, kind)] += int(found.group(group)) if group else 1
                    matched = True
            if LOG_WORDS.search(line) and not matched and not any(quiet.search(line) for quiet in LOG_QUIET):
                fail(f"{path} line {number_}: a line that adds or removes cells in no known form: {line.strip()[:100]}")

            # The setup repair's own lines, for the closing notes
            if "RSZ-0094]" in line:
                capture = setup_lines.setdefault(stage, [])
            if capture is None:
                continue
            fields = [field.strip() for field in line.split("|")]
            if re.search(r"RSZ-(0094|0099|0059|0040|0051)\]", line) or (
                    len(fields) == SETUP_TABLE_FIELDS and fields[0] in ("Iter", "", "0", "final")):
                capture.append(line.rstrip())
            if "RSZ-0051]" in line or "LPN-0001] repair_timing" in line:
                capture = None
    rows = [(stage, command, name, kind, count) for (stage, command, name, kind), count in counts.items()]
    if not any(count for *_, kind, count in rows if kind == INSERT):
        fail(f"{folder}: no insertion line in any stage log")
    return rows, setup_lines


# Flow settings
def read_settings(flow, sdc):
    wanted = {
        "settings.tcl": ["slew_margin_placed", "slew_margin_global", "slew_margin_routed", "slew_margin_extracted",
                         "cap_margin", "hold_margin", "hold_setup_margin"],
        "eco.tcl": ["eco_hold_margin"],
        "cts.tcl": ["clock_max_slew"],
    }
    values = {}
    for name, keys in wanted.items():
        text = read_text(Path(flow) / name)
        for key in keys:
            found = re.search(rf"^\s*set\s+{key}\s+([0-9.]+)\s*$", text, re.M)
            if not found:
                fail(f"{flow}/{name}: no setting {key}")
            values[key] = float(found.group(1))
    text = read_text(sdc)
    found = re.search(r"^set_max_transition\s+([0-9.]+)\s+\[current_design\]", text, re.M)
    if not found:
        fail(f"{sdc}: no set_max_transition on the design")
    values["max_transition"] = float(found.group(1))
    return values


# Sign-off reports
# The worst of both modes. A report's paths come by path group, so every path is read.
def read_signoff(folder):
    slews, holds, reports = [], [], []
    for mode in ("func", "shift"):
        slew_path = Path(folder) / "timing" / mode / "SS" / "max_slew.rpt"
        found = re.findall(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)", read_text(slew_path), re.M)
        if not found:
            fail(f"{slew_path}: no slew line")
        slews += [(float(slew) * 1000, pin, float(limit) * 1000, slew_path) for pin, limit, slew, _ in found]
        hold_path = Path(folder) / "timing" / mode / "FF" / "hold.rpt"
        paths = read_text(hold_path).split("Startpoint: ")[1:]
        if not paths:
            fail(f"{hold_path}: no hold path")
        for path in paths:
            found = re.search(r"^(\S+).*?Endpoint: (\S+).*?\n\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", path, re.S)
            if not found:
                fail(f"{hold_path}: a path without a slack, from {path.split()[0]}")
            holds.append((float(found.group(3)) * 1000, found.group(1), found.group(2), hold_path))
        reports += [slew_path, hold_path]
    slew, pin, limit, slew_path = max(slews)
    hold, start, end, hold_path = min(holds)
    return {"slew": (pin, slew, limit), "slew_report": slew_path, "hold": (start, end, hold),
            "hold_report": hold_path, "reports": reports}


# Layout analysis
def layout_class(name, master, synthesized):
    if name in synthesized:
        return "Synthesized cells"
    for class_name, pattern in LAYOUT_PATTERNS:
        if pattern.match(name):
            return class_name
    if master.startswith(("TIEHI", "TIELO")) and re.search(r"__\d+$", name):
        return "Tie cells"
    fail(f"final DEF component {name} belongs to no known class")


def owner(name, layout, classes):
    if name == "PIN":
        return "port"
    cell_class = classes.get(name)
    if cell_class == "Synthesized cells":
        master = layout.components[name][0]
        if master.startswith("fakeram"):
            return fold(name.rsplit(".", 2)[0]) + " SRAM"
        return fold(unit_path(name))
    if cell_class == "Spare cells":
        return "spare cells"
    return "added cells"


def summarize(units):
    units = sorted(units)
    if len(units) <= 2:
        return ", ".join(units)
    folded = collections.Counter(re.sub(r"u_(dark|gain)_", "u_*_", unit) for unit in units)
    names = sorted(folded)
    if len(names) <= 2:
        return ", ".join(names)
    return f"{names[0]}, {names[1]} and {len(names) - 2} more"


def analyse_layout(layout, synthesized, library, sizes, lef_needed):
    classes = {}
    rows = {}
    for name, (master, _, _) in layout.components.items():
        cell_class = layout_class(name, master, synthesized)
        classes[name] = cell_class
        if master in library.area:
            area = library.area[master]
        elif master in sizes:
            area = sizes[master][0] * sizes[master][1]
            lef_needed.add(master)
        else:
            fail(f"final DEF component {name}: no area for cell {master} in the kit or the LEF")
        row = rows.setdefault(cell_class, [0, 0.0])
        row[0] += 1
        row[1] += area
    return classes, rows


def position(name, pin, layout, sizes):
    if name == "PIN":
        if pin not in layout.pins:
            fail(f"final DEF: net on port {pin}, which has no placed pin")
        return layout.pins[pin]
    master, x, y = layout.components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    return (x + width * layout.units / 2, y + height * layout.units / 2)


def buffer_trees(layout, classes, library, sizes, input_ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            if instance == "*":
                continue
            if instance == "PIN":
                if pin not in layout.pins:
                    fail(f"final DEF: net {net} names port {pin}, which is not in PINS")
                if re.sub(r"\[\d+\]$", "", pin) in input_ports:
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if instance not in layout.components:
                fail(f"final DEF: net {net} names {instance}, which is not a component")
            master = layout.components[instance][0]
            if library.is_output(master, pin):
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    pin_nets = collections.defaultdict(dict)
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            pin_nets[instance][pin] = net

    added = {name for name, cell_class in classes.items() if cell_class in BUFFER_CLASSES}

    def input_net(name):
        for pin, net in pin_nets[name].items():
            if not library.is_output(layout.components[name][0], pin):
                return net
        fail(f"final DEF: buffer {name} has no input net")

    def output_nets(name):
        return [net for pin, net in pin_nets[name].items() if library.is_output(layout.components[name][0], pin)]

    trees = {}
    for name in added:
        root = input_net(name)
        seen = set()
        while root in drivers and drivers[root][0] in added and root not in seen:
            seen.add(root)
            root = input_net(drivers[root][0])
        if root in trees:
            continue
        buffers, terminals, stack = [], [], [root]
        while stack:
            net = stack.pop()
            for load, pin in loads.get(net, []):
                if load in added:
                    buffers.append(load)
                    stack.extend(output_nets(load))
                else:
                    terminals.append((load, pin))
        driver = drivers.get(root)
        points = [position(*terminal, layout, sizes) for terminal in terminals]
        if driver:
            points.append(position(*driver, layout, sizes))
        span = 0.0
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / layout.units
        trees[root] = (driver, buffers, terminals, span)

    # Loads behind each buffer, for scan hops
    behind = {}

    def loads_behind(name):
        if name not in behind:
            behind[name] = set()
            found = set()
            for net in output_nets(name):
                for load, pin in loads.get(net, []):
                    found |= loads_behind(load) if load in added else {pin}
            behind[name] = found
        return behind[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    scan = {name for name in added if loads_behind(name) == {"SI"}}
    return trees, scan


def group_trees(trees, layout, classes, library, scan_buffers):
    groups = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0, [], 0, []]))
    for root, (driver, buffers, terminals, span) in trees.items():
        source = owner(driver[0], layout, classes) if driver else "undriven"
        if driver and driver[0] == "PIN":
            source = "port " + re.sub(r"\[\d+\]$", "", driver[1])
        targets = {owner(load, layout, classes) for load, _ in terminals}
        key = (source, summarize(targets))
        by_class = collections.Counter(classes[name] for name in buffers)
        for cell_class, count in by_class.items():
            row = groups[cell_class][key]
            row[0] += count
            row[1] += sum(library.area[layout.components[name][0]] for name in buffers if classes[name] == cell_class)
            row[2] += 1
            row[3].append(span)
            row[4] += sum(1 for name in buffers if classes[name] == cell_class and name in scan_buffers)
            row[5].append(len(terminals))
    return groups


# Report
def table(headers, rows, aligns=None):
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if align == "l" else str(cell).rjust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def wrap(text, width=100):
    words, lines, current = text.split(), [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines + [""]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesis folder (fpn_corrector.v, cells_by_unit.txt, results.txt)")
    parser.add_argument("kit", help="kit folder with the Liberty copies")
    parser.add_argument("--layout", help="layout folder (final.def, final.v and the stage logs)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for the filler and tap cells")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts and settings")
    parser.add_argument("--sdc", default="constraints/func_1100.sdc", help="the SDC that the layout was built to")
    parser.add_argument("--signoff", help="sign-off run folder whose worst slew and hold are quoted")
    parser.add_argument("--corner", default="SS", help="kit corner whose Liberty copies give the areas")
    parser.add_argument("--top", default="fpn_corrector")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    command = "scripts/area_report.py " + " ".join(shlex.quote(arg) for arg in argv)

    try:
        text = report(args, command)
    except AreaError as error:
        print(f"area_report: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as output:
        output.write(text)
    print(f"area_report: wrote {args.out}")
    return 0


def report(args, command):
    synth = Path(args.synth)
    netlist_path = synth / f"{args.top}.v"
    library = read_kit(args.kit, args.corner)
    instances, ports = read_netlist(netlist_path)
    cells_by_unit = read_cells_by_unit(synth / "cells_by_unit.txt")
    result_cells, result_area = read_results(synth / "results.txt")
    inputs = [str(netlist_path), str(synth / "cells_by_unit.txt"), str(synth / "results.txt"),
              f"{args.kit} ({len(library.files)} Liberty files of corner {args.corner})"]

    # Units
    rows = synthesis_units(instances, library, netlist_path)
    folded_counts = collections.Counter()
    for (_, _, folded), (count, _, _) in rows.items():
        folded_counts[folded] += count
    if dict(folded_counts) != cells_by_unit:
        differ = sorted(set(folded_counts.items()) ^ set(cells_by_unit.items()))[:4]
        fail(f"cell counts by unit differ from cells_by_unit.txt: {differ}")
    total_cells = sum(row[0] for row in rows.values())
    total_area = sum(row[1] for row in rows.values())
    if total_cells != result_cells or abs(total_area - result_area) > 0.05:
        fail(f"netlist gives {total_cells} cells and {total_area:.3f} um2, results.txt {result_cells} and {result_area}")
    units = collections.OrderedDict((unit, [0, 0.0, 0]) for unit, _ in UNIT_ESTIMATES + [(SRAM_UNIT, 0)])
    modules = collections.OrderedDict()
    for (unit, module, folded), (count, area, registers) in rows.items():
        for target in (units[unit],):
            target[0] += count
            target[1] += area
            target[2] += registers
        if unit != SRAM_UNIT:
            entry = modules.setdefault((module, unit), [unit, set(), 0, 0.0, 0])
            entry[1].add(re.sub(r"u_(dark|gain)_", "u_*_", re.sub(r"u_tracker[01]", "u_tracker[01]", folded)))
            entry[2] += count
            entry[3] += area
            entry[4] += registers
    standard_cells = sum(units[unit][0] for unit, _ in UNIT_ESTIMATES)
    standard_area = sum(units[unit][1] for unit, _ in UNIT_ESTIMATES)
    estimate_total = sum(estimate for _, estimate in UNIT_ESTIMATES)

    # Decoders
    drivers, loads = connectivity(instances, library)
    decoder_prefixes = sorted({fold_prefix for fold_prefix in (unit_path(name) for name in instances)
                               if DECODER_PATTERN.match(fold_prefix)})
    if DECODER not in decoder_prefixes:
        fail(f"no decoder {DECODER} in the netlist")
    DECODER_REGISTERS[:] = decoder_registers(instances, library)
    decoder_results = {}
    for prefix in decoder_prefixes:
        decoder_results[prefix] = decoder_functions(prefix + ".", instances, library, loads)

    lines = [f".. Generated by {command}", f".. Inputs: {', '.join(inputs)}"]
    layout_inputs = []
    layout_text = []
    if args.layout:
        layout_text, layout_inputs = layout_section(args, instances, ports, library, total_cells, standard_area)
    if layout_inputs:
        lines.append(f".. Layout inputs: {', '.join(layout_inputs)}")
    lines += ["", "Area analysis", "=============", ""]

    decoders_area = units["Decoders"][1]
    lanes_area = units["Lanes"][1]
    lines += wrap(
        f"The synthesized netlist holds {number(total_cells)} cells and {area_text(total_area)} um2, of which the "
        f"{units[SRAM_UNIT][0]} SRAM macros take {area_text(units[SRAM_UNIT][1])} um2 and the "
        f"{number(standard_cells)} standard cells {area_text(standard_area)} um2. The lanes and the 16 decoders "
        f"hold {100 * (lanes_area + decoders_area) / standard_area:.0f}% of the standard-cell area, and "
        f"{100 * sum(units[unit][2] for unit, _ in UNIT_ESTIMATES) / standard_cells:.0f}% of all standard cells "
        f"are flip-flops, because every stage of the pipeline and the decoders' word queues are registers.")
    if args.layout:
        lines += wrap(LAYOUT_SUMMARY[0])

    # Units table
    lines += ["Cells by unit", "-------------", ""]
    lines += wrap("Each cell is counted in the unit of the RTL module whose kept instance path it carries. "
                  "Areas are the Liberty areas of the kit's copies. The SRAM macros are counted apart from "
                  "the unit that instantiates them.")
    unit_rows = []
    for unit, estimate in UNIT_ESTIMATES:
        count, area, registers = units[unit]
        unit_rows.append([unit, number(estimate), number(count), f"{count - estimate:+,}",
                          f"{100 * (count - estimate) / estimate:+.0f}", number(registers), area_text(area),
                          f"{100 * area / standard_area:.1f}"])
    unit_rows.append(["Standard cells", number(estimate_total), number(standard_cells),
                      f"{standard_cells - estimate_total:+,}",
                      f"{100 * (standard_cells - estimate_total) / estimate_total:+.0f}",
                      number(sum(units[unit][2] for unit, _ in UNIT_ESTIMATES)), area_text(standard_area), "100.0"])
    unit_rows.append([SRAM_UNIT, "-", number(units[SRAM_UNIT][0]), "-", "-", "-", area_text(units[SRAM_UNIT][1]), "-"])
    unit_rows.append(["Total", "-", number(total_cells), "-", "-", "-", area_text(total_area), "-"])
    lines += table(["Unit", "Estimate", "Cells", "Over", "Over (%)", "Registers", "Area (um2)", "Share (%)"],
                   unit_rows)
    lines += ["The modules of each unit:", ""]
    module_rows = []
    for (module, _), entry in modules.items():
        paths = sorted(entry[1])
        shown = ", ".join(paths) if len(paths) <= 3 else f"{paths[0]}, {paths[1]} and {len(paths) - 2} more"
        module_rows.append([module, entry[0], shown, number(entry[2]), number(entry[4]), area_text(entry[3])])
    module_rows.sort(key=lambda row: ([unit for unit, _ in UNIT_ESTIMATES].index(row[1]), -float(row[4].replace(",", ""))))
    lines += table(["Module", "Unit", "Instances", "Cells", "Registers", "Area (um2)"], module_rows,
                   ["l", "l", "l", "r", "r", "r"])
    MODULE_ROWS[:] = [(module, entry) for (module, _), entry in modules.items()]

    # Decoder table
    counts, members, rule_counts = decoder_results[DECODER]
    dark = [decoder_results[prefix] for prefix in decoder_prefixes if "u_dark_" in prefix]
    gain = [decoder_results[prefix] for prefix in decoder_prefixes if "u_gain_" in prefix]
    lines += ["Inside a decoder", "----------------", ""]
    lines += wrap(
        f"The table splits {DECODER} ({number(members)} cells) by function, with the sums over the "
        f"{len(dark)} dark and {len(gain)} gain decoders. Registers go by their names: queue_word to the word "
        f"buffer, fetch_data and fetch_valid to the read data register, bit_position and escape_next to the "
        f"length add, the code and val registers to the value stage, and every other register (rd_req, rd_row, "
        f"requests_open, requests_stale, request_gap, values_left, words_to_read, read_group, header_wait, "
        f"words_held, rice_k) to request and control. A clock gate goes with the registers that it clocks.")
    lines += wrap("A combinational cell carries no useful name, so it goes by the registers that its output "
                  "reaches through combinational cells, up to register inputs and clock gate enables (a clock "
                  "gate's enable counts as the registers behind it). The first rule that holds decides:")
    for index, (text, function, _) in enumerate(RULES, start=1):
        lines.append(f"{index}. {text[0].upper() + text[1:]}: {function.lower()} "
                     f"({number(rule_counts[index - 1])} cells in {DECODER}).")
    lines.append("")
    decoder_rows = []
    sums = {}
    for label, results in (("dark", dark), ("gain", gain)):
        sums[label] = {function: [sum(result[0][function][0] for result in results),
                                  sum(result[0][function][1] for result in results)] for function in FUNCTIONS}
    for function in FUNCTIONS:
        count, area = counts[function]
        every = sums["dark"][function][1] + sums["gain"][function][1]
        decoder_rows.append([function, number(count), area_text(area), f"{100 * area / sum(a for _, a in counts.values()):.1f}",
                             area_text(sums["dark"][function][1]), area_text(sums["gain"][function][1]),
                             number(sums["dark"][function][0] + sums["gain"][function][0]), area_text(every)])
    one_area = sum(area for _, area in counts.values())
    all_cells = sum(result[1] for result in decoder_results.values())
    all_area = sum(sums["dark"][f][1] + sums["gain"][f][1] for f in FUNCTIONS)
    decoder_rows.append(["Total", number(members), area_text(one_area), "100.0",
                         area_text(sum(v[1] for v in sums["dark"].values())),
                         area_text(sum(v[1] for v in sums["gain"].values())), number(all_cells), area_text(all_area)])
    lines += table(["Function", "Cells", "Area (um2)", "Share (%)", "8 dark (um2)", "8 gain (um2)", "16 cells",
                    "16 (um2)"], decoder_rows)
    lines += wrap(f"Every cell of each decoder is counted once ({number(all_cells)} cells in the 16, the "
                  f"decoders' count in the unit table).")
    if all_cells != units["Decoders"][0]:
        fail(f"decoder functions count {all_cells} cells, the unit table {units['Decoders'][0]}")

    lines += layout_text
    lines += closing(units, counts, one_area, layout_text)
    return "\n".join(lines).rstrip() + "\n"


LAYOUT_SUMMARY = [""]

# Release 3.0's added cells by class, from its area record
PREVIOUS_RELEASE = "3.0"
PREVIOUS_ADDED = {
    "Slew and design repair buffers": 12078,
    "Setup repair buffers": 0,
    "Hold buffers": 6372,
    "Clock tree buffers": 927,
    "Port buffers": 499,
    "Scan enable buffers": 780,
    "Tie cells": 16,
    "Spare cells": 990,
}
PREVIOUS_SETUP_INSERTED = {"place": 2, "cts": 6}
MODULE_ROWS = []
FINDINGS = {}


def scan_out_cells(instances, ports, library):
    used = collections.Counter()
    for instance in instances.values():
        for pin, nets in instance.pins.items():
            if not library.is_output(instance.cell, pin):
                used.update(nets)
    cells = set()
    for name, instance in instances.items():
        driven = [net for pin, nets in instance.pins.items() if library.is_output(instance.cell, pin) for net in nets]
        if driven and all(re.sub(r"\[\d+\]$", "", net) == "scan_out" and not used[net] for net in driven):
            cells.add(name)
    return cells


def reconcile(log_rows, rows, removed_synthesized):
    inserted = collections.Counter()
    first_stage = {}
    removal_stages = set()
    for stage, _, name, kind, count in log_rows:
        if not count:
            continue
        if kind == INSERT:
            inserted[name] += count
            first_stage.setdefault(name, STAGES.index(stage))
        elif name is None:
            removal_stages.add(STAGES.index(stage))
    removed = sum(count for _, _, name, kind, count in log_rows if kind == REMOVE)
    results = []
    for group in LOG_GROUPS:
        added = sum(inserted[name] for name in group)
        held = sum(rows.get(name, [0])[0] for name in group)
        label = " and ".join(name.lower() for name in group).replace(" buffers and ", " and ")
        starts = [first_stage[name] for name in group if name in first_stage]
        later = bool(starts) and any(stage >= min(starts) for stage in removal_stages)
        if held > added or (held < added and not later):
            fail(f"the stage logs add {added} {label}, final.def holds {held}")
        results.append((group, added, held))
    gone = sum(added - held for _, added, held in results) + removed_synthesized
    if gone != removed:
        fail(f"the stage logs remove {removed} cells, but final.def lacks {gone} of the cells that the logs "
             f"inserted or synthesis made")
    return results, removed


def layout_section(args, instances, ports, library, synthesized_count, standard_area):
    folder = Path(args.layout)
    sizes = read_lef_sizes(args.lef)
    final_def = folder / "final.def"
    final_v = folder / "final.v"
    layout = read_def(final_def)
    final_instances, final_ports = read_netlist(final_v)
    input_ports = {name for name, direction in final_ports.items() if direction == "input"}
    logs, setup_lines = read_logs(folder)
    settings = read_settings(args.flow, args.sdc)
    signoff = read_signoff(args.signoff) if args.signoff else None
    inputs = [str(final_def), str(final_v), f"{folder}/{{place,cts,route,eco}}.log", f"{args.flow}/settings.tcl",
              f"{args.flow}/cts.tcl", f"{args.flow}/eco.tcl", str(args.sdc)] + list(args.lef)
    if signoff:
        inputs += [str(path) for path in signoff["reports"]]

    synthesized = set(instances)
    lef_needed = set()
    classes, rows = analyse_layout(layout, synthesized, library, sizes, lef_needed)
    placed_cells = {name for name, (master, _, _) in layout.components.items()
                    if not master.startswith("FILLER")}
    netlist_cells = {name for name in final_instances}
    if placed_cells != netlist_cells:
        differ = sorted(placed_cells ^ netlist_cells)[:3]
        fail(f"final.def and final.v disagree on the placed cells (for example {differ})")
    missing = synthesized - set(layout.components)
    synthesized_row = rows.get("Synthesized cells", [0, 0.0])

    # Logs against the DEF
    FINDINGS["logs"] = logs
    FINDINGS["setup lines"] = setup_lines
    stitched = missing & scan_out_cells(instances, ports, library)
    reconciled, removed = reconcile(logs, rows, len(missing - stitched))

    trees, scan_buffers = buffer_trees(layout, classes, library, sizes, input_ports)
    groups = group_trees(trees, layout, classes, library, scan_buffers)

    lines = ["Layout", "------", ""]
    core_cells = sum(row[0] for name, row in rows.items() if name not in ("Filler cells", "Tap and end cells"))
    core_area = sum(row[1] for name, row in rows.items() if name not in ("Filler cells", "Tap and end cells"))
    macro_area = sum(library.area[master] for master, _, _ in layout.components.values() if master.startswith("fakeram"))
    cell_area = core_area - macro_area
    added_area = cell_area - (synthesized_row[1] - macro_area)
    LAYOUT_SUMMARY[0] = (
        f"The layout adds {number(core_cells - synthesized_row[0])} cells and {area_text(added_area)} um2 to the "
        f"netlist and grows the synthesized cells themselves by "
        f"{area_text(synthesized_row[1] - macro_area - standard_area)} um2 (scan flops and sizing), so the placed "
        f"standard-cell area is {area_text(cell_area)} um2, {cell_area / standard_area:.2f} times the synthesized "
        f"{area_text(standard_area)} um2.")
    lines += wrap(
        f"final.def holds {number(len(layout.components))} components. The {number(synthesized_row[0])} that keep a "
        f"synthesized name are the netlist's own {number(synthesized_count)} cells"
        f"{'' if not missing else f' less {number(len(missing))} that the layout removed'}, now "
        f"{area_text(synthesized_row[1] - macro_area)} um2 without the SRAMs against {area_text(standard_area)} um2 "
        f"after synthesis, because the scan swap replaced the flip-flops by their larger scan twins and the "
        f"repairs upsized cells. final.v names the same cells as final.def without the filler cells. The "
        f"other cells are named by the step that made them:")
    def stages_of(command, name):
        stages = [stage for stage, row_command, row_name, kind, count in logs
                  if row_command == command and row_name == name and kind == INSERT and count]
        return " and ".join(", ".join(stages).rsplit(", ", 1)) if stages else "no stage"

    setup_count = sum(count for _, command, _, kind, count in logs if command == "repair_timing -setup" and kind == INSERT)
    slew_text = f"repair_design at {stages_of('repair_design', 'Slew and design repair buffers')} (load_slew)"
    if setup_count and "Setup repair buffers" not in rows:
        slew_text += (f", with the {number(setup_count)} buffers of repair_timing -setup at "
                      f"{stages_of('repair_timing -setup', 'Setup repair buffers')} under the same prefix")
    stage_text = {
        "Slew and design repair buffers": slew_text,
        "Setup repair buffers": f"repair_timing -setup at {stages_of('repair_timing -setup', 'Setup repair buffers')} "
                                f"(rebuffer)",
        "Hold buffers": "repair_timing -hold at cts, route and eco (hold)",
        "Clock tree buffers": "clock_tree_synthesis and the SRAM clock insert_buffer at cts (clkbuf)",
        "Port buffers": "buffer_ports at place (input, output)",
        "Scan enable buffers": "the scan stitching of place (scan_en_buf)",
        "Tie cells": "repair_design at place, one tie cell split off for each far load (name of the load)",
        "Spare cells": "the floorplan's spare clusters, placed at place (spare), tie cells included",
        "Tap and end cells": "tapcell at floorplan (TAP_TAPCELL_ROW, PHY_EDGE_ROW)",
        "Filler cells": "filler_placement at finish (FILLER)",
        "Synthesized cells": "synthesis, the ten SRAMs included",
    }
    order = ["Synthesized cells"] + BUFFER_CLASSES + ["Tie cells"] + [
        name for name, _ in LAYOUT_CLASSES if name not in BUFFER_CLASSES]
    class_rows = []
    for name in order:
        if name not in rows:
            continue
        count, area = rows[name]
        share = "-" if name in ("Filler cells", "Tap and end cells") else f"{100 * area / core_area:.1f}"
        class_rows.append([name, stage_text[name], number(count), area_text(area), share])
    class_rows.append(["Placed cells", "without filler and tap cells", number(core_cells), area_text(core_area), "100.0"])
    lines += table(["Class", "Made by (name prefix)", "Cells", "Area (um2)", "Share (%)"], class_rows,
                   ["l", "l", "r", "r", "r"])
    lines += wrap("Filler and tap cells have no Liberty view, and their areas come from the LEF sizes "
                  f"({', '.join(sorted(lef_needed))}).")

    lines += ["Buffers by stage", "^^^^^^^^^^^^^^^^", ""]
    stitched_text = (
        f"The {number(len(stitched))} synthesized cells that drove scan_out alone are counted from the synthesized "
        f"netlist, because the scan stitching removes them without a count in its log." if stitched else "")
    if not removed:
        lines += wrap("The stage logs give each command's insertions and print no removal. Their sums equal the "
                      "counts of final.def above for every buffer class and for the tie cells. " + stitched_text)
    else:
        lines += wrap(
            "The stage logs give each command's insertions and removals. The removal lines do not say which "
            "class a removed cell belonged to, so final.def is checked against the logs in two ways. A class "
            "must hold no more cells than the logs inserted, and exactly as many when no removal follows its "
            "first insertion. Over all classes together, the inserted cells that final.def lacks and the "
            "synthesized cells that it lacks must add up to the removals that the logs print. " + stitched_text)
    # Setup repair buffers under the load_slew prefix are shown in that class.
    shown = {"Setup repair buffers": "Slew and design repair buffers"} if "Setup repair buffers" not in rows else {}
    log_rows = [[stage, command, shown.get(name, name or "not printed"), number(count) if kind == INSERT else "",
                 number(count) if kind == REMOVE else ""] for stage, command, name, kind, count in logs if count]
    lines += table(["Stage", "Command", "Class", "Inserted", "Removed"], log_rows, ["l", "l", "l", "r", "r"])
    if removed:
        check_rows = [[", ".join(group), number(added), number(held), number(added - held)]
                      for group, added, held in reconciled]
        check_rows.append([f"Synthesized cells, less the {len(stitched)} that drove scan_out", "-", number(synthesized_row[0]),
                           number(len(missing) - len(stitched))])
        check_rows.append(["Total", "", "", number(sum(a - h for _, a, h in reconciled) + len(missing) - len(stitched))])
        check_rows.append(["Removed by the logs", "", "", number(removed)])
        lines += table(["Classes", "Inserted (logs)", "Held (final.def)", "Lacking"], check_rows,
                       ["l", "r", "r", "r"])
        lines += wrap(
            "Only the last two rows are checked for equality. The logs do not split the removals by class, so a "
            "class's lacking cells are final.def's count against the logs' insertions and not a split that the "
            "logs show, and the setup repair buffers are compared together with the slew and design repair "
            "buffers because repair_timing -setup does not print the prefix of its buffers. Tap, end, spare and "
            "filler cells are counted from final.def alone.")

    # Targets
    limit = settings["max_transition"]
    targets = {key: limit * (1 - settings[key] / 100) for key in
               ("slew_margin_placed", "slew_margin_global", "slew_margin_routed", "slew_margin_extracted")}
    lines += ["Where the buffers sit", "^^^^^^^^^^^^^^^^^^^^^", ""]
    lines += wrap(
        "Each buffer is traced up through added buffers to the net's own driver and down to the net's own "
        "loads. A tree is that original net with its buffers, and its span is the half perimeter of the box "
        "around the driver and the loads at their cell centres in final.def (ports at their pins, the SRAMs at "
        "their centres). Trees are grouped by the unit of the driver and the units of the loads (u_*_ "
        "stands for the dark and gain instances). Fan-out is the count of the net's own loads.")
    for cell_class in BUFFER_CLASSES:
        class_groups = groups.get(cell_class, {})
        if not class_groups:
            continue
        total = sum(row[0] for row in class_groups.values())
        scan = sum(row[4] for row in class_groups.values())
        spans = [span for row in class_groups.values() for span in row[3]]
        lines += [cell_class, "~" * len(cell_class), ""]
        ranked = sorted(class_groups.items(), key=lambda item: (-item[1][0], item[0]))
        group_rows = []
        for (source, targets_text), (count, area, tree_count, tree_spans, _, fanouts) in ranked[:GROUPS_SHOWN]:
            group_rows.append([source, targets_text, number(count), f"{100 * count / total:.1f}", area_text(area),
                               number(tree_count), f"{statistics.median(fanouts):.0f}",
                               f"{statistics.median(tree_spans):.0f}", f"{max(tree_spans):.0f}"])
        rest = ranked[GROUPS_SHOWN:]
        if rest:
            group_rows.append([f"{len(rest)} other groups", "", number(sum(row[0] for _, row in rest)),
                               f"{100 * sum(row[0] for _, row in rest) / total:.1f}",
                               area_text(sum(row[1] for _, row in rest)), number(sum(row[2] for _, row in rest)),
                               "-", "-", "-"])
        lines += table(["Driver", "Loads", "Buffers", "Share (%)", "Area (um2)", "Trees", "Median fan-out",
                        "Median span (um)", "Largest span (um)"], group_rows, ["l", "l"] + ["r"] * 7)
        lines += wrap(f"{number(total)} buffers on {number(len(spans))} trees, median span {statistics.median(spans):.0f} um; "
                      f"{number(scan)} buffers ({100 * scan / total:.1f}%) drive scan inputs (SI) alone.")
        lines += wrap(reason(cell_class, settings, targets, signoff, ranked))
        FINDINGS[cell_class] = (total, rows[cell_class][1], ranked, scan)
    FINDINGS["rows"] = rows
    return lines, inputs


def reason(cell_class, settings, targets, signoff, ranked):
    limit = settings["max_transition"]
    if cell_class == "Slew and design repair buffers":
        text = (f"repair_design keeps a share of the SDC's {limit:.0f} ps data transition limit in hand at each "
                f"stage (flow/settings.tcl, electrical repair): {settings['slew_margin_placed']:.0f}% at "
                f"placement and after the tree ({targets['slew_margin_placed']:.1f} ps), "
                f"{settings['slew_margin_global']:.0f}% on the global routes "
                f"({targets['slew_margin_global']:.1f} ps), {settings['slew_margin_routed']:.0f}% and "
                f"{settings['slew_margin_extracted']:.0f}% in the ECO rounds ({targets['slew_margin_routed']:.1f} "
                f"and {targets['slew_margin_extracted']:.1f} ps), and {settings['cap_margin']:.0f}% of each "
                f"capacitance limit.")
        placed = sum(count for stage, command, name, kind, count in FINDINGS.get("logs", [])
                     if stage == "place" and command == "repair_design" and kind == INSERT)
        repaired = sum(count for _, command, name, kind, count in FINDINGS.get("logs", [])
                       if command == "repair_design" and kind == INSERT)
        if repaired and placed >= 0.9 * repaired:
            text += (f" Nearly all of these buffers come from the first repair at placement, so the "
                     f"{targets['slew_margin_placed']:.1f} ps target on estimated wires sets their number.")
        text += f" It serves the release bar of 66.7 ps data slew at SS, tighter than the specification's {limit:.0f} ps."
        if signoff:
            pin, slew, bar = signoff["slew"]
            text += (f" Sign-off's worst data slew is {slew:.1f} ps at {pin} against {bar:.0f} ps "
                     f"({signoff['slew_report']}).")
        return text
    if cell_class == "Hold buffers":
        text = (f"Hold is repaired to {settings['hold_margin']:.0f} ps at SS and FF behind the tree and on the "
                f"global routes (hold_margin), and to {settings['eco_hold_margin']:.0f} ps in the ECO rounds "
                f"(eco_hold_margin in flow/eco.tcl), keeping {settings['hold_setup_margin']:.0f} ps of setup slack "
                f"(hold_setup_margin). The margin serves the release bar of +12 ps hold at FF, kept for the "
                f"chip's flat timing. Only HB1 to HB4 delay cells are used, the smallest delay per area.")
        if signoff:
            start, end, slack = signoff["hold"]
            text += (f" Sign-off's worst hold slack at FF is {slack:+.1f} ps from {start} to {end} "
                     f"({signoff['hold_report']}).")
        return text
    if cell_class == "Clock tree buffers":
        return (f"The tree is built for a slew of {settings['clock_max_slew']:.0f} ps at the registers (clock_max_slew "
                f"in flow/cts.tcl) against the 50 ps clock bar, with BUFx4 to BUFx16f, and each SRAM gets a "
                f"BUFx12f of its own (clkbuf_sram). The leaf buffers follow the register count, since a leaf "
                f"drives at most 64 pins.")
    if cell_class == "Setup repair buffers":
        return ("These buffers are named by repair_timing -setup (flow/cts.tcl, timing repair behind the tree). "
                "The closing notes quote the log lines of the repair that made them.")
    if cell_class == "Port buffers":
        return ("buffer_ports puts one buffer on every switching port, so the count follows the port list, "
                "not a margin.")
    return ("The scan stitching builds the scan enable tree with BUFx4 and a fan-out of 24 (scan_buffer and "
            "scan_fanout in flow/settings.tcl). The repairs read scan_en as a free input, so its slew meets "
            "the same data bar in both modes.")


def spelled(count):
    names = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]
    return names[count] if count < len(names) else number(count)


def decoder_registers(instances, library):
    prefix = DECODER + "."
    queue = set()
    read_bits = 0
    for name, instance in instances.items():
        if not name.startswith(prefix) or instance.cell not in library.sequential:
            continue
        found = re.match(r"queue_word\[(\d+)\]\[(\d+)\]", name[len(prefix):])
        if found:
            queue.add((int(found.group(1)), int(found.group(2))))
        elif register_name(name, prefix) == "fetch_data":
            read_bits += 1
    words = len({word for word, _ in queue})
    return words, (len(queue) // words if words else 0), read_bits


def closing(units, counts, one_area, layout_text):
    lines = ["What to act on", "--------------", ""]
    queue_area = counts["Word buffer"][1] + counts["Read data register"][1]
    words, word_bits, read_bits = DECODER_REGISTERS
    if words:
        held = f"{spelled(words)} {word_bits}-bit queue word{'s' if words > 1 else ''}"
        if read_bits:
            held += f" and a {read_bits}-bit read register"
        flops = words * word_bits + read_bits
        named = "the word buffer and the read data register take" if read_bits else "the word buffer takes"
        lines += wrap(
            f"The decoders are the largest gap against the estimates, {number(units['Decoders'][0])} cells against "
            f"{number(9500)}. In one decoder {named} {100 * queue_area / one_area:.0f}% of the area, because "
            f"{held} {'are' if flops > 1 else 'is'} {number(flops)} flip-flop{'s' if flops > 1 else ''}, each with its load "
            f"multiplexer. Each "
            f"queue word takes about {area_text(counts['Word buffer'][1] / words * 16)} um2 over the 16 decoders. "
            f"How many words the store's read latency needs is not in the netlist, so whether one can go is "
            f"left to the design's description.")
    for unit, estimate in UNIT_ESTIMATES:
        count, area, registers = units[unit]
        if unit == "Decoders" or count <= estimate:
            continue
        largest = sorted((entry for module, entry in MODULE_ROWS if entry[0] == unit), key=lambda entry: -entry[2])
        module = next(module for module, entry in MODULE_ROWS if entry is largest[0])
        lines += wrap(
            f"The {unit.lower()} unit takes {number(count)} cells against {number(estimate)} ({100 * (count - estimate) / estimate:+.0f}%), "
            f"{number(registers)} of them flip-flops. The largest module is {module} with "
            f"{number(largest[0][2])} cells and {number(largest[0][4])} flip-flops.")
    under = [(unit, estimate, units[unit][0]) for unit, estimate in UNIT_ESTIMATES if units[unit][0] < estimate]
    if under:
        named = [f"the {unit.lower().replace('fifos', 'FIFOs')} ({number(count)} against {number(estimate)})"
                 for unit, estimate, count in under]
        lines += wrap("Below their estimates are " + (", ".join(named[:-1]) + " and " if len(named) > 1 else "") + named[-1]
                      + ", so the total is over by less than the decoders alone.")
    slew = FINDINGS.get("Slew and design repair buffers")
    hold = FINDINGS.get("Hold buffers")
    rows = FINDINGS.get("rows", {})
    added = {name: row for name, row in rows.items()
             if name not in ("Synthesized cells", "Filler cells", "Tap and end cells")}
    if slew:
        (source, targets_text), row = slew[2][0]
        largest = max(added, key=lambda name: added[name][1]) == "Slew and design repair buffers"
        fanout, span = statistics.median(row[5]), statistics.median(row[3])
        text = (f"In the layout, slew repair adds {number(slew[0])} buffers ({area_text(slew[1])} um2)"
                f"{', the largest added class' if largest else ''}. Its largest group ({source} to {targets_text}, "
                f"{number(row[0])} buffers) sits on nets with a median fan-out of {fanout:.0f} and a median span "
                f"of {span:.0f} um")
        if fanout <= 4 and span <= 20:
            text += (", so neither wire length nor fan-out explains them. Their cause is not settled here, and a "
                     "look at the slews that repair_design saw on those nets at placement comes before any "
                     "change of the placement margin.")
        else:
            text += "."
        lines += wrap(text)
    if hold:
        text = (f"Hold repair adds {number(hold[0])} delay cells ({area_text(hold[1])} um2), "
                f"{100 * hold[3] / hold[0]:.0f}% of them driving scan inputs (SI) alone.")
        if hold[3] > hold[0] / 2:
            text += (" The scan hops, not the functional paths, set the hold area, so a scan order that keeps "
                     "each hop between registers of one clock leaf is the first thing to try.")
        lines += wrap(text)
    if rows:
        lines += against_previous(rows)
    return lines


def against_previous(rows):
    changes = {name: rows.get(name, [0])[0] - count for name, count in PREVIOUS_ADDED.items()}
    name = max(changes, key=lambda key: abs(changes[key]))
    if not changes[name]:
        return []
    logs = FINDINGS["logs"]
    made = [(count, stage, command) for stage, command, row_name, kind, count in logs
            if row_name == name and kind == INSERT and count]
    if not made:
        return []
    count, stage, command = max(made)
    held = rows.get(name, [0])[0]
    lines = wrap(
        f"Against release {PREVIOUS_RELEASE}'s layout, the largest change in the added cells is in the "
        f"{name.lower()}, {number(held)} in final.def against {number(PREVIOUS_ADDED[name])} "
        f"({changes[name]:+,}). Most of them come from {command} at {stage}, which inserted {number(count)}"
        + (f", where release {PREVIOUS_RELEASE}'s repair at {stage} inserted "
           f"{number(PREVIOUS_SETUP_INSERTED[stage])} under the load_slew prefix." if command == "repair_timing -setup" and stage in PREVIOUS_SETUP_INSERTED else "."))
    quoted = FINDINGS["setup lines"].get(stage, []) if command == "repair_timing -setup" else []
    if not quoted:
        return lines
    endpoints = re.search(r"RSZ-0094\] Found (\d+) endpoints", "\n".join(quoted))
    first = next((line for line in quoted if line.split("|")[0].strip() == "0"), None)
    resized = re.search(r"RSZ-0051\] Resized (\d+) instances", "\n".join(quoted))
    removed = re.search(r"RSZ-0059\] Removed (\d+) buffers", "\n".join(quoted))
    if not (endpoints and first and resized):
        fail(f"{stage}.log: the setup repair's endpoint line, first row or resize line is missing")
    worst = float(first.split("|")[7])
    lines += wrap(
        f"Its {stage} log below shows that the repair began with {spelled(int(endpoints.group(1)))} endpoints "
        f"failing setup, the worst at {worst:.1f} ps, and then resized {number(int(resized.group(1)))} cells"
        f"{f', removed {number(int(removed.group(1)))} buffers' if removed else ''} and inserted {number(count)} "
        f"buffers. The log does not show why a repair of so few endpoints grew to this size, so no cause is "
        f"given here. The rows in between, and the hold repair that runs inside this one, are left out.")
    lines += ["::", ""] + ["  " + line for line in quoted] + [""]
    return lines


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
