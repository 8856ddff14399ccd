import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.=#@~&|^!?+\-*/<>'"])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, range or None)
        self.ranges = {}           # bus name -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bits]})
        self.assigns = []          # (lhs bits, rhs bits)

    def bits(self, name):
        """Bits of a whole net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for name, port_direction, _ in self.ports:
            if port_direction == direction:
                result += self.bits(name)
        return result


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.stream[position][1] if position < len(self.stream) else None

    def take(self, expected=None):
        value = self.stream[self.index][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def constant_bits(self, literal):
        width, value = literal.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d.lower() * 4 for d in digits)
        else:
            text = format(int(digits), "b")
        text = text.rjust(int(width), "0")[-int(width):]
        return [f"1'b{bit}" for bit in text]

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.stream[self.index][0]
        self.take()
        if kind == "number":
            if "'" in value:
                return self.constant_bits(value)
            return [f"1'b{bit}" for bit in format(int(value), "032b")]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "reg"):
                self.take()
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if keyword in ("input", "output", "inout"):
                        module.ports.append((name, keyword, bus))
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif self.peek(2) == "(" and self.stream[self.index + 1][0] == "name":
                cell = self.take()
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                self.skip_statement()


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            parser = Parser(stream.read())
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


def read_cell_pins(path):
    """Pin directions of the generated cell models."""
    cells = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"module (\w+)", line)
            if match:
                current = cells.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*(input|output) (\w+);", line)
            if match and current is not None:
                current[match.group(2)] = match.group(1)
            if line.startswith("endmodule"):
                current = None
    return cells


def used_cells(modules):
    return sorted({cell for module in modules.values() for cell, _, _ in module.instances
                   if cell not in modules})
