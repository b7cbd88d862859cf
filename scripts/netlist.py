# Flat netlist reader

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module of a structural netlist, as OpenROAD and Yosys write it."""

    def __init__(self, top):
        self.top = top
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.assigns = {}

    def port_bits(self, direction):
        ports = self.inputs if direction == "input" else self.outputs
        bits = []
        for name, width in ports.items():
            if width is None:
                bits.append(name)
            else:
                high, low = width
                for index in range(high, low - 1, -1) if high >= low else range(high, low + 1):
                    bits.append(f"{name}[{index}]")
        return bits


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";" or token in ("endmodule", "endpackage"):
            yield statement
            statement = []


def expand(tokens):
    """Nets of a connection expression, most significant first."""
    if tokens and tokens[0] == "{":
        items = []
        for token in tokens[1:-1]:
            if token != ",":
                items.append(net_name(token))
        return items
    if not tokens:
        return []
    return [net_name(tokens[0])]


def read(path, top):
    text = Path(path).read_text()
    netlist = None
    current = None
    for statement in split_statements(text):
        head = statement[0]
        if head == "module":
            current = statement[1]
            if current == top:
                netlist = Netlist(top)
            continue
        if head == "endmodule":
            current = None
            continue
        if current != top:
            continue
        if head in ("input", "output"):
            ports = netlist.inputs if head == "input" else netlist.outputs
            width = None
            rest = statement[1:-1]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token not in (",", "wire", "logic"):
                    ports[net_name(token)] = width
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            equals = statement.index("=")
            left = net_name(statement[1])
            right = statement[equals + 1:-1]
            netlist.assigns[left] = net_name(right[0]) if len(right) == 1 else None
            continue
        instance = Instance(head, net_name(statement[1]))
        position = 2
        while position < len(statement) and statement[position] != "(":
            position += 1
        position += 1
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 2
                end = start
                while end < len(statement):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                instance.pins[pin] = expand(statement[start + 1:end])
                position = end + 1
            else:
                position += 1
        netlist.instances.append(instance)
    if netlist is None:
        raise ValueError(f"module {top} not found in {path}")
    return netlist


def cell_directions(model_text):
    """Pin directions of every module in a cell model file."""
    directions = {}
    current = None
    for statement in split_statements(model_text):
        head = statement[0]
        if head == "module":
            current = statement[1]
            directions[current] = {}
            direction = None
            for token in statement[2:]:
                if token in ("input", "output", "inout"):
                    direction = token
                elif direction and re.match(r"[A-Za-z_\\]", token) and token not in ("logic", "wire", "reg"):
                    directions[current][net_name(token)] = direction
        elif head == "endmodule":
            current = None
        elif current and head in ("input", "output"):
            rest = [token for token in statement[1:-1] if token not in (",", "wire", "logic", "reg")]
            if rest and rest[0] == "[":
                rest = rest[5:]
            for token in rest:
                directions[current][net_name(token)] = head
    return directions
