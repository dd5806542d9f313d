"""Reader for flat gate-level Verilog netlists, as written by Yosys and OpenROAD."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    # Blank out comments and attributes but keep offsets, so instances can be located in the text
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    return re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)


def normal_name(token):
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["$" + bit for bit in bits]


class Parser:
    def __init__(self, text):
        self.text = strip_comments(text)
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            self.tokens.append(match.group(0))
            self.offsets.append(match.start())
        self.position = 0
        self.module = None

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            line = self.text.count("\n", 0, self.offsets[self.position]) + 1
            raise NetlistError(f"line {line}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}'")
        return int(token)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        modules = []
        while self.position < len(self.tokens):
            token = self.take()
            if token == "module":
                modules.append(self.parse_module())
            elif token == "`":
                self.take()
        return modules

    def parse_module(self):
        self.module = Module(normal_name(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    self.module.ports.append(normal_name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return self.module
            if token in DECLARATIONS:
                self.parse_declaration()
            elif token == "assign":
                self.parse_assign()
            else:
                self.parse_instance()

    def parse_declaration(self):
        kind = self.take()
        direction = kind if kind in ("input", "output", "inout") else None
        while self.peek() in ("wire", "reg", "signed", "logic", "tri"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = normal_name(self.take())
            if bounds:
                self.module.ranges[name] = bounds
            if direction:
                self.module.directions[name] = direction
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"declaration of {name}: unexpected '{separator}'")

    def parse_assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
        self.module.assigns.extend(zip(left, right))

    def parse_instance(self):
        start = self.offsets[self.position]
        cell = normal_name(self.take())
        if self.peek() == "#":
            depth = 0
            self.take()
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = normal_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise NetlistError(f"instance {name}: only named connections are read")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        end = self.offsets[self.position] + 1
        self.take(";")
        self.module.instances.append(Instance(cell, name, pins, start, end))

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if self.tokens[self.position].isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"concatenation: unexpected '{separator}'")
        self.take()
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        name = normal_name(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        bounds = self.module.ranges.get(name)
        if bounds:
            msb, lsb = bounds
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Netlist:
    """The top module with nets merged across assigns, and each net's driver and loads."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        modules = Parser(self.text).parse()
        if not modules:
            raise NetlistError(f"{path}: no module")
        used = {instance.cell for module in modules for instance in module.instances}
        tops = [module for module in modules if module.name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: {len(tops)} top modules")
        self.top = tops[0]
        self.instances = {instance.name: instance for instance in self.top.instances}

        # Assigns join nets into one
        self.parent = {}
        for left, right in self.top.assigns:
            self.union(left, right)

        self.driver = {}
        self.loads = {}
        for instance in self.top.instances:
            for pin, bits in instance.pins.items():
                output = pin in OUTPUT_PINS
                for index, bit in enumerate(bits):
                    net = self.net(bit)
                    entry = (instance, pin, len(bits) - 1 - index)
                    if output:
                        self.driver[net] = entry
                    else:
                        self.loads.setdefault(net, []).append(entry)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            # Keep a constant or a port name as the representative
            if right_root.startswith("$") or right_root.split("[")[0] in self.top.directions:
                self.parent[left_root] = right_root
            else:
                self.parent[right_root] = left_root

    def net(self, bit):
        return self.find(bit)

    def port_bits(self, name):
        bounds = self.top.ranges.get(name)
        if not bounds:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.net(bits[0])

