#!/usr/bin/env python3
"""Global-route overflow of a level's routing stage, from the router's log.

The first global route ends with its congestion table (GRT-0096), whose Total
row gives the tracks over the adjusted capacity. The repair then reroutes the
nets it touched; that route ends with a GRT-9010 line where tracks are still
over and none where there are not, before the stage's closing timing report
(or, in a log that goes on, before detailed routing starts with the first
DRT- message). The level passes when that last route has no overflow.
"""
import argparse
import re
import sys

TABLE = re.compile(r"\[INFO GRT-0096\] Final congestion report")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
REPAIR = re.compile(r"\[INFO GRT-0752\] Incremental routing of (\d+) nets")
DETAILED = re.compile(r"\[INFO DRT-")
CLOSING = re.compile(r"^worst slack max ")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
COMPLETE = re.compile(r"\[INFO DRT-0198\] Complete detail routing")


def overflow(lines):
    """Tracks over after the first global route and after the repair's route."""
    table = next((i for i, line in enumerate(lines) if TABLE.search(line)), None)
    if table is None:
        raise ValueError("no congestion table (GRT-0096) of the first global route")
    first = None
    for line in lines[table + 1:table + 20]:
        match = TOTAL.match(line.strip())
        if match:
            first = int(match.group(1))
            break
    if first is None:
        raise ValueError("no Total row in the first global route's congestion table")
    end = next((i for i in range(table, len(lines)) if DETAILED.search(lines[i])), None)
    if end is None:
        repaired = [i for i in range(table, len(lines)) if REPAIR.search(lines[i])]
        start = repaired[-1] if repaired else table
        end = next((i for i in range(start, len(lines)) if CLOSING.match(lines[i])), None)
    if end is None:
        raise ValueError("the global route stage ends neither in detailed routing nor in its timing report")
    detailed = end
    repair = [i for i in range(table, detailed) if REPAIR.search(lines[i])]
    last = 0
    if repair:
        for line in lines[repair[-1]:detailed]:
            match = OVER.search(line)
            if match:
                last = int(match.group(2))
    return first, last, len(repair) > 0


def markers(lines):
    """Router markers left by detailed routing: the last DRT-0199 count before it reports completion (DRT-0198)."""
    complete = next((i for i, line in enumerate(lines) if COMPLETE.search(line)), None)
    if complete is None:
        raise ValueError("detailed routing did not complete (no DRT-0198)")
    counts = [int(match.group(1)) for match in map(VIOLATIONS.search, lines[:complete]) if match]
    if not counts:
        raise ValueError("no count of violations (DRT-0199) before detailed routing completes")
    return counts[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="LEVEL=logs/7_global.log of each level")
    args = parser.parse_args()
    failed = False
    for entry in args.logs:
        level, _, path = entry.partition("=")
        try:
            with open(path) as log:
                first, last, repaired = overflow(log.read().splitlines())
        except (OSError, ValueError) as error:
            print(f"{level}: FAIL, {error} ({path})")
            failed = True
            continue
        verdict = "PASS" if last == 0 else "FAIL"
        failed |= last != 0
        print(f"{level}: {verdict}, first global route {first} tracks over the adjusted capacity, "
              f"{'after repair' if repaired else 'no reroute after repair,'} {last} before detailed routing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
