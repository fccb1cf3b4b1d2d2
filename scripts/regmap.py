#!/usr/bin/env python3
"""Register map view of one revision: a CSV file and a C header from the register table of the interface document."""

import argparse
import csv
import io
import os
import re
import sys
from dataclasses import dataclass, field, replace

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DOCUMENT = os.path.join(ROOT, "doc", "interface.rst")
SECTION = "Register map"
COLUMNS = ("Address", "Register", "Field", "Bits", "Access", "Reset", "Description")
REVISIONS = "Revisions"
REVISION_COLUMNS = ("Revision", "Releases", "Register", "Field", "Reset", "Description")
REVISION = "03"  # revision of the RTL in rtl/
ACCESS_TYPES = ("RO", "RW", "W1C", "CMD")
REGISTER_BITS = 32
ADDRESS_BITS = 16
CSV_NAME = "fpn_corrector_regs.csv"
HEADER_NAME = "fpn_corrector_regs.h"
MACRO_PREFIX = "FPN"

NAME = re.compile(r"[A-Z][A-Z0-9_]*\Z")
REVISION_NAME = re.compile(r"[0-9]{2}\Z")
NUMBER = re.compile(r"(0[xX][0-9A-Fa-f](?:_?[0-9A-Fa-f])*|[0-9](?:_?[0-9])*)\Z")
BITS = re.compile(r"\[(\d+)(?::(\d+))?\]\Z")
ADORNMENT = re.compile(r"([=\-`:'\"~^_*+#<>.])\1{2,}\Z")


class MapError(Exception):
    pass


@dataclass(frozen=True)
class Field:
    register: str
    name: str
    high: int
    low: int
    access: str
    reset: int
    description: str

    @property
    def width(self):
        return self.high - self.low + 1

    @property
    def mask(self):
        return ((1 << self.width) - 1) << self.low

    @property
    def bits(self):
        return f"[{self.low}]" if self.high == self.low else f"[{self.high}:{self.low}]"


@dataclass
class Register:
    name: str
    address: int
    fields: list = field(default_factory=list)

    @property
    def reset(self):
        return sum(item.reset << item.low for item in self.fields)

    def mask_of(self, access):
        return sum(item.mask for item in self.fields if item.access == access)


# Reading the table

def clean(text):
    text = re.sub(r"``([^`]*)``", r"\1", text)
    text = re.sub(r"\*([^*]+)\*", r"\1", text)
    return " ".join(text.split())


def find(node, kind):
    """Descendants of a kind, with the older docutils name for the search."""
    search = getattr(node, "findall", None) or node.traverse
    return list(search(kind))


def tables_with_docutils(text, path, names):
    import docutils.core
    import docutils.nodes
    import docutils.utils

    try:
        tree = docutils.core.publish_doctree(text, source_path=path, settings_overrides={
            "report_level": 5, "halt_level": 3, "warning_stream": io.StringIO()})
    except docutils.utils.SystemMessage as error:
        raise MapError(f"the document does not parse: {str(error).splitlines()[0]}")

    def cells(row):
        return [clean(entry.astext()) for entry in find(row, docutils.nodes.entry)]

    def section_table(name):
        sections = [node for node in find(tree, docutils.nodes.section)
                    if clean(node[0].astext()) == name]
        if len(sections) != 1:
            raise MapError(f"{len(sections)} sections titled {name}, expected one")
        section = sections[0]
        tables = [node for node in find(section, docutils.nodes.table)
                  if node.parent is section]
        if len(tables) != 1:
            raise MapError(f"{len(tables)} tables in section {name}, expected one")

        heads = list(find(tables[0], docutils.nodes.thead))
        if len(heads) != 1 or len(heads[0].children) != 1:
            raise MapError(f"the table of {name} needs exactly one header row")
        header = cells(heads[0][0])
        body = next(iter(find(tables[0], docutils.nodes.tbody)), None)
        if body is None or not body.children:
            raise MapError(f"the table of {name} has no rows")
        return header, [cells(row) for row in body.children]

    return tree.get("title", ""), {name: section_table(name) for name in names}


def tables_plain(text, names):
    lines = text.splitlines()

    def is_title(index):
        return (index + 1 < len(lines) and lines[index].strip() and not lines[index].startswith(" ")
                and ADORNMENT.match(lines[index + 1].strip()) is not None
                and len(lines[index + 1].strip()) >= len(lines[index].strip()))

    title = ""
    for index in range(len(lines) - 1):
        if is_title(index) and index > 0 and ADORNMENT.match(lines[index - 1].strip()):
            title = lines[index].strip()
            break

    def section_table(name):
        starts = [index for index in range(len(lines)) if is_title(index) and lines[index].strip() == name]
        if len(starts) != 1:
            raise MapError(f"{len(starts)} sections titled {name}, expected one")
        end = next((index for index in range(starts[0] + 2, len(lines)) if is_title(index)), len(lines))
        section = list(range(starts[0] + 2, end))
        directives = [index for index in section if lines[index].strip().startswith(".. ")
                      and lines[index].strip().split("::")[0] in (".. list-table", ".. table", ".. csv-table")]
        if len(directives) != 1:
            raise MapError(f"{len(directives)} tables in section {name}, expected one")
        if lines[directives[0]].strip() != ".. list-table::":
            raise MapError(f"the table of {name} is not a list-table")

        header_rows = None
        rows = []
        base = None
        for index in range(directives[0] + 1, end):
            line = lines[index]
            stripped = line.strip()
            indent = len(line) - len(line.lstrip(" "))
            number = index + 1
            if not stripped:
                continue
            if indent == 0:
                break
            if base is None and stripped.startswith(":"):
                option = re.match(r":([a-z-]+):\s*(.*)\Z", stripped)
                if option is None:
                    raise MapError(f"line {number}: cannot read the table option '{stripped}'")
                if option.group(1) == "header-rows":
                    header_rows = option.group(2)
                continue
            if base is None:
                base = indent
            if indent == base and re.match(r"\* -( |\Z)", stripped):
                rows.append([stripped[3:].strip()])
            elif indent == base + 2 and re.match(r"-( |\Z)", stripped) and rows:
                rows[-1].append(stripped[1:].strip())
            elif indent >= base + 4 and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
            else:
                raise MapError(f"line {number}: cannot read '{stripped}' as a row or cell of the list-table")
        if header_rows != "1":
            raise MapError(f"the table of {name} needs exactly one header row")
        if len(rows) < 2:
            raise MapError(f"the table of {name} has no rows")
        width = len(rows[0])
        for position, row in enumerate(rows[1:], start=1):
            if len(row) != width:
                raise MapError(f"row {position} of the {name} table has {len(row)} cells, the header {width}")
        return [clean(cell) for cell in rows[0]], [[clean(cell) for cell in row] for row in rows[1:]]

    return title, {name: section_table(name) for name in names}


# Checking the rows

def number(text, what):
    if not NUMBER.match(text):
        raise MapError(f"bad number '{text}' in column {what}")
    return int(text.replace("_", ""), 0) if text.lower().startswith("0x") else int(text.replace("_", ""))


def check_columns(header, columns):
    for name in columns:
        if name not in header:
            raise MapError(f"missing column {name} (the header has {', '.join(header)})")
    for name in header:
        if name not in columns:
            raise MapError(f"unknown column {name}")
        if header.count(name) > 1:
            raise MapError(f"column {name} appears twice")


def build_map(header, rows):
    check_columns(header, COLUMNS)

    registers = {}
    by_address = {}
    for position, cells in enumerate(rows, start=1):
        row = dict(zip(header, cells))
        label = f"row {position} ({row['Register'] or '?'}.{row['Field'] or '?'})"
        try:
            for name in COLUMNS:
                if not row[name]:
                    raise MapError(f"empty cell in column {name}")
            for name in ("Register", "Field"):
                if not NAME.match(row[name]):
                    raise MapError(f"bad name '{row[name]}' in column {name}")

            address = number(row["Address"], "Address")
            if address % 4 or address >= 1 << ADDRESS_BITS:
                raise MapError(f"address {row['Address']} is not a 32-bit word of the {ADDRESS_BITS}-bit space")

            bits = BITS.match(row["Bits"])
            if not bits:
                raise MapError(f"bad bits '{row['Bits']}', expected [HIGH:LOW] or [BIT]")
            high = int(bits.group(1))
            low = int(bits.group(2)) if bits.group(2) is not None else high
            if low > high or high >= REGISTER_BITS:
                raise MapError(f"bits {row['Bits']} are not a range inside {REGISTER_BITS} bits")

            access = row["Access"]
            if access not in ACCESS_TYPES:
                raise MapError(f"unknown access type '{access}' (known: {', '.join(ACCESS_TYPES)})")

            reset = number(row["Reset"], "Reset")
            if reset >> (high - low + 1):
                raise MapError(f"reset value {row['Reset']} is wider than the field's {high - low + 1} bits")

            item = Field(row["Register"], row["Field"], high, low, access, reset, row["Description"])
            register = registers.get(item.register)
            if register is None:
                if address in by_address:
                    raise MapError(f"duplicate address 0x{address:03X}, already register {by_address[address].name}")
                register = Register(item.register, address)
                registers[item.register] = register
                by_address[address] = register
            elif register.address != address:
                raise MapError(f"register {item.register} is also at 0x{register.address:03X}")
            for other in register.fields:
                if other.name == item.name:
                    raise MapError(f"duplicate field {item.register}.{item.name}")
                if other.mask & item.mask:
                    raise MapError(f"bits {item.bits} overlap field {other.name} {other.bits}")
            register.fields.append(item)
        except MapError as error:
            raise MapError(f"{label}: {error}")

    result = sorted(registers.values(), key=lambda register: register.address)
    for register in result:
        register.fields.sort(key=lambda item: item.low)
    macro_names(result)
    return result


def read_revisions(registers, header, rows):
    """Reset and description of each differing field, by revision and by register and field name."""
    try:
        check_columns(header, REVISION_COLUMNS)
    except MapError as error:
        raise MapError(f"table of {REVISIONS}: {error}")
    fields = {(register.name, item.name): item for register in registers for item in register.fields}

    revisions = {}
    for position, cells in enumerate(rows, start=1):
        row = dict(zip(header, cells))
        label = (f"{REVISIONS} row {position} "
                 f"({row['Revision'] or '?'} {row['Register'] or '?'}.{row['Field'] or '?'})")
        try:
            for name in REVISION_COLUMNS:
                if not row[name]:
                    raise MapError(f"empty cell in column {name}")
            if not REVISION_NAME.match(row["Revision"]):
                raise MapError(f"bad revision '{row['Revision']}', expected two digits")
            if not any(register.name == row["Register"] for register in registers):
                raise MapError(f"unknown register {row['Register']}")
            item = fields.get((row["Register"], row["Field"]))
            if item is None:
                raise MapError(f"unknown field {row['Register']}.{row['Field']}")
            reset = number(row["Reset"], "Reset")
            if reset >> item.width:
                raise MapError(f"reset value {row['Reset']} is wider than the field's {item.width} bits")
            changes = revisions.setdefault(row["Revision"], {})
            if (item.register, item.name) in changes:
                raise MapError(f"a second row for {item.register}.{item.name} in revision {row['Revision']}")
            changes[item.register, item.name] = (reset, row["Description"])
        except MapError as error:
            raise MapError(f"{label}: {error}")

    # Same fields in every revision
    listed = {key: revision for revision, changes in revisions.items() for key in changes}
    for revision, changes in sorted(revisions.items()):
        for key, other in sorted(listed.items()):
            if key not in changes:
                raise MapError(f"revision {revision} has no row for {'.'.join(key)}, which revision {other} lists")

    # The Register map table is the newest revision
    newest = max(revisions, key=int)
    for key, (reset, description) in sorted(revisions[newest].items()):
        item = fields[key]
        if reset != item.reset:
            raise MapError(f"revision {newest} is the newest and must match the {SECTION} table, "
                           f"but gives {'.'.join(key)} reset 0x{reset:X} against 0x{item.reset:X}")
        if description != item.description:
            raise MapError(f"revision {newest} is the newest and must match the {SECTION} table, "
                           f"but gives {'.'.join(key)} the description '{description}' against '{item.description}'")
    return revisions


def apply_revision(registers, revisions, revision):
    if revision not in revisions:
        raise MapError(f"revision {revision} is not in the {REVISIONS} table, "
                       f"which lists {', '.join(sorted(revisions))}")
    changes = revisions[revision]
    for register in registers:
        for position, item in enumerate(register.fields):
            if (register.name, item.name) in changes:
                reset, description = changes[register.name, item.name]
                register.fields[position] = replace(item, reset=reset, description=description)
    return registers


def stem(register, item=None):
    """Macro stem of a register, or of a field, which a register of one field of its own name shares."""
    base = f"{MACRO_PREFIX}_{register.name}"
    if item is None or (item.name == register.name and len(register.fields) == 1):
        return base
    return f"{base}_{item.name}"


def macro_names(registers):
    names = []
    for register in registers:
        names += [f"{stem(register)}_OFFSET", f"{stem(register)}_RESET"]
        for item in register.fields:
            names += [f"{stem(register, item)}_SHIFT", f"{stem(register, item)}_MASK"]
    for name in names:
        if names.count(name) > 1:
            raise MapError(f"two header macros would be named {name}")
    return names


def read_map(path=DOCUMENT, plain=False, revision=REVISION):
    """Registers of one revision, in address order, and the document's title."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if not plain:
        try:
            import docutils  # noqa: F401
        except ImportError:
            plain = True
    names = (SECTION, REVISIONS)
    title, tables = tables_plain(text, names) if plain else tables_with_docutils(text, path, names)
    if not title:
        raise MapError("the document has no title")
    registers = build_map(*tables[SECTION])
    revisions = read_revisions(registers, *tables[REVISIONS])
    return apply_revision(registers, revisions, revision), title


# Writing the views

def origin(title):
    return f'Generated by scripts/regmap.py from the {SECTION} table of "{title}". Do not edit.'


def write_csv(registers, title):
    buffer = io.StringIO()
    buffer.write(f"# {origin(title)}\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["register", "address", "field", "bits", "access", "reset", "description"])
    for register in registers:
        for item in register.fields:
            writer.writerow([register.name, f"0x{register.address:03X}", item.name, item.bits, item.access,
                             f"0x{item.reset:X}", item.description])
    return buffer.getvalue()


def write_header(registers, title):
    guard = os.path.splitext(HEADER_NAME)[0].upper() + "_H"
    width = max(len(name) for name in macro_names(registers)) + 1

    def define(name, value):
        return f"#define {name:<{width}}{value}"

    lines = [f"/* {origin(title)} */", "", f"#ifndef {guard}", f"#define {guard}", "",
             "/* Byte offsets of the 32-bit registers and their values after reset. Each field has its",
             "   shift and its mask in place, and bits outside the fields read 0 and ignore writes. */"]
    for register in registers:
        lines += ["", f"/* {register.name} */",
                  define(f"{stem(register)}_OFFSET", f"0x{register.address:03X}u"),
                  define(f"{stem(register)}_RESET", f"0x{register.reset:08X}u")]
        for item in register.fields:
            note = item.description.replace("*/", "* /")
            lines += [f"/* {item.name} {item.bits} {item.access}, reset 0x{item.reset:X}: {note} */",
                      define(f"{stem(register, item)}_SHIFT", f"{item.low}u"),
                      define(f"{stem(register, item)}_MASK", f"0x{item.mask:08X}u")]
    lines += ["", f"#endif /* {guard} */", ""]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("document", nargs="?", default=DOCUMENT)
    parser.add_argument("--out", required=True, help="folder for the CSV file and the C header")
    parser.add_argument("--plain", action="store_true", help="read the list-tables without docutils")
    parser.add_argument("--revision", default=REVISION, help="revision of the views (default %(default)s)")
    args = parser.parse_args(argv)

    try:
        registers, title = read_map(args.document, args.plain, args.revision)
    except (MapError, OSError) as error:
        print(f"FAIL {args.document}: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    outputs = {CSV_NAME: write_csv(registers, title), HEADER_NAME: write_header(registers, title)}
    for name, text in outputs.items():
        with open(os.path.join(args.out, name), "w", encoding="utf-8", newline="\n") as handle:
            handle.write(text)
    fields = sum(len(register.fields) for register in registers)
    print(f"regmap: revision {args.revision}, {len(registers)} registers, {fields} fields, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
