#!/usr/bin/env python3
"""Buffers, gates, sinks, wire and depth of each clock tree in a routed DEF."""

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_layers import PASSING, read_def, trunk_nets  # noqa: E402

SRAM_BUFFER_PREFIX = "clkbuf_sram"
REGISTER_CLOCK_PIN = "CLK"


class ReportError(Exception):
    pass


def cell_size(master, prefix):
    """Drive strength of a kit cell, such as x6f for BUFx6f_ASAP7_75t_L."""
    return master.split("_ASAP7")[0][len(prefix):]


def size_order(size):
    found = re.match(r"x(\d+)(?:p(\d+))?", size)
    if not found:
        return (float("inf"), size)
    return (float(f"{found.group(1)}.{found.group(2) or 0}"), size)


def spread(values):
    if not values:
        return "none"
    return f"{min(values)} / {statistics.median(values):g} / {max(values)}"


class ClockTree:
    def __init__(self, clock, root, masters, nets, net_of_pin):
        self.masters = masters
        self.nets = nets
        self.net_of_pin = net_of_pin
        self.trunks = set(trunk_nets(root, masters, nets))
        self.tree_nets = []
        self.buffers = {}
        self.gates = {}
        self.flop_levels = []
        self.sram_pins = 0
        self.other_loads = collections.Counter()
        self.gated_flops = 0
        self.walk(clock, root)

    def role(self, inst, pin):
        """What a load is to the tree, and the cell prefix and output pin when it passes the clock on."""
        if inst not in self.masters:
            raise ReportError(f"instance {inst} on a clock net is not in COMPONENTS")
        master = self.masters[inst]
        for prefix, input_pin, output_pin in PASSING:
            if master.startswith(prefix) and pin == input_pin:
                return ("gate" if prefix == "ICG" else "buffer"), prefix, output_pin
            if master.startswith(prefix) and pin == output_pin:
                return "driver", None, None
        if "_ASAP7_" not in master:
            return "sram", None, None
        if pin == REGISTER_CLOCK_PIN:
            return "flop", None, None
        return "other", None, None

    def walk(self, clock, root):
        # Each entry is a net, its driver, the buffers and gates above it, and whether a gate is among them.
        pending = [(root, None, 0, False)]
        seen = set()
        while pending:
            net, driver, level, gated = pending.pop()
            if net in seen:
                raise ReportError(f"clock {clock} reaches net {net} twice")
            seen.add(net)
            self.tree_nets.append(net)
            for inst, pin in self.nets[net][0]:
                if inst == "PIN":
                    continue
                kind, prefix, output_pin = self.role(inst, pin)
                if kind == "driver":
                    continue
                if kind in ("buffer", "gate"):
                    following = self.net_of_pin.get((inst, output_pin))
                    cell = {"master": self.masters[inst], "prefix": prefix, "output": following,
                            "driver": driver, "gated": gated}
                    (self.gates if kind == "gate" else self.buffers)[inst] = cell
                    if following in self.nets:
                        pending.append((following, inst, level + 1, gated or kind == "gate"))
                elif kind == "flop":
                    self.flop_levels.append(level)
                    self.gated_flops += gated
                elif kind == "sram":
                    self.sram_pins += 1
                else:
                    self.other_loads[self.masters[inst].split("_ASAP7")[0]] += 1

    def loads(self, net):
        """Kinds of the loads on a net, with SRAM buffers and leaf gates told apart."""
        found = collections.Counter()
        for inst, pin in self.nets.get(net, ([], None))[0]:
            if inst == "PIN":
                continue
            kind = self.role(inst, pin)[0]
            if kind == "driver":
                continue
            if kind == "buffer" and inst.startswith(SRAM_BUFFER_PREFIX):
                kind = "SRAM buffer"
            elif kind == "gate":
                kind = "higher gate" if self.gates[inst]["output"] in self.trunks else "leaf gate"
            found[kind] += 1
        return found

    def flops_below(self, net):
        count = 0
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.nets.get(current, ([], None))[0]:
                if inst == "PIN":
                    continue
                kind, _, output_pin = self.role(inst, pin)
                if kind == "flop":
                    count += 1
                elif kind in ("buffer", "gate"):
                    pending.append(self.net_of_pin.get((inst, output_pin)))
        return count

    # Leaf buffers drive a register, an SRAM, an SRAM buffer or a leaf gate. Gates that pass the
    # clock on follow the trunk rule of the clock-layer check, so a gate that clocks registers is a
    # leaf gate even when it sits higher in the tree.
    def buffer_kind(self, inst, cell):
        if inst.startswith(SRAM_BUFFER_PREFIX):
            return "SRAM"
        loads = self.loads(cell["output"])
        leaf = any(kind not in ("buffer", "higher gate") for kind in loads)
        kind = "leaf" if leaf else "upper"
        return f"{kind} below gates" if cell["gated"] else kind


def size_table(title, rows, prefix, extra=None):
    sizes = sorted({size for counts in rows.values() for size in counts}, key=size_order)
    heading = [title, "count"] + [prefix + size for size in sizes] + ([extra[0]] if extra else [])
    lines = [heading]
    for name, counts in rows.items():
        line = [name, str(sum(counts.values()))] + [str(counts[size]) for size in sizes]
        if extra:
            line.append(extra[1][name])
        lines.append(line)
    widths = [max(len(line[column]) for line in lines) for column in range(len(heading))]
    return ["  " + "  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                            for column, cell in enumerate(line)) for line in lines]


def report(tree, units):
    lines = []
    flops = len(tree.flop_levels)

    buffer_rows = {name: collections.Counter() for name in
                   ("upper", "leaf", "SRAM", "upper below gates", "leaf below gates")}
    kinds = {inst: tree.buffer_kind(inst, cell) for inst, cell in tree.buffers.items()}
    leaf_fanout = []
    leaf_loads = collections.Counter()
    for inst, cell in tree.buffers.items():
        kind = kinds[inst]
        buffer_rows[kind][cell_size(cell["master"], cell["prefix"])] += 1
        if kind.startswith("leaf"):
            loads = tree.loads(cell["output"])
            leaf_fanout.append(sum(loads.values()))
            leaf_loads.update(loads)
    buffer_rows["total"] = sum(buffer_rows.values(), collections.Counter())
    lines += size_table("buffers", buffer_rows, "BUF")

    driven = ", ".join(f"{leaf_loads[kind]} {label}" for kind, label in
                       (("flop", "flops"), ("leaf gate", "leaf gates"), ("SRAM buffer", "SRAM buffers"),
                        ("sram", "SRAM pins"), ("buffer", "buffers"), ("higher gate", "higher gates"),
                        ("other", "other loads")) if leaf_loads[kind] or kind in ("flop", "leaf gate"))
    lines.append(f"  leaf buffers: fanout {spread(leaf_fanout)} (min / median / max), driving {driven}")

    feeds = collections.Counter()
    for inst, cell in tree.buffers.items():
        if kinds[inst] == "SRAM":
            driver = cell["driver"]
            if driver is None:
                feeds["the port"] += 1
            elif driver in tree.gates:
                feeds["gates"] += 1
            else:
                kind, below, _ = kinds[driver].partition(" below gates")
                feeds[f"{kind} buffers{below}"] += 1
    if feeds:
        lines.append("  SRAM buffers fed from " + ", ".join(f"{count} {name}" for name, count in sorted(feeds.items())))

    gate_rows = {"leaf": collections.Counter(), "higher": collections.Counter()}
    gate_flops = {"leaf": [], "higher": []}
    for inst, cell in tree.gates.items():
        kind = "higher" if cell["output"] in tree.trunks else "leaf"
        gate_rows[kind][cell_size(cell["master"], "ICG")] += 1
        gate_flops[kind].append(tree.flops_below(cell["output"]))
    lines.append("")
    if tree.gates:
        gate_rows["total"] = gate_rows["leaf"] + gate_rows["higher"]
        gate_flops["total"] = gate_flops["leaf"] + gate_flops["higher"]
        per_gate = {name: spread(values) for name, values in gate_flops.items()}
        lines += size_table("gates", gate_rows, "ICG", ("flops per gate (min / median / max)", per_gate))
        share = 100.0 * tree.gated_flops / flops if flops else 0.0
        lines.append(f"  flops behind a gate: {tree.gated_flops} of {flops} ({share:.1f}%)")
    else:
        lines.append("  gates: none")

    lines.append("")
    sinks = f"  sinks: {flops} flops, {tree.sram_pins} SRAM clock pins"
    if tree.other_loads:
        sinks += ", other loads " + ", ".join(f"{count} {name}" for name, count in sorted(tree.other_loads.items()))
    lines.append(sinks)
    trunk_wire = sum(sum(tree.nets[net][1].values()) for net in tree.trunks)
    leaves = [net for net in tree.tree_nets if net not in tree.trunks]
    leaf_wire = sum(sum(tree.nets[net][1].values()) for net in leaves)
    lines.append(f"  wire: trunk {len(tree.trunks)} nets {trunk_wire / units:.0f} um, "
                 f"leaf {len(leaves)} nets {leaf_wire / units:.0f} um")
    lines.append(f"  levels from the port to a flop: {spread(tree.flop_levels)} (min / median / max)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/layout/final.def")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk", "reg_clk"], help="clock ports")
    args = parser.parse_args()

    try:
        units, masters, port_nets, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL clock tree report: cannot read {args.def_file} ({error})")
        return 1

    net_of_pin = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                net_of_pin[(inst, pin)] = name

    lines = [f"Clock trees of {args.def_file}"]
    for clock in args.clocks:
        if clock not in port_nets:
            print(f"FAIL clock tree report: no port {clock} in {args.def_file}")
            return 1
        if port_nets[clock] not in nets:
            print(f"FAIL clock tree report: port {clock} is on net {port_nets[clock]}, which NETS lacks")
            return 1
        try:
            tree = ClockTree(clock, port_nets[clock], masters, nets, net_of_pin)
            lines += ["", f"{clock} (net {port_nets[clock]})"] + report(tree, units)
        except ReportError as error:
            print(f"FAIL clock tree report: {error}")
            return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
