"""Reader for the flat structural netlists that the layout writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expression_bits(tokens, module):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            bits.append(f"{token}[{tokens[position + 2]}]")
            position += 4
            continue
        if "'" in token:
            size, value = token.split("'")
            digits = value[1:].replace("_", "").lower()
            if value[0] != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[value[0]]))[2:]
            bits.extend("1'b" + digit for digit in digits.zfill(int(size)))
            position += 1
            continue
        bits.extend(module.port_bits(token) if token in module.widths else [token])
        position += 1
    return bits


def read(paths):
    """Modules of the given netlist files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        module = None
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            while tokens and tokens[0] == "endmodule":
                tokens = tokens[1:]
                module = None
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                module = Module(tokens[1])
                modules[module.name] = module
                continue
            if head in ("input", "output", "inout", "wire"):
                width = (None, None)
                names = tokens[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if head != "wire":
                        module.ports[name] = head
                    if width[0] is not None:
                        module.widths[name] = width
                continue
            if module is None or len(tokens) < 3 or tokens[2] != "(":
                raise ValueError(f"{path}: cannot read statement starting '{' '.join(tokens[:4])}'")
            cell, name = tokens[0], tokens[1]
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = expression_bits(tokens[start:end], module)
                    position = end + 1
                else:
                    position += 1
            module.instances[name] = Instance(cell, name, pins)
    return modules


def cell_outputs(paths):
    """Output pins of each module in the given Verilog files."""
    outputs = {}
    skip = {"reg", "wire", "logic", "signed", ","}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule", text, re.S):
            names = set()
            direction = None
            depth = 0
            for token in TOKEN.findall(body.group(2)):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif token in (";", ")"):
                    direction = None
                elif depth == 0 and direction == "output" and token not in skip and token[0].isalpha():
                    names.add(token)
            outputs[body.group(1)] = names
    return outputs
