#!/usr/bin/env python3
# ==============================================================
# port_buffer_classes.py   Top buffers sorted by what they join
# ==============================================================

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

import netlist

ROW_HEIGHT = 0.27

TRANSPARENT = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
HOLD_CELL = re.compile(r"^HB")
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet_)")
SPARE_NAME = re.compile(r"^spare_")
TIE_CELL = re.compile(r"^TIE")

ROLES = [
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output)\d+$|^\w+_port\d+$")),
    ("repair", re.compile(r"^(rebuffer|split|wire|max_length|load_slew|max_cap|fanout)\d*")),
    ("synthesis", re.compile(r"^_\d+_$")),
]

TEST_PORT = re.compile(r"^(scan_en|scan_in|scan_out|test_mode|frst_n|srst_n)(\[|$)")
TEST_PIN = re.compile(r"^(scan_en|scan_in|scan_out|test_mode|frst_sync_n)(\[|$)")

CLASSES = [
    ("a", "chip input -> partition pin only"),
    ("b", "partition pin -> chip output only"),
    ("c", "chip port <-> top logic"),
    ("d", "partition pin <-> top logic"),
    ("e", "partition <-> partition"),
    ("f", "other"),
]


class ClassError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------
# Kit and partition abstracts
# --------------------------------------------------------------

def read_lef(paths):
    """{macro: (width, height, {pin: (direction, (x, y))})} in um."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = [0.0, 0.0, {}]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macros[macro][0] = float(words[1])
                    macros[macro][1] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro][2][pin] = [None, None]
                elif words[0] == "DIRECTION" and pin:
                    macros[macro][2][pin][0] = words[1].lower()
                elif words[0] == "RECT" and pin and macros[macro][2][pin][1] is None:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    macros[macro][2][pin][1] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not macros:
        raise ClassError(f"no MACRO read from {' '.join(paths)}")
    return macros


# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

def read_def(path):
    """Component origins and orientations, and port pin points, in um."""
    components = {}
    pins = {}
    section = None
    entry = []
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif line.startswith("SPECIALNETS") or line.startswith("NETS"):
                break
            elif section:
                entry.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    if section == "components":
                        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                        if match:
                            name = match.group(1).replace("\\", "")
                            components[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
                    else:
                        match = re.match(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                        if match:
                            pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if scale is None or not components or not pins:
        raise ClassError(f"{path}: no units, components or pins read")
    return components, pins


# --------------------------------------------------------------
# Connectivity of one level
# --------------------------------------------------------------

class Level:
    def __init__(self, module, lef, partitions):
        self.module = module
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {plain(left): plain(right) for left, right in module.assigns}

        def net_of(bit):
            bit = plain(bit)
            seen = set()
            while bit in alias and bit not in seen:
                seen.add(bit)
                bit = alias[bit]
            return bit

        self.net_of = net_of
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.driver[net_of(bit)] = ("port", bit, None)
                else:
                    self.loads[net_of(bit)].append(("port", bit, None))

        for master, instance, connections in module.instances:
            instance = plain(instance)
            self.cells[instance] = master
            child = partitions.get(master)
            for pin, nets in connections.items():
                if child is not None:
                    names = child.bits(pin)
                    direction = child.ports.get(pin)
                    kind = "part"
                elif master in lef:
                    names = [pin]
                    if pin not in lef[master][2]:
                        found = [(int(match.group(1)), name) for name in lef[master][2]
                                 for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match]
                        names = [name for _index, name in sorted(found, reverse=True)]
                    direction = lef[master][2][names[0]][0] if names else None
                    kind = "cell"
                else:
                    raise ClassError(f"{instance}: master {master} is in neither the kit LEFs nor the partitions")
                if direction is None or len(names) != len(nets):
                    raise ClassError(f"{instance}/{pin}: no direction or width mismatch ({len(names)} and {len(nets)})")
                for name, net in zip(names, nets):
                    if net.startswith("1'b"):
                        continue
                    terminal = (kind, instance, name)
                    if direction == "output":
                        self.driver[net_of(net)] = terminal
                    else:
                        self.loads[net_of(net)].append(terminal)
        self.pins = {}
        for master, instance, connections in module.instances:
            instance = plain(instance)
            for pin, nets in connections.items():
                child = partitions.get(master)
                names = child.bits(pin) if child is not None else [pin]
                for name, net in zip(names, nets):
                    self.pins[(instance, name)] = net_of(net)


def clock_cells(level, clock_ports):
    """Buffers reached from the clock ports through buffers alone."""
    found = set()
    stack = [port for port in clock_ports]
    while stack:
        net = stack.pop()
        for kind, instance, pin in level.loads.get(net, []):
            if kind == "cell" and TRANSPARENT.match(level.cells[instance]) and instance not in found:
                found.add(instance)
                stack.append(level.pins[(instance, "Y")])
    return found


# --------------------------------------------------------------
# Buffer trees
# --------------------------------------------------------------

def role_of(instance, master):
    if HOLD_CELL.match(master):
        return "hold"
    for role, pattern in ROLES:
        if pattern.match(instance):
            return role
    return "other"


def trees(level, buffers):
    """One tree per root net: its source, buffers with depth, and sinks."""
    output = {instance: level.pins[(instance, "Y")] for instance in buffers}
    input_net = {instance: level.pins[(instance, "A")] for instance in buffers}
    roots = set()
    for instance in buffers:
        net = input_net[instance]
        seen = set()
        while True:
            driver = level.driver.get(net)
            if driver and driver[0] == "cell" and driver[1] in buffers and driver[1] not in seen:
                seen.add(driver[1])
                net = input_net[driver[1]]
                continue
            break
        roots.add(net)

    found = []
    for root in sorted(roots):
        source = level.driver.get(root, ("none", root, None))
        members = []
        sinks = []
        visited = set()
        stack = [(root, 0, 0, [])]
        while stack:
            net, depth, inversions, path = stack.pop()
            for terminal in level.loads.get(net, []):
                kind, instance, _pin = terminal
                if kind == "cell" and instance in buffers:
                    if instance in visited:
                        raise ClassError(f"{instance} is reached twice from net {root}, a buffer loop")
                    visited.add(instance)
                    flip = 1 if INVERTER.match(level.cells[instance]) else 0
                    members.append((instance, depth + 1))
                    stack.append((output[instance], depth + 1, inversions + flip, path + [instance]))
                else:
                    sinks.append((terminal, depth, inversions, path))
        if members:
            found.append({"root": root, "source": source, "buffers": members, "sinks": sinks})
    return found


def sink_kind(level, terminal):
    kind, instance, pin = terminal
    if kind == "cell":
        return f"{level.cells[instance].split('_')[0]}/{pin}"
    return f"{kind}:{instance}/{pin}" if kind == "part" else f"{kind}:{instance}"


def classify(tree, level):
    source = tree["source"]
    sinks = [sink[0] for sink in tree["sinks"]]
    test = False
    for kind, instance, pin in [source] + sinks:
        if kind == "port" and TEST_PORT.match(instance):
            test = True
        if kind == "part" and TEST_PIN.match(pin):
            test = True
    scan = any(kind == "cell" and pin in ("SI", "SE") for kind, _instance, pin in sinks)
    if scan and all(kind == "cell" and pin in ("SI", "SE") for kind, _instance, pin in sinks):
        test = True
    kinds = {"logic" if kind == "cell" else kind for kind, _instance, pin in sinks
             if not (kind == "cell" and pin in ("SI", "SE"))}
    if source[0] == "cell" and TIE_CELL.match(level.cells[source[1]]):
        return "f", "constant"
    if test:
        return "f", "scan, test or reset"
    if source[0] == "port":
        if kinds == {"part"}:
            return "a", ""
        if "logic" in kinds:
            return "c", "also to a partition" if "part" in kinds else "input"
        return "f", "chip input to " + "+".join(sorted(kinds))
    if source[0] == "part":
        if kinds == {"port"}:
            return "b", ""
        if "logic" in kinds:
            return "d", "also to a chip port" if "port" in kinds else "partition output"
        if kinds == {"part"}:
            return "e", ""
        return "f", "partition output to " + "+".join(sorted(kinds))
    if source[0] == "cell":
        if "port" in kinds:
            return "c", "output"
        if "part" in kinds:
            return "d", "partition input"
        return "f", "top logic to top logic"
    return "f", "undriven"


# --------------------------------------------------------------
# Partition port cells
# --------------------------------------------------------------

def own_port_cell(part_level, pin, direction):
    """Kind of the partition's first cell on a port bit: buffer, logic or none."""
    net = part_level.net_of(pin)
    if direction == "input":
        cells = [terminal for terminal in part_level.loads.get(net, []) if terminal[0] == "cell"]
        ports = [terminal for terminal in part_level.loads.get(net, []) if terminal[0] == "port"]
        if not cells and not ports:
            return "unloaded", ""
        if ports:
            return "feedthrough", ports[0][1]
        masters = [part_level.cells[terminal[1]] for terminal in cells]
        if all(TRANSPARENT.match(master) for master in masters):
            return ("buffer" if len(cells) == 1 else "buffers"), cells[0][1]
        return "logic", cells[0][1]
    driver = part_level.driver.get(net)
    if driver is None:
        return "undriven", ""
    if driver[0] == "port":
        return "feedthrough", driver[1]
    if TRANSPARENT.match(part_level.cells[driver[1]]):
        return "buffer", driver[1]
    return "logic", driver[1]


# --------------------------------------------------------------
# Sign-off slack
# --------------------------------------------------------------

def read_slack(path, side):
    """Worst slack in ns of each endpoint on one side (max or min)."""
    slack = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise ClassError(f"{path}: short slack line {line.strip()!r}")
            if fields[1] != side or fields[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            value = float(fields[4])
            slack[fields[5]] = min(value, slack.get(fields[5], value))
    if not slack:
        raise ClassError(f"{path}: no {side} slack lines")
    return slack


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

def spread(values, unit="", digits=1):
    if not values:
        return "-"
    values = sorted(values)
    median = statistics.median(values)
    return f"{values[0]:.{digits}f} / {median:.{digits}f} / {values[-1]:.{digits}f}{unit}"


def main():
    parser = argparse.ArgumentParser(description="Sort the top's buffers by the terminals they join.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="zingel_cds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="kit cell LEF, repeated")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST,LEF",
                        help="partition module with its final netlist and abstract")
    parser.add_argument("--setup-tsv", required=True, help="sign-off sta.tsv of the slow corner")
    parser.add_argument("--hold-tsv", required=True, help="sign-off sta.tsv of the fast corner")
    parser.add_argument("--clock", action="append", default=["fclk", "sclk"])
    parser.add_argument("--detail", help="write one line per tree to this file")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    partitions = {}
    part_levels = {}
    part_lefs = {}
    for text in arguments.partition:
        name, _, files = text.partition("=")
        part_netlist, part_lef = files.split(",")
        modules = netlist.read([part_netlist])
        if name not in modules:
            raise ClassError(f"no module {name} in {part_netlist}")
        partitions[name] = modules[name]
        part_levels[name] = Level(modules[name], lef, {})
        part_lefs.update(read_lef([part_lef]))
        if name not in part_lefs:
            raise ClassError(f"no MACRO {name} in {part_lef}")

    modules = netlist.read([arguments.netlist])
    if arguments.top not in modules:
        raise ClassError(f"no module {arguments.top} in {arguments.netlist}")
    level = Level(modules[arguments.top], lef, partitions)
    components, port_points = read_def(arguments.def_path)
    setup = read_slack(arguments.setup_tsv, "max")
    hold = read_slack(arguments.hold_tsv, "min")

    # Buffers in scope
    clocked = clock_cells(level, set(arguments.clock))
    transparent = {instance for instance, master in level.cells.items() if TRANSPARENT.match(master)}
    spares = {instance for instance in transparent if SPARE_NAME.match(instance)}
    named_clock = {instance for instance in transparent if CLOCK_NAME.match(instance)}
    buffers = transparent - spares - clocked - named_clock
    excluded_clock = (clocked | named_clock) & transparent

    def point(terminal):
        kind, instance, pin = terminal
        if kind == "port":
            if instance not in port_points:
                raise ClassError(f"port {instance} has no pin in the DEF")
            return port_points[instance]
        x, y, orient = components[instance]
        master = level.cells[instance]
        if kind == "part":
            if orient != "N":
                raise ClassError(f"{instance} is placed {orient}, only N is handled")
            offset = part_lefs[master][2][pin][1]
            return x + offset[0], y + offset[1]
        return x + lef[master][0] / 2, y + ROW_HEIGHT / 2

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def area(instance):
        return lef[level.cells[instance]][0] * ROW_HEIGHT

    # Trees and their classes
    stats = {letter: defaultdict(list) for letter, _ in CLASSES}
    roles = {letter: Counter() for letter, _ in CLASSES}
    role_area = {letter: Counter() for letter, _ in CLASSES}
    details = {letter: Counter() for letter, _ in CLASSES}
    detail_lines = []
    for tree in trees(level, buffers):
        letter, detail = classify(tree, level)
        group = stats[letter]
        details[letter][detail] += 1
        group["trees"].append(1)
        names = [instance for instance, _depth in tree["buffers"]]
        group["cells"].extend(names)
        for instance in names:
            role = role_of(instance, level.cells[instance])
            roles[letter][role] += 1
            role_area[letter][role] += area(instance)
        at_port = [instance for instance in names
                   if tree["source"][0] == "port" and level.pins[(instance, "A")] == tree["root"]
                   or any(sink[0][0] == "port" and sink[3] and sink[3][-1] == instance for sink in tree["sinks"])]
        for instance in at_port:
            group["at_port_role"].append(role_of(instance, level.cells[instance]))
        if tree["source"][0] == "part":
            part_level = part_levels[level.cells[tree["source"][1]]]
            group["own"].append(own_port_cell(part_level, tree["source"][2], "output")[0])
        source_point = point(tree["source"]) if tree["source"][0] in ("port", "part", "cell") else None
        hold_cells = [instance for instance in names if role_of(instance, level.cells[instance]) == "hold"]
        if hold_cells:
            group["with_hold"].append(len(hold_cells))
        for terminal, depth, inversions, path in tree["sinks"]:
            group["depth"].append(depth)
            if terminal[0] == "part":
                group["own"].append(own_port_cell(part_levels[level.cells[terminal[1]]], terminal[2], "input")[0])
            if inversions % 2:
                group["inverted"].append(terminal)
            if source_point and terminal[0] in ("port", "part", "cell"):
                group["length"].append(distance(source_point, point(terminal)))
                group["length " + (detail or "pure")].append(group["length"][-1])

        # Feed-through ports
        if letter in ("a", "b"):
            if letter == "a":
                port = tree["source"][1]
                parts = [sink[0] for sink in tree["sinks"]]
                pin_names = [f"{part[1]}/{part[2]}" for part in parts]
                end_setup = [setup[name] for name in pin_names if name in setup]
                end_hold = [hold[name] for name in pin_names if name in hold]
                first = next(instance for instance in names if level.pins[(instance, "A")] == tree["root"])
                first_point = point(("cell", first, "A"))
                group["buffer_from_port"].append(distance(port_points[port], first_point))
                group["buffer_to_pin"].append(min(distance(first_point, point(part)) for part in parts))
            else:
                part = tree["source"]
                ports = [sink[0][1] for sink in tree["sinks"]]
                end_setup = [setup[name] for name in ports if name in setup]
                end_hold = [hold[name] for name in ports if name in hold]
                pin_names = ports
                last = [sink[3][-1] for sink in tree["sinks"] if sink[3]]
                if last:
                    last_point = point(("cell", last[0], "Y"))
                    group["buffer_from_port"].append(min(distance(port_points[name], last_point) for name in ports))
                    group["buffer_to_pin"].append(distance(last_point, point(part)))
            if not end_setup or not end_hold:
                raise ClassError(f"no sign-off slack for {' '.join(pin_names)}")
            group["setup"].append(min(end_setup))
            group["hold"].append(min(end_hold))
            if hold_cells:
                group["hold_with_cells"].append(min(end_hold))
        detail_lines.append("\t".join([
            letter, detail, tree["root"], " ".join(str(part) for part in tree["source"] if part),
            str(len(names)), str(max(depth for _instance, depth in tree["buffers"])),
            ",".join(sorted(set(role_of(instance, level.cells[instance]) for instance in names))),
            str(len(tree["sinks"])),
            " ".join(sorted(Counter(sink_kind(level, sink[0]) for sink in tree["sinks"]).elements())),
            " ".join(f"{instance}:{role_of(instance, level.cells[instance])}:{depth}" for instance, depth in tree["buffers"])]))

    # Tables
    total = sum(len(stats[letter]["cells"]) for letter, _ in CLASSES)
    print(f"top {arguments.top}: {len(level.cells)} instances, {len(transparent)} BUF/INV/HB cells, "
          f"{len(excluded_clock)} on clock nets and {len(spares)} spares left out, {total} classified")
    print()
    print(f"{'class':<42} {'trees':>6} {'cells':>6} {'area um2':>9} {'port':>5} {'repair':>6} "
          f"{'hold':>5} {'synth':>5} {'other':>5}  chain min/median/max")
    for letter, title in CLASSES:
        group = stats[letter]
        cells_area = sum(area(instance) for instance in group["cells"])
        chain = spread(group["depth"], digits=0)
        print(f"{letter} {title:<40} {len(group['trees']):>6} {len(group['cells']):>6} {cells_area:>9.2f} "
              f"{roles[letter]['port']:>5} {roles[letter]['repair']:>6} {roles[letter]['hold']:>5} "
              f"{roles[letter]['synthesis']:>5} {roles[letter]['other']:>5}  {chain}")
    print()
    print("Role area in um2 by class")
    for letter, _title in CLASSES:
        print(f"  {letter}: " + ", ".join(f"{role} {value:.2f}" for role, value in sorted(role_area[letter].items())))
    print()
    print("Chain length (buffers in series) by class")
    for letter, _title in CLASSES:
        counts = Counter(stats[letter]["depth"])
        print(f"  {letter}: " + ", ".join(f"{depth}: {counts[depth]}" for depth in sorted(counts)))
    print()
    print("Sub-kinds")
    for letter, _title in CLASSES:
        print(f"  {letter}: " + ", ".join(f"{detail or 'pure'} {count}" for detail, count in details[letter].most_common()))
    print()
    print("Cell at the chip port, by role")
    for letter, _title in CLASSES:
        counts = Counter(stats[letter]["at_port_role"])
        if counts:
            print(f"  {letter}: " + ", ".join(f"{role} {count}" for role, count in counts.most_common()))
    print()
    print("Manhattan distance source to sink, um (min / median / max)")
    for letter, _title in CLASSES:
        print(f"  {letter}: {spread(stats[letter]['length'])}")
        for detail in details[letter]:
            if len(details[letter]) > 1:
                print(f"     {detail or 'pure'}: {spread(stats[letter]['length ' + (detail or 'pure')])}")
    print()
    print("Partition's own first cell at each partition pin of a tree")
    for letter, _title in CLASSES:
        counts = Counter(stats[letter]["own"])
        if counts:
            print(f"  {letter}: " + ", ".join(f"{kind} {count}" for kind, count in counts.most_common()))
    print()
    print("Feed-through ports")
    for letter in ("a", "b"):
        group = stats[letter]
        print(f"  {letter}: setup slack SS {spread(group['setup'], ' ns', 3)}, hold slack FF {spread(group['hold'], ' ns', 3)}")
        print(f"     chains with hold cells {len(group['with_hold'])} ({sum(group['with_hold'])} cells), "
              f"their FF hold slack {spread(group['hold_with_cells'], ' ns', 3)}")
        print(f"     port buffer from chip port {spread(group['buffer_from_port'], ' um')}, "
              f"to partition pin {spread(group['buffer_to_pin'], ' um')}")
        print(f"     inverting chains {len(group['inverted'])}")

    if arguments.detail:
        with open(arguments.detail, "w") as handle:
            handle.write("class\tkind\troot_net\tsource\tbuffers\tdepth\troles\tsinks\tsink_pins\tcells\n")
            handle.write("\n".join(detail_lines) + "\n")
    if total == 0:
        raise ClassError("no buffer classified")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ClassError, netlist.NetlistError, OSError) as error:
        print(f"port_buffer_classes: {error}", file=sys.stderr)
        sys.exit(1)
