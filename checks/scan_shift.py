#!/usr/bin/env python3
"""Expected length, inversion and clock of every scan chain, for the shift testbench of one level."""

import argparse
import collections
import os
import sys

import netlist
import scan

DOMAINS = {"clk": 0, "ring_clk": 1}
ENGINE_CHAINS = 6
TOP_CHAINS = 4


def own_chains(modules, top, pins, leaf_cells):
    """{index: (flops, inversions, clock)} of a level, with each block's chains still as steps."""
    level, chains = scan.trace(modules, top, pins, leaf_cells)
    result = {}
    for chain in chains:
        if chain["end"] != f"scan_out[{chain['index']}]":
            raise netlist.NetlistError(f"scan_in[{chain['index']}] comes out at {chain['end']}")
        clocks = collections.Counter(level.clock_port(level.inputs[step[1]].get("CLK"))
                                     for step in chain["steps"] if step[0] == "flop")
        result[chain["index"]] = (chain["steps"], chain["inversions"], clocks)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="dpi_engine, or the module name of a cluster top")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--engine-netlist", help="stitched engine netlist, for the cluster")
    parser.add_argument("--engines", type=int, default=8, help="engine slots of a cluster top")
    parser.add_argument("--lef", action="append", required=True, help="LEF files (glob)")
    parser.add_argument("--models", required=True, help="file list of the cell and SRAM models")
    parser.add_argument("--package", required=True, help="the RTL package that gives the chain counts")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        pins = netlist.cell_pins(arguments.lef)
        leaf_cells = {cell for cell in pins if cell != "dpi_engine"}
        netlists = [arguments.netlist]
        engine = {}
        if arguments.level != "dpi_engine":
            if not arguments.engine_netlist:
                raise netlist.NetlistError("the cluster needs --engine-netlist")
            netlists.append(arguments.engine_netlist)
            engine = own_chains(netlist.parse([arguments.engine_netlist]), "dpi_engine", pins, leaf_cells)
        chains = own_chains(netlist.parse([arguments.netlist]), arguments.level, pins, leaf_cells)
        if not os.path.isfile(arguments.models):
            raise netlist.NetlistError(f"missing model list {arguments.models}")
    except netlist.NetlistError as error:
        netlist.fail(f"scan chains not traced: {error}")
    expected = ENGINE_CHAINS if arguments.level == "dpi_engine" else arguments.engines * ENGINE_CHAINS + TOP_CHAINS
    if len(chains) != expected:
        netlist.fail(f"{len(chains)} chains in {arguments.level}, {expected} expected")

    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    print("chain  flops  inverted  clock")
    for index in sorted(chains):
        steps, inversions, clocks = chains[index]
        length = 0
        for step in steps:
            if step[0] == "flop":
                length += 1
            else:
                inner_steps, inner_inversions, inner_clocks = engine[step[2]]
                if any(inner[0] != "flop" for inner in inner_steps):
                    netlist.fail(f"engine chain {step[2]} runs through a block")
                length += len(inner_steps)
                inversions += inner_inversions
                clocks = clocks + inner_clocks
        if len(clocks) != 1 or next(iter(clocks)) not in DOMAINS:
            netlist.fail(f"chain {index} has flops of {dict(clocks)}")
        clock = next(iter(clocks))
        print(f"{index:5}  {length:5}  {'yes' if inversions % 2 else 'no':8}  {clock}")
        lines.append(f"{DOMAINS[clock]:x}_{inversions % 2:x}_{length:04x}")

    expect = os.path.join(arguments.out, "chains.hex")
    with open(expect, "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as output:
        files = [arguments.package] + netlists + open(arguments.models).read().split() + [arguments.testbench]
        output.write("".join(os.path.abspath(path) + "\n" for path in files))
    print(f"chains: {len(lines)}, expectations in {expect}")


if __name__ == "__main__":
    main()
