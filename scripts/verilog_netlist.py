"""Structural Verilog netlists as written by synthesis and by OpenROAD."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.#=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict  # pin name -> list of bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)  # port -> input/output/inout
    widths: dict = field(default_factory=dict)  # net or port -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (left bit, right bit)

    def bits(self, name):
        """Bits of a whole net or port, most significant first."""
        if name not in self.widths or self.widths[name] is None:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    result = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            if match.group() == "`":
                continue
            raise NetlistError(f"unexpected character {match.group()!r}")
        result.append(match.group().replace(" ", "") if kind == "number" else match.group())
    return result


def constant_bits(literal):
    """Bits of a sized constant such as 1'b0 or 4'h3, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value, width = int(literal), 32
        return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and item != expected:
            raise NetlistError(f"expected {expected!r}, found {item!r} near token {self.position}")
        self.position += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection or assignment operand, most significant first."""
        item = self.peek()
        if item == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item == ")":
            return []
        item = self.take()
        if item[0].isdigit() or item[0] == "'":
            return constant_bits(item)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{item}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{item}[{first}]"]
        return module.bits(item)

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters, which a netlist does not")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                item = self.take()
                if item in DIRECTIONS:
                    direction = item
                    width = None
                    while self.peek() in DECLARATIONS:
                        self.take()
                    if self.peek() == "[":
                        width = self.range()
                    name = self.take()
                    module.ports.append(name)
                    module.directions[name] = direction
                    module.widths[name] = width
                elif item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")

        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in DECLARATIONS:
                direction = item if item in DIRECTIONS else None
                width = None
                while self.peek() in DECLARATIONS or self.peek() == "signed":
                    self.take()
                if self.peek() == "[":
                    width = self.range()
                while True:
                    name = self.take()
                    if direction:
                        module.directions[name] = direction
                    if width is not None or name not in module.widths:
                        module.widths[name] = width
                    if self.peek() == "=":
                        raise NetlistError(f"declaration of {name} with a value in {module.name}")
                    if self.take() == ";":
                        break
            elif item == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["1'b0"] * len(left) + right)[-len(left):]
                    module.assigns += list(zip(left, right))
                    if self.take() == ";":
                        break
            else:
                master = item
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        token = self.take()
                        depth += {"(": 1, ")": -1}.get(token, 0)
                name = self.take()
                self.take("(")
                pins = {}
                position = 0
                while self.peek() != ")":
                    if self.peek() == ".":
                        self.take()
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(module)
                        self.take(")")
                    else:
                        pins[position] = self.expression(module)
                        position += 1
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(Instance(master, name, pins))


def read(paths):
    """Modules of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.peek() is not None:
            item = parser.take()
            if item == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                raise NetlistError(f"{path}: unexpected {item!r} outside a module")
    return modules


def cell_pins(paths):
    """Pin directions of the kit's cell models: master -> {pin: direction}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                for pin in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", " ", declaration.group(2)).strip()):
                    if pin:
                        pins[pin] = declaration.group(1)
            cells[match.group(1)] = pins
    return cells
