#!/usr/bin/env python3
"""Scan chain include for the shift testbench."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 7 + ["axi_clk"]
RESET_PORTS = {"clk": "rst_n", "axi_clk": "axi_rst_n"}
CLEAR_PINS = {"RESET_B", "SET_B"}
PASSIVE_PINS = {"SCD", "SCE", "CLK"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO"}
REGISTER = re.compile(r"__s?e?df")
MACRO_OUTPUTS = {"sky130_sram_1kbyte_1rw1r_32x256_8": ("dout0", "dout1")}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"scan_chain_include: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}:{number}: malformed chain line")
            chains.append({
                "index": int(fields[1]),
                "scan_in": fields[2],
                "scan_out": fields[3],
                "clock": fields[4],
                "length": int(fields[5]),
                "cells": [],
            })
        elif line.startswith("  ") and chains:
            chains[-1]["cells"].append(line.strip())
        else:
            fail(f"{path}:{number}: unexpected line")
    return chains


def check_chains(chains):
    if [chain["index"] for chain in chains] != list(range(len(CHAIN_CLOCKS))):
        fail(f"expected chains 0 to {len(CHAIN_CLOCKS) - 1} in order")
    seen = set()
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["clock"] != clock:
            fail(f"chain {index} is on {chain['clock']}, expected {clock}")
        if chain["length"] != len(chain["cells"]) or chain["length"] == 0:
            fail(f"chain {index} lists {len(chain['cells'])} cells under a length of {chain['length']}")
        for cell in chain["cells"]:
            if cell in seen:
                fail(f"{cell} is listed twice")
            seen.add(cell)
    for clock in sorted(set(CHAIN_CLOCKS)):
        if not any(is_sync_stage(cell) for chain, chain_clock in zip(chains, CHAIN_CLOCKS)
                   if chain_clock == clock for cell in chain["cells"]):
            fail(f"no reset synchronizer stage found in the {clock} chains")


# The synchronizer stages are found by instance name, as the stitching step
# finds them to keep a first stage off a chain end.
def is_sync_stage(cell):
    return "reset_sync" in cell.lower()


# Read the kit cells and macros of the netlist
def read_netlist(path):
    instances = {}
    macros = []
    for match in INSTANCE.finditer(path.read_text()):
        master, name, connections = match.groups()
        if master == "module":
            continue
        name = name.lstrip("\\")
        if master in MACRO_OUTPUTS:
            macros.append((name, master))
        elif master.startswith("sky130_fd_sc_hd__"):
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            instances[name] = (master, pins)
        else:
            fail(f"{path}: instance {name} of {master} is neither a kit cell nor a known macro")
    return instances, macros


# Trace a reset port through combinational cells and its own synchronizer, so
# that both the bypass and the synchronized path are followed. A register that
# the trace reaches at its data, enable, clear or set pin is one that the reset
# acts on. One reached only through its clock gate loads its usual input in
# reset and has no reset of its own.
def reset_reach(instances, port):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    reached = {}
    visited = {port}
    pending = [port]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if REGISTER.search(master):
                if pin not in PASSIVE_PINS:
                    reached.setdefault(name, set()).add(pin)
                if not is_sync_stage(name) or pin in PASSIVE_PINS:
                    continue
            for output, driven in pins.items():
                if output in OUTPUT_PINS and driven not in visited:
                    visited.add(driven)
                    pending.append(driven)
    return reached


# The chain list keeps the database's names, where brackets are escaped. In
# the netlist the same name is one escaped identifier, closed by a space.
def netlist_name(cell):
    return "\\" + cell.replace("\\", "") + " "


def write_include(chains, instances, reaches, macros, path, source):
    lines = [
        f"// Generated by scripts/scan_chain_include.py from {source}, do not edit",
        "",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
        + ", ".join(str(chain["length"]) for chain in chains) + "};",
        f"localparam int LONGEST_CHAIN = {max(chain['length'] for chain in chains)};",
        "",
        "task automatic check_chain_cells(input int shifts);",
    ]
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"  check_cell({chain['index']}, {position}, shifts, dut.{netlist_name(cell)}.Q);")
    lines.append("endtask")

    # Domain of each chain and the synchronizer stages
    stages = [(chain["index"], position) for chain in chains
              for position, cell in enumerate(chain["cells"]) if is_sync_stage(cell)]
    domains = ", ".join(str(list(RESET_PORTS).index(clock)) for clock in CHAIN_CLOCKS)
    lines += [
        "",
        f"localparam int CHAIN_DOMAIN [CHAIN_COUNT] = '{{{domains}}};",
        f"localparam int SYNC_STAGE_COUNT = {len(stages)};",
        "localparam int SYNC_STAGE_CHAIN [SYNC_STAGE_COUNT] = '{"
        + ", ".join(str(chain) for chain, _ in stages) + "};",
        "localparam int SYNC_STAGE_POSITION [SYNC_STAGE_COUNT] = '{"
        + ", ".join(str(position) for _, position in stages) + "};",
        "",
        "typedef logic chain_cells_t [CHAIN_COUNT][LONGEST_CHAIN];",
    ]

    # Cell values and names
    lines += ["", "task automatic sample_chain_cells(output chain_cells_t value);"]
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"  value[{chain['index']}][{position}] = dut.{netlist_name(cell)}.Q;")
    lines += ["endtask", "", "task automatic name_chain_cells(output string name [CHAIN_COUNT][LONGEST_CHAIN]);"]
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            lines.append(f'  name[{chain["index"]}][{position}] = "{cell.replace(chr(92), "")}";')

    # Resets that reach each cell, one bit for each domain
    lines += [
        "endtask",
        "",
        "task automatic mark_reset_cells(output logic [1:0] reach [CHAIN_COUNT][LONGEST_CHAIN],",
        "                                output chain_cells_t asynchronous);",
        "  reach = '{default: 2'b00};",
        "  asynchronous = '{default: 1'b0};",
    ]
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            name = cell.replace("\\", "")
            mask = sum(1 << bit for bit, reached in enumerate(reaches) if name in reached)
            if mask:
                lines.append(f"  reach[{chain['index']}][{position}] = 2'b{mask:02b};")
            if any(CLEAR_PINS & reached.get(name, set()) for reached in reaches):
                lines.append(f"  asynchronous[{chain['index']}][{position}] = 1'b1;")
    lines.append("endtask")

    # Macro outputs held unknown
    lines += ["", "task automatic hold_macro_outputs(input bit hold);"]
    for name, master in macros:
        for port in MACRO_OUTPUTS[master]:
            target = f"dut.\\{name} .{port}"
            lines.append(f"  if (hold) force {target} = 'x; else release {target};")
    lines.append("endtask")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", type=Path, help="chain list written by the stitching step")
    parser.add_argument("include", type=Path, help="SystemVerilog include to write")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist whose cells the chains name")
    args = parser.parse_args()

    if not args.chains.is_file():
        fail(f"chain list {args.chains} is missing")
    if not args.netlist.is_file():
        fail(f"netlist {args.netlist} is missing")
    chains = read_chains(args.chains)
    check_chains(chains)
    instances, macros = read_netlist(args.netlist)
    cells = [cell.replace("\\", "") for chain in chains for cell in chain["cells"]]
    missing = [cell for cell in cells if cell not in instances]
    if missing:
        fail(f"{args.netlist}: {len(missing)} chain cells not found, {missing[0]} first")
    reaches = [reset_reach(instances, port) for port in RESET_PORTS.values()]
    write_include(chains, instances, reaches, macros, args.include, args.chains)

    for chain in chains:
        print(f"scan_chain_include: chain {chain['index']} on {chain['clock']}, {chain['length']} cells")
    stages = sum(is_sync_stage(cell) for cell in cells)
    for port, reached in zip(RESET_PORTS.values(), reaches):
        cleared = sum(bool(CLEAR_PINS & reached.get(cell, set())) for cell in cells)
        other = sum(cell in reached for cell in cells) - cleared
        print(f"scan_chain_include: {port} reaches {cleared} clear or set pins and {other} other cells")
    # A clear or set pin that no reset reaches is tied off, as on a spare flip-flop in use
    tied = sum(bool(CLEAR_PINS & instances[cell][1].keys())
               and not any(CLEAR_PINS & reached.get(cell, set()) for reached in reaches) for cell in cells)
    print(f"scan_chain_include: {tied} clear or set pins reached by no reset")
    print(f"scan_chain_include: {stages} reset synchronizer stages, {len(macros)} macros")
    print(f"scan_chain_include: wrote {args.include}")


if __name__ == "__main__":
    main()
