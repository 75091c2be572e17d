#!/usr/bin/env python3
# ==============================================================
# cell_counts.py   Cell counts of each level by kind
# ==============================================================

"""Counts the cells of a level from its synthesized netlist, its placed
DEF (before the clock tree) and its final DEF, and sorts the final
cells by kind. Fill and tap cells are counted apart, never as logic."""

import argparse
import re
import sys

KINDS = [
    ("fill", re.compile(r"^(FILLER|FILLERxp5|DECAP)")),
    ("tap", re.compile(r"^TAPCELL")),
    ("sram", re.compile(r"^fakeregfile")),
    ("partition", re.compile(r"^(pair_slice|mesh_port_unit)$")),
]

NAMES = [
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkdelay|clkgate_buf|delaybuf)")),
    ("spare", re.compile(r"^spare")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
]


def def_components(path):
    """(name, master) of every component of a DEF."""
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((match.group(1), match.group(2)))
    if not inside:
        raise SystemExit(f"cell_counts: no COMPONENTS section in {path}")
    return cells


def netlist_cells(path):
    """Number of cell instances in a flat gate netlist."""
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                count += 1
    if count == 0:
        raise SystemExit(f"cell_counts: no cell instance in {path}")
    return count


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    synthesized = netlist_cells(args.synth)
    placed = [cell for cell in def_components(args.placed) if kind_of(cell[1]) == "logic"]
    final = def_components(args.final)

    kinds = {}
    names = {}
    for name, master in final:
        kind = kind_of(master)
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind != "logic":
            continue
        for label, pattern in NAMES:
            if pattern.match(name):
                names[label] = names.get(label, 0) + 1
                break

    print(f"{args.level:16s} synthesized          {synthesized:8d}")
    print(f"{args.level:16s} placed, before tree  {len(placed):8d}")
    print(f"{args.level:16s} final, no fill, taps {kinds.get('logic', 0):8d}")
    for label, _ in NAMES:
        print(f"{args.level:16s}   of which {label:11s} {names.get(label, 0):8d}")
    for kind in ("sram", "partition", "tap", "fill"):
        print(f"{args.level:16s} {kind:20s} {kinds.get(kind, 0):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
