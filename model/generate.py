"""Generate the bench's test vectors: python3 -m model.generate [TEST ...]"""

import argparse
import sys

import numpy as np

from model.fpn_model import ConfigSet
from model.mapcodec import LANES, MAP_FIFO_DEPTH, MAX_GROUPS, VALUES_PER_LINE
from model.scenario import Scenario

COMMAND = "python3 -m model.generate"

BASE_CONFIG = ConfigSet(black_base=60, black_default=64, track_shift=4, exposure=0x1400,
                        temp=40, tref=0, tdouble=112)


def dense_pattern_maps(shift=0):
    """k = 0 with eleven 1-bit codes and eight 16-bit codes, as far as 56 groups allow."""
    period = [0] * 11 + [-8] * 8
    values = (period * 25 + [0] * VALUES_PER_LINE)[:VALUES_PER_LINE]
    values = values[shift:] + values[:shift] if shift else values
    return [list(values) for _ in range(LANES)], [list(values) for _ in range(LANES)]


def wide_run_maps():
    """Runs of 200 16-bit codes (k = 0, value -8), starting at a different place in every lane."""
    dark = []
    gain = []
    for lane in range(LANES):
        values = [0] * VALUES_PER_LINE
        start = 20 * lane
        for position in range(start, start + 200):
            values[position] = -8
        dark.append(list(values))
        gain.append(list(values))
    return dark, gain


def frame(sc, mapped, ob_rows=1, ob_level=68, noise=3, black=68, first_idle=None, **line_args):
    """One frame: OB rows then mapped lines; mapped is a list of per-line keyword dicts."""
    for row in range(ob_rows):
        sc.line(raw=sc.ob_level(VALUES_PER_LINE, ob_level, noise), ob=True, frame_start=row == 0,
                idle=first_idle if row == 0 else None)
    for index, extra in enumerate(mapped):
        args = dict(line_args)
        args.update(extra or {})
        if ob_rows == 0 and index == 0:
            args["frame_start"] = True
        if "raw" not in args:
            args["raw"] = sc.scene(VALUES_PER_LINE, black)
        sc.line(**args)


def send_frame_blocks(sc, first_seq, count, styles=None, idle_every=0):
    for index in range(count):
        style = (styles or {}).get(index)
        if style == "dense":
            block = sc.block_for(index, maps=dense_pattern_maps(), ks=[0] * 16)
        elif style == "wide":
            block = sc.block_for(index, maps=wide_run_maps(), ks=[0] * 16)
        elif style == "max":
            block = sc.block_for(index, groups=MAX_GROUPS)
        else:
            block = sc.block_for(index)
        sc.send_block(block, due=first_seq + index, idle_every=idle_every)


# Tests

def workload():
    sc = Scenario("workload", 11, "three frames of two OB rows and six mapped lines at full rate")
    styles = {1: "max", 2: "dense", 3: "wide", 5: "max"}
    for f in range(3):
        send_frame_blocks(sc, 6 * f, 6, styles)
    sc.start(BASE_CONFIG)
    for f in range(3):
        frame(sc, [{}] * 6, ob_rows=2)
    sc.check_status()
    return sc


TESTS = {
    "workload": workload,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)
    names = args.tests or list(TESTS)
    for name in names:
        sc = TESTS[name]()
        folder = sc.save(args.out, COMMAND)
        size = sum(p.stat().st_size for p in folder.iterdir())
        print(f"{name}: {sc.stats['lines']} lines, {sc.stats['beats']} beats, "
              f"{sc.stats['blocks']} blocks, {size / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
