#!/usr/bin/env python3
"""Judges the tables of the flat timing sessions and writes the long-bus table from them."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SIDES = ("setup", "hold")
SLOT_GROUPS = ("inside", "in", "out")
PORT_GROUPS = ("top", "ingress", "egress", "ring", "all")
INPUTS = ("ENGINE_NETLIST", "CLUSTER_NETLIST", "ENGINE_SPEF", "CLUSTER_SPEF", "SDC", "FLAT_SDC")
SEGMENT_KINDS = ("setup", "hold", "arrival", "slew", "delay")
BOUNDARY_KINDS = ("unloaded", "undriven", "tied")

# Bits of a lane or link field, and the slot field that merge writes into every result record
FIELD_WIDTHS = {"valid": 1, "sop": 1, "eop": 1, "bytes": 3, "data": 64, "credit": 1, "ready": 1}
RECORD_BITS = 64
SLOT_FIELD = range(56, 60)

# Every engine has six chains and the top four
ENGINE_CHAINS = 6
TOP_CHAINS = 4

# Slew limit of the long nets at SS
SLEW_LIMIT = 320.0


class TableError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is not a number") from None


def read_table(path):
    if not path.is_file():
        raise TableError(f"no table at {path}")
    table = {"slack": {}, "unannotated_names": [], "references": [], "inputs": {}, "segments": {},
             "boundary": [], "dangling": [], "path": path}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise TableError(f"{path}:{line_number}: text after the end line")
        key = words[0]
        if key in ("corner", "mode", "source", "report") and len(words) == 2:
            table[key] = words[1]
        elif key == "input" and len(words) == 11 and words[3::2] == ["run", "name", "verdict", "commit"]:
            table["inputs"][words[1]] = dict(zip(("path", "run", "name", "verdict", "commit"), words[2::2]))
        elif key == "slots" and len(words) == 2:
            table["slots"] = int(number(words[1], path, line_number))
        elif key == "annotation" and len(words) == 7 and words[1::2] == ["unannotated", "partial", "dangling"]:
            table["unannotated"], table["partial"], table["dangling_count"] = (
                int(number(word, path, line_number)) for word in words[2::2])
        elif key == "unannotated" and len(words) == 2:
            table["unannotated_names"].append(words[1])
        elif key == "unconstrained" and len(words) == 2:
            table["unconstrained"] = int(number(words[1], path, line_number))
        elif key == "reference" and len(words) == 4:
            table["references"].append(words[1:])
        elif key == "slack" and len(words) == 6 and words[2] in SIDES:
            group, side, value, start, end = words[1:]
            slack = None if value == "none" else number(value, path, line_number)
            table["slack"][(group, side)] = (slack, start, end)
        elif key == "segment" and len(words) == 7 and words[3] in SEGMENT_KINDS:
            group, name, kind, value, start, end = words[1:]
            figure = None if value == "none" else number(value, path, line_number)
            table["segments"][(group, name, kind)] = (figure, start, end)
        elif key == "boundary" and len(words) == 5 and words[2] in ("input", "output") and words[3] in BOUNDARY_KINDS:
            table["boundary"].append(tuple(words[1:]))
        elif key == "dangling" and len(words) == 5:
            table["dangling"].append(tuple(words[1:]))
        elif key == "end" and len(words) == 1:
            ended = True
        else:
            raise TableError(f"{path}:{line_number}: unparsable line '{line.strip()}'")
    if not ended:
        raise TableError(f"{path}: incomplete table, no end line")
    for key in ("corner", "mode", "source", "report", "slots", "unannotated", "unconstrained"):
        if key not in table:
            raise TableError(f"{path}: no '{key}' line")
    return table


# Floorplan
# Two rows of slots / 2 columns. Column c of the north row holds slot c, column c of the south row slot N-1-c. Lane i
# of column c carries the link of column c + i + 1 on both edges, so east-edge lane 0 is the next column's own link.
# A lane that carries no link is idle: it is tied at its slot and its outputs are left open. The eight-engine cluster
# needs every lane of its first column and keeps its released wiring, where only west-edge lane 2 of a later column
# and the east edge of the last column are tied, and its other idle lanes take the tied lane of the column before.

ENGINE_LANES = 3
LANE_PORTS = {
    ("west", "input"): ("dlane_in_valid", "dlane_in_sop", "dlane_in_eop", "dlane_in_bytes", "dlane_in_data",
                        "rlane_out_ready"),
    ("west", "output"): ("dlane_in_credit", "rlane_out_valid", "rlane_out_data"),
    ("east", "input"): ("dlane_out_credit", "rlane_in_valid", "rlane_in_data"),
    ("east", "output"): ("dlane_out_valid", "dlane_out_sop", "dlane_out_eop", "dlane_out_bytes", "dlane_out_data",
                         "rlane_in_ready"),
}
EDGE_OF = {port: key for key, ports in LANE_PORTS.items() for port in ports}


def column_of(slot, slots):
    columns = slots // 2
    return slot if slot < columns else slots - 1 - slot


def slot_at(slot, column, slots):
    return column if slot < slots // 2 else slots - 1 - column


def idle_lane(column, edge, lane, slots):
    """Reason why the lane plan ties this lane of a column and leaves its outputs open, or None."""
    columns = slots // 2
    if columns - 1 < ENGINE_LANES:
        return f"unused {edge}-edge lane {lane}" if column + lane + 1 >= columns else None
    if edge == "east" and column == columns - 1:
        return "east edge of the last column"
    if edge == "west" and column > 0 and lane == ENGINE_LANES - 1:
        return f"west-edge lane {lane} of a later column"
    return None


def split_pin(pin):
    match = re.fullmatch(r"u_engine\[(\d+)\]/(\w+?)(?:\[(\d+)\])?", pin)
    if not match:
        return None
    slot, port, bit = match.groups()
    return int(slot), port, None if bit is None else int(bit)


def lane_of(port, bit):
    return 0 if bit is None else bit // FIELD_WIDTHS[port.rsplit("_", 1)[1]]


def unused_output(pin, slots):
    """Reason why the lane plan leaves a slot output unread, or None."""
    parts = split_pin(pin)
    if not parts:
        return None
    slot, port, bit = parts
    column = column_of(slot, slots)
    edge, direction = EDGE_OF.get(port, (None, None))
    reason = idle_lane(column, edge, lane_of(port, bit), slots) if direction == "output" else None
    if reason:
        return reason
    if column == 0 and port in ("rl_data", "rlane_out_data") and bit % RECORD_BITS in SLOT_FIELD:
        return "slot field of a result record, written by merge"
    return None


def tied_input(pin, slots):
    """Reason why the lane plan ties a slot input, or None."""
    parts = split_pin(pin)
    if not parts:
        return None
    slot, port, bit = parts
    edge, direction = EDGE_OF.get(port, (None, None))
    if direction != "input":
        return None
    return idle_lane(column_of(slot, slots), edge, lane_of(port, bit), slots)


def idle_lane_pins(slots):
    """Every pin of an idle lane, {pin: (slot, edge, lane, direction)}."""
    pins = {}
    for slot in range(slots):
        for (edge, direction), ports in LANE_PORTS.items():
            for lane in range(ENGINE_LANES):
                if not idle_lane(column_of(slot, slots), edge, lane, slots):
                    continue
                for port in ports:
                    width = FIELD_WIDTHS[port.rsplit("_", 1)[1]]
                    for bit in range(lane * width, (lane + 1) * width):
                        pins[f"u_engine[{slot}]/{port}[{bit}]"] = (slot, edge, lane, direction)
    return pins


def driver_class(driver, cell_pin):
    level = "engine" if driver.startswith("u_engine[") else "top"
    cell, pin = cell_pin.split("/", 1)
    cell = re.sub(r"_ASAP7_\w+$", "", cell)
    pin = re.sub(r"\[\d+\]$", "[*]", pin)
    return f"{level} {cell}/{pin}"


def bus_segments(slots):
    """Segment names of the lane plan, by group, in the order a word travels."""
    groups = {}
    for target in range(slots):
        column = column_of(target, slots)
        stations = [f"slot{slot_at(target, step, slots)}.lane{column - 1 - step}" for step in range(column)]
        own = f"slot{target}.link"
        forward = ["dispatch"] + stations + [own]
        backward = [own] + stations[::-1]
        groups[f"link{target}"] = [f"{a}>{b}" for a, b in zip(forward, forward[1:])]
        groups[f"credit{target}"] = [f"{a}>{b}" for a, b in zip(backward, backward[1:] + ["dispatch"])]
        groups[f"result{target}"] = [f"{a}>{b}" for a, b in zip(backward, backward[1:] + ["merge"])]
        groups[f"ready{target}"] = [f"{a}>{b}" for a, b in zip(["merge"] + stations, stations + [own])]
    groups["ingress"] = ["ports>dispatch", "dispatch>in_credit", "dispatch>in_link_up"]
    groups["egress"] = ["merge>ports", "out_ready>merge"]
    ring = ["ring_ctrl"] + [f"slot{slot}" for slot in range(slots)] + ["ring_ctrl"]
    groups["ring"] = ["ring_in>ring_ctrl"] + [f"{a}>{b}" for a, b in zip(ring, ring[1:])] + ["ring_ctrl>ring_out"]
    for reset in ("rst_n", "ring_rst_n"):
        groups[reset] = ["port>top", "synchronizer>top"] + [f"top>slot{slot}" for slot in range(slots)]
    for chain in range(slots * ENGINE_CHAINS + TOP_CHAINS):
        groups[f"scan{chain}"] = ["scan_in>chain", "chain>scan_out"]
    for port in ("clk", "ring_clk", "scan_en", "test_mode"):
        groups[port] = [f"port>slot{slot}" for slot in range(slots)]
    return groups


def pin_kinds(group):
    if group in ("clk", "ring_clk"):
        return ("arrival", "slew")
    if group in ("scan_en", "test_mode"):
        return ("delay", "slew")
    return None


# Segments that must have a path in the functional mode: the data, credit and ready wires, the ports, the ring and
# the resets. A reset pin has no hold check, because it may change at any time.
def needs_path(group, segment, mode, side):
    if mode != "func":
        return False
    if re.fullmatch(r"(link|credit|result|ready)\d+|ingress|egress|ring", group):
        return True
    return group in ("rst_n", "ring_rst_n") and not (segment == "port>top" and side == "hold")


def report_sections(path):
    """Slack lines of each group section of a whole report."""
    sections = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r"#### group (\S+) (setup|hold)$", line)
        if match:
            current = sections.setdefault(match.groups(), [])
            continue
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and current is not None:
            current.append(float(match.group(1)))
    return sections


def faults_of(table, slots):
    name = f"{table['mode']} at {table['corner']}"
    faults = []
    if table["slots"] < slots:
        faults.append(f"{name}: {table['slots']} slots reported, {slots} expected")

    for key in INPUTS:
        if key not in table["inputs"]:
            faults.append(f"{name}: no input line for {key}")

    groups = list(PORT_GROUPS) + [f"slot{index}.{part}" for index in range(slots) for part in SLOT_GROUPS]
    for group in groups:
        for side in SIDES:
            if (group, side) not in table["slack"]:
                faults.append(f"{name}: {group} has no {side} row")
            elif table["slack"][(group, side)][0] is None:
                faults.append(f"{name}: {group} has no {side} path")

    for (group, side), (slack, start, end) in sorted(table["slack"].items()):
        if slack is not None and slack < 0:
            faults.append(f"{name}: negative {side} slack {slack:.1f} ps in {group} ({start} to {end})")

    # The groups together hold every path, so the design's worst path must be in one of them
    for side in SIDES:
        overall = table["slack"].get(("all", side), (None,))[0]
        grouped = [slack for (group, group_side), (slack, _, _) in table["slack"].items()
                   if group_side == side and group != "all" and ">" not in group and slack is not None]
        if overall is not None and grouped and abs(min(grouped) - overall) > 0.05:
            faults.append(f"{name}: worst {side} slack {overall:.1f} ps lies outside every group "
                          f"(worst of the groups {min(grouped):.1f} ps)")

    # Whole report: one section for each group and side, whose worst slack is the table's
    report = Path(table["report"])
    if not report.is_absolute():
        report = table["path"].parent / report
    if not report.is_file():
        faults.append(f"{name}: no report at {report}")
    else:
        sections = report_sections(report)
        for (group, side), (slack, _, _) in sorted(table["slack"].items()):
            if (group, side) not in sections:
                faults.append(f"{name}: the report has no section for {group} {side}")
            elif slack is None and sections[(group, side)]:
                faults.append(f"{name}: the report has a path for {group} {side}, the table none")
            elif slack is not None and (not sections[(group, side)]
                                        or abs(min(sections[(group, side)]) - slack) > 0.05):
                faults.append(f"{name}: the report's worst {side} slack of {group} is not the table's {slack:.1f} ps")

    if table["unannotated"] or table["partial"]:
        examples = ", ".join(table["unannotated_names"][:5])
        faults.append(f"{name}: {table['unannotated']} drivers of loaded nets unannotated and {table['partial']} "
                      f"partly annotated ({examples})")
    if table["unconstrained"]:
        faults.append(f"{name}: {table['unconstrained']} unconstrained endpoints")

    faults.extend(boundary_faults(table, slots, name))
    faults.extend(segment_faults(table, slots, name))
    return faults


def boundary_faults(table, slots, name):
    """Slot pins and dangling drivers against the lane plan. Every pin that the plan does not leave open is an open."""
    faults = []
    unloaded = set()
    for pin, direction, kind, detail in table["boundary"]:
        if kind == "undriven":
            faults.append(f"{name}: open at slot boundary, {direction} {pin} has no driver")
        elif kind == "unloaded" and direction == "input":
            faults.append(f"{name}: open at slot boundary, input {pin} reaches no load in its slot")
        elif kind == "unloaded":
            unloaded.add(pin)
            if not unused_output(pin, slots):
                faults.append(f"{name}: open at slot boundary, output {pin} is read by nothing outside its slot "
                              f"(net {detail})")
        elif not tied_input(pin, slots):
            faults.append(f"{name}: input {pin} is tied by {detail}, but the lane plan feeds it")

    # Every pin of an idle lane must be tied or open, so that no wire of the lane leaves its slot
    listed = {pin for pin, _, kind, _ in table["boundary"] if kind in ("tied", "unloaded")}
    missing = Counter()
    for pin, (slot, edge, lane, direction) in idle_lane_pins(slots).items():
        if pin not in listed:
            missing[(slot, edge, lane, direction, split_pin(pin)[1])] += 1
    for (slot, edge, lane, direction, port), count in sorted(missing.items()):
        state = "tied at its slot" if direction == "input" else "left open"
        faults.append(f"{name}: {port} of slot {slot}, {edge}-edge lane {lane}, is an idle lane's {direction} but "
                      f"{count} of its bits are not {state}")

    if table["dangling_count"] != len(table["dangling"]):
        faults.append(f"{name}: {table['dangling_count']} dangling drivers counted, {len(table['dangling'])} listed")
    for driver, _, net, slot_pin in table["dangling"]:
        if slot_pin != "-" and slot_pin not in unloaded:
            faults.append(f"{name}: dangling driver {driver} leaves its slot at {slot_pin}, "
                          f"which is not listed as unloaded")
    return faults


def dangling_classes(table, slots):
    classes = Counter()
    for driver, cell_pin, _, slot_pin in table["dangling"]:
        if slot_pin == "-":
            classes[driver_class(driver, cell_pin)] += 1
        else:
            classes[f"slot output, {unused_output(slot_pin, slots) or 'open at slot boundary'}"] += 1
    return classes


def segment_faults(table, slots, name):
    faults = []
    side = {"slow": "setup", "fast": "hold"}.get(table["corner"])
    present = defaultdict(set)
    for (group, segment, kind), (figure, start, end) in table["segments"].items():
        present[group].add((segment, kind))
        if kind in SIDES and figure is not None and figure < 0:
            faults.append(f"{name}: negative {kind} slack {figure:.1f} ps on {group} {segment} ({start} to {end})")
        if kind in SIDES and figure is None and needs_path(group, segment, table["mode"], kind):
            faults.append(f"{name}: {group} {segment} has no {kind} path")
        if kind == "slew" and figure is not None and figure > SLEW_LIMIT:
            faults.append(f"{name}: slew {figure:.1f} ps at {end} on {group} is over {SLEW_LIMIT:.0f} ps")
    for group, segments in bus_segments(slots).items():
        kinds = pin_kinds(group) or (side,)
        expected = {(segment, kind) for segment in segments for kind in kinds}
        missing = sorted(expected - present[group])
        extra = sorted(present[group] - expected)
        if missing:
            faults.append(f"{name}: {group} has no row for {', '.join(' '.join(item) for item in missing[:4])}")
        if extra:
            faults.append(f"{name}: {group} has rows outside the lane plan: "
                          f"{', '.join(' '.join(item) for item in extra[:4])}")
    return faults


def cell(table, group, side):
    slack = table["slack"].get((group, side), (None,))[0]
    return "-" if slack is None else f"{slack:.1f}"


def print_table(table, slots):
    print(f"\n{table['mode']} at {table['corner']} ({table['path']}), slack in ps, setup / hold")
    for key in INPUTS:
        if key in table["inputs"]:
            entry = table["inputs"][key]
            run = "" if entry["run"] == "-" else (f", run {entry['run']} ({entry['name']}, verdict "
                                                  f"{entry['verdict']}, commit {entry['commit']})")
            print(f"input {key}: {entry['path']}{run}")
    print(f"constraints and scripts at {table['source']}, whole report {table['report']}")
    print(f"{'group':<10}" + "".join(f"{part:>20}" for part in SLOT_GROUPS))
    for index in range(table["slots"]):
        row = [f"{cell(table, f'slot{index}.{part}', 'setup')} / {cell(table, f'slot{index}.{part}', 'hold')}"
               for part in SLOT_GROUPS]
        print(f"{'slot ' + str(index):<10}" + "".join(f"{text:>20}" for text in row))
    for group in list(PORT_GROUPS) + sorted({group for group, _ in table["slack"] if ">" in group}):
        print(f"{group:<20}{cell(table, group, 'setup'):>10} / {cell(table, group, 'hold')}")
    print(f"unannotated {table['unannotated']}, partly annotated {table['partial']}, "
          f"unconstrained endpoints {table['unconstrained']}")
    for clock, pin, arrival in table["references"]:
        print(f"port reference of {clock}: {pin} at {arrival} ps")
    print(f"dangling drivers {len(table['dangling'])} by class:")
    for name, count in sorted(dangling_classes(table, slots).items()):
        print(f"  {count:>5}  {name}")
    boundary = Counter()
    for pin, direction, kind, _ in table["boundary"]:
        reason = unused_output(pin, slots) if kind == "unloaded" else tied_input(pin, slots) if kind == "tied" else None
        boundary[f"{direction} {kind}, {reason or 'open at slot boundary'}"] += 1
    print("slot pins left open or tied by class:")
    for name, count in sorted(boundary.items()):
        print(f"  {count:>5}  {name}")


# Long-bus table
# Setup comes from the SS sessions and hold from the FF sessions. Clock and test-control rows give the late value at
# SS and the early value at FF.
COLUMNS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))


def write_bus_plan(tables, slots, top, path):
    by_run = {(table["mode"], table["corner"]): table for table in tables}
    lines = [f"# long-bus segments of {top} read flat, in ps: worst setup slack at SS and hold slack at FF "
             "for each mode;",
             "# clocks give the arrival and slew at each slot pin, scan_en and test_mode the delay from the port "
             "and the slew (late at SS, early at FF)"]
    for table in tables:
        lines.append(f"# {table['mode']} at {table['corner']}: {table['path']}")
    header = ("group", "segment", "figure", "func SS", "func FF", "shift SS", "shift FF")
    rows = []
    for group, segments in bus_segments(slots).items():
        for segment in segments:
            for kinds in ((("arrival", "arrival"), ("slew", "slew")) if group in ("clk", "ring_clk") else
                          (("delay", "delay"), ("slew", "slew")) if group in ("scan_en", "test_mode") else
                          (("slack", None),)):
                figure, kind = kinds
                cells = []
                for mode, corner in COLUMNS:
                    table = by_run.get((mode, corner))
                    wanted = kind or {"slow": "setup", "fast": "hold"}[corner]
                    entry = table["segments"].get((group, segment, wanted)) if table else None
                    if entry is None:
                        cells.append("?")
                    else:
                        cells.append("none" if entry[0] is None else f"{entry[0]:.1f}")
                rows.append((group, segment, figure, *cells))
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(f"{text:<{widths[column]}}" if column < 3 else f"{text:>{widths[column]}}"
                               for column, text in enumerate(row)).rstrip())
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"\nlong-bus table: {path} ({len(rows)} rows)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path)
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--top", default="dpi_cluster", help="module name of the cluster top")
    parser.add_argument("--bus-plan", type=Path, help="write the long-bus table of the tables here")
    args = parser.parse_args()

    faults = []
    tables = []
    for path in args.tables:
        try:
            table = read_table(path)
        except TableError as error:
            faults.append(str(error))
            continue
        print_table(table, args.slots)
        faults.extend(faults_of(table, args.slots))
        tables.append(table)

    if args.bus_plan and tables:
        write_bus_plan(tables, args.slots, args.top, args.bus_plan)
        runs = {(table["mode"], table["corner"]) for table in tables}
        faults.extend(f"the long-bus table has no {mode} at {corner} column" for mode, corner in COLUMNS
                      if (mode, corner) not in runs)

    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
