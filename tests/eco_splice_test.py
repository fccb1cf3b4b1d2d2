#!/usr/bin/env python3
"""Cases of eco/splice_routes.py on small DEF fixtures: the good splice passes and each fault fails."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "eco", "splice_routes.py")

HEAD = "VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def net(name, pins, wires=""):
    text = f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in pins)}"
    text += " + USE SIGNAL"
    if wires:
        text += f"\n      + ROUTED {wires}"
    return text + " ;\n"


def design(nets):
    return HEAD + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"


HELD = net("held", [("u1", "Y"), ("u2", "A")], "M2 ( 0 0 ) ( 100 0 ) NEW M5 ( 100 0 ) ( 100 500 )")
OLD_CHANGED = net("changed", [("u3", "Y"), ("u4", "A")], "M5 ( 0 0 ) ( 0 900 )")
NEW_PINS = [("u3", "Y"), ("u4", "A"), ("spare", "A")]
ROUTED_CHANGED = net("changed", NEW_PINS, "M2 ( 0 0 ) ( 300 0 ) VIA23 NEW M3 ( 300 0 ) ( 300 400 )")
NEW_NET = net("eco_out", [("spare", "Y"), ("u5", "B")], "M2 ( 10 10 ) ( 20 10 )")
ROUTED_NEW = net("eco_out", [("spare", "Y"), ("u5", "B")], "M3 ( 10 10 ) ( 10 90 ) VIA34 NEW M4 ( 10 90 ) ( 50 90 )")


def run_case(folder, name, netlist, routed, changed, expect_pass, expect_text=""):
    paths = {}
    for label, text in (("netlist", netlist), ("routed", routed), ("base", design([HELD, OLD_CHANGED]))):
        paths[label] = os.path.join(folder, f"{name}_{label}.def")
        with open(paths[label], "w") as handle:
            handle.write(text)
    nets = os.path.join(folder, f"{name}_nets.txt")
    with open(nets, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    out = os.path.join(folder, f"{name}_final.def")
    result = subprocess.run([sys.executable, SCRIPT, paths["netlist"], paths["routed"], "--base", paths["base"],
                             "--nets", nets, "--out", out], capture_output=True, text=True)
    message = (result.stdout + result.stderr).strip()
    passed = result.returncode == 0
    good = passed == expect_pass and expect_text in message
    if good and expect_pass:
        with open(out) as handle:
            final = handle.read()
        good = HELD.strip() in final and ROUTED_CHANGED.strip() in final and ROUTED_NEW.strip() in final
    print(f"{'ok  ' if good else 'FAIL'} {name}: {message.splitlines()[-1] if message else 'no output'}")
    return good


def main():
    unrouted_changed = net("changed", NEW_PINS)
    unrouted_new = net("eco_out", [("spare", "Y"), ("u5", "B")])
    netlist = design([HELD, unrouted_changed, unrouted_new])
    routed = design([ROUTED_CHANGED, ROUTED_NEW])
    cases = [
        ("good", netlist, routed, ["changed", "eco_out"], True, "2 nets spliced"),
        ("missing_from_session", netlist, design([ROUTED_CHANGED]), ["changed", "eco_out"], False,
         "eco_out is not a routed net"),
        ("other_pins", netlist, design([net("changed", NEW_PINS[:2], "M2 ( 0 0 ) ( 1 0 )"), ROUTED_NEW]),
         ["changed", "eco_out"], False, "changed has other pins"),
        ("held_layer", netlist, design([net("changed", NEW_PINS, "M5 ( 0 0 ) ( 0 300 )"), ROUTED_NEW]),
         ["changed", "eco_out"], False, "changed uses M5"),
        ("unlisted_route", netlist, routed, ["changed"], False, "eco_out was routed in the session"),
        ("old_wires_left", design([HELD, net("changed", NEW_PINS, "M2 ( 0 0 ) ( 5 0 )"), unrouted_new]), routed,
         ["changed", "eco_out"], False, "still has its old wires"),
        ("no_wire", netlist, design([net("changed", NEW_PINS), ROUTED_NEW]), ["changed", "eco_out"], False,
         "has 3 pins and no wire"),
        ("not_in_netlist", netlist, routed, ["changed", "eco_out", "ghost"], False, "ghost is not in the edited netlist"),
    ]
    with tempfile.TemporaryDirectory() as folder:
        results = [run_case(folder, *case) for case in cases]
    failed = results.count(False)
    print(f"eco splice test: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
