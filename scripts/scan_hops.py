#!/usr/bin/env python3
"""Scan hops by clock leaf, the slew buffers and hold cells on them, in a placed fpn_corrector DEF."""

import argparse
import collections
import fnmatch
import json
import os
import re
import sys

from utilization import kit_lefs, read_def, read_lef, read_settings


class HopError(Exception):
    pass


def connectivity(design, macros):
    """Driver and loads of each net, and the net on each (component, pin)."""
    drivers, loads, net_of = {}, collections.defaultdict(list), {}
    for net, terminals in design["nets"].items():
        for comp, pin in terminals:
            net_of[(comp, pin)] = net
            if comp == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    drivers[net] = (comp, pin)
                else:
                    loads[net].append((comp, pin))
                continue
            master = design["components"][comp]["master"]
            if master not in macros:
                raise HopError(f"component {comp} is a {master}, which no LEF holds")
            if macros[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))
    return drivers, loads, net_of


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def centre(design, macros, comp):
    entry = design["components"][comp]
    width, height = macros[entry["master"]]["size"]
    return entry["x"] / design["dbu"] + width / 2, entry["y"] / design["dbu"] + height / 2


def chains(design, macros, settings, drivers, net_of):
    """Each chain as its flops from scan_in to scan_out, walked back through buffers from scan_out."""
    components = design["components"]

    def source(net):
        for _ in range(64):
            found = drivers.get(net)
            if found is None or found[0] == "PIN" or not is_buffer(components[found[0]]["master"]):
                return found
            net = net_of.get((found[0], "A"))
        return None

    result = []
    for chain in range(int(settings["scan_chain_count"])):
        members = []
        found = source(net_of.get(("PIN", f"scan_out[{chain}]")))
        while found and found[1] == "QN" and len(members) <= len(components):
            members.append(found[0])
            found = source(net_of.get((found[0], "SI")))
        if found != ("PIN", f"scan_in[{chain}]"):
            raise HopError(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        result.append(members[::-1])
    return result


def clock_root(design, drivers, net_of, net):
    for _ in range(64):
        found = drivers.get(net)
        if found is None:
            return None
        if found[0] == "PIN":
            return found[1]
        comp = found[0]
        net = net_of.get((comp, "CLK"), net_of.get((comp, "A")))
    return None


def pin_centre(design, name):
    entry = design["pins"].get(name)
    if not entry or not entry["shapes"]:
        raise HopError(f"port {name} has no placed shape")
    _, x1, y1, x2, y2 = entry["shapes"][0]
    return (x1 + x2) / 2 / design["dbu"], (y1 + y2) / 2 / design["dbu"]


def measure(path, platform, settings_path, before_path=None, longest=0, limit=10.0):
    settings = read_settings(settings_path)
    macros, _ = read_lef(kit_lefs(platform))
    design = read_def(path)
    if not design["nets"]:
        raise HopError(f"{path}: no NETS section")
    drivers, loads, net_of = connectivity(design, macros)
    components = design["components"]

    # Hops
    figures = {"def": path, "chains": []}
    hops = same_leaf = over = 0
    length = port_length = 0.0
    leaves = set()
    listed = []
    for index, members in enumerate(chains(design, macros, settings, drivers, net_of)):
        leaf_of = [net_of.get((flop, "CLK")) for flop in members]
        roots = {clock_root(design, drivers, net_of, leaf) for leaf in leaf_of}
        if len(roots) != 1 or None in roots:
            raise HopError(f"chain {index} has flops on clocks {sorted(map(str, roots))}")
        leaves.update(leaf_of)
        chain_same = sum(1 for a, b in zip(leaf_of, leaf_of[1:]) if a == b)
        chain_length = 0.0
        for position, (a, b) in enumerate(zip(members, members[1:])):
            (xa, ya), (xb, yb) = centre(design, macros, a), centre(design, macros, b)
            hop = abs(xa - xb) + abs(ya - yb)
            chain_length += hop
            over += hop > limit
            listed.append((hop, index, position, a, b, leaf_of[position] == leaf_of[position + 1], (xa, ya), (xb, yb)))

        # Port hops, from the port to the first flop and from the last flop to the port
        for port, flop in ((f"scan_in[{index}]", members[0]), (f"scan_out[{index}]", members[-1])):
            (xp, yp), (xf, yf) = pin_centre(design, port), centre(design, macros, flop)
            port_length += abs(xp - xf) + abs(yp - yf)
        hops += len(members) - 1
        same_leaf += chain_same
        length += chain_length
        figures["chains"].append({"chain": index, "clock": roots.pop(), "flops": len(members),
                                  "leaves": len(set(leaf_of)), "same_leaf_hops": chain_same,
                                  "hop_length_um": round(chain_length, 1)})
    figures.update(hops=hops, same_leaf_hops=same_leaf, leaves=len(leaves),
                   same_leaf_share=round(same_leaf / hops, 4) if hops else 0.0, hop_length_um=round(length, 1),
                   hop_limit_um=limit, hops_over_limit=over, port_hop_length_um=round(port_length, 1))
    listed.sort(key=lambda hop: -hop[0])
    figures["longest_hops"] = [{"length_um": round(hop, 1), "chain": chain, "hop": position, "from": a, "to": b,
                                "same_leaf": same, "from_xy": [round(v, 1) for v in pa], "to_xy": [round(v, 1) for v in pb]}
                               for hop, chain, position, a, b, same, pa, pb in listed[:longest]]

    # Hold cells
    # A hold cell drives scan inputs alone when every load behind it, through buffers and further hold
    # cells, is an SI pin. Spare cells are left out.
    hold = [name for name, entry in components.items()
            if entry["master"].startswith("HB") and not name.startswith("spare_")]
    behind = {}

    def loads_behind(name):
        if name not in behind:
            behind[name] = set()
            found = set()
            for load, pin in loads.get(net_of.get((name, "Y")), []):
                if load != "PIN" and is_buffer(components[load]["master"]):
                    found |= loads_behind(load)
                else:
                    found.add(pin if load != "PIN" else "port")
            behind[name] = found
        return behind[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    scan = [name for name in hold if loads_behind(name) == {"SI"}]

    def area(names):
        return sum(macros[components[name]["master"]]["size"][0] * macros[components[name]["master"]]["size"][1]
                   for name in names)

    # Cells that hold repair inserted, whatever their master (it also uses buffers)
    inserted = [name for name in components if re.fullmatch(r"hold\d+", name)]
    figures.update(hold_cells=len(hold), hold_area_um2=round(area(hold), 2), hold_cells_si_alone=len(scan),
                   hold_area_si_alone_um2=round(area(scan), 2), hold_inserted=len(inserted),
                   hold_inserted_area_um2=round(area(inserted), 2))
    masters = collections.Counter(components[name]["master"] for name in hold)
    figures["hold_masters"] = dict(sorted(masters.items()))

    # Slew buffers that a later stage inserted, named load_slew as repair_design names them: those
    # not in the earlier DEF, and among them the ones whose loads behind are all SI pins, or all
    # output ports (the scan_out port buffers)
    if before_path:
        before = read_def(before_path)
        if not before["components"]:
            raise HopError(f"{before_path}: no COMPONENTS section")
        added = [name for name in components if re.fullmatch(r"load_slew\d+", name) and name not in before["components"]]
        figures.update(slew_buffers_added=len(added),
                       slew_buffers_si_alone=sum(1 for name in added if loads_behind(name) == {"SI"}),
                       slew_buffers_port_alone=sum(1 for name in added if loads_behind(name) == {"port"}))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF with its nets (4_place.def, 5_cts.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--before", help="DEF of the stage before, to count the slew buffers added since")
    parser.add_argument("--longest", type=int, default=0, help="list this many of the longest hops")
    parser.add_argument("--limit", type=float, default=10.0, help="hop length counted as long (um)")
    parser.add_argument("--json", help="write the figures here as well")
    args = parser.parse_args()
    try:
        figures = measure(args.def_file, args.platform, args.settings, args.before, args.longest, args.limit)
    except (HopError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    for chain in figures["chains"]:
        print(f"chain {chain['chain']:2d} {chain['clock']:10s} {chain['flops']:5d} flops on {chain['leaves']:4d} leaves, "
              f"{chain['same_leaf_hops']:5d} hops within a leaf, {chain['hop_length_um']:9.1f} um")
    print(f"scan hops {figures['hops']}, within a leaf {figures['same_leaf_hops']} "
          f"({100 * figures['same_leaf_share']:.1f}%), on {figures['leaves']} leaf nets")
    print(f"scan hop length {figures['hop_length_um']:.1f} um (cell centre to centre), "
          f"{figures['hops_over_limit']} hops over {figures['hop_limit_um']:g} um, "
          f"port hops {figures['port_hop_length_um']:.1f} um")
    for hop in figures["longest_hops"]:
        print(f"  {hop['length_um']:6.1f} um chain {hop['chain']:2d} hop {hop['hop']:4d} "
              f"{'within a leaf' if hop['same_leaf'] else 'across leaves'} ({hop['from_xy'][0]:.1f}, {hop['from_xy'][1]:.1f}) "
              f"to ({hop['to_xy'][0]:.1f}, {hop['to_xy'][1]:.1f}) {hop['from']} to {hop['to']}")
    print(f"hold cells {figures['hold_cells']}, {figures['hold_area_um2']:.2f} um2; "
          f"driving SI alone {figures['hold_cells_si_alone']}, {figures['hold_area_si_alone_um2']:.2f} um2")
    print(f"cells named by hold repair {figures['hold_inserted']}, {figures['hold_inserted_area_um2']:.2f} um2")
    print("hold cells by master " + ", ".join(f"{k} {v}" for k, v in figures["hold_masters"].items()))
    if "slew_buffers_added" in figures:
        print(f"slew buffers added since {args.before} {figures['slew_buffers_added']}, driving SI alone "
              f"{figures['slew_buffers_si_alone']}, driving output ports alone {figures['slew_buffers_port_alone']}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
