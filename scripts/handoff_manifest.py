#!/usr/bin/env python3
"""Manifest of the hand-off views: size and sha256 of each file, with the commit and each grade's sign-off run, SDCs and views."""

import argparse
import datetime
import hashlib
import json
import os
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def signoff_lines(signoff_dir, def_file, def_digest):
    report = signoff_dir / "report.json"
    if not report.is_file():
        return [f"sign-off run: none in {signoff_dir}"]
    data = json.loads(report.read_text())
    checks = data.get("checks", {})
    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    others = {}
    for name, check in checks.items():
        if check.get("status") != "pass":
            others.setdefault(check.get("status", "unknown"), []).append(name)
    counts = "; ".join([f"{len(passed)} passed"] + [f"{status}: {', '.join(names)}" for status, names in others.items()])
    # An ECO's run reads two final.def files (the frozen start and the ECO's own), so
    # the DEF is looked up by its path among the run's inputs.
    inputs = {os.path.normpath(name): digest for name, digest in data.get("inputs", {}).items()}
    judged = inputs.get(os.path.normpath(os.path.relpath(def_file)))
    if judged is None:
        same = "no input of the run at this path"
    elif judged == def_digest:
        same = "the same final.def"
    else:
        same = "another final.def, not this one"
    # The run's own sources, against this checkout, tell whether the run was made on this commit
    sources = sorted(name for name in inputs if not name.startswith("build" + os.sep))
    changed = [name for name in sources if not os.path.isfile(name) or sha256(name) != inputs[name]]
    made = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
    bars = "at the release bars" if data.get("release") else "not at the release bars"
    if changed:
        listed = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
        origin = f"{len(changed)} of its {len(sources)} source files differ from this checkout ({listed})"
    else:
        origin = f"all {len(sources)} of its source files as in this checkout"
    return [f"sign-off run: {signoff_dir}",
            f"sign-off verdict: {data.get('verdict', 'none')} {data.get('name', '')} ({counts})",
            f"sign-off made: {made:%Y-%m-%d %H:%M} UTC, {bars}, {origin}",
            f"sign-off judged: {same} ({def_file} sha256 {def_digest})"]


def grade_lines(grade, signoff_dir, sdcs, def_file, def_digest, names, top):
    """The sign-off run, SDCs and views of one grade, each line led by the grade."""
    lines = signoff_lines(signoff_dir, def_file, def_digest)
    lines.append("SDCs: " + ", ".join(f"sdc/{pathlib.Path(sdc).name}" for sdc in sdcs))
    views = [name for name in names if name.startswith((f"lib/{top}_{grade}_", f"reports/{grade}/"))]
    lines.append("views: " + (", ".join(views) if views else "none"))
    return [f"grade {grade}: {line}" for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/handoff")
    parser.add_argument("--def", dest="def_file", default="build/layout/final.def")
    parser.add_argument("--grade", nargs="+", action="append", required=True, metavar="GRADE RUN SDC",
                        help="a grade, the folder of its whole sign-off run and its SDCs")
    parser.add_argument("--top", default="fpn_corrector")
    parser.add_argument("--out", help="the manifest file; standard output without it")
    args = parser.parse_args()
    for grade in args.grade:
        if len(grade) < 3:
            parser.error(f"--grade {' '.join(grade)}: give the grade, its sign-off run and at least one SDC")

    handoff = pathlib.Path(args.handoff)
    out = pathlib.Path(args.out) if args.out else None
    files = []
    for path in sorted(handoff.rglob("*")):
        name = path.relative_to(handoff).as_posix()
        if name.split("/")[0] == "work" or not path.is_file() or (out and path.resolve() == out.resolve()):
            continue
        files.append((name, path.stat().st_size, sha256(path)))
    if not files:
        print(f"handoff_manifest: no files in {handoff}", file=sys.stderr)
        return 1

    commit = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain").splitlines()
    untracked = sum(line.startswith("??") for line in status)
    tree = "clean" if not status else f"not clean: {len(status) - untracked} changed, {untracked} untracked"
    lines = [f"# Hand-off views of {args.top}, written by scripts/handoff_manifest.py",
             f"commit: {commit} ({tree})"]
    def_digest = sha256(args.def_file)
    names = [name for name, _, _ in files]
    for grade, run, *sdcs in args.grade:
        lines += grade_lines(grade, pathlib.Path(run), sdcs, args.def_file, def_digest, names, args.top)
    lines.append("")
    width = max(len(str(size)) for _, size, _ in files)
    lines.append(f"{'sha256':64}  {'bytes':>{width}}  path")
    lines += [f"{digest}  {size:>{width}}  {name}" for name, size, digest in files]
    text = "\n".join(lines) + "\n"
    if out:
        out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
