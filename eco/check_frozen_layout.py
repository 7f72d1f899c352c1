#!/usr/bin/env python3
"""Frozen macros and power grid of the ECO"""

import argparse
import os
import sys
from collections import Counter

from def_reader import DEFAULT_LEFS, WIRING, InputError, read_def, read_lef_masters

SUPPLY_USES = {"POWER", "GROUND"}

differences = []


def differ(text):
    print(f"  differs: {text}", flush=True)
    differences.append(text)


def describe_shape(shape):
    if shape[0] not in WIRING:
        return " ".join(shape)
    kind, layer, width, options, items = shape
    words = [kind, layer, str(width)] + [f"+ {key} {value}" for key, value in options]
    for item in items:
        words.append("( " + " ".join(str(value) for value in item) + " )" if isinstance(item, tuple) else item)
    return " ".join(words)


def shape_layer_and_vias(shape):
    if shape[0] in WIRING:
        vias = {item for item in shape[4] if isinstance(item, str) and not item.isdigit() and item not in {"DO", "BY", "STEP"}}
        return shape[1], vias
    words = [word for word in shape[1:] if word not in {"+", "MASK"} and not word.isdigit()]
    if shape[0] == "VIA":
        return "via", {words[0]}
    return words[0], set()


def describe_macro(place):
    master, status, x, y, orient = place
    return f"{master} {status} ({x} {y}) {orient}"


def macro_names(components, masters, path):
    names = set()
    for name, (master, *_) in components.items():
        if master not in masters:
            raise InputError(f"{path}: master {master} of {name} is in no LEF")
        if masters[master]["class"].startswith("BLOCK"):
            names.add(name)
    return names


def compare_macros(base, eco, masters, paths):
    base_components = base["sections"]["COMPONENTS"]
    eco_components = eco["sections"]["COMPONENTS"]
    base_macros = macro_names(base_components, masters, paths[0])
    eco_macros = macro_names(eco_components, masters, paths[1])
    if not base_macros:
        raise InputError(f"{paths[0]}: no macro among the components")
    print(f"macros: {len(base_macros)} compared by name, master, location, orientation and status", flush=True)

    for name in sorted(base_macros | eco_macros):
        if name not in eco_components:
            differ(f"macro {name} is missing from the ECO")
        elif name not in base_components:
            differ(f"macro {name} is new in the ECO")
        elif base_components[name] != eco_components[name]:
            differ(f"macro {name} was {describe_macro(base_components[name])}, is {describe_macro(eco_components[name])}")


def supply_nets(header, path):
    nets = {name: net for name, net in header["sections"]["SPECIALNETS"].items() if net["use"] in SUPPLY_USES}
    if not nets:
        raise InputError(f"{path}: SPECIALNETS holds no net with USE POWER or GROUND")
    return nets


def compare_grid(base, eco, paths):
    base_nets = supply_nets(base, paths[0])
    eco_nets = supply_nets(eco, paths[1])
    used_vias = set()

    for name in sorted(set(base_nets) | set(eco_nets)):
        if name not in eco_nets:
            differ(f"supply net {name} is missing from the ECO")
            continue
        if name not in base_nets:
            differ(f"supply net {name} is new in the ECO")
            continue
        base_net, eco_net = base_nets[name], eco_nets[name]
        layers = Counter()
        for shape in base_net["shapes"]:
            layer, vias = shape_layer_and_vias(shape)
            layers[layer] += 1
            used_vias.update(vias)
        by_layer = ", ".join(f"{layer} {count:,}" for layer, count in sorted(layers.items()))
        print(f"power grid {name}: {len(base_net['shapes']):,} shapes compared ({by_layer})", flush=True)
        if base_net["use"] != eco_net["use"] or base_net["connections"] != eco_net["connections"]:
            differ(f"supply net {name} changed its USE or its connections")

        # Compare the shapes as a multiset, so that the writer's order does not matter
        base_shapes = Counter(base_net["shapes"])
        eco_shapes = Counter(eco_net["shapes"])
        for shape, count in sorted((base_shapes - eco_shapes).items(), key=lambda item: describe_shape(item[0])):
            for _ in range(count):
                differ(f"{name} shape only in the base: {describe_shape(shape)}")
        for shape, count in sorted((eco_shapes - base_shapes).items(), key=lambda item: describe_shape(item[0])):
            for _ in range(count):
                differ(f"{name} shape only in the ECO: {describe_shape(shape)}")

    # Check the definitions of the vias that the grid uses
    base_vias = base["sections"].get("VIAS", {})
    eco_vias = eco["sections"].get("VIAS", {})
    defined = sum(1 for via in used_vias if via in base_vias)
    print(f"power grid vias: {len(used_vias)} used, {defined} defined in the DEF and compared", flush=True)
    for via in sorted(used_vias):
        if base_vias.get(via) != eco_vias.get(via):
            differ(f"via {via} of the grid is defined differently")
    return set(base_nets)


def compare_supply_pins(base, eco, nets, paths):
    def supply_pins(header):
        pins = header["sections"]["PINS"]
        return {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES or pin["net"] in nets}

    base_pins = supply_pins(base)
    eco_pins = supply_pins(eco)
    if not base_pins:
        raise InputError(f"{paths[0]}: PINS holds no supply pin")
    shapes = sum(pin["shapes"] for pin in base_pins.values())
    print(f"supply pins: {len(base_pins)} compared with {shapes:,} shapes", flush=True)
    for name in sorted(set(base_pins) | set(eco_pins)):
        if name not in eco_pins:
            differ(f"supply pin {name} is missing from the ECO")
        elif name not in base_pins:
            differ(f"supply pin {name} is new in the ECO")
        elif base_pins[name]["canonical"] != eco_pins[name]["canonical"]:
            differ(f"supply pin {name} changed its shapes or placement")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed base DEF")
    parser.add_argument("eco", help="routed ECO DEF")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS, help="cell and macro LEFs")
    args = parser.parse_args()

    print(f"check_frozen_layout: {args.base} against {args.eco}", flush=True)
    try:
        for path in (args.base, args.eco):
            if not os.path.isfile(path):
                raise InputError(f"missing DEF {path}")
        masters = read_lef_masters(args.lef)
        wanted = {"COMPONENTS", "PINS", "SPECIALNETS"}
        base = read_def(args.base, wanted, "base", optional={"VIAS"})
        eco = read_def(args.eco, wanted, "ECO", optional={"VIAS"})
        if (base["design"], base["units"]) != (eco["design"], eco["units"]):
            raise InputError("the two DEFs differ in DESIGN or UNITS, so their shapes cannot be compared")
        paths = (args.base, args.eco)
        compare_macros(base, eco, masters, paths)
        nets = compare_grid(base, eco, paths)
        compare_supply_pins(base, eco, nets, paths)
    except InputError as error:
        print(f"check_frozen_layout: ERROR {error}")
        return 2

    if differences:
        print(f"check_frozen_layout: FAIL, {len(differences)} differences in macros or power grid")
        return 1
    print("check_frozen_layout: PASS, macros and power grid are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
