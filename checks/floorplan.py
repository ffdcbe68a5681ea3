#!/usr/bin/env python3
"""Placed engine and cluster against the floorplan, pin, layer, Vt and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

import netlist
import scan

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.5
MIN_SRAM_GAP = 14.0
MAX_CHANNEL = 12.0
MAX_SLVT_SHARE = 32.0
MAX_CHAIN = 2000
ENGINE_CHAINS = {"clk": 5, "ring_clk": 1}
TOP_CHAINS = {"clk": 3, "ring_clk": 1}
ENGINE_TOP_LAYER = 5
CLUSTER_TOP_LAYER = 7
EPSILON = 0.0015

CHANNEL_PORTS = re.compile(r"^(clk|rst_n|ring_clk|ring_rst_n|ring_(in|out)_\w+|scan_en|test_mode|scan_(in|out))(\[\d+\])?$")
WEST_PORTS = re.compile(r"^(dl_|rl_|dlane_in_|rlane_out_)")
EAST_PORTS = re.compile(r"^(dlane_out_|rlane_in_)")

# Each east-edge lane port and the west-edge port of the group before it: (east name, west name of lane 0, bits a lane)
LANE_PAIRS = [
    ("dlane_out_valid", "dlane_in_valid", "dl_valid", 1),
    ("dlane_out_sop", "dlane_in_sop", "dl_sop", 1),
    ("dlane_out_eop", "dlane_in_eop", "dl_eop", 1),
    ("dlane_out_bytes", "dlane_in_bytes", "dl_bytes", 3),
    ("dlane_out_data", "dlane_in_data", "dl_data", 64),
    ("dlane_out_credit", "dlane_in_credit", "dl_credit", 1),
    ("rlane_in_valid", "rlane_out_valid", "rl_valid", 1),
    ("rlane_in_data", "rlane_out_data", "rl_data", 64),
    ("rlane_in_ready", "rlane_out_ready", "rl_ready", 1),
]


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"note  {text}")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.cls = None
        self.subclass = None
        self.pin_boxes = []


def read_lef(paths):
    """Macros by name, and the sites as macros of their own."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        in_pin = None
        properties = False
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                macro = Macro(words[1])
                (macros if words[0] == "MACRO" else sites)[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and in_pin is None:
                macro.cls = words[1]
                macro.subclass = words[2] if len(words) > 2 else None
            elif words[0] == "PIN":
                in_pin = words[1]
            elif words[0] == "USE" and in_pin and words[1] in ("POWER", "GROUND"):
                in_pin = "supply"
            elif words[0] == "RECT" and in_pin and in_pin != "supply":
                macro.pin_boxes.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == in_pin or (in_pin == "supply" and words[1] != macro.name):
                    in_pin = None
                elif words[1] == macro.name:
                    macro = None
                    in_pin = None
    for macro in list(macros.values()) + list(sites.values()):
        if macro.size is None:
            raise CheckError(f"LEF macro or site {macro.name} has no SIZE")
    return macros, sites


# DEF

Component = collections.namedtuple("Component", "name master status x y orient")
Pin = collections.namedtuple("Pin", "name direction layer box")


def def_name(text):
    return text.replace("\\", "")


def transform(box, orient):
    """A pin rectangle given about its placement point, turned by the pin's orientation."""
    x0, y0, x1, y1 = box
    if orient in ("N", None):
        return box
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    if orient in ("E", "FW"):
        return (y0, -x1, y1, -x0) if orient == "E" else (-y1, -x1, -y0, -x0)
    if orient in ("W", "FE"):
        return (-y1, x0, -y0, x1) if orient == "W" else (y0, x0, y1, x1)
    raise CheckError(f"unknown orientation {orient}")


class Def:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing DEF {path}")
        self.path = path
        self.dbu = None
        self.design = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.routed_layers = collections.Counter()
        section = None
        statement = []
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DESIGN":
                    self.design = words[1]
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    self.die = tuple(self.um(value) for value in numbers[:4])
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, step_x = int(words[7]), int(words[11])
                    self.rows.append((words[2], self.um(x), self.um(y), self.um(x + count_x * step_x)))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            self._statement(section, statement)
            statement = []
        if self.dbu is None or self.die is None or self.design is None:
            raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
        if not self.components:
            raise CheckError(f"{path}: no COMPONENTS")

    def um(self, value):
        return value / self.dbu

    def _statement(self, section, words):
        if section == "COMPONENTS":
            if words[0] != "-":
                raise CheckError(f"{self.path}: unparsed component {' '.join(words[:6])}")
            status = x = y = orient = None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            self.components.append(Component(def_name(words[1]), words[2], status,
                                              None if x is None else self.um(x), None if y is None else self.um(y), orient))
        elif section == "PINS":
            if words[0] != "-":
                raise CheckError(f"{self.path}: unparsed pin {' '.join(words[:6])}")
            if "SPECIAL" in words:
                return
            name = def_name(words[1])
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            layers = [at for at, word in enumerate(words) if word == "LAYER"]
            placed = [at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not layers or not placed:
                self.pins.append(Pin(name, direction, None, None))
                return
            if len(layers) > 1 or len(placed) > 1:
                raise CheckError(f"{self.path}: pin {name} has several shapes")
            at = layers[0]
            layer = words[at + 1]
            box = tuple(int(words[at + offset]) for offset in (3, 4, 7, 8))
            at = placed[0]
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            x0, y0, x1, y1 = transform(box, orient)
            self.pins.append(Pin(name, direction, layer, tuple(self.um(value) for value in (x + x0, y + y0, x + x1, y + y1))))
        elif section == "NETS":
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                    self.routed_layers[words[at + 1]] += 1

    def row_boxes(self, sites):
        if not self.rows:
            raise CheckError(f"{self.path}: no ROW statements")
        boxes = []
        for site, x0, y0, x1 in self.rows:
            if site not in sites:
                raise CheckError(f"{self.path}: site {site} is in no LEF")
            boxes.append((x0, y0, x1, y0 + sites[site].size[1]))
        return boxes

    def core(self, sites):
        """Bounding box of the rows, which the flow makes equal to the core."""
        boxes = self.row_boxes(sites)
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def component_box(component, macros):
    width, height = macros[component.master].size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# Flow settings: 'set name value' and 'set name {list}' lines, and the files that they source from their own folder

SOURCE_LINE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing settings {path}")
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+|\{[^{}]*\})\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
        elif SOURCE_LINE.match(line):
            settings.update(read_settings(os.path.join(os.path.dirname(path), SOURCE_LINE.match(line).group(1))))
        elif line.startswith("source"):
            raise CheckError(f"{path}: unread source line '{line.strip()}'")
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise CheckError(f"{path} sets no {name}")
    return settings[name]


def top_layer(span):
    match = re.fullmatch(r"M(\d+)-M(\d+)", span)
    if not match:
        raise CheckError(f"unreadable layer range {span}")
    return int(match.group(2))


# Checks shared by both levels

def check_macros_legal(report, level, layout, macros):
    blocks = [component for component in layout.components if macros[component.master].cls == "BLOCK"]
    unplaced = [block.name for block in blocks if block.x is None]
    blocks = [block for block in blocks if block.x is not None]
    x0, y0, x1, y1 = layout.die
    outside = []
    for block in blocks:
        left, bottom, right, top = component_box(block, macros)
        if left < x0 - EPSILON or bottom < y0 - EPSILON or right > x1 + EPSILON or top > y1 + EPSILON:
            outside.append(block.name)
    report.result(f"{level} macros inside the die", not outside and not unplaced,
                  f"{len(blocks)} macros" + (f", outside: {', '.join(outside)}" if outside else "")
                  + (f", unplaced: {', '.join(unplaced)}" if unplaced else ""))
    pairs = [(a.name, b.name) for i, a in enumerate(blocks) for b in blocks[i + 1:]
             if overlaps(component_box(a, macros), component_box(b, macros))]
    report.result(f"{level} macro overlap", not pairs,
                  "none" if not pairs else "; ".join(f"{a} and {b}" for a, b in pairs))
    return blocks


def check_halos(report, level, layout, macros, sites, blocks, halo):
    """No row and no standard cell within the halo around a macro."""
    keepouts = [(block.name, tuple(value + sign * halo for value, sign in zip(component_box(block, macros), (-1, -1, 1, 1))))
                for block in blocks]
    faults = []
    for row in layout.row_boxes(sites):
        for name, box in keepouts:
            if overlaps(row, box):
                faults.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) within the halo of {name}")
    cells = [component for component in layout.components if macros[component.master].cls != "BLOCK"]
    for cell in cells:
        if cell.x is None:
            continue
        box = component_box(cell, macros)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                faults.append(f"{cell.name} within the halo of {name}")
    report.result(f"{level} halos of {halo:g} um", not faults,
                  f"{len(keepouts)} macros clear" if not faults else f"{len(faults)} intrusions, first: {'; '.join(faults[:3])}")


def check_layers(report, level, layout, settings, settings_path, highest):
    pin_layers = collections.Counter(pin.layer for pin in layout.pins)
    bad_pins = sorted(pin.name for pin in layout.pins if (layer_number(pin.layer) or 99) > highest)
    report.result(f"{level} pin layers", not bad_pins,
                  ", ".join(f"{layer} {count}" for layer, count in sorted(pin_layers.items(), key=str))
                  + (f"; above M{highest}: {', '.join(bad_pins[:5])}" if bad_pins else ""))
    wires = layout.routed_layers
    bad_wires = {layer: count for layer, count in wires.items() if (layer_number(layer) or 99) > highest}
    report.result(f"{level} routed signal wires", not bad_wires,
                  (", ".join(f"{layer} {count}" for layer, count in sorted(wires.items())) or "no routed wires yet")
                  + (f"; above M{highest}" if bad_wires else ""))
    for name in ("signal_layers", "clock_layers"):
        span = setting(settings, name, settings_path)
        report.result(f"{level} {name} setting", top_layer(span) <= highest, f"{span}, limit M{highest}")


def check_slvt(report, level, layout, macros):
    # Fillers and taps hold no logic, so the share is of the other cells
    cells = [component for component in layout.components if macros[component.master].cls != "BLOCK"
             and macros[component.master].subclass not in ("SPACER", "WELLTAP")]
    slvt = sum(1 for cell in cells if cell.master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.result(f"{level} SLVT share", share <= MAX_SLVT_SHARE,
                  f"{slvt} of {len(cells)} cells, {share:.1f}% (limit {MAX_SLVT_SHARE:g}%)")


def check_chains(report, level, netlist_path, top, pins, leaf_cells, expected, settings, settings_path):
    limit = int(setting(settings, "max_chain_length", settings_path))
    report.result(f"{level} max_chain_length setting", limit <= MAX_CHAIN, f"{limit}, limit {MAX_CHAIN}")
    modules = netlist.parse([netlist_path])
    layout, chains = scan.trace(modules, top, pins, leaf_cells)
    scan_flops = {name for name, cell in layout.cells.items() if scan.is_scan_flop(cell)}
    on_chain = collections.Counter()
    counts = collections.Counter()
    faults = []
    blocks = 0
    for chain in chains:
        flops = [step[1] for step in chain["steps"] if step[0] == "flop"]
        if any(step[0] == "block" for step in chain["steps"]):
            blocks += 1
            if flops:
                faults.append(f"chain {chain['index']} mixes block chains and {len(flops)} own flops")
            continue
        on_chain.update(flops)
        domains = collections.Counter(layout.clock_port(layout.inputs[flop].get("CLK")) for flop in flops)
        if not flops:
            faults.append(f"chain {chain['index']} holds no flop")
            continue
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {chain['index']} has flops of {dict(domains)}")
        domain = ", ".join(sorted(str(name) for name in domains))
        counts[domain] += 1
        if len(flops) > MAX_CHAIN:
            faults.append(f"chain {chain['index']} holds {len(flops)} flops")
        if "sync_stage1" in flops[-1]:
            faults.append(f"chain {chain['index']} ends on {flops[-1]}")
        print(f"      chain {chain['index']}: {len(flops)} flops on {domain}, ends on {flops[-1]}")
    missing = scan_flops - set(on_chain)
    twice = [flop for flop, count in on_chain.items() if count > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    if twice:
        faults.append(f"{len(twice)} flops on several chains")
    if dict(counts) != expected:
        faults.append(f"own chains by clock {dict(counts)}, expected {expected}")
    report.result(f"{level} scan chains", not faults,
                  f"{sum(counts.values())} own chains, {blocks} through blocks, {len(scan_flops)} scan flops"
                  + ("" if not faults else "; " + "; ".join(faults)))
    return chains


# Engine

def check_engine(report, arguments, macros, sites, pins, leaf_cells):
    settings = read_settings(arguments.engine_settings)
    halo = float(setting(settings, "macro_halo", arguments.engine_settings))

    start = Def(arguments.engine_start)
    core = start.core(sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in start.components:
        if component.master not in macros:
            raise CheckError(f"{component.master} of {component.name} is in no LEF")
        width, height = macros[component.master].size
        used += width * height
    utilization = 100.0 * used / core_area
    report.result("engine utilization at the start of placement",
                  abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of {core_area:.0f} um2 (target {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g})")

    layout = Def(arguments.engine_def)
    for component in layout.components:
        if component.master not in macros:
            raise CheckError(f"{component.master} of {component.name} is in no LEF")
    x0, y0, x1, y1 = layout.die
    blocks = check_macros_legal(report, "engine", layout, macros)

    # Macro band
    north = sorted((block for block in blocks if block.master == "fakeram_256x128"), key=lambda block: block.x)
    off_edge = [block.name for block in north if abs(component_box(block, macros)[3] - y1) > EPSILON]
    report.result("engine 256x128 macros on the north edge", len(north) == 6 and not off_edge,
                  f"{len(north)} macros" + (f", off the edge: {', '.join(off_edge)}" if off_edge else ""))
    if len(north) % 2:
        raise CheckError(f"{len(north)} macros of 256x128 cannot form pairs")
    faults = []
    gaps = []
    for left, right in zip(north[0::2], north[1::2]):
        facing = [pin_side(block, macros) for block in (left, right)]
        if facing != ["east", "west"]:
            faults.append(f"{left.name} ({left.orient}) and {right.name} ({right.orient}) have pins facing {facing[0]} and {facing[1]}")
        gap = component_box(right, macros)[0] - component_box(left, macros)[2]
        gaps.append(gap)
        if gap < MIN_SRAM_GAP - EPSILON:
            faults.append(f"gap of {gap:.2f} um between {left.name} and {right.name}")
    report.result("engine SRAM pairs and gaps", not faults,
                  f"gaps {', '.join(f'{gap:.2f}' for gap in gaps)} um (at least {MIN_SRAM_GAP:g}), each pair MY beside R0"
                  if not faults else "; ".join(faults))
    band_bottom = min(component_box(block, macros)[1] for block in north) if north else y1
    check_halos(report, "engine", layout, macros, sites, blocks, halo)

    # Pins
    by_name = {pin.name: pin for pin in layout.pins}
    unplaced = [pin.name for pin in layout.pins if pin.box is None]
    report.result("engine pins placed", not unplaced, f"{len(layout.pins)} pins" + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    placed = [pin for pin in layout.pins if pin.box is not None]
    faults = []
    band_top = band_bottom - halo
    west = [pin for pin in placed if WEST_PORTS.match(pin.name)]
    east = [pin for pin in placed if EAST_PORTS.match(pin.name)]
    channel = [pin for pin in placed if CHANNEL_PORTS.match(pin.name)]
    others = [pin.name for pin in placed if pin not in west and pin not in east and pin not in channel]
    faults += [f"{pin.name} off the west edge" for pin in west if abs(pin.box[0] - x0) > EPSILON]
    faults += [f"{pin.name} off the east edge" for pin in east if abs(pin.box[2] - x1) > EPSILON]
    faults += [f"{pin.name} above the logic band" for pin in west + east if pin.box[3] > band_top + EPSILON]
    faults += [f"{pin.name} off the south edge" for pin in channel if abs(pin.box[1] - y0) > EPSILON]
    faults += [f"{name} belongs to no edge" for name in others]
    report.result("engine pin edges", not faults,
                  f"{len(west)} west, {len(east)} east below {band_top:.2f} um, {len(channel)} south"
                  if not faults else f"{len(faults)} faults, first: {'; '.join(faults[:4])}")

    faults = []
    lanes = 0
    while f"dlane_out_valid[{lanes}]" in by_name:
        lanes += 1
    compared = 0
    for east_name, west_name, own_name, width in LANE_PAIRS:
        for lane in range(lanes):
            for bit in range(width):
                out_name = f"{east_name}[{lane * width + bit}]"
                if lane == 0:
                    in_name = own_name if width == 1 else f"{own_name}[{bit}]"
                else:
                    in_name = f"{west_name}[{(lane - 1) * width + bit}]"
                if out_name not in by_name or in_name not in by_name:
                    faults.append(f"no pin {out_name if out_name not in by_name else in_name}")
                    continue
                out_pin, in_pin = by_name[out_name], by_name[in_name]
                if out_pin.box is None or in_pin.box is None:
                    continue
                compared += 1
                offset = (out_pin.box[1] + out_pin.box[3]) / 2 - (in_pin.box[1] + in_pin.box[3]) / 2
                if abs(offset) > EPSILON:
                    faults.append(f"{out_name} is {offset:+.3f} um from {in_name}")
    report.result("engine lane heights", not faults and lanes > 0,
                  f"{lanes} lanes, {compared} east pins level with their west pins"
                  if not faults else f"{len(faults)} faults, first: {'; '.join(faults[:4])}")

    check_layers(report, "engine", layout, settings, arguments.engine_settings, ENGINE_TOP_LAYER)
    check_slvt(report, "engine", layout, macros)
    check_chains(report, "engine", arguments.engine_netlist, "dpi_engine", pins, leaf_cells, ENGINE_CHAINS,
                 settings, arguments.engine_settings)


def pin_side(block, macros):
    """Edge that a macro's pins face once placed: 'west' or 'east'."""
    macro = macros[block.master]
    width = macro.size[0]
    middles = [(box[0] + box[2]) / 2 for box in macro.pin_boxes]
    if not middles:
        raise CheckError(f"{block.master} has no signal pins in its LEF")
    west = sum(middles) / len(middles) < width / 2
    if block.orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


# Cluster

def check_cluster(report, arguments, macros, sites, pins, leaf_cells):
    settings = read_settings(arguments.cluster_settings)
    halo = float(setting(settings, "macro_halo", arguments.cluster_settings))
    layout = Def(arguments.cluster_def)
    for component in layout.components:
        if component.master not in macros:
            raise CheckError(f"{component.master} of {component.name} is in no LEF")
    x0, y0, x1, y1 = layout.die
    aspect = (x1 - x0) / (y1 - y0)
    words = setting(settings, "aspect_range", arguments.cluster_settings).split()
    try:
        low, high = (float(word) for word in words)
    except ValueError:
        raise CheckError(f"{arguments.cluster_settings}: aspect_range is not two numbers") from None
    report.result("cluster aspect ratio", low <= aspect <= high,
                  f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.2f} (range {low:g} to {high:g})")
    if arguments.outline:
        width, height = arguments.outline
        report.result("cluster outline", abs(x1 - x0 - width) <= EPSILON and abs(y1 - y0 - height) <= EPSILON,
                      f"{x1 - x0:.3f} x {y1 - y0:.3f} um (expected {width:g} x {height:g})")
    blocks = check_macros_legal(report, "cluster", layout, macros)
    engines = [block for block in blocks if block.master == "dpi_engine"]

    rows = collections.defaultdict(list)
    for engine in engines:
        rows[round(engine.y, 3)].append(engine)
    faults = []
    if arguments.engines and len(engines) != arguments.engines:
        faults.append(f"{len(engines)} engines, {arguments.engines} expected")
    if len(rows) != 2 or len({len(row) for row in rows.values()}) != 1:
        faults.append(f"{len(engines)} engines in rows of {sorted(len(row) for row in rows.values())}")
    else:
        south_y, north_y = sorted(rows)
        for y, orient in ((north_y, "N"), (south_y, "FS")):
            wrong = [engine.name for engine in rows[y] if engine.orient != orient]
            if wrong:
                faults.append(f"{', '.join(wrong)} not {'R0' if orient == 'N' else 'MX'}")
    report.result("cluster engine rows", not faults,
                  f"{len(engines)} engines, two rows of {len(engines) // 2}, north R0, south MX" if not faults else "; ".join(faults))

    channels = []
    for row in rows.values():
        ordered = sorted(row, key=lambda engine: engine.x)
        for west, east in zip(ordered, ordered[1:]):
            channels.append(component_box(east, macros)[0] - component_box(west, macros)[2])
    if len(rows) == 2:
        south_y, north_y = sorted(rows)
        center = component_box(rows[north_y][0], macros)[1] - component_box(rows[south_y][0], macros)[3]
    else:
        center = None
    wide = [gap for gap in channels if gap > MAX_CHANNEL + EPSILON]
    report.result("cluster channels", not wide and center is not None and center <= MAX_CHANNEL + EPSILON,
                  f"between columns {', '.join(sorted({f'{gap:.3f}' for gap in channels}))} um, center "
                  f"{'none' if center is None else f'{center:.3f}'} um (at most {MAX_CHANNEL:g})")
    for name in ("column_channel", "center_channel"):
        value = float(setting(settings, name, arguments.cluster_settings))
        report.result(f"cluster {name} setting", value <= MAX_CHANNEL, f"{value:g} um")
    check_halos(report, "cluster", layout, macros, sites, blocks, halo)

    off_west = [pin.name for pin in layout.pins if pin.box is None or abs(pin.box[0] - x0) > EPSILON]
    report.result("cluster ports on the west edge", not off_west,
                  f"{len(layout.pins)} ports" + (f", {len(off_west)} elsewhere, first: {', '.join(off_west[:4])}" if off_west else ""))

    check_layers(report, "cluster", layout, settings, arguments.cluster_settings, CLUSTER_TOP_LAYER)
    check_slvt(report, "cluster", layout, macros)
    chains = check_chains(report, "cluster", arguments.cluster_netlist, layout.design, pins, leaf_cells, TOP_CHAINS,
                          settings, arguments.cluster_settings)

    # Bit 6s + c of the cluster's scan ports runs through chain c of the engine in slot s
    per_engine = ENGINE_CHAINS["clk"] + ENGINE_CHAINS["ring_clk"]
    slots = {}
    for engine in engines:
        match = re.search(r"(\d+)\D*$", engine.name)
        if match:
            slots[int(match.group(1))] = engine.name
    faults = []
    for chain in chains:
        through = [step for step in chain["steps"] if step[0] == "block"]
        if not through:
            continue
        slot, index = divmod(chain["index"], per_engine)
        if [(step[1], step[2]) for step in through] != [(slots.get(slot), index)]:
            faults.append(f"scan_in[{chain['index']}] runs through {through}")
        if chain["end"] != f"scan_out[{chain['index']}]":
            faults.append(f"scan_in[{chain['index']}] comes out at {chain['end']}")
    expected = per_engine * len(engines)
    passing = sum(1 for chain in chains if any(step[0] == "block" for step in chain["steps"]))
    report.result("cluster engine scan ports", not faults and passing == expected,
                  f"{passing} chains through engines (expected {expected})" + ("" if not faults else "; " + "; ".join(faults[:4])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-start", required=True, help="engine DEF at the start of placement, after the scan swap")
    parser.add_argument("--engine-def", required=True, help="engine placed and stitched DEF")
    parser.add_argument("--engine-netlist", required=True, help="engine stitched netlist")
    parser.add_argument("--engine-settings", required=True)
    parser.add_argument("--cluster-def", help="cluster placed and stitched DEF, checked when it exists")
    parser.add_argument("--cluster-netlist")
    parser.add_argument("--cluster-settings")
    parser.add_argument("--engines", type=int, help="engine slots that the cluster must hold")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="cluster die in um")
    parser.add_argument("--lef", action="append", required=True, help="LEF files (glob), technology LEF aside")
    arguments = parser.parse_args()

    report = Report()
    try:
        paths = sorted({path for pattern in arguments.lef for path in glob.glob(os.path.expandvars(pattern))})
        if not paths:
            raise CheckError(f"no LEF file matches {arguments.lef}")
        macros, sites = read_lef(paths)
        pins = netlist.cell_pins(paths)
        leaf_cells = {name for name, macro in macros.items() if macro.cls != "BLOCK" or name.startswith("fakeram")}
        check_engine(report, arguments, macros, sites, pins, leaf_cells)
        if arguments.cluster_def and os.path.isfile(arguments.cluster_def):
            if not arguments.cluster_netlist or not arguments.cluster_settings:
                raise CheckError("the cluster needs --cluster-netlist and --cluster-settings")
            if "dpi_engine" not in macros:
                raise CheckError("no LEF gives the dpi_engine abstract")
            check_cluster(report, arguments, macros, sites, pins, leaf_cells)
        elif arguments.cluster_def:
            report.note(f"no cluster DEF at {arguments.cluster_def}, so the cluster is not checked")
        else:
            report.note("no cluster DEF given, so the cluster is not checked")
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"FAIL could not run: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL could not run: {type(error).__name__} {error}")
        sys.exit(1)

    if report.failures:
        print(f"FAIL floorplan: {report.failures} checks failed")
        sys.exit(1)
    print("PASS floorplan")


if __name__ == "__main__":
    main()
