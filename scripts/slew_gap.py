#!/usr/bin/env python3
"""Gap between each layout stage's slew estimate and sign-off's extraction, at SS."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT_PS = 80.0
THRESHOLD_PS = 50.0
FEW = 3
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
PERCENTILES = (("median", 0.5), ("p95", 0.95), ("p99", 0.99), ("p99.9", 0.999))
LONG_RUN_SESSION, LONG_RUN_FLOW = "signoff", "final_flow"
WORST_RUNS = 10


class GapError(Exception):
    pass


def sessions(layout, parasitics):
    """Name, database, stage and parasitics of each timing session."""
    return [
        ("signoff", layout / "final.odb", "final", parasitics / "SS.spef"),
        ("final_placement", layout / "final.odb", "final", "placement"),
        ("final_global", layout / "final.odb", "final", "global_route"),
        ("final_flow", layout / "final.odb", "final", layout / "7_eco.spef"),
        ("place", layout / "4_place.odb", "place", "placement"),
        ("cts", layout / "5_cts.odb", "cts", "placement"),
        ("global", layout / "6_1_global_route.odb", "global", "guides"),
        ("eco_input", layout / "6_route.odb", "routed", layout / "6_route.spef"),
        ("eco_view", layout / "6_route.odb", "eco", layout / "6_route.spef"),
    ]


# Label, session, how pins are matched with the sign-off session, and the session whose
# nets are left out (None for none)
COMPARISONS = [
    ("Final layout, every net", [
        ("placement estimate", "final_placement", "net", None),
        ("global-route estimate", "final_global", "net", None),
        ("flow extraction (7_eco.spef)", "final_flow", "net", None),
    ]),
    ("Stage databases, nets with the same pins and cells", [
        ("placement (4_place)", "place", "net", None),
        ("placement, cells not moved since", "place", "still", None),
        ("clock tree (5_cts)", "cts", "net", None),
        ("clock tree, cells not moved since", "cts", "still", None),
        ("global route (6_1_global_route)", "global", "net", None),
        ("ECO input (6_route, 6_route.spef)", "eco_input", "net", None),
        ("ECO round, ahead of its slew repair", "eco_view", "net", None),
    ]),
    ("Nets that the ECO round changed", [
        ("ECO nets, ECO round's own view", "eco_view", "net", "eco_input"),
        ("ECO nets, placement estimate", "final_placement", "net", "eco_input"),
        ("ECO nets, global-route estimate", "final_global", "net", "eco_input"),
        ("ECO nets, flow extraction", "final_flow", "net", "eco_input"),
    ]),
]


def inputs(sessions_list):
    needed = []
    for _, database, _, parasitics in sessions_list:
        needed.append(Path(database))
        if isinstance(parasitics, Path):
            needed.append(parasitics)
    return sorted(set(needed))


def run_session(tool, name, database, stage, parasitics, dumps):
    out = dumps / f"{name}.tsv"
    log = dumps / f"{name}.log"
    if out.exists():
        out.unlink()
    env = dict(os.environ, SLEW_GAP_DB=str(database), SLEW_GAP_STAGE=stage,
               SLEW_GAP_PARASITICS=str(parasitics), SLEW_GAP_OUT=str(out))
    if name == LONG_RUN_SESSION:
        runs = dumps / "long_runs.tsv"
        if runs.exists():
            runs.unlink()
        env["SLEW_GAP_RUNS"] = str(runs)
    with open(log, "w") as stream:
        status = subprocess.run(tool + [str(SCRIPT)], env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise GapError(f"session {name} ended with {status}, see {log}:\n" + "\n".join(tail))
    return name


class Dump:
    """Pins of one session: cell, place, net, direction, clock and slew, with each net's pins."""

    def __init__(self, path):
        if not path.exists():
            raise GapError(f"no dump {path}")
        self.pins = {}
        self.nets = {}
        unannotated = set()
        rows = None
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["pin", "cell", "place", "net", "direction", "clock", "slew"]:
                raise GapError(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "unannotated" and len(fields) == 2:
                    unannotated.add(fields[1].replace("\\", ""))
                    continue
                if fields[0] == "end" and len(fields) == 2:
                    rows = int(fields[1])
                    continue
                if len(fields) != 7 or rows is not None:
                    raise GapError(f"{path}:{number}: cannot read the line")
                pin, cell, place, net, direction, clock, slew = fields
                try:
                    value = float(slew)
                except ValueError:
                    raise GapError(f"{path}:{number}: no slew at {pin} ({slew!r})") from None
                if not math.isfinite(value) or value < 0:
                    raise GapError(f"{path}:{number}: slew {slew} at {pin}")
                self.pins[pin] = (cell, place, net, direction, clock == "1", value)
                self.nets.setdefault(net, []).append(pin)
        if rows is None:
            raise GapError(f"{path}: no end line, so the session did not finish")
        if rows != len(self.pins):
            raise GapError(f"{path}: {len(self.pins)} pins read of {rows}")
        self.excluded_nets = {self.pins[pin][2] for pin in unannotated if pin in self.pins}
        if len(self.excluded_nets) != len(unannotated):
            raise GapError(f"{path}: unannotated drivers that the dump does not hold")
        loaded = sorted(net for net in self.excluded_nets if len(self.nets[net]) > 1)
        if loaded:
            raise GapError(f"{path}: {len(loaded)} nets with loads have no parasitics, such as {loaded[0]}")
        self.signatures = {net: tuple(sorted((pin, self.pins[pin][0]) for pin in pins)) for net, pins in self.nets.items()}
        self.places = {net: tuple(sorted((pin, self.pins[pin][1]) for pin in pins)) for net, pins in self.nets.items()}

    def constant(self, net):
        return any(self.pins[pin][0].startswith("TIE") and self.pins[pin][3] == "output" for pin in self.nets[net])


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low, high = math.floor(position), math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def shares(reference, other, pin, mode="net"):
    """Whether the other session has this pin on the same net, with the same pins and cells."""
    net = reference.pins[pin][2]
    found = other.pins.get(pin)
    same = (found is not None and found[2] == net and net not in other.excluded_nets
            and other.signatures.get(net) == reference.signatures[net])
    if same and mode == "still":
        same = other.places[net] == reference.places[net]
    return same


def compare(reference, estimate, mode, outside, name):
    """Gaps (extracted - estimated) at data pins that both sessions see on the same net."""
    gaps, relative, compared, unmatched = [], [], 0, []
    for pin, (cell, place, net, direction, clock, extracted) in reference.pins.items():
        if clock or net in reference.excluded_nets:
            continue
        if outside is not None and shares(reference, outside, pin):
            continue
        other = estimate.pins.get(pin)
        same = shares(reference, estimate, pin, mode)
        if not same:
            unmatched.append(extracted)
            continue
        estimated = other[5]
        if extracted == 0 or estimated == 0:
            if reference.constant(net) or estimate.constant(net):
                continue
            raise GapError(f"{name}: zero slew at {pin}, which no tie cell drives")
        compared += 1
        if extracted > THRESHOLD_PS:
            gaps.append((extracted - estimated, pin, estimated, extracted))
            relative.append(extracted / estimated - 1)
    if (not compared or not gaps) and outside is None:
        raise GapError(f"{name}: no data pin above {THRESHOLD_PS:.0f} ps compared")
    return gaps, relative, compared, unmatched


def net_capacitances(path):
    """Total capacitance of each net in a SPEF, by net name."""
    names, totals, in_map = {}, {}, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                totals[names.get(key, key.replace("\\", ""))] = float(total)
    if not totals:
        raise GapError(f"{path}: no net read")
    return totals


def capacitance_lines(flow_spef, signoff_spef):
    flow, signoff = net_capacitances(flow_spef), net_capacitances(signoff_spef)
    ratios = [signoff[net] / flow[net] - 1 for net in flow if net in signoff and flow[net] > 0]
    if not ratios:
        raise GapError("no net in both SPEF files")
    spread = " ".join(f"{name} {100 * percentile(ratios, share):+.1f}%"
                      for name, share in (("p1", 0.01), ("p5", 0.05), ("median", 0.5), ("p95", 0.95), ("p99", 0.99)))
    return [f"Net capacitance, {signoff_spef.name} against {flow_spef.name}: {len(ratios)} nets, "
            f"total capacitance of a net in sign-off's extraction against the flow's: {spread}", ""]


def read_long_runs(path):
    """Layers, length bound and the long runs of the final layout: net, wire on the layers and pin box (um)."""
    if not path.exists():
        raise GapError(f"no long-run list {path}")
    runs, count = {}, None
    with open(path) as stream:
        first = stream.readline().rstrip("\n").split("\t")
        if len(first) != 4 or first[0] != "layers" or first[2] != "length":
            raise GapError(f"{path}: unexpected first line {first}")
        try:
            bound = float(first[3])
        except ValueError:
            raise GapError(f"{path}: no length bound ({first[3]!r})") from None
        layers = first[1].split()
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net", "upper", "pins"]:
            raise GapError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=3):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit() and count is None:
                count = int(fields[1])
                continue
            if len(fields) != 3 or count is not None:
                raise GapError(f"{path}:{number}: cannot read the line")
            try:
                upper, pins = float(fields[1]), float(fields[2])
            except ValueError:
                raise GapError(f"{path}:{number}: no length for {fields[0]}") from None

            # The database escapes the brackets in a name, and the timer's dumps do not.
            net = fields[0].replace("\\", "")
            if upper < bound or net in runs:
                raise GapError(f"{path}:{number}: {net} listed twice or under {bound:g} um")
            runs[net] = (upper, pins)
    if count is None:
        raise GapError(f"{path}: no end line, so the session did not finish")
    if count != len(runs):
        raise GapError(f"{path}: {len(runs)} long runs read of {count}")
    if not runs:
        raise GapError(f"{path}: no long run")
    return layers, bound, runs


def net_slew(dump, net, name):
    """Driver cell and worst load slew of a net, where a port that drives counts as the driver."""
    drivers, loads = [], []
    for pin in dump.nets[net]:
        cell, _, _, direction, _, slew = dump.pins[pin]
        if direction not in ("input", "output"):
            raise GapError(f"{name}: {direction} pin {pin} on long run {net}")
        if (direction == "output") != (cell == "port"):
            drivers.append(cell)
        else:
            loads.append(slew)
    if len(drivers) != 1 or not loads:
        raise GapError(f"{name}: long run {net} has {len(drivers)} drivers and {len(loads)} loads")
    return drivers[0], max(loads)


def long_run_lines(path, reference, flow):
    layers, bound, runs = read_long_runs(path)
    rows = []
    for net, (upper, pins) in runs.items():
        for dump, name in ((reference, LONG_RUN_SESSION), (flow, LONG_RUN_FLOW)):
            if net not in dump.nets or net in dump.excluded_nets:
                raise GapError(f"{name}: long run {net} is not an annotated net of the session")
        if flow.signatures[net] != reference.signatures[net]:
            raise GapError(f"long run {net} has other pins or cells in {LONG_RUN_FLOW} than in {LONG_RUN_SESSION}")
        driver, extracted = net_slew(reference, net, LONG_RUN_SESSION)
        _, estimated = net_slew(flow, net, LONG_RUN_FLOW)
        if estimated <= 0:
            raise GapError(f"{LONG_RUN_FLOW}: zero slew on long run {net}")
        rows.append((extracted, net, driver, upper, pins, estimated))
    rows.sort(key=lambda row: (-row[0], row[1]))
    largest = max(rows, key=lambda row: row[0] - row[5])
    near = sum(1 for row in rows if row[4] < bound)
    wire = " and ".join(layers)
    width = max(len(row[1]) for row in rows[:WORST_RUNS])
    lines = [
        f"Long runs (at least {bound:g} um of wire on {wire} in final.odb), "
        f"by sign-off's slew: flow = {LONG_RUN_FLOW} (7_eco.spef), sign-off = {LONG_RUN_SESSION} (SS.spef), "
        "slew = worst load pin",
        f"{'net':{width}s} {'driver':24s} {'wire um':>8s} {'flow ps':>8s} {'sign-off':>8s} {'gap ps':>7s} {'gap %':>7s}",
    ]
    for extracted, net, driver, upper, _, estimated in rows[:WORST_RUNS]:
        lines.append(f"{net:{width}s} {driver:24s} {upper:8.1f} {estimated:8.2f} {extracted:8.2f} "
                     f"{extracted - estimated:7.2f} {100 * (extracted / estimated - 1):6.1f}%")
    lines += [
        f"Long runs: {len(rows)} nets, largest gap {largest[0] - largest[5]:.2f} ps "
        f"({100 * (largest[0] / largest[5] - 1):.1f}%) on {largest[1]}, "
        f"{near} with their pins within {bound:g} um, which the ECO's long-run step passes over",
        "",
    ]
    return lines


def margin(gap_ps):
    """Slew margin in percent of the limit that covers this gap, rounded up to 0.1%."""
    return max(0.0, math.ceil(1000 * gap_ps / LIMIT_PS) / 10)


def report(plan, dumps, out, flow_spef, signoff_spef):
    cache = {}

    def loaded(session):
        if session not in cache:
            cache[session] = Dump(dumps / f"{session}.tsv")
        return cache[session]

    reference = loaded("signoff")
    session_lines = ["Sessions (worst setup slack at SS as each session reads it)"]
    for name, database, stage, parasitics in plan:
        log = dumps / f"{name}.log"
        found = re.search(r"worst slack max (\S+)", log.read_text(errors="replace")) if log.exists() else None
        if not found:
            raise GapError(f"no worst slack in {log}")
        source = parasitics.name if isinstance(parasitics, Path) else parasitics
        session_lines.append(f"    {name:16s} {database.name:22s} {source:14s} {found.group(1)} ps")
    data = [value for value in reference.pins.values() if not value[4] and value[2] not in reference.excluded_nets]
    worst = max(data, key=lambda value: value[5])
    worst_pin = next(pin for pin, value in reference.pins.items() if value is worst)
    lines = [
        "Slew gap at SS: sign-off extraction (SS.spef on final.odb) less each stage's own estimate",
        f"Data pins only. Gap statistics over pins above {THRESHOLD_PS:.0f} ps in sign-off's extraction; "
        f"shares are of the {LIMIT_PS:.0f} ps limit.",
        f"Margin (all) covers every such pin's gap, margin (all but {FEW}) all but the {FEW} largest.",
        "",
        f"Sign-off extraction: {len(data)} data pins, worst {worst[5]:.2f} ps at {worst_pin}, "
        f"{sum(1 for value in data if value[5] > THRESHOLD_PS)} above {THRESHOLD_PS:.0f} ps, "
        f"{len(reference.excluded_nets)} nets without parasitics left out",
        "",
    ] + session_lines + [""]
    heading = (f"{'estimate':38s} {'compared':>9s} {'>50ps':>6s} {'median':>7s} {'p95':>6s} {'p99':>6s} "
               f"{'p99.9':>6s} {'max':>6s} {'rel med':>8s} {'rel max':>8s} {'margin':>7s} {'all-3':>6s} "
               f"{'other':>7s} {'worst':>6s}")
    details = []
    for section, rows in COMPARISONS:
        lines += [section, heading]
        for label, session, mode, outside in rows:
            estimate = loaded(session)
            gaps, relative, compared, unmatched = compare(reference, estimate, mode,
                                                          outside and loaded(outside), label)
            if not gaps:
                lines.append(f"{label:38s} {compared:9d} {0:6d}  none above {THRESHOLD_PS:.0f} ps")
                continue
            values = sorted(gap for gap, *_ in gaps)
            stats = [percentile(values, share) for _, share in PERCENTILES] + [values[-1]]
            spare = values[-FEW - 1] if len(values) > FEW else values[0]
            lines.append(
                f"{label:38s} {compared:9d} {len(gaps):6d} {stats[0]:7.2f} " + " ".join(f"{value:6.2f}" for value in stats[1:])
                + f" {100 * percentile(relative, 0.5):7.1f}% {100 * max(relative):7.1f}%"
                + f" {margin(values[-1]):6.1f}% {margin(spare):5.1f}%"
                + f" {len(unmatched):7d} {max(unmatched, default=0):6.2f}")
            spread = " ".join(f"{name} {100 * value / LIMIT_PS:.1f}%" for (name, _), value in zip(PERCENTILES, stats))
            details.append(f"{label}: gap as share of the limit: {spread} max {100 * stats[-1] / LIMIT_PS:.1f}%")
            for gap, pin, estimated, extracted in sorted(gaps, reverse=True)[:FEW + 2]:
                details.append(f"    {gap:6.2f} ps  {pin}  estimate {estimated:.2f}  extracted {extracted:.2f}")
        lines.append("")
    lines += ["Gaps in ps; rel = extracted / estimated - 1; other = data pins on nets that the stage does not "
              "share with the final layout, worst = their worst extracted slew (ps)", ""]
    lines += capacitance_lines(flow_spef, signoff_spef)
    lines += long_run_lines(dumps / "long_runs.tsv", reference, loaded(LONG_RUN_FLOW))
    lines += ["Largest gaps"] + details
    out.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", type=Path, required=True, help="layout folder of the build")
    parser.add_argument("--parasitics", type=Path, required=True, help="sign-off's parasitics folder")
    parser.add_argument("--out", type=Path, required=True, help="folder for the dumps and report.txt")
    parser.add_argument("--tool", help="command that runs a Tcl script on a layout; without it the dumps are reused")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    args = parser.parse_args()

    plan = sessions(args.layout.resolve(), args.parasitics.resolve())
    dumps = args.out / "dumps"
    try:
        if args.tool:
            missing = [str(path) for path in inputs(plan) if not path.is_file()]
            if missing:
                raise GapError("missing input: " + ", ".join(missing))
            dumps.mkdir(parents=True, exist_ok=True)
            tool = shlex.split(args.tool)
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                runs = [pool.submit(run_session, tool, *step, dumps) for step in plan]
                try:
                    for run in runs:
                        print(f"slew gap: session {run.result()} done", flush=True)
                except GapError:
                    for run in runs:
                        run.cancel()
                    raise
        flow_spef, signoff_spef = plan[3][3], plan[0][3]
        for path in (flow_spef, signoff_spef):
            if not path.is_file():
                raise GapError(f"missing input: {path}")
        lines = report(plan, dumps, args.out / "report.txt", flow_spef, signoff_spef)
    except GapError as error:
        print(f"FAIL slew gap: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
