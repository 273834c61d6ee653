# Structural netlist reader
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = "constant"
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def identifier(token):
    """Name of an identifier token, escaped or not, without the escape."""
    return token[1:] if token.startswith("\\") else token


def bit_name(name, index):
    return f"{name}[{index}]"


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise ValueError(f"{self.source}: expected '{expected}' but found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # One operand of a connection as a list of bit names, most significant first.
    def parse_expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take() == "}":
                    return bits
        if token == ")" or token == ",":
            return []
        self.take()
        if "'" in token:
            width = token.split("'")[0]
            return [CONSTANT] * (int(width) if width else 1)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [bit_name(name, i) for i in range(high, low + step, step)]
            self.take("]")
            return [bit_name(name, high)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [bit_name(name, i) for i in range(high, low + step, step)]
        return [name]

    def parse_module(self):
        self.take("module")
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(identifier(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.take()
                bounds = self.parse_range() if self.peek() == "[" else None
                while True:
                    name = identifier(self.take())
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if bounds:
                        module.ranges[name] = bounds
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator == "=":
                        self.skip_statement()
                        break
            elif token == "assign":
                self.take()
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.parse_instance(module))

    def parse_instance(self, module):
        cell = identifier(self.take())
        if self.peek() == "#":
            raise ValueError(f"{self.source}: parameterized instance of {cell} is not supported")
        name = identifier(self.take())
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                raise ValueError(f"{self.source}: instance {name} connects by order, which is not supported")
            pin = identifier(self.take())
            self.take("(")
            connections[pin] = self.parse_expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return Instance(cell, name, connections)


def read(paths):
    """All modules of the given files by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read(), path)
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise ValueError(f"{path}: '{parser.peek()}' outside a module")
            module = parser.parse_module()
            modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [bit_name(port, i) for i in range(high, low + step, step)]
    return [port]
