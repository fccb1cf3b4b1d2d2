#!/usr/bin/env python3
"""Area, input pin, limit, leakage and delay of buffer cells in the kit's Liberty, by corner and Vt."""

import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_body(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    return None


def group(body, head):
    start = body.find(head)
    if start < 0:
        return None
    depth = 0
    for index in range(body.index("{", start), len(body)):
        depth += {"{": 1, "}": -1}.get(body[index], 0)
        if depth == 0:
            return body[start:index + 1]
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table_value(table, slew, load):
    """Bilinear value of a 2D delay table at an input slew (ps) and load (fF)."""
    slews = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"", table).group(1))
    loads = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"", table).group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", table.split("values", 1)[1])]

    def bracket(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    i0, i1, fi = bracket(slews, slew)
    j0, j1, fj = bracket(loads, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return low + (high - low) * fi


def describe(body, slew, load):
    pin = group(body, "pin (A)")
    output = group(body, "pin (Y)")
    leakages = re.findall(r"leakage_power \(\) \{([^}]*)\}", body)
    total = [numbers(re.search(r"value\s*:\s*([^;]*);", item).group(1))[0]
             for item in leakages if "when" not in item and "VDD" in item]
    delays = [table_value(group(output, kind), slew, load) for kind in ("cell_rise", "cell_fall")]
    limit = re.search(r"max_transition\s*:\s*([0-9.]+)", pin)
    return {
        "area": float(re.search(r"area\s*:\s*([0-9.]+)", body).group(1)),
        "cap": float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", pin).group(1)),
        "limit": float(limit.group(1)) if limit else None,
        "leakage": total[0] if total else None,
        "delay": sum(delays) / 2,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", type=Path, required=True, help="folder of the INVBUF Liberty files")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition, ps")
    parser.add_argument("--load", type=float, default=1.44, help="load, fF")
    parser.add_argument("cells", nargs="+", help="cell names without the Vt suffix, such as HB1xp67_ASAP7_75t")
    arguments = parser.parse_args()

    print(f"# delay is the mean of rise and fall at {arguments.slew:g} ps in and {arguments.load:g} fF out")
    print("corner vt cell area_um2 cap_fF max_transition_ps leakage_pW delay_ps")
    missing = 0
    for corner in CORNERS:
        for flavour, suffix in FLAVOURS.items():
            found = sorted(arguments.lib.glob(f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                print(f"no INVBUF Liberty for {flavour} {corner} in {arguments.lib}", file=sys.stderr)
                missing += 1
                continue
            text = read(found[0])
            for cell in arguments.cells:
                body = cell_body(text, f"{cell}_{suffix}")
                if body is None:
                    print(f"{cell}_{suffix} is not in {found[0].name}", file=sys.stderr)
                    missing += 1
                    continue
                row = describe(body, arguments.slew, arguments.load)
                limit = "none" if row["limit"] is None else f"{row['limit']:g}"
                leakage = "none" if row["leakage"] is None else f"{row['leakage']:.0f}"
                print(f"{corner} {flavour} {cell} {row['area']:.5f} {row['cap']:.3f} {limit} {leakage} {row['delay']:.1f}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
