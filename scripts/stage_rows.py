#!/usr/bin/env python3
"""Rows of runs/runs.csv for every layout stage of both levels, from a build's reports and logs."""
import argparse
import csv
import os
import re
import sys

STAGES = (("1_synth", "synthesis"), ("5_place", "placement"), ("6_cts", "cts"), ("7_global", "global route"),
          ("7_route", "detailed route"), ("7_eco", "eco"), ("8_final", "final"))

# A top changed by an ECO has its start's stages under start/ and only its
# synthesis and the ECO's final stage in its own folder.
ECO_STAGES = (("1_synth", "synthesis"), ("8_final", "eco final"))


def levels(build):
    if os.path.isdir(os.path.join(build, "start", "mitosis_hdr")):
        return (("sad_tile", "sad_tile", STAGES), ("mitosis_hdr start", os.path.join("start", "mitosis_hdr"), STAGES),
                ("mitosis_hdr", "mitosis_hdr", ECO_STAGES))
    return (("sad_tile", "sad_tile", STAGES), ("mitosis_hdr", "mitosis_hdr", STAGES))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Missing(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return handle.read()


def slacks(text, path):
    values = {}
    for key, pattern in (("wns", r"^worst slack max (-?[\d.]+)"), ("tns", r"^tns max (-?[\d.]+)"),
                         ("hold", r"^worst slack min (-?[\d.]+)")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise Missing(f"{path}: no '{pattern}' line")
        values[key] = float(found.group(1))
    return values


def component_count(def_path):
    count = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return count
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found and not PHYSICAL_ONLY.match(found.group(1)):
                    count += 1
    raise Missing(f"{def_path}: no END COMPONENTS")


def stage_times(level_dir):
    times = {}
    for line in read(os.path.join(level_dir, "logs", "stage_times.txt")).splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise Missing(f"stage_times.txt: unparsed line '{line}'")
        times[fields[0]] = (int(fields[1]), int(fields[2]))
    return times


def rows(build, run, commit):
    out = []
    for level, folder, stages in levels(build):
        level_dir = os.path.join(build, folder)
        reports = os.path.join(level_dir, "reports")
        times = stage_times(level_dir)
        routed = any(stage == "7_route" for stage, _ in stages)
        route_log = read(os.path.join(level_dir, "logs", "7_route.log")) if routed else ""
        for stage, label in stages:
            row = {"run": run, "commit": commit, "level": level, "stage": label}
            seconds, status = times.get(stage.replace("7_global", "7_route"), (None, None))
            if stage == "5_place":
                # global placement, spare cells and legalization run as stages of their own
                for part in ("5_gplace", "5_spares"):
                    if part in times and seconds is not None:
                        seconds += times[part][0]
                        status = status or times[part][1]
            if status not in (None, 0):
                raise Missing(f"{level} {stage} ended with status {status}")
            if stage == "1_synth":
                summary = read(os.path.join(level_dir, "logs", "1_synth.summary"))
                found = re.search(r"^cells (\d+) .* area ([\d.]+) um2", summary, re.M)
                if not found:
                    raise Missing(f"{level}: unparsed synthesis summary")
                row.update(cells=found.group(1), area_um2=found.group(2))
            else:
                path = os.path.join(reports, f"{stage}.wns.rpt")
                values = slacks(read(path), path)
                row.update(wns_ps=f"{values['wns']:.1f}", tns_ps=f"{values['tns']:.1f}", hold_ps=f"{values['hold']:.1f}")
                area = re.search(r"Design area ([\d.]+) u", read(os.path.join(reports, f"{stage}.area.rpt")))
                if not area:
                    raise Missing(f"{level} {stage}: unparsed area report")
                row["area_um2"] = area.group(1)
                def_path = os.path.join(level_dir, f"{stage}.def")
                if os.path.exists(def_path):
                    row["cells"] = str(component_count(def_path))
            if stage == "7_global":
                overflow = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", route_log, re.M)
                if not overflow:
                    raise Missing(f"{level}: no final congestion report in 7_route.log")
                row["overflow"] = overflow[-1]
            if stage == "7_route":
                markers = re.findall(r"Number of violations = (\d+)", route_log)
                if not markers:
                    raise Missing(f"{level}: no router violation count in 7_route.log")
                row["drc"] = markers[-1]
            if stage == "8_final":
                checks = read(os.path.join(reports, "8_final.checks.rpt"))
                found = re.search(r"router markers (\d+)", checks)
                if not found:
                    raise Missing(f"{level}: unparsed 8_final.checks.rpt")
                row["drc"] = found.group(1)
            notes = []
            if seconds is not None and stage != "7_global":
                notes.append(f"{seconds} s wall")
            if stage == "7_eco":
                changes = dict(re.findall(r"^(added|removed|resized|moved|nets rewired) (\d+)$",
                                          read(os.path.join(reports, "7_eco.changes.rpt")), re.M))
                if len(changes) != 5:
                    raise Missing(f"{level}: unparsed 7_eco.changes.rpt")
                notes.append("ECO " + ", ".join(f"{key} {value}" for key, value in changes.items()))
            if label == "eco final":
                changes = read(os.path.join(reports, "8_final.changes.rpt"))
                counts = dict(re.findall(r"^(cells added|cells removed|cells resized|cells moved|nets with other wiring) (\d+)",
                                         changes, re.M))
                layers = re.search(r"^changed: (.+)$", changes, re.M)
                if len(counts) != 5 or not layers:
                    raise Missing(f"{level}: unparsed 8_final.changes.rpt")
                notes.append("ECO " + ", ".join(f"{key} {value}" for key, value in counts.items()) +
                             f", layers changed {layers.group(1)}")
            row["note"] = "; ".join(notes)
            out.append(row)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()
    try:
        table = rows(args.build, args.run, args.commit)
    except (Missing, OSError) as error:
        print(f"stage rows: {error}", file=sys.stderr)
        return 1
    fields = ["run", "commit", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2", "cells", "note"]
    writer = csv.DictWriter(sys.stdout, fieldnames=fields, lineterminator="\n")
    for row in table:
        writer.writerow(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
