#!/usr/bin/env python3
"""Summary of the worst timing paths in the sign-off run's path reports."""

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
INPUT_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(in\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = {"lines": [line]}
            paths.append(current)
        elif current is not None:
            current["lines"].append(line)
    return paths


def parse_path(block):
    lines = block["lines"]
    start = lines[0].split(":", 1)[1].strip()
    end = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint:")), None)
    group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), None)
    slack = None
    for line in lines:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if end is None or group is None or slack is None:
        raise ValueError(f"path from {start}: no endpoint, group or slack line")

    start_name = start.split()[0]
    launched = False
    stages = []
    for line in lines:
        if "data arrival time" in line:
            break
        if "input external delay" in line:
            launched = True
            continue
        match = STAGE.match(line)
        if match:
            pin, cell = match.group(4), match.group(5)
            if not launched:
                if pin.rsplit("/", 1)[0] == start_name and not pin.endswith("/CLK"):
                    launched = True
                    stages.append((pin, cell, float(match.group(2))))
                continue
            stages.append((pin, cell, float(match.group(2))))
        elif launched and INPUT_LINE.match(line):
            continue
    if not launched:
        raise ValueError(f"path from {start}: launch point not found")

    # The last stage is the endpoint's input pin, not a cell of the path.
    cells = stages[:-1] if stages and not re.search(r"/(Y|QN|Q|SN|CON|GCLK)$", stages[-1][0]) else stages
    buffers = sum(1 for _, cell, _ in cells if cell.startswith(("BUF", "HB")))
    largest = sorted(cells, key=lambda stage: stage[2], reverse=True)[:3]
    return {
        "start": start_name,
        "end": end.split()[0],
        "group": group,
        "slack": slack,
        "depth": len(cells),
        "buffers": buffers,
        "largest": largest,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--group", help="only this path group")
    args = parser.parse_args()

    with open(args.report) as handle:
        blocks = split_paths(handle.read())
    if not blocks:
        sys.exit(f"worst_paths: no path in {args.report}")
    try:
        paths = [parse_path(block) for block in blocks]
    except ValueError as error:
        sys.exit(f"worst_paths: {args.report}: {error}")
    if args.group:
        paths = [path for path in paths if path["group"] == args.group]
        if not paths:
            sys.exit(f"worst_paths: no path of group {args.group} in {args.report}")
    paths.sort(key=lambda path: path["slack"])

    for rank, path in enumerate(paths[: args.count], 1):
        stages = ", ".join(f"{cell} {delay * 1000:.0f}" for _, cell, delay in path["largest"])
        print(f"{rank}. slack {path['slack'] * 1000:+.1f} ps  group {path['group']}")
        print(f"   from {path['start']}")
        print(f"   to   {path['end']}")
        print(f"   depth {path['depth']} cells ({path['buffers']} buffers); largest stages (ps): {stages}")


if __name__ == "__main__":
    main()
