"""Functional patch of a routed level from its resynthesized netlist.

The registers named by --register are new or have a new next-state function. For each, we walk the fan-in cone of its
D pin in the new netlist. The walk stops at registers, ports and SRAM outputs, which keep their names in the routed
database, and at any gate output that a net of the routed netlist already gives: the same registers and ports behind
it, and the same values on 4,096 random assignments of them. A match by simulation is no proof, so the ECO's
netlist is proved equal to the resynthesized one afterwards. Every gate passed is copied. The patch is written as Tcl lists for the layout's ECO
stage: new cells, pin connections, and the D pin and clock port of each register.
"""

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))

from netlist import NetlistError, cell_pins, parse  # noqa: E402
from scan_paths import read_liberty  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

REGISTER_PREFIXES = ("DFF", "SDF")


class Design:
    """One flat netlist: the driver and the input pins of every net bit."""

    def __init__(self, path, pins):
        modules = parse([path])
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.pins = pins
        self.ports = {bit for port in module.ports if module.directions[port] == "input"
                      for bit in _bits(port, module.ranges)}
        self.alias = {}
        for target, source in module.assigns:
            for to, fro in zip(target, source):
                self.alias[to] = fro
        self.driver = {}       # net: (instance, pin)
        self.cells = {}        # instance: (cell, {pin: net})
        for cell, name, connections in module.instances:
            if cell not in pins:
                raise NetlistError(f"cell {cell} of {name} is in no LEF")
            bound = {}
            for pin, bits in connections.items():
                if pin in pins[cell] and len(bits) == 1:
                    named = [(pin, bits[0])]
                elif f"{pin}[0]" in pins[cell]:
                    named = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                elif bits:
                    raise NetlistError(f"{name}: pin {pin} not in {cell}'s LEF")
                else:
                    named = []
                for bit_pin, bit in named:
                    net = self.resolve(bit)
                    bound[bit_pin] = net
                    if pins[cell].get(bit_pin) == "OUTPUT":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
            self.cells[name] = (cell, bound)
        self.signature = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_leaf(self, net):
        """A register, port, SRAM, clock gate or constant output: the same name in every netlist of the level."""
        if net.startswith("1'b") or net in self.ports:
            return True
        if net not in self.driver:
            raise NetlistError(f"net {net} has no driver")
        instance, _ = self.driver[net]
        cell = self.cells[instance][0]
        return cell.startswith(REGISTER_PREFIXES) or cell.startswith(("fakeram", "ICG"))

    def leaf_name(self, net):
        if net.startswith("1'b") or net in self.ports:
            return net
        instance, pin = self.driver[net]
        return f"{instance}/{pin}"

    def simulate(self, functions):
        """Value on every random pattern and the leaves behind each net, for every net."""
        self.value = {}
        self.support = {}
        for net in list(self.driver) + sorted(self.ports):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in self.value:
                    stack.pop()
                    continue
                if self.is_leaf(top):
                    self.value[top] = _random_word(self.leaf_name(top), top)
                    self.support[top] = frozenset([self.leaf_name(top)])
                    stack.pop()
                    continue
                instance, pin = self.driver[top]
                cell, bound = self.cells[instance]
                inputs = {p: n for p, n in bound.items() if self.pins[cell].get(p) != "OUTPUT"}
                missing = [n for n in inputs.values() if n not in self.value]
                if missing:
                    stack.extend(missing)
                    continue
                function = functions[cell]["outputs"].get(pin)
                if function is None:
                    raise NetlistError(f"{cell}.{pin} has no function")
                self.value[top] = _evaluate(function.tree, {p: self.value[n] for p, n in inputs.items()})
                self.support[top] = frozenset().union(*(self.support[n] for n in inputs.values()))
                stack.pop()


def _random_word(name, net):
    if net == "1'b0":
        return 0
    if net == "1'b1":
        return MASK
    seed = hashlib.sha256(name.encode()).digest()
    words = []
    while len(words) * 32 < PATTERNS // 8:
        seed = hashlib.sha256(seed).digest()
        words.append(seed)
    return int.from_bytes(b"".join(words)[:PATTERNS // 8], "little")


def _evaluate(node, values):
    kind, body = node
    if kind == "const":
        return MASK if body else 0
    if kind == "name":
        return values[body]
    if kind == "not":
        return MASK ^ _evaluate(body, values)
    results = [_evaluate(term, values) for term in body]
    result = results[0]
    for term in results[1:]:
        if kind == "and":
            result &= term
        elif kind == "or":
            result |= term
        else:
            result ^= term
    return result


def _bits(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="register of the RTL, as synthesis's register record names it")
    parser.add_argument("--records", required=True, help="register record of the resynthesized netlist")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins = cell_pins(args.lef)
        new = Design(args.netlist, pins)
        base = Design(args.base, pins)
        cells = {cell for design in (new, base) for cell, _ in design.cells.values()}
        functions = read_liberty(args.liberty, cells)
        for design in (new, base):
            design.simulate(functions)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    # Every gate output of the routed netlist by its leaves and values
    known = {}
    for net in sorted(base.driver):
        if not base.is_leaf(net):
            known.setdefault((base.support[net], base.value[net]), net)

    copied = {}       # new-netlist instance: patch instance
    nets = {}         # new-netlist net: reference in the database
    connections = []  # (patch instance, pin, reference)
    reused = set()

    def reference(net):
        if net in nets:
            return nets[net]
        if net.startswith("1'b"):
            raise NetlistError(f"a constant ({net}) feeds the patch, which the ECO stage does not tie")
        if new.is_leaf(net):
            if net in new.ports:
                ref = ("port", net)
            else:
                instance, pin = new.driver[net]
                ref = ("pin", instance, pin)
        else:
            signature = (new.support[net], new.value[net])
            if signature in known:
                ref = ("net", known[signature])
                reused.add(known[signature])
            else:
                instance, pin = new.driver[net]
                cell, bound = new.cells[instance]
                name = f"{args.prefix}{len(copied)}"
                copied[instance] = (name, cell)
                ref = ("new", f"{name}_{pin}")
                nets[net] = ref
                for input_pin, input_net in sorted(bound.items()):
                    if pins[cell].get(input_pin) == "OUTPUT":
                        continue
                    connections.append((name, input_pin, reference(input_net)))
                connections.append((name, pin, ref))
        nets[net] = ref
        return ref

    instances = {}
    for line in open(args.records):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and not line.startswith("#"):
            instances[fields[0]] = (fields[1], fields[2])

    registers = []
    try:
        for source in args.register:
            if instances.get(source, ("",))[0] != "kept":
                raise NetlistError(f"synthesis did not keep register {source}")
            register = instances[source][1]
            if register not in new.cells:
                raise NetlistError(f"no register {register} in {args.netlist}")
            cell, bound = new.cells[register]
            if not cell.startswith("DFF"):
                raise NetlistError(f"{register} is a {cell}, not a plain flop")
            clock = bound.get("CLK")
            if clock not in new.ports:
                raise NetlistError(f"{register} is clocked by {clock}, not by a clock port")
            registers.append((register, cell, reference(bound["D"]), clock))
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    def word(ref):
        return tcl_word(" ".join(tcl_word(part) for part in ref))

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_patch.py from {os.path.basename(args.netlist)}: do not edit\n")
        out.write("set patch_cells {\n")
        for instance, (name, cell) in copied.items():
            out.write(f"    {tcl_word(name)} {tcl_word(cell)} {tcl_word(instance)}\n")
        out.write("}\nset patch_pins {\n")
        for name, pin, ref in connections:
            out.write(f"    {tcl_word(name)} {tcl_word(pin)} {word(ref)}\n")
        out.write("}\nset patch_registers {\n")
        for register, cell, ref, clock in registers:
            out.write(f"    {tcl_word(register)} {tcl_word(cell)} {word(ref)} {tcl_word(clock)}\n")
        out.write("}\n")
    print(f"eco patch: {len(registers)} registers, {len(copied)} gates copied, {len(reused)} nets reused, "
          f"{len(connections)} pin connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
