#!/usr/bin/env python3
"""Sign-off inputs, abstract outline, timing summaries and completeness of the hand-off views."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_matches(signoff_dir, def_file):
    """True when the whole sign-off run in signoff_dir read this DEF, at this path and with this content.

    An ECO's run reads two final.def files, its frozen start and its own layout, so the DEF is
    looked up by its path among the run's inputs."""
    report = signoff_dir / "report.json"
    if not report.exists():
        return False
    inputs = json.loads(report.read_text()).get("inputs", {})
    inputs = {os.path.normpath(name): digest for name, digest in inputs.items()}
    return inputs.get(os.path.normpath(os.path.relpath(def_file))) == sha256(def_file)


def spef_content(path):
    """Digest of a SPEF file without its *DATE line, which each extraction stamps anew."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def take_signoff(args):
    """Copy each grade's timing reports from its own sign-off run when that run judged this layout.

    The parasitics do not depend on the grade, so the set keeps one copy, from the first run that
    judged this layout, and every other such run must have extracted the same."""
    out = pathlib.Path(args.out)
    def_file = pathlib.Path(args.def_file)
    spef_run = None
    for grade, run in args.grade:
        signoff = pathlib.Path(run)
        if not signoff_matches(signoff, def_file):
            print(f"handoff: grade {grade}: no sign-off run of this final.def in {signoff}, "
                  "so its timing comes from own report_checks")
            continue

        for mode in MODES:
            for corner in CORNERS:
                target = out / "work" / grade / "timing" / mode / corner
                target.mkdir(parents=True)
                for check in ("setup", "hold"):
                    shutil.copyfile(signoff / "timing" / mode / corner / f"{check}.rpt", target / f"{check}.rpt")
        (out / "work" / grade / "source.txt").write_text(f"sign-off run {signoff}\n")
        print(f"handoff: grade {grade}: timing reports from the sign-off run in {signoff}")

        if spef_run is None:
            spef_run = signoff
            for corner in CORNERS:
                shutil.copyfile(signoff / "parasitics" / f"{corner}.spef", out / "spef" / f"{args.top}_{corner}.spef")
            (out / "work" / "spef_source.txt").write_text(f"sign-off run {signoff}\n")
            print(f"handoff: parasitics from the sign-off run in {signoff}")
            continue
        for corner in CORNERS:
            if spef_content(signoff / "parasitics" / f"{corner}.spef") != spef_content(out / "spef" / f"{args.top}_{corner}.spef"):
                print(f"FAIL handoff: {signoff}/parasitics/{corner}.spef differs from that of {spef_run}, "
                      "so one SPEF cannot serve both grades")
                return 1
        print(f"handoff: parasitics of {signoff} are those of {spef_run} but for the date")
    if spef_run is None:
        print("handoff: no sign-off run of this final.def, so the views extract it themselves")
    return 0


# Abstract outline

def die_polygon(def_file):
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return [(x / units, y / units) for x, y in points]
    raise SystemExit(f"handoff: no DIEAREA in {def_file}")


def polygon_rectangles(points):
    """Cut a rectilinear polygon into vertical slabs, one rectangle per slab and span."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    horizontal = [(min(a[0], b[0]), max(a[0], b[0]), a[1]) for a, b in edges if a[1] == b[1]]
    xs = sorted({x for x, _ in points})
    rectangles = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        ys = sorted(y for x0, x1, y in horizontal if x0 < middle < x1)
        for bottom, top in zip(ys[0::2], ys[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


def trim_lef(args):
    """Hold the obstructions to the block's outline and drop them on the supply pin layers."""
    rectangles = polygon_rectangles(die_polygon(args.def_file))
    lines = pathlib.Path(args.lef).read_text().splitlines()
    free_layers = set(args.free_layers)
    result = []
    in_obs = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in free_layers:
                result.append(line)
            continue
        elif in_obs and words[:1] == ["RECT"]:
            if layer in free_layers:
                continue
            box = tuple(float(value) for value in words[1:5])
            for rectangle in rectangles:
                x0, y0 = max(box[0], rectangle[0]), max(box[1], rectangle[1])
                x1, y1 = min(box[2], rectangle[2]), min(box[3], rectangle[3])
                if x0 < x1 and y0 < y1:
                    result.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
            continue
        result.append(line)
    pathlib.Path(args.out).write_text("\n".join(result) + "\n")
    print(f"handoff: obstructions held to {len(rectangles)} rectangles of the outline, none on {' '.join(sorted(free_layers))}")
    return 0


# Timing summary

def worst_path(report):
    """Worst slack in a path report, with its start and end points and the number of paths over."""
    worst = None
    start = end = ""
    violated = 0
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            slack = float(line.split()[0])
            violated += "VIOLATED" in line
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
    return worst, violated


def summarize_timing(args):
    timing = pathlib.Path(args.timing)
    source = pathlib.Path(args.source).read_text().strip() if args.source else "own report_checks"
    grade = f", grade {args.grade}" if args.grade else ""
    print(f"Aged timing of {args.top}{grade}, setup and hold by mode and corner")
    print(f"Source: {source}")
    for sdc in args.sdc:
        print(f"Derates of {pathlib.Path(sdc).name}:")
        for line in pathlib.Path(sdc).read_text().splitlines():
            if line.startswith("set_timing_derate"):
                print(f"    {line}")
    print("Slacks that involve an SRAM rest on its typical view and are estimates.")
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'slack ns':>9} {'over':>5}  worst path")
    missing = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.exists():
                    print(f"{mode:6} {corner:6} {check:6} {'missing':>9}")
                    missing += 1
                    continue
                worst, violated = worst_path(report)
                if worst is None:
                    print(f"{mode:6} {corner:6} {check:6} {'no path':>9}")
                    missing += 1
                    continue
                slack, start, end = worst
                shown = f"{violated}+" if violated else "0"
                print(f"{mode:6} {corner:6} {check:6} {slack:9.4f} {shown:>5}  {start} to {end}")
    print()
    print("The over column counts violated paths among those in the report, not all endpoints.")
    if args.derate:
        print()
        missing += summarize_unaged(pathlib.Path(args.derate), args.unaged_late)
    return 1 if missing else 0


# Setup without the ageing derate

AGED_CELL_DERATE = re.compile(r"^(set_timing_derate\s+-late\s+-cell_delay\s+)([0-9.]+)\s*$")


def unaged_sdc(args):
    """Copy of an SDC with its one global late cell derate set to another value."""
    sdc = pathlib.Path(args.sdc)
    lines = sdc.read_text().splitlines()
    found = [index for index, line in enumerate(lines) if AGED_CELL_DERATE.match(line)]
    if len(found) != 1:
        print(f"FAIL handoff: {len(found)} global late cell derates in {sdc}, expected exactly one")
        return 1
    index = found[0]
    prefix, aged = AGED_CELL_DERATE.match(lines[index]).groups()
    lines[index] = f"{prefix}{args.late}"
    header = (f"# Written by flow/handoff.py from {sdc.name} with the late cell derate at {args.late} "
              f"in place of {aged}, for a comparison only")
    pathlib.Path(args.out).write_text("\n".join([header] + lines) + "\n")
    print(f"handoff: {sdc.name} with the late cell derate {aged} replaced by {args.late} in {args.out}")
    return 0


def summarize_unaged(derate_dir, late):
    """Setup at SS with and without the ageing derate, both from the project's own sessions."""
    print("Setup at SS without the ageing derate (not a signed-off figure)")
    print("Source: own report_checks at SS on the same layout and SS parasitics as above, once with the")
    print(f"SDC as it is (aged) and once with its late cell derate at {late} (unaged). The net, SRAM and")
    print("early derates are those listed above. The cost column is the setup slack that the ageing")
    print("share of the late cell derate takes.")
    print()
    print(f"{'mode':6} {'aged ns':>9} {'unaged ns':>9} {'cost ns':>9}  worst path without ageing")
    missing = 0
    for mode in MODES:
        worst = {}
        for kind in ("aged", "unaged"):
            report = derate_dir / kind / mode / "SS" / "setup.rpt"
            worst[kind] = worst_path(report)[0] if report.exists() else None
        if None in worst.values():
            absent = " and ".join(kind for kind, value in worst.items() if value is None)
            print(f"{mode:6} {'missing':>9}  no {absent} setup path at SS")
            missing += 1
            continue
        aged, unaged = worst["aged"][0], worst["unaged"][0]
        _, start, end = worst["unaged"]
        print(f"{mode:6} {aged:9.4f} {unaged:9.4f} {unaged - aged:9.4f}  {start} to {end}")
    return missing


# Port timing

PORT_CHECKS = (("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold"))


def port_slack(report):
    """Worst slack and path of one port group's report, "none" when the group has no timed path."""
    if not report.is_file():
        return "missing", None
    worst, _ = worst_path(report)
    if worst is not None:
        return f"{worst[0]:.4f}", worst
    if report.read_text().strip() == "No paths found.":
        return "none", None
    return "unparsed", None


def summarize_ports(args):
    ports = pathlib.Path(args.ports)
    print(f"Port timing of {args.top}, grade {args.grade}, by port group")
    print(f"Constraints: {', '.join(pathlib.Path(sdc).name for sdc in args.sdc)}, with their driving cell and load")
    print(f"Parasitics: {pathlib.Path(args.spef_source).read_text().strip() if args.spef_source else 'own extraction'}")
    print("Source: own report_checks, one session per mode and corner, of the paths from each input")
    print("group and to each output group. Clock ports are left out. A group without a timed path")
    print("(under case analysis, or with hold cut on a reset) reads none. Slacks are in ns.")
    print()
    header = "  ".join(f"{corner} {check:5}" for corner, check in PORT_CHECKS)
    print(f"{'mode':6} {'dir':3} {'group':20} {header}  worst setup path at SS")
    problems = []
    worst = {}
    for mode in MODES:
        listing = ports / mode / "SS" / "groups.txt"
        if not listing.is_file():
            problems.append(f"{mode}: no group list {listing}")
            continue
        groups = [line.split() for line in listing.read_text().splitlines() if line.strip()]
        for corner, _ in PORT_CHECKS:
            other = ports / mode / corner / "groups.txt"
            if not other.is_file() or [line.split() for line in other.read_text().splitlines() if line.strip()] != groups:
                problems.append(f"{mode}: the {corner} session has another group list")
        for direction, group in groups:
            cells, path = [], ""
            for corner, check in PORT_CHECKS:
                text, found = port_slack(ports / mode / corner / f"{direction}_{group}.{check}.rpt")
                cells.append(text)
                if text in ("missing", "unparsed"):
                    problems.append(f"{mode} {direction} {group} {corner} {check}: report {text}")
                if found:
                    key = (mode, corner, check)
                    if key not in worst or found[0] < worst[key][0]:
                        worst[key] = found
                    if (corner, check) == ("SS", "setup"):
                        path = f"{found[1]} to {found[2]}"
            row = "  ".join(f"{cell:>8}" for cell in cells)
            print(f"{mode:6} {direction:3} {group:20} {row}  {path}")
    print()
    print("Worst over every port group:")
    for mode in MODES:
        for corner, check in PORT_CHECKS:
            found = worst.get((mode, corner, check))
            if found:
                print(f"{mode:6} {corner} {check:5} {found[0]:9.4f}  {found[1]} to {found[2]}")
            else:
                print(f"{mode:6} {corner} {check:5} {'none':>9}")
                problems.append(f"{mode}: no {check} path at {corner} from or to any port")
    if problems:
        print()
        print(f"FAIL port timing: {len(problems)} problem(s)")
        for problem in problems:
            print(f"     {problem}")
        return 1
    return 0


# Completeness

def expected_views(top, grades):
    """The files of a complete hand-off, and the patterns of which at least one must match."""
    files = [f"{top}.gds", f"{top}.lef", f"{top}.v", "sdc/func.sdc", "sdc/shift.sdc",
             "sdc/func_1100.sdc", "sdc/shift_1100.sdc", "reports/clock_layers.rpt", "spare_gates.csv", "MANIFEST.txt"]
    files += [f"spef/{top}_{corner}.spef" for corner in CORNERS]
    for grade in grades:
        files += [f"lib/{top}_{grade}_{corner}.lib" for corner in CORNERS]
        files += [f"reports/{grade}/timing_aged.rpt", f"reports/{grade}/port_timing.rpt"]
    return files, ["regmap/*.csv", "regmap/*.h"]


def grade_label(path, top, grade, corner):
    """The problem with a model's own record of its grade, or None."""
    head = path.read_text(errors="replace")[:4096]
    name = re.search(r"^library \((\S+)\)", head, re.M)
    comment = re.search(r'^\s*comment : "([^"]*)";', head, re.M)
    if not name or name.group(1) != f"{top}_{grade}_{corner}":
        return f"library name {name.group(1) if name else 'none'}, not {top}_{grade}_{corner}"
    if not comment or f"grade {grade}," not in comment.group(1):
        return f"comment {comment.group(1) if comment else 'none'!r} does not name grade {grade}"
    return None


def check_views(args):
    handoff = pathlib.Path(args.handoff)
    files, patterns = expected_views(args.top, args.grades)
    problems = []
    for name in files:
        path = handoff / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} is empty")
    for pattern in patterns:
        if not list(handoff.glob(pattern)):
            problems.append(f"no {pattern}")

    # Each timing model names its grade inside, as in its path.
    for grade in args.grades:
        for corner in CORNERS:
            path = handoff / "lib" / f"{args.top}_{grade}_{corner}.lib"
            problem = grade_label(path, args.top, grade, corner) if path.is_file() and path.stat().st_size else None
            if problem:
                problems.append(f"lib/{path.name}: {problem}")

    # The manifest lists every grade with its sign-off run.
    manifest = handoff / "MANIFEST.txt"
    if manifest.is_file():
        text = manifest.read_text()
        for grade in args.grades:
            if not re.search(rf"^grade {grade}: sign-off run: ", text, re.M):
                problems.append(f"MANIFEST.txt has no sign-off run of grade {grade}")

    # Anything else that was copied in, work/ aside, must not be empty either.
    listed = set(files)
    for path in sorted(handoff.rglob("*")):
        name = path.relative_to(handoff).as_posix()
        if name.split("/")[0] == "work" or name in listed or not path.is_file():
            continue
        if path.stat().st_size == 0:
            problems.append(f"{name} is empty")

    total = len(files) + len(patterns)
    if problems:
        print(f"FAIL hand-off views in {handoff}: {len(problems)} problem(s)")
        for problem in problems:
            print(f"     {problem}")
        return 1
    print(f"PASS hand-off views in {handoff}: {total} expected views and reports present and not empty, "
          f"the models of grades {' and '.join(args.grades)} named by grade")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    signoff = commands.add_parser("signoff", help="take parasitics and timing from each grade's matching sign-off run")
    signoff.add_argument("--def", dest="def_file", required=True)
    signoff.add_argument("--grade", nargs=2, action="append", required=True, metavar=("GRADE", "RUN"),
                         help="a grade and the folder of its whole sign-off run")
    signoff.add_argument("--top", default="fpn_corrector")
    signoff.add_argument("--out", required=True)
    signoff.set_defaults(run=take_signoff)

    lef = commands.add_parser("lef", help="hold the abstract's obstructions to the die outline")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--free-layers", nargs="*", default=["M9", "Pad"])
    lef.add_argument("--out", required=True)
    lef.set_defaults(run=trim_lef)

    timing = commands.add_parser("timing", help="setup and hold summary of the path reports")
    timing.add_argument("timing")
    timing.add_argument("--source")
    timing.add_argument("--sdc", nargs="*", default=[])
    timing.add_argument("--top", default="fpn_corrector")
    timing.add_argument("--grade")
    timing.add_argument("--derate", help="folder of the aged and unaged setup reports at SS")
    timing.add_argument("--unaged-late", default="1.05")
    timing.set_defaults(run=summarize_timing)

    ports = commands.add_parser("ports", help="worst slack from and to each port group of one grade")
    ports.add_argument("ports", help="folder of the port reports by mode and corner")
    ports.add_argument("--grade", required=True)
    ports.add_argument("--sdc", nargs="*", default=[])
    ports.add_argument("--spef-source", help="note of where the parasitics came from")
    ports.add_argument("--top", default="fpn_corrector")
    ports.set_defaults(run=summarize_ports)

    unaged = commands.add_parser("unaged-sdc", help="copy of an SDC with another global late cell derate")
    unaged.add_argument("sdc")
    unaged.add_argument("--late", required=True)
    unaged.add_argument("--out", required=True)
    unaged.set_defaults(run=unaged_sdc)

    check = commands.add_parser("check", help="fail on a missing or empty view or report")
    check.add_argument("handoff")
    check.add_argument("--top", default="fpn_corrector")
    check.add_argument("--grades", nargs="+", default=["1000", "1100"])
    check.set_defaults(run=check_views)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
