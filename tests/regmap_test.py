#!/usr/bin/env python3
"""The register map generator writes the committed views, and revisions 01 and 02 from their rows, and stops on broken copies of its tables."""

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


def row_span(text, first, register, field):
    """Start and end of the table row that begins with cells first, any, ..., register and field."""
    match = re.search(rf"^   \* - {first}\n(?:     - [^\n]*\n)*?     - {register}\n     - {field}\n", text, re.M)
    if match is None:
        raise ValueError(f"no row {first} for {register}.{field} in the document")
    ends = [position for position in (text.find("\n   * - ", match.end()), text.find("\n\n", match.end()))
            if position >= 0]
    end = min(ends) + 1 if ends else len(text)
    return match.start(), end


def edit_row(text, span, old, new):
    start, end = span
    row = text[start:end]
    if f"- {old}\n" not in row:
        raise ValueError(f"no cell {old} in the row at offset {start}")
    cell = f"- {new}\n" if new else "-\n"
    return text[:start] + row.replace(f"- {old}\n", cell, 1) + text[end:]


def change_cell(text, register, field, old, new):
    return edit_row(text, row_span(text, "0x[0-9A-Fa-f]+", register, field), old, new)


def change_revision(text, revision, register, field, old, new):
    return edit_row(text, row_span(text, revision, register, field), old, new)


def revisions_part(text):
    start = text.index("Revisions\n=========\n")
    return text[:start], text[start:]


def drop_bits_column(text):
    section = text.index("Register map\n============\n")
    head, table = text[:section], text[section:]
    table = table.replace(":widths: 9 15 15 8 7 12 34", ":widths: 9 15 15 7 12 42", 1)
    table = table.replace("     - Bits\n", "", 1)
    table = re.sub(r"^     - \[\d+(?::\d+)?\]\n", "", table, flags=re.M)
    return head + table


def duplicate_row(text, register, field):
    start, end = row_span(text, "0x[0-9A-Fa-f]+", register, field)
    return text[:end] + text[start:end] + text[end:]


def duplicate_revision(text, revision, register, field):
    start, end = row_span(text, revision, register, field)
    return text[:end] + text[start:end] + text[end:]


def drop_revision(text, revision, register, field):
    start, end = row_span(text, revision, register, field)
    return text[:start] + text[end:]


def drop_releases_column(text):
    head, part = revisions_part(text)
    part = part.replace(":widths: 10 12 18 18 14 28", ":widths: 10 18 18 14 40", 1)
    part = part.replace("     - Releases\n", "", 1)
    part = re.sub(r"^(   \* - \d\d\n)     - [^\n]*\n", r"\1", part, flags=re.M)
    return head + part


def add_note_column(text):
    head, part = revisions_part(text)
    part = part.replace(":widths: 10 12 18 18 14 28", ":widths: 10 12 18 18 14 20 8", 1)
    part = part.replace("     - Description\n", "     - Description\n     - Note\n", 1)
    part = re.sub(r"^(   \* - \d\d\n(?:     - [^\n]*\n){5})", r"\1     - none\n", part, flags=re.M)
    return head + part


def rename_revisions(text):
    return text.replace("Revisions\n=========\n", "Changes\n=======\n", 1)


BROKEN = [
    ("a table with a missing column", drop_bits_column, "missing column Bits"),
    ("a table with a duplicate field", lambda text: duplicate_row(text, "CTRL", "TRACK_EN"),
     "duplicate field CTRL.TRACK_EN"),
    ("a table with overlapping bits", lambda text: change_cell(text, "CTRL", "TRACK_EN", "[1]", "[0]"),
     "bits [0] overlap field CORRECT_EN [0]"),
    ("a table with a reset wider than its field",
     lambda text: change_cell(text, "TRACK_SHIFT", "TRACK_SHIFT", "4", "16"),
     "wider than the field's 4 bits"),
    ("a table with an unknown access type", lambda text: change_cell(text, "TREF", "TREF", "RW", "RWS"),
     "unknown access type 'RWS'"),
    ("a table with a bad number", lambda text: change_cell(text, "TEMP", "TEMP", "0x018", "0x01G"),
     "bad number '0x01G'"),
    ("a table with a duplicate address",
     lambda text: change_cell(text, "BLACK_DEFAULT", "BLACK_DEFAULT", "0x00C", "0x008"),
     "duplicate address 0x008"),
    ("a document without a Revisions section", rename_revisions, "0 sections titled Revisions, expected one"),
    ("a Revisions table without the Releases column", drop_releases_column, "missing column Releases"),
    ("a Revisions table with an unknown column", add_note_column, "unknown column Note"),
    ("a revision row with an empty cell",
     lambda text: change_revision(text, "01", "STATUS", "MAP_MISSING", "a mapped line got no map", ""),
     "empty cell in column Description"),
    ("a revision row with a bad revision", lambda text: change_revision(text, "01", "ID", "ID", "01", "1"),
     "bad revision '1'"),
    ("a revision row with an unknown register", lambda text: change_revision(text, "01", "ID", "ID", "ID", "IDENT"),
     "unknown register IDENT"),
    ("a revision row with an unknown field",
     lambda text: change_revision(text, "01", "STATUS", "MAP_MISSING", "MAP_MISSING", "MAP_LOST"),
     "unknown field STATUS.MAP_LOST"),
    ("a revision row with a bad reset",
     lambda text: change_revision(text, "01", "ID", "ID", "0x4650_4E01", "0x4650_4G01"),
     "bad number '0x4650_4G01' in column Reset"),
    ("a revision row with a reset wider than its field",
     lambda text: change_revision(text, "01", "STATUS", "MAP_MISSING", "0", "2"), "wider than the field's 1 bits"),
    ("two rows of one revision for one field", lambda text: duplicate_revision(text, "01", "ID", "ID"),
     "a second row for ID.ID in revision 01"),
    ("a revision without a row that another lists",
     lambda text: drop_revision(text, "02", "MISSING_COUNT", "MISSING_COUNT"),
     "revision 02 has no row for MISSING_COUNT.MISSING_COUNT, which revision 03 lists"),
    ("a newest revision whose reset differs from the Register map table",
     lambda text: change_revision(text, "03", "ID", "ID", "0x4650_4E03", "0x4650_4E04"),
     "gives ID.ID reset 0x46504E04 against 0x46504E03"),
    ("a newest revision whose description differs from the Register map table",
     lambda text: change_revision(text, "03", "STATUS", "MAP_MISSING", "a mapped line with correction on got no map",
                                  "a mapped line got no map"),
     "gives STATUS.MAP_MISSING the description 'a mapped line got no map'"),
    ("a revision that the Revisions table does not list", lambda text: text,
     "revision 04 is not in the Revisions table, which lists 01, 02, 03", "--revision", "04"),
]


def generate(document, folder, plain, options=()):
    command = [sys.executable, GENERATOR, document, "--out", folder] + (["--plain"] if plain else []) + list(options)
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, (result.stdout + result.stderr).strip()


def read(path):
    if not os.path.exists(path):
        return ""
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def same_views(folder, committed):
    return all(os.path.exists(os.path.join(folder, name))
               and read(os.path.join(folder, name)) == read(os.path.join(committed, name)) for name in VIEWS)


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
            verdict(code == 0 and same_views(out, COMMITTED), f"{reader}: the document gives the committed views",
                    output)

            # Revision 03 by name, and the older revisions 02 and 01
            out = os.path.join(folder, f"rev03_{int(plain)}")
            code, output = generate(DOCUMENT, out, plain, ["--revision", "03"])
            verdict(code == 0 and same_views(out, COMMITTED), f"{reader}: --revision 03 gives the committed views",
                    output)
            out = os.path.join(folder, f"rev02_{int(plain)}")
            code, output = generate(DOCUMENT, out, plain, ["--revision", "02"])
            macro = re.compile(r"#define FPN_ID_RESET +0x46504E02u$", re.M)
            header = read(os.path.join(out, "fpn_corrector_regs.h"))
            table = read(os.path.join(out, "fpn_corrector_regs.csv"))
            ok = (code == 0 and macro.search(header) is not None
                  and "\nID,0x000,ID,[31:0],RO,0x46504E02," in table
                  and ",TRACK_RESTART,[2],RW,0x0,restart the tracker at the frame start at which the set becomes "
                      "active\n" in table)
            verdict(ok, f"{reader}: --revision 02 gives ID 0x46504E02 and revision 02's TRACK_RESTART", output)
            out = os.path.join(folder, f"rev01_{int(plain)}")
            code, output = generate(DOCUMENT, out, plain, ["--revision", "01"])
            macro = re.compile(r"#define FPN_ID_RESET +0x46504E01u$", re.M)
            header = read(os.path.join(out, "fpn_corrector_regs.h"))
            table = read(os.path.join(out, "fpn_corrector_regs.csv"))
            ok = (code == 0 and macro.search(header) is not None
                  and "\nID,0x000,ID,[31:0],RO,0x46504E01," in table
                  and ",MAP_MISSING,[3],W1C,0x0,a mapped line got no map\n" in table)
            verdict(ok, f"{reader}: --revision 01 gives ID 0x46504E01 and revision 01's MAP_MISSING", output)

            for label, breaks, message, *options in BROKEN:
                copy = os.path.join(folder, "interface.rst")
                with open(copy, "w", encoding="utf-8") as handle:
                    handle.write(breaks(text))
                out = os.path.join(folder, f"bad_{int(plain)}")
                code, output = generate(copy, out, plain, options)
                ok = code != 0 and output.startswith("FAIL") and message in output
                verdict(ok, f"{reader}: {label} fails", output)
                if ok:
                    print(f"     {output.splitlines()[0].replace(copy, 'copy')}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
