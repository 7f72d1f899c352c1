#!/usr/bin/env python3
"""Cells of each unit from a usage report with the units kept."""

import re
import sys

from collections import Counter

# Instances of each unit in the top
INSTANCES = {"karst_hit_bank": 8}

path = sys.argv[1]
with open(path) as report:
    text = report.read()
print(f"units: reading {path}")

# Read the cell count of each module
found = re.findall(r"^=== (\S+) ===\n(?:.*\n)*?\s+(\d+)\s+[\d.]+ cells$", text, re.M)
if not found:
    sys.exit(f"units: FAIL, no module counts in {path}")
total_match = re.search(r"=== design hierarchy ===\n\s*\n\s+(\d+)\s+[\d.]+ cells", text)
if not total_match:
    sys.exit(f"units: FAIL, no design total in {path}")
total = int(total_match.group(1))

# Fold the variants of a unit together
# Synthesis keeps one module for all copies of a unit, or one variant for each
# copy once constants differ between them, so only a lone module stands for
# every copy.
variants = Counter(module.split("$")[0] for module, _ in found)
cells = Counter()
copies = Counter()
for module, count in found:
    unit = module.split("$")[0]
    if unit == "design":
        continue
    instances = INSTANCES.get(unit, 1) if variants[unit] == 1 else 1
    copies[unit] += instances
    cells[unit] += int(count) * instances

counted = sum(cells.values())
if counted != total:
    sys.exit(f"units: FAIL, units add to {counted} cells, the design has {total}")

print(f"{'unit':24s} {'copies':>6s} {'cells':>7s} {'share':>6s}")
for unit, count in cells.most_common():
    print(f"{unit:24s} {copies[unit]:6d} {count:7d} {100.0 * count / total:5.1f}%")
print(f"{'total':24s} {'':6s} {total:7d} 100.0%")
