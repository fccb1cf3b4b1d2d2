#!/usr/bin/env python3
"""Design description of the revision 03 ECO, with its sources in the patched copy."""

import argparse
import filecmp
import json
import os
import sys


def same_case(first, second):
    names = sorted(os.listdir(first))
    if names != sorted(os.listdir(second)):
        return False
    return all(filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False) for name in names)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="patched copy of the sources, relative to the project's root")
    parser.add_argument("--left-out", required=True, help="run of the locked bench that revision 03's run replaces")
    args = parser.parse_args(argv)

    with open(os.path.join(args.source, "design.json"), encoding="utf-8") as handle:
        design = json.load(handle)

    def moved(path):
        if not os.path.exists(os.path.join(args.source, path)):
            sys.exit(f"design: {path} is not in the patched copy {args.source}")
        return os.path.join(args.source, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The locked testbench opens tests/cases/<test>/, so each run names its case by the path from
    # there to the patched copy's cases. Sign-off takes twelve runs at most: revision 03's run
    # takes the place of one whose cases the patch leaves unchanged.
    cases = os.path.relpath(moved("tests/cases"), "tests/cases")
    runs = [arg for arg in bench["plusargs"] if arg != "+test=" + args.left_out] + ["+test=track_restart_once"]
    if len(runs) != len(bench["plusargs"]):
        sys.exit(f"design: the bench has no run +test={args.left_out}")
    left_out = os.path.join("tests/cases", args.left_out)
    if not same_case(left_out, os.path.join(moved("tests/cases"), args.left_out)):
        sys.exit(f"design: the patched model changes the cases of {args.left_out}, so it can't be left out")

    # The testbench prints the throughput only for a run named workload, so that run reads the
    # sources' own case, which must equal the patched copy's.
    if not same_case("tests/cases/workload", os.path.join(moved("tests/cases"), "workload")):
        sys.exit("design: the patched model changes the workload case, whose throughput the bench measures")
    bench["plusargs"] = [arg if arg == "+test=workload" else arg.replace("+test=", f"+test={cases}/", 1)
                         for arg in runs]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
