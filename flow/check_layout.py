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
        if driver is None or not re.search(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)", master):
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
                  if re.match(r"sky130_fd_sc_hd__s(e?)df", master)}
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
    except (OSError, AttributeError, KeyError, IndexError, ValueError) as error:
        print(f"check_layout: FAIL cannot read the inputs: {type(error).__name__}: {error}")
        return 2

    print(f"check_layout: {len(failures)} failed" if failures else "check_layout: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
