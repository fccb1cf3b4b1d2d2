#!/usr/bin/env python3
"""The hand-off manifest names, for each grade, the final.def that the grade's sign-off run read at the same path,
also when the run read two (an ECO's frozen start and its own), and says so when the digest or the path differs.
The hand-off takes parasitics and timing from a grade's run in the same cases, and only in those. Its completeness
check passes a whole two-grade set and fails when a grade's model or report is missing or unnamed."""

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
                             "--grade", "1100", str(signoff), "constraints/func_1100.sdc"],
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"handoff_manifest_test: the script stopped: {result.stderr.strip()}")
    lines = [line for line in result.stdout.splitlines() if line.startswith("grade 1100: sign-off judged:")]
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
                             "--grade", "1100", str(signoff), "--top", "fpn_corrector", "--out", str(out)],
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"handoff_manifest_test: the views script stopped: {result.stderr.strip()}")
    copied = (out / "work" / "1100" / "source.txt").is_file()
    if copied != (out / "spef" / "fpn_corrector_FF.spef").is_file():
        raise SystemExit("handoff_manifest_test: the source note and the copied SPEF disagree")
    return copied


def two_runs(folder, spef_of_second):
    """Exit status of the sign-off step with both grades' runs judging this final.def."""
    runs = []
    for grade, spef in (("1000", "*SPEF\n*DATE \"Monday\"\n*D_NET n1 0.1\n"), ("1100", spef_of_second)):
        run = folder / f"run_{grade}"
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                (run / "timing" / mode / corner).mkdir(parents=True, exist_ok=True)
                for check in ("setup", "hold"):
                    (run / "timing" / mode / corner / f"{check}.rpt").write_text(f"{grade} {check}\n")
        (run / "parasitics").mkdir(exist_ok=True)
        for corner in ("SS", "TT", "FF"):
            (run / "parasitics" / f"{corner}.spef").write_text(spef)
        (run / "report.json").write_text(json.dumps({"inputs": {key(folder / "eco" / "final.def"):
                                                                digest("DESIGN eco ;\n")}}))
        runs += ["--grade", grade, str(run)]
    out = folder / "two"
    subprocess.run(["rm", "-rf", str(out)], check=True)
    (out / "spef").mkdir(parents=True)
    (out / "work").mkdir()
    result = subprocess.run([sys.executable, str(VIEWS), "signoff", "--def", str(folder / "eco" / "final.def"),
                             *runs, "--out", str(out)], capture_output=True, text=True, cwd=ROOT)
    own = all((out / "work" / grade / "timing" / "func" / "SS" / "setup.rpt").read_text() == f"{grade} setup\n"
              for grade in ("1000", "1100")) if result.returncode == 0 else True
    return result.returncode, own


TOP = "fpn_corrector"
CORNERS = ("SS", "TT", "FF")


def complete_set(folder):
    """A small set with every file that the completeness check asks for, for both grades."""
    subprocess.run(["rm", "-rf", str(folder)], check=True)
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", "reports/clock_layers.rpt", "spare_gates.csv",
             "regmap/regs.csv", "regmap/regs.h"]
    names += [f"sdc/{mode}{suffix}.sdc" for mode in ("func", "shift") for suffix in ("", "_1100")]
    names += [f"spef/{TOP}_{corner}.spef" for corner in CORNERS]
    for name in names:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(f"{name}\n")
    manifest = ["# Hand-off views"]
    for grade in ("1000", "1100"):
        for corner in CORNERS:
            path = folder / "lib" / f"{TOP}_{grade}_{corner}.lib"
            path.parent.mkdir(exist_ok=True)
            path.write_text(f"library ({TOP}_{grade}_{corner}) {{\n  comment : \"{TOP} at {corner}, grade {grade}, "
                            f"from func.sdc without set_driving_cell\";\n}}\n")
        for report in ("timing_aged.rpt", "port_timing.rpt"):
            (folder / "reports" / grade).mkdir(parents=True, exist_ok=True)
            (folder / "reports" / grade / report).write_text(f"{grade}\n")
        manifest.append(f"grade {grade}: sign-off run: build/signoff/run_{grade}")
    (folder / "MANIFEST.txt").write_text("\n".join(manifest) + "\n")
    return folder


def check_status(folder):
    result = subprocess.run([sys.executable, str(VIEWS), "check", str(folder), "--top", TOP, "--grades", "1000", "1100"],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr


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
        # Both grades' runs: each grade's timing from its own run, one SPEF, and a stop where the SPEFs differ
        status, own = two_runs(folder, "*SPEF\n*DATE \"Tuesday\"\n*D_NET n1 0.1\n")
        checks = [("two grades, SPEF the same but for the date", status == 0 and own,
                   f"exit {status}, each grade's own timing {own}")]
        status, _ = two_runs(folder, "*SPEF\n*DATE \"Monday\"\n*D_NET n1 0.2\n")
        checks.append(("two grades, SPEF of another extraction", status != 0, f"exit {status}"))

        # Completeness of a two-grade set
        views = folder / "set"
        status, line = check_status(complete_set(views))
        checks.append(("complete two-grade set", status == 0, line))
        tampers = [("the 1.1 GHz FF model removed", lambda: (views / "lib" / f"{TOP}_1100_FF.lib").unlink()),
                   ("the 1.0 GHz port timing report removed",
                    lambda: (views / "reports" / "1000" / "port_timing.rpt").unlink()),
                   ("a model that does not name its grade", lambda: (views / "lib" / f"{TOP}_1100_SS.lib").write_text(
                       f"library ({TOP}_1100_SS) {{\n  comment : \"\";\n}}\n")),
                   ("a model of the other grade in its place", lambda: (views / "lib" / f"{TOP}_1100_TT.lib").write_bytes(
                       (views / "lib" / f"{TOP}_1000_TT.lib").read_bytes())),
                   ("a manifest without the 1.1 GHz run", lambda: (views / "MANIFEST.txt").write_text(
                       "grade 1000: sign-off run: build/signoff/run_1000\n"))]
        for title, tamper in tampers:
            complete_set(views)
            tamper()
            status, line = check_status(views)
            checks.append((title, status != 0, line))
        for title, ok, detail in checks:
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {title}: {detail}")
    total = 2 * len(cases) + len(checks)
    print(f"handoff_manifest_test: {total - failures} of {total} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
