#!/usr/bin/env python3
"""Run the decoder unit testbench over its seeds, or over broken copies of the RTL (--broken)."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate  # noqa: E402

TOP = "decoder_unit_tb"
TIME_LIMIT = 300

SUMMARY = re.compile(
    r"^decoder unit (?P<stimulus>\S+): lines (?P<lines>\d+), values (?P<values>\d+), "
    r"mismatches (?P<mismatches>\d+), underruns (?P<underruns>\d+) of (?P<expected>\d+) expected, "
    r"count errors (?P<count_errors>\d+), starved steps (?P<starved>\d+) in (?P<starved_lines>\d+) "
    r"substream lines, mid-block flushes (?P<flushes>\d+) \((?P<flushes_in_flight>\d+) with reads in "
    r"flight\), restarts (?P<restarts>\d+) \((?P<restarts_in_flight>\d+) with reads in flight\), "
    r"flushes with two reads open (?P<two_open_flushes>\d+), cycles (?P<cycles>\d+): (?P<result>PASS|FAIL)$")
STARVED_LINE = re.compile(r"^decoder unit: line (\d+) substream (\d+) lost (\d+) steps")
OPEN_LINE = re.compile(r"^decoder unit: line (\d+) substream (\d+) still has (\d+) reads open")

# Broken copies: file, text, replacement, and the symptom that must show
BROKEN = [
    {"name": "early request",
     "file": "rtl/fpn_map_decoder.sv",
     "text": " - {3'd0, word_drop} - {3'd0, drop_next};",
     "replacement": " - {3'd0, word_drop};",
     "symptom": "starved steps on crossing lines"},
    {"name": "zigzag sign",
     "file": "rtl/fpn_map_decoder.sv",
     "text": "{zigzag[0], zigzag[11:1] ^ {11{zigzag[0]}}}",
     "replacement": "{zigzag[1], zigzag[11:1] ^ {11{zigzag[1]}}}",
     "symptom": "value mismatches"},
    {"name": "pending bit",
     "file": "rtl/fpn_map_store.sv",
     "text": ("        end else if (request) begin\n          pending <= 1'b1;\n"
              "        end else if (read[map]) begin\n          pending <= 1'b0;\n        end"),
     "replacement": ("        end else if (read[map]) begin\n          pending <= 1'b0;\n"
                     "        end else if (request) begin\n          pending <= 1'b1;\n        end"),
     "symptom": "a failed run"},
    {"name": "values left bit 7",
     "file": "rtl/fpn_map_decoder.sv",
     "text": "assign issue = values_left != 10'd0 &&",
     "replacement": "assign issue = {values_left[9:8], 1'b0, values_left[6:0]} != 10'd0 &&",
     "symptom": "starved steps on drop384 lines"},
    {"name": "busy open bit 1",
     "file": "rtl/fpn_map_decoder.sv",
     "text": "assign busy = values_left != 10'd0 || requests_open != 3'd0 || code_valid;",
     "replacement": ("assign busy = values_left != 10'd0 || {requests_open[2], 1'b0, requests_open[0]} != 3'd0"
                     " || code_valid;"),
     "symptom": "reads left open after a flush"},
]


class Simulator:
    """The simulator's own command (compile and run at once), or Verilator (build, then run)."""

    def __init__(self, command, folder):
        self.words = shlex.split(command)
        self.folder = folder
        self.binary = None

    def prepare(self, files, log):
        if self.words[0] != "verilator":
            return True
        build = self.folder / "verilator"
        command = self.words + ["--binary", "--timing", "--top-module", TOP, "-Mdir", str(build)] + files
        with open(log, "w") as handle:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        self.binary = build / f"V{TOP}"
        return done.returncode == 0 and self.binary.exists()

    def run(self, files, stimulus, log):
        if self.binary is not None:
            command = [str(self.binary), f"+stimulus={stimulus}"]
        else:
            command = self.words + files + [f"+stimulus={stimulus}"]
        with open(log, "w") as handle:
            try:
                done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
                return done.returncode
            except subprocess.TimeoutExpired:
                handle.write(f"\ntime-out after {TIME_LIMIT} s\n")
                return None


def judge(log, code, lines_expected, kinds_file):
    """Problems of one seed's run, with the figures of its summary line."""
    text = log.read_text(errors="replace").splitlines()
    found = [SUMMARY.match(line) for line in text]
    found = [match for match in found if match]
    if code is None:
        return ["time-out"], None
    if len(found) != 1:
        return [f"{len(found)} summary lines, exit code {code}"], None
    figures = {key: (value if key in ("stimulus", "result") else int(value))
               for key, value in found[0].groupdict().items()}
    problems = []
    if code != 0:
        problems.append(f"exit code {code}")
    if figures["result"] != "PASS":
        problems.append("testbench FAIL")
    if figures["lines"] != lines_expected:
        problems.append(f"{figures['lines']} lines of {lines_expected}")
    if figures["values"] == 0:
        problems.append("no value compared")
    for key in ("mismatches", "count_errors", "starved"):
        if figures[key]:
            problems.append(f"{key.replace('_', ' ')} {figures[key]}")
    if figures["underruns"] != figures["expected"]:
        problems.append(f"underruns {figures['underruns']} of {figures['expected']}")
    if figures["flushes_in_flight"] == 0 or figures["restarts_in_flight"] == 0:
        problems.append("no mid-block flush or restart with reads in flight")
    if figures["two_open_flushes"] == 0:
        problems.append("no flush with two reads open")
    figures["starved_by_kind"] = starved_by_kind(text, kinds_file)
    figures["left_open"] = sum(1 for line in text if OPEN_LINE.match(line))
    return problems, figures


def starved_by_kind(text, kinds_file):
    kinds = kinds_file.read_text().split() if kinds_file.exists() else []
    counts = {}
    for line in text:
        match = STARVED_LINE.match(line)
        if match:
            line_index = int(match.group(1))
            kind = kinds[line_index] if line_index < len(kinds) else "unknown"
            counts[kind] = counts.get(kind, 0) + int(match.group(3))
    return counts


def run_seeds(simulator, files, seeds, folder, label, stimuli):
    """Run every seed; return (all passed, lines of the run, results by seed)."""
    folder.mkdir(parents=True, exist_ok=True)
    report = []
    passed = True
    if not simulator.prepare(files, folder / "build.log"):
        return False, [f"{label}: the testbench did not build, see {folder / 'build.log'}"], []
    results = []
    for seed in seeds:
        stimulus, summary, problems = stimuli[seed]
        lines_expected = len((stimulus / "kinds.txt").read_text().split())
        log = folder / f"seed_{seed}.log"
        began = time.monotonic()
        code = simulator.run(files, stimulus, log)
        seconds = time.monotonic() - began
        run_problems, figures = judge(log, code, lines_expected, stimulus / "kinds.txt")
        problems = [f"stimulus: {problem}" for problem in problems] + run_problems
        results.append((seed, problems, figures))
        if figures:
            line = (f"{label} seed {seed}: {'PASS' if not problems else 'FAIL'}, {figures['lines']} lines, "
                    f"{figures['values']} values, {figures['mismatches']} mismatches, underruns "
                    f"{figures['underruns']} of {figures['expected']}, {figures['starved']} starved steps, "
                    f"flushes {figures['flushes_in_flight']} of {figures['flushes']} and restarts "
                    f"{figures['restarts_in_flight']} of {figures['restarts']} with reads in flight, "
                    f"{figures['two_open_flushes']} at two reads open, "
                    f"{figures['cycles']} cycles, {seconds:.1f} s")
        else:
            line = f"{label} seed {seed}: FAIL"
        if problems:
            line += f" ({'; '.join(problems)}; log {log})"
            passed = False
        report.append(line)
        report.append(f"  stimulus {summary}")
    return passed, report, results


def make_stimuli(seeds, folder):
    """Stimulus of every seed, written once for all runs of this call."""
    return {seed: (folder / f"seed_{seed}_stimulus",) + generate.generate(seed, folder / f"seed_{seed}_stimulus")
            for seed in seeds}


def broken_runs(args, files):
    """Each broken copy must make the testbench fail with its own symptom."""
    status = 0
    stimuli = make_stimuli(args.seeds, args.out / "broken")
    for copy in BROKEN:
        label = f"broken {copy['name']}"
        folder = args.out / "broken" / copy["name"].replace(" ", "_")
        folder.mkdir(parents=True, exist_ok=True)
        source = Path(copy["file"]).read_text()
        if source.count(copy["text"]) != 1:
            print(f"{label}: the text to change is not found once in {copy['file']}: FAIL")
            status = 1
            continue
        broken = folder / Path(copy["file"]).name
        broken.write_text(source.replace(copy["text"], copy["replacement"]))
        copy_files = [str(broken) if name == copy["file"] else name for name in files]
        if str(broken) not in copy_files:
            print(f"{label}: {copy['file']} is not among the testbench's files: FAIL")
            status = 1
            continue
        _, report, results = run_seeds(Simulator(args.simulator, folder), copy_files, args.seeds, folder, label,
                                       stimuli)
        for line in report:
            if not line.startswith("  "):
                print(line)
        failed = [problems for _, problems, _ in results if problems]
        if copy["symptom"].startswith("starved steps on "):
            kind = copy["symptom"].split()[3]
            shown = [figures and figures["starved_by_kind"].get(kind, 0) > 0 for _, _, figures in results]
        elif copy["symptom"] == "reads left open after a flush":
            shown = [figures and figures["left_open"] > 0 for _, _, figures in results]
        elif copy["symptom"] == "value mismatches":
            shown = [figures and figures["mismatches"] > 0 for _, _, figures in results]
        else:
            shown = [bool(problems) for _, problems, _ in results]
        kinds = {}
        for _, _, figures in results:
            for kind, count in (figures or {}).get("starved_by_kind", {}).items():
                kinds[kind] = kinds.get(kind, 0) + count
        detail = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
        if failed and all(shown):
            print(f"{label}: fails as it must, {copy['symptom']} in {sum(shown)} of {len(shown)} seeds "
                  f"(starved steps by line kind: {detail})")
        else:
            print(f"{label}: the testbench does not show {copy['symptom']} in every seed "
                  f"(starved steps by line kind: {detail}): FAIL")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command; verilator builds first")
    parser.add_argument("--broken", action="store_true")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        print(f"decoder unit: missing files {missing}: FAIL")
        return 1
    if args.broken:
        return broken_runs(args, args.files)

    stimuli = make_stimuli(args.seeds, args.out)
    passed, report, _ = run_seeds(Simulator(args.simulator, args.out), args.files, args.seeds, args.out,
                                  "decoder unit", stimuli)
    for line in report:
        print(line)
    print(f"decoder unit: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
