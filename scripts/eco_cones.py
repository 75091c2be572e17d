#!/usr/bin/env python3
# ==============================================================
# eco_cones.py   Functional patch from a base and a new netlist
# ==============================================================

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import random
import re
import subprocess
import sys
from collections import defaultdict

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.sequential = False
        self.buses = {}
        self.evaluate = None

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def combinational(self):
        outputs = self.outputs()
        return bool(outputs) and not self.sequential and all(pin in self.function for pin in outputs)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        with opener(path, "rt") as source:
            depth = 0
            cell = None
            pin = None
            pin_depth = 0
            bus_type = None
            kind = None
            kind_depth = 0
            for line in source:
                text = line.strip()
                found = re.match(r'type\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if found:
                    kind = found.group(1)
                    kind_depth = depth
                    types[kind] = [0, 0]
                elif kind:
                    bound = re.match(r"bit_(from|to)\s*:\s*(\d+)", text)
                    if bound:
                        types[kind][0 if bound.group(1) == "from" else 1] = int(bound.group(2))
                if depth == 1 and text.startswith("cell"):
                    found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    name = found.group(1) if found else None
                    cell = Cell(name) if name in wanted and name not in cells else None
                    if cell:
                        cells[name] = cell
                elif cell and depth == 2:
                    found = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if found:
                        pin = found.group(2)
                        pin_depth = depth + 1
                        bus_type = "" if found.group(1) == "bus" else None
                    elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text) or \
                            text.startswith("clock_gating_integrated_cell"):
                        cell.sequential = True
                elif cell and pin and depth == pin_depth:
                    found = re.match(r'(direction|function|clock|bus_type)\s*:\s*"?([^";]*)"?\s*;', text)
                    if found:
                        key, value = found.group(1), found.group(2).strip()
                        if key == "direction":
                            cell.direction[pin] = value
                        elif key == "function":
                            cell.function[pin] = value
                        elif key == "bus_type":
                            bus_type = value
                        elif value == "true":
                            cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if kind and depth <= kind_depth:
                    kind = None
                if depth < pin_depth:
                    if bus_type and pin in cell.direction:
                        first, last = types[bus_type]
                        step = -1 if first > last else 1
                        bits = [f"{pin}[{index}]" for index in range(first, last + step, step)]
                        cell.buses[pin] = bits
                        way = cell.direction.pop(pin)
                        for bit in bits:
                            cell.direction[bit] = way
                    pin = None
                    pin_depth = 0
                    bus_type = None
                if depth <= 1:
                    cell = None
    for cell in cells.values():
        if cell.combinational():
            cell.evaluate = compile_functions(cell)
    return cells


# Liberty functions are parsed once into trees of ("var", index),
# ("const", bit), ("not", x), ("and", x, y), ("or", x, y) and
# ("xor", x, y). ! and ' complement, * & and juxtaposition are AND,
# + | OR.
def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", inputs.index(token))
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def conjunction():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, unary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = ("xor", value, conjunction())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    return either()


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} {smt_text(tree[1], names)} {smt_text(tree[2], names)})"


# Bit-vector evaluation on whole words, in Python
def compile_functions(cell):
    inputs = cell.inputs()
    cell.trees = {pin: parse_function(cell.function[pin], inputs) for pin in cell.outputs()}
    parts = [f"'{pin}': {python_text(tree)}" for pin, tree in cell.trees.items()]
    return eval("lambda v, M: {" + ", ".join(parts) + "}")


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

# Names are kept as the database holds them: an escaped Verilog name
# loses its backslash and has its brackets escaped.
def db_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.ranges = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\bendmodule\b", ";", text)
        for statement in text.split(";"):
            self.statement(statement.strip())

    def statement(self, text):
        if not text or text.startswith("module"):
            return
        found = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", text, re.S)
        if found:
            kind, _, high, low, names = found.groups()
            if high is not None:
                for name in re.split(r"\s*,\s*", names.strip()):
                    self.ranges[db_name(name)] = (int(high), int(low))
            if kind in ("input", "output"):
                for name in re.split(r"\s*,\s*", names.strip()):
                    bits = [name] if high is None else \
                        [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    (self.inputs if kind == "input" else self.outputs).extend(db_name(bit) for bit in bits)
            return
        found = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(.+)$", text, re.S)
        if found:
            self.assigns.append((db_name(found.group(1)), net_value(found.group(2))))
            return
        found = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", text, re.S)
        if not found:
            sys.exit(f"eco_cones: {self.path}: cannot read '{text[:80]}'")
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = net.strip() if net.strip().startswith("{") else net_value(net)
        self.instances[db_name(name)] = (master, pins)

    # Bits of a bus connection, most significant first
    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            words = re.findall(r"\\\S+|\d+'[bh][0-9a-fA-F]+|[^\s,{}]+", text)
            return [bit for word in words for bit in self.bits(word)]
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", text)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = int(digits, 2 if base == "b" else 16)
            return [f"const:{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        part = re.fullmatch(r"([^\s\[]+)\[(\d+):(\d+)\]", text)
        if part:
            name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        name = db_name(text)
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    # Bus pins of the library's cells are split into their bits
    def split_buses(self, cells):
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin in [pin for pin in pins if pin in cell.buses]:
                nets = self.bits(pins.pop(pin))
                if len(nets) != len(cell.buses[pin]):
                    sys.exit(f"eco_cones: {self.path}: {name}/{pin} has {len(nets)} bits, {master} {len(cell.buses[pin])}")
                pins.update(zip(cell.buses[pin], nets))


def net_value(token):
    token = token.strip()
    constant = re.fullmatch(r"\d*'[bh]([01])", token)
    if constant:
        return "const:" + constant.group(1)
    return db_name(token)


# --------------------------------------------------------------
# Simulation on random words
# --------------------------------------------------------------

SLICE = 1024
MATCH_TRIES = 8
BIASES = [("and", 0), ("and", 0), ("and", 1), ("or", 1), ("and", 3), ("or", 3), ("and", 6), ("or", 6)]

class Model:
    def __init__(self, netlist, cells, width, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.endpoints = {}
        self.registers = set()
        self.gates = []
        self.build()

    # Uniform words miss events that need many inputs at one value,
    # such as a count at one end of its range. Each slice of the word
    # therefore draws every input with a bias of its own: the AND or
    # the OR of a few uniform draws.
    def word(self, name):
        digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
        draw = random.Random(digest)
        value = 0
        for start in range(0, self.width, SLICE):
            bits = draw.getrandbits(SLICE)
            operation, count = draw.choice(BIASES)
            for _ in range(count):
                if operation == "and":
                    bits &= draw.getrandbits(SLICE)
                else:
                    bits |= draw.getrandbits(SLICE)
            value |= bits << start
        return value & self.mask

    def cell(self, master):
        if master not in self.cells:
            sys.exit(f"eco_cones: no Liberty cell {master} in {self.netlist.path}")
        return self.cells[master]

    def build(self):
        self.netlist.split_buses(self.cells)
        free = {}
        keys = {}
        for port in self.netlist.inputs:
            held = self.held.get(port)
            free[port] = self.mask if held == 1 else 0 if held == 0 else self.word("port:" + port)
            keys[port] = ("const", held) if held in (0, 1) else ("port:" + port, False)
        for port in self.netlist.outputs:
            self.endpoints[("port", port)] = port
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cell(master)
            for pin, net in pins.items():
                way = cell.direction.get(pin)
                if way == "output":
                    self.driver[net] = (name, pin)
                elif way == "input":
                    self.loads[net].append((name, pin))
            if cell.combinational():
                self.gates.append(name)
                continue
            if cell.sequential:
                self.registers.add(name)
                state = self.word("state:" + name)
                for pin in cell.outputs():
                    if pin not in pins:
                        continue
                    function = cell.function.get(pin, "")
                    if function == "IQ":
                        free[pins[pin]] = state
                        keys[pins[pin]] = ("state:" + name, False)
                    elif function == "IQN":
                        free[pins[pin]] = self.mask ^ state
                        keys[pins[pin]] = ("state:" + name, True)
                    else:
                        free[pins[pin]] = self.word(f"pin:{name}/{pin}")
                        keys[pins[pin]] = (f"pin:{name}/{pin}", False)
            else:
                for pin in cell.outputs():
                    if pin in pins:
                        free[pins[pin]] = self.word(f"pin:{name}/{pin}")
                        keys[pins[pin]] = (f"pin:{name}/{pin}", False)
            for pin in cell.inputs():
                if pin not in cell.clocks:
                    self.endpoints[(name, pin)] = pins.get(pin)
        for target, source in self.netlist.assigns:
            self.driver[target] = ("assign", source)
        self.free = free
        self.keys = keys
        self.evaluate()

    def evaluate(self):
        value = dict(self.free)
        value["const:0"] = 0
        value["const:1"] = self.mask
        pending = list(self.gates) + [("assign", target, source) for target, source in self.netlist.assigns]
        # Gates are evaluated in rounds until every input is known,
        # which settles a loop-free netlist in its depth.
        instances = self.netlist.instances
        while pending:
            waiting = []
            for item in pending:
                if isinstance(item, tuple):
                    _, target, source = item
                    if source in value or source not in self.driver:
                        value[target] = value.get(source, 0)
                    else:
                        waiting.append(item)
                    continue
                master, pins = instances[item]
                cell = self.cells[master]
                arguments = []
                ready = True
                for pin in cell.inputs():
                    net = pins.get(pin)
                    if net is None or net not in self.driver and net not in value:
                        arguments.append(0)
                    elif net in value:
                        arguments.append(value[net])
                    else:
                        ready = False
                        break
                if not ready:
                    waiting.append(item)
                    continue
                for pin, result in cell.evaluate(arguments, self.mask).items():
                    if pin in pins:
                        value[pins[pin]] = result
            if len(waiting) == len(pending):
                sys.exit(f"eco_cones: {len(waiting)} gates of {self.netlist.path} sit on a loop or an unknown driver")
            pending = waiting
        self.value = value

    def signature(self, net):
        if net is None:
            return 0
        return self.value.get(net, 0)


# --------------------------------------------------------------
# Proofs
# --------------------------------------------------------------

# Equal words on random inputs only suggest that two nets are equal.
# Each such pair is proved on its cones by z3, with register states,
# ports and macro outputs as shared free inputs. A pair that z3
# cannot settle in time counts as unequal.
class Prover:
    def __init__(self, timeout_ms):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.terms = {}
        self.inputs = {}
        self.results = {"proved": 0, "refuted": 0, "unknown": 0}

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def free(self, key):
        if key not in self.inputs:
            symbol = f"i{len(self.inputs)}"
            self.send(f"(declare-const {symbol} Bool)")
            self.inputs[key] = symbol
        return self.inputs[key]

    def term(self, model, net):
        if net is None or net == "const:0":
            return "false"
        if net == "const:1":
            return "true"
        cached = self.terms.get((id(model), net))
        if cached:
            return cached
        if net in model.keys:
            key, inverted = model.keys[net]
            if key == "const":
                text = "true" if inverted else "false"
            else:
                text = f"(not {self.free(key)})" if inverted else self.free(key)
        else:
            driver = model.driver.get(net)
            if driver is None:
                text = "false"
            elif driver[0] == "assign":
                text = self.term(model, driver[1])
            else:
                master, pins = model.netlist.instances[driver[0]]
                cell = model.cells[master]
                names = [self.term(model, pins.get(pin)) for pin in cell.inputs()]
                text = f"d{len(self.terms)}"
                self.send(f"(define-fun {text} () Bool {smt_text(cell.trees[driver[1]], names)})")
        self.terms[(id(model), net)] = text
        return text

    # True when proved equal (or complementary), False when refuted,
    # None when z3 gave no answer
    def equal(self, first, first_net, second, second_net, complement=False):
        one = self.term(first, first_net)
        two = self.term(second, second_net)
        if one == two and not complement:
            self.results["proved"] += 1
            return True
        claim = f"(= {one} (not {two}))" if complement else f"(= {one} {two})"
        self.send(f"(push 1)\n(assert (not {claim}))\n(check-sat)\n(pop 1)")
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.results["proved"] += 1
            return True
        if answer == "sat":
            self.results["refuted"] += 1
            return False
        if answer != "unknown":
            sys.exit(f"eco_cones: z3 answered '{answer}'")
        self.results["unknown"] += 1
        return None

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------

class Patch:
    def __init__(self, base, new, prover, prefix, prefer_roots=False):
        self.base = base
        self.new = new
        self.prover = prover
        self.prefix = prefix
        self.matches = {}
        self.index = {}
        for net, word in base.value.items():
            if net.startswith("const:") or net not in base.driver and net not in base.netlist.inputs:
                continue
            self.index.setdefault(word, []).append(net)
        # A net that a buffer drives is tried after the others, so that
        # a patch reads a buffer tree at its root, where it is early.
        def buffered(net):
            driver = base.driver.get(net)
            if driver is None or driver[0] == "assign":
                return False
            return base.netlist.instances[driver[0]][0].startswith(("BUF", "HB"))

        for nets in self.index.values():
            nets.sort(key=lambda net: (prefer_roots and buffered(net), -len(base.loads[net]), net))
        self.cells = []
        self.registers = []
        self.nets = []
        self.resolved = {}
        self.inverters = 0
        self.counter = 0
        self.taken = set(base.netlist.instances) | set(base.value) | set(base.driver) | set(base.loads)
        self.avoid = set()

    # A base that an earlier ECO patched holds names of the same form,
    # so a name already in the base is skipped.
    def fresh(self, kind):
        while True:
            self.counter += 1
            name = f"{self.prefix}_{kind}_{self.counter}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    # A base net with the same words is taken once z3 proves it equal,
    # or complementary where an inverter is wanted.
    def old_net(self, net, complement=False):
        if (net, complement) in self.matches:
            return self.matches[(net, complement)]
        word = self.new.signature(net)
        if complement:
            word ^= self.new.mask
        found = None
        if word not in (0, self.new.mask):
            for candidate in [net for net in self.index.get(word, []) if net not in self.avoid][:MATCH_TRIES]:
                if self.prover.equal(self.new, net, self.base, candidate, complement):
                    found = candidate
                    break
        self.matches[(net, complement)] = found
        return found

    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        if net is None or net.startswith("const:"):
            self.resolved[net] = net
            return net
        word = self.new.signature(net)
        if word == 0 or word == self.new.mask:
            value = "1" if word else "0"
            if self.prover.equal(self.new, net, self.new, "const:" + value):
                self.resolved[net] = "const:" + value
                return self.resolved[net]
        match = self.old_net(net)
        if match:
            self.resolved[net] = match
            return match
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: new net {net} has no driver and no match in the base")
        if driver[0] == "assign":
            result = self.resolve(driver[1])
            self.resolved[net] = result
            return result
        name, _ = driver
        master, pins = self.new.netlist.instances[name]
        cell = self.new.cells[master]
        if name in self.new.registers:
            return self.add_register(name, master, pins, cell)
        inputs_matched = all(pins.get(pin) is None or pins[pin].startswith("const:") or self.old_net(pins[pin])
                             for pin in cell.inputs())
        # A net whose base equal is too critical to read is taken as the
        # inverse of a base net with room, where there is one, before its
        # cell is built again from inputs that may be as critical.
        critical = self.avoid and any(candidate in self.avoid for candidate in self.index.get(word, []))
        complement = None if inputs_matched and not critical else self.old_net(net, complement=True)
        if complement:
            out = self.fresh("net")
            self.nets.append(out)
            self.cells.append((self.fresh("inv"), "INVx1_ASAP7_75t_R", {"A": complement, "Y": out}))
            self.inverters += 1
            self.resolved[net] = out
            return out
        connections = {}
        for pin, target in pins.items():
            if cell.direction.get(pin) == "output":
                out = self.fresh("net")
                self.nets.append(out)
                self.resolved[target] = out
                connections[pin] = out
        self.cells.append((self.fresh("cell"), master, connections))
        for pin in cell.inputs():
            connections[pin] = self.resolve(pins.get(pin))
        return self.resolved[net]

    def add_register(self, name, master, pins, cell):
        connections = {}
        for pin, target in pins.items():
            if cell.direction.get(pin) == "output":
                out = self.fresh("net")
                self.nets.append(out)
                self.resolved[target] = out
                connections[pin] = out
        self.registers.append((name, master, connections))
        for pin in cell.inputs():
            if pin in cell.clocks:
                connections[pin] = "clock:" + (pins.get(pin) or "")
            else:
                connections[pin] = self.resolve(pins.get(pin))
        for pin in cell.outputs():
            if pin in pins:
                return self.resolved[pins[pin]]
        return None


# --------------------------------------------------------------
# Check of the patched base
# --------------------------------------------------------------

def patched_netlist(base, patch, ends):
    patched = Netlist.__new__(Netlist)
    patched.path = base.path + " (patched)"
    patched.inputs = list(base.inputs)
    patched.outputs = list(base.outputs)
    patched.assigns = list(base.assigns)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    for name, master, connections in patch.cells + patch.registers:
        pins = {pin: net for pin, net in connections.items() if not net.startswith("clock:")}
        for pin, net in connections.items():
            if net.startswith("clock:"):
                pins[pin] = net[len("clock:"):]
        patched.instances[name] = (master, pins)
    for (name, pin), net in ends.items():
        patched.instances[name][1][pin] = net
    return patched


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch of a routed base")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--skip", action="append", default=[], help="port or INSTANCE/PIN left out, wildcards allowed")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--width", type=int, default=65536, help="random words per signal")
    parser.add_argument("--timeout", type=int, default=20, help="seconds for each proof")
    parser.add_argument("--slack", help="worst setup slack of base nets (lines 'slack NET PS'), for --floor-ps")
    parser.add_argument("--floor-ps", type=float,
                        help="base nets with less slack than this are not read by the patch, except register outputs")
    parser.add_argument("--prefer-roots", action="store_true",
                        help="match a buffer tree at its root rather than at a buffer, for timing")
    parser.add_argument("--substitute", action="append", default=[],
                        help="REGISTER=NET: the new netlist's NET replaces the base register's output at those of "
                             "its loads that make every changed endpoint equal, instead of rebuilding their cones")
    parser.add_argument("--patch", required=True, help="Tcl patch written for the layout script")
    parser.add_argument("--report", required=True, help="text report")
    options = parser.parse_args()

    held = {}
    for pair in options.hold:
        port, value = pair.split("=")
        held[port] = int(value)

    base_netlist = Netlist(options.base)
    new_netlist = Netlist(options.new)
    wanted = {master for netlist in (base_netlist, new_netlist) for master, _ in netlist.instances.values()}
    cells = read_liberty(options.lib, wanted)
    base = Model(base_netlist, cells, options.width, 1, held)
    new = Model(new_netlist, cells, options.width, 1, held)

    prover = Prover(options.timeout * 1000)

    # Endpoints that differ, and those that only the new netlist has.
    # Equal words are proved, and an endpoint that z3 cannot settle
    # is patched like a changed one.
    changed = []
    added = []
    unsettled = []
    for key, net in sorted(new.endpoints.items()):
        if skipped(key, options.skip):
            continue
        if key not in base.endpoints:
            added.append(key)
        elif base.signature(base.endpoints[key]) != new.signature(net):
            changed.append(key)
        else:
            verdict = prover.equal(base, base.endpoints[key], new, net)
            if verdict is not True:
                changed.append(key)
                if verdict is None:
                    unsettled.append(key)
    removed_registers = sorted(base.registers - new.registers - {name for name in base.registers if name.startswith("spare_")})

    ports = [pin for name, pin in changed if name == "port"]
    if ports:
        sys.exit(f"eco_cones: output ports change ({', '.join(ports[:5])}); the patch reaches registers and macros only")

    patch = Patch(base, new, prover, options.prefix, options.prefer_roots)
    if options.floor_ps is not None:
        if not options.slack:
            sys.exit("eco_cones: --floor-ps needs --slack")
        slack = {}
        for line in open(options.slack):
            kind, net, value = line.split()
            slack[eco_name(net)] = float(value)
        patch.avoid = {net for net, value in slack.items() if value < options.floor_ps
                       and not (net in base.driver and base.driver[net][0] in base.registers)}
        print(f"eco_cones: {len(patch.avoid)} base nets below {options.floor_ps} ps of slack are not read by the patch")
    ends = {}
    if options.substitute:
        ends = substitute(options.substitute, base_netlist, new, patch, cells, options, held, changed)
    else:
        for key in changed:
            ends[key] = patch.resolve(new.endpoints[key])

    # The base with the patch is simulated on fresh words, and each
    # endpoint that the patch drives is proved against the new netlist.
    check = Model(patched_netlist(base_netlist, patch, ends), cells, options.width, 2, held)
    again = Model(new_netlist, cells, options.width, 2, held)
    misses = sorted(key for key, net in again.endpoints.items()
                    if key in check.endpoints and not skipped(key, options.skip)
                    and check.signature(check.endpoints[key]) != again.signature(net))
    proved = sorted(set(changed) | {key for key in again.endpoints if key[0] in new.registers - base.registers}) \
        if options.substitute else sorted(ends)
    for key in proved:
        if key not in misses and prover.equal(check, check.endpoints.get(key), again, again.endpoints[key]) is not True:
            misses.append(key)
    prover.close()

    for key in added:
        if key[0] != "port" and key[0] not in new.registers:
            sys.exit(f"eco_cones: new endpoint {key[0]}/{key[1]} belongs to no register")
    for name in sorted(new.registers - base.registers):
        if not any(entry[0] == name for entry in patch.registers):
            sys.exit(f"eco_cones: new register {name} drives no changed endpoint")

    with open(options.patch, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {options.base} and {options.new}\n\n")
        out.write("set eco_cells {\n")
        for name, master, connections in patch.cells:
            out.write(f"    {{{name} {master} {{{tcl_pairs(connections)}}}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for name, master, connections in patch.registers:
            out.write(f"    {{{{{name}}} {master} {{{tcl_pairs(connections)}}}}}\n")
        out.write("}\n\nset eco_nets {\n")
        for net in patch.nets:
            out.write(f"    {net}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for (name, pin), net in sorted(ends.items()):
            out.write(f"    {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for _, master, _ in patch.cells:
        masters[master] += 1
    cut_points = sorted({net for _, _, connections in patch.cells + patch.registers
                         for net in connections.values() if net in base.driver or net in base_netlist.inputs})
    lines = [
        f"base netlist        {options.base}",
        f"new netlist         {options.new}",
        f"base cells          {len(base_netlist.instances)}",
        f"new cells           {len(new_netlist.instances)}",
        f"random words        {options.width}",
        f"endpoints changed   {len(changed)}",
        f"endpoints added     {len(added)}",
        f"registers added     {len(patch.registers)}",
        f"registers removed   {len(removed_registers)}",
        f"patch cells         {len(patch.cells)}",
        f"patch inverters     {patch.inverters}",
        f"cut points          {len(cut_points)}",
        f"proofs              {prover.results['proved']} proved, {prover.results['refuted']} refuted, {prover.results['unknown']} unsettled",
        f"check misses        {len(misses)}",
        "",
        "changed endpoints:",
    ]
    lines += [f"  {name}/{pin} <- {ends.get((name, pin), 'base cone, behind the substitution')}" for name, pin in changed]
    lines += ["", "substituted pins:"] + [f"  {name}/{pin} <- {net}" for (name, pin), net in sorted(ends.items())
                                          if (name, pin) not in changed]
    lines += ["", "added registers:"] + [f"  {name} {master}" for name, master, _ in patch.registers]
    lines += ["", "removed registers:"] + [f"  {name}" for name in removed_registers]
    lines += ["", "patch cells by master:"] + [f"  {count:4d} {master}" for master, count in sorted(masters.items())]
    lines += ["", "cut points:"] + [f"  {net}" for net in cut_points]
    lines += ["", "unsettled endpoints, patched as changed:"] + [f"  {name}/{pin}" for name, pin in unsettled]
    lines += ["", "check misses:"] + [f"  {name}/{pin}" for name, pin in misses]
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:14]))

    if removed_registers:
        print(f"eco_cones: {len(removed_registers)} base registers are gone from the new netlist; a patch only adds logic")
        return 1
    if misses:
        print(f"eco_cones: the patched base differs from the new netlist at {len(misses)} endpoints")
        return 1
    return 0


# --------------------------------------------------------------
# Substitution at a register's loads
# --------------------------------------------------------------

# The loads of a base register's output, through one buffer or
# inverter, each with the polarity of the register's value that it
# sees. Scan and clock pins are left as they are.
def register_loads(model, register):
    master, pins = model.netlist.instances[register]
    cell = model.cells[master]
    found = []

    def walk(net, positive, depth):
        for name, pin in model.loads.get(net, []):
            load_master, load_pins = model.netlist.instances[name]
            load = model.cells[load_master]
            if load.sequential:
                if pin not in load.clocks and pin not in ("SI", "SE"):
                    found.append((name, pin, positive))
                continue
            if depth == 0 and load.combinational() and len(load.inputs()) == 1 and len(load.outputs()) == 1:
                inverting = load.evaluate([0], 1)[load.outputs()[0]] == 1
                walk(load_pins.get(load.outputs()[0]), positive != inverting, depth + 1)
            else:
                found.append((name, pin, positive))

    for pin in cell.outputs():
        if pin in pins and cell.function.get(pin) in ("IQ", "IQN"):
            walk(pins[pin], cell.function[pin] == "IQ", 0)
    return found


def substitute(pairs, base_netlist, new, patch, cells, options, held, changed):
    ends = {}
    for pair in pairs:
        pattern, net = pair.split("=", 1)
        registers = [name for name in base_netlist.instances if fnmatch.fnmatchcase(name, pattern)]
        if len(registers) != 1:
            sys.exit(f"eco_cones: {len(registers)} base instances match {pattern}, where one register must")
        register = registers[0]
        if net not in new.value:
            sys.exit(f"eco_cones: no net {net} in the new netlist")
        loads = register_loads(patch.base, register)
        if not loads or len(loads) > 10:
            sys.exit(f"eco_cones: register {register} has {len(loads)} loads to choose from")
        positive = patch.resolve(net)
        negative = patch.fresh("net")
        patch.nets.append(negative)
        inverter = (patch.fresh("inv"), "INVx1_ASAP7_75t_R", {"A": positive, "Y": negative})
        patch.cells.append(inverter)
        patch.inverters += 1

        # Each subset of the loads is tried, fewest loads first, until
        # every endpoint of the base agrees with the new netlist on the
        # random words and z3 proves the changed ones equal.
        reference = Model(new.netlist, cells, options.width, 3, held)
        chosen = None
        for size in range(1, len(loads) + 1):
            for subset in itertools.combinations(loads, size):
                trial = dict(ends)
                for name, pin, positive_load in subset:
                    trial[(name, pin)] = positive if positive_load else negative
                model = Model(patched_netlist(base_netlist, patch, trial), cells, options.width, 3, held)
                agree = all(model.signature(model.endpoints.get(key)) == reference.signature(net_of)
                            for key, net_of in reference.endpoints.items()
                            if key in model.endpoints and not skipped(key, options.skip))
                label = ", ".join(f"{name}/{pin}" for name, pin, _ in subset)
                if agree and all(patch.prover.equal(model, model.endpoints.get(key), reference, reference.endpoints[key])
                                 is True for key in changed):
                    chosen = subset
                    break
                print(f"eco_cones: {net} at {label}: {'refuted by z3' if agree else 'differs on the random words'}")
            if chosen:
                break
        if chosen is None:
            sys.exit(f"eco_cones: no set of the loads of {register} takes {net} to the new netlist's function")
        for name, pin, positive_load in chosen:
            ends[(name, pin)] = positive if positive_load else negative
        if all(positive_load for _, _, positive_load in chosen):
            patch.cells.remove(inverter)
            patch.nets.remove(negative)
            patch.inverters -= 1
        print(f"eco_cones: {net} replaces {register} at " +
              ", ".join(f"{name}/{pin}{'' if positive_load else ' (inverted)'}" for name, pin, positive_load in chosen))
    return ends


# The timing tool prints a net as the database holds it, with brackets
# of an escaped name escaped
def eco_name(net):
    return net


def skipped(key, patterns):
    label = key[1] if key[0] == "port" else f"{key[0]}/{key[1]}"
    return any(fnmatch.fnmatchcase(label, pattern) for pattern in patterns)


def tcl_pairs(connections):
    return " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())


if __name__ == "__main__":
    sys.exit(main())
