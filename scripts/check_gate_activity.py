#!/usr/bin/env python3
# Clock gate activity check

import argparse
import re
import sys

from vcd_samples import Dump, DumpError

COLUMNS = ("Gate", "Gates", "Registers", "Enable", "Load share")
GATE_PORTS = ("clk", "enable", "scan_en", "gclk")
BORDER = re.compile(r"^=+( +=+)*\s*$")
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+<>:.])\1{2,}\s*$")
SHARE = re.compile(r"^(\d+(?:\.\d+)?)(?: to (\d+(?:\.\d+)?))?$")
PATTERN = re.compile(r"^[A-Za-z0-9_.\[\]*]+$")


class TableError(Exception):
    pass


# Table of the specification

def find_table(path, title):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    start = None
    for number in range(len(lines) - 1):
        if lines[number].strip() == title and UNDERLINE.match(lines[number + 1]) \
                and len(lines[number + 1].rstrip()) >= len(title):
            start = number + 2
            break
    if start is None:
        raise TableError(f"{path} has no section '{title}'")
    for number in range(start, len(lines) - 1):
        if lines[number].strip() and UNDERLINE.match(lines[number + 1]) and not BORDER.match(lines[number]):
            break
        if BORDER.match(lines[number]):
            return lines, number
    raise TableError(f"the section '{title}' of {path} has no simple table")


def parse_table(path, title):
    lines, first = find_table(path, title)
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[first])]

    def cut(number):
        line = lines[number].rstrip()
        cells = []
        for index, (begin, end) in enumerate(spans):
            last = index == len(spans) - 1
            gap = line[end:spans[index + 1][0]] if not last else ""
            if gap.strip():
                raise TableError(f"unparsed table line {number + 1} of {path}: {line}")
            cells.append(line[begin:] if last else line[begin:end])
        if line[:spans[0][0]].strip():
            raise TableError(f"unparsed table line {number + 1} of {path}: {line}")
        return [cell.strip() for cell in cells]

    header = cut(first + 1)
    if not BORDER.match(lines[first + 2]):
        raise TableError(f"unparsed table line {first + 3} of {path}: {lines[first + 2]}")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise TableError(f"the table on line {first + 1} of {path} lacks the columns {', '.join(missing)}")
    column = {name: header.index(name) for name in COLUMNS}

    rows = []
    number = first + 3
    while True:
        if number >= len(lines):
            raise TableError(f"the table on line {first + 1} of {path} has no closing border")
        if BORDER.match(lines[number]):
            break
        if lines[number].strip():
            cells = cut(number)
            if cells[0]:
                rows.append({"line": number + 1, "cells": cells})
            elif rows:
                rows[-1]["cells"] = [" ".join(filter(None, pair)) for pair in zip(rows[-1]["cells"], cells)]
            else:
                raise TableError(f"unparsed table line {number + 1} of {path}: {lines[number]}")
        number += 1
    if not rows:
        raise TableError(f"the table on line {first + 1} of {path} has no rows")

    parsed = []
    for row in rows:
        cells = row["cells"]
        text = lines[row["line"] - 1].rstrip()
        gate = cells[column["Gate"]].strip("`")
        share = SHARE.match(cells[column["Load share"]])
        if not PATTERN.match(gate) or not cells[column["Gates"]].isdigit() or not share \
                or not cells[column["Registers"]].isdigit() or not cells[column["Enable"]]:
            raise TableError(f"unparsed table line {row['line']} of {path}: {text}")
        low = float(share.group(1))
        high = float(share.group(2)) if share.group(2) else low
        if high < low:
            raise TableError(f"unparsed table line {row['line']} of {path}: {text}")
        expression = re.escape(gate).replace(r"\*", r"\d+")
        parsed.append({"line": row["line"], "gate": gate, "regex": re.compile(f"^{expression}$"),
                       "gates": int(cells[column["Gates"]]), "low": low, "high": high, "matched": []})
    return parsed


# Gates of the dump

def find_gates(dump):
    """Every scope with the ports of karst_clock_gate and its cell u_icg."""
    gates = []
    for parent, children in dump.scopes.items():
        for child in children:
            path = f"{parent}.{child}" if parent else child
            if "u_icg" in dump.scopes.get(path, set()) \
                    and all(f"{path}.{port}" in dump.signals for port in GATE_PORTS):
                gates.append(path)
    return sorted(gates)


def open_share(dump, gate):
    edges = dump.rising_edges(f"{gate}.clk")
    samples = dump.before(f"{gate}.enable", edges)
    unknown = sum(1 for value in samples if value not in "01")
    if unknown:
        raise DumpError(f"the enable of {gate} is unknown at {unknown} of {len(edges)} clock edges")
    return 100.0 * samples.count("1") / len(edges), len(edges)


def main():
    parser = argparse.ArgumentParser(description="Compare each clock gate's open share with the specification")
    parser.add_argument("--dump", required=True, help="value dump of the RTL workload run")
    parser.add_argument("--table", required=True, help="reStructuredText file with the clock gate table")
    parser.add_argument("--section", default="Clock gates", help="title of the section that holds the table")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="allowed distance from the stated share, in percentage points")
    args = parser.parse_args()

    try:
        print(f"gate activity: table of section '{args.section}' in {args.table}", flush=True)
        rows = parse_table(args.table, args.section)
        print(f"gate activity: {len(rows)} rows, reading {args.dump}", flush=True)
        dump = Dump(args.dump, ["karst_roi_tb", "dut"])
        gates = find_gates(dump)
        if not gates:
            raise DumpError(f"the dump {args.dump} holds no clock gate")
        print(f"gate activity: {len(gates)} gates in the dump, {(dump.end_time - dump.start_time) / 1000:.1f} ns "
              f"from {dump.start_time / 1000:.3f} ns, tolerance {args.tolerance:.1f} percentage points", flush=True)
    except (TableError, DumpError) as error:
        print(f"gate activity: FAIL, {error}")
        return 1

    failures = []
    passed = 0
    for row in rows:
        if row["high"] + args.tolerance >= 100.0:
            failures.append(f"row on line {row['line']} ({row['gate']}) allows {row['high']:g}%, "
                            "so a gate held open would pass it")
    for gate in gates:
        matches = [row for row in rows if row["regex"].match(gate)]
        if not matches:
            failures.append(f"gate {gate} is covered by no row")
            continue
        if len(matches) > 1:
            failures.append(f"gate {gate} is covered by the rows on lines "
                            f"{', '.join(str(row['line']) for row in matches)}")
            continue
        row = matches[0]
        row["matched"].append(gate)
        try:
            share, cycles = open_share(dump, gate)
        except DumpError as error:
            failures.append(str(error))
            continue
        low = row["low"] - args.tolerance
        high = row["high"] + args.tolerance
        stated = f"{row['low']:g}" if row["low"] == row["high"] else f"{row['low']:g} to {row['high']:g}"
        if low <= share <= high:
            passed += 1
            print(f"gate activity: {gate} open {share:.2f}% of {cycles} cycles, stated {stated}: pass")
        else:
            failures.append(f"gate {gate} is open {share:.2f}% of {cycles} cycles, the row on line "
                            f"{row['line']} states {stated} (tolerance {args.tolerance:.1f} percentage points)")
    for row in rows:
        if not row["matched"]:
            failures.append(f"row on line {row['line']} ({row['gate']}) matches no gate")
        elif len(row["matched"]) != row["gates"]:
            failures.append(f"row on line {row['line']} ({row['gate']}) states {row['gates']} gates, "
                            f"{len(row['matched'])} match")

    for failure in failures:
        print(f"gate activity: FAIL, {failure}")
    print(f"gate activity: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
