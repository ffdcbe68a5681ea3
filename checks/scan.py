"""Scan chains of a stitched netlist, traced from each scan_in port to its scan_out port."""

import re

import netlist

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


def is_scan_flop(cell):
    return cell.startswith("SDF")


class Level:
    """Drivers and loads of every net bit in one module, with blocks kept as single instances."""

    def __init__(self, modules, top, pins, leaf_cells):
        if top not in modules:
            raise netlist.NetlistError(f"no module {top} in the netlist")
        module = modules[top]
        self.module = module
        self.leaf_cells = leaf_cells
        self.cells = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = {}
        for port in module.ports:
            for bit in netlist._bits(port, module.ranges):
                if module.directions[port] == "input":
                    self.drivers[bit] = ("port", bit, None)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))
        for target, source in module.assigns:
            for to, fro in zip(target, source):
                self.loads.setdefault(fro, []).append(("assign", to, None))
                self.drivers[to] = ("assign", fro, None)
        for cell, name, connections in module.instances:
            if cell not in pins:
                raise netlist.NetlistError(f"cell {cell} of {name} is in no LEF")
            self.cells[name] = cell
            self.inputs[name] = {}
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 and pin in pins[cell] else f"{pin}[{len(bits) - 1 - position}]"
                    direction = pins[cell].get(pin_name)
                    if direction is None:
                        raise netlist.NetlistError(f"{name}: pin {pin_name} not in {cell}'s LEF")
                    if direction == "OUTPUT":
                        self.drivers[bit] = (name, cell, pin_name)
                        self.outputs[(name, pin_name)] = bit
                    else:
                        self.loads.setdefault(bit, []).append((name, cell, pin_name))
                        self.inputs[name][pin_name] = bit

    def reach(self, net):
        """Scan inputs, block pins and output ports that a net reaches through buffers, inverters and assigns.

        Returns [(kind, name, pin, inversions)], kind being 'flop', 'block' or 'port'.
        """
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, cell, pin in self.loads.get(net, ()):
                if instance == "port":
                    found.append(("port", cell, None, inversions))
                elif instance == "assign":
                    queue.append((cell, inversions))
                elif is_scan_flop(cell):
                    if pin == "SI":
                        found.append(("flop", instance, pin, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    output = self.outputs.get((instance, "Y"))
                    queue.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
                elif cell not in self.leaf_cells and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", instance, pin, inversions))
        return found

    def clock_port(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, cell, pin = driver
            if instance == "port":
                return cell
            if instance == "assign":
                net = cell
            elif cell.startswith("ICG"):
                net = self.inputs[instance].get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.inputs[instance].get("A")
            else:
                return None
        return None


def trace(modules, top, pins, leaf_cells):
    """Chains of one level, in port order: [{'index', 'steps', 'inversions', 'end'}].

    A step is ('flop', name) or ('block', name, chain). A chain that forks or stops short raises NetlistError.
    """
    level = Level(modules, top, pins, leaf_cells)
    count = len(netlist._bits("scan_in", level.module.ranges)) if "scan_in" in level.module.ranges else 0
    if count == 0:
        raise netlist.NetlistError(f"{top} has no scan_in port")
    chains = []
    for index in range(count):
        start = f"scan_in[{index}]"
        net = start
        steps = []
        inversions = 0
        visited = set()
        while True:
            reached = level.reach(net)
            targets = [entry for entry in reached if entry[0] in ("flop", "block")]
            ports = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out")]
            if len(targets) + len(ports) != 1:
                where = steps[-1][1] if steps else start
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in targets + ports) or "nothing"
                raise netlist.NetlistError(f"chain {index}: after {where} the chain reaches {names}")
            kind, name, pin, inverted = (targets + ports)[0]
            inversions += inverted
            if kind == "port":
                chains.append({"index": index, "steps": steps, "inversions": inversions, "end": name})
                break
            if (name, pin) in visited:
                raise netlist.NetlistError(f"chain {index} loops at {name}")
            visited.add((name, pin))
            if kind == "flop":
                steps.append(("flop", name))
                inversions += 1
                net = level.outputs.get((name, "QN"))
            else:
                chain = int(pin[len("scan_in["):-1])
                steps.append(("block", name, chain))
                net = level.outputs.get((name, f"scan_out[{chain}]"))
            if net is None:
                raise netlist.NetlistError(f"chain {index}: {name} drives nothing")
    return level, chains
