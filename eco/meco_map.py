#!/usr/bin/env python3
"""Metal-only patch mapping"""

import argparse
import bisect
import itertools
import json
import math
import os
import random
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SLOW_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}
HELD_LAYERS = {"met4", "met5", "via3", "via4"}
DELAY_BUFFERS = 4
READ_CHOICES = 3
FLAG_CHOICES = 6
WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Slew estimate of a tapped net at the slow corner
# The router's patch wires on met1 to met3 extracted to 0.25 to 0.37 fF per um
# of Manhattan distance at the slow corner. With 0.3 fF/um and a 0.3 ns input
# transition the estimate came within a quarter of the timed slew on the nets
# of the release 1.4 patch, so a tap is taken only below 0.8 of the 1.0 ns limit.
WIRE_CAP = 0.3e-3
INPUT_SLEW = 0.3
SLEW_BUDGET = 0.8


class MappingError(Exception):
    pass


def note(text):
    print(f"meco-map: {text}", flush=True)


def read_liberty(path):
    """Return each cell's output functions and input pins"""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n    cell \("(\w+)"\) \{(.*?)(?=\n    cell \(|\Z)', text, re.S):
        functions = {}
        inputs = set()
        for pin in re.finditer(r'\n        pin \("(\w+)"\) \{(.*?)\n        \}', match.group(2), re.S):
            direction = re.search(r'direction : "(\w+)"', pin.group(2))
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            if direction and direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                inputs.add(pin.group(1))
        cells[match.group(1)] = (functions, inputs)
    return cells


def read_drive(path):
    """Return each cell's input capacitances and output transition tables"""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n    cell \("(\w+)"\) \{(.*?)(?=\n    cell \(|\Z)', text, re.S):
        capacitances = {}
        tables = {}
        for pin in re.finditer(r'\n        pin \("(\w+)"\) \{(.*?)\n        \}', match.group(2), re.S):
            direction = re.search(r'direction : "(\w+)"', pin.group(2))
            if not direction:
                continue
            if direction.group(1) == "input":
                capacitances[pin.group(1)] = float(re.search(r"capacitance : ([0-9.eE+-]+);", pin.group(2)).group(1))
                continue
            found = re.findall(r'(?:rise|fall)_transition \("\w+"\) \{\s*index_1\("([^"]*)"\);\s*'
                               r'index_2\("([^"]*)"\);\s*values\((.*?)\);', pin.group(2), re.S)
            tables[pin.group(1)] = [([float(value) for value in slews.split(",")],
                                     [float(value) for value in loads.split(",")],
                                     [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)])
                                    for slews, loads, rows in found]
        cells[match.group(1)] = (capacitances, tables)
    return cells


def lookup(table, slew, load):
    """Interpolate a liberty table, straight on past its last index"""
    slews, loads, values = table

    def between(points, value):
        index = min(max(bisect.bisect_left(points, value), 1), len(points) - 1)
        return index - 1, (value - points[index - 1]) / (points[index] - points[index - 1])

    row, row_part = between(slews, slew)
    column, column_part = between(loads, load)
    low, high = [values[index][column] + (values[index][column + 1] - values[index][column]) * column_part
                 for index in (row, row + 1)]
    return low + (high - low) * row_part


def read_def(path):
    """Return components, nets with their pins and wiring layers, and the DEF unit"""
    components = {}
    nets = {}
    unit = None
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    components[found.group(1)] = (found.group(2), int(found.group(3)) / unit, int(found.group(4)) / unit)
            else:
                head, _, wiring = text.partition("+")
                name = head.split()[1]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                layers = set(re.findall(r"\b(met[1-5]|li1)\b", wiring))
                for via in re.findall(r"\b(L1M1|M1M2|M2M3|M3M4|M4M5)_\w+", wiring):
                    layers.add({"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}[via])
                nets[name] = {"pins": pins, "layers": layers}
    if unit is None or not components or not nets:
        raise MappingError(f"{path} has no units, components or nets")
    return components, nets


class Netlist:
    def __init__(self, components, nets, liberty, drive):
        self.components = components
        self.nets = nets
        self.liberty = liberty
        self.drive = drive
        self.driver = {}
        self.pin_net = {}
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                self.pin_net[(instance, pin)] = name
                if instance == "PIN":
                    continue
                master = components[instance][0]
                if master in liberty and pin in liberty[master][0]:
                    self.driver[name] = (instance, pin)
                elif master not in liberty and pin.startswith("dout"):
                    self.driver[name] = (instance, pin)
        self.values = {}
        self.wire_caps = {}

    def master(self, instance):
        return self.components[instance][0]

    def place(self, instance):
        return self.components[instance][1:]

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def value(self, net):
        """Simulate a net on random patterns; registers, macros and ports are free"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            function = None
            if driver:
                functions = self.liberty.get(self.master(driver[0]), ({}, set()))[0]
                function = functions.get(driver[1])
            if function is None or "IQ" in function:
                self.values[current] = random.getrandbits(WIDTH)
                stack.pop()
                continue
            instance = driver[0]
            inputs = self.liberty[self.master(instance)][1]
            missing = []
            arguments = {}
            for pin in inputs:
                source = self.net_of(instance, pin)
                if source is None:
                    continue
                if source in self.values:
                    arguments[pin] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace("!", "~")
            for name in re.findall(r"[A-Za-z_]\w*", expression):
                if name not in arguments:
                    arguments[name] = random.getrandbits(WIDTH)
            if expression.strip() in ("0", "1"):
                result = MASK if expression.strip() == "1" else 0
            else:
                result = eval(expression, {}, arguments) & MASK
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def nets_with(self, value):
        return [net for net, known in self.values.items() if known == value]

    def tap_slew(self, net, gained, lost=()):
        """Estimate a net's slow-corner transition once it gains and loses pins

        The net's own wire is taken from its extracted capacitance where the
        revision's extraction holds the net, else as the half perimeter of its
        cells, and each gained pin adds a branch from the nearest of them.
        """
        instance, output = self.driver[net]
        pins = [pin for pin in self.nets[net]["pins"] if pin[0] != "PIN" and pin not in lost]
        places = [self.place(name) for name, _ in pins]
        length = 0.0
        if net in self.wire_caps and not lost:
            load = self.wire_caps[net]
        else:
            load = 0.0
            length = (max(x for x, _ in places) - min(x for x, _ in places)
                      + max(y for _, y in places) - min(y for _, y in places))
        for name, pin in pins + list(gained):
            load += self.drive.get(self.master(name), ({}, {}))[0].get(pin, 0.0)
        for name, _ in gained:
            x, y = self.place(name)
            length += min(abs(x - other_x) + abs(y - other_y) for other_x, other_y in places)
        load += WIRE_CAP * length
        tables = self.drive.get(self.master(instance), ({}, {}))[1].get(output)
        if not tables:
            raise MappingError(f"no transition table for {self.master(instance)} {output}")
        return max(lookup(table, INPUT_SLEW, load) for table in tables)

    def new_net_slew(self, driver, sinks):
        """Estimate the slow-corner transition of a new net from a spare's output"""
        instance, output = driver
        x, y = self.place(instance)
        load = 0.0
        for name, pin in sinks:
            sink_x, sink_y = self.place(name)
            load += self.drive.get(self.master(name), ({}, {}))[0].get(pin, 0.0)
            load += WIRE_CAP * (abs(sink_x - x) + abs(sink_y - y))
        tables = self.drive.get(self.master(instance), ({}, {}))[1].get(output)
        if not tables:
            raise MappingError(f"no transition table for {self.master(instance)} {output}")
        return max(lookup(table, INPUT_SLEW, load) for table in tables)


def read_wire_caps(path):
    # Wire capacitance of every net from a SPEF without pin capacitance, in pF
    names = {}
    caps = {}
    wire_only = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN_FLOW"):
                wire_only = "PIN_CAP NONE" in line
            elif line.startswith("*D_NET "):
                _, name, cap = line.split()
                caps[names.get(name, name)] = float(cap)
            elif line.startswith("*") and not caps:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if not wire_only:
        raise MappingError(f"{path} does not state that its nets leave out pin capacitance")
    if not caps:
        raise MappingError(f"{path} holds no nets")
    return caps


def find_instance(netlist, pattern):
    found = [name for name in netlist.components if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise MappingError(f"{len(found)} cells match {pattern}")
    return found[0]


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def net_reach(netlist, net, point):
    """Least distance from a point to a cell on the net"""
    places = [netlist.place(instance) for instance, _ in netlist.nets[net]["pins"] if instance != "PIN"]
    return min(distance(place, point) for place in places)


def pick_net(netlist, label, value, sink, quiet=False):
    """Take the nearest net of a function that can drive one more pin

    A tapped net keeps its wires and only gains a branch, so its layers do
    not matter here. A net whose driver would pass the slew budget with the
    branch is skipped, so a weak driver is never stretched to a cluster.
    """
    point = netlist.place(sink[0])
    values = value if isinstance(value, tuple) else (value,)
    candidates = []
    for net in (net for known in values for net in netlist.nets_with(known)):
        if net not in netlist.nets or net not in netlist.driver:
            continue
        candidates.append((net_reach(netlist, net, point), net))
    if not candidates:
        raise MappingError(f"no net carries {label}")
    candidates.sort()
    for reach, net in candidates:
        instance, _ = netlist.driver[net]
        try:
            slew = netlist.tap_slew(net, [sink])
        except MappingError as error:
            if not quiet:
                note(f"{label}: skipping {net}, {error}")
            continue
        if slew > SLEW_BUDGET:
            if quiet:
                continue
            note(f"{label}: skipping {net}, its {netlist.master(instance)} would reach about {slew:.2f} ns "
                 f"over {reach:.0f} um")
            continue
        if quiet:
            return net
        note(f"{label}: {net}, driven by {netlist.master(instance)}, {reach:.0f} um from the spares, "
             f"about {slew:.2f} ns, {len(candidates)} nets carry it")
        return net
    raise MappingError(f"every net that carries {label} would pass {SLEW_BUDGET} ns of slew at {sink[0]}")


def cluster_box(netlist, cluster):
    # Box round a cluster's logic cells, 3 um out, in um
    points = [netlist.place(spare) for kind, spare in cluster.items() if kind not in ("flop", "tie", "buf")]
    return (min(x for x, _ in points) - 3.0, min(y for _, y in points) - 3.0,
            max(x for x, _ in points) + 6.0, max(y for _, y in points) + 6.0)


def kept_wiring(path, boxes):
    """Pieces of met1 and met2 wire that touch each box, per um2 of the box"""
    unit = None
    counts = dict.fromkeys(boxes, 0)
    in_nets = False
    piece = re.compile(r"(?:ROUTED|NEW) (met1|met2) (?:\d+ )?\( (\d+) (\d+) (?:\d+ )?\)(?: \( (\*|\d+) (\*|\d+) (?:\d+ )?\))?")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for found in piece.finditer(line):
                    x1, y1 = int(found.group(2)) / unit, int(found.group(3)) / unit
                    x2 = x1 if found.group(4) in (None, "*") else int(found.group(4)) / unit
                    y2 = y1 if found.group(5) in (None, "*") else int(found.group(5)) / unit
                    for name, (x0, y0, x3, y3) in boxes.items():
                        if max(x1, x2) >= x0 and min(x1, x2) <= x3 and max(y1, y2) >= y0 and min(y1, y2) <= y3:
                            counts[name] += 1
    if unit is None:
        raise MappingError(f"no units in {path}")
    return {name: counts[name] / ((x3 - x0) * (y3 - y0)) for name, (x0, y0, x3, y3) in boxes.items()}


def read_exclusions(path):
    # Spare names, one a line, with # comments
    if path is None:
        return set()
    names = set()
    with open(path) as lines:
        for line in lines:
            words = line.split("#")[0].split()
            if words:
                names.add(words[0])
    return names


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[4], "length": int(words[5]), "cells": []})
        else:
            chains[-1]["cells"].append(words[0])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--exclude", help="spare cells that the stage may not use, one name a line")
    parser.add_argument("--spef", help="the revision's extraction at the slow corner, for the wire of tapped nets")
    arguments = parser.parse_args()
    random.seed(1)

    note(f"reading {arguments.def_file}")
    components, nets = read_def(arguments.def_file)
    netlist = Netlist(components, nets, read_liberty(LIBERTY), read_drive(SLOW_LIBERTY))
    note(f"{len(components)} cells, {len(nets)} nets")
    if arguments.spef:
        netlist.wire_caps = read_wire_caps(arguments.spef)
        known = sum(1 for net in nets if net in netlist.wire_caps)
        note(f"read the wire capacitance of {known} of {len(nets)} nets from {arguments.spef}")

    # Simulate every net on random patterns
    # Address bits are mostly low, so that group 0 comes up often enough to
    # tell its decode from a constant.
    for bit in range(12):
        netlist.values[f"s_axi_araddr[{bit}]"] = sum(1 << index for index in range(WIDTH) if random.random() < 0.12)
    for net in netlist.nets:
        netlist.value(net)

    # Find the register file's anchors by name
    read_register = find_instance(netlist, r"u_axi_regs\.s_axi_rdata\\\[1\\\]\$\S+")
    counter_register = find_instance(netlist, r"u_axi_regs\.hit_drops_q\\\[0\\\]\$\S+")
    ready_register = find_instance(netlist, r"u_axi_regs\.s_axi_arready\$\S+")
    strobe_register = find_instance(netlist, r"u_axi_regs\.clear_strobe_q\$\S+")
    phase_register = find_instance(netlist, r"u_axi_regs\.axi_phase_q\$\S+")
    seen_register = find_instance(netlist, r"u_axi_regs\.phase_seen_q\$\S+")
    reset_register = find_instance(netlist, r"u_core_reset_sync\.stage2_q\$\S+")

    # Find the fire mux behind the read register's hold buffers
    # The first logic cell is the fire mux. As an a22o it is (A1 & A2) | (B1 & B2),
    # one pair with the register's own output and the other with the read fire
    # and the read data.
    net = netlist.net_of(read_register, "D")
    hold_buffers = []
    while True:
        instance, pin = netlist.driver[net]
        if not re.match(r"sky130_fd_sc_hd__(clkdlybuf|dlygate|dlymetal|clkbuf|buf)", netlist.master(instance)):
            break
        hold_buffers.append(instance)
        net = netlist.net_of(instance, "A")
    fire_mux = instance
    read_output = netlist.net_of(read_register, "Q")
    fire = netlist.value(netlist.net_of(ready_register, "Q")) & netlist.value("s_axi_arvalid")
    if netlist.master(fire_mux) in ("sky130_fd_sc_hd__a22o_1", "sky130_fd_sc_hd__a22o_2"):
        pairs = {"A": ("A1", "A2"), "B": ("B1", "B2")}
        data_pin = None
        for side, pins in pairs.items():
            pin_nets = [netlist.net_of(fire_mux, pin) for pin in pins]
            if read_output in pin_nets:
                continue
            for pin, pin_net in zip(pins, pin_nets):
                if netlist.value(pin_net) != fire:
                    data_pin = pin
        if data_pin is None:
            raise MappingError(f"no read data pin on {fire_mux}")
        read_data = netlist.value(netlist.net_of(fire_mux, data_pin))
        data_source = f"{netlist.net_of(fire_mux, data_pin)} at {data_pin}"
        data_load = (fire_mux, data_pin)
        fire_output = netlist.net_of(fire_mux, "X")
        output_pin = "X"

    # Take the NAND form of the fire mux as well
    # Synthesis can build the mux as nand2(o21ai(A1, A2, fire), nand2(Q, hold)), where
    # A1 | A2 is the read data. Its output has the same function as the a22o's.
    elif re.match(r"sky130_fd_sc_hd__nand2_\d$", netlist.master(fire_mux)):
        data_cell = None
        hold_cell = None
        for pin in ("A", "B"):
            driver, _ = netlist.driver.get(netlist.net_of(fire_mux, pin), (None, None))
            if driver is None:
                continue
            master = netlist.master(driver)
            if re.match(r"sky130_fd_sc_hd__o21ai_\d$", master) and netlist.value(netlist.net_of(driver, "B1")) == fire:
                data_cell = driver
            elif re.match(r"sky130_fd_sc_hd__nand2_\d$", master) and read_output in (
                    netlist.net_of(driver, "A"), netlist.net_of(driver, "B")):
                hold_cell = driver
        if data_cell is None or hold_cell is None:
            raise MappingError(f"{read_register} D comes from {fire_mux}, a nand2 that is not the fire mux")
        read_data = netlist.value(netlist.net_of(data_cell, "A1")) | netlist.value(netlist.net_of(data_cell, "A2"))
        data_source = f"A1 | A2 of {data_cell}"
        data_load = (data_cell, "A1")
        fire_output = netlist.net_of(fire_mux, "Y")
        output_pin = "Y"
    else:
        raise MappingError(f"{read_register} D comes from {netlist.master(fire_mux)}, not the fire mux")
    if netlist.value(fire_output) != (fire & read_data) | (~fire & netlist.value(read_output) & MASK):
        raise MappingError(f"{fire_mux} is not the fire mux of {read_register}")
    read_loads = [pin for pin in netlist.nets[fire_output]["pins"] if pin != (fire_mux, output_pin)]
    if len(read_loads) != 1:
        raise MappingError(f"fire mux output {fire_output} drives {len(read_loads)} pins, not one")
    read_load = read_loads[0]
    note(f"fire mux of STATUS[1]: {fire_mux}, read data {data_source}, output {fire_output} into "
         f"{read_load[0]}/{read_load[1]}, {len(hold_buffers)} hold buffers ahead of the register")

    # Find where the STATUS term joins the read data
    # The term is ORed into the read data ahead of the fire mux, which passes
    # it in a read fire only. The net that gives up its load pin is routed
    # again, so where it has wire on the held layers the join moves up through
    # the buffers ahead of it. On the release 1.6 layout both the fire mux's
    # output and its read data input use met4 in the crowded corner by the
    # AXI ports, and the join lies at the input of a hold delay cell.
    data_buffers = []
    data_net = netlist.net_of(*data_load)
    while netlist.nets[data_net]["layers"] & HELD_LAYERS:
        instance, _ = netlist.driver[data_net]
        loads = [pin for pin in netlist.nets[data_net]["pins"] if pin[0] != instance]
        if not re.match(r"sky130_fd_sc_hd__(clkdlybuf|dlygate|dlymetal|clkbuf|buf)", netlist.master(instance)) \
                or len(loads) != 1:
            raise MappingError(f"read data net {data_net} has wire on the held layers and no buffer ahead of it")
        data_buffers.append(instance)
        data_load = (instance, "A")
        data_net = netlist.net_of(instance, "A")
    note(f"STATUS term joins the read data {data_net} at {data_load[0]}/{data_load[1]}, "
         f"behind {len(data_buffers)} buffers")

    # Simulate the read decode and the counters' clear
    address = [netlist.values[f"s_axi_araddr[{bit}]"] for bit in range(12)]
    group_zero = MASK
    for bit in range(4, 12):
        group_zero &= ~address[bit]
    test_mode = netlist.value("test_mode")
    core_reset = (test_mode & netlist.value("rst_n")) | (~test_mode & netlist.value(netlist.net_of(reset_register, "Q")))
    clear = netlist.value(netlist.net_of(strobe_register, "Q")) & (
        netlist.value(netlist.net_of(phase_register, "Q")) ^ netlist.value(netlist.net_of(seen_register, "Q")))
    keep = core_reset & ~clear & MASK

    # Pick the nearest clusters
    clusters = {}
    for name, (master, x, y) in components.items():
        found = re.fullmatch(r"(spare_\d+_\d+)_(\w+)", name)
        if found:
            clusters.setdefault(found.group(1), {})[found.group(2)] = name
    counter_place = netlist.place(counter_register)
    mux_place = netlist.place(fire_mux)
    # Put the flag beside the read cluster, whatever the counters' place
    # The flag's drive-1 output feeds the STATUS term and the next scan
    # register, while the drop strobe and the clear come from strong drivers
    # that can carry a long wire.
    # Take the least crowded of the clusters nearest the fire mux
    # The read cluster's pins take five new or tapped nets, and the stage's
    # router found no clean way into them where kept wires crowd the cluster.
    nearest = sorted(clusters, key=lambda cluster: distance(netlist.place(clusters[cluster]["aoi21"]), mux_place))
    crowding = kept_wiring(arguments.def_file, {cluster: cluster_box(netlist, clusters[cluster])
                                                for cluster in nearest[:READ_CHOICES]})
    # A cluster that a read tap, the read data or the join could not reach within the slew budget is no choice.
    choices = []
    for cluster in nearest[:READ_CHOICES]:
        spares = clusters[cluster]
        taps = [("read group not 0", ~group_zero & MASK, (spares["nor2"], "B")),
                ("read address bit 2", address[2], (spares["nor2"], "A")),
                ("read address bit 3", address[3], (spares["nand2"], "A"))]
        try:
            for label, value, sink in taps:
                pick_net(netlist, label, value, sink, quiet=True)
            reachable = (netlist.tap_slew(data_net, [(spares["aoi21"], "B1")], [data_load]) <= SLEW_BUDGET
                         and netlist.new_net_slew((spares["inv"], "Y"), [data_load]) <= SLEW_BUDGET)
        except MappingError:
            reachable = False
        if reachable:
            choices.append(cluster)
        note(f"read cluster choice {cluster}: {distance(netlist.place(spares['aoi21']), mux_place):.0f} um "
             f"from the fire mux, {crowding[cluster]:.2f} kept met1 and met2 pieces per um2, "
             f"{'every tap' if reachable else 'not every tap'} within the slew budget")
    if not choices:
        raise MappingError("no cluster near the fire mux has every read tap within the slew budget")
    # Take the flag cluster nearest the read cluster that the strobe reaches
    # The drop strobe is the product of the hit writer's entry_valid and
    # entry_count[2], or the counter's inverted strobe through the cluster's
    # inverter on both inputs of the a21oi's AND. A net of the strobe can come
    # from a weak driver beside the counters, which a tap from the cluster
    # nearest the read cluster would stretch past the slew budget, so the flag
    # takes the nearest cluster that the strobe and its own output both reach.
    valid = netlist.value(netlist.net_of(find_instance(netlist, r"u_hit_writer\.entry_valid\$\S+"), "Q"))
    count = netlist.value(netlist.net_of(find_instance(netlist, r"u_hit_writer\.entry_count\\\[2\\\]\$\S+"), "Q"))

    def strobe_taps(spares, quiet):
        try:
            return {"entry_count": pick_net(netlist, "drop strobe or entry count bit 2", (valid & count, count),
                                            (spares["aoi21"], "A2"), quiet),
                    "entry_valid": pick_net(netlist, "entry valid", valid, (spares["aoi21"], "A1"), quiet)}
        except MappingError as error:
            if not quiet:
                note(f"{error}, so the flag takes the inverted strobe through {spares['inv']}")
            return {"strobe_n": pick_net(netlist, "inverted drop strobe", ~(valid & count) & MASK,
                                         (spares["inv"], "A"), quiet)}

    # Take the least crowded of the flag clusters that serve, as for the read
    # cluster, since the flag's new nets also need a way into the pins.
    def flag_choice(read_cluster):
        read_point = netlist.place(clusters[read_cluster]["aoi21"])
        candidates = sorted((cluster for cluster in clusters if cluster != read_cluster and "flop" in clusters[cluster]),
                            key=lambda cluster: distance(netlist.place(clusters[cluster]["flop"]), read_point))[:FLAG_CHOICES]
        unknown = {cluster: cluster_box(netlist, clusters[cluster]) for cluster in candidates if cluster not in crowding}
        if unknown:
            crowding.update(kept_wiring(arguments.def_file, unknown))
        served = []
        for cluster in candidates:
            spares = clusters[cluster]
            buffered = False
            try:
                strobe_taps(spares, quiet=True)
                flag_slew = netlist.new_net_slew((spares["flop"], "Q"),
                                                 [(spares["aoi21"], "B1"), (clusters[read_cluster]["nand2"], "B")])
                if flag_slew > SLEW_BUDGET and "buf" in spares:
                    buffered = True
                    flag_slew = max(netlist.new_net_slew((spares["flop"], "Q"), [(spares["aoi21"], "B1"), (spares["buf"], "A")]),
                                    netlist.new_net_slew((spares["buf"], "X"), [(clusters[read_cluster]["nand2"], "B")]))
            except MappingError as error:
                note(f"flag cluster choice {cluster} for {read_cluster}: {error}")
                continue
            if flag_slew > SLEW_BUDGET:
                note(f"flag cluster choice {cluster} for {read_cluster}: the flag would reach about {flag_slew:.2f} ns there")
                continue
            note(f"flag cluster choice {cluster} for {read_cluster}: "
                 f"{distance(netlist.place(spares['flop']), read_point):.0f} um off, "
                 f"{crowding[cluster]:.2f} kept met1 and met2 pieces per um2, "
                 f"the strobe within the slew budget, the flag about {flag_slew:.2f} ns there"
                 f"{' through the cluster buffer' if buffered else ''}")
            served.append((crowding[cluster], cluster, buffered))
        if not served:
            return None, False
        _, cluster, buffered = min(served)
        return cluster, buffered

    # Take the least crowded read cluster that a flag cluster serves
    # The flag's drive-1 output passes its cluster's buffer to the read
    # cluster where it would reach it too slowly.
    flop_cluster = None
    for read_cluster in sorted(choices, key=lambda cluster: crowding[cluster]):
        flop_cluster, flag_buffered = flag_choice(read_cluster)
        if flop_cluster is not None:
            break
    if flop_cluster is None:
        raise MappingError(f"no read cluster has a flag cluster among its {FLAG_CHOICES} nearest that takes the strobe "
                           f"and reaches it within the slew budget")
    read_point = netlist.place(clusters[read_cluster]["aoi21"])
    # Pick the hold delay of the STATUS term
    # The term joins the read data ahead of the read path's hold buffers, so a
    # delay cell among them delays the term as well. Where no delay cell lies
    # between the fire mux and the register, s_axi_araddr[3] can reach the
    # register too soon at the fast corner, so there the term passes four
    # spare buffers, about 0.3 ns at the fast corner: those of the read and
    # flag clusters and of the clusters nearest the read cluster, or of the
    # read cluster and three others where the flag takes its own buffer.
    delay_cells = [buffer for buffer in hold_buffers + data_buffers
                   if re.match(r"sky130_fd_sc_hd__(clkdlybuf|dlygate|dlymetal)", netlist.master(buffer))]
    delay_clusters = []
    if not delay_cells:
        first = [read_cluster] if flag_buffered else [read_cluster, flop_cluster]
        delay_clusters = first + sorted(
            (cluster for cluster in clusters if cluster not in (read_cluster, flop_cluster) and "buf" in clusters[cluster]),
            key=lambda cluster: distance(netlist.place(clusters[cluster]["buf"]), read_point))[:DELAY_BUFFERS - len(first)]
        if len(delay_clusters) != DELAY_BUFFERS:
            raise MappingError(f"only {len(delay_clusters)} spare buffers for the STATUS delay")

        # Chain the buffers in the order whose longest hop is shortest, from the
        # read cluster's term and back to its OR gate, since a drive-2 buffer
        # reached 0.98 ns of slew at the slow corner over a hop of 380 um.
        def hops(order):
            points = [netlist.place(clusters[cluster]["buf"]) for cluster in order] + [read_point]
            lengths = [distance(first, second) for first, second in zip(points, points[1:])]
            return max(lengths), sum(lengths)
        delay_clusters = [read_cluster] + list(min(itertools.permutations(delay_clusters[1:]),
                                                   key=lambda rest: hops([read_cluster] + list(rest))))
        note(f"STATUS delay hops: longest {hops(delay_clusters)[0]:.0f} um, {hops(delay_clusters)[1]:.0f} um in all")
        for cluster in (cluster for cluster in delay_clusters if cluster not in (read_cluster, flop_cluster)):
            spare = clusters[cluster]["buf"]
            for pin in netlist.liberty.get(netlist.master(spare), ({}, set()))[0]:
                if netlist.net_of(spare, pin):
                    raise MappingError(f"spare {spare} drives {netlist.net_of(spare, pin)}")
        note("STATUS delay: " + ", ".join(clusters[cluster]["buf"] for cluster in delay_clusters))
    else:
        note(f"STATUS delay: the hold buffer {delay_cells[0]} ({netlist.master(delay_cells[0])}), no spare buffer")
    for cluster in (flop_cluster, read_cluster):
        for kind, spare in clusters[cluster].items():
            if kind == "tie":
                continue
            for pin in netlist.liberty.get(netlist.master(spare), ({}, set()))[0]:
                if netlist.net_of(spare, pin):
                    raise MappingError(f"spare {spare} drives {netlist.net_of(spare, pin)}")
    # Take an excluded spare from the nearest cluster that has one free
    # A spare whose pins lie under kept wires cannot be reached by the stage's
    # router, which is seen only once the stage has routed the layout.
    excluded = read_exclusions(arguments.exclude)
    roles = {kind: (flop_cluster, kind) for kind in ("flop", "aoi21", "nor2")}
    if flag_buffered:
        roles["flag_buf"] = (flop_cluster, "buf")
    roles.update({f"read_{kind}": (read_cluster, kind) for kind in ("nor2", "inv", "nand2", "aoi21", "mux2")})
    for role, (cluster, kind) in list(roles.items()):
        if clusters[cluster][kind] not in excluded:
            continue
        taken = {clusters[used][used_kind] for used, used_kind in roles.values()}
        others = [other for other in clusters if kind in clusters[other] and clusters[other][kind] not in excluded
                  and clusters[other][kind] not in taken
                  and not any(netlist.net_of(clusters[other][kind], pin)
                              for pin in netlist.liberty.get(netlist.master(clusters[other][kind]), ({}, set()))[0])]
        if not others:
            raise MappingError(f"no free {kind} for {role} in place of {clusters[cluster][kind]}")
        other = min(others, key=lambda other: distance(netlist.place(clusters[other][kind]),
                                                       netlist.place(clusters[cluster][kind])))
        note(f"{role}: {clusters[cluster][kind]} is excluded, {clusters[other][kind]} instead, "
             f"{distance(netlist.place(clusters[other][kind]), netlist.place(clusters[cluster][kind])):.0f} um away")
        roles[role] = (other, kind)
    note(f"flag cluster {flop_cluster} ({distance(netlist.place(clusters[flop_cluster]['flop']), counter_place):.0f} um from {counter_register})")
    note(f"read cluster {read_cluster} ({distance(read_point, mux_place):.0f} um from {fire_mux})")

    # Find the nets that the patch taps
    # The counters clear on reset or a clear strobe. With entry_valid at A1, a
    # net of the strobe itself serves at A2 as well, which spares a branch
    # across a macro row where entry_count[2] lies far off.
    flag_spares = {kind: clusters[cluster][kind] for role, (cluster, kind) in roles.items() if not role.startswith("read_")}
    read_spares = {kind: clusters[cluster][kind] for role, (cluster, kind) in roles.items() if role.startswith("read_")}
    strobe_nets = strobe_taps({**clusters[flop_cluster], **flag_spares}, quiet=False)
    if "strobe_n" in strobe_nets:
        if clusters[flop_cluster]["inv"] in excluded:
            raise MappingError(f"the flag cluster's inverter {clusters[flop_cluster]['inv']} is excluded")
        roles["inv"] = (flop_cluster, "inv")
    clear_net = pick_net(netlist, "counters cleared (reset or clear)", ~keep & MASK, (flag_spares["nor2"], "A"))
    group_net = pick_net(netlist, "read group not 0", ~group_zero & MASK, (read_spares["nor2"], "B"))
    address_nets = [pick_net(netlist, f"read address bit {bit}", address[bit], (read_spares[kind], "A"))
                    for bit, kind in ((2, "nor2"), (3, "nand2"))]

    # Check that the read data reaches the read cluster and the join its load
    slew = netlist.tap_slew(data_net, [(read_spares["aoi21"], "B1")], [data_load])
    join_slew = netlist.new_net_slew((read_spares["inv"], "Y"), [data_load])
    if max(slew, join_slew) > SLEW_BUDGET:
        raise MappingError(f"the read data {data_net} would reach about {slew:.2f} ns at {read_spares['aoi21']} "
                           f"and the join {join_slew:.2f} ns at {data_load[0]}, over the {SLEW_BUDGET} ns budget")
    note(f"read data: {data_net}, driven by {netlist.master(netlist.driver[data_net][0])}, about {slew:.2f} ns at "
         f"{read_spares['aoi21']}, and {join_slew:.2f} ns from {read_spares['inv']} to {data_load[0]}")

    # Check that the term's multiplexer has its A1 input tied low
    term_cluster = roles["read_mux2"][0]
    if netlist.net_of(clusters[term_cluster]["mux2"], "A1") != netlist.net_of(clusters[term_cluster]["tie"], "LO"):
        raise MappingError(f"{clusters[term_cluster]['mux2']} A1 is not on the tie of {term_cluster}")

    # Pick the scan hop
    # The flag joins the clk chain between two neighbours where it adds the
    # least wire. The hop's scan net loses a pin and is routed again, so it
    # must keep off the held layers. The second neighbour must hang on the
    # flag's own clock leaf, so that the new hop from the flag has no clock
    # skew to stand against, and the first hop keeps any hold buffer of the
    # old one, because the flag's SCD takes the old hop's scan net.
    flag_point = netlist.place(flag_spares["flop"])
    flag_clock = netlist.net_of(flag_spares["flop"], "CLK")
    hops = []
    for chain in read_chains(arguments.chains):
        if chain["clock"] != "clk":
            continue
        for position, (first, second) in enumerate(zip(chain["cells"], chain["cells"][1:])):
            if first not in components or second not in components:
                raise MappingError(f"chain {chain['index']} cell {first} or {second} is not in the layout")
            scan_net = netlist.net_of(second, "SCD")
            enable_net = netlist.net_of(second, "SCE")
            if netlist.nets[scan_net]["layers"] & HELD_LAYERS or netlist.net_of(second, "CLK") != flag_clock:
                continue
            added = (distance(netlist.place(first), flag_point) + distance(flag_point, netlist.place(second))
                     - distance(netlist.place(first), netlist.place(second)))
            hops.append((added, chain["index"], position, first, second, scan_net, enable_net))
    if not hops:
        raise MappingError(f"no clk chain hop on {flag_clock} keeps off the held layers")
    added, chain_index, position, first, second, scan_net, enable_net = min(hops)
    note(f"scan hop: chain {chain_index} between {first} and {second} (cells {position} and {position + 1}), "
         f"{added:.0f} um more wire, second neighbour on {flag_clock}")

    # Write the mapping
    spares = {role: clusters[cluster][kind] for role, (cluster, kind) in roles.items()}
    spares.update({f"delay_{number}": clusters[cluster]["buf"] for number, cluster in enumerate(delay_clusters, 1)})
    ties = {"flag": clusters[flop_cluster]["tie"], "read": clusters[read_cluster]["tie"]}
    ties.update({f"delay_{number}": clusters[cluster]["tie"] for number, cluster in enumerate(delay_clusters, 1)
                 if cluster not in (flop_cluster, read_cluster)})
    ties.update({role: clusters[cluster]["tie"] for role, (cluster, _) in roles.items()
                 if cluster not in (flop_cluster, read_cluster)})
    mapping = {
        "flag_cluster": flop_cluster,
        "read_cluster": read_cluster,
        "delay_clusters": delay_clusters,
        "spares": spares,
        "ties": ties,
        "nets": {
            **strobe_nets,
            "clear": clear_net,
            "group_not_zero": group_net,
            "address_2": address_nets[0],
            "address_3": address_nets[1],
            "read_data": data_net,
            "scan_in": scan_net,
            "scan_enable": enable_net,
        },
        "fire_mux": fire_mux,
        "read_load": data_load[0],
        "read_load_pin": data_load[1],
        "read_register": read_register,
        "counter_register": counter_register,
        "scan_hop": {"chain": chain_index, "after": first, "before": second, "position": position + 1},
    }
    with open(arguments.json, "w") as output:
        json.dump(mapping, output, indent=2, sort_keys=True)
        output.write("\n")
    note(f"wrote {arguments.json}")

    # Write the same mapping for the layout stage
    with open(arguments.tcl, "w") as output:
        output.write("# Generated by eco/meco_map.py from the ECO revision's layout\n")
        for key in ("spares", "ties", "nets", "scan_hop"):
            pairs = " ".join(f"{name} {{{value}}}" for name, value in sorted(mapping[key].items()))
            output.write(f"set meco_{key} [dict create {pairs}]\n")
        for key in ("read_load", "read_load_pin", "read_register", "counter_register"):
            output.write(f"set meco_{key} {{{mapping[key]}}}\n")
    note(f"wrote {arguments.tcl}")

    # Write the chain list with the flag in its hop
    with open(arguments.chains, "r") as source, open(arguments.chains_out, "w") as output:
        chain = None
        for line in source:
            words = line.split()
            if words and words[0] == "chain":
                chain = int(words[1])
                if chain == chain_index:
                    words[5] = str(int(words[5]) + 1)
                    line = " ".join(words) + "\n"
            output.write(line)
            if chain == chain_index and words and words[0] == first:
                output.write(f"  {spares['flop']}\n")
    note(f"wrote {arguments.chains_out}")


if __name__ == "__main__":
    try:
        main()
    except (MappingError, OSError, KeyError) as error:
        print(f"meco-map: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
