# ============================================================================
# netlist.py  Reader of flat gate-level Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},.;:=#])",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.next = next(self.stream, ("end", ""))

    def peek(self):
        return self.next

    def take(self, expected=None):
        kind, value = self.next
        if kind == "end":
            raise NetlistError("netlist ends early")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, read {value!r}")
        self.next = next(self.stream, ("end", ""))
        return value

    def take_number(self):
        if self.next[0] != "number":
            raise NetlistError(f"expected a number, read {self.next[1]!r}")
        return int(self.take())

    # One bit or bit range of a net: name, name[i] or name[i:j]
    def net_reference(self, module):
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name) if name in module.ranges else [name]
        self.take("[")
        high = self.take_number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    # Connection of a pin, as a list of bits from the most significant
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"'{value}"]
        if kind == "name":
            return self.net_reference(module)
        return []


def read_module(reader):
    reader.take("module")
    module = Module(reader.take())
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            name = reader.take()
            if name != ",":
                module.ports.append(name)
        reader.take(")")
    reader.take(";")

    while True:
        kind, word = reader.peek()
        if word == "endmodule":
            reader.take()
            return module
        if word in DECLARATIONS:
            reader.take()
            span = None
            if reader.peek()[1] == "[":
                reader.take("[")
                high = reader.take_number()
                reader.take(":")
                low = reader.take_number()
                reader.take("]")
                span = (high, low)
            while True:
                name = reader.take()
                if span is not None:
                    module.ranges[name] = span
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if reader.take() == ";":
                    break
            continue
        if word == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
            continue
        if kind != "name":
            raise NetlistError(f"unexpected {word!r} in module {module.name}")

        # Instance: MASTER NAME ( .PIN(expression), ... );
        master = reader.take()
        if reader.peek()[1] == "#":
            raise NetlistError(f"parameterized instance of {master} in {module.name}")
        instance = Instance(master, reader.take())
        reader.take("(")
        while reader.peek()[1] != ")":
            if reader.peek()[1] == ",":
                reader.take()
                continue
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            instance.pins[pin] = reader.expression(module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.instances.append(instance)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    try:
        reader = Reader(text)
        modules = {}
        while reader.peek()[0] != "end":
            word = reader.peek()[1]
            if word != "module":
                raise NetlistError(f"unexpected {word!r} outside a module")
            module = read_module(reader)
            modules[module.name] = module
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}")
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules
