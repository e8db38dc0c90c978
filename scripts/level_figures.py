#!/usr/bin/env python3
"""Utilization, SLVT share, and clock insertion delay and skew over the registers of each level, from its latest
layout and the clock arrivals that scripts/clock_arrivals.tcl writes for each corner."""
import argparse
import collections
import os
import re
import sys

SLVT_LIMIT = 28.0
STAGES = ("8_final", "7_route", "6_cts", "5_place")
CORNERS = ("SS", "FF")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
KINDS = ("register", "latch", "sram", "block")
COLUMNS = ["kind", "pin", "cell", "early", "late", "early_slew", "late_slew"]


class Unreadable(Exception):
    pass


def latest(level_dir, suffix, stages):
    for stage in stages:
        path = os.path.join(level_dir, f"{stage}.{suffix}")
        if os.path.exists(path):
            return stage, path
    return None, None


def threshold_counts(def_path):
    """Standard cells of each threshold voltage among the placed components, physical-only cells left out."""
    counts = collections.Counter()
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        found = inside and re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if not found or PHYSICAL_ONLY.match(found.group(1)):
            continue
        vt = re.search(r"_ASAP7_75t_([A-Z]+)$", found.group(1))
        counts[{"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(vt.group(1), vt.group(1)) if vt else "macro"] += 1
    return counts


def utilization(reports, stage):
    path = os.path.join(reports, f"{stage}.area.rpt")
    if not os.path.exists(path):
        return None, path
    found = re.search(r"Design area\s+([\d.]+)\s+um\^2\s+([\d.]+)% utilization", open(path).read())
    return (float(found.group(2)) if found else None), path


def read_arrivals(path, level, corner, level_dir, stage="8_final"):
    """Header entries and rows of one session's TSV; any line out of form is an error, and so is a session on
    another build's layout. Only the final stage must have been timed on its own SPEF."""
    if not os.path.exists(path):
        raise Unreadable(f"no clock arrivals {path}")
    header = {"liberty": {}}
    rows = []
    columns = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        where = f"{path} line {number}"
        if line.startswith("# "):
            words = line[2:].split()
            if len(words) == 3 and words[0] == "liberty":
                header["liberty"][words[1]] = words[2]
            elif len(words) == 2:
                header[words[0]] = words[1]
            else:
                raise Unreadable(f"{where}: header line not understood: {line!r}")
            continue
        fields = line.split("\t")
        if columns is None:
            if fields != COLUMNS:
                raise Unreadable(f"{where}: expected the column names {' '.join(COLUMNS)}, got {line!r}")
            columns = fields
            continue
        if len(fields) != len(COLUMNS) or fields[0] not in KINDS:
            raise Unreadable(f"{where}: not a row of {len(COLUMNS)} fields with a known kind: {line!r}")
        try:
            times = [float(field) for field in fields[3:]]
        except ValueError:
            raise Unreadable(f"{where}: times not numbers: {line!r}")
        rows.append((fields[0], fields[1], fields[2], *times))
    if columns is None:
        raise Unreadable(f"{path}: no column names")
    for key, wanted in (("level", level), ("corner", corner), ("unit", "ps")):
        if header.get(key) != wanted:
            raise Unreadable(f"{path}: {key} is {header.get(key)!r}, expected {wanted!r}")
    stored = [("database", f"{stage}.odb")]
    if stage == "8_final" or header.get("parasitics") != "placement":
        stored.append(("parasitics", f"{stage}.spef"))
    for key, file_name in stored:
        wanted = os.path.join(level_dir, file_name)
        if not all(os.path.exists(name) for name in (header.get(key, ""), wanted)) or \
                not os.path.samefile(header[key], wanted):
            raise Unreadable(f"{path}: {key} is {header.get(key)!r}, not {wanted}")
    if not any(row[0] == "register" for row in rows):
        raise Unreadable(f"{path}: no register rows")
    return header, rows


def liberty_groups(text):
    """Nested Liberty groups as (name, arguments, attributes, children); attributes keep the last value of a name."""
    try:
        return parse_groups(text)
    except ValueError:
        raise Unreadable("a statement is not closed")


def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){};:,"]+|[(){};:,]', text)
    top = ("", [], {}, [])
    stack = [top]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable("unbalanced braces")
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise Unreadable(f"text ends after {token!r}")
        follower = tokens[position + 1]
        if follower == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif follower == "(":
            close = tokens.index(")", position)
            arguments = [part.strip('"') for part in tokens[position + 2:close] if part != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2][token] = arguments
                position = close + (2 if after == ";" else 1)
        else:
            raise Unreadable(f"unexpected {token!r} {follower!r}")
    if len(stack) != 1:
        raise Unreadable("unbalanced braces")
    return top[3]


def numbers(values):
    return [float(part) for value in values for part in value.replace(",", " ").split()]


def clock_tree_paths(path, cell, pin):
    """The cell_rise tables of the min and max clock tree paths on the clock pin: {side: (slews, delays)}, in ps."""
    if not os.path.exists(path):
        raise Unreadable(f"no Liberty {path}")
    try:
        groups = liberty_groups(open(path).read())
    except Unreadable as problem:
        raise Unreadable(f"{path}: {problem}")
    library = next((group for group in groups if group[0] == "library"), None)
    if library is None:
        raise Unreadable(f"{path}: no library group")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(library[2].get("time_unit"))
    if scale is None:
        raise Unreadable(f"{path}: time unit {library[2].get('time_unit')!r}")
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template" and group[1]}
    found = {}
    for group in library[3]:
        if group[0] != "cell" or group[1] != [cell]:
            continue
        for member in group[3]:
            if member[0] != "pin" or member[1] != [pin]:
                continue
            for timing in member[3]:
                side = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(timing[2].get("timing_type"))
                table = next((item for item in timing[3] if item[0] == "cell_rise"), None)
                if side is None or table is None:
                    continue
                template = templates.get(table[1][0] if table[1] else "", {})
                index = table[2].get("index_1", template.get("index_1"))
                if template.get("variable_1", "input_net_transition") != "input_net_transition" or index is None:
                    raise Unreadable(f"{path}: {cell}/{pin} {side} clock tree path is not a table of input slew")
                slews = numbers(index)
                delays = numbers(table[2].get("values", []))
                if len(slews) != len(delays) or len(slews) < 2:
                    raise Unreadable(f"{path}: {cell}/{pin} {side} clock tree path has {len(slews)} slews "
                                     f"and {len(delays)} delays")
                found[side] = ([slew * scale for slew in slews], [delay * scale for delay in delays])
    for side in ("min", "max"):
        if side not in found:
            raise Unreadable(f"{path}: no {side}_clock_tree_path cell_rise on {cell}/{pin}")
    return found


def interpolate(table, slew):
    """Linear in the slew, and carried on past the table's ends as the timer does."""
    slews, delays = table
    upper = next((n for n in range(1, len(slews)) if slew <= slews[n]), len(slews) - 1)
    lower = upper - 1
    share = (slew - slews[lower]) / (slews[upper] - slews[lower])
    return delays[lower] + share * (delays[upper] - delays[lower])


def clock_figures(header, rows):
    """Insertion delay of each register as the mean of its early and late rising arrival. A block's flops count
    once, at its clk pin plus its Liberty's clock tree paths (min early, max late)."""
    registers = []
    inside = []
    srams = []
    latches = 0
    tables = {}
    for kind, pin, cell, early, late, early_slew, late_slew in rows:
        if kind == "register":
            registers.append((early + late) / 2)
        elif kind == "sram":
            srams.append((early + late) / 2)
        elif kind == "latch":
            latches += 1
        else:
            if cell not in header["liberty"]:
                raise Unreadable(f"no Liberty named for {cell}")
            if cell not in tables:
                tables[cell] = clock_tree_paths(header["liberty"][cell], cell, pin.rsplit("/", 1)[-1])
            early += interpolate(tables[cell]["min"], early_slew)
            late += interpolate(tables[cell]["max"], late_slew)
            inside.append((early + late) / 2)
    arrivals = registers + inside
    mean = sum(arrivals) / len(arrivals)
    return {"registers": len(registers), "blocks": len(inside), "latches": latches, "min": min(arrivals),
            "mean": mean, "max": max(arrivals), "skew": max(arrivals) - min(arrivals), "srams": srams,
            "block_libraries": sorted(header["liberty"][cell] for cell in tables)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["sad_tile", "mitosis_hdr"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--arrivals", help="folder of LEVEL_CORNER.tsv; default BUILD/checks/clock")
    parser.add_argument("--stage", action="append", help="stage to read for cells and area, newest first; "
                        "default the latest present")
    args = parser.parse_args()
    stages = args.stage or STAGES
    arrivals = args.arrivals or os.path.join(args.build, "checks", "clock")

    rows = []
    clocks = []
    problems = []
    for level in args.levels:
        level_dir = os.path.join(args.build, level)
        for name in ("8_final.odb", "8_final.spef"):
            if not os.path.exists(os.path.join(level_dir, name)):
                problems.append(f"{level}: no {os.path.join(level_dir, name)}")
        for corner in CORNERS:
            path = os.path.join(arrivals, f"{level}_{corner.lower()}.tsv")
            try:
                figures = clock_figures(*read_arrivals(path, level, corner, level_dir))
            except Unreadable as problem:
                problems.append(f"{level} {corner}: {problem}")
                continue
            print(f"{level} {corner}: read {', '.join([path] + figures['block_libraries'])}")
            clocks.append((level, corner, figures))

        stage, def_path = latest(level_dir, "def", stages)
        if def_path is None:
            problems.append(f"{level}: no DEF of stages {', '.join(stages)} under {level_dir}")
            continue
        reports = os.path.join(level_dir, "reports")
        counts = threshold_counts(def_path)
        cells = sum(n for vt, n in counts.items() if vt != "macro")
        slvt = 100.0 * counts["SLVT"] / cells if cells else None
        used, area_report = utilization(reports, stage)

        print(f"{level}: read {def_path}, {area_report if used is not None else 'no area report'}")
        print(f"{level}: not read: physical-only cells ({PHYSICAL_ONLY.pattern}), macros' own cells")
        rows.append((level, stage, used, counts, cells, slvt))

        for name, value in (("utilization", used), ("SLVT share", slvt)):
            if value is None:
                problems.append(f"{level} {stage}: {name} missing")
        if slvt is not None and slvt > SLVT_LIMIT:
            problems.append(f"{level} {stage}: SLVT {slvt:.1f}% of {cells} cells, over {SLVT_LIMIT:.0f}%")

    def shown(value, form):
        return "missing" if value is None else form.format(value)

    print()
    print(f"{'level':12} {'stage':8} {'util':>6} {'cells':>7} {'LVT':>6} {'RVT':>6} {'SLVT':>6} {'SLVT %':>7}")
    for level, stage, used, counts, cells, slvt in rows:
        print(f"{level:12} {stage:8} {shown(used, '{:.0f}%'):>6} {cells:7d} {counts['LVT']:6d} {counts['RVT']:6d} "
              f"{counts['SLVT']:6d} {shown(slvt, '{:.1f}'):>7}")

    print()
    print("Clock insertion delay at the registers (ps), the mean of early and late rising arrival at each")
    print(f"{'level':12} {'corner':6} {'registers':>9} {'blocks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}")
    for level, corner, figures in clocks:
        print(f"{level:12} {corner:6} {figures['registers']:9d} {figures['blocks']:6d} {figures['min']:7.1f} "
              f"{figures['mean']:7.1f} {figures['max']:7.1f} {figures['skew']:6.1f}")
    for level, corner, figures in clocks:
        print(f"{level} {corner}: left out of the registers: {figures['latches']} latches")
        if figures["blocks"]:
            print(f"{level} {corner}: {figures['blocks']} blocks counted once each, at the clk pin plus the clock tree "
                  f"paths of {', '.join(os.path.basename(path) for path in figures['block_libraries'])}")
        srams = figures["srams"]
        if srams:
            print(f"{level} {corner}: SRAM clk pins ({len(srams)}) {min(srams):.1f} to {max(srams):.1f} ps, "
                  f"{min(srams) - figures['mean']:+.1f} to {max(srams) - figures['mean']:+.1f} ps "
                  f"from the register mean")

    print()
    for problem in problems:
        print("FAIL", problem)
    print("level figures:", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
