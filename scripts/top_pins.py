#!/usr/bin/env python3
# ==============================================================
# top_pins.py   Pin table of a top abstract, and its comparison
# ==============================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

COLUMNS = ["pin", "direction", "use", "layer", "x0", "y0", "x1", "y1", "edge", "order"]
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')


class LefError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(value):
    return f"{value.normalize():f}"


# --------------------------------------------------------------
# LEF reader
# --------------------------------------------------------------


class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.items = []
        for line_number, line in enumerate(lines, 1):
            self.items.extend((word, line_number) for word in TOKEN.findall(line) if not word.startswith("#"))
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def next(self):
        if self.done():
            self.fail("unexpected end of file")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def statement(self):
        """The words up to the next ';', which is consumed."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def block(self, name):
        """Skips statements up to END (and END name, if a name is given)."""
        while True:
            word = self.next()
            if word == "END":
                if name is not None and self.next() != name:
                    self.fail(f"END of {name} expected")
                return
            self.statement()


def decimals(reader, words, count, what):
    if len(words) != count:
        reader.fail(f"{what} with {len(words)} values, {count} expected")
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        reader.fail(f"{what} with a value that is not a number: {' '.join(words)}")


def read_port(reader, pin):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement()
        if word == "LAYER":
            if len(words) != 1:
                reader.fail(f"pin {pin['name']}: unparsed LAYER statement: LAYER {' '.join(words)}")
            layer = words[0]
        elif word == "RECT":
            if layer is None:
                reader.fail(f"pin {pin['name']}: RECT before any LAYER")
            x0, y0, x1, y1 = decimals(reader, words, 4, f"pin {pin['name']}: RECT")
            pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            reader.fail(f"pin {pin['name']}: unparsed PORT statement: {word} {' '.join(words)}")


def read_pin(reader):
    pin = {"name": reader.next(), "direction": "-", "use": "-", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != pin["name"]:
                reader.fail(f"END {pin['name']} expected")
            return pin
        if word == "PORT":
            read_port(reader, pin)
            continue
        words = reader.statement()
        if word in ("DIRECTION", "USE") and len(words) == 1:
            pin[word.lower()] = words[0]
        else:
            reader.fail(f"pin {pin['name']}: unparsed statement: {word} {' '.join(words)}")


def read_macro(reader):
    macro = {"name": reader.next(), "size": None, "pins": []}
    names = set()
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != macro["name"]:
                reader.fail(f"END {macro['name']} expected")
            break
        if word == "PIN":
            pin = read_pin(reader)
            if pin["name"] in names:
                reader.fail(f"pin {pin['name']} defined twice")
            names.add(pin["name"])
            macro["pins"].append(pin)
        elif word == "OBS":
            reader.block(None)
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"unparsed SIZE statement: SIZE {' '.join(words)}")
            macro["size"] = tuple(decimals(reader, [words[0], words[2]], 2, "SIZE"))
        elif word == "ORIGIN":
            # Shapes are read as offsets from the lower left corner, which
            # holds only for the origin at 0 0.
            if any(value != 0 for value in decimals(reader, reader.statement(), 2, "ORIGIN")):
                reader.fail("macro origin other than 0 0")
        elif word in MACRO_STATEMENTS:
            reader.statement()
        else:
            reader.fail(f"unparsed macro statement: {word}")
    if macro["size"] is None:
        reader.fail(f"macro {macro['name']} has no SIZE")
    return macro


def read_lef(path):
    reader = Tokens(path)
    macros = []
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            macros.append(read_macro(reader))
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END LIBRARY expected")
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.block(word)
        else:
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, exactly one expected")
    return macros[0]


# --------------------------------------------------------------
# Pin table
# --------------------------------------------------------------


# A shape is on each side of the outline that it reaches. A supply strap
# across the whole height is on N and S (edge NS) and a corner shape on
# two sides (SW), and each such class is ordered on its own.
def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    sides = ("N" if y1 >= height else "") + ("S" if y0 <= 0 else "") \
        + ("E" if x1 >= width else "") + ("W" if x0 <= 0 else "")
    return sides or "inside"


def table_rows(macro):
    rows = []
    for pin in macro["pins"]:
        common = {"pin": pin["name"], "direction": pin["direction"], "use": pin["use"]}
        if not pin["shapes"]:
            rows.append(dict(common, layer="-", rect=None, edge="-", order="-"))
        for layer, rect in pin["shapes"]:
            rows.append(dict(common, layer=layer, rect=rect, edge=edge_of(rect, macro["size"]), order="-"))

    # Order along the edge from the origin corner, by x on N and S, by y on E and W
    by_edge = {}
    for row in rows:
        if row["rect"] is not None and row["edge"] != "inside":
            by_edge.setdefault(row["edge"], []).append(row)
    for edge, members in by_edge.items():
        axes = (1, 3, 0, 2) if set(edge) <= set("EW") else (0, 2, 1, 3)
        members.sort(key=lambda row: tuple(row["rect"][axis] for axis in axes) + (row["layer"], natural(row["pin"])))
        for index, row in enumerate(members):
            row["order"] = str(index)

    rows.sort(key=lambda row: (natural(row["pin"]), row["layer"], row["rect"] or ()))
    return rows


def write_table(path, macro, rows, label, command):
    fields = [[row["pin"], row["direction"], row["use"], row["layer"]]
              + ([number(value) for value in row["rect"]] if row["rect"] else ["-"] * 4)
              + [row["edge"], row["order"]] for row in rows]
    titles = ["# " + COLUMNS[0]] + COLUMNS[1:]
    widths = [max(len(line[column]) for line in fields + [titles]) for column in range(len(COLUMNS))]
    width, height = macro["size"]
    with open(path, "w") as out:
        out.write("# Generated by scripts/top_pins.py, do not edit\n")
        out.write(f"# command: {command}\n")
        out.write(f"# source: {label}\n")
        out.write(f"# macro: {macro['name']}\n")
        out.write(f"# size: {number(width)} BY {number(height)}\n")
        out.write(f"# pins: {len(macro['pins'])}\n")
        for line in [titles] + fields:
            out.write("  ".join(value.ljust(widths[column]) for column, value in enumerate(line)).rstrip() + "\n")


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")
    header = {}
    rows = []
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#"):
            found = re.match(r"#\s*(\w+):\s*(.*)", line)
            if found:
                header[found.group(1)] = found.group(2).strip()
            continue
        if not line.strip():
            continue
        words = line.split()
        if len(words) != len(COLUMNS):
            raise LefError(f"{path}:{line_number}: unparsed line: {line}")
        rect = None
        if words[3] != "-":
            try:
                rect = tuple(Decimal(word) for word in words[4:8])
            except InvalidOperation:
                raise LefError(f"{path}:{line_number}: unparsed line: {line}")
        rows.append({"pin": words[0], "direction": words[1], "use": words[2], "layer": words[3],
                     "rect": rect, "edge": words[8], "order": words[9]})
    size = re.fullmatch(r"(\S+) BY (\S+)", header.get("size", ""))
    if not size or "macro" not in header:
        raise LefError(f"{path}: no macro or size line in the header")
    try:
        size = (Decimal(size.group(1)), Decimal(size.group(2)))
    except InvalidOperation:
        raise LefError(f"{path}: unparsed size line: {header['size']}")
    count = len({row["pin"] for row in rows})
    if header.get("pins") != str(count):
        raise LefError(f"{path}: {count} pins in the table, its header says {header.get('pins', 'none')}")
    return {"name": header["macro"], "size": size, "source": header.get("source", path)}, rows


# --------------------------------------------------------------
# Comparison
# --------------------------------------------------------------


def rect_text(rect):
    return "(" + " ".join(number(value) for value in rect) + ")" if rect else "(no shape)"


def by_pin(rows):
    pins = {}
    for row in rows:
        pins.setdefault(row["pin"], []).append(row)
    return pins


def compare_pin(name, old_rows, new_rows):
    lines = []
    old, new = old_rows[0], new_rows[0]
    for field in ("direction", "use"):
        if old[field] != new[field]:
            lines.append(f"{field.upper()} {name}: {old[field]} -> {new[field]}")

    # Shapes found unchanged on both sides, then the moved ones paired in turn
    old_shapes = Counter((row["layer"], row["rect"]) for row in old_rows)
    new_shapes = Counter((row["layer"], row["rect"]) for row in new_rows)
    places = {}
    for side, rows in (("old", old_rows), ("new", new_rows)):
        for row in rows:
            places.setdefault((side, row["layer"], row["rect"]), []).append((row["edge"], row["order"]))
    for layer, rect in sorted((old_shapes & new_shapes).elements(), key=lambda shape: (shape[0], shape[1] or ())):
        before = places[("old", layer, rect)].pop(0)
        after = places[("new", layer, rect)].pop(0)
        if before[0] != after[0]:
            lines.append(f"EDGE {name}: {layer} {rect_text(rect)} {before[0]} -> {after[0]}")
        elif before[1] != after[1]:
            lines.append(f"ORDER {name}: {layer} {rect_text(rect)} edge {before[0]} index {before[1]} -> {after[1]}")

    removed = sorted((old_shapes - new_shapes).elements(), key=lambda shape: (shape[0], shape[1] or ()))
    added = sorted((new_shapes - old_shapes).elements(), key=lambda shape: (shape[0], shape[1] or ()))
    for (old_layer, old_rect), (new_layer, new_rect) in zip(removed, added):
        before = places[("old", old_layer, old_rect)].pop(0)
        after = places[("new", new_layer, new_rect)].pop(0)
        if old_rect != new_rect:
            lines.append(f"MOVED {name}: {old_layer} {rect_text(old_rect)} -> {rect_text(new_rect)}")
        if old_layer != new_layer:
            lines.append(f"LAYER {name}: {old_layer} -> {new_layer} {rect_text(new_rect)}")
        if before[0] != after[0]:
            lines.append(f"EDGE {name}: {new_layer} {rect_text(new_rect)} {before[0]} -> {after[0]}")
        elif before[1] != after[1]:
            lines.append(f"ORDER {name}: {new_layer} {rect_text(new_rect)} edge {after[0]} index {before[1]} -> {after[1]}")
    for layer, rect in removed[len(added):]:
        lines.append(f"MISSING shape {name}: {layer} {rect_text(rect)}")
    for layer, rect in added[len(removed):]:
        lines.append(f"EXTRA shape {name}: {layer} {rect_text(rect)}")
    return lines


def compare(reference, reference_rows, macro, rows):
    lines = []
    if reference["name"] != macro["name"]:
        lines.append(f"MACRO: {reference['name']} -> {macro['name']}")
    if reference["size"] != macro["size"]:
        old = " BY ".join(number(value) for value in reference["size"])
        new = " BY ".join(number(value) for value in macro["size"])
        lines.append(f"SIZE: {old} -> {new}")

    old_pins = by_pin(reference_rows)
    new_pins = by_pin(rows)
    for name in sorted(set(old_pins) | set(new_pins), key=natural):
        if name not in new_pins:
            row = old_pins[name][0]
            lines.append(f"MISSING pin {name}: {row['direction']} {row['layer']} {rect_text(row['rect'])} edge {row['edge']}")
        elif name not in old_pins:
            row = new_pins[name][0]
            lines.append(f"EXTRA pin {name}: {row['direction']} {row['layer']} {rect_text(row['rect'])} edge {row['edge']}")
        else:
            lines.extend(compare_pin(name, old_pins[name], new_pins[name]))
    return len(old_pins), lines


# --------------------------------------------------------------
# Commands
# --------------------------------------------------------------


def extract(options):
    macro = read_lef(options.lef)
    if not macro["pins"]:
        raise LefError(f"{options.lef}: macro {macro['name']} has no pins")
    rows = table_rows(macro)
    # A labelled LEF stands as LEF in the command, to keep machine paths out
    if options.label:
        command = f'python3 scripts/top_pins.py extract --lef LEF --label "{options.label}" --out {options.out}'
    else:
        command = f"python3 scripts/top_pins.py extract --lef {options.lef} --out {options.out}"
    write_table(options.out, macro, rows, options.label or options.lef, command)
    print(f"top-pins: {len(macro['pins'])} pins, {len(rows)} shapes of {macro['name']} written to {options.out}")
    return 0


def run_compare(options):
    reference, reference_rows = read_table(options.reference)
    if not reference_rows:
        raise LefError(f"{options.reference}: the reference holds no pins")
    macro = read_lef(options.lef)
    if not macro["pins"]:
        raise LefError(f"{options.lef}: macro {macro['name']} has no pins")
    print(f"top-pins: {options.lef} against {reference['source']}")
    count, lines = compare(reference, reference_rows, macro, table_rows(macro))
    for line in lines:
        print(line)
    print(f"top-pins: {count} pins compared, {len(lines)} differences")
    return 1 if lines else 0


def main():
    parser = argparse.ArgumentParser(description="pin table of a macro LEF, and its comparison with a reference table")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("extract", help="write the pin table of a LEF")
    table.add_argument("--lef", required=True, help="macro LEF")
    table.add_argument("--out", required=True, help="table to write")
    table.add_argument("--label", help="name of the LEF in the table's header, else its path")
    check = commands.add_parser("compare", help="compare a LEF with a reference table")
    check.add_argument("--reference", required=True, help="reference table")
    check.add_argument("--lef", required=True, help="macro LEF")
    options = parser.parse_args()

    try:
        return extract(options) if options.command == "extract" else run_compare(options)
    except LefError as error:
        print(f"top-pins: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
