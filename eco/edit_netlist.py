#!/usr/bin/env python3
"""Copy of a flat netlist with registers held at a constant, cells given another master and output ports made wires.

A held flop is replaced by a tie cell on its output net (TIEHI on QN for 0, TIELO for 1, the other way round on Q),
so whatever it read is left without a load and whatever it fed sees the constant.
"""

import argparse
import re
import sys

TIE = {("QN", 0): "TIEHIx1_ASAP7_75t_R", ("QN", 1): "TIELOx1_ASAP7_75t_R",
       ("Q", 0): "TIELOx1_ASAP7_75t_R", ("Q", 1): "TIEHIx1_ASAP7_75t_R"}


def fail(message):
    print(f"hold_register: {message}", file=sys.stderr)
    raise SystemExit(1)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def hold(text, instance, value):
    # One cell statement: master, instance name, then pin connections up to ';'
    pattern = re.compile(r"\n(\s*)([A-Za-z0-9_]+)\s+" + re.escape(escaped(instance).rstrip()) + r"\s*\((.*?)\);", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} instances named {instance}")
    match = found[0]
    master = match.group(2)
    if not re.match(r"(DFF|SDF)", master):
        fail(f"{instance} is a {master}, not a flop")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
    outputs = [pin for pin in ("Q", "QN") if pins.get(pin)]
    if len(outputs) != 1:
        fail(f"{instance} ({master}) drives {len(outputs)} of Q and QN")
    pin = outputs[0]
    tie = TIE[(pin, value)]
    name = f"{instance}_held_{value}"
    net = pins[pin] + (" " if pins[pin].startswith("\\") else "")
    replacement = f"\n{match.group(1)}{tie} {escaped(name)}(.{'H' if tie.startswith('TIEHI') else 'L'}({net}));"
    print(f"{instance} ({master}): {pin} net {pins[pin]} tied by {tie}, held at {value}")
    return text[:match.start()] + replacement + text[match.end():]


def set_master(text, instance, master):
    pattern = re.compile(r"\n(\s*)([A-Za-z0-9_]+)(\s+" + re.escape(escaped(instance).rstrip()) + r"\s*\()")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} instances named {instance}")
    match = found[0]
    print(f"{instance}: {match.group(2)} made {master}")
    return text[:match.start(2)] + master + text[match.end(2):]


def remove_output(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"no port {port} in the module header")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text,
                          count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    print(f"output {port} made a wire")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--hold", action="append", default=[], metavar="INSTANCE=VALUE",
                    help="flop instance name as written in the netlist, without the backslash, and 0 or 1")
parser.add_argument("--master", action="append", default=[], metavar="INSTANCE=MASTER",
                    help="another cell with the same pins, for a failing case")
parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()
if len(re.findall(r"\bmodule\b", text)) != 1:
    fail(f"{arguments.netlist} is not a flat netlist of one module")

for item in arguments.hold:
    instance, _, value = item.rpartition("=")
    if value not in ("0", "1") or not instance:
        fail(f"bad --hold {item}")
    text = hold(text, instance, int(value))
for item in arguments.master:
    instance, _, master = item.rpartition("=")
    if not instance or not master:
        fail(f"bad --master {item}")
    text = set_master(text, instance, master)
for port in arguments.remove_output:
    text = remove_output(text, port)

with open(arguments.out, "w") as sink:
    sink.write(text)
