#!/usr/bin/env python3
"""Self-contained hand-off constraints of a level and mode, written from a timing session's output and linted."""
import argparse
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell")
SDC_OBJECT_COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list",
                       "all_inputs", "all_outputs", "all_clocks", "all_registers"}
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
PORT = re.compile(r"\[get_ports \{([^{}\s]+)\}\]")
LISTED_PORTS = re.compile(r"\[list(?: \[get_ports \{[^{}\s]+\}\])+\]")
KEPT_AS_WRITTEN = {"create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "set_load",
                   "set_driving_cell", "set_multicycle_path"}
# An input's clock arrival is taken 2% later for setup and 2% earlier for hold. The sign-off extracts the
# layout again and reads the top's tree 1.7% slower at SS than the router's extraction (437.4 against
# 430.3 ps at the reference register), so the plain arrival left the hand-off 7.3 ps optimistic on inputs.
INPUT_GUARD = 0.02


class HandoffError(Exception):
    pass


def mode_files(level, mode, root=ROOT):
    """The constraint files that the sign-off reads for one mode of a level."""
    config = root / "signoff" / f"{level}.toml"
    if not config.is_file():
        raise HandoffError(f"{config} not found")
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    for entry in modes:
        if entry.get("name") == mode:
            return list(entry["sdc"])
    raise HandoffError(f"{config} has no mode {mode}")


def statements(text):
    """Tcl commands of a file, continued lines joined, comments and blank lines left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def read_arrivals(path):
    """Clock arrivals at the reference pins, {(pin, scene, clock): (early, late)}, and the reconvergence
    pessimism of each output's worst path, {(port, scene, clock): credit}, in ps."""
    if not path.is_file():
        raise HandoffError(f"{path} not found")
    references, credits = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        size = {"reference": 6, "credit": 5}.get(kind)
        if len(fields) != size or not all(re.fullmatch(NUMBER, value) for value in fields[4:]):
            raise HandoffError(f"{path}:{number}: unparsed line {line!r}")
        if kind == "reference":
            references[tuple(fields[1:4])] = (float(fields[4]), float(fields[5]))
        else:
            credits[tuple(fields[1:4])] = float(fields[4])
    return references, credits


def resolve_reference(statement, references, credits):
    """A port delay against a reference pin as a plain number, with the amount added, or None for others.

    Setup reads the max budgets at SS and hold the min ones at FF. An input leaves with the reference's
    clock, late for setup and early for hold, with INPUT_GUARD of it to spare. An output is captured by
    it, early for setup and late for hold, and the timer hands back the pessimism of the clock path that
    the launching register shares with the reference, so each port keeps that of its worst path.
    """
    match = REFERENCE.search(statement)
    if not match:
        return None
    pin = match.group(1)
    words = statement.split()
    command, value = words[0], words[1]
    clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", statement)
    port = port_of(statement)
    sides = [side for side in ("-max", "-min") if side in words]
    if command not in ("set_input_delay", "set_output_delay") or not re.fullmatch(NUMBER, value) or not clock \
            or not port:
        raise HandoffError(f"unparsed reference: {statement}")
    if "-clock_fall" in words or len(sides) != 1:
        raise HandoffError(f"a reference with -clock_fall or without one of -min and -max is not handled: {statement}")
    scene = "ss" if sides[0] == "-max" else "ff"
    clock = clock.group(1)
    if (pin, scene, clock) not in references:
        raise HandoffError(f"no arrival of {clock} at {pin} in {scene}")
    early, late = references[(pin, scene, clock)]
    if command == "set_input_delay":
        added = late * (1 + INPUT_GUARD) if scene == "ss" else early * (1 - INPUT_GUARD)
    else:
        # a port with no timed path on this side keeps no credit
        credit = credits.get((port[1], scene, clock), 0.0)
        added = -early - credit if scene == "ss" else -late + credit
    rest = statement[:match.start()] + statement[match.end():]
    rest = rest.split(None, 2)[2]
    return f"{command} {float(value) + added:.4f} {rest}", (command, sides[0], scene, added)


def port_of(statement):
    match = re.fullmatch(r"(.*) \[get_ports \{([^}]+)\}\]", statement)
    if match and " " not in match.group(2) and statement.split()[0] in PORT_COMMANDS:
        return match.group(1), match.group(2)
    return None


def wrapped(statement, width=100):
    """A long statement over several lines, which Tcl joins again, inside braces too."""
    lines = [""]
    for word in statement.split(" "):
        if lines[-1].strip() and len(lines[-1]) + len(word) + 1 > width:
            lines[-1] += " \\"
            lines.append("    ")
        lines[-1] += ("" if not lines[-1].strip() else " ") + word
    return "\n".join(lines)


def assemble(raw_text, references, credits):
    """The body of the hand-off file and the arrivals added, from write_sdc's text."""
    body = []
    groups = {}
    added = {}
    seen = set()
    for statement in statements(raw_text):
        statement = LISTED_PORTS.sub(lambda match: f"[get_ports {{{' '.join(PORT.findall(match.group(0)))}}}]",
                                     statement)
        resolved = resolve_reference(statement, references, credits)
        if resolved:
            statement, (command, side, scene, amount) = resolved
            added.setdefault((command, side, scene), []).append(amount)
        if statement.startswith("set_driving_cell"):
            # the library name is the corner's, and the cell is found at any corner without it
            statement = re.sub(r" -library \S+", "", statement)
        if statement in seen:
            continue
        seen.add(statement)
        port = port_of(statement)
        if port:
            prefix, name = port
            if prefix not in groups:
                groups[prefix] = []
                body.append(prefix)
            groups[prefix].append(name)
        else:
            body.append(statement)
    lines = [f"{item} [get_ports {{{' '.join(groups[item])}}}]" if item in groups else item for item in body]
    lines = [wrapped(line) for line in lines]
    if "-reference_pin" in "\n".join(lines):
        raise HandoffError("a -reference_pin is left")
    return lines, added


def header(level, sources, added):
    inputs = f"{level}/8_final.odb and {level}/8_final.spef of the build, read with {' and '.join(sources)}"
    lines = [f"# Generated by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py from {inputs}"]
    if added:
        lines.append("# The port budgets count from the clock at the register nearest the mean arrival, added in (ps):")
        for (command, side, scene), amounts in sorted(added.items()):
            kind = "inputs" if command == "set_input_delay" else "outputs"
            low, high = min(amounts), max(amounts)
            span = f"{low:+.3f}" if high - low < 0.0005 else f"{low:+.3f} to {high:+.3f}"
            lines.append(f"#   {kind} {side} at {scene.upper()}: {span}")
        guard = f"{100 * INPUT_GUARD:.0f}%"
        lines.append(f"# An input's figure has {guard} of the arrival added for setup and taken off for hold, and")
        lines.append("# an output's includes the reconvergence pessimism of its worst path. The numbers hold for setup")
        lines.append("# at SS and hold at FF only.")
    return lines


def source_commands(path, variables, seen):
    """Constraints of a file and of the project files that it sources, in order, with the variables that
    are set to plain values put in."""
    path = path.resolve()
    if path in seen:
        return []
    seen.add(path)
    if not path.is_file():
        raise HandoffError(f"{path} not found")
    found = []
    for statement in statements(path.read_text()):
        beside = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", statement)
        plain = re.fullmatch(r"set (\w+) (" + NUMBER + r"|\w+)", statement)
        if beside:
            found += source_commands(path.parent / beside.group(1), variables, seen)
        elif plain:
            variables[plain.group(1)] = plain.group(2)
        elif not statement.startswith(("source ", "set ")):
            # the sign-off's own procedures, the only file from outside the project, set no constraint
            found.append(re.sub(r"\$\{?(\w+)\}?", lambda match: variables.get(match.group(1), match.group(0)),
                                statement))
    return found


def mode_constraints(sources, root=ROOT):
    found, variables, seen = [], {}, set()
    for source in sources:
        found += source_commands(root / source, variables, seen)
    # a case analysis that a later line takes back is not part of the mode
    kept = []
    for statement in found:
        if statement.startswith("unset_case_analysis "):
            target = statement.split(None, 1)[1]
            kept = [line for line in kept
                    if not (line.startswith("set_case_analysis ") and line.split(None, 2)[2:] == [target])]
        kept.append(statement)
    return kept


def scan_enable_set(body):
    """Whether scan_en is held by case analysis, or else has an input delay for setup and for hold."""
    if any(re.search(r"^set_case_analysis [01] \[get_ports \{scan_en\}\]", statement) for statement in body):
        return True
    sides = set()
    for statement in body:
        ports = re.search(r"\[get_ports \{([^}]*)\}\]$", statement)
        if statement.startswith("set_input_delay ") and ports and "scan_en" in ports.group(1).split():
            sides |= {side for side in ("-max", "-min") if side in statement.split()}
    return sides == {"-max", "-min"}


def values(statement):
    """What must carry over of a constraint: its values for the kinds kept as written, else its kind."""
    words = statement.split()
    command = words[0]
    numbers = [float(word) for word in words[1:] if re.fullmatch(NUMBER, word)]
    bare = [word.strip("{}[]") for word in words]
    if command == "create_clock":
        return {(command, bare[bare.index("-name") + 1], float(bare[bare.index("-period") + 1]))}
    if command == "set_clock_uncertainty":
        return {(command, side, float(bare[bare.index(side) + 1])) for side in ("-setup", "-hold") if side in bare}
    if command == "set_timing_derate":
        return {(command, side, float(bare[bare.index(side) + 1])) for side in ("-early", "-late") if side in bare}
    if command == "set_case_analysis":
        if bare[2] != "get_ports":
            raise ValueError(statement)
        return {(command, bare[1], port) for port in bare[3:]}
    if command == "set_load":
        return {(command, numbers[0])}
    if command == "set_driving_cell":
        return {(command, bare[bare.index("-lib_cell") + 1], bare[bare.index("-pin") + 1])}
    if command == "set_multicycle_path":
        return {(command, "-hold" if "-hold" in bare else "-setup", numbers[-1])}
    return {(command,)}


def lint(text, sources):
    """Problems of a hand-off file: what makes it depend on anything else, and what it lacks."""
    problems = []
    lines = text.splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        problems.append("the first line does not say what generated the file")
    body = statements(text)
    for statement in body:
        words = statement.split()
        if words[0] == "source":
            problems.append(f"source: {statement[:80]}")
        if words[0] == "set" or words[0] == "proc":
            problems.append(f"Tcl variable or procedure: {statement[:80]}")
        for name in re.findall(r"\[([A-Za-z_:][\w:]*)", statement):
            if name not in SDC_OBJECT_COMMANDS:
                problems.append(f"command substitution [{name} ...]: {statement[:80]}")
        if "-reference_pin" in statement:
            problems.append(f"reference pin: {statement[:80]}")
        if words[0] in ("set_input_delay", "set_output_delay") and not re.fullmatch(NUMBER, words[1]):
            problems.append(f"delay is not a number: {statement[:80]}")
    for number, line in enumerate(lines, 1):
        if "$" in line:
            problems.append(f"line {number} has a $: {line[:80]}")
        if re.search(r"(^|[\s{\"'\[])(/|~/)[\w.]", line):
            problems.append(f"line {number} has an absolute path: {line[:80]}")

    def has(pattern):
        return any(re.search(pattern, statement) for statement in body)

    required = {
        "clock": r"^create_clock -name \S+ -period " + NUMBER,
        "propagated clock": r"^set_propagated_clock ",
        "setup uncertainty": r"^set_clock_uncertainty -setup " + NUMBER,
        "hold uncertainty": r"^set_clock_uncertainty -hold " + NUMBER,
        "early derate": r"^set_timing_derate .*-early " + NUMBER,
        "late derate": r"^set_timing_derate .*-late " + NUMBER,
        "driving cell": r"^set_driving_cell .*-lib_cell \S+",
        "load": r"^set_load .*" + NUMBER,
        "input delay -max": r"^set_input_delay " + NUMBER + r" .*-max",
        "input delay -min": r"^set_input_delay " + NUMBER + r" .*-min",
        "output delay -max": r"^set_output_delay " + NUMBER + r" .*-max",
        "output delay -min": r"^set_output_delay " + NUMBER + r" .*-min",
    }
    problems += [f"no {name}" for name, pattern in required.items() if not has(pattern)]
    if not scan_enable_set(body):
        problems.append("scan_en is neither held by case analysis nor given input delays for setup and hold")

    # every constraint of the mode's files, by kind, and by value where the value is kept as written
    written = set()
    for statement in body:
        try:
            written |= values(statement)
        except (ValueError, IndexError):
            problems.append(f"unparsed constraint: {statement[:80]}")
    for statement in mode_constraints(sources):
        command = statement.split()[0]
        if not re.fullmatch(r"(set|create)_\w+", command):
            continue
        try:
            if command not in KEPT_AS_WRITTEN:
                wanted = {(command,)}
            elif "$" in statement:
                raise ValueError(statement)
            else:
                wanted = values(statement)
        except (ValueError, IndexError):
            problems.append(f"unparsed constraint of the mode's files: {statement[:80]}")
            continue
        problems += [f"no {' '.join(str(part) for part in item)}, which the mode's files set"
                     for item in sorted(wanted - written, key=str)]
    return problems


def write(level, mode, folder):
    sources = mode_files(level, mode)
    raw = folder / "work" / f"{level}_{mode}.raw.sdc"
    if not raw.is_file():
        raise HandoffError(f"{raw} not found")
    lines, added = assemble(raw.read_text(), *read_arrivals(folder / "work" / f"{level}_{mode}.arrivals"))
    text = "\n".join(header(level, sources, added) + ["", "set_units -time ps -capacitance fF"] + lines) + "\n"
    target = folder / f"{level}_{mode}.sdc"
    target.write_text(text)
    return target, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="print the constraint files of a mode")
    files.add_argument("level")
    files.add_argument("mode")
    for name in ("write", "lint"):
        command = commands.add_parser(name, help=f"{name} the hand-off file of a level and mode")
        command.add_argument("level")
        command.add_argument("mode")
        command.add_argument("--dir", type=pathlib.Path, default=pathlib.Path("build/handoff"))
    arguments = parser.parse_args()

    try:
        if arguments.command == "files":
            print(" ".join(mode_files(arguments.level, arguments.mode)))
            return 0
        target = arguments.dir / f"{arguments.level}_{arguments.mode}.sdc"
        sources = mode_files(arguments.level, arguments.mode)
        if arguments.command == "write":
            target, sources = write(arguments.level, arguments.mode, arguments.dir)
        if not target.is_file():
            raise HandoffError(f"{target} not found")
        problems = lint(target.read_text(), sources)
    except (HandoffError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"handoff sdc: {error}")
        return 2
    for problem in problems:
        print(f"handoff sdc: {target}: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"handoff sdc: {target} {verdict}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
