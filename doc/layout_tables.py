#!/usr/bin/env python3
"""Tables of the integration notes and the bus plan, from the routed DEFs, the engine's abstract and a flat run."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

# Engines, columns and the engine's lanes, as the layout stands: read_floorplan sets them from the cluster's DEF and
# the engine's abstract, and a long-bus table read alone sets the first two
ENGINE_COUNT = None
COLUMNS = None
LANES = None
LINK_BITS = 70
RESULT_BITS = 65

# Title of the integration notes that the bus tables cite
NOTES = "Chamoli-DPI integration notes"

# Register groups inside the engine whose centroids stand for the stations of the bus plan
ENGINE_GROUPS = {
    "link": r"u_link_in\.entries",
    "link_credit": r"u_link_in\.dl_credit",
    "result": r"u_match_report\.output_data",
    "ready_use": r"u_match_report\.output_read",
    "ring": r"u_ring_node\.stage\.",
    "core_reset": r"u_core_reset\.",
    "ring_reset": r"u_ring_reset\.",
}


def lane_groups(lanes):
    for lane in range(lanes):
        ENGINE_GROUPS[f"forward{lane}"] = rf"forward_lane\[{lane}\]\.u_station\.out_"
        ENGINE_GROUPS[f"credit{lane}"] = rf"forward_lane\[{lane}\]\.u_station\.in_credit"
        ENGINE_GROUPS[f"return{lane}"] = rf"return_lane\[{lane}\]\.u_station\.(out|skid)_"
        ENGINE_GROUPS[f"ready{lane}"] = rf"return_lane\[{lane}\]\.u_station\.in_ready"


def read_lef(paths):
    directions = {}
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[(name, pin_name)] = direction.group(1) if direction else "INOUT"
                pins.setdefault(name, {})[pin_name] = pin_body
    return directions, sizes, pins


def read_def(path):
    components = {}
    orientations = {}
    pins = {}
    nets = {}
    die = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / 1000, max(numbers[1::2]) / 1000)
            head = line.split(" ", 1)[0].strip()
            if head in ("COMPONENTS", "PINS", "NETS"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and not match.group(2).startswith(("FILLER", "DECAP")):
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
                    orientations[name] = match.group(5)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)?", line)
                if match:
                    current = {"special": bool(match.group(2)), "layers": collections.Counter(), "rects": []}
                    pins[match.group(1)] = current
                direction = re.search(r"DIRECTION (\w+)", line)
                if direction:
                    current["dir"] = direction.group(1)
                layer = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    current["layers"][layer.group(1)] += 1
                    current["rects"].append((layer.group(1), *(int(value) for value in layer.groups()[1:])))
                place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    current["pos"] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000)
            elif section == "NETS":
                match = re.match(r"    - (\S+)(.*)", line)
                if match:
                    current = {"conn": [], "wire": collections.Counter()}
                    nets[match.group(1).replace("\\", "")] = current
                    rest = match.group(2)
                else:
                    rest = line
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
                    if not re.match(r"-?\d+$|\*$", instance):
                        current["conn"].append((instance.replace("\\", ""), pin.replace("\\", "")))
                wire = re.search(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*)", rest)
                if wire:
                    x0, y0 = int(wire.group(2)), int(wire.group(3))
                    x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
                    y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
                    current["wire"][wire.group(1)] += (abs(x1 - x0) + abs(y1 - y0)) / 1000
    if die is None:
        sys.exit(f"layout_tables: {path} has no DIEAREA")
    return die, components, pins, nets, orientations


def read_engine_pins(engine_lef):
    """Signal pins of the engine's abstract: centre, layer, direction and edge"""
    _, sizes, macro_pins = read_lef([engine_lef])
    width, height = sizes["dpi_engine"]
    pins = {}
    for name, body in macro_pins["dpi_engine"].items():
        rect = re.search(r"LAYER (\w+)\s*;\s*RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", body)
        if "USE POWER" in body or "USE GROUND" in body or not rect:
            continue
        x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
        edge = "west" if x1 < 0.2 else "east" if x0 > width - 0.2 else "south" if y0 < 0.3 else "north"
        pins[name] = {"pos": ((x0 + x1) / 2, (y0 + y1) / 2), "layers": collections.Counter([rect.group(1)]),
                      "dir": re.search(r"DIRECTION (\w+)", body).group(1), "edge": edge, "special": False}
    return (width, height), pins


class Cluster:
    def __init__(self, def_path, lefs):
        self.directions, self.sizes, _ = read_lef(lefs)
        self.die, self.components, self.pins, self.nets, self.orientations = read_def(def_path)
        self.def_path = def_path
        self.pin_net = {}
        for name, net in self.nets.items():
            for instance, pin in net["conn"]:
                self.pin_net[(instance, pin)] = name

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.pins[pin]["dir"] == "INPUT" else "INPUT"
        return self.directions.get((self.components[instance][0], pin), "INOUT")

    def is_repeater(self, instance):
        return instance != "PIN" and self.components[instance][0].startswith(("BUF", "INV", "HB"))

    def master_pins(self, instance, direction):
        master = self.components[instance][0]
        return [pin for (name, pin), value in self.directions.items() if name == master and value == direction]

    def driver(self, net):
        for instance, pin in self.nets[net]["conn"]:
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def back(self, instance, pin):
        """The launching pin behind a load, with the repeaters passed and the routed wire by layer"""
        repeaters = []
        wire = collections.Counter()
        net = self.pin_net.get((instance, pin))
        while net is not None:
            wire.update(self.nets[net]["wire"])
            driver = self.driver(net)
            if driver is None or not self.is_repeater(driver[0]):
                return driver, repeaters, wire
            repeaters.append(driver[0])
            net = self.pin_net.get((driver[0], self.master_pins(driver[0], "INPUT")[0]))
        return None, repeaters, wire

    def forward(self, instance, pin, repeaters=()):
        """Every load pin that a driver reaches through repeaters, with the repeaters passed"""
        net = self.pin_net.get((instance, pin))
        if net is None:
            return []
        loads = []
        for load, load_pin in self.nets[net]["conn"]:
            if self.direction(load, load_pin) == "OUTPUT":
                continue
            if self.is_repeater(load):
                for output in self.master_pins(load, "OUTPUT"):
                    loads += self.forward(load, output, repeaters + (load,))
            else:
                loads.append(((load, load_pin), repeaters))
        return loads

    def forward_wire(self, instance, pin):
        """Routed wire by layer from a driver to its loads, through repeaters"""
        net = self.pin_net.get((instance, pin))
        wire = collections.Counter()
        if net is None:
            return wire
        wire.update(self.nets[net]["wire"])
        for load, load_pin in self.nets[net]["conn"]:
            if self.direction(load, load_pin) != "OUTPUT" and self.is_repeater(load):
                for output in self.master_pins(load, "OUTPUT"):
                    wire.update(self.forward_wire(load, output))
        return wire

    def place(self, instance):
        master, x, y = self.components[instance]
        width, height = self.sizes.get(master, (0, 0))
        return x + width / 2, y + height / 2

    def centroid(self, pattern):
        points = [(x, y) for name, (master, x, y) in self.components.items() if re.match(pattern, name)]
        if not points:
            sys.exit(f"layout_tables: no cell matches {pattern}")
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def engine_origin(cluster, slot):
    master, x, y = cluster.components[f"u_engine[{slot}]"]
    return x, y


def set_slots(count, where):
    """Takes the engine count of a layout or a long-bus table, which must agree with any read before"""
    global ENGINE_COUNT, COLUMNS
    if count < 2 or count % 2:
        sys.exit(f"layout_tables: {where} gives {count} engines, not two full rows")
    if ENGINE_COUNT is not None and count != ENGINE_COUNT:
        sys.exit(f"layout_tables: {where} gives {count} engines, where {ENGINE_COUNT} were read before")
    ENGINE_COUNT, COLUMNS = count, count // 2


def read_floorplan(cluster, engine_pins):
    """Engine count, columns and lanes of the layout, with every slot where the slot numbering puts it: column c of
    the north row holds slot c, column c of the south row slot N - 1 - c, and the south row is mirrored"""
    global LANES
    slots = {}
    for name, (master, x, y) in cluster.components.items():
        match = re.fullmatch(r"u_engine\[(\d+)\]", name)
        if match and master == "dpi_engine":
            slots[int(match.group(1))] = (x, y, cluster.orientations[name])
    if sorted(slots) != list(range(len(slots))):
        sys.exit(f"layout_tables: {cluster.def_path} holds the engines {sorted(slots)}, not slots 0 to N - 1")
    set_slots(len(slots), cluster.def_path)
    xs = sorted({x for x, _, _ in slots.values()})
    ys = sorted({y for _, y, _ in slots.values()})
    if len(xs) != COLUMNS or len(ys) != 2:
        sys.exit(f"layout_tables: the {ENGINE_COUNT} engines of {cluster.def_path} stand in {len(ys)} rows of "
                 f"{len(xs)} columns, not in two rows of {COLUMNS}")
    for slot, place in sorted(slots.items()):
        north = slot < COLUMNS
        expected = (xs[column(slot)], ys[1] if north else ys[0], "N" if north else "FS")
        if place != expected:
            sys.exit(f"layout_tables: u_engine[{slot}] stands at {place[0]}, {place[1]} {place[2]}, where the slot "
                     f"numbering puts it at {expected[0]}, {expected[1]} {expected[2]}")
    LANES = len([name for name in engine_pins if re.fullmatch(r"dlane_in_valid\[\d+\]", name)])
    if not LANES:
        sys.exit("layout_tables: the engine's abstract has no lane pins (dlane_in_valid)")
    lane_groups(LANES)


def column(slot):
    return slot if slot < COLUMNS else ENGINE_COUNT - 1 - slot


def row_slots(slot):
    """Slots from the top strip out to the given slot, along its row"""
    return [index if slot < COLUMNS else ENGINE_COUNT - 1 - index for index in range(column(slot) + 1)]


def to_cluster(cluster, engine_height, slot, point):
    x0, y0 = engine_origin(cluster, slot)
    x, y = point
    # The south row is mirrored about the x axis
    return (x0 + x, y0 + y) if slot < COLUMNS else (x0 + x, y0 + engine_height - y)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def port_groups(pins, die, keep):
    width, height = die
    groups = collections.OrderedDict()
    for name, pin in sorted(pins.items(), key=lambda item: item[0]):
        if not keep(name, pin):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        x, y = pin["pos"]
        edge = "west" if x < 0.2 else "east" if x > width - 0.2 else "south" if y < 0.3 else "north"
        layer = pin["layers"].most_common(1)[0][0]
        groups.setdefault((edge, layer, base, pin["dir"]), []).append(y if edge in ("west", "east") else x)
    return groups


def pins_table(cluster, engine_lef, runs):
    blocks = []
    rows = []
    groups = port_groups(cluster.pins, cluster.die, lambda name, pin: not pin["special"])
    for (edge, layer, base, direction), where in groups.items():
        span = f"{min(where):.3f}" if len(where) == 1 else f"{min(where):.3f} to {max(where):.3f}"
        rows.append([edge, layer, f"``{base}``", direction.lower(), str(len(where)), span])
    span, shape, supply = pin_prose(cluster, runs)
    source = (f"``make integration-tables`` wrote this table and the two below from the final DEF of run "
              f"{runs['cluster']} and the engine's LEF abstract of run {runs['engine']} (``doc/layout_tables.py pins``).\n\n")
    blocks.append(("power-grid", grid_table(cluster.def_path, runs)))
    blocks.append(("pin-span", span))
    blocks.append(("pin-shapes", shape))
    blocks.append(("pins", source + rst_table("Cluster signal pins (y from the south-west corner, um)",
                                              ["Edge", "Layer", "Port", "Dir", "Pins", "y"], rows)))

    rows = []
    for name in ("VDD", "VSS"):
        layers = cluster.pins[name]["layers"]
        rows.append([f"``{name}``"] + [str(layers.get(layer, 0)) for layer in ("M9", "M8", "M6", "M2", "M1")])
    blocks.append(("supply-pins", supply + rst_table("Cluster supply pin shapes", ["Net", "M9", "M8", "M6", "M2", "M1"], rows)))

    (width, height), engine_pins = read_engine_pins(engine_lef)
    counts = collections.Counter()
    spans = collections.defaultdict(list)
    for (edge, layer, base, direction), where in port_groups(engine_pins, (width, height), lambda *_: True).items():
        counts[(edge, layer)] += len(where)
        spans[(edge, layer)].extend(where)
    rows = [[edge, layer, str(count), f"{min(spans[(edge, layer)]):.3f} to {max(spans[(edge, layer)]):.3f}"]
            for (edge, layer), count in counts.items()]
    blocks.append(("engine-pins", rst_table("Engine signal pins (unmirrored, um along the edge)",
                                            ["Edge", "Layer", "Pins", "Span"], rows)))
    return blocks


def pin_rects(pin):
    """Shapes of a DEF pin in um, placed, as (layer, x0, y0, x1, y1)"""
    x, y = pin["pos"]
    return [(layer, x + x0 / 1000, y + y0 / 1000, x + x1 / 1000, y + y1 / 1000)
            for layer, x0, y0, x1, y1 in pin["rects"]]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pin_prose(cluster, runs):
    """Sentences on the signal and supply pins that the tables do not show"""
    width, height = cluster.die
    signals = {name: pin for name, pin in cluster.pins.items() if not pin["special"]}
    shapes = collections.Counter()
    edges = collections.Counter()
    places = []
    for name, pin in signals.items():
        rects = pin_rects(pin)
        if len(rects) != 1:
            sys.exit(f"layout_tables: pin {name} has {len(rects)} shapes, the Pins section gives one")
        layer, x0, y0, x1, y1 = rects[0]
        shapes[(layer, round((x1 - x0) * 1000), round((y1 - y0) * 1000))] += 1
        edges["west" if x0 <= 0.001 else "east" if x1 >= width - 0.001 else "south" if y0 <= 0.001 else
              "north" if y1 >= height - 0.001 else "inside"] += 1
        places.append(pin["pos"][1])
    if len(shapes) != 1 or set(edges) != {"west"}:
        sys.exit(f"layout_tables: the signal pins are not one shape on the west edge ({dict(shapes)}, "
                 f"{dict(edges)}), which the Pins section assumes")
    (layer, pin_width, pin_height), = shapes
    places.sort()
    # The clock pins are fixed by hand off the track grid, so the pitch is the commonest step between neighbours
    steps = collections.Counter(round(b - a, 3) for a, b in zip(places, places[1:]))
    pitch = steps.most_common(1)[0][0]
    base = min(places, key=lambda y: sum(abs(round((y - other) / pitch) * pitch - (y - other)) < 0.001
                                         for other in places) * -1)
    off_grid = sorted(name for name, pin in signals.items()
                      if abs(round((pin["pos"][1] - base) / pitch) * pitch - (pin["pos"][1] - base)) > 0.001)
    spans = {}
    for name, pin in signals.items():
        spans.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(pin["pos"][1])
    if "in_data" not in spans:
        sys.exit("layout_tables: the cluster's DEF has no in_data pins")
    north = height - places[-1]
    south = f"south {places[0]:.1f} um and the " if places[0] > 1 else ""
    span = (f"In {runs['cluster']} the {len(signals)} signal pins occupy the west edge from y {places[0]:.3f} to "
            f"{places[-1]:.3f} um. The {south}north {north:.1f} um of the west edge and the other three edges carry "
            f"no signal pin.\n")
    exceptions = f", apart from {' and '.join(f'``{name}``' for name in off_grid)}," if off_grid else ","
    shape = (f"Every signal pin of {runs['cluster']} is a rectangle of {pin_width} x {pin_height} nm on {layer}, "
             f"touching the west edge, on a {number(pitch)} um pitch{exceptions} and ``in_data`` alone spans "
             f"{max(spans['in_data']) - min(spans['in_data']):.0f} um.\n")

    counts = {}
    for net in ("VDD", "VSS"):
        if net not in cluster.pins:
            sys.exit(f"layout_tables: the cluster's DEF has no supply pin {net}")
        rects = pin_rects(cluster.pins[net])
        straps = [rect for rect in rects if rect[0] == "M9"]
        if not straps:
            sys.exit(f"layout_tables: {net} has no M9 pin shape")
        widths = {round(x1 - x0, 3) for _, x0, _, x1, _ in straps}
        overhang = {round(max(-y0, y1 - height) * 1000) for _, _, y0, _, y1 in straps}
        if len(widths) != 1 or len(overhang) != 1:
            sys.exit(f"layout_tables: the M9 pin shapes of {net} differ in width or length")
        for layer in ("M8", "M6", "M2", "M1"):
            ends = [rect for rect in rects if rect[0] == layer]
            west = sum(1 for _, x0, _, _, _ in ends if x0 <= 0.001)
            east = sum(1 for _, _, _, x1, _ in ends if x1 >= width - 0.001)
            if not ends or west != east or west + east != len(ends):
                sys.exit(f"layout_tables: the {layer} pin shapes of {net} are not one at each end of every strap")
        m8 = [rect for rect in rects if rect[0] == "M8"]
        counts[net] = (len(straps), widths.pop(), overhang.pop(), len(m8), {rect[0] for rect in rects})
    if counts["VDD"][:3] != counts["VSS"][:3] or counts["VDD"][3] != counts["VSS"][3]:
        sys.exit(f"layout_tables: VDD and VSS have different M9 or M8 pin shapes ({counts})")
    straps, strap_width, overhang, m8, layers = counts["VDD"]
    absent = sorted({f"M{level}" for level in range(5, 10)} - layers - counts["VSS"][4], key=lambda name: int(name[1:]),
                    reverse=True)
    supply = (f"The supply pins are the M9 straps, {straps} for each net over the full height of the die, "
              f"{strap_width:.1f} um wide ({runs['cluster']}). They run {overhang} nm past the north and south "
              f"edges. The M8 and M6 straps and the M1 and M2 rails also end at the west and east edges as pin "
              f"shapes, one at each end, so the {m8} M8 shapes of a net are its {m8 // 2} straps. "
              f"{' and '.join(absent)} {'has' if len(absent) == 1 else 'have'} no pin shapes.\n\n")
    return span, shape, supply


# Where each layer of the cluster's grid runs, which the DEF does not say
GRID_PLACES = {
    "M1": "rails on the edges of every 0.27 um row",
    "M5": "top strip, channels and tie strip, and the engines' own straps, which are their supply pins",
    "M6": "whole die",
    "M7": "whole die",
    "M8": "whole die",
    "M9": "whole die, the supply pins",
}


def read_grid(path):
    """Stripe and follow-pin wires of VDD and VSS by net and layer, as (width, direction, centre), in um"""
    wires = collections.defaultdict(set)
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            wire = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) "
                             r"\( (-?\d+|\*) (-?\d+|\*) \)", line)
            if wire and net in ("VDD", "VSS"):
                layer, width, _, x0, y0, x1, y1 = wire.groups()
                vertical = x1 == "*" or x1 == x0
                wires[(net, layer)].add((int(width) / 1000, "vertical" if vertical else "horizontal",
                                         (int(x0) if vertical else int(y0)) / 1000))
    return wires


def grid_table(def_path, runs):
    wires = read_grid(def_path)
    rows = []
    for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
        found = {}
        for net in ("VSS", "VDD"):
            shapes = wires.get((net, layer))
            if not shapes:
                sys.exit(f"layout_tables: {def_path} has no {net} stripe on {layer}")
            widths = collections.Counter(width for width, _, _ in shapes)
            directions = {direction for _, direction, _ in shapes}
            width = widths.most_common(1)[0][0]
            centres = sorted({centre for shape_width, _, centre in shapes if shape_width == width})
            if len(directions) != 1 or len(centres) < 2:
                sys.exit(f"layout_tables: the {net} stripes on {layer} are not one set of parallel straps")
            pitch = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:])).most_common(1)[0][0]
            found[net] = (width, directions.pop(), pitch, centres[0])
        if found["VSS"][:3] != found["VDD"][:3]:
            sys.exit(f"layout_tables: VDD and VSS differ in width, direction or pitch on {layer}")
        width, direction, pitch, _ = found["VDD"]
        rows.append([layer, direction, number(width) if width % 1 else f"{width:.1f}", number(pitch),
                     f"VSS at {number(found['VSS'][3])} and VDD at {number(found['VDD'][3])}"])
    # The follow-pin rails of M1 and M2 are one row of the table
    if rows[0][1:] != rows[1][1:]:
        sys.exit("layout_tables: the M1 and M2 rails differ")
    rows = [["M1, M2"] + rows[0][1:]] + rows[2:]
    table = [[layer, direction, width, f"{pitch}, {first}", GRID_PLACES[layer.split(",")[0]]]
             for layer, direction, width, pitch, first in rows]
    return rst_table(f"Power grid of the cluster as laid out (run {runs['cluster']})",
                     ["Layer", "Direction", "Width (um)", "Pitch for each rail (um), first centre", "Where"], table)


def chain_report_counts(report):
    """Flops of each engine chain, from the routed floorplan check of a layout (checks/floorplan.py), which traces
    the chains in the final DEF: its engine lines read 'chain N: F flops on CLOCK'"""
    if not Path(report).is_file():
        sys.exit(f"layout_tables: no {report}")
    text = Path(report).read_text()
    if not re.search(r"^PASS floorplan", text, re.MULTILINE):
        sys.exit(f"layout_tables: the routed floorplan check in {report} did not pass")
    counts = {}
    for index, flops, clock in re.findall(r"^\s*chain (\d+): (\d+) flops on (\w+)", text, re.MULTILINE):
        if int(index) < 6:
            counts[int(index)] = (clock, int(flops))
    if not counts:
        sys.exit(f"layout_tables: {report} holds no engine chain of the routed floorplan check")
    return counts


def chains_table(cluster, stitch_logs, engine_height, runs, chain_report=None, counted=None, own_stitching=False):
    lengths = {}
    for log in stitch_logs:
        for index, clock, flops in re.findall(r"chain (\d+) \((\w+)\): (\d+) flops", Path(log).read_text()):
            lengths[int(index)] = (clock, int(flops))
    engine_chains = len([index for index in lengths if index < 6])
    # An ECO adds flops to the engine's chains after stitching: the routed check of its layout counts them
    counted = counted or {}
    if counted and sorted(counted) != list(range(engine_chains)):
        sys.exit(f"layout_tables: {chain_report} gives engine chains {sorted(counted)}, the stitching "
                 f"{list(range(engine_chains))}")
    for index, (clock, flops) in counted.items():
        if clock != lengths[index][0]:
            sys.exit(f"layout_tables: {chain_report} puts engine chain {index} on {clock}, the stitching on "
                     f"{lengths[index][0]}")
        lengths[index] = (clock, flops)
    chain_count = len([name for name in cluster.pins if name.startswith("scan_in[")])
    top_chains = range(ENGINE_COUNT * engine_chains, chain_count)
    missing = [str(chain) for chain in list(range(engine_chains)) + list(top_chains) if chain not in lengths]
    if not engine_chains or missing:
        sys.exit(f"layout_tables: the scan stitching logs give no length of chain {', '.join(missing) or 0}")
    rows = []
    for chain in range(chain_count):
        if chain < ENGINE_COUNT * engine_chains:
            slot, own = divmod(chain, engine_chains)
            clock, flops = lengths[own]
            driver, repeaters_in, _ = cluster.back(f"u_engine[{slot}]", f"scan_in[{own}]")
            if driver != ("PIN", f"scan_in[{chain}]"):
                sys.exit(f"layout_tables: engine {slot} scan_in[{own}] is driven by {driver}")
            loads = cluster.forward(f"u_engine[{slot}]", f"scan_out[{own}]")
            if [load for load, _ in loads] != [("PIN", f"scan_out[{chain}]")]:
                sys.exit(f"layout_tables: engine {slot} scan_out[{own}] reaches {loads}")
            where = f"slot {slot}, chain {own}"
            repeaters = f"{len(repeaters_in)} / {len(loads[0][1])}"
            height = engine_height
            points = [cluster.pins[f"scan_in[{chain}]"]["pos"]] + [cluster.place(name) for name in reversed(repeaters_in)]
            points.append(to_cluster(cluster, height, slot, cluster.engine_pins[f"scan_in[{own}]"]))
            length = f"{sum(manhattan(a, b) for a, b in zip(points, points[1:])):.0f}"
        else:
            clock, flops = lengths[chain]
            where = "top"
            repeaters = "-"
            length = "-"
        rows.append([str(chain), where, f"``{clock}``", f"{flops:,}",
                     f"{cluster.pins[f'scan_in[{chain}]']['pos'][1]:.3f}",
                     f"{cluster.pins[f'scan_out[{chain}]']['pos'][1]:.3f}", repeaters, length])
    longest = max(flops for _, flops in lengths.values())
    if chain_report and own_stitching:
        stitching = (f"the scan stitching of run {runs['cluster']} and of the engine layout that the ECO of "
                     f"{runs['engine']} started from, with the engine chains' flops counted in {runs['engine']} by the "
                     f"routed floorplan check (``make eco-routed-check``), ")
    elif chain_report:
        stitching = (f"the scan stitching of the layouts that the ECO of {runs['engine']} started from, with the "
                     f"engine chains' flops counted in {runs['engine']} by the routed floorplan check "
                     f"(``make routed-check``), ")
    else:
        stitching = f"the scan stitching of runs {runs['engine']} and {runs['cluster']} "
    source = (f"``make integration-tables`` wrote the table from {stitching}and the cluster's final DEF (``doc/layout_tables.py chains``), which stops "
              "if a chain's ports do not reach the engine pins that their bit number names. The longest chain holds "
              f"{longest:,} flip-flops, so a full load takes {longest:,} shift cycles.\n\n")
    return [("chains", source + rst_table("Scan chains at the cluster's ports",
                                          ["Bit", "Chain", "Clock", "Flops", "scan_in y (um)", "scan_out y (um)",
                                           "Repeaters in / out", "Port to engine pin (um)"], rows))]


def engine_points(engine_def):
    """Centroid of each register group of the bus plan, in the engine's own coordinates"""
    _, engine_components, _, _, _ = read_def(engine_def)
    points = {}
    for name, pattern in ENGINE_GROUPS.items():
        matches = [(x, y) for instance, (master, x, y) in engine_components.items() if re.match(pattern, instance)]
        if not matches:
            sys.exit(f"layout_tables: no engine cell matches {pattern}")
        points[name] = (sum(x for x, _ in matches) / len(matches), sum(y for _, y in matches) / len(matches))
    return points


def link_paths(cluster, inside, engine_height):
    """Segment lengths of every link and, between the top and the first engine, its repeaters and wire layers"""

    def at(slot, name):
        return to_cluster(cluster, engine_height, slot, inside[name])

    merge = cluster.centroid(r"u_merge\.(skid|out)_data")
    merge_ready = cluster.centroid(r"u_merge\.rl_ready")
    ingress = cluster.centroid(r"u_dispatch\.ingress_data")
    links = []
    for slot in range(ENGINE_COUNT):
        path = row_slots(slot)
        depth = column(slot)
        buffer_start = cluster.centroid(rf"u_dispatch\.per_slot\[{slot}\]\.per_entry")
        credit_end = cluster.centroid(rf"u_dispatch\.per_slot\[{slot}\]\.link_credits")

        # The first segment starts at the farther of the ingress register and the slot buffer
        forward = []
        start = max((buffer_start, ingress), key=lambda point: manhattan(point, at(path[0], "link")))
        for step, engine in enumerate(path):
            lane = depth - step - 1
            end = at(engine, f"forward{lane}" if lane >= 0 else "link")
            forward.append(manhattan(start, end))
            start = end

        credit = []
        start = at(slot, "link_credit")
        for step in range(depth - 1, -1, -1):
            end = at(path[step], f"credit{depth - step - 1}")
            credit.append(manhattan(start, end))
            start = end
        credit.append(manhattan(start, credit_end))

        result = []
        start = at(slot, "result")
        for step in range(depth - 1, -1, -1):
            end = at(path[step], f"return{depth - step - 1}")
            result.append(manhattan(start, end))
            start = end
        result.append(manhattan(start, merge))

        ready = []
        start = merge_ready
        for step, engine in enumerate(path):
            lane = depth - step - 1
            end = at(engine, f"ready{lane}" if lane >= 0 else "ready_use")
            ready.append(manhattan(start, end))
            start = end

        lane = depth - 1
        if depth == 0:
            forward_pins = [f"dl_{field}" for field in ("valid", "sop", "eop")]
            forward_pins += [f"dl_bytes[{bit}]" for bit in range(3)] + [f"dl_data[{bit}]" for bit in range(64)]
            result_pins = ["rl_valid"] + [f"rl_data[{bit}]" for bit in range(64)]
            side_pins = {"credit": "dl_credit", "ready": "rl_ready"}
        else:
            forward_pins = [f"dlane_in_{field}[{lane}]" for field in ("valid", "sop", "eop")]
            forward_pins += [f"dlane_in_bytes[{3 * lane + bit}]" for bit in range(3)]
            forward_pins += [f"dlane_in_data[{64 * lane + bit}]" for bit in range(64)]
            result_pins = [f"rlane_out_valid[{lane}]"] + [f"rlane_out_data[{64 * lane + bit}]" for bit in range(64)]
            side_pins = {"credit": f"dlane_in_credit[{lane}]", "ready": f"rlane_out_ready[{lane}]"}
        engine = f"u_engine[{path[0]}]"
        forward_back = [cluster.back(engine, pin) for pin in forward_pins]
        ready_back = cluster.back(engine, side_pins["ready"])
        result_loads = [cluster.forward(engine, pin) for pin in result_pins]
        credit_loads = cluster.forward(engine, side_pins["credit"])
        repeaters = {
            "forward": [len(found[1]) for found in forward_back],
            "ready": [len(ready_back[1])],
            "result": [len(passed) for loads in result_loads for _, passed in loads],
            "credit": [len(passed) for _, passed in credit_loads],
        }
        layers = {
            "forward": sum((found[2] for found in forward_back), collections.Counter()),
            "ready": ready_back[2],
            "result": sum((cluster.forward_wire(engine, pin) for pin in result_pins), collections.Counter()),
            "credit": cluster.forward_wire(engine, side_pins["credit"]),
        }
        links.append({"slot": slot, "path": path, "depth": depth, "repeaters": repeaters, "layers": layers,
                      "lengths": {"forward": forward, "credit": credit, "result": result, "ready": ready}})
    return links


def segments(cluster, engine_def, engine_height):
    inside = engine_points(engine_def)
    for name, point in inside.items():
        print(f"engine {name}: {point[0]:.1f}, {point[1]:.1f} um")

    def at(slot, name):
        return to_cluster(cluster, engine_height, slot, inside[name])

    for link in link_paths(cluster, inside, engine_height):
        lengths = link["lengths"]
        print(f"link {link['slot']}: forward {fmt(lengths['forward'])}, credit {fmt(lengths['credit'])}, "
              f"result {fmt(lengths['result'])}, ready {fmt(lengths['ready'])}")
        print(f"link {link['slot']} repeaters between the top and the first engine: " +
              ", ".join(f"{name} {min(values)} to {max(values)}" for name, values in link["repeaters"].items()))

    ring = []
    start = cluster.centroid(r"u_ring_ctrl\.stage\.out_")
    for slot in range(ENGINE_COUNT):
        end = at(slot, "ring")
        ring.append(manhattan(start, end))
        start = end
    ring.append(manhattan(start, cluster.centroid(r"u_ring_ctrl\.ring_out_")))
    print(f"ring: {fmt(ring)}")
    for name, top in (("core_reset", r"u_core_reset"), ("ring_reset", r"u_ring_reset")):
        source = cluster.centroid(top)
        print(f"{name}: " + ", ".join(f"slot {slot} {manhattan(source, at(slot, name)):.0f}"
                                      for slot in range(ENGINE_COUNT)))

    print()
    for slot in range(ENGINE_COUNT):
        for port in ("rst_n", "ring_rst_n", "scan_en", "test_mode", "clk", "ring_clk", "ring_in_valid"):
            driver, repeaters, wire = cluster.back(f"u_engine[{slot}]", port)
            sites = " ".join(f"({cluster.place(name)[0]:.0f},{cluster.place(name)[1]:.0f})" for name in reversed(repeaters))
            print(f"slot {slot} {port}: from {driver[0] if driver[0] != 'PIN' else driver[1]}, "
                  f"{len(repeaters)} repeaters {sites}")

    print()
    east_pins = [name for name in cluster.pins_of_engine if cluster.engine_pin_edge[name] == "east"]
    for west in [slot for slot in range(ENGINE_COUNT) if column(slot) < COLUMNS - 1]:
        straight = 0
        repeated = 0
        for pin in east_pins:
            net = cluster.pin_net.get((f"u_engine[{west}]", pin))
            wire = cluster.nets[net]["wire"]
            straight += set(wire) == {"M4"}
            repeated += any(cluster.is_repeater(instance) for instance, _ in cluster.nets[net]["conn"])
        print(f"channel east of slot {west}: {straight} of {len(east_pins)} wires straight on M4, "
              f"{repeated} with repeaters")
    for slot in (0, ENGINE_COUNT - 1):
        for port in ("ring_out_valid", "ring_out_data[0]", "ring_out_data[15]"):
            loads = cluster.forward(f"u_engine[{slot}]", port)
            print(f"slot {slot} {port}: " + ", ".join(f"{load[0]} after {len(repeaters)} repeaters"
                                                       for load, repeaters in loads))
    for slot in range(ENGINE_COUNT):
        counts = [len(cluster.back(f"u_engine[{slot}]", port)[1])
                  for port in ["ring_in_valid"] + [f"ring_in_data[{bit}]" for bit in range(16)]]
        print(f"ring hop into slot {slot}: {min(counts)} to {max(counts)} repeaters")


def read_bus_plan(path):
    """Rows of the flat run's long-bus table by group, each a segment with its four figures"""
    if not Path(path).is_file():
        sys.exit(f"layout_tables: no {path}")
    columns = None
    groups = collections.defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "group":
            columns = fields[3:]
            if columns != ["func", "SS", "func", "FF", "shift", "SS", "shift", "FF"]:
                sys.exit(f"layout_tables: {path}:{number}: unknown columns {' '.join(columns)}")
            continue
        if columns is None or len(fields) != 7:
            sys.exit(f"layout_tables: {path}:{number}: cannot read this line: {line}")
        group, segment, figure, *values = fields
        groups[group].append((segment, figure, values))
    if not groups:
        sys.exit(f"layout_tables: {path} has no rows")
    return groups


def engine_name(slot):
    return f"N{slot}" if slot < COLUMNS else f"S{ENGINE_COUNT - 1 - slot}"


def span(values):
    return str(min(values)) if min(values) == max(values) else f"{min(values)} to {max(values)}"


def layer_span(wire):
    used = sorted(int(layer[1:]) for layer, length in wire.items() if length > 0)
    return f"M{used[0]} to M{used[-1]}" if used else "no wire"


# Group of the long-bus table, the part of each link that it covers, caption and route header
BUS_TABLES = (
    ("link", "forward", "Dispatch links, forward wires", "Layers, repeaters to the first engine"),
    ("credit", "credit", "Dispatch links, credits from the engine back to dispatch", "Layers, repeaters to dispatch"),
    ("result", "result", "Result links, records from the engine to the merge", "Layers, repeaters to the merge"),
    ("ready", "ready", "Result links, readies from the merge outward", "Layers, repeaters to the first engine"),
)


BUS_BLOCKS = ("dispatch-links", "dispatch-credits", "result-links", "result-readies")


def link_stations(slot, part):
    """Stations of a link in the order that its words travel, as (engine, lane)"""
    path = row_slots(slot)
    depth = column(slot)
    stations = [(path[step], depth - step - 1) for step in range(depth)]
    return stations[::-1] if part in ("credit", "result") else stations


def bus_rows(bus_plan):
    """Setup and hold of every link segment, checked against the segments that the lane plan gives"""
    groups = read_bus_plan(bus_plan)
    set_slots(len([name for name in groups if re.fullmatch(r"link\d+", name)]), bus_plan)
    rows = {}
    for group, part, _, _ in BUS_TABLES:
        for slot in range(ENGINE_COUNT):
            names = [f"slot{engine}.lane{lane}" for engine, lane in link_stations(slot, part)]
            own = f"slot{slot}.link"
            hops = {"forward": ["dispatch"] + names + [own], "ready": ["merge"] + names + [own],
                    "credit": [own] + names + ["dispatch"], "result": [own] + names + ["merge"]}[part]
            expected = [f"{a}>{b}" for a, b in zip(hops, hops[1:])]
            found = groups.get(f"{group}{slot}", [])
            if [segment for segment, _, _ in found] != expected:
                sys.exit(f"layout_tables: {bus_plan} gives {group}{slot} as "
                         f"{' '.join(segment for segment, _, _ in found) or 'nothing'}, the lane plan as "
                         f"{' '.join(expected)}")
            setup, hold = [], []
            for segment, figure, values in found:
                if figure != "slack" or not all(re.fullmatch(r"-?\d+\.\d", value) for value in values[:2]):
                    sys.exit(f"layout_tables: {bus_plan}: {group}{slot} {segment} has no functional slack")
                setup.append(float(values[0]))
                hold.append(float(values[1]))
            rows[(group, slot)] = (setup, hold, expected)
    return rows


def bus_tables(cluster, engine_def, engine_height, rows, runs, flat_run, bus_plan):
    links = link_paths(cluster, engine_points(engine_def), engine_height)
    suffix = f" ({runs})" if runs else ""
    blocks = []
    for block, (group, part, caption, route_header) in zip(BUS_BLOCKS, BUS_TABLES):
        table = []
        for link in links:
            slot = link["slot"]
            setup, hold, _ = rows[(group, slot)]
            lengths = link["lengths"][part]
            if len(lengths) != len(setup):
                sys.exit(f"layout_tables: {group}{slot} has {len(lengths)} segments in the layout, "
                         f"{len(setup)} in the bus table")
            stations = link_stations(slot, part)
            where = ", ".join(f"{engine_name(engine)} lane {lane}" for engine, lane in stations)
            if not stations:
                where = f"none, ends in {engine_name(slot)}" if part == "forward" else "none"
            table.append([str(slot), where, f"{layer_span(link['layers'][part])}, {span(link['repeaters'][part])}",
                          " / ".join(f"{length:.0f}" for length in lengths),
                          " / ".join(f"{value:,.1f}" for value in setup),
                          " / ".join(f"{value:,.1f}" for value in hold)])
        header = ["Link", "Stations (engine, lane)" if part in ("forward", "result") else "Stations", route_header,
                  "Segments (um)", "Setup at SS (ps)", "Hold at FF (ps)"]
        blocks.append((block, rst_table(caption + suffix, header, table)))
    blocks.append(("link-worst", worst_links(rows, flat_run)))
    return blocks + channel_blocks(cluster, engine_def, engine_height, read_bus_plan(bus_plan), runs, flat_run)


STATION_ROWS = (
    ("forward", "forward station, data ({} registers)"),
    ("credit", "forward station, credit register"),
    ("return", "return station, data ({} registers)"),
    ("ready", "return station, ready register"),
)


def station_blocks(cluster, engine_def, engine_size, runs):
    """Register groups of the bus plan inside the engine and the hops between them"""
    engine_width, engine_height = engine_size
    _, engine_components, _, _, _ = read_def(engine_def)
    inside = engine_points(engine_def)
    rows = []
    for group, label in STATION_ROWS:
        count = sum(1 for name in engine_components if re.match(ENGINE_GROUPS[f"{group}0"], name))
        rows.append([label.format(count)] + [f"{inside[f'{group}{lane}'][0]:.1f}, {inside[f'{group}{lane}'][1]:.1f}"
                                             for lane in range(LANES)])
    xs = [inside[f"{group}{lane}"][0] for group, _ in STATION_ROWS for lane in range(LANES)]
    half = "east half" if min(xs) > engine_width / 2 else "west half" if max(xs) < engine_width / 2 else "middle"
    intro = (f"The placer put the stations in the {half} of the engine in {runs['engine']}. The table gives the "
             f"centroids in the engine's own coordinates (unmirrored, origin at the south-west corner, "
             f"{engine_width:.3f} x {engine_height:.2f} um). In the south row the engine is mirrored about the x axis, "
             f"so y counts down from the north edge there.\n\n")
    table = rst_table(f"Register groups of the bus plan in the engine (um, run {runs['engine']})",
                      ["Group", "Lane 0", "Lane 1", "Lane 2"], rows)

    def at(name):
        return f"{inside[name][0]:.1f}, {inside[name][1]:.1f} um"

    places = (f"The own link ends in the link input buffer at {at('link')} and its credit starts at "
              f"{at('link_credit')}. Records leave from the match reporter's output register at {at('result')}, and "
              f"``rl_ready`` is taken at {at('ready_use')}. The ring stage is at {at('ring')} and the two reset "
              f"synchronizers at {at('core_reset')} (core) and {at('ring_reset')} (ring).\n")

    links = link_paths(cluster, inside, engine_height)
    hops = [length for link in links for part in ("forward", "credit", "result", "ready")
            for length in link["lengths"][part][1:-1]]
    last = [link["lengths"]["forward"][-1] for link in links if link["depth"] > 0]
    pitch = engine_origin(cluster, 1)[0] - engine_origin(cluster, 0)[0]
    if not hops or not last:
        sys.exit("layout_tables: no link passes a station, so no hop between columns can be given")
    hop_text = (f"Because the stations sit {min(xs):.0f} to {max(xs):.0f} um from the west edge, a hop from a station "
                f"in one column to the station of the next lane in the next column is one column pitch "
                f"({pitch:.3f} um) plus the change in height between the lanes, {min(hops):.0f} to {max(hops):.0f} um "
                f"in all ({runs['engine']}, {runs['cluster']}). The plan's estimate of at most about 180 um holds only "
                f"for a lane whose station stays at the same height. The last hop into an own link is "
                f"{span([round(value) for value in last])} um, because the link input buffer sits at the west edge.\n")
    return [("stations", intro + table), ("station-places", places), ("station-hops", hop_text)]


def words(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1] if items else ""


def crossing_block(cluster, runs, lane_table=False):
    """Lane wires across the channels between columns, and the tie cells of unused lane inputs. A cluster whose
    documents hold the lane table (lane_table) ties its unused lanes at their slots, so only the wires that reach
    beyond the slot's own edge are counted and the ties are left to that table."""
    east_pins = [name for name in cluster.pins_of_engine if cluster.engine_pin_edge[name] == "east"]
    straight, repeated, jogs = [], [], collections.Counter()
    crossing = collections.defaultdict(set)
    for west in [slot for slot in range(ENGINE_COUNT) if column(slot) < COLUMNS - 1]:
        count_straight = count_repeated = count_crossing = 0
        for pin in east_pins:
            instance = f"u_engine[{west}]"
            net = cluster.pin_net.get((instance, pin))
            if net is None and not lane_table:
                sys.exit(f"layout_tables: u_engine[{west}]/{pin} has no net")
            others = [] if net is None else [other for other, _ in cluster.nets[net]["conn"] if other != instance]
            if lane_table and all(other == "PIN" or cluster.components[other][0].startswith("TIELO")
                                  for other in others):
                continue
            count_crossing += 1
            wire = cluster.nets[net]["wire"]
            if set(wire) == {"M4"}:
                count_straight += 1
            else:
                jogs.update(layer for layer in wire if layer != "M4")
            count_repeated += any(cluster.is_repeater(instance) for instance, _ in cluster.nets[net]["conn"])
        straight.append(count_straight)
        repeated.append(count_repeated)
        crossing[column(west)].add(count_crossing)
    layers = words(sorted(jogs, key=lambda name: int(name[1:]))) or "no other layer"
    repeaters = ("No channel wire has a repeater." if max(repeated) == 0 else
                 f"{span(repeated)} wires of a channel have a repeater.")
    if lane_table:
        counts = words([f"{' and '.join(str(count) for count in sorted(crossing[index]))} east of column {index}"
                        for index in sorted(crossing)])
        return ("channel-crossings",
                f"Between columns the lane wires cross the channel from an east-edge pin to the west-edge pin at the "
                f"same height. In {runs['cluster']} the wires that cross a channel number {counts} in each row, since "
                f"every column needs one lane fewer than the column before it. Of the wires of a channel, "
                f"{span(straight)} are one straight piece of M4 and the rest jog on {layers} near the pins. "
                f"{repeaters} The unused lanes end at their slots' edges (see Lanes and their ties).\n")
    ties = sorted(cluster.components[name][1] for name in cluster.components
                  if cluster.components[name][0].startswith("TIELO"))
    if not ties:
        sys.exit("layout_tables: the cluster's DEF has no tie cell")
    masters = {cluster.components[name][0] for name in cluster.components
               if cluster.components[name][0].startswith("TIELO")}
    places = [[ties[0]]]
    for x in ties[1:]:
        if x - places[-1][-1] > 10:
            places.append([])
        places[-1].append(x)
    middles = [round(sum(group) / len(group)) for group in places]
    return ("channel-crossings",
            f"Between columns the lane wires cross the channel from an east-edge pin to the west-edge pin at the same "
            f"height. In {runs['cluster']}, of the {len(east_pins)} wires of each channel, {span(straight)} are one "
            f"straight piece of M4 and the rest jog on {layers} near the pins. {repeaters} The tie cells of unused "
            f"lane inputs stand at x about {words([str(x) for x in middles])} um, {len(ties)} "
            f"{' and '.join(f'``{name}``' for name in sorted(masters))} in all.\n")


def lane_pins(engine_pins):
    """Lane pins of the engine by lane, as (pin, edge, direction), from the abstract"""
    widths = collections.Counter(re.sub(r"\[\d+\]$", "", name) for name in engine_pins
                                 if re.match(r"[dr]lane_", name))
    lanes = collections.defaultdict(list)
    for name, pin in sorted(engine_pins.items()):
        match = re.fullmatch(r"([dr]lane_\w+?)(?:\[(\d+)\])?", name)
        if not match:
            continue
        base, bit = match.group(1), int(match.group(2) or 0)
        if widths[base] % LANES:
            sys.exit(f"layout_tables: the engine's {base} has {widths[base]} bits, not a whole number for each of "
                     f"{LANES} lanes")
        lanes[bit // (widths[base] // LANES)].append((name, pin["edge"], pin["dir"]))
    return lanes


def lane_link(slot, lane):
    """Slot whose link a lane of a slot carries, or None where the lane plan leaves it unused"""
    target = column(slot) + lane + 1
    if target >= COLUMNS:
        return None
    return target if slot < COLUMNS else ENGINE_COUNT - 1 - target


def gap_name(slot, edge):
    """The strip or channel beside one edge of a slot"""
    index = column(slot)
    if edge == "west":
        return "the top strip" if index == 0 else f"the channel west of {engine_name(slot)}"
    return "the tie strip" if index == COLUMNS - 1 else f"the channel east of {engine_name(slot)}"


def lanes_block(cluster, engine_pins, engine_size, runs):
    """Which lanes of every slot carry a link. An unused lane must have every input tied low by a cell that stands
    beside its slot, in the strip or channel at that edge and within the engine's row, and every output open."""
    width, height = engine_size
    lanes = lane_pins(engine_pins)
    xs = sorted({engine_origin(cluster, slot)[0] for slot in range(ENGINE_COUNT)})
    faults = []
    rows = []
    ties = set()
    counts = collections.Counter()
    for slot in sorted(range(ENGINE_COUNT), key=lambda slot: (slot >= COLUMNS, column(slot))):
        x0, y0 = engine_origin(cluster, slot)
        index = column(slot)
        gaps = {"west": (xs[index - 1] + width if index else 0.0, x0),
                "east": (x0 + width, xs[index + 1] if index + 1 < COLUMNS else cluster.die[0])}
        cells = []
        places = collections.defaultdict(list)
        for lane in range(LANES):
            link = lane_link(slot, lane)
            cells.append(f"link {link}" if link is not None else "unused")
            for pin, edge, direction in lanes[lane]:
                instance = f"u_engine[{slot}]"
                where = f"{instance}/{pin} (lane {lane})"
                if direction == "INPUT":
                    driver, repeaters, _ = cluster.back(instance, pin)
                    tied = (driver is not None and driver[0] != "PIN" and not repeaters
                            and cluster.components[driver[0]][0].startswith("TIELO"))
                    if link is not None:
                        if tied:
                            faults.append(f"{where} carries link {link} but is tied")
                        continue
                    if not tied:
                        faults.append(f"{where} is unused but driven by "
                                      f"{'nothing' if driver is None else '/'.join(driver)}, not by a tie cell")
                        continue
                    tie_x, tie_y = cluster.place(driver[0])
                    low, high = gaps[edge]
                    if not (low <= tie_x <= high and y0 <= tie_y <= y0 + height):
                        faults.append(f"{where} is tied by {driver[0]} at {tie_x:.1f}, {tie_y:.1f} um, not in "
                                      f"{gap_name(slot, edge)} beside its slot")
                        continue
                    ties.add(driver[0])
                    counts["inputs"] += 1
                    places[edge].append(lane)
                elif link is None:
                    net = cluster.pin_net.get((instance, pin))
                    loads = [] if net is None else [load for load in cluster.nets[net]["conn"]
                                                    if load != (instance, pin)]
                    if loads:
                        faults.append(f"{where} is unused but its output reaches {'/'.join(loads[0])}")
                    else:
                        counts["outputs"] += 1
        unused = sorted(set(places["west"]) | set(places["east"]))
        if unused:
            names = words([str(lane) for lane in unused])
            where = " and ".join(f"{edge} inputs in {gap_name(slot, edge)}" for edge in ("west", "east")
                                 if places[edge])
            tie_text = f"lane{'s' if len(unused) > 1 else ''} {names}: {where}"
        else:
            tie_text = "none"
        rows.append([f"{engine_name(slot)} (slot {slot})"] + cells + [tie_text])
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        sys.exit(f"layout_tables: {len(faults)} lane pins of {cluster.def_path} break the lane plan")
    masters = sorted({cluster.components[name][0] for name in ties})
    cells = ' and '.join(f'``{name}``' for name in masters)
    tied_by = (f"each by a {cells} of its own" if len(ties) == counts["inputs"] else f"by {len(ties):,} {cells} cells")
    text = (f"In {runs['cluster']} the {counts['inputs']:,} inputs of the unused lanes are tied low, {tied_by} "
            f"beside its slot, and their {counts['outputs']:,} outputs are left open. No wire of an unused lane "
            f"crosses a channel.\n\n")
    table = rst_table(f"Lane use by slot (forward and return lane i carry the same link, run {runs['cluster']})",
                      ["Engine"] + [f"Lane {lane}" for lane in range(LANES)] + ["Ties"], rows)
    return [("unused-lanes", text + table)]


def plan_value(groups, group, segment, column):
    """One figure of the long-bus table, None where the segment has no path"""
    index = {"func SS": 0, "func FF": 1, "shift SS": 2, "shift FF": 3}[column]
    for name, _, values in groups.get(group, []):
        if name == segment:
            if values[index] == "none":
                return None
            if not re.fullmatch(r"-?\d+\.\d", values[index]):
                sys.exit(f"layout_tables: the long-bus table gives {group} {segment} as '{values[index]}'")
            return float(values[index])
    sys.exit(f"layout_tables: the long-bus table has no row {group} {segment}")


def figure_span(pairs, unit=""):
    """'low (where) to high (where)' of (value, where) pairs"""
    low, high = min(pairs), max(pairs)
    return f"{low[0]:,.1f}{unit} ({low[1]}) to {high[0]:,.1f}{unit} ({high[1]})"


def site_list(cluster, instances):
    """x positions of repeaters in order along the channel, with repeats counted"""
    places = collections.Counter(round(cluster.place(name)[0]) for name in instances)
    return ", ".join(f"{x} (two)" if count == 2 else f"{x} ({count})" if count > 2 else f"{x}"
                     for x, count in sorted(places.items()))


def count_text(counts):
    """'low (engines) to high (engines)' of per-slot counts"""
    low, high = min(counts.values()), max(counts.values())
    if low == high:
        return str(low)
    names = {value: ", ".join(engine_name(slot) for slot in sorted(counts, key=column) if counts[slot] == value)
             for value in (low, high)}
    return f"{low} ({names[low]}) to {high} ({names[high]})"


def channel_blocks(cluster, engine_def, engine_height, groups, runs, flat_run):
    """The ring, reset, clock and test nets along the center channel, with their slacks"""
    inside = engine_points(engine_def)

    def at(slot, name):
        return to_cluster(cluster, engine_height, slot, inside[name])

    ring_pins = ["ring_in_valid"] + [f"ring_in_data[{bit}]" for bit in range(16)]
    order = list(range(ENGINE_COUNT))
    sites_y = []
    layers = collections.Counter()

    # Ring
    hop_repeaters = []
    for slot in order:
        found = [cluster.back(f"u_engine[{slot}]", pin) for pin in ring_pins]
        counts = [len(repeaters) for _, repeaters, _ in found]
        for _, repeaters, wire in found:
            sites_y += [cluster.place(name)[1] for name in repeaters]
            layers.update(wire)
        hop_repeaters.append(span(counts))
    back_counts = [len(passed) for pin in ["ring_out_valid"] + [f"ring_out_data[{bit}]" for bit in range(16)]
                   for _, passed in cluster.forward(f"u_engine[{order[-1]}]", pin)]
    names = ["top"] + [engine_name(slot) for slot in order] + ["top"]
    repeaters_text = "; ".join(f"{names[index]} to {names[index + 1]} {text}"
                               for index, text in enumerate(hop_repeaters + [span(back_counts)]))
    lengths = []
    start = cluster.centroid(r"u_ring_ctrl\.stage\.out_")
    for slot in order:
        lengths.append(manhattan(start, at(slot, "ring")))
        start = at(slot, "ring")
    lengths.append(manhattan(start, cluster.centroid(r"u_ring_ctrl\.ring_out_")))
    segments_text = "; ".join(f"{names[index]} to {names[index + 1]} {value:.0f}" for index, value in enumerate(lengths))
    hops = ["ring_ctrl>slot0"] + [f"slot{a}>slot{b}" for a, b in zip(order, order[1:])] + [f"slot{order[-1]}>ring_ctrl"]
    setups = [(plan_value(groups, "ring", hop, "func SS"), f"{names[index]} to {names[index + 1]}")
              for index, hop in enumerate(hops)]
    holds = [(plan_value(groups, "ring", hop, "func FF"), f"{names[index]} to {names[index + 1]}")
             for index, hop in enumerate(hops)]
    ring_row = ["Ring (``ring_clk``)", f"{len(ring_pins)} each way",
                f"a ring stage in every engine. Repeaters on each hop: {repeaters_text}", segments_text,
                figure_span(setups), figure_span(holds)]

    # Resets
    reset_rows = []
    reset_gaps = []
    for port, synchronizer, inside_name in (("rst_n", "u_core_reset", "core_reset"),
                                            ("ring_rst_n", "u_ring_reset", "ring_reset")):
        repeaters = set()
        for slot in order:
            _, passed, wire = cluster.back(f"u_engine[{slot}]", port)
            repeaters.update(passed)
            layers.update(wire)
        sites_y += [cluster.place(name)[1] for name in repeaters]
        xs = sorted({round(cluster.place(name)[0]) for name in repeaters})
        reset_gaps += [b - a for a, b in zip(xs, xs[1:])]
        source = cluster.centroid(synchronizer)
        north = [f"{manhattan(source, at(slot, inside_name)):.0f}" for slot in order[:COLUMNS]]
        south = [f"{manhattan(source, at(slot, inside_name)):.0f}" for slot in reversed(order[COLUMNS:])]
        last = f"N0 to N{COLUMNS - 1}", f"S0 to S{COLUMNS - 1}"
        lengths_text = f"{', '.join(north)} to {last[0]}, {', '.join(south)} to {last[1]}"
        sites = (f"cluster synchronizer at {source[0]:.0f}, {source[1]:.0f}, then repeaters at "
                 f"{site_list(cluster, repeaters)}, branching to each slot")
        setup = [(plan_value(groups, port, f"top>slot{slot}", "func SS"), f"slot {slot}") for slot in order]
        hold = [(plan_value(groups, port, f"top>slot{slot}", "func FF"), f"slot {slot}") for slot in order]
        shift = [(plan_value(groups, port, f"top>slot{slot}", "shift SS"), f"slot {slot}") for slot in order]
        if any(value is None for value, _ in setup + hold + shift):
            sys.exit(f"layout_tables: the long-bus table has no path for a slot of {port}")
        if port == "rst_n":
            setup_text = f"slots 0 to {ENGINE_COUNT - 1}: " + ", ".join(f"{value:,.1f}" for value, _ in setup)
        else:
            setup_text = (f"{figure_span(setup)}. In the shift mode, from the port: {figure_span(shift)}")
        reset_rows.append([f"``{port}``", "1", sites, lengths_text, setup_text, figure_span(hold)])

    # Clocks and test controls
    clock_rows = []
    for port in ("clk", "ring_clk"):
        counts = {slot: len(cluster.back(f"u_engine[{slot}]", port)[1]) for slot in order}
        text = ("clock tree, {} buffers from the pin to each engine pin, trunk on M6 and M7 along the center channel, "
                "double-spaced nets" if port == "clk" else "clock tree as ``clk``, {} buffers to each engine pin")
        clock_rows.append([f"``{port}``", "1", text.format(count_text(counts)), "", "", ""])
    test_rows = []
    for port in ("scan_en", "test_mode"):
        repeaters = set()
        counts = {}
        for slot in order:
            _, passed, wire = cluster.back(f"u_engine[{slot}]", port)
            repeaters.update(passed)
            counts[slot] = len(passed)
            layers.update(wire)
        sites_y += [cluster.place(name)[1] for name in repeaters]
        xs = sorted(round(cluster.place(name)[0]) for name in repeaters)
        if port == "scan_en":
            text = (f"buffer tree of {len(repeaters)} sites from x {xs[0]} to {xs[-1]}, with {count_text(counts)} "
                    f"buffers between the pin and an engine")
        else:
            text = f"repeaters at {site_list(cluster, repeaters)}, {count_text(counts)} on the way"
        test_rows.append([f"``{port}``", "1", text, "", "constant in both modes, not timed", ""])

    # Engine scan chains
    chains = ENGINE_COUNT * 6
    into, out_of, reach = [], [], []
    for chain in range(chains):
        slot, own = divmod(chain, 6)
        _, passed_in, _ = cluster.back(f"u_engine[{slot}]", f"scan_in[{own}]")
        loads = cluster.forward(f"u_engine[{slot}]", f"scan_out[{own}]")
        into.append(len(passed_in))
        out_of += [len(passed) for _, passed in loads]
        points = [cluster.pins[f"scan_in[{chain}]"]["pos"]] + [cluster.place(name) for name in reversed(passed_in)]
        points.append(to_cluster(cluster, engine_height, slot, cluster.engine_pins[f"scan_in[{own}]"]))
        reach.append(sum(manhattan(a, b) for a, b in zip(points, points[1:])))
    ring_chains = [(plan_value(groups, f"scan{slot * 6 + 5}", "chain>scan_out", "shift SS"), f"slot {slot}")
                   for slot in order]
    holds = sorted((plan_value(groups, f"scan{chain}", "scan_in>chain", "func FF"), chain) for chain in range(chains))
    if any(value is None for value, _ in ring_chains + holds):
        sys.exit("layout_tables: the long-bus table has no path for an engine scan chain")
    hold_text = (f"``scan_in[{holds[0][1]}]`` {holds[0][0]:.1f}, ``scan_in[{holds[1][1]}]`` {holds[1][0]:.1f}, "
                 f"the others {holds[2][0]:.1f} or more")
    scan_row = ["Engine scan chains", f"{chains} in, {chains} out",
                f"repeaters only, {span(into)} on a ``scan_in`` wire and {span(out_of)} on a ``scan_out`` wire, each "
                f"chain listed in the integration notes ({NOTES}, section Test)",
                f"{min(reach):.0f} to {max(reach):.0f} from the port to the engine pin",
                f"shift mode, ``scan_out`` of the ``ring_clk`` chains: {figure_span(ring_chains)}", hold_text]

    caption = f"Ring, resets, clocks and test nets ({runs})"
    table = rst_table(caption, ["Net group", "Width", "Stations or repeater sites", "Segments (um)",
                                "Setup at SS (ps)", "Hold at FF (ps)"],
                      [ring_row] + reset_rows + clock_rows + test_rows + [scan_row])
    routes = (f"These nets leave the top strip in the center channel and reach each engine at its channel-side pins. "
              f"The router ran them on {layer_span(layers)}, and repair put repeaters in the channel rows "
              f"(y {min(sites_y):.0f} to {max(sites_y):.0f} um). The repeater sites below are x positions in um along "
              f"the channel, in order from the top strip. On the resets the sites came out {min(reset_gaps)} to "
              f"{max(reset_gaps)} um apart, against the plan's 150 um.\n")
    return [("channel-routes", routes), ("channel-nets", table)]


def place_name(name):
    if name in ("dispatch", "merge"):
        return name if name == "dispatch" else "the merge"
    slot, end = re.fullmatch(r"slot(\d+)\.(link|lane\d)", name).groups()
    return f"slot {slot}'s own link" if end == "link" else f"slot {slot}'s lane {end[4:]} station"


def worst_links(rows, flat_run):
    """Sentence naming the worst setup and hold of every link segment, ties included"""
    wires = {"link": "the forward wires", "credit": "the credit", "result": "the records", "ready": "the ready"}
    parts = []
    for side, index in (("setup", 0), ("hold", 1)):
        segments = [(round(values[index][step], 1), group, slot, values[2][step])
                    for (group, slot), values in rows.items() for step in range(len(values[2]))]
        worst = min(value for value, *_ in segments)
        where = [f"{wires[group]} of link {slot} from {place_name(segment.split('>')[0])} to "
                 f"{place_name(segment.split('>')[1])}" for value, group, slot, segment in segments if value == worst]
        parts.append(f"the worst {side} is {worst:,.1f} ps, on {' and on '.join(where)}")
    return f"Over every link segment in {flat_run}, {parts[0]}, and {parts[1]}.\n"


def fmt(lengths):
    return " / ".join(f"{length:.0f}" for length in lengths) + " um"


def main():
    global NOTES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", choices=("pins", "chains", "segments", "bus", "stations", "lanes"))
    parser.add_argument("--build", default="build", help="folder that holds the cluster's layout")
    parser.add_argument("--cluster", default="dpi_cluster", help="the cluster's level, its folder in --build")
    parser.add_argument("--engine-build", help="folder that holds dpi_engine/ with its views (default --build)")
    parser.add_argument("--notes", default=NOTES, help="title of the integration notes that the bus tables cite")
    parser.add_argument("--lane-table", action="store_true", help="the documents hold the lane table (lanes), "
                        "which lists the ties of the unused lanes")
    parser.add_argument("--bus-plan", default="build/flat/bus_plan.txt", help="long-bus table of a flat run, for bus")
    parser.add_argument("--runs", help="runs named in the captions of the bus tables")
    parser.add_argument("--flat-run", default="the flat run", help="flat run named beside the bus tables")
    parser.add_argument("--plan-only", action="store_true", help="check the long-bus table alone, without a layout")
    parser.add_argument("--engine-layout", default="-", help="run of the engine's layout, named by pins and chains")
    parser.add_argument("--cluster-layout", default="-", help="run of the cluster's layout")
    parser.add_argument("--blocks", type=Path, help="write each table to BLOCKS/NAME.rst for doc/generated.py")
    parser.add_argument("--stitch-build", help="folder whose scan stitching logs give the chains (default --build)")
    parser.add_argument("--chain-report", help="output of the routed floorplan check whose engine chain lengths "
                        "replace the stitching's, for an ECO that adds scan flops")
    args = parser.parse_args()
    NOTES = args.notes

    if args.blocks and args.table in ("pins", "chains", "stations", "lanes") and \
            "-" in (args.engine_layout, args.cluster_layout):
        sys.exit("layout_tables: name the layouts' runs (--engine-layout, --cluster-layout) for the documents")
    if args.blocks and args.table == "bus" and (not args.runs or args.flat_run == "the flat run"):
        sys.exit("layout_tables: name the runs of the bus tables (--runs, --flat-run) for the documents")

    # The routed check's chain lengths are read before any layout
    counted = chain_report_counts(args.chain_report) if args.table == "chains" and args.chain_report else None

    # The long-bus table is checked against the lane plan before any layout is read
    rows = bus_rows(args.bus_plan) if args.table == "bus" else None
    if rows is not None and args.plan_only:
        print(f"layout_tables: {args.bus_plan} gives every link segment of the lane plan")
        return

    build = Path(args.build)
    engine_build = Path(args.engine_build or args.build)
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    engine_lef = engine_build / "dpi_engine/views/dpi_engine.lef"
    engine_def = engine_build / "dpi_engine/final.def"
    cluster_def = build / args.cluster / "final.def"
    lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [engine_lef]
    for path in lefs + [cluster_def]:
        if not Path(path).is_file():
            sys.exit(f"layout_tables: no {path}")
    cluster = Cluster(cluster_def, lefs)
    (engine_width, engine_height), engine_pins = read_engine_pins(engine_lef)
    cluster.engine_pins = {name: pin["pos"] for name, pin in engine_pins.items()}
    cluster.engine_pin_edge = {name: pin["edge"] for name, pin in engine_pins.items()}
    cluster.pins_of_engine = sorted(cluster.engine_pins)
    read_floorplan(cluster, engine_pins)

    runs = {"engine": args.engine_layout, "cluster": args.cluster_layout}
    if args.table == "pins":
        blocks = pins_table(cluster, engine_lef, runs)
    elif args.table == "chains":
        stitch_build = Path(args.stitch_build or args.build)
        logs = [stitch_build / "dpi_engine/logs/scan_stitch.log", stitch_build / args.cluster / "logs/scan_stitch.log"]
        for path in logs:
            if not path.is_file():
                sys.exit(f"layout_tables: no {path}")
        # An ECO's cluster keeps the stitching of the layout that it started from, which lies in another build
        own_stitching = stitch_build.resolve() == build.resolve()
        blocks = chains_table(cluster, logs, engine_height, runs, args.chain_report, counted, own_stitching)
    elif args.table == "lanes":
        blocks = lanes_block(cluster, engine_pins, (engine_width, engine_height), runs)
    elif args.table in ("bus", "stations"):
        if args.engine_layout == "-" or args.cluster_layout == "-":
            sys.exit("layout_tables: name the layouts' runs (--engine-layout, --cluster-layout) for the bus tables")
        blocks = []
        if args.table == "bus":
            blocks = bus_tables(cluster, engine_def, engine_height, rows, args.runs, args.flat_run, args.bus_plan)
        blocks += station_blocks(cluster, engine_def, (engine_width, engine_height), runs)
        blocks.append(crossing_block(cluster, runs, args.lane_table))
    else:
        segments(cluster, engine_def, engine_height)
        return

    if args.blocks:
        args.blocks.mkdir(parents=True, exist_ok=True)
        for name, text in blocks:
            (args.blocks / f"{name}.rst").write_text(text)
            print(f"layout_tables: {args.blocks / name}.rst")
    else:
        for _, text in blocks:
            print(text)


if __name__ == "__main__":
    main()
