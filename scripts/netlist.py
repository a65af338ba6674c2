# ============================================================================
# netlist.py  Reader of flat gate-level Verilog netlists
# ============================================================================

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # port name -> (direction, width or None)
        self.instances = {}        # instance name -> (master, {pin bit: net})
        self.assigns = []          # (left net, right net)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{index}]" for index in range(width)]

    def loads(self):
        """Pins that each net reaches, as (instance, pin) pairs."""
        table = defaultdict(list)
        for instance, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                table[net].append((instance, pin))
        return table


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} at offset {match.start()}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return (None, None)
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    # One net, a bit of a bus, a constant or a concatenation, as a list of
    # bits from the most significant down
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"const:{value}"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            if self.peek()[1] == ":":
                raise NetlistError(f"part select of {name} is not read")
            self.take("]")
            return [f"{name}[{index}]"]
        return [name]

    def declaration(self, module, direction):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            if low != 0:
                raise NetlistError(f"bus declared as [{high}:{low}] in {module.name}")
            width = high + 1
        while True:
            name = self.take()
            if direction is not None:
                module.ports[name] = (direction, width)
            if self.take() == ";":
                return

    def instance(self, module, master):
        name = self.take()
        if name == "#":
            raise NetlistError(f"parameterized instance of {master} is not read")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"expected module, found {keyword!r}")
            module = Module(self.take())
            self.skip_to(";")
            while True:
                word = self.take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout"):
                    self.declaration(module, word)
                elif word in ("wire", "supply0", "supply1", "tri"):
                    self.declaration(module, None)
                elif word == "assign":
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"assign of unequal widths in {module.name}")
                    module.assigns.extend(zip(left, right))
                else:
                    self.instance(module, word)
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as handle:
        return Reader(handle.read()).modules()


def read_def_components(path):
    """Instance masters of a DEF's COMPONENTS section."""
    masters = []
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if inside and words[0] == "-":
                masters.append(words[2])
    if declared is None:
        raise NetlistError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise NetlistError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters
