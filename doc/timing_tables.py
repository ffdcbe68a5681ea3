#!/usr/bin/env python3
"""Clock and port-budget tables of the integration notes, from the sign-off runs of both levels and a flat run."""

import argparse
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

def read_flat(folder, slots):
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
    return tables, skews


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
    for name in files:
        if name not in recorded:
            fail(f"{report['path']} records no checksum of {name}")
        path = build / Path(name).relative_to("build")
        if not path.is_file():
            fail(f"no {path}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != recorded[name]:
            fail(f"{path} is not the {name} that the sign-off run of {level} checked")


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


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster-signoff", type=Path, required=True, help="sign-off run folder of dpi_cluster")
    parser.add_argument("--engine-signoff", type=Path, required=True, help="sign-off run folder of dpi_engine")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat timing and clock-skew tables")
    parser.add_argument("--build", type=Path, help="build folder of the layouts, checked against the sign-off runs")
    parser.add_argument("--cluster-run", required=True, help="name of the cluster's sign-off run")
    parser.add_argument("--engine-run", required=True, help="name of the engine's sign-off run")
    parser.add_argument("--flat-run", required=True, help="name of the flat run")
    parser.add_argument("--commit", required=True, help="commit of the build")
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--blocks", type=Path, help="write each block to BLOCKS/NAME.rst for doc/generated.py")
    args = parser.parse_args()

    cluster = read_report(args.cluster_signoff, "dpi_cluster", ("slack", "clocks", "constrained"))
    engine = read_report(args.engine_signoff, "dpi_engine", ("clocks",))
    tables, skews = read_flat(args.flat, args.slots)
    same_build(tables, args.engine_signoff, args.cluster_signoff)
    if args.build:
        same_layouts(cluster, args.build, "dpi_cluster", ("build/dpi_cluster/final.def",
                                                           "build/dpi_engine/views/dpi_engine.lef"))
        same_layouts(engine, args.build, "dpi_engine", ("build/dpi_engine/final.def",))

    runs = {"cluster": args.cluster_run, "engine": args.engine_run, "flat": args.flat_run}
    clocks, registers = clock_blocks(cluster, engine, skews, runs, args.slots)
    blocks = {
        "timing-runs": (f"The clock arrivals and port figures come from the sign-off runs {args.cluster_run} of the "
                        f"cluster and {args.engine_run} of the engine, and from run {args.flat_run}, which timed "
                        f"their netlists and parasitics flat, all at commit {args.commit}.\n"),
        "clocks": clocks,
        "port-registers": registers,
        "port-budgets": port_table(tables, cluster, runs, args.slots),
    }
    if args.blocks:
        args.blocks.mkdir(parents=True, exist_ok=True)
        for name, text in blocks.items():
            (args.blocks / f"{name}.rst").write_text(text)
            print(f"timing_tables: {args.blocks / name}.rst")
    else:
        for text in blocks.values():
            print(text)


if __name__ == "__main__":
    main()
