# Structural Verilog as written by OpenROAD's write_verilog, flattened to bit nets

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class ParseError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # Bit names of a declared signal, most significant first
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ParseError(f"{self.path}: unexpected end of file")
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise ParseError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][2]

    def number(self):
        return int(self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise ParseError(f"{self.path}:{self.line()}: expected module, found {self.peek()!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in DECLARATIONS:
                self.declaration(module)
            elif keyword == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"{self.path}:{self.line()}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        keyword = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        # Bits of an expression, most significant first, with a constant bit as '0, '1, 'x or 'z
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, line = self.items[self.index]
        if kind == "number":
            self.take()
            return constant_bits(value, self.path, line)
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise ParseError(f"{self.path}:{self.line()}: parameterised instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(text, path, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise ParseError(f"{path}:{line}: unsized constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["'" + bit for bit in bits]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokens(text, path), path).modules().items():
            if name in modules:
                raise ParseError(f"{path}: module {name} defined twice")
            modules[name] = module
    return modules


class Flat:
    """Leaf cells of a hierarchy with their pins joined into flat nets."""

    def __init__(self, modules, top):
        if top not in modules:
            raise ParseError(f"no module {top}")
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.modules = modules
        self.expand(self.top, "", (), {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, prefix, bit):
        return bit if bit.startswith("'") else prefix + bit

    def expand(self, module, prefix, scope, bindings):
        for port, outer in bindings.items():
            self.join(prefix + port, outer)
        for left, right in module.assigns:
            self.join(self.net(prefix, left), self.net(prefix, right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    ports = child.bits(pin)
                    if bits and len(bits) != len(ports):
                        raise ParseError(f"{path}.{pin}: {len(bits)} bits for a {len(ports)}-bit port")
                    for port_bit, bit in zip(ports, bits):
                        inner[port_bit] = self.net(prefix, bit)
                self.expand(child, path + "/", scope + (name,), inner)
            else:
                nets = {pin: [self.net(prefix, bit) for bit in bits] for pin, bits in pins.items()}
                self.cells.append(Cell(cell, name, path, nets, scope, pins))


class Cell:
    def __init__(self, master, instance, path, nets, scope, local):
        self.master = master
        self.instance = instance
        self.path = path
        self.nets = nets
        self.scope = scope
        self.local = local

    def name(self):
        return self.path.replace("\\", "")

    def reference(self, pin, root="dut"):
        # Hierarchical name of the net on a pin, as a testbench can write it
        parts = [root] + [escape(part) for part in self.scope] + [escape(self.local[pin][0])]
        return ".".join(parts)


def escape(name):
    return name + " " if name.startswith("\\") else name

