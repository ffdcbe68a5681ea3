#!/usr/bin/env python3
"""Clock and port-budget tables of the integration notes, from the sign-off runs of both levels and a flat run."""

import argparse
import collections
import hashlib
import importlib.util
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ("clk", "ring_clk")
CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = {"SS": "slow", "FF": "fast"}

# Chain c of slot s is bit 6s + c and chain 5 of each engine runs on ring_clk, as does the top's last chain
ENGINE_CHAINS = 6
TOP_CHAINS = 4


def fail(message):
    sys.exit(f"timing_tables: {message}")


def load_check_module(name):
    path = ROOT / "checks" / f"{name}.py"
    if not path.is_file():
        fail(f"no {path}")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


flat_timing = load_check_module("flat_timing")
clock_skew = load_check_module("clock_skew")


def ps(value):
    return f"{value:,.1f}"


# Sign-off reports

def read_report(folder, top, checks):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    if report.get("top") != top:
        fail(f"{path} is a run of {report.get('top')}, not {top}")
    for name in checks:
        if name not in report.get("checks", {}):
            fail(f"{path} has no {name} check (a run that left it out?)")
    report["path"] = path
    return report


def figure(report, check, name):
    try:
        return float(report["checks"][check]["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{report['path']}: the {check} check gives no figure {name}")


def item_text(report, check, name):
    for item in report["checks"][check].get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    fail(f"{report['path']}: the {check} check has no item {name}")


def slack_item(report, name):
    """Slack in ps, startpoint and endpoint of one item of the slack check"""
    text = item_text(report, "slack", name)
    match = re.fullmatch(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?) ns \(at least [^)]*\), (\S+) to (\S+)", text)
    if not match:
        fail(f"{report['path']}: cannot read slack item {name}: '{text}'")
    return float(match.group(1)) * 1000, match.group(2), match.group(3)


def port_skew(report, corner, clock):
    """Largest distance in ps of a port register from the top's mean arrival, and the port register count"""
    name = f"port_skew/func/{corner}/{clock}"
    text = item_text(report, "clocks", name)
    match = re.fullmatch(r"(\d+(?:\.\d*)?(?:e-?\d+)?) ns \(at most [^)]*\), \S+ at \S+, mean \S+; "
                         r"\d+ of (\d+) port registers over", text)
    if not match:
        fail(f"{report['path']}: cannot read clock item {name}: '{text}'")
    return float(match.group(1)) * 1000, int(match.group(2))


def max_delay_ports(report):
    for note in report["checks"]["constrained"].get("notes", []):
        match = re.fullmatch(r"timed by set_max_delay alone, with no port budget: (.+)", note)
        if match:
            return {name.strip() for name in match.group(1).split(",")}
    fail(f"{report['path']}: the constrained check names no port timed by set_max_delay alone")


# Flat run

def read_flat(folder, slots=None):
    """Tables of both modes and corners and the clock-skew tables, which must all give one engine count. Without
    slots the count is the first table's."""
    tables = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            path = folder / f"timing_{mode}_{corner}.txt"
            try:
                table = flat_timing.read_table(path)
            except flat_timing.TableError as error:
                fail(str(error))
            if (table["mode"], table["corner"]) != (mode, corner):
                fail(f"{path} holds {table['mode']} at {table['corner']}")
            slots = slots or table["slots"]
            if table["slots"] != slots:
                fail(f"{path} gives {table['slots']} slots, not {slots}")
            tables[(mode, corner)] = table
    skews = {}
    for corner in ("slow", "fast"):
        path = folder / f"skew_{corner}.txt"
        try:
            table = clock_skew.read_table(path)
        except clock_skew.TableError as error:
            fail(str(error))
        if table["corner"] != corner or table["slots"] != slots:
            fail(f"{path} holds {table['slots']} slots at {table['corner']}, not {slots} at {corner}")
        skews[corner] = table
    return tables, skews, slots


def same_build(tables, engine_folder, cluster_folder):
    """Every netlist and SPEF of the flat run must lie in the sign-off folder of its level"""
    for table in tables.values():
        for name, entry in table["inputs"].items():
            folder = {"ENGINE": engine_folder, "CLUSTER": cluster_folder}.get(name.split("_")[0])
            if folder is None:
                continue
            inside = os.path.realpath(entry["path"]).startswith(os.path.realpath(folder) + os.sep)
            if not inside or entry["run"] != "-" and os.path.realpath(entry["run"]) != os.path.realpath(folder):
                fail(f"{table['path']}: {name} is {entry['path']}, which is not from the sign-off run in {folder}")


def same_layouts(report, build, level, files):
    """The layouts that the tables of pins and chains read must be those that the sign-off run checked"""
    recorded = report.get("inputs", {})
    for file in files:
        # The sign-off configuration names its inputs from the project's root: build/LEVEL/..., or build/eco/LEVEL/...
        # for the ECO, whatever clone the build folder lies in
        parts = (build / file).parts
        if "build" not in parts:
            fail(f"{build} is not a build folder")
        name = "/".join(parts[len(parts) - 1 - parts[::-1].index("build"):])
        path = build / file
        if not path.is_file():
            fail(f"no {path}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if name in recorded:
            if digest != recorded[name]:
                fail(f"{path} is not the {name} that the sign-off run of {level} checked")
            continue
        # An ECO's cluster keeps release 1.1's DEF byte for byte, and its run records that file (the frozen start)
        # and the database written from it, not the copy: the copy passes only with the same content
        same = [other for other, value in recorded.items() if other.endswith("/" + file) and value == digest]
        if not same:
            fail(f"{report['path']} records no checksum of {name}, nor of a file of the same content")
        print(f"timing_tables: {name} has the content of {same[0]}, which the sign-off run of {level} checked")


def segment(table, group, name):
    kind = {"slow": "setup", "fast": "hold"}[table["corner"]]
    if (group, name, kind) not in table["segments"]:
        fail(f"{table['path']}: no {kind} row for {group} {name}")
    return table["segments"][(group, name, kind)]


# Port groups of the cluster

INPUT_PORTS = {
    "clk": {"in_up", "in_valid", "in_sop", "in_eop", "in_slot", "in_bytes", "in_data", "out_ready", "scan_en",
            "test_mode"},
    "ring_clk": {"ring_in_valid", "ring_in_data"},
}
OUTPUT_PORTS = {
    "clk": {"in_link_up", "in_credit", "out_valid", "out_data"},
    "ring_clk": {"ring_out_valid", "ring_out_data"},
}
RESET_PORTS = {"rst_n", "ring_rst_n"}


def chain_clock(chain, slots):
    if chain < slots * ENGINE_CHAINS:
        return "ring_clk" if chain % ENGINE_CHAINS == ENGINE_CHAINS - 1 else "clk"
    return "ring_clk" if chain == slots * ENGINE_CHAINS + TOP_CHAINS - 1 else "clk"


def port_group(port, slots):
    """(clock, direction) of a cluster port, 'reset' for the resets, or None for anything that is not a port"""
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    if not match:
        return None
    base, bit = match.groups()
    if base in ("scan_in", "scan_out") and bit is not None:
        return chain_clock(int(bit), slots), "input" if base == "scan_in" else "output"
    if base in RESET_PORTS:
        return "reset"
    for clock in CLOCKS:
        if base in INPUT_PORTS[clock]:
            return clock, "input"
        if base in OUTPUT_PORTS[clock]:
            return clock, "output"
    return None


def row_segments(slots):
    chains = range(slots * ENGINE_CHAINS + TOP_CHAINS)
    scan_in = {clock: [(f"scan{chain}", "scan_in>chain") for chain in chains if chain_clock(chain, slots) == clock]
               for clock in CLOCKS}
    scan_out = {clock: [(f"scan{chain}", "chain>scan_out") for chain in chains if chain_clock(chain, slots) == clock]
                for clock in CLOCKS}
    return {
        ("clk", "input"): [("ingress", "ports>dispatch"), ("egress", "out_ready>merge")] + scan_in["clk"],
        ("clk", "output"): [("ingress", "dispatch>in_credit"), ("ingress", "dispatch>in_link_up"),
                            ("egress", "merge>ports")] + scan_out["clk"],
        ("ring_clk", "input"): [("ring", "ring_in>ring_ctrl")] + scan_in["ring_clk"],
        ("ring_clk", "output"): [("ring", "ring_ctrl>ring_out")] + scan_out["ring_clk"],
        "reset": [("rst_n", "port>top"), ("ring_rst_n", "port>top")],
    }


def worst_flat(table, segments, slots):
    """Worst slack over the segments and the port at its end, or None where no segment has a path"""
    found = None
    for group, name in segments:
        value, start, end = segment(table, group, name)
        if value is None:
            continue
        port = start if port_group(start, slots) else end
        if not port_group(port, slots):
            fail(f"{table['path']}: {group} {name} runs from {start} to {end}, neither of them a cluster port")
        if found is None or value < found[0]:
            found = (value, port)
    return found


def worst_signoff(report, items, rows, slots):
    """Worst slack of the sign-off items whose port falls in one of the rows, or of every port where rows is None

    The sign-off gives the worst path into the registers and the worst path to the outputs. The first names a port
    only where a port path is the worst of all, so a figure for every port needs both items to name one.
    """
    found = None
    for name in items:
        value, start, end = slack_item(report, name)
        side = "output" if name.startswith("output_") else "input"
        port = end if side == "output" else start
        group = port_group(port, slots)
        if rows is None and group is None:
            return None
        if group is None or (group != "reset" and group[1] != side) or (rows is not None and group not in rows):
            continue
        if found is None or value < found[0]:
            found = (value, port)
    return found


def figure_text(side, flat, signoff, runs, corner_note=""):
    text = f"{side} {ps(flat[0])} ps{corner_note} ({runs['flat']}, ``{flat[1]}``)"
    if signoff:
        text += f" and {ps(signoff[0])} ps ({runs['cluster']}, ``{signoff[1]}``)"
    return text


PORT_ROWS = (
    (("clk", "input"),
     "``in_up``, ``in_valid``, ``in_sop``, ``in_eop``, ``in_slot``, ``in_bytes``, ``in_data``, ``out_ready``, "
     "``scan_en``, ``test_mode``, ``scan_in`` of the ``clk`` chains",
     "``clk``", "input 600 ps", "576 ps", "the ingress and egress links of the specification's limits"),
    (("clk", "output"),
     "``in_link_up``, ``in_credit``, ``out_valid``, ``out_data``, ``scan_out`` of the ``clk`` chains",
     "``clk``", "output 450 ps", "726 ps",
     "as above. ``scan_out`` is cut in this mode, since nothing reads it while ``scan_en`` is low"),
    (("ring_clk", "input"),
     "``ring_in_valid``, ``ring_in_data``, ``scan_in`` of the ``ring_clk`` chains",
     "``ring_clk``", "input 1,800 ps", "2,200 ps", "the die's ring, registered at every node"),
    (("ring_clk", "output"),
     "``ring_out_valid``, ``ring_out_data``, ``scan_out`` of the ``ring_clk`` chains",
     "``ring_clk``", "output 1,800 ps", "2,200 ps", "as above"),
    ("reset", "``rst_n``, ``ring_rst_n``", "own clock", "input 600 ps and 1,800 ps, from the clock's source",
     "to one period", "see Resets"),
    ("shift", "every port, shift mode", "both at 100 MHz", "3,000 ps of 10,000 ps", "7,000 ps",
     "shift paths are short"),
)


def port_table(tables, report, runs, slots):
    segments = row_segments(slots)
    rows = []
    for key, *fixed in PORT_ROWS:
        if key == "reset":
            timed = max_delay_ports(report)
            if not RESET_PORTS <= timed:
                fail(f"{report['path']}: set_max_delay alone times {', '.join(sorted(timed))}, "
                     f"not both resets")
            parts = []
            for group, name in segments["reset"]:
                value, start, _ = segment(tables[("func", "slow")], group, name)
                if value is None:
                    fail(f"{tables[('func', 'slow')]['path']}: {group} {name} has no setup path")
                parts.append(f"{ps(value)} ps (``{start}``)")
            held = [segment(tables[("func", "fast")], group, name)[0] for group, name in segments["reset"]]
            if any(value is not None for value in held):
                fail(f"{tables[('func', 'fast')]['path']}: a reset pin has a hold path, which its SDC leaves out")
            figure_cell = (f"setup {' and '.join(parts)} at SS ({runs['flat']}), timed by ``set_max_delay`` alone "
                           f"and without hold, as the constraint check of {runs['cluster']} reports")
            rows.append(list(fixed) + [figure_cell])
            continue

        if key == "shift":
            mode = "shift"
            wanted = [item for row in segments.values() for item in row]
            groups = None
        else:
            mode = "func"
            wanted = segments[key]
            groups = {key}
        setup = worst_flat(tables[(mode, "slow")], wanted, slots)
        hold = worst_flat(tables[(mode, "fast")], wanted, slots)
        if setup is None or hold is None:
            side = "setup" if setup is None else "hold"
            fail(f"flat run: no {side} path at any port of the group {fixed[0]}")
        signoff_setup = worst_signoff(report, [f"setup/{mode}/SS", f"output_setup/{mode}/SS"], groups, slots)
        signoff_hold = worst_signoff(report, [f"hold/{mode}/FF", f"output_hold/{mode}/FF"], groups, slots)
        figure_cell = (figure_text("setup", setup, signoff_setup, runs) + ", " +
                       figure_text("hold", hold, signoff_hold, runs, " at FF"))
        rows.append(list(fixed) + [figure_cell])
    return rst_table("Cluster port budgets", ["Ports", "Clock", "Outside (SDC delay)", "Inside", "Reason", "Figure"],
                     rows)


# Clocks

def register_range(skew, clock):
    sinks = [value for (sink_clock, _, kind), value in skew["sinks"].items()
             if sink_clock == clock and kind == "register"]
    if not sinks or (clock, "both") not in skew["mean"]:
        fail(f"{skew['path']}: no registers or no mean of both levels for {clock}")
    low = min(low for _, low, _, _ in sinks)
    high = max(high for _, _, high, _ in sinks)
    return f"{ps(low)} to {ps(high)}, mean {ps(skew['mean'][(clock, 'both')])}"


def span(values, where):
    if not values:
        fail(f"{where}: no values")
    return f"{ps(min(values))} to {ps(max(values))}"


def engine_values(skew, key, clock, slots):
    values = [skew[key].get((clock, index)) for index in range(slots)]
    if None in values:
        fail(f"{skew['path']}: {key} of {clock} is missing for a slot")
    return values


def clock_blocks(cluster, engine, skews, runs, slots):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            mean = figure(cluster, "clocks", f"clock_arrival_{clock}_func_{corner}_ns") * 1000
            if corner in FLAT_CORNERS:
                skew = skews[FLAT_CORNERS[corner]]
                flat = [register_range(skew, clock), span(engine_values(skew, "pins", clock, slots), skew["path"])]
            else:
                flat = ["not read", "not read"]
            rows.append([f"``{clock}``, {corner}", ps(mean)] + flat)
    table = rst_table("Clock arrival after the cluster's clock pin, in ps",
                      ["Clock, corner", "Top's registers, mean", "Every register of both levels",
                       "Engine clock pins"], rows)

    slow, fast = skews["slow"], skews["fast"]
    both = slow["mean"][("clk", "both")]
    own = {corner: engine_values(skews[corner], "insertion", "clk", slots) for corner in ("slow", "fast")}
    engine_means = [ps(figure(engine, "clocks", f"clock_arrival_clk_func_{corner}_ns") * 1000) for corner in CORNERS]
    signoff_slow = figure(cluster, "clocks", "clock_arrival_clk_func_SS_ns") * 1000
    text = (f"``make integration-tables`` wrote the table from the clock check of the cluster's sign-off run "
            f"{runs['cluster']} (first column) and from the flat run {runs['flat']} (the other columns), which has "
            f"no TT session. Flat timing counts the port budgets from the register nearest "
            f"the mean over both levels, {ps(both)} ps at SS, which is {ps(signoff_slow - both)} ps earlier than the "
            f"cluster alone counts them. Inside an engine the tree adds {span(own['slow'], slow['path'])} ps at SS and "
            f"{span(own['fast'], fast['path'])} ps at FF after its pin ({runs['flat']}). The engine's own sign-off "
            f"run {runs['engine']} puts the mean of its registers {engine_means[0]} ps after its ``clk`` pin at SS, "
            f"{engine_means[1]} ps at TT and {engine_means[2]} ps at FF.\n")

    skews_by_corner = [port_skew(cluster, corner, clock) for corner in CORNERS for clock in CLOCKS]
    counts = {clock: port_skew(cluster, "SS", clock)[1] for clock in CLOCKS}
    registers = (f"At SS that mean is {ps(signoff_slow)} ps after the ``clk`` pin. The cluster's own port registers "
                 f"({counts['clk']} on ``clk`` and {counts['ring_clk']} on ``ring_clk``) lie within "
                 f"{ps(max(value for value, _ in skews_by_corner))} ps of the mean of the top's registers at every "
                 f"corner ({runs['cluster']}).\n")
    return table + "\n" + text, registers


# Power and IR drop

def power_total(report):
    """Power in mW of the workload run and its corner, from the power check's total item"""
    text = item_text(report, "power", "total")
    match = re.fullmatch(r"(\d+(?:\.\d*)?) mW on the run (\S+), mode (\w+), corner (\w+)", text)
    if not match:
        fail(f"{report['path']}: cannot read power item total: '{text}'")
    return float(match.group(1)), match.group(2), match.group(4)


def ir_drop(report, net):
    """Drop in percent, its limit and the instance and point where it is worst"""
    text = item_text(report, "ir", f"drop/{net}")
    match = re.fullmatch(r"(\d+(?:\.\d*)?) % \(at most (\d+(?:\.\d*)?)\), \S+ mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)",
                         text)
    if not match:
        fail(f"{report['path']}: cannot read ir item drop/{net}: '{text}'")
    return float(match.group(1)), float(match.group(2)), match.group(3), (float(match.group(4)),
                                                                           float(match.group(5)))


def percent(value):
    return f"{value:.2f}%"


def power_blocks(cluster, engine, runs, slots):
    cluster_mw, workload, corner = power_total(cluster)
    engine_mw, _, engine_corner = power_total(engine)
    if corner != engine_corner:
        fail(f"{cluster['path']} gives the power at {corner}, {engine['path']} at {engine_corner}")
    engine_note = [note for note in cluster["checks"]["power"].get("notes", [])
                   if re.fullmatch(r"each dpi_engine counts with the (\S+) mW of its own run", note)]
    if not engine_note:
        fail(f"{cluster['path']}: the power check does not say what each engine counts with")
    counted = float(re.search(r"the (\S+) mW", engine_note[0]).group(1))
    if abs(counted - engine_mw) > 0.01:
        fail(f"{cluster['path']} counts each engine with {counted} mW, {engine['path']} gives {engine_mw:.2f} mW")
    power = (f"The cluster's power on the bench workload ({workload}) is {cluster_mw:,.1f} mW at {corner} "
             f"({runs['cluster']}). Each engine counts with the {engine_mw:.2f} mW of its own run {runs['engine']}, "
             f"{slots * engine_mw:,.1f} mW in all.\n")

    rows = []
    drops = {}
    for level, report, run in (("engine", engine, runs["engine"]), ("cluster", cluster, runs["cluster"])):
        found = {net: ir_drop(report, net) for net in ("VDD", "VSS")}
        limits = {limit for _, limit, _, _ in found.values()}
        if len(limits) != 1:
            fail(f"{report['path']}: the ir check gives the two rails different limits")
        status = report["checks"]["ir"].get("status")
        rows.append([level, f"{limits.pop():g}%", percent(found["VDD"][0]), percent(found["VSS"][0]),
                     f"{run}, {status}"])
        drops[level] = found
    table = rst_table("Static IR drop against the shares", ["Level", "Share", "VDD", "VSS", "Run"], rows)
    totals = {net: drops["engine"][net][0] + drops["cluster"][net][0] for net in ("VDD", "VSS")}
    worst = {net: drops["cluster"][net] for net in ("VDD", "VSS")}
    text = (f"The two levels together drop at most {percent(totals['VDD'])} on VDD and {percent(totals['VSS'])} on "
            f"VSS. The cluster's worst points in {runs['cluster']} are in ``{worst['VDD'][2]}`` at "
            f"({worst['VDD'][3][0]:.1f}, {worst['VDD'][3][1]:.1f}) um for VDD and in ``{worst['VSS'][2]}`` at "
            f"({worst['VSS'][3][0]:.1f}, {worst['VSS'][3][1]:.1f}) um for VSS.\n")
    return power, table + "\n" + text


# Design rules

def drc_block(cluster, engine, runs):
    parts = []
    for level, report, run in (("engine", engine, runs["engine"]), ("cluster", cluster, runs["cluster"])):
        status = report["checks"]["drc"].get("status")
        markers = figure(report, "drc", "drc_violations")
        verb = {"pass": "passes", "fail": "fails"}.get(status, f"is {status}")
        parts.append(f"{verb} on the {level} in {run} ({markers:,.0f} judged markers)")
    return f"The sign-off's drc check {parts[0]} and {parts[1]}.\n"


# Engine paths through the SRAMs

def sram_path_block(engine, tables, runs, slots):
    table = tables[("func", "slow")]
    values = []
    for slot in range(slots):
        entry = table["slack"].get((f"slot{slot}.inside", "setup"))
        if entry is None or entry[0] is None:
            fail(f"{table['path']}: slot {slot} has no inside setup path")
        values.append(entry)
    flat_end = values[0][2].split("/", 1)[1]
    same = all(end.split("/", 1)[1] == flat_end for _, _, end in values)
    signoff_value, _, signoff_end = slack_item(engine, "setup/func/SS")
    where = "in every slot" if same else f"in slot 0 (the others {span([value for value, _, _ in values[1:]], table['path'])} ps)"
    text = (f"The engine's worst setup path in {runs['flat']} ends at ``{flat_end}`` {where}, "
            f"{min(value for value, _, _ in values):+.1f} ps flat at SS. Timed alone in {runs['engine']}, the engine "
            f"finds its worst setup at ``{signoff_end}``, {signoff_value:+.1f} ps at SS.")
    if ".macro/" not in flat_end or ".macro/" not in signoff_end:
        text += " Not every one of these paths ends at an SRAM pin."
    return text + "\n"


# Hand-off comparison, when it was run on this build

def handoff_block(compare, run, cluster_level, target="handoff-compare"):
    if compare is None:
        return ("The hand-off views were not compared with flat timing on this build (``make handoff-compare``), so "
                "these notes name no hand-off run and give no figure of the models.\n")
    if not compare.is_file():
        fail(f"no {compare}")
    differences = []
    levels = set()
    corners = set()
    level = None
    for number, line in enumerate(compare.read_text().splitlines(), 1):
        heading = re.match(r"(\w+) at (\w+): slack in ps", line)
        if heading:
            level = heading.group(1)
            levels.add(level)
            corners.add(heading.group(2))
            continue
        if not line.strip() or line.startswith("group") or line.startswith(("PASS", "FAIL", "wrapper")):
            if line.startswith("FAIL"):
                fail(f"{compare}:{number}: the comparison failed: {line}")
            continue
        row = re.fullmatch(r"(\S+)\s+(setup|hold)\s+(\d+)\s+(\d+)\s+(?:(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+"
                           r"(-?[\d.]+)\s+(-?[\d.]+)\s+\S+|-\s+-\s+-\s+-\s+-)\s+(\d+) / (\d+)", line.strip())
        if not row or level is None:
            fail(f"{compare}:{number}: cannot read this line: {line}")
        if row.group(5) is not None:
            differences += [float(row.group(7)), float(row.group(9))]
    if levels != {"dpi_engine", cluster_level} or corners != {"slow", "fast"} or not differences:
        fail(f"{compare} does not compare both levels at both corners")
    optimistic = max(differences)
    return (f"``make {target}`` timed each level's model of run {run} against its flat netlist at every "
            f"functional port at SS and FF: the models lie within "
            f"{max(abs(value) for value in differences):.1f} ps of flat timing, at most "
            f"{max(optimistic, 0):.1f} ps optimistic.\n")


# Engine ports and slots in the flat run

def slot_of(place):
    match = re.fullmatch(r"slot(\d+)(?:\.(link|lane\d))?", place)
    return None if match is None else int(match.group(1))


def place_text(place):
    if place in ("dispatch", "merge", "ring_ctrl", "top", "port", "synchronizer"):
        return {"merge": "the merge", "ring_ctrl": "the ring controller", "port": "the port",
                "synchronizer": "the synchronizer", "top": "the top"}.get(place, place)
    match = re.fullmatch(r"slot(\d+)(?:\.(link|lane(\d)))?", place)
    if not match:
        fail(f"no place named {place} in the lane plan")
    slot, end, lane = match.groups()
    if end is None:
        return f"slot {slot}"
    return f"slot {slot}'s own link" if end == "link" else f"slot {slot}'s lane {lane} station"


def link_segments(tables, mode, corner):
    """Every segment of the links and the ring with its figure and worst path, by group"""
    kind = {"slow": "setup", "fast": "hold"}[corner]
    rows = []
    for (group, name, side), (value, start, end) in tables[(mode, corner)]["segments"].items():
        if side != kind or value is None:
            continue
        if re.fullmatch(r"(link|credit|result|ready)\d+|ring", group):
            source, target = name.split(">")
            rows.append({"group": group, "from": source, "to": target, "value": value, "start": start, "end": end})
    return rows


def segment_text(row):
    group = re.sub(r"\d+$", "", row["group"])
    what = {"link": "link {}", "credit": "credit of link {}", "result": "result link {}", "ready": "ready of link {}",
            "ring": "ring"}[group].format(row["group"][len(group):])
    return f"{what}, {place_text(row['from'])} to {place_text(row['to'])}"


def worst_of(rows, where):
    if not rows:
        fail(f"flat run: no segment {where}")
    return min(rows, key=lambda row: row["value"])


def engine_port_table(tables, runs, slots):
    flat = runs["flat"]
    inward = {}
    outward = {}
    for corner in ("slow", "fast"):
        rows = [row for row in link_segments(tables, "func", corner) if row["group"] != "ring"]
        into = [row for row in rows if slot_of(row["to"]) is not None]
        inward[corner] = {"data": [row for row in into if not row["end"].endswith("icg/ENA")],
                          "gate": [row for row in into if row["end"].endswith("icg/ENA")]}
        outward[corner] = [row for row in rows if slot_of(row["from"]) is not None]
    ring = {corner: [row for row in link_segments(tables, "func", corner) if row["group"] == "ring"]
            for corner in ("slow", "fast")}

    def cell(setup, hold, setup_where, hold_where):
        parts = []
        if setup:
            worst = worst_of(setup, setup_where)
            parts.append(f"worst setup {ps(worst['value'])} ps ({segment_text(worst)})")
        if hold:
            worst = worst_of(hold, hold_where)
            parts.append(f"hold {ps(worst['value'])} ps ({segment_text(worst)})")
        return ". ".join(part[0].upper() + part[1:] for part in parts)

    data = cell(inward["slow"]["data"], inward["fast"]["data"], "into an engine register", "into an engine register")
    gate_setup = worst_of(inward["slow"]["gate"], "into a clock gate of an engine")
    gate = (f"Worst setup {ps(gate_setup['value'])} ps ({segment_text(gate_setup)}). No hold figure is reported for "
            f"the gate enables on their own" if not inward["fast"]["gate"] else
            cell(inward["slow"]["gate"], inward["fast"]["gate"], "into a clock gate", "into a clock gate"))
    outputs = cell(outward["slow"], outward["fast"], "out of an engine", "out of an engine")

    scan = {}
    for chain in range(slots * ENGINE_CHAINS):
        if chain_clock(chain, slots) == "clk":
            value = segment(tables[("func", "fast")], f"scan{chain}", "scan_in>chain")[0]
            if value is None:
                fail(f"{tables[('func', 'fast')]['path']}: scan{chain} scan_in>chain has no hold path")
            scan[chain] = value
    low = sorted(scan, key=scan.get)[:2]
    scan_cell = "``scan_in`` hold " + " and ".join(f"{ps(scan[chain])} ps (``scan_in[{chain}]``, slot "
                                                   f"{chain // ENGINE_CHAINS})" for chain in low)
    resets = [segment(tables[("func", "slow")], "rst_n", f"top>slot{slot}")[0] for slot in range(slots)]
    if None in resets:
        fail(f"{tables[('func', 'slow')]['path']}: a slot's rst_n has no setup path")
    low_slot, high_slot = resets.index(min(resets)), resets.index(max(resets))
    reset_cell = (f"from the cluster's synchronizer, {ps(min(resets))} ps (slot {low_slot}) to {ps(max(resets))} ps "
                  f"(slot {high_slot})")
    ring_in = cell([row for row in ring["slow"] if slot_of(row["to"]) is not None],
                   [row for row in ring["fast"] if slot_of(row["to"]) is not None], "into an engine", "into an engine")
    ring_out = cell([row for row in ring["slow"] if slot_of(row["from"]) is not None],
                    [row for row in ring["fast"] if slot_of(row["from"]) is not None], "out of an engine",
                    "out of an engine")
    shift = []
    for (group, name, side), (value, _, _) in tables[("shift", "slow")]["segments"].items():
        if side == "setup" and value is not None and ">" in name and (
                re.fullmatch(r"(link|credit|result|ready)\d+|ring|rst_n|ring_rst_n", group)):
            source, target = name.split(">")
            if slot_of(target) is not None:
                shift.append((value, group, target))
    if not shift:
        fail(f"{tables[('shift', 'slow')]['path']}: no shift-mode segment into an engine")
    value, group, target = min(shift)
    shift_cell = (f"worst setup {ps(value)} ps (``{group}`` into {place_text(target)}), hold as the "
                  f"functional mode")

    rows = [
        ["``dl_valid``, ``dl_sop``, ``dl_eop``, ``dl_bytes``, ``dl_data``, ``rl_ready``, ``dlane_in_sop``, "
         "``dlane_in_eop``, ``dlane_in_bytes``, ``dlane_in_data``, ``dlane_out_credit``, ``rlane_in_data``",
         "``clk``", "30%, 70%", "input 823 ps",
         "the bus plan leaves the engine 353 ps from pin to register, and the rest covers the channel wire, 20 ps "
         "of slot-to-slot skew, 35 ps of uncertainty and OCV", data],
        ["``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``", "``clk``", "40%, 60%", "input 706 ps",
         "these enable a station's clock gate, whose clock arrives about 100 ps ahead of the registers and which "
         "needs 65 ps of setup", gate],
        ["``dl_credit``, ``rl_valid``, ``rl_data``, ``dlane_out_*``, ``dlane_in_credit``, ``rlane_out_valid``, "
         "``rlane_out_data``, ``rlane_in_ready``", "``clk``", "30%, 70%", "output 823 ps", "as the link inputs",
         outputs],
        ["``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[4]``", "``clk``", "30%, 70%", "input 823 ps",
         "as the link inputs. ``scan_en`` and ``test_mode`` are constants by case analysis", scan_cell],
        ["``scan_out[0]`` to ``scan_out[4]``", "``clk``", "30%, 70%", "output 823 ps",
         "as the link outputs. The cluster's SDC cuts ``scan_out`` in this mode, since nothing reads it",
         "timed in the shift mode only"],
        ["``rst_n``", "``clk``", "one period from the outside edge, no hold",
         "input 823 ps and ``set_max_delay`` 1,176 ps",
         "the pin feeds the first stage of the engine's synchronizer and may change at any time", reset_cell],
        ["``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``scan_in[5]``", "``ring_clk``", "30%, 70%",
         "input 2,800 ps", "the 70% share of the 4,000 ps ring period. ``ring_rst_n`` also has ``set_max_delay`` "
         "4,000 ps and no hold", ring_in],
        ["``ring_out_valid``, ``ring_out_data``, ``scan_out[5]``", "``ring_clk``", "30%, 70%", "output 2,800 ps",
         "as the ring inputs", ring_out],
        ["every port, shift mode", "both at 100 MHz", "70%, 30%", "3,000 ps of 10,000 ps",
         "shift paths are short, so the outside gets a fixed 3 ns", shift_cell],
    ]
    source = (f"``make integration-tables`` wrote the flat figures from the long-bus segments of {flat}. A "
              f"segment's figure is the worst path of the whole segment, so a port group is given the segments whose "
              f"worst path ends at a register of its kind.\n\n")
    return source + rst_table("Engine port budgets", ["Ports", "Clock", "Inside, outside", "SDC delay", "Reason",
                                                      f"Flat figure ({flat})"], rows)


def slot_blocks(tables, skews, runs, slots):
    flat = runs["flat"]
    rows = []
    for slot in range(slots):
        row = [str(slot)]
        for part in ("inside", "in", "out"):
            for corner, side in (("slow", "setup"), ("fast", "hold")):
                entry = tables[("func", corner)]["slack"].get((f"slot{slot}.{part}", side))
                if entry is None or entry[0] is None:
                    fail(f"{tables[('func', corner)]['path']}: slot {slot} has no {part} {side} path")
                row.append(f"{entry[0]:+.1f}")
        rows.append(row)
    table = rst_table(f"Flat timing of the functional mode, worst slack in ps, setup at SS and hold at FF ({flat})",
                      ["Slot", "Inside, setup", "Inside, hold", "Inputs, setup", "Inputs, hold", "Outputs, setup",
                       "Outputs, hold"], rows)

    negative = []
    faults = []
    for (mode, corner), flat_table in sorted(tables.items()):
        for (group, side), (value, _, _) in flat_table["slack"].items():
            if value is not None and value < 0:
                negative.append(f"{group} {side} in the {mode} mode at {corner}")
        faults += flat_timing.faults_of(flat_table, slots)
    verdict = ("every group of every slot met setup at SS and hold at FF, in both modes" if not negative else
               f"{len(negative)} groups missed: {', '.join(negative)}")
    check = ("and the flat timing check finds no fault in its tables" if not faults else
             f"and the flat timing check finds {len(faults)} faults in its tables, the first: {faults[0]}")
    inside = tables[("func", "slow")]["slack"][("slot0.inside", "setup")][2].split("/", 1)[1]
    text = f"In {flat} {verdict}, {check}."
    if ".macro/" in inside:
        text += f" The inside setup ends at an SRAM pin (``{inside}``) and is an estimate."
    intro = text + "\n"

    inputs = sorted(range(slots), key=lambda slot: tables[("func", "slow")]["slack"][(f"slot{slot}.in", "setup")][0])
    spreads = {corner: clock_skew.pin_spread(skews[corner], "clk", slots) for corner in ("slow", "fast")}
    if None in spreads.values():
        fail("flat run: no engine clk pin arrivals")
    reason = ", since dispatch and merge in the top strip drive them" if set(inputs[:2]) == {0, slots - 1} else ""
    after = (f"The inputs of slots {min(inputs[:2])} and {max(inputs[:2])} have the least room in {flat}{reason}. The engine "
             f"clock pins of the slots lie within {spreads['slow']:.1f} ps of each other at SS and "
             f"{spreads['fast']:.1f} ps at FF, against the 20 ps that the budget allows.\n")
    return intro, table + "\n" + after


def tied_lane_block(tables, runs, slots):
    """The worst output setup of the last column's slots, which the lane plan leaves without a link. Where the unused
    lanes are wired through to the next column, those paths start in a return lane that no link uses. Where they are
    tied at their slots and left open, the flat run lists them as slot boundaries, and the paths start in the slots'
    own result links."""
    slow = tables[("func", "slow")]
    columns = slots // 2
    found = []
    for slot in (columns - 1, columns):
        value, start, _ = slow["slack"][(f"slot{slot}.out", "setup")]
        if value is None:
            fail(f"{slow['path']}: the output group of slot {slot} has no setup path")
        found.append((ps(value), start))
    parts = [value for value, _ in found]
    if all(re.match(rf"u_engine\[{slot}\]/return_lane\[(\d)\]\.", start)
           for slot, (_, start) in zip((columns - 1, columns), found)):
        return (f"Their inputs are tied low, and their registers are timed like the others (the worst setup of slot "
                f"{columns - 1}'s and slot {columns}'s output groups, {parts[0]} and {parts[1]} ps in {runs['flat']}, "
                f"starts in a return lane that no link uses).\n")
    lane_pins = collections.Counter()
    for pin, direction, kind, _ in slow["boundary"]:
        reason = flat_timing.tied_input(pin, slots) if direction == "input" else flat_timing.unused_output(pin, slots)
        if reason and reason.startswith("unused"):
            lane_pins[kind] += 1
    starts = {re.sub(r"^u_engine\[\d+\]/", "", start).split("$")[0] for _, start in found}
    if not lane_pins["tied"] or not lane_pins["unloaded"] or any("lane[" in start for start in starts):
        fail(f"{slow['path']}: the worst output setup of slot {columns - 1} or {columns} starts neither in an unused "
             f"return lane nor, with the unused lanes tied and open, outside every lane")
    return (f"{runs['flat']} finds the {lane_pins['tied']:,} tied lane inputs and {lane_pins['unloaded']:,} open lane "
            f"outputs at the slot boundaries and times no path through them. The last column's output groups, whose "
            f"lanes all stand unused, are timed from the slots' own result links (the worst setup of slot "
            f"{columns - 1}'s and slot {columns}'s, {parts[0]} and {parts[1]} ps, starts at "
            f"{' and '.join(f'``{start}``' for start in sorted(starts))}).\n")


def test_control_block(tables, bus_rows, runs, slots):
    slews = []
    for group in ("scan_en", "test_mode"):
        for slot in range(slots):
            key = (group, f"port>slot{slot}", "slew")
            if key not in bus_rows:
                fail(f"long-bus table: no slew of {group} at slot {slot}")
            slews.append((bus_rows[key], f"u_engine[{slot}]/{group}"))
    value, pin = max(slews)
    ring_value, ring_start, _ = segment(tables[("func", "slow")], "ring", "ring_in>ring_ctrl")
    if ring_value is None:
        fail(f"{tables[('func', 'slow')]['path']}: ring ring_in>ring_ctrl has no setup path")
    return (f"Their wires are checked for slew instead, and the worst pin of either in {runs['flat']} is ``{pin}`` at "
            f"{ps(value)} ps against the flat check's limit of {flat_timing.SLEW_LIMIT:.0f} ps at SS. The ring's own "
            f"port path, from ``{ring_start}`` to the ring controller, has {ps(ring_value)} ps of setup and is not an "
            f"engine segment.\n")


def read_bus_rows(path):
    """Figures of the long-bus table at func SS, by group, segment and figure"""
    if not path.is_file():
        fail(f"no {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "group":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: cannot read this line: {line}")
        if fields[3] != "none":
            try:
                rows[tuple(fields[:3])] = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: cannot read this line: {line}")
    return rows


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster-signoff", type=Path, required=True, help="sign-off run folder of the cluster")
    parser.add_argument("--engine-signoff", type=Path, required=True, help="sign-off run folder of dpi_engine")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat timing and clock-skew tables")
    parser.add_argument("--build", type=Path, help="build folder of the cluster's layout, checked against the "
                        "sign-off runs")
    parser.add_argument("--engine-build", type=Path, help="build folder of the engine's layout (default --build)")
    parser.add_argument("--cluster", default="dpi_cluster", help="the cluster's level")
    parser.add_argument("--cluster-run", required=True, help="name of the cluster's sign-off run")
    parser.add_argument("--engine-run", required=True, help="name of the engine's sign-off run")
    parser.add_argument("--flat-run", required=True, help="name of the flat run")
    parser.add_argument("--commit", required=True, help="commit of the build")
    parser.add_argument("--engine-layout", required=True, help="run of the engine's layout")
    parser.add_argument("--cluster-layout", required=True, help="run of the cluster's layout")
    parser.add_argument("--handoff-compare", type=Path, help="output of make handoff-compare on this build")
    parser.add_argument("--handoff-run", help="name of the hand-off run that was compared")
    parser.add_argument("--handoff-target", default="handoff-compare", help="make target that compared it")
    parser.add_argument("--cluster-more", action="append", default=[], metavar="NAME=FOLDER",
                        help="a further sign-off run of the cluster on the same layout, whose checks stand in for "
                        "those that --cluster-signoff left out")
    parser.add_argument("--partial", action="store_true", help="leave out the blocks whose sign-off check a run "
                        "does not hold, for a run of some check groups only")
    parser.add_argument("--blocks", type=Path, help="write each block to BLOCKS/NAME.rst for doc/generated.py")
    args = parser.parse_args()
    if args.handoff_compare and not args.handoff_run:
        fail("name the hand-off run (--handoff-run) whose comparison is given")
    more = []
    for entry in args.cluster_more:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            fail(f"--cluster-more {entry}: NAME=FOLDER expected")
        more.append((name, Path(folder)))

    cluster_checks = ("slack", "clocks", "constrained", "power", "ir", "drc")
    engine_checks = ("clocks", "slack", "power", "ir", "drc")
    cluster_runs = [(args.cluster_run, read_report(args.cluster_signoff, args.cluster, ()))]
    cluster_runs += [(name, read_report(folder, args.cluster, ())) for name, folder in more]
    if not args.partial:
        for check in cluster_checks:
            if not any(check in report["checks"] for _, report in cluster_runs):
                fail(f"{cluster_runs[0][1]['path']} has no {check} check (a run that left it out?)")
    engine = read_report(args.engine_signoff, "dpi_engine", () if args.partial else engine_checks)
    runs = {"cluster": args.cluster_run, "engine": args.engine_run, "flat": args.flat_run}
    used = []

    def cluster_with(*checks, named=True):
        """The first run of the cluster that holds every one of the checks, and the run names for its figures. The
        runs of the figures that the first block names are kept in used."""
        for name, report in cluster_runs:
            if all(check in report["checks"] for check in checks):
                if named:
                    used.append(name)
                return report, dict(runs, cluster=name)
        return cluster_runs[0][1], runs

    # The engine count is the flat run's, which read it from the cluster's netlist
    tables, skews, slots = read_flat(args.flat)
    bus_rows = read_bus_rows(args.flat / "bus_plan.txt")

    layouts = f"runs {args.engine_layout} and {args.cluster_layout}"
    blocks = {}
    left_out = []

    def block(names, needs, write):
        """Writes one or more blocks, or with --partial leaves them out where a report lacks a check they read"""
        missing = [f"{report['path']} has no {check} check" for report, checks in needs for check in checks
                   if check not in report["checks"]]
        if missing:
            left_out.append(f"{', '.join(names)} ({missing[0]})")
            return
        texts = write()
        blocks.update(zip(names, texts if len(names) > 1 else [texts]))

    # The figures of the sign-off reports alone come first
    power_report, power_runs = cluster_with("power", "ir")
    block(["power", "ir-drop"], [(power_report, ["power", "ir"]), (engine, ["power", "ir"])],
          lambda: power_blocks(power_report, engine, power_runs, slots))
    drc_report, drc_runs = cluster_with("drc", named=False)
    block(["drc"], [(drc_report, ["drc"]), (engine, ["drc"])], lambda: drc_block(drc_report, engine, drc_runs))

    same_build(tables, args.engine_signoff, args.cluster_signoff)
    if args.build:
        engine_build = args.engine_build or args.build
        for _, report in cluster_runs:
            same_layouts(report, args.build, args.cluster, (f"{args.cluster}/final.def",))
        same_layouts(cluster_runs[0][1], engine_build, args.cluster, ("dpi_engine/views/dpi_engine.lef",))
        same_layouts(engine, engine_build, "dpi_engine", ("dpi_engine/final.def",))

    clock_report, clock_runs = cluster_with("clocks")
    block(["clocks", "port-registers"], [(clock_report, ["clocks"]), (engine, ["clocks"])],
          lambda: clock_blocks(clock_report, engine, skews, clock_runs, slots))
    port_report, port_runs = cluster_with("slack", "constrained")
    block(["port-budgets"], [(port_report, ["slack", "constrained"])],
          lambda: port_table(tables, port_report, port_runs, slots))
    block(["sram-paths"], [(engine, ["slack"])], lambda: sram_path_block(engine, tables, runs, slots))
    block(["handoff"], [], lambda: handoff_block(args.handoff_compare, args.handoff_run, args.cluster,
                                                 args.handoff_target))
    block(["bus-layout-runs"], [], lambda: f"Lengths and repeaters come from the routed layouts of {layouts} (commit "
                                           f"{args.commit}).\n")
    block(["bus-flat-runs"], [], lambda: (
        f"Slacks come from run {args.flat_run}, which times the netlists and SPEF of the sign-off runs "
        f"{args.engine_run} and {args.cluster_run} together. Setup is at SS and hold at FF, in the functional mode "
        f"unless a cell says otherwise. Besides the worst path of each slot group, {args.flat_run} writes a long-bus "
        f"table with the worst setup and hold of every register-to-register segment of the plan in both modes. "
        f"``make integration-tables`` writes the tables and slack sentences of this page from that table and the slot "
        f"groups (``doc/layout_tables.py bus`` and ``doc/timing_tables.py``), with the lengths, layers and repeaters "
        f"of {args.cluster_layout}, and each names the runs that it was written from. Every slack is the figure of its "
        f"own segment or group.\n"))
    block(["engine-port-budgets"], [], lambda: engine_port_table(tables, runs, slots))
    block(["flat-slots-intro", "flat-slots"], [], lambda: slot_blocks(tables, skews, runs, slots))
    block(["tied-lanes"], [], lambda: tied_lane_block(tables, runs, slots))
    block(["test-controls"], [], lambda: test_control_block(tables, bus_rows, runs, slots))

    # The runs, and of the sign-off figures those that were read
    figures = [name for name, block_name in (("power", "power"), ("IR drop", "ir-drop"), ("clock arrivals", "clocks"),
                                             ("port", "port-budgets")) if block_name in blocks]
    figure_text = (", ".join(figures[:-1]) + " and " + figures[-1] if len(figures) > 1 else "".join(figures))
    names = [name for name, _ in cluster_runs if name in used or name == args.cluster_run]
    cluster_names = ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else names[0]
    blocks["timing-runs"] = (
        f"The layouts are those of {layouts} at commit {args.commit}. The {figure_text} figures come from their "
        f"sign-off runs {args.engine_run} of the engine and {cluster_names} of the cluster, and from run "
        f"{args.flat_run}, which timed the sign-off runs' netlists and parasitics flat.\n")

    if args.blocks:
        args.blocks.mkdir(parents=True, exist_ok=True)
        for name, text in blocks.items():
            (args.blocks / f"{name}.rst").write_text(text)
            print(f"timing_tables: {args.blocks / name}.rst")
    else:
        for text in blocks.values():
            print(text)
    for note in left_out:
        print(f"timing_tables: left out {note}")


if __name__ == "__main__":
    main()
