# ==============================================================
# netlist.py   Structural Verilog reader for the check scripts
# ==============================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup != "space":
            found.append(match.group(match.lastgroup))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and word != expected:
            raise NetlistError(f"expected {expected!r}, found {word!r} near word {self.at}")
        self.at += 1
        return word

    def until(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if word == ")":
            return []
        name = self.take()
        if "'" in name:
            return [constant_bits(name)]
        if self.peek() == "[":
            self.take()
            index = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)


def constant_bits(text):
    size, value = text.split("'")
    if int(size or 1) != 1 or value[1:] not in ("0", "1"):
        raise NetlistError(f"constant {text} on a single pin")
    return "1'b" + value[1:]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            reader = Reader(tokens(source.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if reader.peek() == "(":
                reader.until(")")
            reader.take(";")
            parse_body(reader, module)
            modules[module.name] = module
    return modules


def parse_body(reader, module):
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            size = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if size:
                    module.widths[name] = size
                if word in ("input", "output", "inout"):
                    module.ports[name] = word
                    module.order.append(name)
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            cell = word
            if reader.peek() == "#":
                raise NetlistError(f"parameter override on {cell} in {module.name}")
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))


def top_ports(path, top):
    """Ports of a module in ANSI or plain form: [(direction, name, width)]."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.DOTALL)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        raise NetlistError(f"no module {top} in {path}")
    ports = []
    seen = set()
    for direction, msb, lsb, name in PORT.findall(match.group(1)):
        if name in seen:
            continue
        seen.add(name)
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    header = re.search(r"\(\s*(.*?)\)\s*;", match.group(1), re.DOTALL)
    if header:
        listed = re.findall(r"([A-Za-z_]\w*)\s*(?:,|$)", re.sub(r"\[[^\]]*\]", "", header.group(1)))
        missing = [name for name in listed if name not in seen and name not in ("wire", "reg", "logic")]
        if missing:
            raise NetlistError(f"ports of {top} without a readable width: {' '.join(missing[:5])}")
    if not ports:
        raise NetlistError(f"no ports read for {top} in {path}")
    return ports
