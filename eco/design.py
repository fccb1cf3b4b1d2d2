#!/usr/bin/env python3
"""Design description of the revision 02 ECO, with its sources in the patched copy."""

import argparse
import json
import os
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="patched copy of the sources, relative to the project's root")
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

    # The copy's bench reads the cases that the patched model made in the copy.
    defines = bench.setdefault("defines", {})
    defines["FPN_CASES"] = '"' + moved("tests/cases") + '"'
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
