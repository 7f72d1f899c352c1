#!/usr/bin/env python3
# Workload power tables

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from vcd_samples import Dump, DumpError

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
REGISTER_MASTER = re.compile(r"__s?e?df[a-z]+_[0-9]+$")
CLOCK_GATE_MASTER = re.compile(r"__s?dlclkp_[0-9]+$")
PHYSICAL_MASTER = re.compile(r"__(decap|tapvpwrvgnd|fill|diode)")
MACRO_PREFIX = "sky130_sram"
CLOCK_PORTS = ("clk", "axi_clk")

# Counters of one macro's half share an enable, so they form one group
MERGED_ENTRIES = {"u_hit_writer.occupancy": 32}


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# Netlist

class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        try:
            text = open(path).read()
        except OSError as error:
            raise ReportError(f"cannot read the netlist {path}: {error.strerror}")
        body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
        for statement in body.split(";"):
            self._statement(statement.strip())
        if not self.masters:
            raise ReportError(f"no cell found in the netlist {path}")

    def _statement(self, statement):
        if not statement or statement.startswith(("wire", "endmodule", "assign", "//")):
            return
        if statement.startswith(("input", "output")):
            match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            names = [plain(name) for name in match.group(5).split(",")]
            nets = set()
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    nets.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    nets.add(name)
            if match.group(1) == "input":
                self.inputs.update(nets)
                for net in nets:
                    self.driver[net] = ("<port>", net)
            else:
                self.outputs.update(nets)
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ReportError(f"unparsed netlist statement: {statement[:120]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        self.masters[name] = master
        pins = {}
        for pin, content in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            nets = [plain(item) for item in content.strip().strip("{}").split(",") if item.strip()]
            pins[pin] = nets
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise ReportError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.pins[name] = pins

    def output_nets(self, cell):
        return [net for pin, nets in self.pins[cell].items() if pin in OUTPUT_PINS for net in nets]

    def input_nets(self, cell):
        return [(pin, net) for pin, nets in self.pins[cell].items() if pin not in OUTPUT_PINS for net in nets]


def kind(master):
    if master.startswith(MACRO_PREFIX):
        return "macro"
    if REGISTER_MASTER.search(master):
        return "register"
    if CLOCK_GATE_MASTER.search(master):
        return "gate"
    if PHYSICAL_MASTER.search(master):
        return "physical"
    return "logic"


def read_unannotated(path, netlist):
    """Pins without activity, less those of cells that only the layout has (antenna diodes)."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not any(line.startswith("unannotated") for line in lines):
        raise ReportError(f"{path} holds no annotation summary")
    pins = [plain(line) for line in lines if line.startswith(" ") and "/" in line]
    return [pin for pin in pins if pin.rsplit("/", 1)[0] in netlist.masters]


# Clock trees

def clock_trees(netlist):
    """Level and clock of every tree cell, and the clock of every sink."""
    level = {}
    domain = {}
    for port in CLOCK_PORTS:
        if port not in netlist.inputs:
            raise ReportError(f"the netlist has no clock port {port}")
        frontier = [port]
        depth = 0
        while frontier:
            depth += 1
            following = []
            for net in frontier:
                for cell, pin in netlist.loads.get(net, []):
                    cell_kind = kind(netlist.masters[cell])
                    if cell_kind in ("register", "macro"):
                        if cell_kind == "register" and pin != "CLK":
                            raise ReportError(f"clock {port} reaches {cell} at its data pin {pin}")
                        domain[cell] = port
                        continue
                    if cell_kind == "gate" and pin != "CLK":
                        raise ReportError(f"clock {port} reaches the gate {cell} at {pin}")
                    if cell in level:
                        raise ReportError(f"{cell} hangs on two clock nets")
                    level[cell] = depth
                    domain[cell] = port
                    following.extend(netlist.output_nets(cell))
            frontier = following
    unclocked = [cell for cell, master in netlist.masters.items()
                 if kind(master) == "register" and cell not in domain]
    if unclocked:
        raise ReportError(f"{len(unclocked)} registers hang on no clock tree, {unclocked[0]} first")
    return level, domain


# Units

def top_unit(cell):
    if cell.startswith("spare_"):
        return "spare cells"
    head = cell.split(".", 1)[0]
    return head if head.startswith("u_") and "." in cell else None


def attribute_logic(netlist, kinds, tree_level):
    """Give each logic cell the unit of the nearest register or macro that it feeds."""
    unit = {}
    for cell in netlist.masters:
        if cell in tree_level:
            unit[cell] = "clock tree"
        elif kinds[cell] == "macro":
            unit[cell] = "SRAM macros"
        elif kinds[cell] == "physical":
            unit[cell] = "decap and taps"
        elif cell.startswith("spare_"):
            unit[cell] = "spare cells"
        elif kinds[cell] == "register":
            unit[cell] = top_unit(cell) or "other"

    # Walk back from the data pins of the registers and macros, one logic level at a time
    frontier = {}
    for cell, cell_kind in kinds.items():
        if cell_kind not in ("register", "macro") or cell.startswith("spare_"):
            continue
        owner = top_unit(cell) if cell_kind == "register" else cell.split(".", 1)[0]
        for pin, net in netlist.input_nets(cell):
            source = netlist.driver.get(net, ("<none>",))[0]
            if source in netlist.masters and source not in unit:
                frontier.setdefault(source, Counter())[owner] += 1
    while frontier:
        following = {}
        for cell, votes in frontier.items():
            owner = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            unit[cell] = owner
        for cell in frontier:
            for pin, net in netlist.input_nets(cell):
                source = netlist.driver.get(net, ("<none>",))[0]
                if source in netlist.masters and source not in unit and source not in frontier:
                    following.setdefault(source, Counter())[unit[cell]] += 1
        frontier = following

    # What feeds no register or macro drives ports or nothing
    for cell in netlist.masters:
        unit.setdefault(cell, "ports and unloaded")
    return unit


# Register groups

def register_signal(name, dump):
    base = re.sub(r"\$_.*$", "", name)
    if base in dump.signals:
        return base, 0
    match = re.match(r"(.*)\[(\d+)\]$", base)
    if match and match.group(1) in dump.signals:
        return match.group(1), int(match.group(2))
    return None, None


def group_name(signal):
    for variable, size in MERGED_ENTRIES.items():
        match = re.match(re.escape(variable) + r"\[(\d+)\]$", signal)
        if match:
            first = int(match.group(1)) // size * size
            return f"{variable}[{first}:{first + size - 1}]"
    return signal


def variable_name(group):
    return re.sub(r"\[\d+(:\d+)?\]", "[*]", group)


def register_groups(registers, domain, dump, cell_power, clock_power):
    groups = {}
    unmatched = []
    for cell in registers:
        if cell.startswith("spare_"):
            continue
        signal, bit = register_signal(cell, dump)
        if signal is None:
            unmatched.append(cell)
            continue
        name = group_name(signal)
        group = groups.setdefault(name, {"signals": set(), "cells": [], "domain": domain[cell],
                                         "unit": top_unit(cell) or "other"})
        if group["domain"] != domain[cell]:
            raise ReportError(f"group {name} mixes the clocks {group['domain']} and {domain[cell]}")
        group["signals"].add(signal)
        group["cells"].append(cell)
    if unmatched:
        raise ReportError(f"{len(unmatched)} registers have no signal in the RTL dump, {unmatched[0]} first")

    edges = {port: dump.rising_edges(port) for port in CLOCK_PORTS}
    edge_sets = {port: set(times) for port, times in edges.items()}
    for name, group in groups.items():
        changed = set()
        for signal in group["signals"]:
            changed.update(dump.change_times(signal))
        loads = changed & edge_sets[group["domain"]]
        group["stray"] = len(changed - edge_sets[group["domain"]])
        group["cycles"] = len(edges[group["domain"]])
        group["share"] = len(loads) / group["cycles"]
        group["bits"] = len(group["cells"])
        group["clock_mw"] = sum(clock_power[cell] for cell in group["cells"]) * 1e3
        group["data_mw"] = sum(cell_power[cell]["total"] - clock_power[cell] for cell in group["cells"]) * 1e3
    stray = [name for name, group in groups.items() if group["stray"]]
    if stray:
        raise ReportError(f"{len(stray)} register groups change between clock edges, {stray[0]} first")
    return groups, edges


# SRAM ports

def sram_ports(dump, edges, macros):
    rows = []
    clock_edges = edges["clk"]
    for macro in range(macros):
        layer, bank = divmod(macro, 2)
        write_select = dump.before(f"u_bank_{macro}.write_select_n", clock_edges)
        read_select = dump.before(f"u_bank_{macro}.read_select_n", clock_edges)
        write_request = dump.before("u_hit_writer.wr_en", clock_edges)
        beat = dump.before(f"u_lane_{layer}.beat_valid", clock_edges)
        taken = dump.before(f"u_lane_{layer}.hit{bank}_valid", clock_edges)
        width = dump.width("u_hit_writer.wr_en")
        indices = range(1, len(clock_edges) - 2)
        cycles = len(indices)
        written = read = active_write = active_read = 0
        for index in indices:
            if write_select[index] == "0":
                active_write += 1
                request = write_request[index - 1]
                if request.rjust(width, "0")[width - 1 - macro] == "1":
                    written += 1
            if read_select[index] == "0":
                active_read += 1
                if beat[index + 2] == "1" and taken[index + 2] == "1":
                    read += 1
        rows.append((f"u_bank_{macro}", 0, active_write / cycles, written / cycles))
        rows.append((f"u_bank_{macro}", 1, active_read / cycles, read / cycles))
    return rows


# Tables

def table(header, rows, aligns):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        items = []
        for column, item in enumerate(row):
            if aligns[column] == "r" and index > 0:
                items.append(item.rjust(widths[column]))
            else:
                items.append(item.ljust(widths[column]))
        lines.append("  ".join(items).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.2f}"


def percent(value):
    return f"{100 * value:.1f}" if value >= 0.001 or value == 0 else f"{100 * value:.2f}"


def section(title, mark="-"):
    return f"{title}\n{mark * len(title)}\n\n"


def main():
    parser = argparse.ArgumentParser(description="Tables of the workload power of a routed layout")
    parser.add_argument("--power-dir", required=True, help="folder of the router's power reports")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--rtl-dump", required=True, help="value dump of the RTL workload run")
    parser.add_argument("--allowance-mw", type=float, default=4.0, help="allowance for each SRAM macro")
    parser.add_argument("--reference-mw", type=float, help="total to compare with")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference from the reference, percent")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        print("power: reading the router's reports", flush=True)
        try:
            cells = json.load(open(f"{args.power_dir}/cells.json"))
            registers_clock = json.load(open(f"{args.power_dir}/registers_clock.json"))
            design = json.load(open(f"{args.power_dir}/design.json"))
        except (OSError, ValueError) as error:
            raise ReportError(f"cannot read the power reports in {args.power_dir}: {error}")
        cell_power = {plain(entry["name"]): entry for entry in cells}
        clock_power = {plain(entry["name"]): entry["internal"] + entry["switching"] for entry in registers_clock}
        design_total = design["Total"]["total"]

        print(f"power: reading the netlist {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        missing = [cell for cell in netlist.masters if cell not in cell_power]
        if missing:
            raise ReportError(f"{len(missing)} netlist cells have no power figure, {missing[0]} first")
        unannotated = read_unannotated(f"{args.power_dir}/unannotated.txt", netlist)
        if unannotated:
            raise ReportError(f"{len(unannotated)} pins of netlist cells have no activity from the dump, "
                              f"{unannotated[0]} first")
        kinds = {cell: kind(master) for cell, master in netlist.masters.items()}
        for cell in cell_power:
            kinds.setdefault(cell, "physical")
        registers = [cell for cell, cell_kind in kinds.items() if cell_kind == "register"]
        if set(registers) != set(clock_power):
            raise ReportError("the registers of the clock-only report differ from the netlist's")

        print("power: tracing the clock trees", flush=True)
        tree_level, domain = clock_trees(netlist)
        print(f"power: {len(tree_level)} tree cells, {len(registers)} registers", flush=True)

        # Classes
        classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

        def add(name, count, internal, switching, leakage):
            row = classes[name]
            row[0] += count
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += internal + switching + leakage

        for cell, power in cell_power.items():
            values = (power["internal"], power["switching"], power["leakage"])
            if cell in tree_level:
                add(f"clock tree, {domain[cell]} level {tree_level[cell]}", 1, *values)
            elif kinds[cell] == "register":
                add("register clock pins", 1, clock_power[cell], 0.0, 0.0)
                add("register data", 0, power["internal"] - clock_power[cell], power["switching"], power["leakage"])
            elif kinds[cell] == "macro":
                add("SRAM macros (Liberty)", 1, *values)
            elif kinds[cell] == "physical":
                add("decap and tap cells", 1, *values)
            else:
                add("combinational logic", 1, *values)
        macros = sum(1 for cell_kind in kinds.values() if cell_kind == "macro")
        allowance = args.allowance_mw * 1e-3 * macros
        measured = sum(row[4] for row in classes.values())
        if abs(measured - design_total) > 1e-4 * design_total:
            raise ReportError(f"the cells add up to {measured * 1e3:.3f} mW, the design report gives {design_total * 1e3:.3f} mW")
        add(f"SRAM allowance ({macros} x {args.allowance_mw:g} mW)", 0, 0.0, 0.0, allowance)
        total = measured + allowance

        # Units
        print("power: giving logic to units", flush=True)
        unit = attribute_logic(netlist, kinds, tree_level)
        for cell in cell_power:
            unit.setdefault(cell, "decap and taps")
        units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        for cell, power in cell_power.items():
            row = units[unit[cell]]
            row[0] += 1
            if kinds[cell] == "register":
                row[1] += 1
                row[2] += clock_power[cell]
                row[3] += power["total"] - clock_power[cell]
            else:
                row[4] += power["total"]
            row[5] += power["total"]
        units["SRAM allowance"][4] += allowance
        units["SRAM allowance"][5] += allowance

        # Activity of the RTL
        print(f"power: reading the RTL dump {args.rtl_dump}", flush=True)
        dump = Dump(args.rtl_dump, ["karst_roi_tb", "dut"])
        groups, edges = register_groups(registers, domain, dump, cell_power, clock_power)
        ports = sram_ports(dump, edges, macros)
        print(f"power: {len(groups)} register groups", flush=True)
    except (ReportError, DumpError) as error:
        print(f"power: FAIL, {error}")
        return 1

    # Write the tables
    out = []
    out.append(section("Workload power", "="))
    window = (dump.end_time - dump.start_time) / 1000.0
    out.append(f"Total {total * 1e3:.2f} mW: {measured * 1e3:.2f} mW from the Liberty models and "
               f"{allowance * 1e3:.2f} mW of SRAM allowance. The RTL dump covers {window:.1f} ns, "
               f"{len(edges['clk'])} clk and {len(edges['axi_clk'])} axi_clk cycles.\n\n")
    if args.reference_mw is not None:
        difference = total * 1e3 - args.reference_mw
        out.append(f"Reference {args.reference_mw:.2f} mW, difference {difference:+.2f} mW "
                   f"({100 * difference / args.reference_mw:+.2f}%).\n\n")

    out.append(section("By class"))
    levels = sorted((name for name in classes if name.startswith("clock tree")),
                    key=lambda name: (CLOCK_PORTS.index(name.split()[2]), int(name.split()[-1])))
    order = levels + [
        name for name in ("register clock pins", "register data", "combinational logic",
                          "SRAM macros (Liberty)") if name in classes] + [
        name for name in classes if name.startswith("SRAM allowance")] + [
        name for name in ("decap and tap cells",) if name in classes]
    rows = [(name, classes[name][0] or "", mw(classes[name][1] * 1e3), mw(classes[name][2] * 1e3),
             mw(classes[name][3] * 1e3), mw(classes[name][4] * 1e3), percent(classes[name][4] / total))
            for name in order]
    rows.append(("total", sum(classes[name][0] for name in order), mw(sum(classes[n][1] for n in order) * 1e3),
                 mw(sum(classes[n][2] for n in order) * 1e3), mw(sum(classes[n][3] for n in order) * 1e3),
                 mw(total * 1e3), "100.0"))
    out.append(table(["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"],
                     rows, "lrrrrrr"))
    out.append("\n")

    out.append(section("By unit"))
    rows = [(name, row[0] or "", row[1] or "", mw(row[2] * 1e3) if row[1] else "", mw(row[3] * 1e3) if row[1] else "",
             mw(row[4] * 1e3), mw(row[5] * 1e3), percent(row[5] / total))
            for name, row in sorted(units.items(), key=lambda item: -item[1][5])]
    rows.append(("total", sum(row[0] for row in units.values()), sum(row[1] for row in units.values()),
                 mw(sum(row[2] for row in units.values()) * 1e3), mw(sum(row[3] for row in units.values()) * 1e3),
                 mw(sum(row[4] for row in units.values()) * 1e3), mw(total * 1e3), "100.0"))
    out.append(table(["Unit", "Cells", "Registers", "Clock pins mW", "Register data mW", "Other cells mW",
                      "Total mW", "Share %"], rows, "lrrrrrrr"))
    out.append("\n")

    out.append(section("Register variables"))
    variables = defaultdict(list)
    for name, group in groups.items():
        variables[variable_name(name)].append(group)
    rows = []
    for name, members in sorted(variables.items(), key=lambda item: -sum(g["bits"] for g in item[1])):
        bits = sum(group["bits"] for group in members)
        mean = sum(group["share"] * group["bits"] for group in members) / bits
        rows.append((name, members[0]["unit"], members[0]["domain"], len(members), bits, percent(mean),
                     percent(min(group["share"] for group in members)),
                     percent(max(group["share"] for group in members)),
                     mw(sum(group["clock_mw"] for group in members)),
                     mw(sum(group["data_mw"] for group in members)),
                     mw(sum((1 - group["share"]) * group["clock_mw"] for group in members))))
    out.append(table(["Variable", "Unit", "Clock", "Groups", "Bits", "Mean load %", "Least %", "Most %",
                      "Clock pins mW", "Data mW", "Idle clock pins mW"], rows, "lllrrrrrrrr"))
    out.append("\n")

    out.append(section("Register groups"))
    rows = [(name, group["unit"], group["bits"], percent(group["share"]), mw(group["clock_mw"]), mw(group["data_mw"]),
             mw((1 - group["share"]) * group["clock_mw"]))
            for name, group in sorted(groups.items(), key=lambda item: (-item[1]["bits"], item[0]))]
    out.append(table(["Group", "Unit", "Bits", "Load %", "Clock pins mW", "Data mW", "Idle clock pins mW"],
                     rows, "llrrrrr"))
    out.append("\n")

    out.append(section("SRAM ports"))
    rows = [(name, port, percent(active), percent(access), percent(active - access))
            for name, port, active, access in ports]
    out.append(table(["Macro", "Port", "Select active %", "Access %", "Idle select %"], rows, "lrrrr"))

    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"power: total {total * 1e3:.2f} mW ({measured * 1e3:.2f} mW Liberty, {allowance * 1e3:.2f} mW allowance), "
          f"tables in {args.out}")
    if args.reference_mw is not None:
        difference = total * 1e3 - args.reference_mw
        print(f"power: difference from the reference {args.reference_mw:.2f} mW is {difference:+.2f} mW "
              f"({100 * difference / args.reference_mw:+.2f}%)")
        if abs(difference) > args.tolerance / 100 * args.reference_mw:
            print(f"power: FAIL, the difference is over {args.tolerance:g}%")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
