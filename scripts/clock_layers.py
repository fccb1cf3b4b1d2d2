#!/usr/bin/env python3
"""Share of each clock's wire above its leaf buffers that runs on M6 and M7, from a routed DEF."""

import argparse
import collections
import re
import sys

TRUNK_LAYERS = ("M6", "M7")

# Cells that pass the clock on, by master prefix, with their input and output pins
PASSING = (("BUF", "A", "Y"), ("HB", "A", "Y"), ("INV", "A", "Y"), ("ICG", "CLK", "GCLK"))

def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    """The entries of a DEF section, each without its leading dash and final semicolon."""
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise ValueError(f"no {name} section")
    entries = [entry.strip() for entry in re.split(r"^\s*- ", found.group(2), flags=re.M)[1:]]
    if len(entries) != int(found.group(1)):
        raise ValueError(f"{name} holds {len(entries)} entries, its header says {found.group(1)}")
    return entries


def wire_lengths(routing):
    """Length of routed wire on each layer, in DEF units, from the text after + ROUTED."""
    lengths = collections.Counter()
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        previous = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "RECT":
                # A patch of metal, which adds no length
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                # A jump without wire to the point that follows
                close = words.index(")", index)
                previous = point(words[index + 2:close], previous)
                index = close + 1
            elif word == "(":
                close = words.index(")", index)
                here = point(words[index + 1:close], previous)
                if previous is not None and layer is None:
                    raise ValueError("wire after a via within one statement, which this check does not read")
                if previous is not None:
                    lengths[layer] += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                previous = here
                index = close + 1
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                index += 2
            else:
                # A via; wire after it in the same statement would need the via's layers.
                layer = None
                index += 1
    return lengths


def point(words, previous):
    x = previous[0] if words[0] == "*" else int(words[0])
    y = previous[1] if words[1] == "*" else int(words[1])
    return x, y


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))
    masters = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        masters[unescape(words[0])] = words[1]
    port_nets = {}
    for entry in section(text, "PINS"):
        found = re.match(r"(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if found:
            port_nets[unescape(found.group(1))] = unescape(found.group(2))
    nets = {}
    for entry in section(text, "NETS"):
        name = unescape(entry.split()[0])
        head, _, routing = entry.partition("+ ROUTED")
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = (connections, wire_lengths(routing) if routing else collections.Counter())
    return units, masters, port_nets, nets


def trunk_nets(root, masters, nets):
    """Nets of one clock between its root and the leaf buffers, from the root down.

    A net is a trunk when each of its loads passes the clock on. A clock gate passes it only
    when its own output net is a trunk, so a gate that clocks registers directly is a sink of
    the leaf net that feeds it, as a register is.
    """
    net_of_pin = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = name
    kinds = {}

    def is_trunk(name):
        if name in kinds:
            return kinds[name]
        kinds[name] = False
        trunk = True
        for inst, pin in nets[name][0]:
            if inst == "PIN":
                continue
            master = masters.get(inst, "")
            passing = [output for prefix, input_pin, output in PASSING if master.startswith(prefix) and pin == input_pin]
            outputs = [output for prefix, input_pin, output in PASSING if master.startswith(prefix) and pin == output]
            if passing:
                following = net_of_pin.get((inst, passing[0]))
                below = is_trunk(following) if following in nets else False
                if master.startswith("ICG") and not below:
                    trunk = False
            elif not outputs:
                trunk = False
        kinds[name] = trunk
        return trunk

    if root in nets:
        is_trunk(root)
    return [name for name, trunk in kinds.items() if trunk]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/layout/final.def")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk", "reg_clk"], help="clock ports")
    parser.add_argument("--limit", type=float, default=90.0, help="least share on M6 and M7 in percent")
    args = parser.parse_args()

    try:
        units, masters, port_nets, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL clock trunk layers: cannot read {args.def_file} ({error})")
        return 1

    total = collections.Counter()
    under = []
    for clock in args.clocks:
        if clock not in port_nets:
            print(f"FAIL clock trunk layers: no port {clock}")
            return 1
        lengths = collections.Counter()
        trunks = trunk_nets(port_nets[clock], masters, nets)
        for name in trunks:
            lengths.update(nets[name][1])
        total.update(lengths)
        wire = sum(lengths.values())
        upper = sum(lengths[layer] for layer in TRUNK_LAYERS)
        layers = ", ".join(f"{layer} {lengths[layer] / units:.0f}" for layer in sorted(lengths))
        if wire == 0:
            print(f"FAIL clock trunk layers: {clock} has no routed wire above its leaf buffers")
            return 1
        share = 100.0 * upper / wire
        verdict = "PASS" if share >= args.limit else "FAIL"
        if verdict == "FAIL":
            under.append(clock)
        print(f"{verdict} {clock}: {len(trunks)} trunk nets, {wire / units:.0f} um, {share:.1f}% on M6 and M7 ({layers})")

    # Each clock alone, and the pool
    wire = sum(total.values())
    share = 100.0 * sum(total[layer] for layer in TRUNK_LAYERS) / wire
    verdict = "PASS" if share >= args.limit and not under else "FAIL"
    clocks = f", under it: {' '.join(under)}" if under else ""
    print(f"{verdict} clock trunk layers {share:.1f}% of {wire / units:.0f} um on M6 and M7, "
          f"at least {args.limit:g}% for each clock and for all{clocks}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
