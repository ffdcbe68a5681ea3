#!/usr/bin/env python3
"""Every path from a scan_in port ends at a scan input that scan_en selects, at both levels of a stitched netlist."""

import argparse
import gzip
import glob
import itertools
import os
import re

import netlist
import scan

ENGINE = "dpi_engine"
CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}")
ATTRIBUTE = re.compile(r"(?<!\w)(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")


# Liberty functions

class Expression:
    """A Liberty Boolean function, evaluated over a dict of pin values."""

    TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]")

    def __init__(self, text):
        self.text = text
        self.tokens = self.TOKEN.findall(text)
        self.at = 0
        self.names = set()
        self.tree = self._or()
        if self.at != len(self.tokens):
            raise netlist.NetlistError(f"unparsed function \"{text}\"")

    def _peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def _take(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def _or(self):
        terms = [self._xor()]
        while self._peek() in ("+", "|"):
            self._take()
            terms.append(self._xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def _xor(self):
        terms = [self._and()]
        while self._peek() == "^":
            self._take()
            terms.append(self._and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def _and(self):
        terms = [self._unary()]
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                break
            terms.append(self._unary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def _unary(self):
        token = self._take() if self._peek() is not None else None
        if token == "!":
            node = ("not", self._unary())
        elif token == "(":
            node = self._or()
            if self._take() != ")":
                raise netlist.NetlistError(f"unbalanced function \"{self.text}\"")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
            self.names.add(token)
        else:
            raise netlist.NetlistError(f"unparsed function \"{self.text}\"")
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def value(self, values, node=None):
        kind, body = node or self.tree
        if kind == "const":
            return body
        if kind == "name":
            return values[body]
        if kind == "not":
            return 1 - self.value(values, body)
        results = [self.value(values, term) for term in body]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


def _block(text, start):
    """Text of the brace group that opens at or after start."""
    depth = 0
    opened = text.index("{", start)
    for brace in BRACE.finditer(text, opened):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opened + 1:brace.start()]
    raise netlist.NetlistError("unbalanced Liberty group")


def read_liberty(patterns, wanted):
    """{cell: {'inputs', 'outputs' {pin: Expression or None}, 'state' {attribute: Expression}, 'kind'}} of wanted cells.

    'kind' is the first sequential group ('ff', 'latch', 'statetable') or None.
    """
    files = sorted(path for pattern in patterns for path in glob.glob(os.path.expandvars(pattern)))
    if not files:
        raise netlist.NetlistError(f"no Liberty file matches {patterns}")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            cells[name] = _cell(_block(text, match.start()), name)
    return cells


def _cell(body, name):
    """Pins, functions and sequential groups of one Liberty cell body."""
    cell = {"inputs": [], "outputs": {}, "state": {}, "kind": None}
    groups = []
    depth = 0
    cursor = 0
    for match in GROUP.finditer(body):
        if match.group(1):
            if depth == 0:
                groups.append((match.group(1), match.group(2).strip(" \""), []))
            elif depth == 1:
                groups[-1][2].append(body[cursor:match.start()])
            depth += 1
            cursor = match.end()
            continue
        if depth == 0:
            raise netlist.NetlistError(f"unbalanced group in Liberty cell {name}")
        depth -= 1
        if depth == 0:
            groups[-1][2].append(body[cursor:match.start()])
        cursor = match.end()

    for group, argument, texts in groups:
        attributes = {key: value.strip("\"") for text in texts for key, value in ATTRIBUTE.findall(text)}
        if group in ("ff", "latch", "statetable"):
            cell["kind"] = cell["kind"] or group
            for key in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable"):
                if key in attributes:
                    cell["state"][key] = Expression(attributes[key])
        elif group == "pin":
            if attributes.get("direction") == "input":
                cell["inputs"].append(argument)
            elif attributes.get("direction") == "output":
                function = attributes.get("function")
                cell["outputs"][argument] = Expression(function) if function else None
    return cell


def follower(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if cell is None or cell["kind"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values()))
    if function is None:
        return None
    pin = cell["inputs"][0]
    if function.names != {pin}:
        return None
    low, high = function.value({pin: 0}), function.value({pin: 1})
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


def scan_enables(cell, pin):
    """Inputs whose low level alone keeps pin out of the flop's next state, or a reason why pin is no scan input."""
    if cell is None:
        return None, "a cell without Liberty"
    if cell["kind"] != "ff" or "next_state" not in cell["state"]:
        return None, f"a {cell['kind'] or 'combinational'} cell"
    for attribute, expression in cell["state"].items():
        if attribute != "next_state" and pin in expression.names:
            return None, f"its {attribute}"
    for output, function in cell["outputs"].items():
        if function is not None and pin in function.names:
            return None, f"a path to its output {output}"
    next_state = cell["state"]["next_state"]
    if pin not in next_state.names:
        return None, "a pin that no state reads"
    names = sorted(next_state.names)
    enables = []
    for enable in names:
        if enable == pin:
            continue
        others = [name for name in names if name not in (pin, enable)]
        selected = True
        for values in itertools.product((0, 1), repeat=len(others)):
            state = dict(zip(others, values), **{enable: 0})
            if next_state.value(dict(state, **{pin: 0})) != next_state.value(dict(state, **{pin: 1})):
                selected = False
                break
        if selected:
            enables.append(enable)
    if not enables:
        return None, "an input that no other pin, held low, keeps out of the next state"
    return enables, None


# Netlist levels

def block_pins(module):
    """LEF-style pin directions of a netlist module, for its instances one level up."""
    pins = {}
    for port in module.ports:
        direction = "INPUT" if module.directions[port] == "input" else "OUTPUT"
        for bit in netlist._bits(port, module.ranges):
            pins[bit] = direction
    return pins


def from_scan_en(level, net, liberty):
    """None if net is the scan_en port through buffers, inverter pairs and assigns, else what drives it instead."""
    inversions = 0
    for _ in range(256):
        if net is None:
            return "an open pin"
        driver = level.drivers.get(net)
        if driver is None:
            return f"the constant {net}" if net.startswith("1'b") else f"an undriven net ({net})"
        instance, cell, pin = driver
        if instance == "port":
            if cell != "scan_en":
                return f"port {cell}"
            return "scan_en inverted" if inversions % 2 else None
        if instance == "assign":
            net = cell
            continue
        inverted = follower(liberty.get(cell))
        if inverted is None:
            return f"{cell} {instance}"
        inversions += inverted
        net = level.inputs[instance].get(liberty[cell]["inputs"][0])
    return "a buffer chain of more than 256 stages"


def prove(level, liberty, blocks):
    """Sinks of every scan_in port of one level, and its faults.

    Returns ({port: {'flops', 'blocks' [(instance, pin)]}}, [fault]).
    """
    ports = sorted(netlist._bits("scan_in", level.module.ranges) if "scan_in" in level.module.ranges else [],
                   key=lambda bit: int(bit[len("scan_in["):-1]))
    if not ports:
        return {}, [f"{level.module.name} has no scan_in port"]
    sinks = {}
    faults = []
    enable_checked = {}
    for port in ports:
        found = {"flops": 0, "blocks": []}
        sinks[port] = found
        queue = [port]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, cell, pin in level.loads.get(net, ()):
                if instance == "port":
                    faults.append(f"{port} reaches output port {cell}")
                    continue
                if instance == "assign":
                    queue.append(cell)
                    continue
                if cell in blocks:
                    if not re.fullmatch(r"scan_in\[\d+\]", pin):
                        faults.append(f"{port} reaches pin {pin} of {cell} {instance}")
                        continue
                    if instance not in enable_checked:
                        enable_checked[instance] = from_scan_en(level, level.inputs[instance].get("scan_en"), liberty)
                    if enable_checked[instance]:
                        faults.append(f"{port} reaches {instance}, whose scan_en pin comes from "
                                      f"{enable_checked[instance]}")
                    found["blocks"].append((instance, pin))
                    continue
                description = liberty.get(cell)
                if follower(description) is not None:
                    output = level.outputs.get((instance, next(iter(description["outputs"]))))
                    if output is not None:
                        queue.append(output)
                    continue
                enables, reason = scan_enables(description, pin)
                if enables is None:
                    faults.append(f"{port} reaches pin {pin} of {cell} {instance}, {reason}")
                    continue
                sources = [from_scan_en(level, level.inputs[instance].get(enable), liberty) for enable in enables]
                if all(sources):
                    faults.append(f"{port} reaches pin {pin} of {cell} {instance}, whose {'/'.join(enables)} "
                                  f"comes from {sources[0]}")
                    continue
                found["flops"] += 1
        if not found["flops"] and not found["blocks"] and not any(fault.startswith(f"{port} ") for fault in faults):
            faults.append(f"{port} reaches no scan input")
    return sinks, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="stitched or routed engine netlist")
    parser.add_argument("--cluster", help="stitched or routed cluster netlist, engines as instances")
    parser.add_argument("--top", default="dpi_cluster", help="module name of the cluster top")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells and macros (glob)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of the cells (glob)")
    arguments = parser.parse_args()

    try:
        pins = netlist.cell_pins(arguments.lef)
        modules = netlist.parse([arguments.engine] + ([arguments.cluster] if arguments.cluster else []))
        if ENGINE not in modules:
            raise netlist.NetlistError(f"no module {ENGINE} in {arguments.engine}")
        pins[ENGINE] = block_pins(modules[ENGINE])
        wanted = {cell for module in modules.values() for cell, _, _ in module.instances}
        liberty = read_liberty(arguments.liberty, wanted)
        if not any(cell["kind"] == "ff" for cell in liberty.values()):
            raise netlist.NetlistError("no flip-flop in the Liberty files")
        engine = scan.Level(modules, ENGINE, pins, set(pins))
        cluster = scan.Level(modules, arguments.top, pins, set(pins)) if arguments.cluster else None
    except (netlist.NetlistError, OSError) as error:
        netlist.fail(f"scan_in paths not traced: {error}")

    faults = []
    engine_sinks, engine_faults = prove(engine, liberty, set())
    faults += [f"{ENGINE}: {fault}" for fault in engine_faults]
    print("level        port          scan flops  engine pins")
    for port, found in engine_sinks.items():
        print(f"{ENGINE:11}  {port:12}  {found['flops']:10}  {len(found['blocks']):11}")

    if cluster:
        cluster_sinks, cluster_faults = prove(cluster, liberty, {ENGINE})
        faults += [f"{arguments.top}: {fault}" for fault in cluster_faults]
        for port, found in cluster_sinks.items():
            print(f"{arguments.top:11}  {port:12}  {found['flops']:10}  {len(found['blocks']):11}")
            for instance, pin in found["blocks"]:
                if pin not in engine_sinks:
                    faults.append(f"{arguments.top}: {port} reaches {instance} pin {pin}, which the engine lacks")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        netlist.fail(f"{len(faults)} scan_in paths reach more than scan inputs selected by scan_en")
    levels = f"{ENGINE} and {arguments.top}" if cluster else ENGINE
    print(f"PASS every scan_in path of {levels} ends at a scan input that scan_en selects")


if __name__ == "__main__":
    main()
