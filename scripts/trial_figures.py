#!/usr/bin/env python3
"""Figures of a layout trial of the top, from the sessions that make trial-figures runs against its build folder."""
import argparse
import csv
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tools"))
import level_figures  # noqa: E402
import route_overflow  # noqa: E402

TOP = "mitosis_hdr"
STAGES = ["4_pdn", "5_1_stitched", "5_gplace", "5_spares", "5_place", "6_cts", "7_global", "7_route", "7_eco",
          "8_final"]
# the stage database that each stage starts from
BEFORE = {"3_scan": "2_floorplan", "4_pdn": "3_scan", "5_1_stitched": "4_pdn", "5_gplace": "4_pdn",
          "5_spares": "5_gplace", "5_place": "5_spares", "6_cts": "5_place", "7_global": "6_cts",
          "7_route": "6_cts", "7_eco": "7_route", "8_final": "7_eco"}
KINDS = ["rebuffer", "load_slew", "(synthesis)", "hold", "max_length"]
TREES = ["m_axis_tdata", "alt2_pair_words", "alt3_pair_words", "input_side_into_read_capture",
         "top_into_north_srams", "reference_hop_t3_t4"]
CLASSES = ["data repeaters", "registers", "clock buffers", "other combinational", "clock gates", "latches"]
CLASS_COLUMNS = ["class", "cells", "mW"]
CALIBRATION_COLUMNS = ["class", "flow_mW", "signoff_mW", "ratio", "offset_mW"]
SUMMARY_COLUMNS = ["group", "name", "wires", "repeaters", "mW", "switched_ff"]
PERIOD_NS = 0.909


class Missing(Exception):
    """A figure that can't be had, with the reason."""


def column(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def read_table(path, columns):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        rows = list(csv.reader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows or rows[0] != columns:
        raise Missing(f"{path}: header {rows[0] if rows else 'missing'}, expected {columns}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Missing(f"{path} line {number} does not parse")
    return [dict(zip(columns, row)) for row in rows[1:]]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{where}: {text!r} is not a number")


# stages

def stale(level_dir, stage, path):
    """Why PATH, written by STAGE, can't be taken as that stage's: missing, or older than the stage's input."""
    if not os.path.exists(path):
        return f"no {path}"
    before = BEFORE.get(stage)
    source = os.path.join(level_dir, f"{before}.odb") if before else None
    if source and os.path.exists(source) and os.path.getmtime(path) < os.path.getmtime(source):
        return f"{os.path.basename(path)} is older than {before}.odb, left from another run"
    return None


def usable_stages(level_dir, stage):
    """The stage databases up to STAGE, earliest first, that this build made itself."""
    if stage not in STAGES:
        raise Missing(f"{stage} is not a stage of the flow ({', '.join(STAGES)})")
    reason = stale(level_dir, stage, os.path.join(level_dir, f"{stage}.odb"))
    if reason:
        raise Missing(reason)
    return [each for each in STAGES[:STAGES.index(stage) + 1]
            if stale(level_dir, each, os.path.join(level_dir, f"{each}.odb")) is None]


# sources

def stage_slacks(level_dir, stage):
    """Worst setup and hold slack (ps) of a stage's own timing report."""
    path = os.path.join(level_dir, "reports", f"{stage}.wns.rpt")
    reason = stale(level_dir, stage, path)
    if reason:
        raise Missing(reason)
    text = open(path).read()
    found = {}
    for side in ("max", "min"):
        match = re.search(rf"^worst slack {side} (\S+)$", text, re.M)
        if not match:
            raise Missing(f"{path}: no 'worst slack {side}' line")
        found[side] = number(match.group(1), path)
    return found["max"], found["min"]


def tree_buffers(level_dir):
    path = os.path.join(level_dir, "reports", "6_cts.tree.rpt")
    reason = stale(level_dir, "6_cts", path)
    if reason:
        raise Missing(reason)
    match = re.search(r"^Total number of Buffers Inserted: (\d+)\.", open(path).read(), re.M)
    if not match:
        raise Missing(f"{path}: no count of inserted buffers")
    return int(match.group(1))


def route_figures(level_dir):
    """Tracks over after the first global route and after the repair, and the router's markers at its end."""
    path = os.path.join(level_dir, "logs", "7_route.log")
    reason = stale(level_dir, "7_route", path)
    if reason:
        raise Missing(reason)
    lines = open(path).read().splitlines()
    try:
        first, repaired, _ = route_overflow.overflow(lines)
        markers = route_overflow.markers(lines)
    except ValueError as error:
        raise Missing(f"{path}: {error}")
    return first, repaired, markers


def power_figures(folder, stage):
    """Classes of the flow's power report, and the parasitics and activity that it was computed on."""
    report = os.path.join(folder, f"{stage}.power.rpt")
    if not os.path.exists(report):
        raise Missing(f"no {report}")
    last = open(report).read().strip().splitlines()[-1:]
    if not last or not last[0].startswith("parasitics ") or "workload activity from" not in last[0]:
        raise Missing(f"{report} was not computed on the workload's activity")
    classes = {}
    for row in read_table(os.path.join(folder, "classes.tsv"), CLASS_COLUMNS):
        classes[row["class"]] = (int(number(row["cells"], report)), number(row["mW"], report))
    if "own logic" not in classes:
        raise Missing(f"{folder}/classes.tsv has no own logic row")
    return classes, last[0]


def read_calibration(path):
    ratios = {}
    for row in read_table(path, CALIBRATION_COLUMNS):
        ratios[row["class"]] = number(row["ratio"], path)
    if "own logic" not in ratios:
        raise Missing(f"{path} has no own logic row")
    return ratios


def repeater_figures(path):
    kinds, trees = {}, {}
    for row in read_table(path, SUMMARY_COLUMNS):
        if row["group"] == "kind":
            kinds[row["name"]] = (int(number(row["repeaters"], path)), number(row["mW"], path))
        elif row["group"] == "tree":
            trees[row["name"]] = (int(number(row["wires"], path)), int(number(row["repeaters"], path)),
                                  number(row["mW"], path), number(row["switched_ff"], path))
        else:
            raise Missing(f"{path}: group {row['group']!r}")
    if "total" not in kinds:
        raise Missing(f"{path}: no total of the kinds")
    return kinds, trees


def insertion_delay(folder, level_dir, stage):
    path = os.path.join(folder, f"{TOP}_ss.tsv")
    try:
        header, rows = level_figures.read_arrivals(path, TOP, "SS", level_dir, stage)
        return level_figures.clock_figures(header, rows), header["parasitics"]
    except level_figures.Unreadable as error:
        raise Missing(str(error))


def budget_figures(path):
    """The pin of least margin on each side: (tile/pin, figure, limit, margin, pins failing)."""
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    header = rows[0] if rows else []
    wanted = ["tile", "pin", "status", "outside", "budget", "margin", "status_ff", "hold_ff", "minimum_ff",
              "margin_ff"]
    if any(name not in header for name in wanted):
        raise Missing(f"{path}: header {header}")
    place = {name: header.index(name) for name in wanted}
    sides = {}
    for side, figure, limit, margin, status, failing in (
            ("setup", "outside", "budget", "margin", "status", "over"),
            ("hold", "hold_ff", "minimum_ff", "margin_ff", "status_ff", "early")):
        judged = []
        count = 0
        for number_of_line, row in enumerate(rows[1:], 2):
            if len(row) != len(header):
                raise Missing(f"{path} line {number_of_line} does not parse")
            if row[place[status]] in ("untimed", "missing", "unknown"):
                raise Missing(f"{path}: {row[0]}/{row[1]} is {row[place[status]]} at {side}")
            count += row[place[status]] == failing
            if row[place[margin]] != "-":
                judged.append((number(row[place[margin]], path), f"{row[0]}/{row[1]}",
                               number(row[place[figure]], path), number(row[place[limit]], path)))
        if not judged:
            raise Missing(f"{path}: no pin judged at {side}")
        worst = min(judged)
        sides[side] = (worst[1], worst[2], worst[3], worst[0], count)
    return sides


def unit_placement(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    text = open(path).read().strip()
    if text.startswith("absent"):
        raise Missing("the flow has no unit-placement target")
    found = re.findall(r"^unit placement: (.*)$", text, re.M)
    if not found:
        raise Missing(f"{path}: no verdict line")
    return found[-1]


# the block and the row

class Figures:
    def __init__(self):
        self.values = {}
        self.missing = []

    def take(self, names, source, *args):
        """Each of NAMES from what SOURCE gives, or the reason why not."""
        try:
            values = source(*args)
        except Missing as reason:
            for name in names:
                self.values[name] = Missing(str(reason))
            self.missing.append(str(reason))
            return None
        return values

    def text(self, name, form="{}"):
        value = self.values.get(name, Missing("not gathered"))
        if isinstance(value, Missing):
            return f"not available: {value}"
        return form.format(value) if not isinstance(value, tuple) else form.format(*value)


def gather(build, stage, name, out, calibration):
    level_dir = os.path.join(build, TOP)
    figures = Figures()
    values = figures.values
    values["name"], values["build"], values["stage"] = name, build, stage

    # Every figure of a stage that is missing or left from another run is
    # unavailable, whatever the sessions wrote.
    ready = figures.take(["layout"], usable_stages, level_dir, stage)
    not_ready = None if ready else figures.values["layout"]

    def take(names, source, *args):
        if not_ready is not None:
            for each in names:
                values[each] = not_ready
            return None
        return figures.take(names, source, *args)

    power_names = ["own_mw", "own_pj", "own_mw_calibrated", "own_pj_calibrated", "power_source", "clock_buffers"] + \
        [column(klass) + part for klass in CLASSES for part in ("_cells", "_mw", "_mw_calibrated")]
    power = take(power_names, power_figures, os.path.join(out, "power"), stage)
    if power:
        classes, source = power
        values["power_source"] = source
        own = classes["own logic"][1]
        values["own_mw"], values["own_pj"] = own, own * PERIOD_NS
        values["clock_buffers"] = classes.get("clock buffers", (0, 0.0))[0]
        for klass in CLASSES:
            values[column(klass) + "_cells"], values[column(klass) + "_mw"] = classes.get(klass, (0, 0.0))
        ratios = figures.take(["own_mw_calibrated", "own_pj_calibrated"] +
                              [column(klass) + "_mw_calibrated" for klass in CLASSES], read_calibration, calibration)
        if ratios:
            values["own_mw_calibrated"] = own * ratios["own logic"]
            values["own_pj_calibrated"] = own * ratios["own logic"] * PERIOD_NS
            for klass in CLASSES:
                key = column(klass) + "_mw_calibrated"
                if klass in ratios:
                    values[key] = values[column(klass) + "_mw"] * ratios[klass]
                else:
                    values[key] = Missing(f"{calibration} has no ratio for {klass}")
                    figures.missing.append(values[key].args[0])

    repeater_names = ["repeaters", "repeater_mw"] + [column(kind) for kind in KINDS] + \
        [f"{tree}_{part}" for tree in TREES for part in ("wires", "repeaters", "mw", "ff")]
    repeaters = take(repeater_names, repeater_figures, os.path.join(out, "repeaters", "summary.tsv"))
    if repeaters:
        kinds, trees = repeaters
        values["repeaters"], values["repeater_mw"] = kinds["total"]
        values["kinds"] = kinds
        for kind in KINDS:
            values[column(kind)] = kinds.get(kind, (0, 0.0))
        for tree in TREES:
            if tree not in trees:
                for part in ("wires", "repeaters", "mw", "ff"):
                    values[f"{tree}_{part}"] = Missing(f"no tree {tree} in the summary")
                figures.missing.append(f"no tree {tree} in the summary")
                continue
            for part, value in zip(("wires", "repeaters", "mw", "ff"), trees[tree]):
                values[f"{tree}_{part}"] = value

    tree = take(["tree_buffers"], tree_buffers, level_dir)
    if tree is not None:
        values["tree_buffers"] = tree
    clock = take(["insertion_ss", "timing_source"], insertion_delay, os.path.join(out, "clock"), level_dir, stage)
    if clock:
        clock, parasitics = clock
        values["insertion_ss"] = (clock["mean"], clock["min"], clock["max"], clock["skew"])
        values["timing_source"] = "estimated from placement" if parasitics == "placement" else parasitics

    cts = take(["wns_cts", "hold_cts"], stage_slacks, level_dir, "6_cts")
    if cts:
        values["wns_cts"], values["hold_cts"] = cts
    end = take(["wns_end", "hold_end"], stage_slacks, level_dir, stage)
    if end:
        values["wns_end"], values["hold_end"] = end

    budgets = take(["budget_setup", "budget_hold"], budget_figures, os.path.join(out, "budgets", "pins.tsv"))
    if budgets:
        values["budget_setup"], values["budget_hold"] = budgets["setup"], budgets["hold"]

    route = take(["overflow_first", "overflow_repaired", "markers"], route_figures, level_dir)
    if route:
        values["overflow_first"], values["overflow_repaired"], values["markers"] = route

    units = figures.take(["groups_outside"], unit_placement, os.path.join(out, "units", "status.txt"))
    if units:
        values["groups_outside"] = units
    return figures


def block(figures):
    text = figures.text
    lines = [f"Trial {figures.values['name']}: {figures.values['build']}, stage {figures.values['stage']}"]
    if isinstance(figures.values.get("layout"), Missing):
        lines.append(f"  layout: {text('layout')}")
    lines.append(f"  power source: {text('power_source')}")
    lines.append(f"  parasitics of the clock arrivals, repeater slacks and tile pins: {text('timing_source')}")

    lines += ["", "Data repeaters by kind (cells, mW at TT)"]
    kinds = figures.values.get("kinds")
    if isinstance(kinds, dict):
        for kind, (cells, mw) in kinds.items():
            lines.append(f"  {kind:<28} {cells:7,d} {mw:8.3f}")
    else:
        lines.append(f"  {text('repeaters')}")

    lines += ["", f"{'Followed trees':<32} {'wires':>6} {'repeaters':>9} {'rep. mW':>8} {'switched fF/cycle':>18}"]
    for tree in TREES:
        values = [figures.values.get(f"{tree}_{part}") for part in ("wires", "repeaters", "mw", "ff")]
        if any(isinstance(value, Missing) or value is None for value in values):
            lines.append(f"  {tree:<30} {text(tree + '_wires')}")
        else:
            lines.append(f"  {tree:<30} {values[0]:6d} {values[1]:9,d} {values[2]:8.3f} {values[3]:18.1f}")

    lines += ["", "Clock",
              f"  clock buffers at the stage        {text('clock_buffers', '{:,}')}",
              f"  buffers the tree builder put in   {text('tree_buffers', '{:,}')}",
              f"  insertion delay at SS, registers  "
              f"{text('insertion_ss', 'mean {:.1f} ps, {:.1f} to {:.1f} ps, skew {:.1f} ps')}"]

    lines += ["", "Power at TT, the flow's figure and calibrated to the sign-off's",
              f"  own logic                         {text('own_mw', '{:.3f} mW')}, {text('own_pj', '{:.3f} pJ a cycle')}",
              f"  own logic, calibrated             {text('own_mw_calibrated', '{:.3f} mW')}, "
              f"{text('own_pj_calibrated', '{:.3f} pJ a cycle')}"]
    for klass in CLASSES:
        key = column(klass)
        lines.append(f"  {klass:<20} {text(key + '_cells', '{:>7,} cells')}  {text(key + '_mw', '{:.3f} mW')}, "
                     f"calibrated {text(key + '_mw_calibrated', '{:.3f} mW')}")

    lines += ["", "Timing of the flow's own reports (ps)",
              f"  after the clock tree   WNS {text('wns_cts', '{:+.2f}')}, worst hold {text('hold_cts', '{:+.2f}')}",
              f"  at {figures.values['stage']:<19} WNS {text('wns_end', '{:+.2f}')}, "
              f"worst hold {text('hold_end', '{:+.2f}')}"]

    lines += ["", "Tile pins against their budgets (ps)",
              f"  setup at SS   {text('budget_setup', '{0}, {1:.1f} outside against {2:.1f}, margin {3:+.1f}, {4} over')}",
              f"  hold at FF    {text('budget_hold', '{0}, {1:.1f} against at least {2:.1f}, margin {3:+.1f}, {4} early')}"]

    lines += ["", "Route",
              f"  global route, tracks over         {text('overflow_first', '{} after the first route')}, "
              f"{text('overflow_repaired', '{} after the repair')}",
              f"  router markers                    {text('markers')}",
              "", "Placement",
              f"  groups outside their areas        {text('groups_outside')}"]
    count = len(figures.missing)
    lines += ["", f"trial figures: {'complete' if not count else f'{count} not available'}"]
    return lines


def row_values(figures):
    names = ["name", "build", "stage", "repeaters", "repeater_mw"] + [column(kind) for kind in KINDS] + \
        [f"{tree}_{part}" for tree in TREES for part in ("repeaters", "mw", "ff")] + \
        ["clock_buffers", "tree_buffers", "insertion_ss", "own_mw", "own_pj", "own_mw_calibrated",
         "own_pj_calibrated"] + [column(klass) + "_mw" for klass in CLASSES] + \
        ["wns_cts", "hold_cts", "wns_end", "hold_end", "budget_setup", "budget_hold", "overflow_first",
         "overflow_repaired", "markers", "groups_outside"]
    cells = []
    for name in names:
        value = figures.values.get(name, Missing("not gathered"))
        if isinstance(value, Missing):
            cells.append("not available")
        elif isinstance(value, float):
            cells.append(f"{value:.3f}")
        elif isinstance(value, tuple) and name == "insertion_ss":
            cells.append(f"{value[0]:.1f}")
        elif isinstance(value, tuple) and name.startswith("budget_"):
            cells.append(f"{value[3]:.1f} {value[0]}")
        elif isinstance(value, tuple):
            cells.append(f"{value[0]} {value[1]:.3f}")
        else:
            cells.append(str(value))
    return names, cells


def append_row(path, names, cells):
    header = "\t".join(names)
    if os.path.exists(path):
        with open(path) as handle:
            first = handle.readline().rstrip("\n")
        if first != header:
            raise Missing(f"{path} has other columns; move it aside to start a new table")
    else:
        with open(path, "w") as handle:
            handle.write(header + "\n")
    with open(path, "a") as handle:
        handle.write("\t".join(cell.replace("\t", " ") for cell in cells) + "\n")


# commands

def command_stages(args):
    try:
        print(" ".join(usable_stages(os.path.join(args.build, TOP), args.stage)))
    except Missing as reason:
        print(f"trial stages: {reason}", file=sys.stderr)
        return 1
    return 0


def command_calibrate(args):
    try:
        flow = {row["class"]: number(row["mW"], args.flow) for row in read_table(args.flow, CLASS_COLUMNS)}
        signoff = {row["class"]: number(row["mW"], args.signoff) for row in read_table(args.signoff, CLASS_COLUMNS)}
    except Missing as reason:
        print(f"trial calibration: {reason}", file=sys.stderr)
        return 1
    classes = CLASSES + ["own logic"]
    absent = [klass for klass in classes if klass not in flow or klass not in signoff or flow[klass] <= 0]
    if absent:
        print(f"trial calibration: no power of {', '.join(absent)} in both tables", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/trial_figures.py calibrate from {args.flow} and {args.signoff}\n")
        handle.write("\t".join(CALIBRATION_COLUMNS) + "\n")
        for klass in classes:
            handle.write(f"{klass}\t{flow[klass]:.4f}\t{signoff[klass]:.4f}\t{signoff[klass] / flow[klass]:.4f}\t"
                         f"{signoff[klass] - flow[klass]:+.4f}\n")
    print(f"{'class':<22} {'flow mW':>9} {'sign-off mW':>12} {'ratio':>7} {'offset mW':>10}")
    for klass in classes:
        print(f"{klass:<22} {flow[klass]:9.3f} {signoff[klass]:12.3f} {signoff[klass] / flow[klass]:7.4f} "
              f"{signoff[klass] - flow[klass]:+10.3f}")
    return 0


def command_report(args):
    figures = gather(args.build, args.stage, args.name, args.out, args.calibration)
    names, cells = row_values(figures)
    try:
        append_row(os.path.join(args.out, "figures.tsv"), names, cells)
    except Missing as reason:
        figures.missing.append(str(reason))
    print("\n".join(block(figures)))
    return 1 if figures.missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    stages = commands.add_parser("stages", help="the stage databases up to a stage that the build made itself")
    stages.add_argument("build")
    stages.add_argument("stage")
    calibrate = commands.add_parser("calibrate", help="ratio and offset of the sign-off's power to the flow's")
    calibrate.add_argument("flow")
    calibrate.add_argument("signoff")
    calibrate.add_argument("-o", "--output", required=True)
    report = commands.add_parser("report", help="the block of figures, and a row of figures.tsv")
    report.add_argument("--build", required=True)
    report.add_argument("--stage", default="8_final")
    report.add_argument("--name", required=True)
    report.add_argument("--out", required=True)
    report.add_argument("--calibration", required=True)
    args = parser.parse_args()
    return {"stages": command_stages, "calibrate": command_calibrate, "report": command_report}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
