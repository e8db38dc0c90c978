#!/usr/bin/env python3
"""Cells and wiring that an ECO changed, from the DEF of its start and its own."""
import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if match is None:
            if name == "VIAS":
                found[name] = ""
                continue
            raise SystemExit(f"{path}: no {name} section")
        found[name] = match.group(1)
    return found


def via_layers(vias):
    layers = {}
    for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", vias, re.M):
        layers[match.group(1)] = match.group(3)
    return layers


def components(text):
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def layer_of_via(name, generated):
    if name in generated:
        return generated[name]
    match = VIA_NAME.match(name)
    return f"V{match.group(1)}" if match else None


def wiring(text, generated):
    """Each net's statements, keyed by the layers that they draw on."""
    nets = {}
    for block in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        shapes = collections.Counter()
        for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+", block)[1:]:
            statement = " ".join(statement.replace(";", " ").split())
            statement = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)", statement)[0].strip()
            tokens = statement.split()
            if not tokens:
                continue
            layers = [tokens[0]]
            for token in tokens[1:]:
                via = layer_of_via(token, generated) if token not in ("(", ")", "*", "RECT", "MASK") else None
                if via:
                    layers.append(via)
            for layer in layers:
                shapes[(layer, statement)] += 1
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--fill", default="FILLER_", help="name prefix of fill cells, counted apart")
    parser.add_argument("--routed", help="the ECO's report, whose 'nets routed again' list the rewired nets must keep to")
    parser.add_argument("--moved", nargs="*", default=[], help="other nets that the router may move to make room")
    args = parser.parse_args()

    start, final = sections(args.start), sections(args.final)
    generated = {**via_layers(start["VIAS"]), **via_layers(final["VIAS"])}

    before, after = components(start["COMPONENTS"]), components(final["COMPONENTS"])
    def is_fill(name):
        return name.startswith(args.fill)
    added = sorted(n for n in after if n not in before and not is_fill(n))
    removed = sorted(n for n in before if n not in after and not is_fill(n))
    resized = sorted(n for n in before if n in after and not is_fill(n) and before[n][0] != after[n][0])
    moved = sorted(n for n in before if n in after and not is_fill(n) and before[n][1] != after[n][1])
    fill_before = {n: v for n, v in before.items() if is_fill(n)}
    fill_after = {n: v for n, v in after.items() if is_fill(n)}
    fill_changed = sum(1 for n in set(fill_before) | set(fill_after) if fill_before.get(n) != fill_after.get(n))

    print(f"cells added {len(added)}")
    for name in added:
        print(f"  {name} {after[name][0]}")
    print(f"cells removed {len(removed)}")
    for name in removed:
        print(f"  {name}")
    print(f"cells resized {len(resized)}")
    for name in resized:
        print(f"  {name} {before[name][0]} -> {after[name][0]}")
    print(f"cells moved {len(moved)}")
    for name in moved:
        print(f"  {name}")
    print(f"fill cells changed {fill_changed} (of {len(fill_before)} before, {len(fill_after)} after)")

    changed_layers = collections.Counter()
    for kind in ("NETS", "SPECIALNETS"):
        old, new = wiring(start[kind], generated), wiring(final[kind], generated)
        rerouted = []
        for name in sorted(set(old) | set(new)):
            difference = (old.get(name, collections.Counter()) - new.get(name, collections.Counter())) + \
                (new.get(name, collections.Counter()) - old.get(name, collections.Counter()))
            if difference:
                rerouted.append(name)
                for layer in {layer for layer, _ in difference}:
                    changed_layers[(kind, layer)] += 1
        if kind == "NETS":
            signal_rerouted = rerouted
        label = "nets" if kind == "NETS" else "special nets"
        print(f"{label} with other wiring {len(rerouted)}")
        for name in rerouted[:400]:
            print(f"  {name}")
        if len(rerouted) > 400:
            print(f"  and {len(rerouted) - 400} more")

    print("layers changed (nets with other shapes on each)")
    for (kind, layer), count in sorted(changed_layers.items(), key=lambda item: (item[0][1][0], int(item[0][1][1:]), item[0][0])):
        print(f"  {layer:4s} {count:6d} {'special' if kind == 'SPECIALNETS' else ''}".rstrip())
    every = sorted({layer for _, layer in changed_layers})
    print("changed: " + (" ".join(every) if every else "none"))

    if args.routed:
        listed = routed_nets(args.routed)
        others = [name for name in signal_rerouted if name not in listed]
        unexpected = [name for name in others if name not in args.moved]
        print(f"nets rewired outside the ECO's list {len(others)}, of them allowed {len(others) - len(unexpected)}")
        for name in others:
            print(f"  {name}{'' if name in unexpected else ' (allowed)'}")
        stale = [name for name in args.moved if name not in others]
        if unexpected or stale:
            for name in unexpected:
                print(f"FAIL  {name} was rewired by the router and is not among the allowed nets")
            for name in stale:
                print(f"FAIL  {name} is allowed to move but did not")
            return 1
    return 0


def routed_nets(path):
    """The names under 'nets routed again' in the ECO stage's report."""
    names = set()
    listing = False
    for line in open(path):
        if line.startswith("nets routed again"):
            listing = True
            continue
        if listing:
            if not line.startswith("  "):
                break
            names.add(line.split()[0])
    if not names:
        raise SystemExit(f"{path}: no 'nets routed again' list")
    return names


if __name__ == "__main__":
    sys.exit(main())
