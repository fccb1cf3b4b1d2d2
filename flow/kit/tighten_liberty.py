#!/usr/bin/env python3
"""Run-time copies of the ASAP7 Liberty files with the transition limits of the specification."""

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

# Family and release, as the platform reads them
FAMILIES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram_256x64", "fakeram_256x128"]

# Limits at the slow corner, in ps
DATA_LIMIT_PS = 80.0
CLOCK_LIMIT_PS = 50.0

GROUP_START = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIMIT = re.compile(r"^(\s*)(default_)?max_transition\s*:\s*([0-9.eE+-]+)\s*;")
TIME_UNIT = re.compile(r"time_unit\s*:\s*\"1(ps|ns)\"")


def kit_files(kit):
    found = []
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for family, release in FAMILIES.items():
                found.append((kit / f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{release}", corner == "SS"))
    found += [(kit / f"{macro}.lib", True) for macro in MACROS]
    return found


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def write(path, text):
    if path.suffix == ".gz":
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", compresslevel=1, mtime=0, filename="") as stream:
            stream.write(text.encode())
    else:
        path.write_text(text)


def pin_groups(lines):
    """(start, end, is_clock, direction) of every pin and bus group, end exclusive."""
    stack, found = [], []
    for number, line in enumerate(lines):
        code = line.split("/*")[0]
        start = GROUP_START.match(code)
        if start:
            stack.append((start.group(1), number))
        for _ in range(code.count("}")):
            if not stack:
                break
            kind, first = stack.pop()
            if kind in ("pin", "bus"):
                body = "\n".join(lines[first:number + 1])
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                found.append((first, number + 1, re.search(r"\bclock\s*:\s*true", body) is not None,
                              direction.group(1) if direction else ""))
    return found


def limits_of(text):
    """Every max_transition in the file, keyed by the group path and line order, in ps."""
    lines = text.split("\n")
    scale = 1000.0 if TIME_UNIT.search(text) and TIME_UNIT.search(text).group(1) == "ns" else 1.0
    found, stack = {}, []
    for line in lines:
        code = line.split("/*")[0]
        start = GROUP_START.match(code)
        if start:
            stack.append(f"{start.group(1)}({start.group(2)})")
        limit = LIMIT.match(code)
        if limit:
            found["/".join(stack) + ("/default" if limit.group(2) else "")] = float(limit.group(3)) * scale
        for _ in range(code.count("}")):
            if stack:
                stack.pop()
    return found


def tighten(text):
    """The file with every data limit at most DATA_LIMIT_PS and every clock pin at most CLOCK_LIMIT_PS."""
    lines = text.split("\n")
    unit = TIME_UNIT.search(text)
    scale = 0.001 if unit and unit.group(1) == "ns" else 1.0
    data, clock = DATA_LIMIT_PS * scale, CLOCK_LIMIT_PS * scale

    def capped(line, bound):
        limit = LIMIT.match(line)
        value = float(limit.group(3))
        if value <= bound:
            return line
        return f"{limit.group(1)}{limit.group(2) or ''}max_transition : {bound:g};"

    groups = pin_groups(lines)
    inside = set()
    inserts = []
    for first, end, is_clock, direction in groups:
        if direction not in ("input", "output", "inout"):
            continue
        bound = clock if is_clock else data
        depth, own = 0, False
        for number in range(first, end):
            code = lines[number].split("/*")[0]
            if depth == 1 and LIMIT.match(code) and number not in inside:
                lines[number] = capped(lines[number], bound)
                inside.add(number)
                own = True
            depth += code.count("{") - code.count("}")
        if is_clock and not own:
            indent = re.match(r"\s*", lines[first + 1]).group(0) if first + 1 < end else "      "
            inserts.append((first + 1, f"{indent}max_transition : {bound:g};"))

    for number, line in enumerate(lines):
        limit = LIMIT.match(line.split("/*")[0])
        if limit and limit.group(2):
            lines[number] = capped(line, data)

    for number, line in sorted(inserts, reverse=True):
        lines.insert(number, line)
    return "\n".join(lines)


def loosened(original, copy, slow):
    """What the copy states less strictly than the kit, or above the specification at the slow corner."""
    before, after = limits_of(original), limits_of(copy)
    faults = [f"{key}: {before[key]:g} ps became {after.get(key, 'nothing')}" for key in before
              if key not in after or after[key] > before[key] + 1e-9]
    if slow:
        clocks = tuple(f"pin({name})" for name in clock_pins(copy))
        for key, value in after.items():
            bound = CLOCK_LIMIT_PS if key.endswith(clocks) else DATA_LIMIT_PS
            if value > bound + 1e-9:
                faults.append(f"{key}: {value:g} ps is above {bound:g} ps")
    return faults


def clock_pins(text):
    lines = text.split("\n")
    return {GROUP_START.match(lines[first].split("/*")[0]).group(2) for first, _, is_clock, _ in pin_groups(lines) if is_clock}


def self_check():
    """The guard must refuse a copy that is looser than the kit."""
    kit = "library (x) {\n  time_unit : \"1ps\";\n  default_max_transition : 320;\n  cell (c) {\n" \
          "    pin (A) {\n      direction : input;\n      max_transition : 60;\n    }\n  }\n}\n"
    loose = kit.replace("max_transition : 60;", "max_transition : 80;")
    if not loosened(kit, loose, True):
        sys.exit("self-check: a limit raised from 60 to 80 ps was not caught")
    if loosened(kit, tighten(kit), True):
        sys.exit("self-check: the tightened copy was refused")
    if "max_transition : 60;" not in tighten(kit):
        sys.exit("self-check: a limit below 80 ps was not kept")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="the platform's Liberty folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tampered", type=Path, help="check this copy against the kit file of the same name, and write nothing")
    arguments = parser.parse_args()

    self_check()

    if arguments.tampered:
        source = arguments.kit / arguments.tampered.name
        faults = loosened(read(source), read(arguments.tampered), "_SS_" in source.name or source.stem in MACROS)
        for fault in faults[:10]:
            print(f"{arguments.tampered.name}: {fault}", file=sys.stderr)
        sys.exit(1 if faults else 0)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for path, slow in kit_files(arguments.kit):
        if not slow:
            shutil.copyfile(path, arguments.out / path.name)
            continue
        text = read(path)
        copy = tighten(text)
        faults = loosened(text, copy, slow)
        if faults:
            for fault in faults[:10]:
                print(f"{path.name}: {fault}", file=sys.stderr)
            sys.exit(1)
        write(arguments.out / path.name, copy)
    print(f"wrote {len(kit_files(arguments.kit))} Liberty files to {arguments.out}")


if __name__ == "__main__":
    main()
