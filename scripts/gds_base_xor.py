#!/usr/bin/env python3
# ==============================================================
# gds_base_xor.py   Layers below the first metal by XOR
# ==============================================================

import argparse
import collections
import hashlib
import multiprocessing
import os
import re
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

UNREADABLE = 2
SAMPLES = 3

# Roles of the kit's base layers, by the first word of their names,
# for the report only. The class of a layer comes from the routing
# stack alone.
ROLES = {
    "WELL":     "well",
    "FIN":      "fins",
    "P_SUB":    "substrate pin text",
    "GATE":     "gate",
    "DUMMY":    "dummy gate",
    "GCUT":     "gate cut",
    "ACTIVE":   "active",
    "NSELECT":  "n select implant",
    "PSELECT":  "p select implant",
    "LIG":      "gate local interconnect",
    "LISD":     "source/drain local interconnect",
    "SDT":      "source/drain trench",
    "SLVT":     "threshold implant",
    "LVT":      "threshold implant",
    "SRAMVT":   "threshold implant",
    "SRAMDRC":  "SRAM rule marker",
    "BOUNDARY": "cell boundary",
    "TEXT":     "annotation text",
    "DIEAREA":  "block outline",
    "DIE":      "block outline",
}


class Unreadable(Exception):
    pass


# --------------------------------------------------------------
# Kit layer map
# --------------------------------------------------------------

def layer_key(text):
    found = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not found:
        raise ValueError(text)
    return int(found.group(1)), int(found.group(2))


def key_text(key):
    return f"{key[0]}/{key[1]}"


def find_technology(path):
    # A layer properties file carries no connectivity, so the
    # technology file beside it that names it is read instead.
    if path.endswith(".lyt"):
        return path
    folder = os.path.dirname(os.path.abspath(path))
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lyt"):
            continue
        candidate = os.path.join(folder, name)
        try:
            named = ElementTree.parse(candidate).getroot().findtext("layer-properties_file", "")
        except ElementTree.ParseError:
            continue
        if os.path.basename(named.strip()) == os.path.basename(path):
            return candidate
    raise Unreadable(f"no technology file beside {path} names it")


def read_kit(path):
    technology_path = find_technology(path)
    try:
        root = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {technology_path}: {error}")

    names = {}
    lefdef_map = root.findtext("reader-options/lefdef/layer-map", "")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef_map):
        names[(int(layer), int(datatype))] = name.strip()

    properties_name = root.findtext("layer-properties_file", "").strip()
    properties_path = os.path.join(os.path.dirname(technology_path), properties_name)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {properties_path}: {error}")
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "") or "").strip()
        if name or key not in names:
            names[key] = name or key_text(key)

    connections = [tuple(part.strip() for part in (element.text or "").split(","))
                   for element in root.iter("connection")]
    symbols = {}
    for element in root.iter("symbols"):
        found = re.fullmatch(r"\s*(\w+)\s*=\s*'([^']*)'\s*", element.text or "")
        if found:
            symbols[found.group(1)] = found.group(2)
    if not names or not connections:
        raise Unreadable(f"{technology_path} holds no layer map or no connectivity")
    return technology_path, properties_path, names, connections, symbols


# --------------------------------------------------------------
# Routing stack from the first metal up
# --------------------------------------------------------------

def symbol_layers(expression):
    found = re.fullmatch(r"\s*(\d+)/\d+\s*(?:-\s*(\d+)/\d+\s*)?", expression)
    if not found:
        return set()
    first = int(found.group(1))
    last = int(found.group(2) or first)
    return set(range(first, last + 1))


def routing_stack(connections, symbols):
    # The device layers connect upward only. The conductor that they
    # reach through their contact via is the first metal, and every
    # level reached from it belongs to the routing stack.
    joined = [entry for entry in connections if len(entry) == 3]
    bottoms = {entry[0] for entry in joined}
    tops = {entry[2] for entry in joined}
    devices = bottoms - tops
    firsts = sorted({top for bottom, via, top in joined if bottom in devices})
    if len(firsts) != 1:
        raise Unreadable(f"the connectivity gives no single first metal ({', '.join(firsts) or 'none'})")
    first_metal = firsts[0]
    contacts = sorted({via for bottom, via, top in joined if bottom in devices})

    levels = [first_metal]
    vias = set()
    reached = {first_metal}
    changed = True
    while changed:
        changed = False
        for bottom, via, top in joined:
            if bottom in reached and top not in reached:
                levels += [via, top]
                vias.add(via)
                reached |= {via, top}
                changed = True

    numbers = {}
    for level in levels:
        for number in symbol_layers(symbols.get(level, "")):
            numbers[number] = level
    if not any(level == first_metal for level in numbers.values()):
        raise Unreadable(f"the connectivity names no layer number for {first_metal}")
    return first_metal, contacts, devices, levels, vias, numbers


def parse_base_list(text, names):
    lookup = {name.split()[0].upper(): key for key, name in names.items() if name.endswith("drawing")}
    lookup.update({name.upper(): key for key, name in names.items()})
    keys = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        try:
            keys.add(layer_key(item))
        except ValueError:
            if item.upper() not in lookup:
                raise Unreadable(f"--base names {item}, which the kit's layer map does not hold")
            keys.add(lookup[item.upper()])
    return keys


# --------------------------------------------------------------
# Layouts
# --------------------------------------------------------------

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells())
        raise Unreadable(f"{path} holds no cell {top_name} (top cells: {tops or 'none'})")
    return layout, top


def flat_multiplicity(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def flat_shape_counts(layout, multiplicity):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        key = (layout.get_info(index).layer, layout.get_info(index).datatype)
        for cell_index, times in multiplicity.items():
            counts[key] += times * layout.cell(cell_index).shapes(index).size()
    return counts


def black_box_places(layout, top):
    boxes = [index for index in top.called_cells() if layout.cell(index).is_empty()]
    places = collections.Counter()
    if not boxes:
        return places
    walker = top.begin_instances_rec()
    walker.targets = boxes
    while not walker.at_end():
        placed = walker.trans() * walker.inst_trans()
        places[(walker.inst_cell().name, round(placed.disp.x * layout.dbu, 6), round(placed.disp.y * layout.dbu, 6),
                int(placed.angle), placed.is_mirror())] += 1
        walker.next()
    return places


# --------------------------------------------------------------
# XOR of one layer
# --------------------------------------------------------------

# Set before the worker pool forks, so every worker shares the two
# layouts instead of reading them again.
START = None
ECO = None


def collect_texts(layout, top, key, scale):
    texts = collections.Counter()
    index = layout.find_layer(*key)
    if index is None:
        return texts
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, round(text.x * scale, 6), round(text.y * scale, 6))] += 1
    return texts


def shapes_of(layout, top, key, magnification):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), db.ICplxTrans(magnification))


def compare_layer(key):
    start_layout, start_top = START
    eco_layout, eco_top = ECO
    dbu = start_layout.dbu

    start_region = shapes_of(start_layout, start_top, key, 1.0)
    eco_region = shapes_of(eco_layout, eco_top, key, eco_layout.dbu / dbu)
    difference = start_region ^ eco_region
    samples = []
    for polygon in difference.each():
        box = polygon.bbox()
        samples.append(f"({box.left * dbu:.4f} {box.bottom * dbu:.4f} {box.right * dbu:.4f} {box.top * dbu:.4f})")
        if len(samples) == SAMPLES:
            break

    start_texts = collect_texts(start_layout, start_top, key, dbu)
    eco_texts = collect_texts(eco_layout, eco_top, key, eco_layout.dbu)
    only_start = start_texts - eco_texts
    only_eco = eco_texts - start_texts
    text_samples = [f"'{text}' ({x:.4f} {y:.4f}) only in start" for text, x, y in sorted(only_start)[:SAMPLES]]
    text_samples += [f"'{text}' ({x:.4f} {y:.4f}) only in eco" for text, x, y in sorted(only_eco)[:SAMPLES]]

    return {
        "key": key,
        "xor_count": difference.count(),
        "xor_area": difference.area() * dbu * dbu,
        "samples": samples,
        "texts_start": sum(only_start.values()),
        "texts_eco": sum(only_eco.values()),
        "text_samples": text_samples,
    }


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="XOR of every layer below the first metal between two GDS files")
    parser.add_argument("--start", required=True, help="GDS the change starts from")
    parser.add_argument("--eco", required=True, help="GDS with the change")
    parser.add_argument("--top", required=True, help="top cell, flattened with all its sub-cells")
    parser.add_argument("--eco-top", help="top cell of the ECO GDS, if it differs from --top")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt) or layer properties (.lyp)")
    parser.add_argument("--cells", action="append", default=[],
                        help="cell library GDS; the base layers of its cells placed under the top are expected")
    parser.add_argument("--base", default="",
                        help="explicit base layers (L/D or kit names, comma separated) instead of the rule")
    parser.add_argument("--label", default="", help="name of the comparison in the verdict line")
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()
    label = options.label or options.top
    begin = time.time()

    try:
        if not options.cells:
            raise Unreadable("no --cells library given, so the base layers that cells use are unknown")
        technology_path, properties_path, names, connections, symbols = read_kit(options.tech)
        first_metal, contacts, devices, levels, vias, routing = routing_stack(connections, symbols)
        explicit = parse_base_list(options.base, names) if options.base else None

        same_file = os.path.exists(options.eco) and os.path.exists(options.start) \
            and os.path.samefile(options.start, options.eco)
        start_layout, start_top = read_layout(options.start, options.top)
        if same_file and (options.eco_top or options.top) == options.top:
            eco_layout, eco_top = start_layout, start_top
        else:
            eco_layout, eco_top = read_layout(options.eco, options.eco_top or options.top)

        libraries = {}
        for path in options.cells:
            library = db.Layout()
            try:
                library.read(path)
            except RuntimeError as error:
                raise Unreadable(f"cannot read {path}: {str(error).splitlines()[0]}")
            keys = [(index, (library.get_info(index).layer, library.get_info(index).datatype))
                    for index in library.layer_indexes()]
            for cell in library.each_cell():
                used = {key for index, key in keys if not cell.begin_shapes_rec(index).at_end()}
                libraries.setdefault(cell.name, set()).update(used)
    except Unreadable as error:
        print(f"gds-base-xor: {error}")
        print(f"gds-base-xor: UNREADABLE {label}")
        return UNREADABLE

    # ----------------------------------------------------------
    # Layer classes
    # ----------------------------------------------------------

    def layer_class(key):
        if key[0] in routing:
            return "via" if routing[key[0]] in vias else "metal"
        if explicit is not None:
            return "base" if key in explicit else "other"
        return "base" if key in names else "unmapped"

    start_multiplicity = flat_multiplicity(start_layout, start_top)
    eco_multiplicity = flat_multiplicity(eco_layout, eco_top)
    start_counts = flat_shape_counts(start_layout, start_multiplicity)
    eco_counts = start_counts if eco_layout is start_layout else flat_shape_counts(eco_layout, eco_multiplicity)
    present = {key for key, count in list(start_counts.items()) + list(eco_counts.items()) if count}

    classes = {key: layer_class(key) for key in set(names) | present}
    base = sorted(key for key, kind in classes.items() if kind == "base")
    unmapped = sorted(key for key in present if classes[key] == "unmapped")

    placed = set()
    for layout, top in ((start_layout, start_top), (eco_layout, eco_top)):
        placed |= {layout.cell(index).name for index in top.called_cells()} & set(libraries)
    expected = {}
    for cell in sorted(placed):
        for key in libraries[cell]:
            if classes.get(key) == "base":
                expected.setdefault(key, cell)

    start_digest = digest(options.start)
    eco_digest = start_digest if same_file else digest(options.eco)
    print(f"gds-base-xor: {label}")
    print(f"start   {options.start}  top {options.top}  sha256 {start_digest[:16]}")
    print(f"eco     {options.eco}  top {options.eco_top or options.top}  sha256 {eco_digest[:16]}")
    if same_file:
        print("note    the ECO GDS is the starting GDS itself (carried over), so the file is compared with itself")
    elif start_digest == eco_digest:
        print("note    the two files are byte for byte the same")
    print(f"kit     {technology_path}")
    print(f"        {properties_path}")
    for path in options.cells:
        print(f"cells   {path}")
    print()

    print(f"First metal: {first_metal}, the conductor that the device layers ({', '.join(sorted(devices))}) "
          f"reach through {', '.join(contacts)} in the kit's connectivity.")
    print(f"Routing stack: {' '.join(levels)}, layer numbers "
          f"{' '.join(str(number) for number in sorted(routing))} at every datatype.")
    if explicit is None:
        rule = (f"Base: every layer/datatype of the kit's map off the routing stack, which is every layer below "
                f"{first_metal}. It holds the device and local interconnect layers, {', '.join(contacts)} between "
                f"the device contacts and {first_metal}, the threshold implants, and the outline layers, which a "
                f"metal-only change must keep as well. {first_metal} itself is routing although every cell "
                f"carries its own, so a change of cell {first_metal} is left to the metal checks.")
    else:
        rule = f"Base: the layers given by --base ({options.base})."
    print(textwrap.fill(rule, 110))
    print()

    # ----------------------------------------------------------
    # XOR of every base layer
    # ----------------------------------------------------------

    global START, ECO
    START = (start_layout, start_top)
    ECO = (eco_layout, eco_top)
    compared = [key for key in base if key in present]
    results = {}
    if options.threads > 1 and len(compared) > 1:
        context = multiprocessing.get_context("fork")
        with context.Pool(min(options.threads, len(compared))) as pool:
            for result in pool.imap_unordered(compare_layer, compared):
                results[result["key"]] = result
    else:
        for key in compared:
            results[key] = compare_layer(key)

    def role(key):
        word = re.split(r"[\s.]", names.get(key, ""))[0]
        if word in contacts:
            return f"contact from the devices to {first_metal}"
        return ROLES.get(word.upper(), "off the routing stack")

    failures = []
    rows = []
    for key in base:
        start_count = start_counts.get(key, 0)
        eco_count = eco_counts.get(key, 0)
        row = [key_text(key), names.get(key, ""), role(key), "yes" if key in expected else "no",
               start_count, eco_count]
        if key not in results:
            if key in expected:
                verdict = "MISSING"
                failures.append(f"MISSING {names.get(key, '')} {key_text(key)}: no shapes in either file, "
                                f"and placed cell {expected[key]} uses it")
            else:
                verdict = "absent"
            rows.append(row + ["-", "-", "-", verdict])
            continue
        result = results[key]
        differs = result["xor_count"] or result["texts_start"] or result["texts_eco"]
        verdict = "DIFF" if differs else "equal"
        if not differs and start_count != eco_count:
            verdict = "equal, counts differ"
        if differs:
            failures.append(f"DIFF {names.get(key, '')} {key_text(key)}: xor {result['xor_count']} polygons, "
                            f"{result['xor_area']:.6f} um2, texts {result['texts_start']} only in start, "
                            f"{result['texts_eco']} only in eco")
            failures += [f"  xor at {sample}" for sample in result["samples"]]
            failures += [f"  text {sample}" for sample in result["text_samples"]]
        rows.append(row + [result["xor_count"], f"{result['xor_area']:.6f}",
                           f"{result['texts_start']}/{result['texts_eco']}", verdict])
    print("Base layers, flattened under the top (expected: a placed library cell uses the layer)")
    for line in table(rows, ["gds", "name", "role", "expected", "start shapes", "eco shapes", "xor polygons",
                             "xor um2", "texts only start/eco", "result"]):
        print("  " + line)
    print()

    rows = []
    for key in sorted(present - set(base)):
        start_count = start_counts.get(key, 0)
        eco_count = eco_counts.get(key, 0)
        level = f"{classes[key]} {routing[key[0]]}" if key[0] in routing else classes[key]
        rows.append([key_text(key), names.get(key, "not in the kit's map"), level, start_count, eco_count,
                     "same count" if start_count == eco_count else f"{eco_count - start_count:+d}"])
    print("Other layers in the files, shape counts only")
    for line in table(rows, ["gds", "name", "class", "start shapes", "eco shapes", "change"]):
        print("  " + line)
    print()

    # ----------------------------------------------------------
    # Further conditions
    # ----------------------------------------------------------

    for key in unmapped:
        failures.append(f"UNMAPPED {key_text(key)}: in the files but not in the kit's layer map, so it cannot be classed")

    if not placed:
        failures.append("NOCELLS no cell of the --cells libraries is placed under the top, "
                        "so the base layers to expect are unknown")
    base_shapes = sum(start_counts.get(key, 0) for key in base), sum(eco_counts.get(key, 0) for key in base)
    if not all(base_shapes):
        failures.append(f"BLIND base shapes start {base_shapes[0]}, eco {base_shapes[1]}: a file without base "
                        f"layers cannot be judged")

    # Macros without layout stay empty cells that no layer XOR can see,
    # so their placements are compared instead.
    start_boxes = black_box_places(start_layout, start_top)
    eco_boxes = black_box_places(eco_layout, eco_top)
    for place in sorted(start_boxes - eco_boxes):
        failures.append(f"BLACKBOX {place[0]} at ({place[1]:.4f} {place[2]:.4f}) r{place[3]}"
                        f"{' mirrored' if place[4] else ''} only in start")
    for place in sorted(eco_boxes - start_boxes):
        failures.append(f"BLACKBOX {place[0]} at ({place[1]:.4f} {place[2]:.4f}) r{place[3]}"
                        f"{' mirrored' if place[4] else ''} only in eco")
    box_names = sorted({place[0] for place in start_boxes + eco_boxes})
    print(f"Black boxes (empty cells): {sum(start_boxes.values())} in start, {sum(eco_boxes.values())} in eco"
          f"{' (' + ', '.join(box_names) + ')' if box_names else ''}, placements compared")
    print(f"Placed library cells: {len(placed)} masters, {len(expected)} base layers expected from them")
    print()

    findings = [line for line in failures if not line.startswith(" ")]
    differing = sum(1 for line in findings if line.startswith("DIFF"))
    missing = sum(1 for line in findings if line.startswith("MISSING"))
    for line in failures:
        print(line)
    if failures:
        print()
    seconds = time.time() - begin
    if findings:
        print(f"gds-base-xor: FAIL {label}, {differing} of {len(base)} base layers differ, {missing} missing, "
              f"{len(findings) - differing - missing} other findings ({seconds:.0f} s)")
        return 1
    print(f"gds-base-xor: PASS {label}, {len(compared)} base layers equal, "
          f"{len(base) - len(compared)} absent from both and unused by the placed cells ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
