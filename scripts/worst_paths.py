#!/usr/bin/env python3
"""Summary of the worst timing paths in the sign-off run's path reports."""

import argparse
import json
import os
import re
import sys

STAGE = re.compile(r"^\s*(?:(\d+)\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
COLUMNS = re.compile(r"^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
NO_STAGE = re.compile(r"^\s*(?:-+|(?:-?[\d.]+\s+)?-?[\d.]+\s+(?:[\^v]\s+)?(?:clock \S+ \((?:rise|fall) edge\)"
                      r"|clock source latency|clock network delay \((?:ideal|propagated)\)|input external delay))?\s*$")
PATH_TYPE = {"setup.rpt": "max", "hold.rpt": "min"}

# Classes of a whole run: title, mode, corner, report, paths
CLASSES = [
    ("Setup at SS, func mode", "func", "SS", "setup.rpt", 5),
    ("Setup at SS, shift mode", "shift", "SS", "setup.rpt", 1),
    ("Hold at FF, func mode", "func", "FF", "hold.rpt", 5),
    ("Hold at FF, shift mode", "shift", "FF", "hold.rpt", 1),
    ("Hold at SS, func mode", "func", "SS", "hold.rpt", 5),
    ("Hold at SS, shift mode", "shift", "SS", "hold.rpt", 1),
]


class ReportError(Exception):
    pass


def split_paths(text):
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            current = {"line": number, "lines": [line]}
            paths.append(current)
        elif current is not None:
            current["lines"].append(line)
    return paths


def header(lines, key):
    return next((line.split(":", 1)[1].strip() for line in lines if line.startswith(key + ":")), None)


def first(lines, test):
    return next((index for index, line in enumerate(lines) if test(line)), None)


def is_macro(cell):
    return cell not in ("in", "out") and "_ASAP7_" not in cell


def parse_path(block):
    lines = block["lines"]
    start = lines[0].split(":", 1)[1].strip()
    end = header(lines, "Endpoint")
    group = header(lines, "Path Group")
    kind = header(lines, "Path Type")
    slack = None
    for line in lines:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if end is None or group is None or kind is None or slack is None:
        raise ReportError(f"path from {start}: no endpoint, group, type or slack line")
    columns = first(lines, lambda line: COLUMNS.match(line))
    arrival = first(lines, lambda line: "data arrival time" in line)
    required = first(lines, lambda line: "data required time" in line)
    if None in (columns, arrival, required) or not columns < arrival < required:
        raise ReportError(f"path from {start}: no column header, data arrival and data required time in order")

    # The cells of a path are its driver lines from the launching pin on. A path from an input
    # port starts on the port's own line, which is not a cell.
    start_name = start.split()[0]
    launched = False
    stages = []
    macros = []
    for offset, line in enumerate(lines[columns + 1:arrival]):
        match = STAGE.match(line)
        if not match:
            if not NO_STAGE.match(line):
                raise ReportError(f"line {block['line'] + columns + 1 + offset}: cannot parse '{line.strip()}'")
            if "input external delay" in line:
                launched = True
            continue
        fanout, pin, cell, delay = match.group(1), match.group(5), match.group(6), float(match.group(3))
        if not launched:
            if pin.rsplit("/", 1)[0] == start_name and fanout is not None:
                launched = True
                stages.append((pin, cell, delay))
                if is_macro(cell):
                    macros.append(start_name)
            continue
        if is_macro(cell):
            macros.append(pin.rsplit("/", 1)[0])
        if fanout is not None and cell != "in":
            stages.append((pin, cell, delay))
    if not launched:
        raise ReportError(f"path from {start}: launch point not found")

    buffers = sum(1 for _, cell, _ in stages if cell.startswith(("BUF", "HB")))
    largest = sorted(stages, key=lambda stage: stage[2], reverse=True)[:3]
    return {
        "start": start_name,
        "end": end.split()[0],
        "group": group,
        "type": kind,
        "slack": slack,
        "depth": len(stages),
        "buffers": buffers,
        "largest": largest,
        "macros": sorted(set(macros)),
    }


def worst_paths(report, count, group=None):
    if not os.path.isfile(report):
        raise ReportError(f"missing report {report}")
    with open(report) as handle:
        blocks = split_paths(handle.read())
    if not blocks:
        raise ReportError(f"no path in {report}")
    try:
        paths = [parse_path(block) for block in blocks]
    except ReportError as error:
        raise ReportError(f"{report}: {error}")
    expected = PATH_TYPE.get(os.path.basename(report))
    wrong = [path for path in paths if expected and path["type"] != expected]
    if wrong:
        raise ReportError(f"{report}: path from {wrong[0]['start']} is of type {wrong[0]['type']}, not {expected}")
    if group:
        paths = [path for path in paths if path["group"] == group]
        if not paths:
            raise ReportError(f"no path of group {group} in {report}")
    if len(paths) < count:
        raise ReportError(f"{report}: {len(paths)} paths, {count} asked for")
    paths.sort(key=lambda path: path["slack"])
    return paths[:count]


def print_paths(paths, slacks=None):
    for rank, path in enumerate(paths, 1):
        slack = " / ".join(f"{value * 1000:+.1f}" for value in (slacks[rank - 1] if slacks else [path["slack"]]))
        stages = ", ".join(f"{cell} {delay * 1000:.0f}" for _, cell, delay in path["largest"])
        print(f"{rank}. slack {slack} ps  group {path['group']}")
        print(f"   from {path['start']}")
        print(f"   to   {path['end']}")
        print(f"   depth {path['depth']} cells ({path['buffers']} buffers); largest stages (ps): {stages}")
        if path["macros"]:
            print(f"   estimate: through {', '.join(path['macros'])}, whose view is typical only")


def same_paths(runs):
    """Whether every run has the same paths in the same order, slack aside."""
    keys = [[{key: value for key, value in path.items() if key != "slack"} for path in paths] for paths in runs]
    return all(key == keys[0] for key in keys[1:])


def run_summary(folder):
    """The run's name, bars and layout from its report.json."""
    name = os.path.join(folder, "report.json")
    if not os.path.isfile(name):
        raise ReportError(f"missing run report {name}")
    try:
        with open(name) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{name}: {error}")
    missing = [key for key in ("name", "verdict", "release", "inputs") if key not in report]
    if missing:
        raise ReportError(f"{name}: no {', '.join(missing)}")
    layouts = [digest for path, digest in report["inputs"].items() if path.endswith("layout/final.def")]
    if len(layouts) != 1:
        raise ReportError(f"{name}: {len(layouts)} final.def inputs, not one")
    if not isinstance(report["release"], bool):
        raise ReportError(f"{name}: release is {report['release']!r}, not true or false")
    bars = "release bars" if report["release"] else "without the release bars"
    return f"Run {report['name']}, {bars}, verdict {report['verdict']}, final.def {layouts[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--group", help="only this path group")
    parser.add_argument("--run", action="append",
                        help="a whole run's folder: every class, with the run's name and layout; "
                             "a second --run (the other grade) shares the paths that both give")
    args = parser.parse_args()
    if (args.report is None) == (args.run is None):
        parser.error("give either one report or --run")

    try:
        if args.report:
            print_paths(worst_paths(args.report, args.count, args.group))
            return
        # Read every class before printing, so that a broken report prints nothing.
        summaries = [run_summary(folder) for folder in args.run]
        sections = [(title, [worst_paths(os.path.join(folder, "timing", mode, corner, report), count)
                             for folder in args.run])
                    for title, mode, corner, report, count in CLASSES]
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")
    for summary in summaries:
        print(summary)
    names = [os.path.basename(os.path.normpath(folder)) for folder in args.run]
    if len(set(names)) < len(names):
        names = args.run
    for title, runs in sections:
        if same_paths(runs):
            # The same paths in every run print once, with each run's slack where the slacks differ.
            slacks = [list(values) for values in zip(*[[path["slack"] for path in paths] for paths in runs])]
            differ = any(len(set(values)) > 1 for values in slacks)
            print()
            print(f"{title}, {' / '.join(names)}" if differ else title)
            print_paths(runs[0], slacks if differ else None)
            continue
        for name, paths in zip(names, runs):
            print()
            print(f"{title}, {name}")
            print_paths(paths)


if __name__ == "__main__":
    main()
