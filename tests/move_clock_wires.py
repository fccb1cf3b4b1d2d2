#!/usr/bin/env python3
"""Copy of a routed DEF with the clock nets' wires on some layers moved to another, for check tests."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--to", default="M5")
    args = parser.parse_args()

    segment = re.compile(r"(\+ ROUTED|\bNEW)\s+(" + "|".join(map(re.escape, args.layers)) + r")\b")
    moved = nets = 0
    in_nets = False
    statement = []
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            if re.match(r"NETS \d+ ;", line):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                target.write(line)
                continue

            # Whole net statements, so that USE CLOCK is seen wherever it stands
            if statement or line.lstrip().startswith("- "):
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                if "+ USE CLOCK" in text:
                    text, count = segment.subn(lambda found: f"{found.group(1)} {args.to}", text)
                    moved += count
                    nets += count > 0
                target.write(text)
            else:
                target.write(line)

    if moved == 0:
        print(f"move_clock_wires: no clock wire on {' '.join(args.layers)} in {args.def_file}")
        return 1
    print(f"move_clock_wires: {moved} segments of {nets} clock nets moved from {' '.join(args.layers)} to {args.to}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
