#!/usr/bin/env python3
"""Timing summary of signed-off revisions, from sign-off's report.json."""

import json
import re
import sys

MODES = ["func", "func_fast", "scan_shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SLACK_PATTERN = re.compile(r"^(-?[\d.]+(?:e-?\d+)?) ns \(at least 0\)")
SLEW_PATTERN = re.compile(r"worst \S+ (-?[\d.]+) ns \(at most ([\d.]+)\)")


def fail(message):
    sys.exit(f"timing_summary: FAIL, {message}")


def items_of(report, check, path):
    try:
        return {item["name"]: item["text"] for item in report["checks"][check]["items"]}
    except (KeyError, TypeError):
        fail(f"{path} has no items of the {check} check")


def slack(items, kinds, mode, corner, path):
    values = []
    for kind in kinds:
        name = f"{kind}/{mode}/{corner}"
        if name not in items:
            fail(f"{path} has no item {name}")
        match = SLACK_PATTERN.match(items[name])
        if not match:
            fail(f"can't read {name} in {path}: {items[name]!r}")
        values.append(float(match.group(1)))
    return min(values)


def slew(items, mode, corner, path):
    name = f"slew/{mode}/{corner}"
    if name not in items:
        fail(f"{path} has no item {name}")
    match = SLEW_PATTERN.search(items[name])
    if not match:
        fail(f"can't read {name} in {path}: {items[name]!r}")
    return float(match.group(1)), float(match.group(2))


# Read each revision's report
if len(sys.argv) < 3:
    fail("usage: timing_summary.py OUT.rst LABEL=REPORT.json ...")
out_path = sys.argv[1]
revisions = []
for argument in sys.argv[2:]:
    label, _, path = argument.partition("=")
    if not path:
        fail(f"argument {argument!r} is not LABEL=REPORT.json")
    print(f"timing_summary: reading {label} from {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    revisions.append((label, path, report))

# Collect the worst setup, hold and slew of each mode and corner
rows = []
for mode in MODES:
    for corner in CORNERS:
        row = [f"``{mode}``", corner]
        for label, path, report in revisions:
            slacks = items_of(report, "slack", path)
            electrical = items_of(report, "electrical", path)
            setup = slack(slacks, ["setup", "output_setup"], mode, corner, path)
            hold = slack(slacks, ["hold", "output_hold"], mode, corner, path)
            worst, limit = slew(electrical, mode, corner, path)
            row += [f"{setup:+.3f}", f"{hold:+.3f}", f"{worst:.3f} / {limit:.1f}"]
        rows.append(row)

# Write the table
header = ["Mode", "Corner"]
for label, _, _ in revisions:
    header += [f"Setup {label}", f"Hold {label}", f"Slew {label}"]
widths = [max(len(line[i]) for line in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
lines.append(rule)
with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"timing_summary: wrote {len(rows)} rows for {len(revisions)} revisions to {out_path}")
