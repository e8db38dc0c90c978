#!/usr/bin/env python3
"""Utilization, clock skew, insertion delay and SLVT share of each level, from its latest layout and the flow's reports."""
import argparse
import collections
import glob
import os
import re
import sys

SLVT_LIMIT = 28.0
STAGES = ("8_final", "7_route", "6_cts", "5_place")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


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


def clock_figures(reports, stage):
    """Skew and insertion delay at the registers, worst over the sections of report_clock_latency in the
    flow's clock reports; the setup skew of report_clock_skew, which holds the uncertainty, is left out."""
    skew, insertion, read = None, None, []
    for path in sorted(glob.glob(os.path.join(reports, f"{stage}.*clock*.rpt")) + glob.glob(os.path.join(reports, f"{stage}.*skew*.rpt"))):
        read.append(path)
        after_latency = False
        for line in open(path):
            found = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", line)
            if found:
                insertion = max(insertion or 0.0, float(found.group(2)))
                after_latency = True
                continue
            found = re.match(r"\s*(-?[\d.]+)\s+skew\s*$", line)
            if found and after_latency:
                skew = max(skew or 0.0, float(found.group(1)))
            after_latency = False
    return skew, insertion, read


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["sad_tile", "mitosis_hdr"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", action="append", help="stage to read, newest first; default the latest present")
    args = parser.parse_args()
    stages = args.stage or STAGES

    rows = []
    problems = []
    for level in args.levels:
        level_dir = os.path.join(args.build, level)
        stage, def_path = latest(level_dir, "def", stages)
        if def_path is None:
            problems.append(f"{level}: no DEF of stages {', '.join(stages)} under {level_dir}")
            continue
        reports = os.path.join(level_dir, "reports")
        counts = threshold_counts(def_path)
        cells = sum(n for vt, n in counts.items() if vt != "macro")
        slvt = 100.0 * counts["SLVT"] / cells if cells else None
        used, area_report = utilization(reports, stage)
        skew, insertion, clock_reports = clock_figures(reports, stage)

        print(f"{level}: read {def_path}, {area_report if used is not None else 'no area report'}, "
              f"{', '.join(clock_reports) or 'no clock report'}")
        print(f"{level}: not read: physical-only cells ({PHYSICAL_ONLY.pattern}), macros' own cells")
        rows.append((level, stage, used, skew, insertion, counts, cells, slvt))

        for name, value in (("utilization", used), ("clock skew", skew), ("insertion delay", insertion),
                            ("SLVT share", slvt)):
            if value is None:
                problems.append(f"{level} {stage}: {name} missing")
        if slvt is not None and slvt > SLVT_LIMIT:
            problems.append(f"{level} {stage}: SLVT {slvt:.1f}% of {cells} cells, over {SLVT_LIMIT:.0f}%")

    def shown(value, form):
        return "missing" if value is None else form.format(value)

    print()
    print(f"{'level':12} {'stage':8} {'util':>6} {'skew':>8} {'insertion':>9} {'cells':>7} {'LVT':>6} {'RVT':>6} "
          f"{'SLVT':>6} {'SLVT %':>7}")
    for level, stage, used, skew, insertion, counts, cells, slvt in rows:
        print(f"{level:12} {stage:8} {shown(used, '{:.0f}%'):>6} {shown(skew, '{:.1f}'):>8} {shown(insertion, '{:.1f}'):>9} "
              f"{cells:7d} {counts['LVT']:6d} {counts['RVT']:6d} {counts['SLVT']:6d} {shown(slvt, '{:.1f}'):>7}")
    print()
    for problem in problems:
        print("FAIL", problem)
    print("level figures:", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
