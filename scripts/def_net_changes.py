#!/usr/bin/env python3
"""DEF net changes between two layouts"""

import argparse
import re
import sys


SECTIONS = ("NETS", "SPECIALNETS")


def read_def(path):
    # Collect each net's statement, and count the fill shapes
    nets = {name: {} for name in SECTIONS}
    declared = {}
    found = set()
    fill_shapes = 0
    section = None
    in_fills = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if in_fills:
                if text.startswith("END FILLS"):
                    in_fills = False
                else:
                    fill_shapes += text.count("RECT") + text.count("POLYGON")
                continue
            if section is None:
                match = re.match(r"(NETS|SPECIALNETS|FILLS) \d+ ;", text)
                if match and match.group(1) == "FILLS":
                    in_fills = True
                    found.add("FILLS")
                elif match:
                    section = match.group(1)
                    found.add(section)
                    declared[section] = int(text.split()[1])
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            elif name is None:
                sys.exit(f"def_net_changes: unread line in {section} of {path}: {text[:80]}")
            else:
                lines.append(text)
            if text.endswith(";"):
                nets[section][name] = " ".join(lines)
                name = None
    if section is not None or in_fills:
        sys.exit(f"def_net_changes: {path} ends inside a section")
    for wanted in SECTIONS + ("FILLS",):
        if wanted not in found:
            sys.exit(f"def_net_changes: no {wanted} section in {path}")
    for wanted in SECTIONS:
        if len(nets[wanted]) != declared[wanted]:
            sys.exit(f"def_net_changes: {path} declares {declared[wanted]} {wanted} and holds {len(nets[wanted])}")
    return nets, fill_shapes


def shape(statement):
    # Reduce a net to its connections and its wire pieces, in no order
    head, _, routing = statement.partition("+ ROUTED")
    connections = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
    pieces = []
    for piece in re.split(r"\bNEW\b", routing):
        piece = re.sub(r"\+ USE \S+", "", piece.replace(";", ""))
        piece = " ".join(piece.split())
        if piece:
            pieces.append(piece)
    return connections, tuple(sorted(pieces))


def main():
    parser = argparse.ArgumentParser(description="List the nets that differ between two DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", action="store_true", help="print the names of the changed nets")
    args = parser.parse_args()

    print(f"def_net_changes: reading {args.before}", flush=True)
    before, fill_before = read_def(args.before)
    print(f"def_net_changes: reading {args.after}", flush=True)
    after, fill_after = read_def(args.after)

    # Compare each section net by net
    total = 0
    for section in SECTIONS:
        old = before[section]
        new = after[section]
        common = [name for name in old if name in new]
        text_changed = [name for name in common if old[name] != new[name]]
        changed = [name for name in text_changed if shape(old[name]) != shape(new[name])]
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        total += len(changed) + len(added) + len(removed)
        print(f"{section}: {len(old)} -> {len(new)} nets, {len(changed)} changed, "
              f"{len(added)} new, {len(removed)} removed, "
              f"{len(text_changed) - len(changed)} written in another order only")
        if args.list:
            for name in sorted(changed):
                print(f"  changed {name}")
            for name in added:
                print(f"  new {name}")
            for name in removed:
                print(f"  removed {name}")
    print(f"FILLS: {fill_before} -> {fill_after} shapes")
    print(f"nets changed, new or removed: {total}")


if __name__ == "__main__":
    main()
