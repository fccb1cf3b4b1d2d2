#!/usr/bin/env python3
"""Where the power of a sign-off run goes: by cell class, by unit and behind each clock gate."""

import argparse
import collections
import json
import math
import re
import shlex
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "fpn_corrector.limits.toml"
TOLERANCE_MW = 0.01


class BreakdownError(Exception):
    pass


# Instances
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise BreakdownError(f"{path}: header is {header}, expected {INSTANCE_COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, expected 6: {line.strip()!r}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: a power field is not a number: {line.strip()!r}")
            if not all(math.isfinite(value) for value in watts):
                raise BreakdownError(f"{path} line {number}: a power field is not finite: {line.strip()!r}")
            name = fields[0]
            if not name or name in instances:
                raise BreakdownError(f"{path} line {number}: empty or repeated instance {name!r}")
            instances[name] = (fields[1], watts[3])
    return instances


# Netlist
# Output pins of the ASAP7 cells and the SRAM macros. A net with loads and no driver stops the
# script, so an output pin missing here cannot go unnoticed.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:[^()\\]|\\\S+\s)*?)\s*\)")
PIN_START = re.compile(r"(?:^|[\s,])\.\w+\s*\(")
CONSTANT = re.compile(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+|\d+")


def identifier(token):
    token = token.strip()
    return token[1:].rstrip() if token.startswith("\\") else token


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(expression)
        parts = re.findall(r"\\\S+\s|[^,\s]+", expression[1:-1])
    else:
        parts = [expression] if expression else []
    return [identifier(part) for part in parts]


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()

    def input_nets(self, name):
        return [net for pin, nets in self.pins[name].items() if pin not in OUTPUT_PINS for net in nets]

    def output_nets(self, name):
        return [net for pin, nets in self.pins[name].items() if pin in OUTPUT_PINS for net in nets]


def read_netlist(path):
    netlist = Netlist()
    text = Path(path).read_text()
    modules = text.count("endmodule")
    if modules != 1:
        raise BreakdownError(f"{path}: {modules} modules, expected one flat module")
    body = text[text.index("module"):text.rindex("endmodule")]
    statements = body.split(";")

    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declared = DECLARATION.fullmatch(statement)
        if declared:
            kind, high, low, names = declared.groups()
            if kind in ("input", "output"):
                bits = [""] if high is None else [f"[{bit}]" for bit in range(min(int(high), int(low)),
                                                                             max(int(high), int(low)) + 1)]
                for name in re.findall(r"\\\S+\s|[^,\s]+", names):
                    for bit in bits:
                        (netlist.inputs if kind == "input" else netlist.outputs).add(identifier(name) + bit)
            elif kind == "inout":
                raise BreakdownError(f"{path}: inout port in {statement[:80]!r}")
            continue

        cell = INSTANCE.fullmatch(statement)
        if not cell:
            raise BreakdownError(f"{path}: cannot parse {statement[:120]!r}")
        master, name, connections = cell.group(1), identifier(cell.group(2)), cell.group(3)
        if name in netlist.cells:
            raise BreakdownError(f"{path}: instance {name} appears twice")
        pins = {}
        for pin, expression in PIN.findall(connections):
            try:
                nets = [net for net in net_list(expression) if not CONSTANT.fullmatch(net)]
            except ValueError:
                raise BreakdownError(f"{path}: cannot parse pin {pin} of {name}: {expression[:80]!r}")
            pins[pin] = nets
        if len(pins) != len(PIN_START.findall(connections)):
            raise BreakdownError(f"{path}: cannot parse the pins of {name}: {connections[:120]!r}")
        netlist.cells[name] = master
        netlist.pins[name] = pins

    # Drivers and loads
    for port in netlist.inputs:
        netlist.driver[port] = None
    for name, pins in netlist.pins.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in netlist.driver:
                        raise BreakdownError(f"{path}: net {net} has two drivers ({name} and "
                                             f"{netlist.driver[net] or 'a port'})")
                    netlist.driver[net] = name
                else:
                    netlist.loads[net].append(name)
    for net in list(netlist.loads) + sorted(netlist.outputs):
        if net not in netlist.driver:
            raise BreakdownError(f"{path}: net {net} has loads and no driver")
    return netlist


# Activity
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    number = 0
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            if not line.strip():
                continue
            match = ACTIVITY.fullmatch(line)
            try:
                if not match:
                    raise ValueError
                transitions, _ = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path} line {number}: cannot parse {line[:120]!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = transitions
        for number, line in enumerate(script, start=number + 1):
            if line.startswith("set "):
                raise BreakdownError(f"{path} line {number}: activity after the applying loop: {line[:120]!r}")
    return activity


# Cell classes
FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF)")
ENABLE_FLOP = re.compile(r"\$_(DFF|SDFF|SDFFC|DFFSR|ALDFF)E_")
GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SRAM = re.compile(r"fakeram")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")

NAMED_CLASSES = [
    (re.compile(r"clkbuf_leaf_"), "Clock tree buffers, leaf"),
    (re.compile(r"clkbuf_sram"), "Clock tree buffers, SRAM"),
    (re.compile(r"clkbuf_"), "Clock tree buffers, upper"),
    (re.compile(r"load_slew\d"), "Slew repair buffers"),
    (re.compile(r"hold\d"), "Hold buffers"),
    (re.compile(r"scan_en_buf_"), "Scan enable buffers"),
    (re.compile(r"(input|output)\d"), "Port buffers"),
]

CLASSES = ["Flip-flops", "Clock gates", "Clock tree buffers, leaf", "Clock tree buffers, upper",
           "Clock tree buffers, SRAM", "Slew repair buffers", "Hold buffers", "Scan enable buffers",
           "Port buffers", "Other buffers", "Inverters", "Other logic", "SRAMs, Liberty",
           "SRAMs, added", "Fill and tap"]


def cell_class(name, master):
    if FLOP.match(master):
        return "Flip-flops"
    if GATE.match(master):
        return "Clock gates"
    if SRAM.match(master):
        return "SRAMs, Liberty"
    if PHYSICAL.match(master):
        return "Fill and tap"
    for pattern, label in NAMED_CLASSES:
        if pattern.match(name):
            return label
    if master.startswith(("BUF", "HB")):
        return "Other buffers"
    if master.startswith(("INV", "CKINV")):
        return "Inverters"
    return "Other logic"


# Units
UNIT_PREFIXES = [
    (re.compile(r"slice\[\d+\]\.u_slice\.u_lane\."), "Lane"),
    (re.compile(r"slice\[\d+\]\.u_slice\.u_dark_decoder\."), "Dark decoder"),
    (re.compile(r"slice\[\d+\]\.u_slice\.u_gain_decoder\."), "Gain decoder"),
    (re.compile(r"slice\[\d+\]\.u_slice\.u_(dark|gain)_fifo\."), "FIFOs"),
    (re.compile(r"u_fill\.u_fifo\."), "FIFOs"),
    (re.compile(r"slice\[\d+\]\.u_slice\."), "Lane slice control"),
    (re.compile(r"u_(fill|store)\."), "Store and fill"),
    (re.compile(r"u_tracker\d+\."), "Trackers"),
    (re.compile(r"u_scale\."), "Scale"),
    (re.compile(r"u_(frame_ctrl|regs|config_cdc|status_cdc|rst_\w+)\."), "Control and registers"),
    (re.compile(r"clkbuf_"), "Clock tree"),
    (re.compile(r"spare_"), "Spare gates"),
]

UNITS = ["Lane", "Dark decoder", "Gain decoder", "FIFOs", "Store and fill", "Trackers", "Scale",
         "Control and registers", "Lane slice control", "Clock tree", "Spare gates", "SRAMs", "Not traced"]


def named_unit(name):
    for pattern, unit in UNIT_PREFIXES:
        if pattern.match(name):
            return unit
    if "." in name:
        raise BreakdownError(f"instance {name} is in no known unit")
    return None


def majority(units):
    counts = collections.Counter(unit for unit in units if unit)
    if not counts:
        return None
    best = max(counts.values())
    return next(unit for unit in units if counts.get(unit) == best)


def trace_units(netlist, names):
    """Unit of every cell without one in its name, from the cells driving its inputs, else from its loads."""

    def walk(start, neighbours, known, cache):
        # Iterative depth-first walk, so long buffer chains need no deep recursion. A cell met again
        # while its own walk is open gives no vote, which cuts loops through the layout's buffers.
        result = {}
        stack = [(start, None)]
        open_cells = set()
        while stack:
            name, pending = stack.pop()
            if name in result:
                continue
            if pending is None:
                unit = known(name)
                if unit is not None:
                    result[name] = unit
                    continue
                following = [cell for cell in neighbours(name) if cell is not None]
                open_cells.add(name)
                stack.append((name, following))
                stack.extend((cell, None) for cell in following
                             if cell not in result and cell not in open_cells and cell not in cache)
            else:
                result[name] = majority([cache.get(cell, result.get(cell)) for cell in pending])
                open_cells.discard(name)
        cache.update(result)
        return result[start]

    def drivers(name):
        return [netlist.driver.get(net) for net in netlist.input_nets(name)]

    def loads(name):
        return [cell for net in netlist.output_nets(name) for cell in netlist.loads.get(net, [])]

    cache = {}
    backward = {name: walk(name, drivers, named_unit, cache) for name in names}

    # Cells fed by ports alone look forward, taking the unit of a load that has one.
    cache = {}
    forward = {}
    for name in names:
        if backward[name] is None:
            forward[name] = walk(name, loads, lambda cell: named_unit(cell) or backward.get(cell), cache)
    return {name: backward[name] or forward[name] or "Not traced" for name in names}


# Clock gating
def trace_clock(netlist, net, memo):
    """Nearest clock gate above a clock net, or the port or logic cell where the clock starts."""
    path = []
    while True:
        if net in memo:
            found = memo[net]
            break
        path.append(net)
        cell = netlist.driver.get(net)
        if cell is None:
            found = ("port", net)
            break
        master = netlist.cells[cell]
        if GATE.match(master):
            found = ("gate", cell)
            break
        if REPEATER.match(master) and len(netlist.input_nets(cell)) == 1:
            net = netlist.input_nets(cell)[0]
            if net in path:
                found = ("logic", cell)
                break
            continue
        found = ("logic", cell)
        break
    for visited in path:
        memo[visited] = found
    return found


def clock_net(netlist, name, pin):
    nets = netlist.pins[name].get(pin, [])
    if len(nets) != 1:
        raise BreakdownError(f"{name} has no single net on its {pin} pin")
    return nets[0]


# Report
def rst_table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def paragraph(text):
    return [textwrap.fill(text, width=100), ""]


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def breakdown(run, limits_path):
    paths = {"instances": run / "power" / "instances.tsv", "report": run / "report.json",
             "netlist": run / "layout" / "final.v", "activity": run / "activity" / "activity.tcl",
             "limits": Path(limits_path)}
    for path in paths.values():
        if not path.is_file():
            raise BreakdownError(f"missing file {path}")

    try:
        power_mw = float(json.loads(paths["report"].read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{paths['report']}: no figures.power_mw ({error})")
    with open(paths["limits"], "rb") as limits_file:
        try:
            macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{paths['limits']}: {error}")
    if not isinstance(macro_mw, dict) or not all(isinstance(value, (int, float)) for value in macro_mw.values()):
        raise BreakdownError(f"{paths['limits']}: power.macro_mw is not a table of numbers")

    instances = read_instances(paths["instances"])
    netlist = read_netlist(paths["netlist"])
    activity = read_activity(paths["activity"])

    # Netlist against the power table
    for name, (master, watts) in instances.items():
        if name not in netlist.cells and not PHYSICAL.match(master):
            raise BreakdownError(f"instance {name} ({master}) of instances.tsv is not in the netlist")
        if PHYSICAL.match(master) and watts:
            raise BreakdownError(f"fill or tap cell {name} ({master}) has {watts:g} W")
    for name, master in netlist.cells.items():
        if name not in instances:
            raise BreakdownError(f"instance {name} ({master}) of the netlist is not in instances.tsv")
        if instances[name][0] != master:
            raise BreakdownError(f"instance {name} is {master} in the netlist and {instances[name][0]} "
                                 f"in instances.tsv")

    # Total against the run's figure
    added = {name: macro_mw.get(master, 0.0) * 1e-3 for name, (master, _) in instances.items()
             if SRAM.match(master)}
    cells_w = sum(watts for _, watts in instances.values())
    total_w = cells_w + sum(added.values())
    if abs(total_w * 1e3 - power_mw) > TOLERANCE_MW:
        raise BreakdownError(f"instances.tsv {cells_w * 1e3:.3f} mW plus the SRAM power of the limits "
                             f"{sum(added.values()) * 1e3:.3f} mW is {total_w * 1e3:.3f} mW, but report.json "
                             f"gives power_mw {power_mw:.3f} mW")

    # Clock of every flop, SRAM and clock buffer
    memo = {}
    gates = sorted(name for name, master in netlist.cells.items() if GATE.match(master))
    gate_of = {}
    for name, master in netlist.cells.items():
        if FLOP.match(master):
            gate_of[name] = trace_clock(netlist, clock_net(netlist, name, "CLK"), memo)
        elif SRAM.match(master):
            gate_of[name] = trace_clock(netlist, clock_net(netlist, name, "clk"), memo)
        elif GATE.match(master) or name.startswith("clkbuf_"):
            pin = "CLK" if GATE.match(master) else "A"
            gate_of[name] = trace_clock(netlist, clock_net(netlist, name, pin), memo)

    # Classes and units
    classes = {label: [0, 0.0] for label in CLASSES}
    unit_rows = {unit: [0, 0.0, 0, 0.0, 0, 0] for unit in UNITS}
    untraced = [name for name in netlist.cells
                if named_unit(name) is None and not SRAM.match(netlist.cells[name])]
    traced = trace_units(netlist, untraced)
    enable = [0, 0.0, 0, 0.0]
    for name, (master, watts) in instances.items():
        label = cell_class(name, master)
        classes[label][0] += 1
        classes[label][1] += watts
        if label == "Fill and tap":
            continue
        if label == "SRAMs, Liberty":
            classes["SRAMs, added"][1] += added[name]
            unit = "SRAMs"
            watts += added[name]
        else:
            unit = named_unit(name) or traced[name]
        row = unit_rows[unit]
        row[0] += 1
        row[1] += watts
        if label == "Flip-flops":
            row[2] += 1
            row[3] += watts
            gated = gate_of[name][0] == "gate"
            row[4] += gated
            if ENABLE_FLOP.search(name):
                enable[0] += 1
                enable[1] += watts
                enable[2] += gated
                enable[3] += 0.0 if gated else watts
                row[5] += not gated

    # Gates
    gate_rows = []
    for gate in gates:
        clock_pin, gated_pin = f"{gate}.CLK", f"{gate}.GCLK"
        for pin in (clock_pin, gated_pin):
            if pin not in activity:
                raise BreakdownError(f"no activity for clock gate pin {pin}")
        share = activity[gated_pin] / activity[clock_pin] if activity[clock_pin] else 0.0
        gate_rows.append({"gate": gate, "cell": netlist.cells[gate], "share": share})
    by_gate = {row["gate"]: row for row in gate_rows}
    for row in gate_rows:
        kind, source = gate_of[row["gate"]]
        row["parent"] = source if kind == "gate" else "-"
        row["flops"] = row["flop_w"] = row["buffers"] = row["buffer_w"] = row["srams"] = 0
    for name, (kind, source) in gate_of.items():
        if kind != "gate":
            continue
        row = by_gate[source]
        master, watts = instances[name]
        if FLOP.match(master):
            row["flops"] += 1
            row["flop_w"] += watts
        elif SRAM.match(master):
            row["srams"] += 1
        elif not GATE.match(master):
            row["buffers"] += 1
            row["buffer_w"] += watts
    for row in gate_rows:
        effective, parent = row["share"], row["parent"]
        while parent != "-":
            effective *= by_gate[parent]["share"]
            parent = by_gate[parent]["parent"]
        row["effective"] = effective
        row["gate_w"] = instances[row["gate"]][1]

    flops = classes["Flip-flops"][0]
    sources = collections.Counter(gate_of[name][0] for name, master in netlist.cells.items() if FLOP.match(master))
    summary = {"power_mw": power_mw, "cells_w": cells_w, "added_w": sum(added.values()), "total_w": total_w,
               "classes": classes, "units": unit_rows, "enable": enable, "flops": flops,
               "gated": sources["gate"], "from_logic": sources["logic"], "gates": gate_rows,
               "traced": collections.Counter(traced.values()), "macro_mw": macro_mw,
               "srams": collections.Counter(instances[name][0] for name in added)}
    return summary


def write_report(summary, header_line, run_label):
    total_w = summary["total_w"]
    classes, units = summary["classes"], summary["units"]
    lines = [header_line, "", "Power breakdown", "===============", ""]
    sram_text = " and ".join(f"{count} {master} at {summary['macro_mw'].get(master, 0.0):g} mW"
                             for master, count in sorted(summary["srams"].items()))
    lines += paragraph(f"The sign-off run ({run_label}) gives {summary['power_mw']:.3f} mW at TT on the workload. "
              f"Its cells give {milliwatts(summary['cells_w'])} mW by their Liberty power, and the SRAM power "
              f"of the specification's limits adds {milliwatts(summary['added_w'])} mW ({sram_text}).")

    # Classes
    lines += ["By cell class", "-------------", ""]
    rows = [[label, "-" if label == "SRAMs, added" else f"{count:,}", milliwatts(watts), percent(watts, total_w)]
            for label, (count, watts) in classes.items()]
    rows.append(["Total", f"{sum(count for count, _ in classes.values()):,}", milliwatts(total_w), "100.0"])
    lines += rst_table(["Class", "Cells", "mW", "Share (%)"], rows, "lrrr")
    count, watts, gated, ungated_w = summary["enable"]
    lines += [""] + paragraph(f"Of the {summary['flops']:,} flip-flops, {count:,} ({milliwatts(watts)} mW) carry an enable "
              f"in their synthesized name. {gated:,} of those sit behind a clock gate, and the other "
              f"{count - gated:,} ({milliwatts(ungated_w)} mW) do not.")

    # Units
    lines += ["By unit", "-------", ""]
    traced = summary["traced"]
    lost = traced["Not traced"]
    lost_text = f"{lost:,} cells could be traced to no unit" if lost else "every cell was traced to a unit"
    lines += paragraph(f"The unit of a cell comes from its instance name. Cells without a unit in their name "
              f"({sum(traced.values()):,}: the buffers and remapped logic of the layout, and the top level's "
              "own cells) take the unit of the cells that drive their inputs, followed back through other such "
              "cells, or of their loads when only ports drive them. The clock tree keeps a row of its own, and "
              f"{lost_text}. Reset synchronizers count with control "
              "and registers, and fill and tap cells are left out. Ungated enable flops are flip-flops with an "
              "enable in their name and no clock gate above them.")
    rows = [[unit, f"{count:,}", milliwatts(watts), percent(watts, total_w), f"{flop_count:,}",
             milliwatts(flop_w), f"{gated:,}", f"{ungated:,}"]
            for unit, (count, watts, flop_count, flop_w, gated, ungated) in units.items()]
    sums = [sum(row[column] for row in units.values()) for column in range(6)]
    rows.append(["Total", f"{sums[0]:,}", milliwatts(sums[1]), percent(sums[1], total_w), f"{sums[2]:,}",
                 milliwatts(sums[3]), f"{sums[4]:,}", f"{sums[5]:,}"])
    lines += rst_table(["Unit", "Cells", "mW", "Share (%)", "Flops", "Flop mW", "Gated flops",
                        "Ungated enable flops"], rows, "lrrrrrrr")

    # Gating
    gates = summary["gates"]
    flops = summary["flops"]
    lines += ["", "Clock gating", "------------", ""]
    nested = sum(1 for row in gates if row["parent"] != "-")
    from_logic = summary["from_logic"]
    logic_text = (f"{from_logic:,} flip-flops take" if from_logic else "No flip-flop takes")
    lines += paragraph(f"{summary['gated']:,} of {flops:,} flip-flops ({percent(summary['gated'], flops)} %) sit behind "
              f"a clock gate, counted at the nearest one. Of the {len(gates)} clock gates, {nested} sit behind "
              f"another gate. {logic_text} its clock from logic other than buffers, inverters and gates. The "
              "open share of a gate is its GCLK transitions over its CLK transitions on the workload, and the "
              "last column holds the power of the flip-flops and clock buffers behind the gates.")
    edges = [0.0, 0.1, 0.25, 0.5, 0.75, 0.9, 1.0]
    rows = []
    for low, high in zip(edges, edges[1:]):
        inside = [row for row in gates if low <= row["share"] < high or (high == 1.0 and row["share"] >= 1.0)]
        closing = "]" if high == 1.0 else ")"
        rows.append([f"[{low:.2f}, {high:.2f}{closing}", str(len(inside)),
                     f"{sum(row['flops'] for row in inside):,}",
                     milliwatts(sum(row["flop_w"] + row["buffer_w"] for row in inside))])
    lines += rst_table(["Open share", "Gates", "Flops", "Flop and buffer mW"], rows, "lrrr")
    return "\n".join(lines) + "\n"


GATE_COLUMNS = ["gate", "cell", "parent", "flops", "flop_mw", "clock_buffers", "clock_buffer_mw", "srams",
                "open_share", "effective_share", "gate_mw"]


def write_gates(summary, header_line):
    lines = [header_line, "\t".join(GATE_COLUMNS)]
    for row in summary["gates"]:
        lines.append("\t".join([row["gate"], row["cell"], row["parent"], str(row["flops"]),
                                milliwatts(row["flop_w"]), str(row["buffers"]), milliwatts(row["buffer_w"]),
                                str(row["srams"]), f"{row['share']:.4f}", f"{row['effective']:.4f}",
                                milliwatts(row["gate_w"])]))
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--limits", default=str(LIMITS), help="limits file with [power] macro_mw")
    parser.add_argument("--out", required=True, help="RST report")
    parser.add_argument("--gates", help="TSV with one line per clock gate")
    parser.add_argument("--label", help="name of the run in the report, the run folder if not given")
    args = parser.parse_args(argv)

    command = shlex.join(["scripts/power_breakdown.py", *(sys.argv[1:] if argv is None else argv)])
    label = args.label or args.run
    try:
        summary = breakdown(Path(args.run), args.limits)
    except (BreakdownError, OSError, UnicodeDecodeError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    header = f".. Generated by {command}"
    Path(args.out).write_text(write_report(summary, header, label))
    if args.gates:
        Path(args.gates).write_text(write_gates(summary, f"# Generated by {command}, run {label}"))
    print(f"power breakdown: {summary['power_mw']:.3f} mW in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
