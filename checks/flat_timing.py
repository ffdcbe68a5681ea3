#!/usr/bin/env python3
"""Judges the tables of the flat timing sessions: every slot reported, no negative slack, every loaded net annotated."""

import argparse
import sys
from pathlib import Path

SIDES = ("setup", "hold")
SLOT_GROUPS = ("inside", "in", "out")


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
    table = {"slack": {}, "unannotated_names": [], "references": [], "path": path}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise TableError(f"{path}:{line_number}: text after the end line")
        key = words[0]
        if key in ("corner", "mode") and len(words) == 2:
            table[key] = words[1]
        elif key == "slots" and len(words) == 2:
            table["slots"] = int(number(words[1], path, line_number))
        elif key == "annotation" and len(words) == 7 and words[1::2] == ["unannotated", "partial", "dangling"]:
            table["unannotated"], table["partial"], table["dangling"] = (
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
        elif key == "end" and len(words) == 1:
            ended = True
        else:
            raise TableError(f"{path}:{line_number}: unparsable line '{line.strip()}'")
    if not ended:
        raise TableError(f"{path}: incomplete table, no end line")
    for key in ("corner", "mode", "slots", "unannotated", "unconstrained"):
        if key not in table:
            raise TableError(f"{path}: no '{key}' line")
    return table


def faults_of(table, slots):
    name = f"{table['mode']} at {table['corner']}"
    faults = []
    if table["slots"] < slots:
        faults.append(f"{name}: {table['slots']} slots reported, {slots} expected")

    groups = ["top", "all"] + [f"slot{index}.{part}" for index in range(slots) for part in SLOT_GROUPS]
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

    if table["unannotated"] or table["partial"]:
        examples = ", ".join(table["unannotated_names"][:5])
        faults.append(f"{name}: {table['unannotated']} drivers of loaded nets unannotated and {table['partial']} "
                      f"partly annotated ({examples})")
    if table["unconstrained"]:
        faults.append(f"{name}: {table['unconstrained']} unconstrained endpoints")
    return faults


def cell(table, group, side):
    slack = table["slack"].get((group, side), (None,))[0]
    return "-" if slack is None else f"{slack:.1f}"


def print_table(table, slots):
    print(f"\n{table['mode']} at {table['corner']} ({table['path']}), slack in ps, setup / hold")
    print(f"{'group':<10}" + "".join(f"{part:>20}" for part in SLOT_GROUPS))
    for index in range(table["slots"]):
        row = [f"{cell(table, f'slot{index}.{part}', 'setup')} / {cell(table, f'slot{index}.{part}', 'hold')}"
               for part in SLOT_GROUPS]
        print(f"{'slot ' + str(index):<10}" + "".join(f"{text:>20}" for text in row))
    for group in ["top", "all"] + sorted({group for group, _ in table["slack"] if ">" in group}):
        print(f"{group:<20}{cell(table, group, 'setup'):>10} / {cell(table, group, 'hold')}")
    print(f"unannotated {table['unannotated']}, partly annotated {table['partial']}, "
          f"dangling drivers {table['dangling']}, unconstrained endpoints {table['unconstrained']}")
    for clock, pin, arrival in table["references"]:
        print(f"port reference of {clock}: {pin} at {arrival} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path)
    parser.add_argument("--slots", type=int, default=8)
    args = parser.parse_args()

    faults = []
    for path in args.tables:
        try:
            table = read_table(path)
        except TableError as error:
            faults.append(str(error))
            continue
        print_table(table, args.slots)
        faults.extend(faults_of(table, args.slots))

    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
