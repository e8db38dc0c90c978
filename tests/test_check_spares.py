"""The spare-cell check on small DEFs of two spare groups and one logic gate, and of an SRAM bank with its clock
gate beside a third group."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

LOGIC = [("u_logic", "NAND2x1_ASAP7_75t_L", 4000, 2700), ("u_load", "INVx1_ASAP7_75t_R", 5000, 2700)]
COMPONENTS = [
    ("spare_r1c1_tie_0", "TIELOx1_ASAP7_75t_L", 1080, 2700),
    ("spare_r1c1_inv_0", "INVx1_ASAP7_75t_R", 1404, 2700),
    ("spare_r1c1_nand2_0", "NAND2x1_ASAP7_75t_R", 1080, 2970),
    ("spare_r1c1_flop_0", "SDFHx1_ASAP7_75t_L", 2160, 2970),
    ("spare_r1c2_tie_0", "TIELOx1_ASAP7_75t_L", 7020, 2700),
    ("spare_r1c2_inv_0", "INVx1_ASAP7_75t_R", 7344, 2700),
] + LOGIC
NETS = {
    "spare_r1c1_low_0": [("spare_r1c1_tie_0", "L"), ("spare_r1c1_inv_0", "A"), ("spare_r1c1_nand2_0", "A"),
                         ("spare_r1c1_nand2_0", "B"), ("spare_r1c1_flop_0", "D"), ("spare_r1c1_flop_0", "CLK"),
                         ("spare_r1c1_flop_0", "SE"), ("spare_r1c1_flop_0", "SI")],
    "spare_r1c2_low_0": [("spare_r1c2_tie_0", "L"), ("spare_r1c2_inv_0", "A")],
    "data": [("PIN", "a"), ("u_logic", "A"), ("u_logic", "B")],
    "result": [("u_logic", "Y"), ("u_load", "A")],
    "out": [("u_load", "Y"), ("PIN", "z")],
}


def write_def(path, components=COMPONENTS, nets=NETS):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {c} {p} )" for c, p in pins[:3]))
        for start in range(3, len(pins), 3):
            lines.append("      " + " ".join(f"( {c} {p} )" for c, p in pins[start:start + 3]))
        lines.append("      + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 1000 2700 ) ( 1400 * ) ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, components=COMPONENTS, nets=NETS, write_stage=True, spare_components=COMPONENTS,
        spare_nets=NETS, before=LOGIC):
    write_def(tmp_path / "4_pdn.def", before, {})
    write_def(tmp_path / "5_spares.def", spare_components, spare_nets)
    if write_stage:
        write_def(tmp_path / "8_final.def", components, nets)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--build", str(tmp_path),
                           "--stages", "8_final"], capture_output=True, text=True)


def replaced(target, **changes):
    out = []
    for component in COMPONENTS:
        if component[0] == target:
            fields = dict(zip(("name", "master", "x", "y"), component))
            fields.update(changes)
            component = (fields["name"], fields["master"], fields["x"], fields["y"])
        out.append(component)
    return out


def moved_pin(nets, pin, to):
    """Nets with one pin taken off its net and put on another, a new one if need be."""
    out = {net: [p for p in pins if p != pin] for net, pins in nets.items()}
    out.setdefault(to, []).append(pin)
    return out


def free_row(output, region):
    return next(line.split()[1:] for line in output.splitlines() if line.split()[:1] == [region])


def test_all_free(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "6 spares in 2 tie groups (flop 1, inv 2, nand2 1, tie 2), 8 inputs on their groups' ties" in result.stdout
    assert "pass  8_final: 6 spares, 6 free, 0 used, 0 moved" in result.stdout
    assert "used after 8_final: none" in result.stdout
    assert free_row(result.stdout, "r1c1") == ["1", "1", "1", "1", "4"]
    assert free_row(result.stdout, "total") == ["2", "1", "1", "2", "6"]


def test_used_spare_listed(tmp_path):
    nets = moved_pin(NETS, ("spare_r1c1_inv_0", "A"), "result")
    nets = moved_pin(nets, ("u_load", "A"), "fix")
    nets["fix"].append(("spare_r1c1_inv_0", "Y"))
    result = run(tmp_path, COMPONENTS, nets)
    assert result.returncode == 0, result.stdout
    assert "6 spares, 5 free, 1 used" in result.stdout
    assert "  spare_r1c1_inv_0  inv  r1c1  drives fix (1 loads)" in result.stdout
    assert free_row(result.stdout, "r1c1") == ["0", "1", "1", "1", "3"]


def test_tied_spare_driving_logic_is_used(tmp_path):
    nets = moved_pin(NETS, ("u_load", "A"), "high")
    nets["high"].append(("spare_r1c2_inv_0", "Y"))
    result = run(tmp_path, COMPONENTS, nets)
    assert result.returncode == 0, result.stdout
    assert "  spare_r1c2_inv_0  inv  r1c2  drives high (1 loads)" in result.stdout


def test_tie_serving_logic_is_used(tmp_path):
    nets = moved_pin(NETS, ("u_load", "A"), "spare_r1c2_low_0")
    result = run(tmp_path, COMPONENTS, nets)
    assert result.returncode == 0, result.stdout
    assert "  spare_r1c2_tie_0  tie  r1c2  drives spare_r1c2_low_0 (1 loads)" in result.stdout


def test_input_moved_to_logic_fails(tmp_path):
    result = run(tmp_path, COMPONENTS, moved_pin(NETS, ("spare_r1c1_nand2_0", "B"), "data"))
    assert result.returncode == 1
    assert ("FAIL  8_final: spare_r1c1_nand2_0 (nand2, r1c1) has input B on data, not on its tie's net "
            "spare_r1c1_low_0, and drives nothing") in result.stdout


def test_input_on_another_groups_tie_fails(tmp_path):
    result = run(tmp_path, COMPONENTS, moved_pin(NETS, ("spare_r1c1_flop_0", "CLK"), "spare_r1c2_low_0"))
    assert result.returncode == 1
    assert "spare_r1c1_flop_0 (flop, r1c1) has input CLK on spare_r1c2_low_0" in result.stdout


def test_input_unconnected_fails(tmp_path):
    nets = {net: [p for p in pins if p != ("spare_r1c1_flop_0", "SE")] for net, pins in NETS.items()}
    result = run(tmp_path, COMPONENTS, nets)
    assert result.returncode == 1
    assert "spare_r1c1_flop_0 (flop, r1c1) has input SE on no net" in result.stdout


def test_renamed_spare_driving_logic_fails(tmp_path):
    components = replaced("spare_r1c1_inv_0", name="u_fix")
    nets = {net: [("u_fix", p) if c == "spare_r1c1_inv_0" else (c, p) for c, p in pins] for net, pins in NETS.items()}
    nets = moved_pin(nets, ("u_fix", "A"), "result")
    nets = moved_pin(nets, ("u_load", "A"), "fix")
    nets["fix"].append(("u_fix", "Y"))
    result = run(tmp_path, components, nets)
    assert result.returncode == 1
    assert ("FAIL  8_final: spare_r1c1_inv_0 (inv, r1c1) is gone, and u_fix stands at its place with its master, "
            "driving fix") in result.stdout


def test_logic_named_as_a_spare_is_no_spare(tmp_path):
    components = COMPONENTS + [("spare_r1c1_inv_9", "INVx1_ASAP7_75t_R", 6000, 2700)]
    nets = moved_pin(NETS, ("u_load", "A"), "fix")
    nets["fix"].append(("spare_r1c1_inv_9", "Y"))
    nets["result"].append(("spare_r1c1_inv_9", "A"))
    result = run(tmp_path, components, nets)
    assert result.returncode == 0, result.stdout
    assert "pass  8_final: 6 spares, 6 free, 0 used" in result.stdout


def test_spares_found_whatever_their_names(tmp_path):
    names = {"spare_r1c2_tie_0": "fix_tie", "spare_r1c2_inv_0": "fix_inv"}
    components = [(names.get(n, n), *rest) for n, *rest in COMPONENTS]
    nets = {net: [(names.get(c, c), p) for c, p in pins] for net, pins in NETS.items()}
    result = run(tmp_path, components, nets, spare_components=components, spare_nets=nets)
    assert result.returncode == 0, result.stdout
    assert "6 spares in 2 tie groups (INVx1_ASAP7_75t_R 1, flop 1, inv 1, nand2 1, tie 2)" in result.stdout
    assert free_row(result.stdout, "spare_r1c2_low_0") == ["0", "0", "0", "1", "1", "2"]


def test_spare_in_earlier_stage_fails(tmp_path):
    result = run(tmp_path, before=LOGIC + [COMPONENTS[1]])
    assert result.returncode == 1
    assert "FAIL  5_spares: 1 of the spares stand in 4_pdn already, such as spare_r1c1_inv_0" in result.stdout


def test_named_spare_outside_groups_fails(tmp_path):
    components = COMPONENTS + [("spare_r1c1_inv_1", "INVx1_ASAP7_75t_R", 1620, 2700)]
    nets = dict(NETS, out=NETS["out"] + [("spare_r1c1_inv_1", "A")])
    result = run(tmp_path, components, nets, spare_components=components, spare_nets=nets)
    assert result.returncode == 1
    assert "FAIL  5_spares: 1 cells named spare_* are in no tie group, such as spare_r1c1_inv_1" in result.stdout


def test_spare_lost(tmp_path):
    components = [c for c in COMPONENTS if c[0] != "spare_r1c1_inv_0"]
    nets = {net: [p for p in pins if p[0] != "spare_r1c1_inv_0"] for net, pins in NETS.items()}
    result = run(tmp_path, components, nets)
    assert result.returncode == 1
    assert "FAIL  8_final: spare_r1c1_inv_0 (inv, r1c1) is gone" in result.stdout


def test_spare_resized(tmp_path):
    result = run(tmp_path, replaced("spare_r1c1_nand2_0", master="NAND2x2_ASAP7_75t_R"))
    assert result.returncode == 1
    assert ("spare_r1c1_nand2_0 (nand2, r1c1) changed master from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R"
            in result.stdout)


def test_spare_moved(tmp_path):
    result = run(tmp_path, replaced("spare_r1c1_flop_0", x=6160))
    assert result.returncode == 1
    assert "spare_r1c1_flop_0 (flop, r1c1) moved by 4.000 um" in result.stdout


def test_small_move_passes(tmp_path):
    result = run(tmp_path, replaced("spare_r1c1_flop_0", x=2214))
    assert result.returncode == 0, result.stdout
    assert "6 free, 0 used, 1 moved (most 0.054 um)" in result.stdout


def test_stage_missing(tmp_path):
    result = run(tmp_path, write_stage=False)
    assert result.returncode == 1
    assert "FAIL  8_final: no " in result.stdout


def test_no_groups_fails(tmp_path):
    result = run(tmp_path, spare_components=LOGIC, spare_nets={k: NETS[k] for k in ("data", "result", "out")})
    assert result.returncode == 1
    assert "FAIL  5_spares: no tie cell with a group of cells tied to it" in result.stdout


# An SRAM bank whose clock gate stands within 1 um of a spare group of an AND2x2 and an INVx2, and of the
# flop of r1c1
BANK = [("u_bank_0", "fakeram_256x64", 5000, 3000), ("u_bank_0_gate", "ICGx2_ASAP7_75t_L", 3024, 3240)]
BANK_SPARES = [("spare_bank_tie_0", "TIELOx1_ASAP7_75t_L", 3240, 2700),
               ("spare_bank_and2x2_0", "AND2x2_ASAP7_75t_R", 3456, 2700),
               ("spare_bank_invx2_0", "INVx2_ASAP7_75t_R", 3888, 2700)]
BANK_NETS = dict(NETS, **{
    "clk": [("PIN", "clk"), ("u_bank_0_gate", "CLK")],
    "bank_0_clock": [("u_bank_0_gate", "GCLK"), ("u_bank_0", "clk")],
    "spare_bank_low_0": [("spare_bank_tie_0", "L"), ("spare_bank_and2x2_0", "A"), ("spare_bank_and2x2_0", "B"),
                         ("spare_bank_invx2_0", "A")]})


def run_bank(tmp_path, bank=BANK, nets=BANK_NETS, spares=BANK_SPARES, lef_dir=None):
    """The check on a spare stage and final DEF that both hold the bank, with the final's bank as given."""
    write_def(tmp_path / "4_pdn.def", LOGIC + BANK, {})
    write_def(tmp_path / "5_spares.def", COMPONENTS + BANK + spares, BANK_NETS)
    write_def(tmp_path / "8_final.def", COMPONENTS + bank + spares, nets)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--build", str(tmp_path),
                           "--stages", "8_final"] + (["--lef-dir", str(lef_dir)] if lef_dir else []),
                          capture_output=True, text=True)


def gate_row(output):
    return next(line.split()[1:] for line in output.splitlines() if line.split()[:1] == ["u_bank_0_gate"])


def test_no_srams_no_gate_check(tmp_path):
    result = run(tmp_path)
    assert "SRAM clock gates: none, as the spare stage has no fakeram_256x64" in result.stdout


def test_sram_gate_with_spares_near(tmp_path):
    result = run_bank(tmp_path)
    assert result.returncode == 0, result.stdout
    # centres: gate (3.537, 3.375), AND2x2 (3.618, 2.835), INVx2 (3.996, 2.835), flop (2.835, 3.105)
    assert gate_row(result.stdout) == ["0.62", "1.00", "0.97"]
    assert "pass  SRAM clock gates: 1 gates, each with a free spare and2, inv and flop within 40 um" in result.stdout


def test_sram_gate_far_from_spares_fails(tmp_path):
    bank = [BANK[0], ("u_bank_0_gate", "ICGx2_ASAP7_75t_L", 3024, 45240)]
    result = run_bank(tmp_path, bank)
    assert result.returncode == 1
    assert gate_row(result.stdout) == ["42.62", "43.00", "42.97"]
    assert ("FAIL  SRAM clock gates: u_bank_0_gate (clock gate of u_bank_0) has no free spare and2 or inv or flop "
            "within 40 um") in result.stdout


def test_sram_gate_with_weak_spares_fails(tmp_path):
    spares = [(name, master.replace("x2_", "x1_"), x, y) for name, master, x, y in BANK_SPARES]
    result = run_bank(tmp_path, spares=spares)
    assert result.returncode == 1
    assert gate_row(result.stdout) == ["none", "none", "0.97"]
    assert "u_bank_0_gate (clock gate of u_bank_0) has no free spare and2 or inv within 40 um" in result.stdout


def test_sram_gate_with_used_spare_fails(tmp_path):
    nets = moved_pin(BANK_NETS, ("spare_bank_and2x2_0", "A"), "result")
    nets["fix"] = [("spare_bank_and2x2_0", "Y"), ("u_load", "B")]
    result = run_bank(tmp_path, nets=nets)
    assert result.returncode == 1
    assert "  spare_bank_and2x2_0  and2x2  bank  drives fix (1 loads)" in result.stdout
    assert "u_bank_0_gate (clock gate of u_bank_0) has no free spare and2 within 40 um" in result.stdout


def test_sram_clock_from_no_gate_fails(tmp_path):
    nets = dict(BANK_NETS, bank_0_clock=[("u_bank_0_gate", "GCLK")], clk=BANK_NETS["clk"] + [("u_bank_0", "clk")])
    result = run_bank(tmp_path, nets=nets)
    assert result.returncode == 1
    assert "FAIL  SRAM clock gates: the clock of u_bank_0 comes from no clock gate" in result.stdout


def test_sram_gone_fails(tmp_path):
    result = run_bank(tmp_path, bank=[])
    assert result.returncode == 1
    assert "FAIL  SRAM clock gates: no fakeram_256x64 left, where the spare stage had them" in result.stdout


def test_sram_gate_without_cell_size_fails(tmp_path):
    (tmp_path / "lef").mkdir()
    result = run_bank(tmp_path, lef_dir=tmp_path / "lef")
    assert result.returncode == 1
    assert "FAIL  SRAM clock gates: no LEF size of " in result.stdout
