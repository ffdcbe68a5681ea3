#!/usr/bin/env python3
"""Judges the clock tables of the flat sessions: every slot present, engine clk pins balanced across the slots."""

import argparse
import sys
from pathlib import Path

CLOCKS = ("clk", "ring_clk")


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
    table = {"sinks": {}, "spread": {}, "pins": {}, "insertion": {}, "mean": {}, "path": path}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise TableError(f"{path}:{line_number}: text after the end line")
        key = words[0]
        values = words[1:]
        if key == "corner" and len(values) == 1:
            table["corner"] = values[0]
        elif key == "slots" and len(values) == 1:
            table["slots"] = int(number(values[0], path, line_number))
        elif key == "sinks" and len(values) == 7:
            clock, group, kind = values[:3]
            count, low, high, mean = (number(value, path, line_number) for value in values[3:])
            table["sinks"][(clock, group, kind)] = (int(count), low, high, mean)
        elif key == "spread" and len(values) == 5 and values[1] == "all":
            table["spread"][values[0]] = tuple(number(value, path, line_number) for value in values[2:])
        elif key == "engine_pin" and len(values) == 3:
            table["pins"][(values[0], int(number(values[1], path, line_number)))] = number(values[2], path, line_number)
        elif key == "engine_insertion" and len(values) == 3:
            table["insertion"][(values[0], int(number(values[1], path, line_number)))] = number(
                values[2], path, line_number)
        elif key == "engine_pin_spread" and len(values) == 2:
            number(values[1], path, line_number)
        elif key == "mean" and len(values) == 3:
            table["mean"][(values[0], values[1])] = number(values[2], path, line_number)
        elif key == "end" and not values:
            ended = True
        else:
            raise TableError(f"{path}:{line_number}: unparsable line '{line.strip()}'")
    if not ended:
        raise TableError(f"{path}: incomplete table, no end line")
    for key in ("corner", "slots"):
        if key not in table:
            raise TableError(f"{path}: no '{key}' line")
    return table


def pin_spread(table, clock, slots):
    arrivals = [table["pins"][(clock, index)] for index in range(slots) if (clock, index) in table["pins"]]
    return max(arrivals) - min(arrivals) if arrivals else None


def faults_of(table, slots, limit, limit_corner):
    corner = table["corner"]
    faults = []
    if table["slots"] < slots:
        faults.append(f"{corner}: {table['slots']} slots reported, {slots} expected")
    for clock in CLOCKS:
        for index in range(slots):
            if (clock, index) not in table["pins"]:
                faults.append(f"{corner}: slot {index} has no {clock} pin arrival")
            if (clock, f"slot{index}", "register") not in table["sinks"]:
                faults.append(f"{corner}: slot {index} has no {clock} registers")
        if (clock, "top", "register") not in table["sinks"]:
            faults.append(f"{corner}: the top has no {clock} registers")
    spread = pin_spread(table, "clk", slots)
    if corner == limit_corner and spread is not None and spread > limit:
        faults.append(f"{corner}: engine clk pins spread over {spread:.1f} ps across the slots, limit {limit:g} ps")
    return faults


def print_table(table, slots, target, target_corner):
    corner = table["corner"]
    print(f"\nclock insertion at {corner} ({table['path']}), ps, midway between early and late")
    for clock in CLOCKS:
        print(f"{clock}: {'group':<8}{'kind':>10}{'count':>8}{'min':>9}{'max':>9}{'mean':>9}{'pin':>9}{'own':>9}")
        for (sink_clock, group, kind), (count, low, high, mean) in sorted(table["sinks"].items()):
            if sink_clock != clock:
                continue
            pin = own = ""
            if group.startswith("slot") and kind == "register":
                index = int(group[4:])
                pin = f"{table['pins'].get((clock, index), float('nan')):.1f}"
                own = f"{table['insertion'].get((clock, index), float('nan')):.1f}"
            print(f"{'':<{len(clock) + 2}}{group:<8}{kind:>10}{count:>8}{low:>9.1f}{high:>9.1f}{mean:>9.1f}"
                  f"{pin:>9}{own:>9}")
        if clock in table["spread"]:
            low, high, spread = table["spread"][clock]
            print(f"  every sink of {clock}: {low:.1f} to {high:.1f}, spread {spread:.1f}")
        spread = pin_spread(table, clock, slots)
        if spread is not None:
            print(f"  engine {clock} pins: spread {spread:.1f} across the slots")
        means = [f"{label} {table['mean'][(clock, label)]:.1f}" for label in ("top", "both")
                 if (clock, label) in table["mean"]]
        if means:
            print(f"  mean register arrival: {', '.join(means)}")
    own = [value for (clock, _), value in table["insertion"].items() if clock == "clk"]
    if own and corner == target_corner:
        print(f"  engine's own clk insertion {min(own):.1f} to {max(own):.1f} against its target of {target:g} "
              "(not judged)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path)
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--max-pin-spread", type=float, default=20.0, help="ps, across the engines' clk pins")
    parser.add_argument("--limit-corner", default="slow", help="corner of the spread limit and the engine's target")
    parser.add_argument("--engine-target", type=float, default=250.0, help="ps, engine's own insertion, reported")
    args = parser.parse_args()

    faults = []
    corners = set()
    for path in args.tables:
        try:
            table = read_table(path)
        except TableError as error:
            faults.append(str(error))
            continue
        corners.add(table["corner"])
        print_table(table, args.slots, args.engine_target, args.limit_corner)
        faults.extend(faults_of(table, args.slots, args.max_pin_spread, args.limit_corner))
    if args.limit_corner not in corners:
        faults.append(f"no table at the {args.limit_corner} corner, where the spread is judged")

    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
