#!/usr/bin/env python3
"""Registers from the ingress port to every engine's link register, and from every result register to the egress port."""

import argparse
import re

import netlist

LIMIT = 6

parser = argparse.ArgumentParser()
parser.add_argument("--cluster", required=True, help="synthesized cluster netlist, engines as instances")
parser.add_argument("--engine", required=True, help="synthesized engine netlist")
parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells and macros (glob)")
parser.add_argument("--engines", type=int, default=8)
parser.add_argument("--top", default="dpi_cluster", help="module name of the cluster top")
arguments = parser.parse_args()

try:
    modules = netlist.parse([arguments.cluster, arguments.engine])
    if arguments.top not in modules:
        raise netlist.NetlistError(f"no module {arguments.top} in {arguments.cluster}")
    pins = netlist.cell_pins(arguments.lef)
    graph = netlist.Graph(modules, arguments.top, pins,
                          lambda cell: re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL|fakeram)", cell) is not None)
except netlist.NetlistError as error:
    netlist.fail(str(error))

engines = sorted({path.split("/")[0] for path in graph.cells if "/" in path})
if len(engines) != arguments.engines:
    netlist.fail(f"{len(engines)} engine instances, expected {arguments.engines}")


def slot_of(instance):
    match = re.search(r"(\d+)\D*$", instance)
    if not match:
        netlist.fail(f"no slot number in {instance}")
    return int(match.group(1))


failed = False

# Ingress to each engine's link input register, for each 64-bit half
print("ingress to link register, registers passed (limit 6)")
print("slot  low_half  high_half")
for instance in engines:
    slot = slot_of(instance)
    counts = []
    for bit in (0, 64):
        found = graph.registers_to([f"in_data[{bit}]"], lambda path, instance=instance: path.startswith(instance + "/") and "link_in" in path)
        if not found:
            netlist.fail(f"in_data[{bit}] reaches no link register of {instance}")
        counts.append(min(found.values()))
    print(f"{slot:4}  {counts[0]:8}  {counts[1]:9}")
    failed |= max(counts) > LIMIT

# Each result register to the egress port
print("result register to out_data, registers passed (limit 6)")
print("slot  count")
for instance in engines:
    slot = slot_of(instance)
    starts = [net for path, nets in graph.outputs.items() if path.startswith(instance + "/") and "match_report" in path
              and netlist.re.match(r"(DFF|SDF)", graph.cells[path]) for net in nets]
    if not starts:
        netlist.fail(f"no result register in {instance}")
    found = graph.registers_to(starts, lambda path: "/" not in path and re.search(r"merge\.(out|skid)_data", path) is not None)
    reach = [count for path, count in found.items()]
    if not reach:
        netlist.fail(f"the result registers of {instance} reach no egress register")
    count = min(reach) + 1
    print(f"{slot:4}  {count:5}")
    failed |= count > LIMIT

print("FAIL latency over the limit" if failed else "PASS latency")
raise SystemExit(1 if failed else 0)
