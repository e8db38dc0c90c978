#!/usr/bin/env python3
"""Cell count, flops, area and threshold-voltage shares of a flat ASAP7 netlist."""
import argparse
import collections
import glob
import gzip
import os
import re


def liberty_areas(folder):
    areas = {}
    for path in glob.glob(os.path.join(folder, "*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(netlist):
    text = open(netlist).read()
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            yield master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    areas = liberty_areas(args.lib_dir)
    counts = collections.Counter(instances(args.netlist))
    total = sum(counts.values())
    area = sum(areas.get(m, 0.0) * n for m, n in counts.items())
    flops = sum(n for m, n in counts.items() if re.match(r"(S?DF|DFF)", m))
    gates = sum(n for m, n in counts.items() if m.startswith("ICG"))
    print(f"cells {total}  flops {flops}  clock gates {gates}  area {area:.1f} um2")
    for vt in ("L", "R", "SL"):
        share = sum(n for m, n in counts.items() if m.endswith("_ASAP7_75t_" + vt))
        print(f"  {vt + 'VT':5} {share:6d} cells  {100.0 * share / total:5.1f}%")
    others = sum(n for m, n in counts.items() if not re.search(r"_ASAP7_75t_(L|R|SL)$", m))
    if others:
        print(f"  other {others:6d} cells (macros)")


if __name__ == "__main__":
    main()
