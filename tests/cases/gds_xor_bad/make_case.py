#!/usr/bin/env python3
# ==============================================================
# make_case.py   GDS cases of the base layer XOR check
# ==============================================================

import argparse
import os
import sys

import klayout.db as db

DBU = 0.00025
SITE = 0.054
ROW = 0.27
CELL_SITES = 4
ROW_CELLS = 4

# Layers of the kit's map (layer, datatype)
WELL = (1, 0)
WELL_PIN = (1, 251)
FIN = (2, 0)
SUBSTRATE_PIN = (3, 251)
GATE = (7, 0)
GATE_CUT = (10, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)
LIG = (16, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)
SDT = (88, 0)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


# --------------------------------------------------------------
# Cells
# --------------------------------------------------------------

def add(layout, cell, key, shape):
    cell.shapes(layout.layer(*key)).insert(shape)


def make_inverter(layout, with_base=True):
    cell = layout.create_cell("case_inv")
    width = CELL_SITES * SITE
    if with_base:
        add(layout, cell, BOUNDARY, box(0, 0, width, ROW))
        add(layout, cell, WELL, box(0, ROW / 2, width, ROW))
        add(layout, cell, NSELECT, box(0, 0, width, ROW / 2))
        add(layout, cell, PSELECT, box(0, ROW / 2, width, ROW))
        for y in (0.054, 0.081, 0.189, 0.216):
            add(layout, cell, FIN, box(0, y - 0.003, width, y + 0.003))
        for x in (0.054, 0.108, 0.162):
            add(layout, cell, GATE, box(x - 0.008, 0.009, x + 0.008, ROW - 0.009))
        add(layout, cell, GATE_CUT, box(0.046, 0.126, 0.062, 0.144))
        add(layout, cell, ACTIVE, box(0.027, 0.045, 0.189, 0.099))
        add(layout, cell, ACTIVE, box(0.027, 0.171, 0.189, 0.225))
        add(layout, cell, LIG, box(0.099, 0.126, 0.117, 0.144))
        for x in (0.081, 0.135):
            add(layout, cell, LISD, box(x - 0.012, 0.045, x + 0.012, 0.099))
            add(layout, cell, LISD, box(x - 0.012, 0.171, x + 0.012, 0.225))
            add(layout, cell, SDT, box(x - 0.009, 0.045, x + 0.009, 0.099))
            add(layout, cell, SDT, box(x - 0.009, 0.171, x + 0.009, 0.225))
            add(layout, cell, V0, box(x - 0.009, 0.063, x + 0.009, 0.081))
        add(layout, cell, V0, box(0.099, 0.126, 0.117, 0.144))
        cell.shapes(layout.layer(*WELL_PIN)).insert(db.DText("VDD", db.DTrans(width / 2, ROW)))
        cell.shapes(layout.layer(*SUBSTRATE_PIN)).insert(db.DText("VSS", db.DTrans(width / 2, 0)))
    add(layout, cell, M1, box(0, -0.009, width, 0.009))
    add(layout, cell, M1, box(0, ROW - 0.009, width, ROW + 0.009))
    add(layout, cell, M1, box(0.099, 0.054, 0.117, 0.216))
    return cell


def make_layout(with_base=True, moved=False, extra_metal=False, moved_macro=False):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("case_top")
    inverter = make_inverter(layout, with_base)
    ram = layout.create_cell("case_ram")
    width = CELL_SITES * SITE

    # Two rows, the second flipped about its bottom edge
    for row in range(2):
        for slot in range(ROW_CELLS):
            x = slot * width
            if moved and row == 0 and slot == 2:
                x += SITE
            placement = db.DTrans(x, 0) if row == 0 else db.DTrans(db.DTrans.M0, db.DVector(x, 2 * ROW))
            top.insert(db.DCellInstArray(inverter.cell_index(), placement))
    top.insert(db.DCellInstArray(ram.cell_index(), db.DTrans(1.08 + (SITE if moved_macro else 0), 0)))

    # Top-level routing and the block outline
    add(layout, top, DIEAREA, box(0, 0, 1.62, 0.81))
    add(layout, top, M2, box(0.099, 0.126, 0.765, 0.144))
    add(layout, top, M2, box(0.099, 0.396, 0.765, 0.414))
    for x in (0.099, 0.747):
        add(layout, top, V1, box(x, 0.126, x + 0.018, 0.144))
    if extra_metal:
        add(layout, top, M2, box(0.099, 0.666, 0.765, 0.684))
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.gds2_libname = "MAKE_CASE_PY"
    layout.write(path, options)
    print(f"make_case: wrote {path}")


# --------------------------------------------------------------
# A real layout with one cell moved
# --------------------------------------------------------------

def move_one(source, top_name, suffix, out):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"make_case: no cell {top_name} in {source}")
    for instance in top.each_inst():
        name = instance.cell.name
        if name.endswith(suffix) and not name.startswith(("FILLER", "TAPCELL", "DECAP")) \
                and not instance.is_regular_array():
            before = instance.dcplx_trans
            instance.dcplx_trans = db.DCplxTrans(SITE, 0) * before
            print(f"make_case: moved one {name} from {before.disp} to {instance.dcplx_trans.disp}")
            break
    else:
        sys.exit(f"make_case: no instance of a *{suffix} cell directly under {top_name}")
    write(layout, out)


def main():
    parser = argparse.ArgumentParser(description="write the GDS cases of scripts/gds_base_xor.py")
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case", help="the committed case: library, start, moved, metal, blind and macro GDS")
    case.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)), help="folder")
    move = commands.add_parser("move", help="a copy of a real layout with one cell moved by one site")
    move.add_argument("--gds", required=True)
    move.add_argument("--top", required=True)
    move.add_argument("--suffix", default="_ASAP7_75t_R", help="master name ending of the cell to move")
    move.add_argument("--out", required=True, help="GDS file")
    options = parser.parse_args()

    if options.command == "move":
        move_one(options.gds, options.top, options.suffix, options.out)
        return

    library = db.Layout()
    library.dbu = DBU
    make_inverter(library)
    write(library, os.path.join(options.out, "library.gds"))
    write(make_layout(), os.path.join(options.out, "start.gds"))
    write(make_layout(moved=True), os.path.join(options.out, "moved.gds"))
    write(make_layout(extra_metal=True), os.path.join(options.out, "metal.gds"))
    write(make_layout(with_base=False), os.path.join(options.out, "blind.gds"))
    write(make_layout(moved_macro=True), os.path.join(options.out, "macro.gds"))


if __name__ == "__main__":
    main()
