#!/usr/bin/env python3
"""Port budgets as the sign-off's timing sessions read them, from the effective SDC of a run.

Each --budget is GLOB:input|output:NS. Every port that matches the glob must carry a -max delay of at least NS ns in
that direction, at least one port must match, and a delay line that cannot be read stops the check.
"""

import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports \{([^}]+)\}\]\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="effective.sdc of a sign-off run's timing session")
    parser.add_argument("--budget", action="append", required=True, help="GLOB:input|output:NS")
    args = parser.parse_args()

    delays = {}
    try:
        lines = open(args.sdc).read().splitlines()
    except OSError as error:
        print(f"FAIL port budgets: {error}")
        return 1
    for number, line in enumerate(lines, 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            print(f"FAIL port budgets: {args.sdc}:{number} unread: {line}")
            return 1
        direction, value, options, port = match.groups()
        if "-max" in options.split():
            key = (direction, port)
            delays[key] = max(delays.get(key, float("-inf")), float(value))

    failed = 0
    for budget in args.budget:
        glob, direction, least = budget.split(":")
        least = float(least)
        ports = sorted(port for (kind, port) in delays if kind == direction and fnmatch.fnmatchcase(port, glob))
        if not ports:
            print(f"FAIL port budgets: no {direction} delay on a port matching {glob}")
            failed += 1
            continue
        short = [f"{port} {delays[(direction, port)]:.3f}" for port in ports if delays[(direction, port)] < least]
        if short:
            print(f"FAIL port budgets: {glob} {direction} -max under {least:.3f} ns on {len(short)} of {len(ports)} "
                  f"ports: {', '.join(short[:4])}")
            failed += 1
        else:
            print(f"PASS port budgets: {glob} {direction} -max at least {least:.3f} ns on {len(ports)} ports")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
