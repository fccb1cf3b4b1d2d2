#!/usr/bin/env python3
"""The hand-off manifest names the final.def that the sign-off run read at the same path, also when the run
read two (an ECO's frozen start and its own), and says so when the digest or the path differs. The hand-off
takes parasitics and timing from the sign-off run in the same cases, and only in those."""

import hashlib
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_manifest.py"
VIEWS = ROOT / "flow" / "handoff.py"


def key(path):
    """Sign-off names its inputs relative to the project."""
    return os.path.relpath(path, ROOT)


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def judged_line(folder, inputs):
    handoff = folder / "handoff"
    handoff.mkdir(exist_ok=True)
    (handoff / "fpn_corrector.lef").write_text("VERSION 5.8 ;\n")
    signoff = folder / "signoff"
    signoff.mkdir(exist_ok=True)
    report = {"name": "fpn_corrector-rev02", "verdict": "PASS",
              "checks": {"frozen": {"status": "pass"}}, "inputs": inputs}
    (signoff / "report.json").write_text(json.dumps(report))
    result = subprocess.run([sys.executable, str(SCRIPT), str(handoff), "--def", str(folder / "eco" / "final.def"),
                             "--signoff", str(signoff)], capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"handoff_manifest_test: the script stopped: {result.stderr.strip()}")
    lines = [line for line in result.stdout.splitlines() if line.startswith("sign-off judged:")]
    if len(lines) != 1:
        raise SystemExit(f"handoff_manifest_test: no single judged line in:\n{result.stdout}")
    return lines[0]


def takes_signoff(folder, inputs):
    """True when the hand-off copied the sign-off run's parasitics and timing."""
    signoff = folder / "signoff"
    for corner in ("SS", "TT", "FF"):
        (signoff / "parasitics").mkdir(parents=True, exist_ok=True)
        (signoff / "parasitics" / f"{corner}.spef").write_text(f"*SPEF {corner}\n")
        for mode in ("func", "shift"):
            (signoff / "timing" / mode / corner).mkdir(parents=True, exist_ok=True)
            for check in ("setup", "hold"):
                (signoff / "timing" / mode / corner / f"{check}.rpt").write_text(f"{check}\n")
    (signoff / "report.json").write_text(json.dumps({"inputs": inputs}))
    out = folder / "views"
    subprocess.run(["rm", "-rf", str(out)], check=True)
    (out / "spef").mkdir(parents=True)
    (out / "work").mkdir()
    result = subprocess.run([sys.executable, str(VIEWS), "signoff", "--def", str(folder / "eco" / "final.def"),
                             "--signoff", str(signoff), "--top", "fpn_corrector", "--out", str(out)],
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"handoff_manifest_test: the views script stopped: {result.stderr.strip()}")
    copied = (out / "work" / "source.txt").is_file()
    if copied != (out / "spef" / "fpn_corrector_FF.spef").is_file():
        raise SystemExit("handoff_manifest_test: the source note and the copied SPEF disagree")
    return copied


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "eco").mkdir()
        (folder / "base").mkdir()
        (folder / "eco" / "final.def").write_text("DESIGN eco ;\n")
        (folder / "base" / "final.def").write_text("DESIGN base ;\n")
        eco = key(folder / "eco" / "final.def")
        base = key(folder / "base" / "final.def")
        cases = [
            ("one input, the same", {eco: digest("DESIGN eco ;\n")}, "the same final.def"),
            ("frozen start and the ECO's, the same", {base: digest("DESIGN base ;\n"), eco: digest("DESIGN eco ;\n")},
             "the same final.def"),
            ("frozen start and the ECO's, changed since", {base: digest("DESIGN base ;\n"), eco: digest("old\n")},
             "another final.def, not this one"),
            ("only the frozen start", {base: digest("DESIGN base ;\n")}, "no input of the run at this path"),
            ("the same digest at another path", {base: digest("DESIGN eco ;\n")}, "no input of the run at this path"),
        ]
        for title, inputs, expected in cases:
            line = judged_line(folder, inputs)
            status = "PASS" if expected in line else "FAIL"
            failures += status == "FAIL"
            print(f"{status} {title}: {line}")
            copied = takes_signoff(folder, inputs)
            status = "PASS" if copied == (expected == "the same final.def") else "FAIL"
            failures += status == "FAIL"
            print(f"{status} {title}: the hand-off {'takes' if copied else 'does not take'} the sign-off run's views")
    print(f"handoff_manifest_test: {2 * len(cases) - failures} of {2 * len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
