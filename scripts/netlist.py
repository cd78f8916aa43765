"""Reader for the structural Verilog that the layout flow and synthesis write.

It knows the subset they use: port, wire and assign statements, and instances
with named connections of bits, buses, constants and concatenations. Every
net is kept bit by bit, and assigns join their two sides into one net.
"""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text, origin):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{origin}:{line}: can't read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append(value)
    return result


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        """Bits of a port, most significant first."""
        return expand(port, self.ranges)


def expand(name, ranges, select=None):
    if select is not None:
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in ranges:
        return expand(name, ranges, ranges[name])
    return [name]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        value, width = int(text), 32
        digits = format(value, f"0{width}b")
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        body = match.group(3).replace("_", "").lower()
        if "x" in body or "z" in body:
            digits = "x" * width
        else:
            digits = format(int(body, base), f"0{width}b")[-width:]
    return [f"1'b{digit}" for digit in digits]


class Parser:
    def __init__(self, items, origin):
        self.items = items
        self.origin = origin
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError(f"{self.origin}: ends early")
        if expected is not None and item != expected:
            raise NetlistError(f"{self.origin}: expected {expected!r}, found {item!r}")
        self.position += 1
        return item

    def modules(self):
        found = []
        while self.peek() is not None:
            item = self.take()
            if item == "module":
                found.append(self.module())
        return found

    def select(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.port_order.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "tri"):
                self.declaration(module, item)
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.origin}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, item)

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.take()
        selected = self.select() if self.peek() == "[" else None
        while True:
            name = self.take()
            if selected is not None:
                module.ranges[name] = selected
            if kind != "wire" and kind != "tri":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        depth = 0
        while True:
            item = self.take()
            if item == "(":
                depth += 1
            elif item == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if re.match(r"\d", item):
            return constant_bits(item)
        if self.peek() == "[":
            return expand(item, module.ranges, self.select())
        return expand(item, module.ranges)


def read_modules(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        text = re.sub(r"^\s*`.*$", "", Path(path).read_text(), flags=re.M)
        for module in Parser(tokens(text, path), path).modules():
            modules[module.name] = module
    return modules


class Connectivity:
    """Nets of one module: what drives each and what it drives."""

    def __init__(self, module, directions_of):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            directions = directions_of(instance.cell)
            if directions is None:
                raise NetlistError(f"{module.name}: no model of cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: cell {instance.cell} has no pin {pin}")
                width = len(bits)
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
        self.port_of = {}
        for port in module.port_order:
            for bit in module.port_bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin_bit):
        match = re.match(r"(.+)\[(\d+)\]$", pin_bit)
        bits = instance.pins.get(pin_bit)
        if bits is None and match:
            bits = instance.pins.get(match.group(1), [])
            width = len(bits)
            index = width - 1 - int(match.group(2))
            bits = [bits[index]] if 0 <= index < width else []
        if not bits:
            return None
        return self.find(bits[0])
