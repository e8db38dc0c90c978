#!/usr/bin/env python3
"""Hand-off constraints against the final layout: worst slacks from each side, with the sign-off's beside them."""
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

    rows, notes, problems, errors = [], [], [], []
    for level in LEVELS:
        try:
            slacks = signoff_slacks(arguments.build / "signoff" / level / "report.json")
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

    print(f"Hand-off constraints against the final layout of {arguments.build}")
    print(f"Worst slack in ps, setup at SS and hold at FF, tolerance {arguments.tolerance} ps. A port row may come")
    print("out lower (pessimistic) on the hand-off side, never higher, and the timed endpoints must be the same.")
    print("A level's worst slack must be equal, or lower and then equal to a port row of the hand-off side.")
    print("The sign-off column has the sign-off's own figure for the mode, from its report.")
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
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"lint: {problem}")
    for error in errors:
        print(f"error: {error}")
    failed = sum(row[7] != "pass" for row in rows)
    good = not failed and not problems and not errors
    print(f"handoff sdc check: {'PASS' if good else 'FAIL'}, {len(rows) - failed} of {len(rows)} figures within "
          f"tolerance, {len(problems)} lint problems, {len(errors)} errors")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
