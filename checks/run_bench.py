#!/usr/bin/env python3
"""Runs a testbench command and passes only on a clean exit with a PASS line and no FAIL line."""

import argparse
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
parser.add_argument("--prefix", default="", help="text before PASS and FAIL on a verdict line, such as 'BENCH '")
parser.add_argument("command", nargs=argparse.REMAINDER, help="after --")
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    print(f"FAIL {arguments.name}: no command")
    sys.exit(1)

try:
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    status = result.returncode
except subprocess.TimeoutExpired:
    status = "time-out"
except OSError as error:
    print(f"FAIL {arguments.name}: {error}")
    sys.exit(1)

lines = open(arguments.log, errors="replace").read().splitlines()
pass_word = arguments.prefix + "PASS"
fail_word = arguments.prefix + "FAIL"
verdicts = [line for line in lines if line.startswith((pass_word, fail_word))]
for line in verdicts[:20]:
    print(line)
passed = status == 0 and any(line.startswith(pass_word) for line in verdicts) \
    and not any(line.startswith(fail_word) for line in verdicts)
if passed:
    print(f"PASS {arguments.name}")
    sys.exit(0)
if not verdicts:
    for line in lines[-10:]:
        print(f"  {line}")
print(f"FAIL {arguments.name}: exit {status}, log {arguments.log}")
sys.exit(1)
