#!/usr/bin/env python3
"""ECO disturbance and hold-buffer area"""

import argparse
import fnmatch
import os
import sys

from def_reader import DEFAULT_LEFS, InputError, read_def, read_lef_masters

ADDED_RESIZED_LIMIT_PCT = 3.0
MOVED_LIMIT_PCT = 2.0
HOLD_AREA_LIMIT_PCT = 8.0

# Hold repair names its buffers hold<N>. A delay cell that the ECO inserts by
# name must start with eco_hold to be counted, since any other name is taken
# as a plain cell.
HOLD_BUFFER_PATTERNS = ["hold*", "eco_hold*"]

# Spare cells for metal-only fixes must come through the ECO unchanged, and
# are left out of every count and area, like the design's cell count.
SPARE_PATTERN = "spare_*"

# Fill, decap and tap masters carry no logic, and the ECO removes and refills
# them around every change, so they are left out of every count and area.
# Macros count as instances, but not as cells, since they never move.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


def classify(components, masters, path):
    instances, cells, spares = {}, {}, {}
    for name, place in components.items():
        master = masters.get(place[0])
        if master is None:
            raise InputError(f"{path}: master {place[0]} of {name} is in no LEF")
        if master["class"] in PHYSICAL_CLASSES or master["class"].startswith("ENDCAP"):
            continue
        if fnmatch.fnmatchcase(name, SPARE_PATTERN):
            spares[name] = place
            continue
        instances[name] = place
        if master["class"].startswith("CORE"):
            cells[name] = place
    if not cells:
        raise InputError(f"{path}: no standard cell among the components")
    return instances, cells, spares


def is_hold_buffer(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def percent(part, whole):
    return 100.0 * part / whole


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed base DEF")
    parser.add_argument("eco", help="routed ECO DEF")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS, help="cell and macro LEFs")
    parser.add_argument("--hold-pattern", nargs="+", default=HOLD_BUFFER_PATTERNS,
                        help="instance name patterns of hold buffers")
    args = parser.parse_args()

    print(f"measure_disturbance: {args.base} against {args.eco}", flush=True)
    print("measure_disturbance: counting standard cells and macros as instances, standard cells as cells", flush=True)
    print("measure_disturbance: leaving out fill, decap and tap cells, which the ECO refills around every change",
          flush=True)
    print(f"measure_disturbance: hold buffers are instances named {' or '.join(args.hold_pattern)}", flush=True)
    print(f"measure_disturbance: spare cells ({SPARE_PATTERN}) are left out of the counts and must stay unchanged",
          flush=True)
    try:
        for path in (args.base, args.eco):
            if not os.path.isfile(path):
                raise InputError(f"missing DEF {path}")
        masters = read_lef_masters(args.lef)
        base = read_def(args.base, {"COMPONENTS"}, "base")
        eco = read_def(args.eco, {"COMPONENTS"}, "ECO")
        if (base["design"], base["units"]) != (eco["design"], eco["units"]):
            raise InputError("the two DEFs differ in DESIGN or UNITS")
        base_instances, base_cells, base_spares = classify(base["sections"]["COMPONENTS"], masters, args.base)
        eco_instances, eco_cells, eco_spares = classify(eco["sections"]["COMPONENTS"], masters, args.eco)
    except InputError as error:
        print(f"measure_disturbance: ERROR {error}")
        return 2

    # Count added, resized, removed and moved instances
    # Removed instances are printed but count toward no limit, since the limits
    # name only added, resized and moved cells.
    added = [name for name in eco_instances if name not in base_instances]
    removed = [name for name in base_instances if name not in eco_instances]
    resized = [name for name, place in base_instances.items()
               if name in eco_instances and eco_instances[name][0] != place[0]]
    moved = [name for name, place in base_cells.items()
             if name in eco_cells and eco_cells[name][2:] != place[2:]]

    # Sum cell and hold-buffer areas
    def areas(cells):
        total = sum(masters[place[0]]["area"] for place in cells.values())
        hold = [name for name in cells if is_hold_buffer(name, args.hold_pattern)]
        return total, len(hold), sum(masters[cells[name][0]]["area"] for name in hold)

    base_area, base_hold_count, base_hold_area = areas(base_cells)
    eco_area, eco_hold_count, eco_hold_area = areas(eco_cells)

    rows = [
        ("added or resized instances", len(added) + len(resized), len(base_instances),
         "added or resized instances are", "base instances", ADDED_RESIZED_LIMIT_PCT, "at most"),
        ("moved cells", len(moved), len(base_cells),
         "moved cells are", "base cells", MOVED_LIMIT_PCT, "at most"),
        ("hold buffer area (um2)", float(eco_hold_area), eco_area,
         "hold buffers take", "ECO cell area", HOLD_AREA_LIMIT_PCT, "under"),
    ]
    print()
    print(f"{'figure':<28} {'value':>11} {'of':>11} {'share':>8}  {'limit':<14} result")
    failed = []
    for figure, value, whole, subject, whole_name, limit, bound in rows:
        share = percent(value, whole)
        passed = share <= limit if bound == "at most" else share < limit
        if not passed:
            failed.append(f"{subject} {share:.3f}% of the {whole_name}, over the limit of {limit:.0f}%")
        number = "{:>11,.1f}" if isinstance(value, float) else "{:>11,}"
        print(f"{figure:<28} {number.format(value)} {number.format(whole)} {share:>7.3f}%  "
              f"{bound + f' {limit:.0f}%':<14} {'pass' if passed else 'FAIL'}")
    print()
    print(f"added {len(added):,}, resized {len(resized):,}, removed {len(removed):,}, moved {len(moved):,}")
    print(f"hold buffers: base {base_hold_count:,} ({percent(base_hold_area, base_area):.3f}% of "
          f"{base_area:,.0f} um2), ECO {eco_hold_count:,} ({percent(eco_hold_area, eco_area):.3f}% of "
          f"{eco_area:,.0f} um2)")

    changed_spares = [name for name, place in base_spares.items() if eco_spares.get(name) != place]
    added_spares = [name for name in eco_spares if name not in base_spares]
    print(f"spare cells: base {len(base_spares):,}, ECO {len(eco_spares):,}, "
          f"{len(changed_spares):,} changed, moved or removed, {len(added_spares):,} added")
    if changed_spares or added_spares:
        failed.append(f"spare cells changed {(changed_spares + added_spares)[:3]}")

    for text in failed:
        print(f"measure_disturbance: FAIL, {text}")
    if failed:
        return 1
    print("measure_disturbance: PASS, the ECO is within the disturbance and hold-buffer limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
