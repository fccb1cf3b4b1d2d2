#!/usr/bin/env python3
"""Share of SLVT cells in a gate-level netlist of fpn_corrector."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s", re.M)

# Taps, fillers and decaps are no logic, so they count on neither side.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = collections.Counter()
    for master, flavor in CELL.findall(text):
        if not PHYSICAL.match(master):
            counts[flavor] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/layout/final.v")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        counts = count_cells(args.netlist)
    except OSError as error:
        print(f"FAIL SLVT share: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL SLVT share: no kit cell in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    flavors = ", ".join(f"{name} {counts[key]}" for key, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {total} cells, limit {args.limit:g}% ({flavors})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
