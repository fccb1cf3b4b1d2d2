#!/usr/bin/env python3
"""Holds a placed fpn_corrector and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

from utilization import component_box, kit_lefs, outline, overlap, read_def, read_lef, read_settings, utilization

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SUPPLY_NETS = {"VDD", "VSS"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, faults, figure=""):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {len(faults)} fault(s) {figure}")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            print(f"PASS {name} {figure}")


def inside(box, notch):
    """True where a box reaches into the open interior of the notch."""
    return box[2] > notch[0] and box[3] > notch[1] and box[0] < notch[2] and box[1] < notch[3]


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# Starting utilization of the specification, 52%, within the window that release 2.0 was sized for
UTILIZATION_WINDOW = (51.8, 52.4)


def check_utilization(report, start, macros, settings):
    result = utilization(start, macros, settings["die_margin"])
    value = result["L"]["utilization_pct"]
    bare = result["L"]["without_spares_pct"]
    low, high = UTILIZATION_WINDOW
    faults = [f"{figure:.2f}% over the L {what}, outside {low} to {high}%"
              for figure, what in ((value, "with the spare gates"), (bare, "without them"))
              if not low <= figure <= high]
    report.check("utilization at placement start", faults, f"({value:.2f}% over the L, {bare:.2f}% without spares)")


def check_notch(report, design, macros, sites):
    dbu = design["dbu"]
    box, (notch_x, notch_y) = outline(design)
    notch = (notch_x / dbu, notch_y / dbu, box[2] / dbu, box[3] / dbu)
    faults = []
    for name, entry in design["components"].items():
        if entry["status"] != "UNPLACED" and inside(component_box(entry, macros, dbu), notch):
            faults.append(f"cell {name} ({entry['master']})")
    row_height = max(height for _, height in sites.values())
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row = (x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu + row_height * max(count_y, 1))
        if inside(row, notch):
            faults.append(f"row at ({x / dbu:.3f}, {y / dbu:.3f})")
    for name, pin in design["pins"].items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if inside((x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu), notch):
                faults.append(f"pin {name} on {layer}")
    for layer, x1, y1, x2, y2 in design["special"]:
        if inside((x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu), notch):
            faults.append(f"supply wire on {layer} at ({x1 / dbu:.3f}, {y1 / dbu:.3f})")
    for net, layer, x1, y1, x2, y2 in design["wires"]:
        if inside((x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu), notch):
            faults.append(f"wire of {net} on {layer}")
    report.check("nothing in the notch", faults)


def read_blockages(path):
    """Routing blockages of a DEF, as (layer, x1, y1, x2, y2)."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not section:
        return []
    pattern = r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    return [(layer,) + tuple(int(v) for v in box) for layer, *box in re.findall(pattern, section.group(1))]


def wide_spacing(tech_lef):
    """Largest spacing that each routing layer asks, wide-metal tables included (um)."""
    spacing = {}
    with open(tech_lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"TYPE ROUTING", body):
            continue
        values = [float(v) for v in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            values += [float(row.split()[-1]) for row in re.findall(r"WIDTH [\d.\s]+", table.group(1))]
        spacing[name] = max(values, default=0.0)
    return spacing


def check_notch_keepout(report, design, blockages, spacing, settings):
    """Every routing layer guards both inner edges with a blockage that reaches the edge, except
    within one wide-metal spacing of a pin of that layer, and no blockage comes nearer a pin."""
    dbu = design["dbu"]
    (_, _, right, top), (notch_x, notch_y) = outline(design)
    last = LAYER_ORDER.index(settings["max_routing_layer"])
    faults = []
    for layer in LAYER_ORDER[:last + 1]:
        gap = round(spacing[layer] * dbu)
        boxes = [box for name, *box in blockages if name == layer]
        pins = [box for pin in design["pins"].values() for name, *box in pin["shapes"] if name == layer]

        # The vertical edge runs along y, the horizontal one along x.
        edges = [
            ("vertical", notch_y, top, [(b[1], b[3]) for b in boxes if b[0] <= notch_x <= b[2] and b[3] > notch_y],
             [(p[1], p[3]) for p in pins if p[2] == notch_x and p[1] >= notch_y]),
            ("horizontal", notch_x, right, [(b[0], b[2]) for b in boxes if b[1] <= notch_y <= b[3] and b[2] > notch_x],
             [(p[0], p[2]) for p in pins if p[3] == notch_y and p[0] >= notch_x]),
        ]
        for edge, start, end, guards, edge_pins in edges:
            position = start
            for low, high in sorted(guards) + [(end, end)]:
                if low > position:
                    if not any(pin_low - gap <= position and low <= pin_high + gap for pin_low, pin_high in edge_pins):
                        faults.append(f"{layer}: {edge} inner edge open from {position / dbu:.3f} to {low / dbu:.3f}")
                position = max(position, high)

        for x1, y1, x2, y2 in pins:
            near = (x1 - gap, y1 - gap, x2 + gap, y2 + gap)
            for box in boxes:
                if overlap(near, box) > 0:
                    faults.append(f"{layer}: blockage within {gap / dbu:.3f} um of the pin at "
                                  f"({(x1 + x2) / 2 / dbu:.3f}, {(y1 + y2) / 2 / dbu:.3f})")
                    break
    report.check("notch keep-out", faults, f"(M1 to {settings['max_routing_layer']})")


def check_macros(report, design, macros, grid, settings):
    dbu = design["dbu"]
    step = round(grid * dbu)
    blocks = {name: entry for name, entry in design["components"].items()
              if macros[entry["master"]]["class"] == "BLOCK"}
    faults = []
    for name, entry in blocks.items():
        if entry["orient"] not in ("N", "FN"):
            faults.append(f"{name} in {entry['orient']}, not R0 or MY")
        if entry["x"] % step or entry["y"] % step:
            faults.append(f"{name} off the {grid} um grid")
        if entry["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {entry['status']}")
    names = sorted(blocks)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(component_box(blocks[first], macros, dbu), component_box(blocks[second], macros, dbu)):
                faults.append(f"{first} overlaps {second}")
    report.check("macro orientation, grid and overlap", faults, f"({len(blocks)} macros)")

    # Keep-outs: no standard cell in a macro's halo, and no row piece too short for a tap
    halo = settings["macro_halo"]
    rings = [(name, tuple(v + d for v, d in zip(component_box(entry, macros, dbu), (-halo, -halo, halo, halo))))
             for name, entry in blocks.items()]
    faults = []
    for name, entry in design["components"].items():
        if entry["status"] == "UNPLACED" or macros[entry["master"]]["class"] == "BLOCK":
            continue
        cell = component_box(entry, macros, dbu)
        for macro, ring in rings:
            if overlap(cell, ring) > 1e-6:
                faults.append(f"{name} in the halo of {macro}")
    for x, y, count_x, _, step_x, _ in design["rows"]:
        width = count_x * step_x / dbu
        if width < settings["min_row_width"]:
            faults.append(f"row of {width:.2f} um at ({x / dbu:.3f}, {y / dbu:.3f})")
    report.check("macro keep-outs and row widths", faults)


def check_pins(report, design, settings):
    dbu = design["dbu"]
    (x0, y0, x1, y1), (notch_x, notch_y) = outline(design)
    corner = 2 * settings["pin_corner_keepout"] + 2.0
    allowed = {settings["pin_layer_hor"], settings["pin_layer_ver"]}
    top = LAYER_ORDER.index(settings["max_routing_layer"])

    def sides(pin):
        found = set()
        for layer, a, b, c, d in pin["shapes"]:
            if a == x0:
                found.add("west")
            if b == y0:
                found.add("south")
            if c == notch_x and b >= notch_y:
                found.add("inner_vertical")
            if d == notch_y and a >= notch_x:
                found.add("inner_horizontal")
        return found

    def centre(pin):
        _, a, b, c, d = pin["shapes"][0]
        return (a + c) / 2 / dbu, (b + d) / 2 / dbu

    faults = []
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal.items():
        if not pin["placed"] or not pin["shapes"]:
            faults.append(f"{name} not placed")
            continue
        for layer, *_ in pin["shapes"]:
            if layer not in allowed or LAYER_ORDER.index(layer) > top:
                faults.append(f"{name} on {layer}")
        x, y = centre(pin)
        found = sides(pin)
        near_corner = abs(x - notch_x / dbu) + abs(y - notch_y / dbu) <= corner
        if name.startswith(("map_", "reg_")) or name in ("fabric_clk", "fabric_rst_n"):
            wanted = "west" in found and y >= notch_y / dbu
        elif name.startswith("scan_") or name == "test_mode":
            wanted = "west" in found and y < notch_y / dbu
        elif name in ("core_clk", "core_rst_n") or name in ("pix_in_valid", "pix_in_frame_start",
                                                             "pix_in_line_start", "pix_in_ob_row"):
            wanted = bool(found & {"inner_vertical", "inner_horizontal"}) and near_corner
        elif name.startswith("pix_in_data"):
            lane = bit(name) // 16
            wanted = ("inner_vertical" if lane < 4 else "inner_horizontal") in found
        elif name.startswith("pix_out_"):
            wanted = "south" in found
        else:
            wanted = False
        if not wanted:
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) on the wrong edge")

    # Pixel outputs: lanes west to east, each in its own half and clear of the tracker banks
    lanes = {}
    for name, pin in signal.items():
        if name.startswith("pix_out_data") and pin["shapes"]:
            lanes.setdefault(bit(name) // 16, []).append(centre(pin)[0])
    for lane in range(8):
        xs = lanes.get(lane, [])
        if len(xs) != 16:
            faults.append(f"pix_out lane {lane} has {len(xs)} pins")
            continue
        if (lane < 4) != (max(xs) < notch_x / dbu):
            faults.append(f"pix_out lane {lane} outside its half")
        if lane < 7 and lanes.get(lane + 1) and max(xs) >= min(lanes[lane + 1]):
            faults.append(f"pix_out lanes {lane} and {lane + 1} out of order")
    report.check("pin sides and layers", faults, f"({len(signal)} pins)")


def check_chains(report, design, macros, settings):
    connections = design["nets"]
    net_of = {}
    for net, pins in connections.items():
        for pin in pins:
            net_of[pin] = net
    scan_prefix = settings["scan_twin_prefix"]
    flops = {name for name, entry in design["components"].items() if entry["master"].startswith(scan_prefix)}
    keep = settings["scan_keep_patterns"]
    clock_cache = {}

    def driver(net):
        for comp, pin in connections.get(net, []):
            if comp == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    return comp, pin
                continue
            master = macros[design["components"][comp]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                return comp, pin
        return None

    def clock_root(net, depth=0):
        if net in clock_cache:
            return clock_cache[net]
        found = driver(net)
        root = None
        if found and found[0] == "PIN":
            root = found[1]
        elif found and depth < 64:
            for pin in ("CLK", "A"):
                if (found[0], pin) in net_of:
                    root = clock_root(net_of[(found[0], pin)], depth + 1)
                    break
        clock_cache[net] = root
        return root

    # Chains are walked backwards from scan_out, through any buffers or inverters that
    # repair put in, since every net has exactly one driver.
    def source(net, depth=0):
        found = driver(net)
        if found is None or found[0] == "PIN" or found[1] == "QN" or depth > 64:
            return found
        if re.match(r"(BUF|INV|HB)", design["components"][found[0]]["master"]):
            return source(net_of.get((found[0], "A")), depth + 1)
        return found

    faults = []
    lengths = []
    seen = set()
    count = int(settings["scan_chain_count"])
    for chain in range(count):
        members = []
        found = source(net_of.get(("PIN", f"scan_out[{chain}]")))
        while found and found[1] == "QN" and found[0] in flops and len(members) <= len(flops):
            members.append(found[0])
            found = source(net_of.get((found[0], "SI")))
        members.reverse()
        if not members or found != ("PIN", f"scan_in[{chain}]"):
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        domains = {clock_root(net_of.get((flop, "CLK"))) for flop in members}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {chain} mixes clock domains {sorted(str(d) for d in domains)}")
        for flop in members:
            if any(fnmatch.fnmatch(flop, pattern) for pattern in keep):
                faults.append(f"chain {chain} holds synchronizer flop {flop}")
        if set(members) & seen:
            faults.append(f"chain {chain} shares flops with another chain")
        seen.update(members)
        lengths.append((sorted(str(d) for d in domains)[0], len(members)))
        print(f"     chain {chain:2d}: {len(members):5d} flops on {sorted(str(d) for d in domains)[0]}")
    # Spare flops stay off the chains; scripts/spare_list.py holds their pins to their tie nets.
    missing = {flop for flop in flops - seen if not flop.startswith("spare_")}
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    plain = sorted(name for name, entry in design["components"].items()
                   if fnmatch.fnmatch(entry["master"], settings["scan_flop_pattern"])
                   and not any(fnmatch.fnmatch(name, pattern) for pattern in keep))
    if plain:
        faults.append(f"{len(plain)} plain flops are neither scan flops nor synchronizers, such as {plain[0]}")
    faults += balance_faults(lengths, settings["scan_balance_limit"])
    sizes = [length for _, length in lengths]
    figure = f"({len(sizes)} chains, {min(sizes, default=0)} to {max(sizes, default=0)} flops)"
    report.check("scan chains", faults, figure)


def balance_faults(lengths, limit):
    """Chains (domain, flops) against the even share of the domains that fill a chain of their own."""
    # A domain with fewer flops than the even share cannot fill a chain, so it and its chains leave
    # the share, until every domain left fills one.
    chains = list(lengths)
    while chains:
        share = sum(length for _, length in chains) / len(chains)
        totals = {}
        for domain, length in chains:
            totals[domain] = totals.get(domain, 0) + length
        small = {domain for domain, total in totals.items() if total < share}
        if not small or len(small) == len(totals):
            break
        chains = [(domain, length) for domain, length in chains if domain not in small]
    if not chains:
        return []
    longest = max(length for _, length in chains)
    if longest > (1 + limit) * share:
        return [f"longest chain {longest} is over {100 * limit:.0f}% above the even share {share:.0f} "
                f"of the domains that fill a chain"]
    return []


def check_layers(report, design, settings):
    faults = []
    top = LAYER_ORDER.index("M7")
    if LAYER_ORDER.index(settings["max_routing_layer"]) > top:
        faults.append(f"max_routing_layer {settings['max_routing_layer']} is above M7")
    for net, layer, *_ in design["wires"]:
        if net not in SUPPLY_NETS and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            faults.append(f"signal {net} on {layer}")
    report.check("signal routing layers", faults, f"(up to {settings['max_routing_layer']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def", help="DEF after placement and scan stitching")
    parser.add_argument("--start", required=True, help="DEF at placement start, after the scan swap")
    parser.add_argument("--chains", help="DEF whose scan chains are checked, where a later stage orders them anew")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros, grid = read_lef(kit_lefs(args.platform))
    sites = read_sites(kit_lefs(args.platform))
    start = read_def(args.start)
    placed = read_def(args.placed_def)
    blockages = read_blockages(args.placed_def)
    spacing = wide_spacing(kit_lefs(args.platform)[0])

    report = Report()
    check_utilization(report, start, macros, settings)
    check_notch(report, placed, macros, sites)
    check_notch_keepout(report, placed, blockages, spacing, settings)
    check_macros(report, placed, macros, grid, settings)
    check_pins(report, placed, settings)
    check_chains(report, read_def(args.chains) if args.chains else placed, macros, settings)
    check_layers(report, placed, settings)
    print("floorplan check " + ("FAILED" if report.failures else "passed"))
    return 1 if report.failures else 0


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sites[name] = (float(width), float(height))
    return sites


if __name__ == "__main__":
    sys.exit(main())
