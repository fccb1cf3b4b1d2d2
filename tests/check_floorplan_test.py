#!/usr/bin/env python3
"""The floorplan check passes the placed layout and fails tampered copies of it."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")


def run_check(placed, start, chains=None):
    command = [sys.executable, CHECK, placed, "--start", start] + (["--chains", chains] if chains else [])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def turn_macro(text):
    return re.sub(r"(fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \) )N ;", r"\1S ;", text, count=1)


def move_pin_south(text):
    block = re.search(r"- map_tvalid \+ NET map_tvalid.*?;\n", text, re.S).group(0)
    moved = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) N", r"+ \1 ( 60000 42 ) N", block)
    return text.replace(block, moved)


def cell_into_notch(text):
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    xs = [int(x) for x in re.findall(r"\(\s*(-?\d+)", die)]
    ys = [int(y) for y in re.findall(r"\(\s*-?\d+\s+(-?\d+)", die)]
    x, y = (max(xs) * 3) // 4, (max(ys) * 3) // 4
    return re.sub(r"(- \S+ SDFH\S+ (?:\+ \w+ \w+ )*\+ PLACED \( )-?\d+ -?\d+", rf"\g<1>{x} {y}", text, count=1)


def lift_notch_blockage(text):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 96} {int(match.group(3)) + 96} )"
    return re.sub(r"(- LAYER M6 RECT \( )(\d+) (\d+) \)", shift, text, count=1)


def break_chain(text):
    return re.sub(r"\( (\S+) SI \)", "", text, count=1)


def plain_flop(text):
    return re.sub(r"(- \S+ )SDFHx1(_ASAP7_75t_\w+ )", r"\1DFFHQNx1\2", text, count=1)


def thin_start(text):
    """The scan-swapped layout without a tenth of its scan flops, which takes utilization below the window."""
    lines = text.split("\n")
    flops = [index for index, line in enumerate(lines) if re.match(r"\s*- \S+ SDFH\w+ ", line)]
    dropped = set(flops[::10])
    return "\n".join(line for index, line in enumerate(lines) if index not in dropped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", default="build/layout/4_place.def")
    parser.add_argument("--start", default="build/layout/3_scan_swap.def")
    parser.add_argument("--chains", help="DEF whose scan chains are checked, where a later stage orders them anew")
    args = parser.parse_args()

    code, output = run_check(args.placed, args.start, args.chains)
    if code != 0:
        print(output)
        print("FAIL the untouched layout does not pass")
        return 1
    print("PASS the untouched layout passes")

    with open(args.placed) as handle:
        original = handle.read()
    chains_original = original
    if args.chains:
        with open(args.chains) as handle:
            chains_original = handle.read()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, tamper, expected, on_chains in [
            ("bank turned to R180", turn_macro, "FAIL macro orientation", False),
            ("map_tvalid moved to the south edge", move_pin_south, "FAIL pin sides", False),
            ("scan flop moved into the notch", cell_into_notch, "FAIL nothing in the notch", False),
            ("M6 notch blockage two pitches off the inner edges", lift_notch_blockage, "FAIL notch keep-out", False),
            ("one SI pin cut from its chain", break_chain, "FAIL scan chains", True),
            ("a scan flop put back to a plain flop", plain_flop, "plain flops are neither", True),
        ]:
            source = chains_original if on_chains else original
            tampered = tamper(source)
            if tampered == source:
                print(f"FAIL {name}: the copy could not be tampered with")
                failures += 1
                continue
            path = os.path.join(folder, "tampered.def")
            with open(path, "w") as handle:
                handle.write(tampered)
            if on_chains and args.chains:
                code, output = run_check(args.placed, args.start, path)
            else:
                code, output = run_check(path, args.start, args.chains)
            if code != 0 and expected in output:
                print(f"PASS {name} is caught")
            else:
                print(f"FAIL {name} is not caught")
                failures += 1

        # Utilization is read from the placement start
        with open(args.start) as handle:
            start = handle.read()
        path = os.path.join(folder, "thin_start.def")
        with open(path, "w") as handle:
            handle.write(thin_start(start))
        code, output = run_check(args.placed, path, args.chains)
        if code != 0 and "FAIL utilization at placement start" in output:
            print("PASS a placement start a tenth of the scan flops short is caught")
        else:
            print("FAIL a placement start a tenth of the scan flops short is not caught")
            failures += 1

    # Chain balance, with a domain too small to fill a chain left out of the even share
    sys.path.insert(0, os.path.dirname(CHECK))
    from check_floorplan import balance_faults
    for name, lengths, balanced in [
        ("13 core, 2 fabric and 1 reg chain", [("core", 1010)] * 13 + [("fabric", 524)] * 2 + [("reg", 265)], True),
        ("14 core chains and one fabric chain of 1,048", [("core", 938)] * 14 + [("fabric", 1048)] + [("reg", 265)],
         False),
        ("one core chain a fifth over the rest", [("core", 1200)] + [("core", 1000)] * 14 + [("reg", 265)], False),
    ]:
        if (not balance_faults(lengths, 0.10)) == balanced:
            print(f"PASS {name} is {'passed' if balanced else 'caught'}")
        else:
            print(f"FAIL {name} is {'caught' if balanced else 'passed'}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
