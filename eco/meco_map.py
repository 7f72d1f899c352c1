#!/usr/bin/env python3
"""Metal-only patch mapping"""

import argparse
import itertools
import json
import math
import os
import random
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}
HELD_LAYERS = {"met4", "met5", "via3", "via4"}
DELAY_BUFFERS = 4
WIDTH = 4096
MASK = (1 << WIDTH) - 1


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
    def __init__(self, components, nets, liberty):
        self.components = components
        self.nets = nets
        self.liberty = liberty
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


def pick_net(netlist, label, value, point):
    """Take the nearest net of a function

    A tapped net keeps its wires and only gains a branch, so its layers do
    not matter here.
    """
    candidates = []
    for net in netlist.nets_with(value):
        if net not in netlist.nets or net not in netlist.driver:
            continue
        candidates.append((net_reach(netlist, net, point), net))
    if not candidates:
        raise MappingError(f"no net carries {label}")
    candidates.sort()
    reach, net = candidates[0]
    instance, _ = netlist.driver[net]
    note(f"{label}: {net}, driven by {netlist.master(instance)}, {reach:.0f} um from the spares, "
         f"{len(candidates)} nets carry it")
    return net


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
    arguments = parser.parse_args()
    random.seed(1)

    note(f"reading {arguments.def_file}")
    components, nets = read_def(arguments.def_file)
    netlist = Netlist(components, nets, read_liberty(LIBERTY))
    note(f"{len(components)} cells, {len(nets)} nets")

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

    # Find the read data ahead of the read register's hold buffers
    # The first logic cell is the fire mux (A1 & A2) | (B1 & B2), one pair
    # with the register's own output.
    net = netlist.net_of(read_register, "D")
    hold_buffers = []
    while True:
        instance, pin = netlist.driver[net]
        if not re.match(r"sky130_fd_sc_hd__(clkdlybuf|dlygate|dlymetal|clkbuf|buf)", netlist.master(instance)):
            break
        hold_buffers.append(instance)
        net = netlist.net_of(instance, "A")
    fire_mux = instance
    if netlist.master(fire_mux) not in ("sky130_fd_sc_hd__a22o_1", "sky130_fd_sc_hd__a22o_2"):
        raise MappingError(f"{read_register} D comes from {netlist.master(fire_mux)}, not the fire mux")
    read_output = netlist.net_of(read_register, "Q")
    fire = netlist.value(netlist.net_of(ready_register, "Q")) & netlist.value("s_axi_arvalid")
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
    read_data = netlist.net_of(fire_mux, data_pin)
    note(f"read data of STATUS[1]: {read_data} at {fire_mux}/{data_pin}, ahead of {len(hold_buffers)} hold buffers")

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
    read_cluster = min(clusters, key=lambda cluster: distance(netlist.place(clusters[cluster]["mux2"]), mux_place))
    read_point = netlist.place(clusters[read_cluster]["mux2"])
    flop_cluster = min((cluster for cluster in clusters if cluster != read_cluster),
                       key=lambda cluster: distance(netlist.place(clusters[cluster]["flop"]), read_point))
    # Pick the hold delay of the STATUS term
    # The term reaches the fire mux behind the read path's hold buffers, so
    # the address bits and the flag reach the read data register sooner than
    # the old read data did: on the layout of run 17 the STATUS read missed
    # hold at the fast corner by 0.161 ns. The term therefore passes the
    # buffers of the read and flag clusters and of the two clusters nearest
    # the read cluster, about 0.3 ns at the fast corner, ahead of the read
    # multiplexer. The STATUS read has over 2 ns of setup slack to give.
    delay_clusters = [read_cluster, flop_cluster] + sorted(
        (cluster for cluster in clusters if cluster not in (read_cluster, flop_cluster) and "buf" in clusters[cluster]),
        key=lambda cluster: distance(netlist.place(clusters[cluster]["buf"]), read_point))[:DELAY_BUFFERS - 2]
    if len(delay_clusters) != DELAY_BUFFERS:
        raise MappingError(f"only {len(delay_clusters)} spare buffers for the STATUS delay")
    # Chain the buffers in the order whose longest hop is shortest, from the
    # read cluster's term and back to its mux, since a drive-2 buffer reached
    # 0.98 ns of slew at the slow corner over a hop of 380 um.
    def hops(order):
        points = [netlist.place(clusters[cluster]["buf"]) for cluster in order] + [read_point]
        lengths = [distance(first, second) for first, second in zip(points, points[1:])]
        return max(lengths), sum(lengths)
    delay_clusters = [read_cluster] + list(min(itertools.permutations(delay_clusters[1:]),
                                               key=lambda rest: hops([read_cluster] + list(rest))))
    note(f"STATUS delay hops: longest {hops(delay_clusters)[0]:.0f} um, {hops(delay_clusters)[1]:.0f} um in all")
    for cluster in delay_clusters[2:]:
        spare = clusters[cluster]["buf"]
        for pin in netlist.liberty.get(netlist.master(spare), ({}, set()))[0]:
            if netlist.net_of(spare, pin):
                raise MappingError(f"spare {spare} drives {netlist.net_of(spare, pin)}")
    note("STATUS delay: " + ", ".join(clusters[cluster]["buf"] for cluster in delay_clusters))
    for cluster in (flop_cluster, read_cluster):
        for kind, spare in clusters[cluster].items():
            if kind == "tie":
                continue
            for pin in netlist.liberty.get(netlist.master(spare), ({}, set()))[0]:
                if netlist.net_of(spare, pin):
                    raise MappingError(f"spare {spare} drives {netlist.net_of(spare, pin)}")
    note(f"flag cluster {flop_cluster} ({distance(netlist.place(clusters[flop_cluster]['flop']), counter_place):.0f} um from {counter_register})")
    note(f"read cluster {read_cluster} ({distance(netlist.place(clusters[read_cluster]['mux2']), mux_place):.0f} um from {fire_mux})")
    flag_point = netlist.place(clusters[flop_cluster]["flop"])
    read_point = netlist.place(clusters[read_cluster]["mux2"])

    # Find the nets that the patch taps
    # The drop strobe is the product of the hit writer's entry_valid and
    # entry_count[2], and the counters clear on reset or a clear strobe.
    valid = netlist.value(netlist.net_of(find_instance(netlist, r"u_hit_writer\.entry_valid\$\S+"), "Q"))
    count = netlist.value(netlist.net_of(find_instance(netlist, r"u_hit_writer\.entry_count\\\[2\\\]\$\S+"), "Q"))
    if netlist.nets[read_data]["layers"] & HELD_LAYERS:
        raise MappingError(f"read data net {read_data} has wire on the held layers")
    valid_net = pick_net(netlist, "entry valid", valid, flag_point)
    count_net = pick_net(netlist, "entry count bit 2", count, flag_point)
    clear_net = pick_net(netlist, "counters cleared (reset or clear)", ~keep & MASK, flag_point)
    group_net = pick_net(netlist, "read group not 0", ~group_zero & MASK, read_point)
    address_nets = [pick_net(netlist, f"read address bit {bit}", address[bit], read_point) for bit in (2, 3)]

    # Pick the scan hop
    # The flag joins the clk chain between two neighbours where it adds the
    # least wire. The hop's scan net loses a pin and is routed again, so it
    # must keep off the held layers. The second neighbour must hang on the
    # flag's own clock leaf, so that the new hop from the flag has no clock
    # skew to stand against, and the first hop keeps any hold buffer of the
    # old one, because the flag's SCD takes the old hop's scan net.
    flag_clock = netlist.net_of(clusters[flop_cluster]["flop"], "CLK")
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
    spares = {kind: clusters[flop_cluster][kind] for kind in ("flop", "aoi21", "nor2")}
    spares.update({f"read_{kind}": clusters[read_cluster][kind] for kind in ("nor2", "inv", "nand2", "aoi21", "mux2")})
    spares.update({f"delay_{number}": clusters[cluster]["buf"] for number, cluster in enumerate(delay_clusters, 1)})
    ties = {"flag": clusters[flop_cluster]["tie"], "read": clusters[read_cluster]["tie"]}
    ties.update({f"delay_{number}": clusters[cluster]["tie"] for number, cluster in enumerate(delay_clusters, 1)
                 if cluster not in (flop_cluster, read_cluster)})
    mapping = {
        "flag_cluster": flop_cluster,
        "read_cluster": read_cluster,
        "delay_clusters": delay_clusters,
        "spares": spares,
        "ties": ties,
        "nets": {
            "entry_valid": valid_net,
            "entry_count": count_net,
            "clear": clear_net,
            "group_not_zero": group_net,
            "address_2": address_nets[0],
            "address_3": address_nets[1],
            "read_data": read_data,
            "scan_in": scan_net,
            "scan_enable": enable_net,
        },
        "fire_mux": fire_mux,
        "fire_mux_pin": data_pin,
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
        for key in ("fire_mux", "fire_mux_pin", "read_register", "counter_register"):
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
