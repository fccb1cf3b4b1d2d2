#!/usr/bin/env python3
"""Holds each mode's SDC to the long-life grade's derates and transition limits."""

import argparse
import subprocess
import sys

# Cell and net derates of the whole design, and of the SRAMs, which have a typical view only
DERATES = {
    ("cell_delay", "late", "design"): 1.11,
    ("cell_delay", "early", "design"): 0.95,
    ("net_delay", "late", "design"): 1.05,
    ("net_delay", "early", "design"): 0.95,
    ("cell_delay", "late", "sram"): 1.16,
    ("cell_delay", "early", "sram"): 0.90,
}
TRANSITIONS = {"data": 80.0, "clock": 50.0}
SRAM_WORDS = ("fakeram", "sram")

# The SDC is run by tclsh with every tool command stubbed out. Object queries come
# back as their own text, so a derate's target can be read, and the two commands
# that matter print their arguments.
PRELUDE = r"""
set ::clock_tree_built 0
proc unknown {args} { return "\[[join $args { }]\]" }
proc set_timing_derate {args} { puts [join [list DERATE {*}$args] \t] }
proc set_max_transition {args} { puts [join [list TRANSITION {*}$args] \t] }
"""


def run_sdc(path):
    script = PRELUDE + f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{path} does not run: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines() if line.startswith(("DERATE\t", "TRANSITION\t"))]


def derates_of(lines):
    found = {}
    for words in lines:
        if words[0] != "DERATE":
            continue
        flags = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-") and not word.startswith("[")]
        targets = [word for word in words[1:] if word.startswith("[")]
        if "-clock" in flags or "-data" in flags or "-cell_check" in flags or not values:
            continue
        sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in flags] or ["cell_delay", "net_delay"]
        scope = "design"
        if targets:
            text = " ".join(targets).lower()
            scope = "sram" if any(word in text for word in SRAM_WORDS) else "other"
        for kind in kinds:
            for side in sides:
                found[(kind, side, scope)] = float(values[0])
    return found


def transitions_of(lines):
    found = {}
    for words in lines:
        if words[0] != "TRANSITION":
            continue
        flags = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-") and not word.startswith("[")]
        targets = " ".join(word for word in words[1:] if word.startswith("["))
        if not values:
            continue
        if "-clock_path" in flags:
            found["clock"] = float(values[0])
        elif "-data_path" in flags or "current_design" in targets:
            found["data"] = float(values[0])
    return found


def check_mode(path):
    faults = []
    try:
        lines = run_sdc(path)
    except (OSError, RuntimeError) as error:
        return [str(error)]
    derates = derates_of(lines)
    for key, expected in DERATES.items():
        kind, side, scope = key
        value = derates.get(key)
        if value is None:
            faults.append(f"no {side} {kind} derate on the {scope}, {expected} expected")
        elif abs(value - expected) > 1e-9:
            faults.append(f"{side} {kind} derate on the {scope} is {value}, {expected} expected")
    transitions = transitions_of(lines)
    for kind, expected in TRANSITIONS.items():
        value = transitions.get(kind)
        if value is None:
            faults.append(f"no max transition on {kind} paths, {expected:g} ps expected")
        elif abs(value - expected) > 1e-9:
            faults.append(f"max transition on {kind} paths is {value:g}, {expected:g} ps expected")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="*", default=["constraints/func.sdc", "constraints/shift.sdc"],
                        help="one SDC file for each mode")
    args = parser.parse_args()

    failures = 0
    for path in args.sdc:
        faults = check_mode(path)
        if faults:
            failures += 1
            print(f"FAIL derates and transitions in {path}: {len(faults)} fault(s)")
            for fault in faults:
                print(f"     {fault}")
        else:
            print(f"PASS derates and transitions in {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
