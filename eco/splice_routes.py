#!/usr/bin/env python3
"""Splice the ECO's routed nets into the DEF of the edited netlist."""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)", re.M)
WIRE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
VIA = re.compile(r"\)\s+(VIA\w+|\w+_VIA\w*)")


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice: no NETS section in {path}")
    return start, end


def entries(text, path):
    """Net entries of a DEF's NETS section, by name, with their text up to the closing ';'."""
    start, end = nets_section(text, path)
    body = text[start:end]
    found = {}
    marks = [match for match in ENTRY.finditer(body)]
    for index, match in enumerate(marks):
        stop = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        found[match.group(1)] = body[match.start():stop]
    return found


def connections(entry):
    head = entry.split("+", 1)[0]
    return " ".join(head.split())


def wiring(entry):
    at = entry.find("+ ROUTED")
    return "" if at < 0 else entry[at:]


def layers(entry):
    routed = wiring(entry)
    metals = set(WIRE_LAYER.findall(routed))
    vias = set(VIA.findall(routed))
    return metals, vias


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="DEF of the edited netlist, with the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("--base", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--metals", default="M1,M2,M3,M4", help="metal layers the new wires may use")
    parser.add_argument("--vias", default="VIA12,VIA23,VIA34", help="vias the new wires may use")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="table of each changed net's layers before and after")
    args = parser.parse_args(argv)

    with open(args.nets, encoding="utf-8") as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        sys.exit("splice: the list of changed nets is empty")
    texts = {}
    for name in ("netlist", "routed", "base"):
        with open(getattr(args, name), encoding="utf-8") as handle:
            texts[name] = handle.read()
    netlist = entries(texts["netlist"], args.netlist)
    routed = entries(texts["routed"], args.routed)
    base = entries(texts["base"], args.base)
    allowed_metals = set(args.metals.split(","))
    allowed_vias = set(args.vias.split(","))

    faults = []
    rows = []
    replacements = {}
    for name in changed:
        if name not in netlist:
            faults.append(f"{name} is not in the edited netlist")
            continue
        if name not in routed:
            faults.append(f"{name} is not a routed net of the routing session")
            continue
        if connections(netlist[name]) != connections(routed[name]):
            faults.append(f"{name} has other pins in the routing session")
            continue
        if wiring(netlist[name]):
            faults.append(f"{name} still has its old wires in the edited netlist")
        pins = connections(routed[name]).count("(")
        if pins > 1 and not wiring(routed[name]):
            faults.append(f"{name} has {pins} pins and no wire")
        metals, vias = layers(routed[name])
        if metals - allowed_metals or vias - allowed_vias:
            faults.append(f"{name} uses {' '.join(sorted((metals - allowed_metals) | (vias - allowed_vias)))}")
        old_metals, old_vias = layers(base[name]) if name in base else (set(), set())
        rows.append((name, pins, " ".join(sorted(old_metals | old_vias)) or "new",
                     " ".join(sorted(metals | vias)) or "none"))
        replacements[name] = routed[name]

    # Nets that the session routed but the list leaves out would lose their new wires.
    for name, entry in routed.items():
        if name not in replacements and wiring(entry) and name not in changed:
            faults.append(f"{name} was routed in the session but is not a changed net")
    if faults:
        for fault in faults:
            print(f"splice: {fault}", file=sys.stderr)
        return 1

    start, end = nets_section(texts["netlist"], args.netlist)
    body = texts["netlist"][start:end]
    marks = [match for match in ENTRY.finditer(body)]
    pieces = [body[:marks[0].start()]]
    for index, match in enumerate(marks):
        stop = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        pieces.append(replacements.get(match.group(1), body[match.start():stop]))
    spliced = texts["netlist"][:start] + "".join(pieces) + texts["netlist"][end:]
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(spliced)

    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write("net\tpins\tbase layers\tECO layers\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"splice: {len(replacements)} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
