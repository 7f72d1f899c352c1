#!/usr/bin/env python3
"""Boundary timing of two revisions, from their Liberty views."""

import collections
import re
import sys

ARC_TYPES = ["setup_rising", "hold_rising", "rising_edge"]
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(message):
    sys.exit(f"compare_liberty: FAIL, {message}")


def read_arcs(path):
    """First table entry (smallest slew and load) of each arc, by pin, type and table."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    arcs = {}
    pins = list(re.finditer(r'\n    pin\("([^"]+)"\) \{', text))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for group in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group.group(1))
            if not kind or kind.group(1) not in ARC_TYPES:
                continue
            for table, content in re.findall(r"(\w+)\([^)]*\) \{(.*?)\}", group.group(1), re.S):
                first = re.search(r'values\s*\(\s*"\s*(-?[\d.]+)', content)
                if table in TABLES and first:
                    arcs[(match.group(1), kind.group(1), table)] = float(first.group(1))
    if not arcs:
        fail(f"no timing arcs found in {path}")
    print(f"compare_liberty: {len(arcs)} arcs in {path}")
    return arcs


def interface(pin):
    for prefix in ("trk_", "hit_", "roi_", "ref_", "s_axi_", "scan_"):
        if pin.startswith(prefix):
            return prefix
    return "other"


if len(sys.argv) != 3:
    fail("usage: compare_liberty.py BASE.lib ECO.lib")
base = read_arcs(sys.argv[1])
eco = read_arcs(sys.argv[2])
if set(base) != set(eco):
    fail(f"the views differ in their arcs: {len(set(base) ^ set(eco))} arcs in one only")

# Largest change of each arc type by interface, in ns
changes = collections.defaultdict(lambda: [0.0, 0.0])
for key, value in base.items():
    change = eco[key] - value
    entry = changes[(interface(key[0]), key[1])]
    entry[0] = min(entry[0], change)
    entry[1] = max(entry[1], change)
print(f"{'ports':8s} {'arc':13s} {'least':>8s} {'most':>8s}")
for (ports, arc), (least, most) in sorted(changes.items()):
    print(f"{ports:8s} {arc:13s} {least:+8.3f} {most:+8.3f}")
