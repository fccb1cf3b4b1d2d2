#!/usr/bin/env python3
"""The spare gate list passes a sound placed DEF and fails each faulty copy of it with its own message."""

import copy
import csv
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "spare_list.py")

SETTINGS = """\
set design fpn_corrector

# Spare gates
set spare_clusters {
  west {^u_west[./]}
  east {^slice\\[[01]\\][./]}
  east_2 {^u_east2[./]}
}
set spare_mix {
  NAND2x1 3 AO221x1 2
  SDFHx1 2 TIEHIx1 1
}
set spare_vt R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 3
"""

# Signal pins of the fixture's cells
PINS = {
    "NAND2x1": ["A", "B", "Y"], "AO221x1": ["A1", "A2", "B1", "B2", "C", "Y"], "DFFHQNx1": ["CLK", "D", "QN"],
    "AND2x2": ["A", "B", "Y"], "AO21x1": ["A1", "A2", "B", "Y"], "AOI22x1": ["A1", "A2", "B1", "B2", "Y"],
    "BUFx2": ["A", "Y"], "HB1xp67": ["A", "Y"], "INVx2": ["A", "Y"], "NOR2x1": ["A", "B", "Y"],
    "OR2x2": ["A", "B", "Y"], "OR4x1": ["A", "B", "C", "D", "Y"], "XOR2x1": ["A", "B", "Y"],
    "SDFHx1": ["CLK", "D", "SE", "SI", "QN"], "TIEHIx1": ["H"],
}
OUTPUTS = ("Y", "QN", "H")
ROW = 270


def settings_pairs(text, name):
    body = re.search(rf"^set {name} {{(.*?)^}}", text, re.M | re.S).group(1)
    words = re.findall(r"\{[^}]*\}|\S+", body)
    return list(zip(words[0::2], words[1::2]))


def sound_layout(settings_text):
    """A placed layout with each cluster of the settings in a compact block, its gates tied low
    as the floorplan ties them, a few unit cells and a short scan chain."""
    clusters = [name for name, _ in settings_pairs(settings_text, "spare_clusters")]
    mix = [(cell, int(count)) for cell, count in settings_pairs(settings_text, "spare_mix")]
    fanout = int(re.search(r"^set spare_tie_fanout (\d+)", settings_text, re.M).group(1))
    components = {}
    nets = {}

    # Unit cells, with a scan flop on scan_in, scan_en and scan_out
    components["u_west.logic_0"] = ["NAND2x1_ASAP7_75t_L", (20000, 2 * ROW, "N")]
    components["slice\\[0\\].u_slice.flop_0"] = ["SDFHx1_ASAP7_75t_R", (24000, 2 * ROW, "N")]
    nets["scan_in\\[0\\]"] = [("PIN", "scan_in[0]"), ("slice\\[0\\].u_slice.flop_0", "SI")]
    nets["scan_en"] = [("PIN", "scan_en"), ("slice\\[0\\].u_slice.flop_0", "SE")]
    nets["scan_out\\[0\\]"] = [("slice\\[0\\].u_slice.flop_0", "QN"), ("PIN", "scan_out[0]")]
    nets["logic_out"] = [("u_west.logic_0", "Y"), ("slice\\[0\\].u_slice.flop_0", "D")]
    nets["pix_in_valid"] = [("PIN", "pix_in_valid"), ("u_west.logic_0", "A"), ("u_west.logic_0", "B")]

    for number, cluster in enumerate(clusters):
        x0, y0 = 40000 + 20000 * number, 10 * ROW
        index = 0
        x = x0
        row = 0
        tie_net = None
        for cell, count in mix:
            inputs = [pin for pin in PINS[cell] if pin not in OUTPUTS]
            for i in range(count):
                if inputs and index % fanout == 0:
                    tie = f"spare_{cluster}_tie_{index // fanout}"
                    components[tie] = ["TIELOx1_ASAP7_75t_R", (x, y0 + row * ROW, "N" if row % 2 == 0 else "FS")]
                    tie_net = f"{tie}_low"
                    nets[tie_net] = [(tie, "L")]
                    x += 162
                name = f"spare_{cluster}_{cell.lower()}_{i}"
                components[name] = [f"{cell}_ASAP7_75t_R", (x, y0 + row * ROW, "N" if row % 2 == 0 else "FS")]
                if inputs:
                    nets[tie_net] += [(name, pin) for pin in inputs]
                    index += 1
                x += 1100
                if x > x0 + 4000:
                    x = x0
                    row += 1
    return {"components": components, "nets": nets}


def render(layout):
    components = []
    for name, (master, place) in layout["components"].items():
        where = f" + PLACED ( {place[0]} {place[1]} ) {place[2]}" if place else ""
        components.append(f"    - {name} {master}{where} ;")
    nets = []
    for name, pins in layout["nets"].items():
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        nets.append(f"    - {name} {connections} + USE SIGNAL ;")
    ports = sorted({pin for pins in layout["nets"].values() for inst, pin in pins if inst == "PIN"})
    pins = [f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL ;" for port in ports]
    return "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fpn_corrector ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 0 50000 ) ( 300000 50000 ) ( 300000 0 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


# Faults, each a change to a copy of the sound layout
def unplaced(layout):
    layout["components"]["spare_east_ao221x1_1"][1] = None


def open_input(layout):
    layout["nets"]["spare_west_tie_0_low"].remove(("spare_west_nand2x1_1", "B"))


def input_on_logic(layout):
    layout["nets"]["spare_west_tie_1_low"].remove(("spare_west_ao221x1_0", "C"))
    layout["nets"]["logic_out"].append(("spare_west_ao221x1_0", "C"))


def output_on_net(layout):
    layout["nets"]["spare_fix"] = [("spare_east_nand2x1_2", "Y"), ("u_west.logic_0", "B")]
    layout["nets"]["pix_in_valid"].remove(("u_west.logic_0", "B"))


def tie_to_unit(layout):
    layout["nets"]["pix_in_valid"].remove(("u_west.logic_0", "A"))
    layout["nets"]["spare_east_2_tie_0_low"].append(("u_west.logic_0", "A"))


def tie_to_port(layout):
    layout["nets"]["spare_east_2_tie_2_low"].append(("PIN", "pix_in_valid"))
    layout["nets"]["pix_in_valid"].remove(("PIN", "pix_in_valid"))


def enable_on_scan(layout):
    layout["nets"]["spare_east_tie_1_low"].remove(("spare_east_sdfhx1_0", "SE"))
    layout["nets"]["scan_en"].append(("spare_east_sdfhx1_0", "SE"))


def flop_on_chain(layout):
    flop = "slice\\[0\\].u_slice.flop_0"
    layout["nets"]["scan_in\\[0\\]"].remove((flop, "SI"))
    layout["nets"]["scan_in\\[0\\]"].append(("spare_east_sdfhx1_1", "D"))
    layout["nets"]["spare_east_tie_2_low"].remove(("spare_east_sdfhx1_1", "D"))
    layout["nets"]["spare_hop"] = [("spare_east_sdfhx1_1", "QN"), (flop, "SI")]


def empty_cluster(layout):
    for name in [name for name in layout["components"] if name.startswith("spare_east_2_")]:
        del layout["components"][name]
    for name in [name for name in layout["nets"] if name.startswith("spare_east_2_")]:
        del layout["nets"][name]


def short_mix(layout):
    del layout["components"]["spare_west_nand2x1_2"]
    for name, pins in layout["nets"].items():
        layout["nets"][name] = [pin for pin in pins if pin[0] != "spare_west_nand2x1_2"]


def wide_cluster(layout):
    master, (x, y, orientation) = layout["components"]["spare_west_sdfhx1_1"]
    layout["components"]["spare_west_sdfhx1_1"] = [master, (x + 20000, y, orientation)]


FAULTS = [
    ("a spare gate not placed", unplaced, "spare_east_ao221x1_1 is not placed"),
    ("an input left open", open_input, "input spare_west_nand2x1_1 B is not connected"),
    ("an input on a logic net", input_on_logic, "input spare_west_ao221x1_0 C is on logic_out, not on a tie net"),
    ("an output on a net", output_on_net, "output spare_east_nand2x1_2 Y is on net spare_fix, not open"),
    ("a tie net on a unit cell", tie_to_unit,
     "tie net spare_east_2_tie_0_low reaches u_west.logic_0 A, which is no spare"),
    ("a tie net on a port", tie_to_port, "tie net spare_east_2_tie_2_low reaches port pix_in_valid"),
    ("a spare flop's enable on scan_en", enable_on_scan, "spare flop spare_east_sdfhx1_0 SE is on scan net scan_en"),
    ("a spare flop on the chain", flop_on_chain, "spare flop spare_east_sdfhx1_1 D is on scan net scan_in[0]"),
    ("a cluster without cells", empty_cluster, "cluster east_2 has no spare cell"),
    ("a cluster short of a gate", short_mix, "cluster west differs from spare_mix: NAND2x1_ASAP7_75t_R 2 for 3"),
    ("a cluster spread too far", wide_cluster, "cluster west spreads"),
]


# Spares used by an ECO
CLOCK_LEAF = "clknet_leaf_0_clk"
UNIT_FLOP = "slice\\[0\\].u_slice.flop_0"
USED = [
    "spare_west_nand2x1_0\tNAND2x1_ASAP7_75t_R\tvalid gate",
    "spare_west_sdfhx1_0\tSDFHx1_ASAP7_75t_R\tvalid seen register",
    "spare_west_ao221x1_0\tAO221x1_ASAP7_75t_R\tvalid out term",
]


def rewire(layout, inst, pin, net):
    """Moves a pin off its net and onto the given one, made if new; None leaves it open."""
    for pins in layout["nets"].values():
        if (inst, pin) in pins:
            pins.remove((inst, pin))
    if net is not None:
        layout["nets"].setdefault(net, []).append((inst, pin))


def eco_layout(sound):
    """The sound layout with the three west spares of USED rewired: a gate on signal nets, a flop
    on a clock leaf that keeps SE and SI tied, and a gate that keeps four inputs tied."""
    layout = copy.deepcopy(sound)
    layout["components"]["clkbuf_leaf_0_clk"] = ["BUFx2_ASAP7_75t_R", (30000, 2 * ROW, "N")]
    layout["nets"][CLOCK_LEAF] = [("clkbuf_leaf_0_clk", "Y"), (UNIT_FLOP, "CLK")]
    rewire(layout, "spare_west_nand2x1_0", "A", "logic_out")
    rewire(layout, "spare_west_nand2x1_0", "B", "pix_in_valid")
    rewire(layout, "spare_west_nand2x1_0", "Y", "eco_valid_gate")
    rewire(layout, "spare_west_sdfhx1_0", "CLK", CLOCK_LEAF)
    rewire(layout, "spare_west_sdfhx1_0", "D", "eco_valid_gate")
    rewire(layout, "spare_west_sdfhx1_0", "QN", "eco_valid_seen_n")
    rewire(layout, "spare_west_ao221x1_0", "C", "eco_valid_seen_n")
    rewire(layout, "spare_west_ao221x1_0", "Y", "eco_valid_out")
    rewire(layout, UNIT_FLOP, "D", "eco_valid_out")
    return layout


# ECO faults, each a change to a copy of the ECO layout or its used list
def used_missing(layout, lines):
    lines.append("spare_west_nand2x1_9\tNAND2x1_ASAP7_75t_R\tspare gate that was never placed")


def used_unit_cell(layout, lines):
    lines.append("u_west.logic_0\tNAND2x1_ASAP7_75t_L\tunit gate")


def used_tie_cell(layout, lines):
    lines.append("spare_west_tie_0\tTIELOx1_ASAP7_75t_R\ttie low")


def used_other_cell(layout, lines):
    lines[0] = lines[0].replace("NAND2x1", "NOR2x1")


def used_spaces(layout, lines):
    lines[1] = lines[1].replace("\t", " ")


def used_twice(layout, lines):
    lines.append(lines[0])


def used_output_open(layout, lines):
    rewire(layout, "spare_west_ao221x1_0", "Y", None)


def used_all_tied(layout, lines):
    rewire(layout, "spare_east_nand2x1_0", "Y", "eco_east_fix")
    lines.append("spare_east_nand2x1_0\tNAND2x1_ASAP7_75t_R\teast fix")


def used_drives_tie(layout, lines):
    rewire(layout, "spare_east_nand2x1_0", "A", "logic_out")
    rewire(layout, "spare_east_nand2x1_0", "Y", "spare_east_tie_0_low")
    lines.append("spare_east_nand2x1_0\tNAND2x1_ASAP7_75t_R\teast fix")


def used_enable_on_scan(layout, lines):
    rewire(layout, "spare_west_sdfhx1_0", "SE", "scan_en")


def used_scan_input_on_logic(layout, lines):
    rewire(layout, "spare_west_sdfhx1_0", "SI", "logic_out")


def used_output_on_chain(layout, lines):
    rewire(layout, UNIT_FLOP, "SI", "eco_valid_seen_n")


def free_input_off_tie(layout, lines):
    rewire(layout, "spare_east_2_nand2x1_0", "B", "logic_out")


def free_output_on_net(layout, lines):
    rewire(layout, "spare_east_nand2x1_2", "Y", "spare_fix")


def left_off_list(layout, lines):
    del lines[2]


def empty_list(layout, lines):
    lines.clear()


ECO_FAULTS = [
    ("a used spare not in the DEF", used_missing, "used spare spare_west_nand2x1_9 is not in the DEF"),
    ("a used unit cell", used_unit_cell, "used spare u_west.logic_0 is no spare gate"),
    ("a used tie cell", used_tie_cell, "used spare spare_west_tie_0 is no spare gate"),
    ("a used spare of another cell", used_other_cell,
     "used spare spare_west_nand2x1_0 is a NAND2x1_ASAP7_75t_R, not a NOR2x1_ASAP7_75t_R"),
    ("a used line split by spaces", used_spaces,
     "line 2 of used.txt is not instance, cell and function separated by tabs"),
    ("a used spare listed twice", used_twice, "spare_west_nand2x1_0 is listed twice in used.txt"),
    ("a used spare with its output open", used_output_open, "used spare spare_west_ao221x1_0 output Y is open"),
    ("a used spare with every input tied", used_all_tied,
     "used spare spare_east_nand2x1_0 has every input still on its tie net"),
    ("a used spare driving its tie net", used_drives_tie,
     "used spare spare_east_nand2x1_0 output Y drives tie net spare_east_tie_0_low"),
    ("a used flop's enable on scan_en", used_enable_on_scan,
     "spare flop spare_west_sdfhx1_0 SE is on scan net scan_en"),
    ("a used flop's scan input on a logic net", used_scan_input_on_logic,
     "used spare flop spare_west_sdfhx1_0 SI is on logic_out, not on a tie net of its cluster"),
    ("a used flop driving the chain", used_output_on_chain,
     "spare flop spare_west_sdfhx1_0 QN is on scan net eco_valid_seen_n"),
    ("a free spare's input off its tie", free_input_off_tie,
     "input spare_east_2_nand2x1_0 B is on logic_out, not on a tie net"),
    ("a free spare's output on a net", free_output_on_net,
     "output spare_east_nand2x1_2 Y is on net spare_fix, not open"),
    ("a used spare left off the list", left_off_list,
     "output spare_west_ao221x1_0 Y is on net eco_valid_out, not open"),
    ("an empty used list", empty_list, "used.txt lists no spare gate"),
]


def run(def_path, settings_path, out_path, *options):
    result = subprocess.run([sys.executable, SCRIPT, def_path, "--settings", settings_path, "--out", out_path,
                             *options], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    passed = failed = 0

    def verdict(ok, label, output, shown=""):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"PASS {label}{': ' + shown if shown else ''}")
        else:
            failed += 1
            print(f"FAIL {label}")
            print("\n".join("     " + line for line in output.strip().splitlines()[-12:]))

    with tempfile.TemporaryDirectory() as folder:
        settings = write(folder, "settings.tcl", SETTINGS)
        sound = sound_layout(SETTINGS)
        out = os.path.join(folder, "spares.csv")

        # Sound layout
        code, output = run(write(folder, "sound.def", render(sound)), settings, out)
        rows = []
        if code == 0 and os.path.exists(out):
            with open(out) as handle:
                rows = list(csv.DictReader(handle))
        flop = [row for row in rows if row["instance"] == "spare_east_sdfhx1_1"]
        tiehi = [row for row in rows if row["instance"] == "spare_west_tiehix1_0"]
        ok = (code == 0 and len(rows) == 24 and len(flop) == 1 and flop[0]["inputs"] == "CLK D SE SI"
              and len(tiehi) == 1 and tiehi[0]["tie"] == "no inputs"
              and flop[0]["tie"] == "low via spare_east_tie_2" and flop[0]["output"] == "open"
              and flop[0]["x_um"] == "62.362" and flop[0]["orientation"] == "FS"
              and flop[0].get("status") == "free" and flop[0].get("function") == "")
        verdict(ok, "sound layout passes", output, f"{len(rows)} gates listed, {flop[0]['instance']} "
                f"{flop[0]['tie']}" if flop else "")

        # The project's own settings and a layout built from them
        with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
            project_text = handle.read()
        project_def = write(folder, "project.def", render(sound_layout(project_text)))
        code, output = run(project_def, os.path.join(ROOT, "flow", "settings.tcl"), os.path.join(folder, "project.csv"))
        summary = [line for line in output.splitlines() if line.startswith("PASS")]
        verdict(code == 0, "layout of flow/settings.tcl passes", output, summary[0][5:] if summary else "")

        # Faulty layouts
        for label, fault, message in FAULTS:
            layout = copy.deepcopy(sound)
            fault(layout)
            name = re.sub(r"\W+", "_", label) + ".def"
            if os.path.exists(out):
                os.remove(out)
            code, output = run(write(folder, name, render(layout)), settings, out)
            lines = [line for line in output.splitlines() if message in line]
            ok = code != 0 and lines and lines[0].startswith("FAIL") and not os.path.exists(out)
            verdict(ok, f"fails {label}", output, lines[0] if lines else "")

        # ECO layout with its used list
        eco = eco_layout(sound)
        eco_def = write(folder, "eco.def", render(eco))
        used = write(folder, "used.txt", "".join(line + "\n" for line in USED))
        if os.path.exists(out):
            os.remove(out)
        code, output = run(eco_def, settings, out, "--used", used)
        rows = {}
        if code == 0 and os.path.exists(out):
            with open(out) as handle:
                rows = {row["instance"]: row for row in csv.DictReader(handle)}
        in_use = sorted(name for name, row in rows.items() if row.get("status") == "used")
        flop = rows.get("spare_west_sdfhx1_0", {})
        gate = rows.get("spare_west_ao221x1_0", {})
        west = [line for line in output.splitlines() if line.split()[:1] == ["west"]]
        ok = (code == 0 and len(rows) == 24 and in_use == sorted(line.split("\t")[0] for line in USED)
              and flop.get("tie") == "SE SI low via spare_west_tie_1" and flop.get("output") == "eco_valid_seen_n"
              and flop.get("function") == "valid seen register"
              and gate.get("tie") == "A1 A2 B1 B2 low via spare_west_tie_1"
              and rows.get("spare_west_nand2x1_0", {}).get("tie") == "none"
              and rows.get("spare_west_nand2x1_1", {}).get("status") == "free"
              and rows["spare_west_nand2x1_1"].get("function") == ""
              and len(west) == 1 and west[0].endswith("3 used"))
        verdict(ok, "ECO layout passes with --used", output, f"{len(in_use)} of {len(rows)} gates used, "
                f"{flop.get('instance')} {flop.get('tie')}" if flop else "")

        chained = copy.deepcopy(eco)
        rewire(chained, "spare_west_sdfhx1_0", "D", "scan_out\\[0\\]")
        code, output = run(write(folder, "chained.def", render(chained)), settings, out, "--used", used)
        verdict(code == 0, "ECO layout passes with a used flop's data from a chain flop", output,
                next((line[5:] for line in output.splitlines() if line.startswith("PASS")), ""))

        if os.path.exists(out):
            os.remove(out)
        code, output = run(eco_def, settings, out)
        message = "output spare_west_nand2x1_0 Y is on net eco_valid_gate, not open"
        lines = [line for line in output.splitlines() if message in line]
        verdict(code != 0 and lines and not os.path.exists(out), "fails the ECO layout without --used", output,
                lines[0] if lines else "")

        for label, fault, message in ECO_FAULTS:
            layout = copy.deepcopy(eco)
            entries = list(USED)
            fault(layout, entries)
            name = re.sub(r"\W+", "_", label)
            faulty_used = write(folder, "used.txt", "".join(line + "\n" for line in entries))
            if os.path.exists(out):
                os.remove(out)
            code, output = run(write(folder, name + ".def", render(layout)), settings, out, "--used", faulty_used)
            lines = [line for line in output.splitlines() if message in line]
            ok = code != 0 and lines and lines[0].startswith("FAIL") and not os.path.exists(out)
            verdict(ok, f"fails {label}", output, lines[0] if lines else "")

        code, output = run(eco_def, settings, out, "--used", os.path.join(folder, "absent.txt"))
        verdict(code != 0 and "cannot read the used list" in output, "fails a used list that is not there", output,
                output.strip().splitlines()[-1] if output.strip() else "")

        # Inputs that cannot be read
        broken = write(folder, "broken.tcl", SETTINGS.replace("\n}\nset spare_vt", "\nset spare_vt"))
        code, output = run(os.path.join(folder, "sound.def"), broken, out)
        verdict(code != 0 and "cannot read spare_clusters" in output, "fails settings with an open brace", output,
                output.strip().splitlines()[-1] if output.strip() else "")
        cut = render(sound)
        code, output = run(write(folder, "cut.def", cut[:cut.index("END NETS")]), settings, out)
        verdict(code != 0 and "before END DESIGN" in output, "fails a DEF cut inside NETS", output,
                output.strip().splitlines()[-1] if output.strip() else "")
        code, output = run(os.path.join(folder, "sound.def"), settings, out, "--max-spread", "1")
        verdict(code != 0 and "over 1 um" in output, "fails the sound layout under --max-spread 1", output,
                next((line for line in output.splitlines() if "over 1 um" in line), ""))

    print(f"spare_list_test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
