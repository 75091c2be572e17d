#!/usr/bin/env python3
# ==============================================================
# eco_count.py   Cells an ECO changed against its base layout
# ==============================================================

import argparse
import fnmatch
import re
import sys

PHYSICAL = ["FILLER*", "DECAP*", "TAPCELL*"]


def read_components(path, skip):
    text = open(path).read()
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not found:
        sys.exit(f"eco_count: {path} has no COMPONENTS section")
    declared = int(found.group(1))
    cells = {}
    entries = [entry.strip() for entry in found.group(2).split(";") if entry.strip()]
    if len(entries) != declared:
        sys.exit(f"eco_count: {path} declares {declared} components and holds {len(entries)}")
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"eco_count: {path}: cannot read component '{entry[:80]}'")
        name, master = words[1], words[2]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description="count the cells an ECO added, removed, resized or moved")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="most changed cells, in percent of the base's")
    parser.add_argument("--skip", action="append", default=[], help="further masters left out, wildcards allowed")
    parser.add_argument("--spares", default="spare_*", help="base names of spare cells, which an ECO may rename")
    parser.add_argument("--list", help="file for the names of the changed cells")
    options = parser.parse_args()

    skip = PHYSICAL + options.skip
    base = read_components(options.base, skip)
    eco = read_components(options.eco, skip)
    if not base:
        sys.exit(f"eco_count: {options.base} holds no cells to compare")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))

    # A spare that takes a new name in its own place counts once
    renamed = []
    spots = {}
    for name in removed:
        if fnmatch.fnmatchcase(name, options.spares):
            spots.setdefault(base[name], []).append(name)
    for name in list(added):
        old = spots.get(eco[name])
        if eco[name][1] is not None and old:
            renamed.append((old.pop(0), name))
    for old, new in renamed:
        removed.remove(old)
        added.remove(new)

    resized = []
    moved = []
    for name in sorted(set(base) & set(eco)):
        if base[name][0] != eco[name][0]:
            resized.append(name)
        if base[name][1] != eco[name][1]:
            moved.append(name)

    changed = set(added) | set(removed) | set(resized) | set(moved) | {new for _, new in renamed}
    limit = options.limit_pct / 100.0 * len(base)
    share = 100.0 * len(changed) / len(base)
    rows = [
        ("base_cells", len(base)),
        ("eco_cells", len(eco)),
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_renamed", len(renamed)),
        ("cells_resized", len(resized)),
        ("cells_moved", len(moved)),
        ("cells_changed", len(changed)),
        ("changed_pct", f"{share:.2f}"),
        ("limit_pct", f"{options.limit_pct:.2f}"),
        ("limit_cells", int(limit)),
    ]
    for key, value in rows:
        print(f"{key:<16} {value}")

    if options.list:
        with open(options.list, "w") as out:
            for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    out.write(f"{label:<8} {name}\n")
            for old, new in renamed:
                out.write(f"renamed  {old} -> {new}\n")

    if len(changed) > limit:
        print(f"eco_count: FAIL {len(changed)} cells changed, over {options.limit_pct:g}% of {len(base)} ({int(limit)})")
        return 1
    print(f"eco_count: PASS {len(changed)} cells changed, within {options.limit_pct:g}% of {len(base)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
