"""Flat gate-level Verilog as synthesis and layout write it, and the kit's cell models for simulation."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Output pins of the ASAP7 cells and of the kit's RAM macros
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


def plain(name):
    """Name as the design spells it, without Verilog's escape."""
    return name[1:] if name.startswith("\\") else name


def is_output_pin(pin):
    return pin in CELL_OUTPUTS or pin.endswith("_out")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, top=None):
        with open(path) as handle:
            text = handle.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        found = False
        while self.position < len(self.tokens):
            if self.take() == "module":
                name = plain(self.take())
                if top is None or name == top:
                    self.name = name
                    self.module()
                    found = True
                    break
                self.skip_module()
        if not found:
            raise NetlistError(f"{path}: no module {top or ''}".rstrip())

    def take(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            raise NetlistError(f"expected '{token}', found '{found}' at token {self.position}")

    def skip_module(self):
        while self.take() != "endmodule":
            pass

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    def module(self):
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(word)

    def declaration(self, kind):
        bits = self.range()
        while True:
            name = plain(self.take())
            self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"bad declaration of {name}")

    def bits_of(self, name):
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"bad concatenation near token {self.position}")
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return ["1'b" + digit for digit in digits.zfill(int(width))[-int(width):]]
        name = plain(token)
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                high = int(index)
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{index}]"]
        return self.bits_of(name)

    def instance(self, master):
        name = plain(self.take())
        if name == "#":
            raise NetlistError(f"parameters on an instance of {master} are not read")
        cell = Instance(name, master)
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            cell.pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} is declared twice")
        self.instances[name] = cell

    def connectivity(self):
        """Driver and loads of every net bit, with assigns folded into single nets."""
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in self.assigns:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right
        drivers = {}
        loads = {}
        for name, (kind, _) in self.ports.items():
            for bit in self.bits_of(name):
                net = root(bit)
                if kind == "input":
                    drivers.setdefault(net, []).append(("port", bit))
                else:
                    loads.setdefault(net, []).append(("port", bit))
        for cell in self.instances.values():
            for pin, bits in cell.pins.items():
                output = is_output_pin(pin)
                for index, bit in enumerate(bits):
                    net = root(bit)
                    target = drivers if output else loads
                    target.setdefault(net, []).append((cell, pin if len(bits) == 1 else f"{pin}[{index}]"))
        return root, drivers, loads


def write_cell_models(path, kit_files, masters, generator):
    """The kit's RVT models of the cells that masters names, copied for each threshold it uses."""
    text = ""
    for source in kit_files:
        with open(source) as handle:
            text += handle.read() + "\n"
    primitives = {}
    for match in PRIMITIVE.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    modules = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    written = []
    missing = []
    for master in sorted(masters):
        cell = CELL_NAME.match(master)
        if not cell:
            continue
        if cell.group(1) not in modules:
            missing.append(master)
            continue
        written.append(modules[cell.group(1)].replace(f"{cell.group(1)}_ASAP7_75t_R", master, 1))
    if missing:
        raise NetlistError(f"no kit model for {', '.join(missing)}")
    with open(path, "w") as out:
        out.write(f"// ASAP7 cell models for one simulation, generated by {generator}\n")
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        out.write("`celldefine\n" + "\n`endcelldefine\n`celldefine\n".join(written) + "\n`endcelldefine\n")
    return len(written)
