#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ROW_HEIGHT = 2.72

PIN_EDGES = [
    ("trk_", "west"),
    ("hit_", "north"),
    ("roi_", "east"),
    ("ref_", "south"),
    ("s_axi_", "south"),
    ("scan_", "south"),
]
SOUTH_PINS = {"clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode"}
INTERFACES = ["trk_", "hit_", "roi_", "ref_", "s_axi_"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM", "dout0", "dout1"}
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|edf|dlx|dlrt|dlrb|s?dlclkp)")
SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
SPARE_KINDS = {"inv", "nand2", "nor2", "aoi21", "oai21", "xor2", "mux2", "buf", "flop"}
FILLER = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)|sky130_ef_sc_hd__decap")
CHAIN_COUNTS = {"clk": 7, "axi_clk": 1}
SYNC_FIRST_STAGE = re.compile(r"reset_sync.*stage1", re.IGNORECASE)

failures = []


def check(name, passed, detail):
    print(f"check_layout: {'pass' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units + ROW_HEIGHT))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip().startswith("-"):
            design["components"][entry.split()[1].replace("\\", "")] = (entry.split()[2], None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        design["pins"][name.group(1).replace("\\", "")] = (
            (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            layer.group(1) if layer else None,
        )

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                design["blockages"].append(("+ SOFT" in entry, [int(value) / units for value in box.groups()]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if name:
            connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return design


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"port": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "clock": words[4], "length": int(words[5]), "cells": []})
            else:
                chains[-1]["cells"].append(words[0].replace("\\", ""))
    return chains


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def check_utilization(design, sizes, target, tolerance):
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    top = max(row[3] for row in design["rows"])
    core_area = (right - left) * (top - bottom)
    used = 0.0
    for master, *_ in design["components"].values():
        if master.startswith("sky130_fd_sc_hd__fill") or "decap" in master:
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    check("utilization", abs(utilization - target) <= tolerance,
          f"{utilization:.1f}% of {core_area / 1e6:.3f} mm2, target {target:.0f} +- {tolerance:.0f}")


def check_macros(design, sizes):
    width, height = sizes[SRAM]
    core_bottom = min(row[1] for row in design["rows"])
    core_top = max(row[3] for row in design["rows"])
    banks = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM:
            banks[int(re.search(r"u_bank_(\d+)", name).group(1))] = (x, y, orient)
    check("macro count", sorted(banks) == list(range(8)), f"banks {sorted(banks)}")
    if sorted(banks) != list(range(8)):
        return

    for index, (x, y, orient) in sorted(banks.items()):
        expected = "FS" if index % 2 == 0 else "N"
        check(f"u_bank_{index} orientation", orient == expected, f"{orient}, expected {expected}")
        steps = (y + height - 0.8) / 6.9
        offset = (steps - round(steps)) * 6.9
        check(f"u_bank_{index} top edge", abs(offset) < 0.05,
              f"top at {y + height:.2f} um, {offset:+.2f} um from a multiple of 6.9 plus 0.8")

    north = [banks[index] for index in (0, 2, 4, 6)]
    south = [banks[index] for index in (1, 3, 5, 7)]
    check("north row", len({y for _, y, _ in north}) == 1 and abs(core_top - north[0][1] - height - 200) < 10,
          f"top {core_top - north[0][1] - height:.1f} um below the core's north edge")
    check("south row", len({y for _, y, _ in south}) == 1 and abs(south[0][1] - core_bottom - 200) < 10,
          f"bottom {south[0][1] - core_bottom:.1f} um above the core's south edge")
    gaps = [north[layer + 1][0] - north[layer][0] - width for layer in range(3)]
    aligned = all(banks[2 * layer][0] == banks[2 * layer + 1][0] for layer in range(4))
    check("columns", aligned and all(abs(gap - 60) < 0.5 for gap in gaps),
          f"gaps {', '.join(f'{gap:.2f}' for gap in gaps)} um, layer 0 at the west")
    core_left = min(row[0] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    west_band = north[0][0] - core_left
    east_band = core_right - north[3][0] - width
    check("west band", abs(west_band - 200) < 1.0 and east_band > west_band,
          f"west band {west_band:.1f} um, east band {east_band:.1f} um")
    channel = north[0][1] - south[0][1] - height
    check("central channel", channel >= 540, f"{channel:.1f} um")


def check_keepouts(design, sizes, keepout):
    width, height = sizes[SRAM]
    macros = [(x, y, x + width, y + height) for master, x, y, _ in design["components"].values() if master == SRAM]
    close = [row for row in design["rows"] for box in macros
             if row[0] < box[2] + keepout - 0.01 and row[2] > box[0] - keepout + 0.01
             and row[1] < box[3] + keepout - 0.01 and row[3] > box[1] - keepout + 0.01]
    check("macro keep-outs", not close, f"{len(close)} rows within {keepout:.0f} um of a macro")
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    in_gap = [box for box in soft if any(box[0] >= macro[2] - 0.01 and box[2] <= macro[2] + 60.5 for macro in macros)]
    at_mouth = [box for box in soft if box not in in_gap
                and any(abs((box[0] + box[2]) / 2 - macro[2]) < 0.01 and box[2] - box[0] <= 80.5 for macro in macros)]
    check("gap blockages", len(in_gap) >= 6 and len(in_gap) + len(at_mouth) == len(soft),
          f"{len(soft)} soft blockages, {len(in_gap)} between columns, {len(at_mouth)} at channel mouths")


def check_pins(design, settings):
    left, bottom, right, top = design["die"]
    wrong, unplaced, layers = [], [], set()
    for name, (place, layer) in design["pins"].items():
        if place is None:
            unplaced.append(name)
            continue
        layers.add(layer)
        x, y = place
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        expected = "south" if name.split("[")[0] in SOUTH_PINS else None
        for prefix, side in PIN_EDGES:
            if name.startswith(prefix):
                expected = side
        if edge != expected:
            wrong.append(f"{name} on {edge}")
    check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    check("pin edges", not wrong, f"{len(design['pins'])} pins, {len(wrong)} on a wrong edge {wrong[:3]}")
    allowed = {settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V")}
    check("pin layers", layers <= {"met2", "met3"} and layers <= allowed, f"{sorted(layers)}")


def clock_root(design, net_of_pin, drivers, net):
    for _ in range(32):
        pins = design["nets"].get(net, [])
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        master = design["components"][inst][0]
        source_pin = "CLK" if pin == "GCLK" else "A"
        if source_pin == "A" and not re.search(r"__(clk)?(buf|inv)", master):
            return None
        net = net_of_pin.get((inst, source_pin))
    return None


def scan_source(design, net_of_pin, drivers, net):
    inverted = False
    for _ in range(16):
        ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN" and pin.startswith("scan_in")]
        if ports:
            return ("PIN", ports[0], inverted)
        driver = drivers.get(net)
        master = design["components"][driver[0]][0] if driver else ""
        if driver is None or not re.search(r"__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)", master):
            return (*driver, inverted) if driver else None
        inverted ^= driver[1] == "Y"
        net = net_of_pin.get((driver[0], "A"))
    return None


def check_chains(design, chains):
    net_of_pin, drivers = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
            if pin in ("X", "Y", "GCLK", "Q"):
                drivers[net] = (inst, pin)
    by_clock = defaultdict(list)
    for chain in chains:
        by_clock[chain["clock"]].append(chain)
    counts = {clock: len(members) for clock, members in by_clock.items()}
    check("chain count", counts == CHAIN_COUNTS, f"{counts}")
    ports = sorted(chain["port"] for chain in chains)
    check("chain ports", ports == list(range(8)), f"scan_in/scan_out {ports}")

    for clock, members in sorted(by_clock.items()):
        lengths = [len(chain["cells"]) for chain in members]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(f"{clock} chain balance", spread <= 0.10, f"lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}%")

    scan_cells = {name for name, (master, *_) in design["components"].items()
                  if re.match(r"sky130_fd_sc_hd__s(e?)df", master) and not SPARE.match(name)}
    listed = [cell for chain in chains for cell in chain["cells"]]
    check("chain cover", sorted(listed) == sorted(scan_cells),
          f"{len(listed)} cells in chains, {len(scan_cells)} scan flip-flops placed")

    for chain in chains:
        cells = chain["cells"]
        label = f"chain {chain['port']}"
        last_master = design["components"].get(cells[-1], ("",))[0]
        check(f"{label} end", not SYNC_FIRST_STAGE.search(cells[-1]), f"ends on {cells[-1]}")
        check(f"{label} end reset", re.match(r"sky130_fd_sc_hd__sdf[rs]", last_master) is not None,
              f"ends on a {last_master or 'missing cell'}, which scan_out shows after reset")
        broken = []
        previous = ("PIN", chain["scan_in"], False)
        for cell in cells:
            if scan_source(design, net_of_pin, drivers, net_of_pin.get((cell, "SCD"))) != previous:
                broken.append(cell)
            previous = (cell, "Q", False)
        if scan_source(design, net_of_pin, drivers, net_of_pin.get(("PIN", chain["scan_out"]))) != previous:
            broken.append(chain["scan_out"])
        check(f"{label} stitching", not broken, f"{len(cells)} cells, {len(broken)} breaks {broken[:2]}")
        roots = {clock_root(design, net_of_pin, drivers, net_of_pin.get((cell, "CLK"))) for cell in cells}
        check(f"{label} clock", roots == {chain["clock"]}, f"clocked from {sorted(map(str, roots))}")


def cell_center(design, sizes, name):
    master, x, y, _ = design["components"][name]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def check_port_registers(design, sizes, bound):
    pins_of = defaultdict(list)
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pins_of[inst].append((pin, net))
    print(f"check_layout: {'interface':10} {'ports':>6} {'registers':>10} {'median um':>10} {'worst um':>9}  worst port")
    unread = []
    for prefix in INTERFACES:
        distances, registers, worst = [], set(), (0.0, None)
        for port, (place, _) in sorted(design["pins"].items()):
            if not port.startswith(prefix) or port not in port_net:
                continue
            if all(inst == "PIN" for inst, _ in design["nets"][port_net[port]]):
                unread.append(port)
                continue
            inputs = not any(pin in OUTPUT_PINS for inst, pin in design["nets"][port_net[port]] if inst != "PIN")
            found, seen, nets = set(), set(), [port_net[port]]
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in design["nets"].get(net, []):
                    if inst == "PIN" or (pin in OUTPUT_PINS) == inputs:
                        continue
                    master = design["components"][inst][0]
                    if master == SRAM:
                        continue
                    if SEQUENTIAL.match(master):
                        found.add(inst)
                        continue
                    nets += [other for name, other in pins_of[inst] if (name in OUTPUT_PINS) == inputs]
            if not found:
                check(f"{port} registers", False, "no register found behind the port")
                continue
            farthest = max(abs(cell_center(design, sizes, inst)[0] - place[0])
                           + abs(cell_center(design, sizes, inst)[1] - place[1]) for inst in found)
            distances.append(farthest)
            registers |= found
            if farthest > worst[0]:
                worst = (farthest, port)
        if not distances:
            check(f"{prefix} port registers", False, "no port of the interface found")
            continue
        median = sorted(distances)[len(distances) // 2]
        print(f"check_layout: {prefix:10} {len(distances):6} {len(registers):10} {median:10.0f} {worst[0]:9.0f}  {worst[1]}")
        check(f"{prefix} port registers", worst[0] <= bound,
              f"farthest {worst[0]:.0f} um from its pin ({worst[1]}), bound {bound:.0f} um")
    print(f"check_layout: {len(unread)} ports reach no cell {unread}")


def check_spares(design, sizes, bound):
    clusters = defaultdict(dict)
    for name, (master, x, y, _) in design["components"].items():
        match = SPARE.match(name)
        if match and x is not None:
            clusters[(match.group(1), match.group(2))][match.group(3)] = name
    incomplete = [key for key, members in clusters.items() if not SPARE_KINDS <= set(members)]
    check("spare clusters", clusters and not incomplete,
          f"{len(clusters)} clusters, {len(incomplete)} without every kind {sorted(incomplete)[:3]}")
    if not clusters:
        return
    spare_area = sum(sizes[design["components"][name][0]][0] * sizes[design["components"][name][0]][1]
                     for members in clusters.values() for name in members.values())
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, (master, *_) in design["components"].items()
                    if master != SRAM and not FILLER.match(master))
    print(f"check_layout: spares take {spare_area:.0f} um2, {100 * spare_area / cell_area:.2f}% of the standard-cell area")

    # Open outputs and tied inputs
    drivers, loads = {}, defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            loads[inst].append((pin, net))
    wired, untied = [], []
    for members in clusters.values():
        tie = members.get("tie")
        for kind, name in members.items():
            for pin, net in loads[name]:
                if pin in OUTPUT_PINS and kind != "tie":
                    wired.append(f"{name}/{pin}")
                elif pin not in OUTPUT_PINS and pin != "CLK" and drivers.get(net, (None,))[0] != tie:
                    untied.append(f"{name}/{pin}")
    check("spare outputs open", not wired, f"{len(wired)} spare outputs wired {wired[:3]}")
    check("spare inputs tied", not untied, f"{len(untied)} spare inputs not on their tie cell {untied[:3]}")

    # Flip-flops on the ungated clk tree
    net_of_pin = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}
    gated = []
    for members in clusters.values():
        net = net_of_pin.get((members.get("flop"), "CLK"))
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None or not re.search(r"__(clk)?(buf|inv)", design["components"][driver[0]][0]):
                break
            net = net_of_pin.get((driver[0], "A"))
        if ("PIN", "clk") not in design["nets"].get(net, []):
            gated.append(members.get("flop"))
    check("spare flip-flop clocks", not gated, f"{len(gated)} not on the ungated clk tree {gated[:3]}")

    # Distance from every cell to the nearest spare of each kind
    bucket = bound
    grids = {kind: defaultdict(list) for kind in SPARE_KINDS}
    for members in clusters.values():
        for kind in SPARE_KINDS & set(members):
            x, y = cell_center(design, sizes, members[kind])
            grids[kind][(int(x // bucket), int(y // bucket))].append((x, y))
    worst = (0.0, None, None)
    for name, (master, x, y, _) in design["components"].items():
        if x is None or master == SRAM or FILLER.match(master) or SPARE.match(name):
            continue
        cx, cy = cell_center(design, sizes, name)
        key = (int(cx // bucket), int(cy // bucket))
        for kind, grid in grids.items():
            nearest = min((((sx - cx) ** 2 + (sy - cy) ** 2) ** 0.5 for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                           for sx, sy in grid[(key[0] + dx, key[1] + dy)]), default=float("inf"))
            if nearest > worst[0]:
                worst = (nearest, name, kind)
    check("spare reach", worst[0] <= bound,
          f"farthest cell {worst[1]} is {worst[0]:.0f} um from a spare {worst[2]}, bound {bound:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/pnr/karst_roi_placed.def")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", default=[
        f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
        f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"])
    parser.add_argument("--utilization", type=float, default=46.0)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--keepout", type=float, default=10.0)
    parser.add_argument("--port-reach", type=float, default=300.0)
    parser.add_argument("--spare-reach", type=float, default=150.0)
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        chains = read_chains(args.chains)
        settings = read_config(args.config)
        print(f"check_layout: {args.def_file}: {len(design['components'])} instances, "
              f"{len(design['pins'])} pins, {len(chains)} chains")
        check("routing layers", settings.get("MIN_ROUTING_LAYER") == "met1"
              and settings.get("MAX_ROUTING_LAYER") == "met4",
              f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
        check_utilization(design, sizes, args.utilization, args.tolerance)
        check_macros(design, sizes)
        check_keepouts(design, sizes, args.keepout)
        check_pins(design, settings)
        check_chains(design, chains)
        check_port_registers(design, sizes, args.port_reach)
        check_spares(design, sizes, args.spare_reach)
    except (OSError, AttributeError, KeyError, IndexError, ValueError) as error:
        print(f"check_layout: FAIL cannot read the inputs: {type(error).__name__}: {error}")
        return 2

    print(f"check_layout: {len(failures)} failed" if failures else "check_layout: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
