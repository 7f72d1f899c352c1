#!/usr/bin/env python3
"""Metal-only patch splice"""

import argparse
import re
import sys

FILL_LAYERS = ("met1", "met2", "met3")
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}

# Fill keeps 3 um from other shapes on its layer, as the flow's fill rules ask
FILL_SPACE = 3.0
WIRE_HALO = 1.0


class SpliceError(Exception):
    pass


def note(text):
    print(f"meco-splice: {text}", flush=True)


def read_sections(path):
    """Split a DEF into its head, its sections as lists of entries, and its tail"""
    parts = []
    section = None
    entries = []
    entry = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                found = re.match(r"(\w+) (\d+) ;", line)
                if found and found.group(1) in ("COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS"):
                    section = found.group(1)
                    entries = []
                    parts.append(("open", section, line))
                else:
                    parts.append(("line", None, line))
                continue
            if line.startswith(f"END {section}"):
                parts.append(("section", section, entries))
                parts.append(("line", None, line))
                section = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                entries.append("".join(entry))
                entry = []
    return parts


def section(parts, name):
    for kind, section_name, value in parts:
        if kind == "section" and section_name == name:
            return value
    return []


def entry_name(entry):
    return entry.split()[1]


def wire_boxes(entry, unit):
    """Boxes around each routed statement of a net, by layer, in um"""
    boxes = []
    wiring = entry.split("+ ROUTED", 1)
    if len(wiring) < 2:
        return boxes
    for statement in re.split(r"\+ ROUTED|\bNEW\b", wiring[1]):
        # Patches give offsets from the last point, which lie within the halo
        statement = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", " ", statement)
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", statement)]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        for star in re.finditer(r"\( \* (-?\d+)|\( (-?\d+) \*", statement):
            if star.group(1):
                ys.append(int(star.group(1)))
            else:
                xs.append(int(star.group(2)))
        if not xs or not ys:
            continue
        box = (min(xs) / unit - WIRE_HALO, min(ys) / unit - WIRE_HALO, max(xs) / unit + WIRE_HALO, max(ys) / unit + WIRE_HALO)
        layers = {layer}
        for via in re.findall(r"\b(L1M1|M1M2|M2M3|M3M4|M4M5)_\w+", statement):
            layers.update(VIA_LAYERS[via])
        for via_layer in layers:
            boxes.append((via_layer, box))
    return boxes


def statements(entry):
    """The routed statements of a net, one string each"""
    parts = entry.split("+ ROUTED", 1)
    if len(parts) < 2:
        return set()
    return {" ".join(part.replace(";", " ").split()) for part in re.split(r"\bNEW\b", parts[1]) if part.strip()}


def on_held_layer(statement):
    return statement.split()[0] in ("met4", "met5") or re.search(r"\b(M3M4|M4M5)_", statement) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the ECO revision's DEF")
    parser.add_argument("--unrouted", required=True, help="the patched DEF without the touched nets' wires")
    parser.add_argument("--routed", required=True, help="the scratch DEF with the touched nets routed")
    parser.add_argument("--touched", required=True, help="the list of touched nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    note(f"reading {arguments.start}, {arguments.unrouted} and {arguments.routed}")
    start = read_sections(arguments.start)
    unrouted = read_sections(arguments.unrouted)
    routed = read_sections(arguments.routed)
    unit = None
    for kind, _, line in start:
        if kind == "line" and line.startswith("UNITS DISTANCE MICRONS"):
            unit = int(line.split()[3])
    if unit is None:
        raise SpliceError(f"{arguments.start} has no units")

    # Take the touched nets' wires from the scratch design
    kinds = dict(line.split() for line in open(arguments.touched) if line.strip())
    touched = sorted(kinds)
    scratch_nets = {entry_name(entry): entry for entry in section(routed, "NETS")}
    routed_nets = {}
    for name in touched:
        if name not in scratch_nets:
            raise SpliceError(f"touched net {name} is not in {arguments.routed}")
        routed_nets[name] = scratch_nets[name]
    if not routed_nets:
        raise SpliceError(f"{arguments.touched} lists no net")
    for name, entry in routed_nets.items():
        if "+ ROUTED" not in entry:
            raise SpliceError(f"touched net {name} has no wires in {arguments.routed}")
    unrouted_nets = {entry_name(entry): entry for entry in section(unrouted, "NETS")}
    pins = re.compile(r"\( (\S+) (\S+) \)")
    for name, entry in routed_nets.items():
        if name not in unrouted_nets:
            raise SpliceError(f"touched net {name} is not in {arguments.unrouted}")
        if sorted(pins.findall(entry.split("+", 1)[0])) != sorted(pins.findall(unrouted_nets[name].split("+", 1)[0])):
            raise SpliceError(f"touched net {name} has other pins in the scratch design")

    # Hold the branched nets' old wires on the held layers
    start_nets = {entry_name(entry): entry for entry in section(start, "NETS")}
    # A touched net may have on met4 and above only the wires that it had.
    kept_statements = {}
    for name, kind in kinds.items():
        old = statements(start_nets[name]) if kind == "branched" else set()
        new = statements(routed_nets[name])
        held_old = {statement for statement in old if on_held_layer(statement)}
        held_new = {statement for statement in new if on_held_layer(statement)}
        if held_old != held_new:
            raise SpliceError(f"touched net {name} has {len(held_new - held_old)} new and lost "
                              f"{len(held_old - held_new)} old wire pieces on met4 and above")
        if kind == "branched":
            kept_statements[name] = (len(old & new), len(old))

    # Hold every other net, the cells, pins and power to the start
    changed = []
    for name, entry in unrouted_nets.items():
        if name not in routed_nets and start_nets.get(name) != entry:
            changed.append(name)
    if changed:
        raise SpliceError(f"{len(changed)} untouched nets differ from the start, first {changed[0]}")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if section(start, name) != section(unrouted, name):
            raise SpliceError(f"{name} differs from the start")
    new_nets = sorted(set(routed_nets) - set(start_nets))
    note(f"{len(routed_nets)} touched nets, {len(new_nets)} of them new; "
         f"{len(unrouted_nets) - len(routed_nets)} other nets equal to the start")

    # Thin the fill around the new wires
    boxes = {}
    for entry in routed_nets.values():
        for layer, box in wire_boxes(entry, unit):
            boxes.setdefault(layer, []).append(box)
    kept_fill = []
    removed = {layer: 0 for layer in FILL_LAYERS}
    fill_shape = re.compile(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
    for entry in section(unrouted, "FILLS"):
        found = fill_shape.match(entry)
        if not found:
            raise SpliceError(f"unread fill entry: {entry.strip()}")
        layer = found.group(1)
        x0, y0, x1, y1 = (int(value) / unit for value in found.groups()[1:])
        near = False
        if layer in FILL_LAYERS:
            for bx0, by0, bx1, by1 in boxes.get(layer, []):
                if x0 < bx1 + FILL_SPACE and x1 > bx0 - FILL_SPACE and y0 < by1 + FILL_SPACE and y1 > by0 - FILL_SPACE:
                    near = True
                    break
        if near:
            removed[layer] += 1
        else:
            kept_fill.append(entry)
    if section(unrouted, "FILLS") != section(start, "FILLS"):
        raise SpliceError("the fill differs from the start before thinning")

    # Write the spliced layout
    with open(arguments.out, "w") as output:
        current = None
        for kind, name, value in unrouted:
            if kind == "open":
                current = name
                count = len(kept_fill) if name == "FILLS" else None
                output.write(value if count is None else f"FILLS {count} ;\n")
            elif kind == "section":
                if name == "NETS":
                    for entry in value:
                        output.write(routed_nets.get(entry_name(entry), entry))
                elif name == "FILLS":
                    output.writelines(kept_fill)
                else:
                    output.writelines(value)
            else:
                output.write(value)
    note(f"wrote {arguments.out}")

    # Report what changed
    with open(arguments.report, "w") as report:
        report.write(f"Nets rerouted: {len(routed_nets)} ({len(new_nets)} new)\n")
        for name in sorted(routed_nets):
            wiring = routed_nets[name].split("+ ROUTED", 1)[1]
            layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (met\d)", "ROUTED" + wiring)))
            vias = sorted(set(re.findall(r"\b((?:L1M1|M1M2|M2M3|M3M4|M4M5)_\w+)", wiring)))
            kept = ""
            if name in kept_statements:
                kept = f" (kept {kept_statements[name][0]} of its {kept_statements[name][1]} wire pieces)"
            report.write(f"  {name:40s} {kinds[name]:9s} {' '.join(layers + vias)}{kept}\n")
        report.write("Fill shapes removed beside the new wires: "
                     + ", ".join(f"{layer} {removed[layer]}" for layer in FILL_LAYERS) + "\n")
        report.write(f"Other nets, cells, pins, blockages and power wires: equal to the start\n")
    for layer in FILL_LAYERS:
        note(f"{removed[layer]} {layer} fill shapes removed beside the new wires")
    note(f"PASS, {len(routed_nets)} touched nets spliced")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"meco-splice: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
