#!/usr/bin/env python3
"""Cluster DRC markers against the SRAM black boxes inside the engine slots."""

import argparse
import json
import re
import sys


def read_components(path, pattern):
    die = None
    units = 1000
    found = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and re.fullmatch(pattern, match.group(2)):
                    name, master, x, y, orientation = match.groups()
                    found.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    if die is None:
        sys.exit(f"FAIL drc-blackbox: {path} has no die area")
    return die, found


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def to_engine(slot, width, height, x, y):
    _, _, origin_x, origin_y, orientation = slot
    local_x = x - origin_x
    local_y = y - origin_y
    if orientation in ("FS", "S"):
        local_y = height - local_y
    if orientation in ("FN", "S"):
        local_x = width - local_x
    return local_x, local_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the cluster's sign-off run")
    parser.add_argument("--violations", required=True, help="drc/violations.txt of that run")
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the SRAMs")
    parser.add_argument("--rule", action="append", required=True, help="rule that the black boxes may explain")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL drc-blackbox: cannot read {args.report}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or "status" not in drc:
        sys.exit(f"FAIL drc-blackbox: {args.report} has no drc check")

    failing = [item for item in drc.get("items", []) if item.get("status") != "pass"]
    faults = 0
    rules = []
    for item in failing:
        name = item.get("name", "")
        rule = name[len("rule/"):] if name.startswith("rule/") else None
        if rule in args.rule:
            rules.append(rule)
        else:
            print(f"FAIL drc-blackbox: {name} fails, which no black box explains: {item.get('text', '')[:200]}")
            faults += 1
    if drc["status"] != "pass" and not failing:
        print("FAIL drc-blackbox: the drc check fails without a failing item")
        faults += 1

    (engine_width, engine_height), _ = read_components(args.engine_def, r"^$")
    _, slots = read_components(args.cluster_def, r"dpi_engine")
    _, srams = read_components(args.engine_def, r"fakeram\S*")
    sizes = macro_sizes(args.lef)
    if not slots or not srams:
        sys.exit("FAIL drc-blackbox: no engine slots or no SRAMs found in the DEFs")
    outlines = []
    for name, master, x, y, _ in srams:
        if master not in sizes:
            sys.exit(f"FAIL drc-blackbox: no LEF gives the size of {master}")
        width, height = sizes[master]
        outlines.append((name, x, y, x + width, y + height))

    counts = {}
    markers = 0
    try:
        handle = open(args.violations)
    except OSError as error:
        sys.exit(f"FAIL drc-blackbox: cannot read {args.violations}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] not in rules:
                continue
            try:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
            except ValueError:
                sys.exit(f"FAIL drc-blackbox: {args.violations} line {number} is not a marker: {line.strip()}")
            markers += 1
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            home = None
            for slot in slots:
                if slot[2] <= x <= slot[2] + engine_width and slot[3] <= y <= slot[3] + engine_height:
                    local_x, local_y = to_engine(slot, engine_width, engine_height, x, y)
                    for name, left, bottom, right, top in outlines:
                        if left <= local_x <= right and bottom <= local_y <= top:
                            home = f"{slot[0]}/{name}"
            if home is None:
                print(f"FAIL drc-blackbox: {words[0]} marker at ({x:.3f}, {y:.3f}) lies outside every SRAM of every slot")
                faults += 1
            else:
                counts[(words[0], home.split("/", 1)[1])] = counts.get((words[0], home.split("/", 1)[1]), 0) + 1
    for rule in rules:
        if not any(key[0] == rule for key in counts):
            print(f"FAIL drc-blackbox: {rule} fails but {args.violations} lists none of its markers")
            faults += 1

    for (rule, sram), count in sorted(counts.items()):
        print(f"      {rule} {count:6d} inside {sram}, summed over the slots")
    if faults:
        print(f"FAIL drc-blackbox: {faults} faults")
        sys.exit(1)
    if rules:
        print(f"PASS drc-blackbox: all {markers} markers of {', '.join(rules)} lie inside SRAM black boxes of the slots")
    else:
        print("PASS drc-blackbox: the drc check has no failing rule")


if __name__ == "__main__":
    main()
