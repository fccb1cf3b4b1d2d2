#!/usr/bin/env python3
"""Register map view: a CSV file and a C header from the register table of the interface document."""

import argparse
import csv
import io
import os
import re
import sys
from dataclasses import dataclass, field

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DOCUMENT = os.path.join(ROOT, "doc", "interface.rst")
SECTION = "Register map"
COLUMNS = ("Address", "Register", "Field", "Bits", "Access", "Reset", "Description")
ACCESS_TYPES = ("RO", "RW", "W1C", "CMD")
REGISTER_BITS = 32
ADDRESS_BITS = 16
CSV_NAME = "fpn_corrector_regs.csv"
HEADER_NAME = "fpn_corrector_regs.h"
MACRO_PREFIX = "FPN"

NAME = re.compile(r"[A-Z][A-Z0-9_]*\Z")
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


def table_with_docutils(text, path):
    import docutils.core
    import docutils.nodes
    import docutils.utils

    try:
        tree = docutils.core.publish_doctree(text, source_path=path, settings_overrides={
            "report_level": 5, "halt_level": 3, "warning_stream": io.StringIO()})
    except docutils.utils.SystemMessage as error:
        raise MapError(f"the document does not parse: {str(error).splitlines()[0]}")

    title = tree.get("title", "")
    sections = [node for node in find(tree, docutils.nodes.section)
                if clean(node[0].astext()) == SECTION]
    if len(sections) != 1:
        raise MapError(f"{len(sections)} sections titled {SECTION}, expected one")
    section = sections[0]
    tables = [node for node in find(section, docutils.nodes.table)
              if node.parent is section]
    if len(tables) != 1:
        raise MapError(f"{len(tables)} tables in section {SECTION}, expected one")

    def cells(row):
        return [clean(entry.astext()) for entry in find(row, docutils.nodes.entry)]

    heads = list(find(tables[0], docutils.nodes.thead))
    if len(heads) != 1 or len(heads[0].children) != 1:
        raise MapError(f"the table of {SECTION} needs exactly one header row")
    header = cells(heads[0][0])
    body = next(iter(find(tables[0], docutils.nodes.tbody)))
    return title, header, [cells(row) for row in body.children]


def table_plain(text):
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

    starts = [index for index in range(len(lines)) if is_title(index) and lines[index].strip() == SECTION]
    if len(starts) != 1:
        raise MapError(f"{len(starts)} sections titled {SECTION}, expected one")
    end = next((index for index in range(starts[0] + 2, len(lines)) if is_title(index)), len(lines))
    section = list(range(starts[0] + 2, end))
    directives = [index for index in section if lines[index].strip().startswith(".. ")
                  and lines[index].strip().split("::")[0] in (".. list-table", ".. table", ".. csv-table")]
    if len(directives) != 1:
        raise MapError(f"{len(directives)} tables in section {SECTION}, expected one")
    if lines[directives[0]].strip() != ".. list-table::":
        raise MapError(f"the table of {SECTION} is not a list-table")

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
        raise MapError(f"the table of {SECTION} needs exactly one header row")
    if not rows:
        raise MapError(f"the table of {SECTION} has no rows")
    width = len(rows[0])
    for position, row in enumerate(rows[1:], start=1):
        if len(row) != width:
            raise MapError(f"row {position} has {len(row)} cells, the header {width}")
    return title, [clean(cell) for cell in rows[0]], [[clean(cell) for cell in row] for row in rows[1:]]


# Checking the rows

def number(text, what):
    if not NUMBER.match(text):
        raise MapError(f"bad number '{text}' in column {what}")
    return int(text.replace("_", ""), 0) if text.lower().startswith("0x") else int(text.replace("_", ""))


def build_map(header, rows):
    for name in COLUMNS:
        if name not in header:
            raise MapError(f"missing column {name} (the header has {', '.join(header)})")
    for name in header:
        if name not in COLUMNS:
            raise MapError(f"unknown column {name}")
        if header.count(name) > 1:
            raise MapError(f"column {name} appears twice")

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


def read_map(path=DOCUMENT, plain=False):
    """Registers of the table, in address order, and the document's title."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if not plain:
        try:
            import docutils  # noqa: F401
        except ImportError:
            plain = True
    title, header, rows = table_plain(text) if plain else table_with_docutils(text, path)
    if not title:
        raise MapError("the document has no title")
    return build_map(header, rows), title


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
    parser.add_argument("--plain", action="store_true", help="read the list-table without docutils")
    args = parser.parse_args(argv)

    try:
        registers, title = read_map(args.document, args.plain)
    except (MapError, OSError) as error:
        print(f"FAIL {args.document}: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    outputs = {CSV_NAME: write_csv(registers, title), HEADER_NAME: write_header(registers, title)}
    for name, text in outputs.items():
        with open(os.path.join(args.out, name), "w", encoding="utf-8", newline="\n") as handle:
            handle.write(text)
    fields = sum(len(register.fields) for register in registers)
    print(f"regmap: {len(registers)} registers, {fields} fields, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
