"""Structural Verilog netlists, flattened into one graph of nets and cells."""

import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}().,;:=]|\S")


class NetlistError(Exception):
    pass


def cell_pins(lef_patterns):
    """{cell: {pin: 'INPUT' or 'OUTPUT'}} from LEF files."""
    pins = {}
    files = [path for pattern in lef_patterns for path in glob.glob(os.path.expandvars(pattern))]
    if not files:
        raise NetlistError(f"no LEF file matches {lef_patterns}")
    for path in files:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def _bits(name, ranges):
    """Bit names of a declared signal, most significant first."""
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []   # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []     # (target bits, source bits)


def _parse_expression(tokens, at, module):
    """Bit nets of an expression at tokens[at], and the index after it."""
    token = tokens[at]
    if token == "{":
        bits, at = [], at + 1
        while tokens[at] != "}":
            if tokens[at] == ",":
                at += 1
                continue
            part, at = _parse_expression(tokens, at, module)
            bits += part
        return bits, at + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if any(char in "xzXZ" for char in digits):
            raise NetlistError(f"unknown constant {token} in {module.name}")
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], at + 1
    name = token[1:] if token.startswith("\\") else token
    at += 1
    if at < len(tokens) and tokens[at] == "[":
        high = int(tokens[at + 1])
        if tokens[at + 2] == ":":
            low = int(tokens[at + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], at + 5
        return [f"{name}[{high}]"], at + 3
    return _bits(name, module.ranges), at


def parse(paths):
    """{module name: Module} of structural Verilog files."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path, errors="replace").read(), flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        at = 0
        module = None
        while at < len(tokens):
            token = tokens[at]
            if token == "module":
                module = Module(tokens[at + 1])
                modules[module.name] = module
                at = tokens.index(";", at) + 1
                continue
            if token == "endmodule":
                module = None
                at += 1
                continue
            if module is None:
                raise NetlistError(f"{path}: text outside a module near {' '.join(tokens[at:at + 5])}")
            end = tokens.index(";", at)
            if token in ("input", "output", "inout", "wire"):
                words = tokens[at + 1:end]
                declared = None
                if words and words[0] == "[":
                    declared = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in (word.lstrip("\\") for word in words if word != ","):
                    if declared:
                        module.ranges[name] = declared
                    if token != "wire":
                        module.ports.append(name)
                        module.directions[name] = token
            elif token == "assign":
                target, after = _parse_expression(tokens, at + 1, module)
                if tokens[after] != "=":
                    raise NetlistError(f"{path}: unparsed assign in {module.name}")
                source, after = _parse_expression(tokens, after + 1, module)
                module.assigns.append((target, source))
            else:
                cell = token
                name = tokens[at + 1].lstrip("\\")
                pins = {}
                inner = at + 3
                if tokens[at + 2] != "(":
                    raise NetlistError(f"{path}: unparsed statement in {module.name}: {' '.join(tokens[at:at + 6])}")
                while inner < end:
                    if tokens[inner] == ".":
                        pin = tokens[inner + 1].lstrip("\\")
                        if tokens[inner + 3] == ")":
                            pins[pin] = []
                            inner += 4
                            continue
                        bits, inner = _parse_expression(tokens, inner + 3, module)
                        pins[pin] = bits
                    inner += 1
                module.instances.append((cell, name, pins))
            at = end + 1
    return modules


class Graph:
    """Flat graph: each net bit leads to the cells it drives."""

    def __init__(self, modules, top, pins, is_register):
        self.fanout = {}      # net: [(instance path, cell, input pin)]
        self.outputs = {}     # instance path: [output nets]
        self.cells = {}       # instance path: cell
        self.is_register = is_register
        self.pins = pins
        self.modules = modules
        self._flatten(top, "", {})

    def _net(self, prefix, bit, binding):
        if bit.startswith("1'b"):
            return bit
        return binding.get(bit, prefix + bit)

    def _join(self, a, b):
        self.fanout.setdefault(a, []).append((None, "assign", b))

    def _flatten(self, name, prefix, binding):
        module = self.modules[name]
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"assign of unequal widths in {name}")
            for to, fro in zip(target, source):
                self._join(self._net(prefix, fro, binding), self._net(prefix, to, binding))
        for cell, instance, connections in module.instances:
            path = prefix + instance
            if cell in self.modules:
                inner = self.modules[cell]
                child = {}
                for port, bits in connections.items():
                    inner_bits = _bits(port, inner.ranges)
                    if bits and len(bits) != len(inner_bits):
                        raise NetlistError(f"{path}.{port}: {len(bits)} bits for {len(inner_bits)}")
                    for inner_bit, bit in zip(inner_bits, bits):
                        child[inner_bit] = self._net(prefix, bit, binding)
                self._flatten(cell, path + "/", child)
                continue
            if cell not in self.pins:
                raise NetlistError(f"cell {cell} of {path} is in no LEF")
            self.cells[path] = cell
            outs = []
            for pin, bits in connections.items():
                direction = self.pins[cell].get(pin) or self.pins[cell].get(f"{pin}[0]")
                if direction is None:
                    raise NetlistError(f"{path}: pin {pin} not in {cell}'s LEF")
                for bit in bits:
                    net = self._net(prefix, bit, binding)
                    if direction == "OUTPUT":
                        outs.append(net)
                    else:
                        self.fanout.setdefault(net, []).append((path, cell, pin))
            self.outputs[path] = outs

    def registers_to(self, start_nets, stop):
        """Least registers passed from start_nets to each register for which stop(path) is true.

        Counting includes the register reached. Returns {path: count}.
        """
        best = {net: 0 for net in start_nets}
        frontier = [list(start_nets)]
        found = {}
        level = 0
        while level < len(frontier):
            queue = frontier[level]
            while queue:
                net = queue.pop()
                if best.get(net, 1 << 30) < level:
                    continue
                for path, cell, pin in self.fanout.get(net, ()):
                    if cell == "assign":
                        targets, cost = [pin], 0
                    elif self.is_register(cell):
                        if pin in ("CLK", "clk", "SE", "ce_in"):
                            continue
                        if stop(path):
                            found[path] = min(found.get(path, 1 << 30), level + 1)
                        targets, cost = self.outputs[path], 1
                    elif cell.startswith("ICG"):
                        continue
                    else:
                        targets, cost = self.outputs[path], 0
                    for target in targets:
                        if best.get(target, 1 << 30) > level + cost:
                            best[target] = level + cost
                            while len(frontier) <= level + cost:
                                frontier.append([])
                            frontier[level + cost].append(target)
            level += 1
        return found


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
