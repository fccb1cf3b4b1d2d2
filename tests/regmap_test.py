#!/usr/bin/env python3
"""The register map generator writes the committed views from the interface document and stops on broken copies of its table."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
GENERATOR = os.path.join(ROOT, "scripts", "regmap.py")
DOCUMENT = os.path.join(ROOT, "doc", "interface.rst")
COMMITTED = os.path.join(ROOT, "doc", "regmap")
VIEWS = ("fpn_corrector_regs.csv", "fpn_corrector_regs.h")


def row_span(text, register, field):
    """Start and end of the table row of one field."""
    match = re.search(rf"^   \* - 0x[0-9A-Fa-f]+\n     - {register}\n     - {field}\n", text, re.M)
    if match is None:
        raise ValueError(f"no row for {register}.{field} in the document")
    following = text.find("\n   * - ", match.end())
    end = text.index("\n\n", match.end()) if following < 0 else following
    return match.start(), end + 1


def change_cell(text, register, field, old, new):
    start, end = row_span(text, register, field)
    row = text[start:end]
    if f"- {old}\n" not in row:
        raise ValueError(f"no cell {old} in the row of {register}.{field}")
    return text[:start] + row.replace(f"- {old}\n", f"- {new}\n", 1) + text[end:]


def drop_bits_column(text):
    section = text.index("Register map\n============\n")
    head, table = text[:section], text[section:]
    table = table.replace(":widths: 9 15 15 8 7 12 34", ":widths: 9 15 15 7 12 42", 1)
    table = table.replace("     - Bits\n", "", 1)
    table = re.sub(r"^     - \[\d+(?::\d+)?\]\n", "", table, flags=re.M)
    return head + table


def duplicate_row(text, register, field):
    start, end = row_span(text, register, field)
    return text[:end] + text[start:end] + text[end:]


BROKEN = [
    ("a missing column", drop_bits_column, "missing column Bits"),
    ("a duplicate field", lambda text: duplicate_row(text, "CTRL", "TRACK_EN"), "duplicate field CTRL.TRACK_EN"),
    ("overlapping bits", lambda text: change_cell(text, "CTRL", "TRACK_EN", "[1]", "[0]"),
     "bits [0] overlap field CORRECT_EN [0]"),
    ("a reset wider than its field", lambda text: change_cell(text, "TRACK_SHIFT", "TRACK_SHIFT", "4", "16"),
     "wider than the field's 4 bits"),
    ("an unknown access type", lambda text: change_cell(text, "TREF", "TREF", "RW", "RWS"), "unknown access type 'RWS'"),
    ("a bad number", lambda text: change_cell(text, "TEMP", "TEMP", "0x018", "0x01G"), "bad number '0x01G'"),
    ("a duplicate address", lambda text: change_cell(text, "BLACK_DEFAULT", "BLACK_DEFAULT", "0x00C", "0x008"),
     "duplicate address 0x008"),
]


def generate(document, folder, plain):
    command = [sys.executable, GENERATOR, document, "--out", folder] + (["--plain"] if plain else [])
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    with open(DOCUMENT, encoding="utf-8") as handle:
        text = handle.read()

    passed = failed = 0

    def verdict(ok, label, output=""):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"PASS {label}")
        else:
            failed += 1
            print(f"FAIL {label}")
            if output:
                print("\n".join("     " + line for line in output.splitlines()[-10:]))

    with tempfile.TemporaryDirectory() as folder:
        for plain in (False, True):
            reader = "plain reader" if plain else "docutils reader"

            out = os.path.join(folder, f"good_{int(plain)}")
            code, output = generate(DOCUMENT, out, plain)
            same = code == 0
            for name in VIEWS:
                built = os.path.join(out, name)
                with open(os.path.join(COMMITTED, name), encoding="utf-8") as handle:
                    committed = handle.read()
                same = same and os.path.exists(built) and open(built, encoding="utf-8").read() == committed
            verdict(same, f"{reader}: the document gives the committed views", output)

            for label, breaks, message in BROKEN:
                copy = os.path.join(folder, "interface.rst")
                with open(copy, "w", encoding="utf-8") as handle:
                    handle.write(breaks(text))
                out = os.path.join(folder, f"bad_{int(plain)}")
                code, output = generate(copy, out, plain)
                ok = code != 0 and output.startswith("FAIL") and message in output
                verdict(ok, f"{reader}: a table with {label} fails", output)
                if ok:
                    print(f"     {output.splitlines()[0].replace(copy, 'copy')}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
