#!/usr/bin/env python3
# ==============================================================
# pin_order.py   Signal pin order of each die edge from a DEF
# ==============================================================

import re
import sys
from pathlib import Path


def read_pins(def_text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    if not units or not die or "\nPINS " not in def_text:
        raise SystemExit("pin_order: not a placed DEF with units, die area and pins")
    units = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = def_text[def_text.index("\nPINS "):def_text.index("\nEND PINS")]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise SystemExit(f"pin_order: pin {name} has no layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        pins.append((edge, name, layer.group(1), x / units, y / units))
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_order.py LAYOUT.def OUT_DIR")
    pins = read_pins(Path(sys.argv[1]).read_text())
    if not pins:
        raise SystemExit("pin_order: no signal pin found")
    out_dir = Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    # West and east edges run north to south, north and south west to east
    order = {"west": lambda pin: -pin[4], "east": lambda pin: -pin[4],
             "north": lambda pin: pin[3], "south": lambda pin: pin[3]}
    for edge in ("north", "west", "east", "south"):
        chosen = sorted((pin for pin in pins if pin[0] == edge), key=order[edge])
        lines = ["index,pin,layer,x_um,y_um"]
        for index, (_, name, layer, x, y) in enumerate(chosen):
            lines.append(f"{index},{name},{layer},{x:.3f},{y:.3f}")
        (out_dir / f"pins_{edge}.csv").write_text("\n".join(lines) + "\n")
        print(f"pin_order: {edge} {len(chosen)} pins")


if __name__ == "__main__":
    main()
