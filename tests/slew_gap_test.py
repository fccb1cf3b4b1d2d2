#!/usr/bin/env python3
"""The slew gap report reads a small sound set of session dumps, and fails on a missing file, an unread slew or
a long run that the sessions do not hold."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "slew_gap.py"
SESSIONS = ("signoff", "final_placement", "final_global", "final_flow", "place", "cts", "global", "eco_input",
            "eco_view")
LAYOUT_FILES = ("final.odb", "4_place.odb", "5_cts.odb", "6_1_global_route.odb", "6_route.odb", "6_route.spef")


def dump(slew):
    rows = [
        ("u_drive/A", "BUFx2_ASAP7_75t_R", "0,0,R0", "n_in", "input", "0", "20.0"),
        ("u_drive/Y", "BUFx2_ASAP7_75t_R", "0,0,R0", "n_out", "output", "0", "40.0"),
        ("u_load/A", "INVx1_ASAP7_75t_R", "5000,0,R0", "n_out", "input", "0", slew),
        ("u_flop/CLK", "DFFHQNx1_ASAP7_75t_R", "9000,0,R0", "clk", "input", "1", "30.0"),
        ("a", "port", "port", "n_in", "input", "0", "15.0"),
    ]
    lines = ["\t".join(("pin", "cell", "place", "net", "direction", "clock", "slew"))]
    lines += ["\t".join(row) for row in rows]
    return "\n".join(lines + [f"end\t{len(rows)}", ""])


def spef(capacitance):
    return "\n".join(['*SPEF "ieee 1481-1999"', "*DIVIDER /", "*NAME_MAP", "*1 n_out", "*2 n_in", "",
                      f"*D_NET *1 {capacitance}", "*END", f"*D_NET *2 {capacitance}", "*END", ""])


def long_runs(*rows):
    lines = ["layers\tM6 M7\tlength\t20.0", "net\tupper\tpins"] + ["\t".join(row) for row in rows]
    return "\n".join(lines + [f"end\t{len(rows)}", ""])


SOUND_RUNS = (("n_out", "41.000", "41.500"), ("n_in", "25.000", "12.000"))


def build(folder):
    layout = folder / "layout"
    parasitics = folder / "parasitics"
    dumps = folder / "out" / "dumps"
    for path in (layout, parasitics, dumps):
        path.mkdir(parents=True)
    for name in LAYOUT_FILES:
        (layout / name).write_text("")
    (layout / "7_eco.spef").write_text(spef(0.0020))
    (parasitics / "SS.spef").write_text(spef(0.0018))
    for session in SESSIONS:
        (dumps / f"{session}.tsv").write_text(dump("62.0" if session == "signoff" else "57.5"))
        (dumps / f"{session}.log").write_text("worst slack max 12.50\n")
    (dumps / "long_runs.tsv").write_text(long_runs(*SOUND_RUNS))
    return layout, parasitics, folder / "out"


def run(layout, parasitics, out, *extra):
    command = [sys.executable, str(SCRIPT), "--layout", str(layout), "--parasitics", str(parasitics), "--out", str(out)]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    with tempfile.TemporaryDirectory() as temporary:
        layout, parasitics, out = build(Path(temporary))

        status, text = run(layout, parasitics, out)
        if status != 0 or "4.50" not in text or "median -10.0%" not in text:
            failures.append(f"sound dumps: exit {status}\n{text}")

        row = "n_out BUFx2_ASAP7_75t_R 41.0 57.50 62.00 4.50 7.8%"
        summary = "Long runs: 2 nets, largest gap 4.50 ps (7.8%) on n_out, 1 with their pins within 20 um"
        if status != 0 or row not in " ".join(text.split()) or summary not in text:
            failures.append(f"long runs: exit {status}\n{text}")

        runs_dump = out / "dumps" / "long_runs.tsv"
        runs_dump.write_text(long_runs(*SOUND_RUNS, ("n_gone", "30.000", "30.000")))
        status, text = run(layout, parasitics, out)
        if status == 0 or "long run n_gone is not an annotated net" not in text:
            failures.append(f"unmatched long run: exit {status}\n{text}")

        runs_dump.write_text(long_runs(("n_out", "41.0 um", "41.500")))
        status, text = run(layout, parasitics, out)
        if status == 0 or "no length for n_out" not in text:
            failures.append(f"unread long run: exit {status}\n{text}")
        runs_dump.write_text(long_runs(*SOUND_RUNS))

        flow_dump = out / "dumps" / "final_flow.tsv"
        flow_dump.write_text(dump("nan?"))
        status, text = run(layout, parasitics, out)
        if status == 0 or "no slew at u_load/A" not in text:
            failures.append(f"unread slew: exit {status}\n{text}")

        flow_dump.write_text(dump("57.5").replace("end\t5\n", ""))
        status, text = run(layout, parasitics, out)
        if status == 0 or "no end line" not in text:
            failures.append(f"cut dump: exit {status}\n{text}")

        flow_dump.write_text(dump("57.5"))
        (parasitics / "SS.spef").unlink()
        status, text = run(layout, parasitics, out, "--tool", "false")
        if status == 0 or "missing input" not in text:
            failures.append(f"missing SPEF: exit {status}\n{text}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{7 - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
