# Gate netlist reader
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}().,;:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token if token.startswith("\\") else token


def expression(module, words, position):
    """Read one connection expression, give its bits MSB first and the next position."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = expression(module, words, position)
            bits.extend(part)
        return bits, position + 1
    if "'" in word:
        size = int(word.split("'")[0])
        digits = word.split("'")[1][1:]
        if word.split("'")[1][0] in "bB" and len(digits) == size:
            return [f"1'b{digit}" for digit in digits], position + 1
        return [f"1'b?"] * size, position + 1
    name = net_name(word)
    position += 1
    if position < len(words) and words[position] == "[":
        index = words[position + 1]
        if words[position + 2] == ":":
            high, low = int(index), int(words[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    if name in module.widths:
        return module.port_bits(name), position
    return [name], position


def read(paths):
    """Read netlist files and return their modules by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        module = None
        statement = []
        for word in words:
            if word == "module" and module is None:
                statement = ["module"]
                continue
            if word == "endmodule":
                modules[module.name] = module
                module = None
                statement = []
                continue
            statement.append(word)
            if word == ";":
                if statement[0] == "module":
                    module = Module(net_name(statement[1]))
                else:
                    parse_statement(module, statement[:-1])
                statement = []
    return modules


def parse_statement(module, words):
    kind = words[0]
    if kind in ("input", "output", "inout", "wire"):
        width = None
        position = 1
        if words[1] == "[":
            width = (int(words[2]), int(words[4]))
            position = 6
        for word in words[position:]:
            if word == ",":
                continue
            name = net_name(word)
            if width is not None:
                module.widths[name] = width
            if kind != "wire":
                module.ports[name] = kind
        return
    if kind == "assign":
        target, position = expression(module, words, 1)
        source, _ = expression(module, words, position + 1)
        for left, right in zip(target, source):
            module.aliases[left] = right
        return
    master = net_name(kind)
    name = net_name(words[1])
    connections = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ".":
            pin = words[position + 1]
            if words[position + 3] == ")":
                connections[pin] = []
                position += 4
            else:
                bits, position = expression(module, words, position + 3)
                connections[pin] = bits
                position += 1
        else:
            position += 1
    module.instances[name] = (master, connections)
