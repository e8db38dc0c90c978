#!/usr/bin/env python3
"""Hand-off constraints against the final layout: worst slacks from each side, and input paths against the sign-off."""
import argparse
import hashlib
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import handoff_sdc  # noqa: E402

LEVELS = ("sad_tile", "mitosis_hdr")
MODES = ("func", "shift")

# figure, session of the hand-off side, sign-off figure or item, and the rule: equal within the tolerance,
# not higher (a port path may come out pessimistic), exactly the same count, or, for a level's worst slack,
# equal or else lower and then set by one of the hand-off side's own port rows (the port paths that the
# hand-off file times pessimistically have become the worst; paths between registers don't see the file's
# port delays)
ROWS = (
    ("setup", "SS", "setup_slack_{mode}_SS_ns", "level"),
    ("hold", "FF", "hold_slack_{mode}_FF_ns", "level"),
    ("setup_from_inputs", "SS", None, "not higher"),
    ("setup_to_outputs", "SS", "output_setup/{mode}/SS", "not higher"),
    ("hold_from_inputs", "FF", None, "not higher"),
    ("hold_to_outputs", "FF", "output_hold/{mode}/FF", "not higher"),
    ("setup_endpoints", "SS", None, "same"),
    ("hold_endpoints", "FF", None, "same"),
)


# figure, corner and side of the sign-off's own list that the hand-off file's input paths are compared with
SIGNOFF_INPUTS = (("setup_from_inputs", "SS", "max"), ("hold_from_inputs", "FF", "min"))


class CheckError(Exception):
    pass


def read_figures(path):
    if not path.is_file():
        raise CheckError(f"{path} not found (did its session run?)")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) ?(\S*)", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        name, value = match.groups()
        if name != "sdc_sha256" and value and not re.fullmatch(handoff_sdc.NUMBER, value):
            raise CheckError(f"{path}:{number}: {name} is not a number: {value!r}")
        figures[name] = value
    return figures


def signoff_slacks(report):
    """{figure or item name: slack in ps} of the sign-off's slack check."""
    if not report.is_file():
        raise CheckError(f"{report} not found")
    try:
        check = json.loads(report.read_text())["checks"]["slack"]
        items = check["items"]
        slacks = {name: 1000 * figure["value"] for name, figure in check["figures"].items() if name.endswith("_ns")}
    except (KeyError, TypeError, json.JSONDecodeError) as error:
        raise CheckError(f"{report}: no slack figures ({error})")
    for item in items:
        match = re.match(r"(" + handoff_sdc.NUMBER + r") ns", item["text"])
        if not match:
            raise CheckError(f"{report}: unparsed slack item {item['name']}: {item['text']!r}")
        slacks[item["name"]] = 1000 * float(match.group(1))
    return slacks


def signoff_input_paths(path, side):
    """{endpoint: (slack in ps, startpoint)} from the sign-off's list of each endpoint's worst path, for the
    endpoints inside the level whose worst path on this side starts at an input port other than a clock."""
    if not path.is_file():
        raise CheckError(f"{path} not found")
    ports, slacks, ended = {}, [], False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect") \
                    or fields[5] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed port row {line[:100]!r}")
            ports[fields[1]] = (fields[2], fields[5] == "1")
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                    or not re.fullmatch(handoff_sdc.NUMBER, fields[4]):
                raise CheckError(f"{path}:{number}: unparsed slack row {line[:100]!r}")
            slacks.append(fields)
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise CheckError(f"{path} has no end row, so the sign-off's session stopped early")
    if not any(fields[1] == side for fields in slacks):
        raise CheckError(f"{path} has no {side} slack rows")
    paths = {}
    for _, row_side, _, at_port, slack, endpoint, startpoint in slacks:
        direction, clock = ports.get(startpoint, (None, False))
        if row_side == side and at_port == "0" and direction == "input" and not clock:
            paths[endpoint] = (1000 * float(slack), startpoint)
    return paths


def session_paths(path):
    """The constraints' digest and {endpoint: (slack in ps, startpoint)} of a session on the sign-off's layout."""
    if not path.is_file():
        raise CheckError(f"{path} not found (did its session run?)")
    lines = path.read_text().splitlines()
    digest, paths, count = None, {}, None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "sdc_sha256" and len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            digest = fields[1]
        elif fields[0] == "path" and len(fields) == 4 and re.fullmatch(handoff_sdc.NUMBER, fields[3]):
            paths[fields[1]] = (float(fields[3]), fields[2])
        elif fields[0] == "paths" and len(fields) == 2 and fields[1].isdigit() and number == len(lines):
            count = int(fields[1])
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line[:100]!r}")
    if count is None:
        raise CheckError(f"{path} has no closing count, so its session stopped early")
    if count != len(paths):
        raise CheckError(f"{path} lists {len(paths)} endpoints and counts {count}")
    return digest, paths


def input_margins(folder, level, mode):
    """The share of the reference arrival that the file adds to the inputs, in ps: late at SS, early at FF."""
    references, _ = handoff_sdc.read_arrivals(folder / "work" / f"{level}_{mode}.arrivals")
    margins = {}
    for scene, index in (("ss", 1), ("ff", 0)):
        arrivals = [value[index] for (_, at, _), value in references.items() if at == scene]
        if len(arrivals) != 1:
            raise CheckError(f"{level} {mode}: {len(arrivals)} reference arrivals at {scene.upper()}, and the "
                             f"input margin is defined for exactly one")
        margins[scene.upper()] = handoff_sdc.INPUT_GUARD * arrivals[0]
    return margins


def number(value):
    return None if value in (None, "") else float(value)


def compare(original, handoff, tolerance, rule, ports=()):
    """(difference, verdict, the port row that sets a lower level figure or None)."""
    if original is None and handoff is None:
        return None, "pass", None
    if original is None or handoff is None:
        return None, "FAIL", None
    difference = handoff - original
    if rule == "level":
        if abs(difference) <= tolerance:
            return difference, "pass", None
        setter = next((name for name, value in ports if value is not None and abs(handoff - value) <= tolerance),
                      None)
        return difference, "pass" if difference < 0 and setter else "FAIL", setter
    within = {"equal": abs(difference) <= tolerance, "not higher": difference <= tolerance,
              "same": difference == 0}[rule]
    return difference, "pass" if within else "FAIL", None


def figure_rows(level, mode, folder, slacks, tolerance):
    sdc = folder / f"{level}_{mode}.sdc"
    if not sdc.is_file():
        raise CheckError(f"{sdc} not found")
    digest = hashlib.sha256(sdc.read_bytes()).hexdigest()
    original = read_figures(folder / "check" / f"{level}_{mode}_original.txt")
    sessions = {}
    for corner in ("SS", "FF"):
        figures = read_figures(folder / "check" / f"{level}_{mode}_handoff_{corner}.txt")
        if figures.get("sdc_sha256") != digest:
            raise CheckError(f"the {corner} session of {level} {mode} read another {sdc.name} than the one there now")
        sessions[corner] = figures
    rows, notes = [], []
    for name, corner, item, rule in ROWS:
        if name not in original or name not in sessions[corner]:
            raise CheckError(f"{level} {mode}: no {name} figure")
        before, after = number(original[name]), number(sessions[corner][name])
        ports = [(port, number(sessions[corner].get(port))) for port in (f"{name}_from_inputs", f"{name}_to_outputs")]
        difference, verdict, setter = compare(before, after, tolerance, rule, ports if rule == "level" else ())
        signoff = slacks.get(item.format(mode=mode)) if item else None
        label = f"{name.replace('_', ' ')} ({corner})"
        rows.append((level, mode, label, before, after, difference, signoff, verdict, rule == "same"))
        if setter and verdict == "pass":
            notes.append(f"{level} {mode} {label}: {-difference:.4f} ps lower than the original, set by the "
                         f"hand-off side's {setter.replace('_', ' ')}")
    return rows, notes


def signoff_rows(level, mode, folder, signoff, tolerance):
    """The hand-off file's input paths on the sign-off's layout against the sign-off's own, endpoint by endpoint.

    The file takes the reference arrival later for setup and earlier for hold by a margin m, and the sign-off
    counts from its own reading of the arrival at its own reference register. With the same layout,
    parasitics and timer nothing else differs, so every input path reads lower than the sign-off's by one
    amount. It lies between 0 and 2m while the sign-off's arrival stays within the margin's share of the
    file's either way, and reaches 0 where the sign-off reads the arrival as the file takes it.
    """
    sdc = folder / f"{level}_{mode}.sdc"
    if not sdc.is_file():
        raise CheckError(f"{sdc} not found")
    digest = hashlib.sha256(sdc.read_bytes()).hexdigest()
    margins = input_margins(folder, level, mode)
    rows, notes = [], []
    for name, corner, side in SIGNOFF_INPUTS:
        label = f"{name.replace('_', ' ')} ({corner})"
        theirs = signoff_input_paths(signoff / "timing" / mode / corner / "sta.tsv", side)
        session_digest, ours = session_paths(folder / "check" / f"{level}_{mode}_signoff_{corner}.tsv")
        if session_digest != digest:
            raise CheckError(f"the session of {level} {mode} on the sign-off's layout at {corner} read another "
                             f"{sdc.name} than the one there now")
        if not theirs:
            raise CheckError(f"{level} {mode} {label}: the sign-off starts no endpoint's worst path at an input "
                             f"port, so it gives no figure to compare with")
        margin = margins[corner]
        differences = {end: ours[end][0] - slack for end, (slack, _) in theirs.items() if end in ours}
        missing = sorted(set(theirs) - set(ours))
        failures = []
        if missing:
            failures.append(f"{len(missing)} endpoints that the sign-off reaches from an input have no input path "
                            f"in the hand-off file, {missing[0]} among them")
        low = high = None
        if differences:
            lowest, highest = min(differences, key=differences.get), max(differences, key=differences.get)
            low, high = differences[lowest], differences[highest]
            if high > tolerance:
                failures.append(f"{high:+.4f} ps at {highest} (from {theirs[highest][1]}), above the sign-off")
            if low < -2 * margin - tolerance:
                failures.append(f"{low:+.4f} ps at {lowest} (from {theirs[lowest][1]}), below twice the margin "
                                f"({-2 * margin:.4f} ps)")
            if high - low > tolerance:
                failures.append(f"the paths moved by {low:+.4f} ps at {lowest} and {high:+.4f} ps at {highest}, "
                                f"not by one amount")
        notes += [f"{level} {mode} {label} against the sign-off: {failure}" for failure in failures]
        unchecked = len(set(ours) - set(theirs))
        if unchecked:
            notes.append(f"{level} {mode} {label}: {unchecked} of {len(ours)} endpoints reached from inputs have "
                         f"their worst path in the sign-off from elsewhere, so their input paths are not compared")
        rows.append((level, mode, label, f"{len(differences)} of {len(ours)}", margin,
                     min(slack for slack, _ in ours.values()) if ours else None,
                     min(slack for slack, _ in theirs.values()), low, high, "FAIL" if failures else "pass"))
    return rows, notes


def cell(value, sign=False, count=False):
    if value is None:
        return "-"
    if count:
        return f"{value:+.0f}" if sign else f"{value:.0f}"
    return f"{value:+.4f}" if sign else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--dir", type=pathlib.Path, help="hand-off folder, BUILD/handoff by default")
    # The timer adds delays in single precision, which at the 3.3 ns of the top's worst shift path
    # resolves 0.24 fs. On the reference layout the two sides differed by two such steps at most.
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps, 0.01 by default")
    arguments = parser.parse_args()
    folder = arguments.dir or arguments.build / "handoff"

    rows, inputs, notes, problems, errors = [], [], [], [], []
    for level in LEVELS:
        signoff = arguments.build / "signoff" / level
        try:
            slacks = signoff_slacks(signoff / "report.json")
        except CheckError as error:
            errors.append(str(error))
            continue
        for mode in MODES:
            sdc = folder / f"{level}_{mode}.sdc"
            try:
                if sdc.is_file():
                    found = handoff_sdc.lint(sdc.read_text(), handoff_sdc.mode_files(level, mode))
                    problems += [f"{sdc.name}: {problem}" for problem in found]
                found_rows, found_notes = figure_rows(level, mode, folder, slacks, arguments.tolerance)
                rows += found_rows
                notes += found_notes
            except (CheckError, handoff_sdc.HandoffError, OSError) as error:
                errors.append(str(error))
            try:
                found_rows, found_notes = signoff_rows(level, mode, folder, signoff, arguments.tolerance)
                inputs += found_rows
                notes += found_notes
            except (CheckError, handoff_sdc.HandoffError, OSError) as error:
                errors.append(str(error))

    print(f"Hand-off constraints against the final layout of {arguments.build}")
    print(f"Worst slack in ps, setup at SS and hold at FF, tolerance {arguments.tolerance} ps. A port row may come")
    print("out lower (pessimistic) on the hand-off side, never higher, and the timed endpoints must be the same.")
    print("A level's worst slack must be equal, or lower and then equal to a port row of the hand-off side.")
    print("The sign-off column has the sign-off's own figure for the mode, from its report, for reference.")
    print()
    header = ("level", "mode", "figure", "original", "hand-off", "diff", "sign-off", "result")
    widths = (12, 6, 24, 9, 9, 8, 9, 6)
    print("  ".join(title.ljust(width) if index < 3 else title.rjust(width)
                    for index, (title, width) in enumerate(zip(header, widths))))
    for level, mode, name, before, after, difference, signoff, verdict, count in rows:
        values = (level, mode, name, cell(before, count=count), cell(after, count=count),
                  cell(difference, True, count), cell(signoff), verdict)
        print("  ".join(value.ljust(width) if index < 3 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(values, widths))))
    print()
    share = f"{100 * handoff_sdc.INPUT_GUARD:.0f}%"
    print("Input paths against the sign-off's own, in ps, with the hand-off file timed on the sign-off's layout")
    print("database and parasitics by the timer that the sign-off runs. Each endpoint whose worst path the sign-off")
    print(f"starts at an input port is compared. The file takes the reference arrival {share} late for setup and")
    print(f"{share} early for hold (the margin m), so every such path must read lower than the sign-off's by 0 to 2m,")
    print("and by one amount on all of them, within the tolerance. Lowest and highest are the hand-off path's")
    print("differences from the sign-off's.")
    print()
    header = ("level", "mode", "figure", "paths", "margin", "hand-off", "sign-off", "lowest", "highest", "result")
    widths = (12, 6, 24, 12, 7, 9, 9, 8, 8, 6)
    print("  ".join(title.ljust(width) if index < 3 else title.rjust(width)
                    for index, (title, width) in enumerate(zip(header, widths))))
    for level, mode, name, paths, margin, ours, theirs, low, high, verdict in inputs:
        values = (level, mode, name, paths, f"{margin:.3f}", cell(ours), cell(theirs), cell(low, True),
                  cell(high, True), verdict)
        print("  ".join(value.ljust(width) if index < 3 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(values, widths))))
    print()
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"lint: {problem}")
    for error in errors:
        print(f"error: {error}")
    verdicts = [row[7] for row in rows] + [row[9] for row in inputs]
    failed = sum(verdict != "pass" for verdict in verdicts)
    good = not failed and not problems and not errors
    print(f"handoff sdc check: {'PASS' if good else 'FAIL'}, {len(verdicts) - failed} of {len(verdicts)} figures "
          f"pass, {len(problems)} lint problems, {len(errors)} errors")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
