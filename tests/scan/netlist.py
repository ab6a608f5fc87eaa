# Gate-level netlist reader

import gzip
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind in ("name", "number", "symbol"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def constant_bits(text):
    """Bits of a number, most significant first."""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit in "z?" else "x") * per_digit[base]
            else:
                bits += format(int(digit, 16), f"0{per_digit[base]}b")
    width = int(size) if size else max(len(bits), 32)
    if len(bits) < width:
        pad = bits[0] if bits[0] in "xz" else "0"
        bits = pad * (width - len(bits)) + bits
    return list(bits[-width:])


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        """Bits of a reference, most significant first, as (name, index)."""
        declared = self.ranges.get(name)
        if select is None:
            if declared is None:
                return [(name, None)]
            high, low = declared
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        high, low = select
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def error(self, message):
        context = " ".join(value for _, value in self.tokens[self.index:self.index + 8])
        raise NetlistError(f"{self.path}: {message} near: {context}")

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected {value!r}")
        self.index += 1
        return token[1]

    def take_name(self):
        kind, value = self.peek()
        if kind != "name":
            self.error("expected a name")
        self.index += 1
        return value

    def take_int(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            self.error("expected a plain number")
        self.index += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() != "module":
                self.error("expected 'module'")
            module = self.module()
            if module.name in found:
                self.error(f"module {module.name} defined twice")
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take_name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.error("ANSI-style port lists are not read")
                module.port_order.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word in ("wire", "tri", "reg"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.error("unexpected statement")

    def range(self):
        self.take("[")
        high = self.take_int()
        self.take(":")
        low = self.take_int()
        self.take("]")
        return high, low

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        declared = None
        if self.peek()[1] == "[":
            declared = self.range()
        while True:
            name = self.take_name()
            if declared is not None:
                module.ranges[name] = declared
            if kind in DIRECTIONS:
                module.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.take_int()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            name = self.take_name()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.take_int()
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.take_int()
                self.take("]")
                return module.bits(name, (high, low))
            return module.bits(name)
        self.error("unexpected expression")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.error("parameterized instances are not read")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error("positional connections are not read")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_netlists(paths):
    modules = {}
    for path in paths:
        print(f"netlist: reading {path}", flush=True)
        found = Parser(tokenize(read_text(path), path), path).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in more than one netlist")
            modules[name] = module
    return modules


def find_top(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = sorted(name for name in modules if name not in used)
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {tops}")
    return tops[0]


# Leaf cell ports

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)\s*(?=[;)]|\b(?:input|output|inout)\b)")


def cell_ports(text):
    """Port directions and widths of every module in a model file."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = {}
    for block in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        for match in PORT.finditer(block.group(2)):
            width = 1
            if match.group(2) is not None:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1
            for name in match.group(4).replace("\n", " ").split(","):
                name = name.strip()
                if name:
                    ports[name] = (match.group(1), width)
        found[block.group(1)] = ports
    return found


# Flattening

class Design:
    """Flat connectivity: leaf cells with their pins' nets, and the top ports."""

    def __init__(self):
        self.parent = []
        self.constants = {}
        self.cells = []
        self.ports = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # keep a constant as the root, so that it stays recognizable
            if second in self.constants.values():
                first, second = second, first
            self.parent[second] = first

    def constant(self, value):
        value = {"?": "z"}.get(value, value)
        if value not in self.constants:
            self.constants[value] = self.new_net()
        return self.constants[value]

    def resolve(self):
        """Replace every net by its class, and name the constants."""
        names = {self.find(net): value for value, net in self.constants.items()}
        for cell in self.cells:
            for pin, nets in cell["pins"].items():
                cell["pins"][pin] = [self.find(net) for net in nets]
        for port in self.ports.values():
            port["nets"] = {index: self.find(net) for index, net in port["nets"].items()}
        self.constant_names = names


def escape(name):
    """A name as Verilog writes it, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def flatten(modules, top, leaves):
    design = Design()

    def elaborate(module, path, bound):
        local = dict(bound)

        def net(bit):
            if isinstance(bit, str):
                return design.constant(bit)
            if bit not in local:
                local[bit] = design.new_net()
            return local[bit]

        for left, right in module.assigns:
            if len(right) < len(left):
                right = ["0"] * (len(left) - len(right)) + right
            for target, source in zip(left, right[len(right) - len(left):]):
                design.join(net(target), net(source))

        for cell, name, pins in module.instances:
            child_path = path + [name]
            if cell in modules:
                child = modules[cell]
                binding = {}
                for pin, bits in pins.items():
                    if pin not in child.ports:
                        raise NetlistError(f"{'.'.join(child_path)}: {cell} has no port {pin}")
                    formal = child.bits(pin)
                    actual = [net(bit) for bit in bits]
                    if len(actual) < len(formal):
                        actual = [design.constant("z")] * (len(formal) - len(actual)) + actual
                    for bit, actual_net in zip(formal, actual[len(actual) - len(formal):]):
                        binding[bit] = actual_net
                elaborate(child, child_path, binding)
            elif cell in leaves:
                ports = leaves[cell]
                connected = {}
                for pin, bits in pins.items():
                    if pin not in ports:
                        raise NetlistError(f"{'.'.join(child_path)}: {cell} has no pin {pin}")
                    width = ports[pin][1]
                    nets = [net(bit) for bit in bits]
                    if len(nets) < width:
                        nets = [design.constant("z")] * (width - len(nets)) + nets
                    connected[pin] = nets[len(nets) - width:]
                design.cells.append({"path": child_path, "type": cell, "pins": connected})
            else:
                raise NetlistError(f"{'.'.join(child_path)}: no model or module for {cell}")

    root = modules[top]
    bound = {}
    for name in root.port_order:
        if name not in root.ports:
            raise NetlistError(f"{top}: port {name} has no direction")
        nets = {}
        for bit in root.bits(name):
            bound[bit] = design.new_net()
            nets[bit[1]] = bound[bit]
        design.ports[name] = {"direction": root.ports[name], "range": root.ranges.get(name), "nets": nets}
    elaborate(root, [], bound)
    design.resolve()
    return design


def used_cells(modules):
    return {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}


if __name__ == "__main__":
    found = read_netlists(sys.argv[1:])
    print(f"top {find_top(found)}, {len(found)} modules, cells {sorted(used_cells(found))}")
