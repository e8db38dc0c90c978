#!/usr/bin/env python3
"""The top's registers against the group areas of the placement table, and where each unit's logic and repeaters stand."""
import argparse
import collections
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_map import SEQUENTIAL, Failure, Layout, UnitMap, footprint, glob_regex, read_lefs, read_placement  # noqa: E402


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def spread(points, areas, boxes):
    """Share of the area inside the boxes, centre and 10-90% box of a set of cells."""
    if not points:
        return None
    points = np.asarray(points)
    areas = np.asarray(areas)
    share = None
    if boxes:
        within = np.array([inside(point, boxes) for point in points])
        share = areas[within].sum() / areas.sum()
    low = np.percentile(points, 10, axis=0)
    high = np.percentile(points, 90, axis=0)
    return dict(cells=len(points), share=share, x=points[:, 0].mean(), y=points[:, 1].mean(), inner=(*low, *high))


def check(layout, masters, table):
    """Lines of the report and the faults that fail it."""
    lines = []
    faults = []
    die = layout.die
    macros = []
    for name, (master, *_) in layout.components.items():
        if masters[master]["kind"] == "BLOCK" or master.startswith("fakeram"):
            x, y, width, height = footprint(layout, masters, name)
            macros.append((name, (x, y, x + width, y + height)))

    groups = collections.OrderedDict()
    for group, box, allowance, patterns, number in table:
        groups.setdefault(group, []).append(box)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"line {number}: box of {group} lies outside the die")
        covered = sum(overlap(box, other) for _, other in macros)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if covered > area / 2:
            faults.append(f"line {number}: macros cover {covered:.0f} of the {area:.0f} um2 of a box of {group}")

    # registers by the first line that matches
    rules = [(group, allowance, [glob_regex(p) for p in patterns]) for group, _, allowance, patterns, _ in table]
    members = collections.defaultdict(list)
    unmatched = []
    for name, (master, *_) in layout.components.items():
        if not SEQUENTIAL.match(master):
            continue
        x, y, width, height = footprint(layout, masters, name)
        centre = (x + width / 2, y + height / 2)
        for group, allowance, patterns in rules:
            if any(p.fullmatch(name) for p in patterns):
                members[group].append((name, centre, allowance))
                break
        else:
            unmatched.append(name)

    lines.append("%-20s %9s %8s %9s  %-14s  %s" % ("group", "registers", "outside", "farthest", "centre", "farthest register"))
    for group, boxes in groups.items():
        found = members.get(group, [])
        if not found:
            lines.append("%-20s %9d" % (group, 0))
            faults.append(f"{group} matches no register")
            continue
        far = [(min(distance(centre, box) for box in boxes), name, allowance) for name, centre, allowance in found]
        beyond = [item for item in far if item[0] > item[2]]
        worst = max(far)
        centre = np.mean([item[1] for item in found], axis=0)
        lines.append("%-20s %9d %8d %9.1f  %6.1f,%-7.1f  %s" % (group, len(found), len(beyond), worst[0], *centre,
                                                              worst[1] if worst[0] > 0 else "-"))
        if beyond:
            faults.append(f"{group}: {len(beyond)} of {len(found)} registers stand beyond the allowance, "
                          f"the farthest {worst[0]:.1f} um ({worst[1]})")
    lines.append("")
    prefixes = collections.Counter(name.split(".")[0].rstrip("0123456789_") for name in unmatched)
    lines.append("registers in no group: %d%s" % (len(unmatched), " (%s)" % ", ".join(
        "%s %d" % item for item in prefixes.most_common(8)) if unmatched else ""))
    return lines, faults, groups, members


def unit_spread(unit_map, groups, members):
    """Each unit of the map against the group that holds most of its registers."""
    group_of = {name: group for group, found in members.items() for name, _, _ in found}
    lines = ["", "Units of the map, reported and not judged: share of area inside the unit's group, centre and "
             "10-90% box (um)",
             "%-32s %-16s %6s %6s  %-11s %-23s %6s %6s  %-11s %-23s" % (
                 "unit", "group", "logic", "inside", "centre", "10-90% box", "reps", "inside", "centre",
                 "10-90% box")]
    for key in unit_map.unit_keys:
        names = [inst for inst, unit in unit_map.unit.items() if unit == key]
        votes = collections.Counter(group_of[inst] for inst in names if inst in group_of)
        group = votes.most_common(1)[0][0] if votes else None
        boxes = groups.get(group, [])
        parts = []
        for kind in ("logic", "repeater"):
            cells = [inst for inst in names if unit_map.kind[inst] == kind]
            found = spread([unit_map.centre(inst) for inst in cells], [unit_map.area(inst) for inst in cells], boxes)
            if found is None:
                parts.append("%6d %6s  %-11s %-23s" % (0, "-", "-", "-"))
            else:
                parts.append("%6d %6s  %-11s %-23s" % (
                    found["cells"], "-" if found["share"] is None else "%.0f%%" % (100 * found["share"]),
                    "%.0f,%.0f" % (found["x"], found["y"]), "%.0f,%.0f to %.0f,%.0f" % found["inner"]))
        lines.append("%-32s %-16s %s %s" % (unit_map.titles[key], group or "-", parts[0], parts[1]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("deffile")
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells or macros, repeatable")
    args = parser.parse_args()
    print(f"Placement table {args.table} on {args.deffile}")
    print("A register counts as outside when its centre stands farther than its line's allowance from its group's "
          "boxes.")
    print("")
    try:
        masters = read_lefs(args.lef)
        layout = Layout(args.deffile)
        table = read_placement(args.table)
        lines, faults, groups, members = check(layout, masters, table)
        print("\n".join(lines))
        unit_map = UnitMap(layout, masters).assign()
        print("\n".join(unit_spread(unit_map, groups, members)))
    except Failure as error:
        print(f"\nunit placement: FAIL, {error}")
        return 1
    print("")
    for fault in faults:
        print(f"fault: {fault}")
    registers = sum(len(found) for found in members.values())
    verdict = "FAIL" if faults else "PASS"
    print(f"unit placement: {verdict}, {len(groups)} groups, {registers} registers in them, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
