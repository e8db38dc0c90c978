"""The spare-cell check on small DEFs: spares kept, one lost, one resized, one moved, an output used, an input
taken off its tie, a tie net joined to logic, and a stage's DEF missing."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

COMPONENTS = [
    ("spare_r1c1_tie_0", "TIELOx1_ASAP7_75t_L", 1080, 2700),
    ("spare_r1c1_inv_0", "INVx1_ASAP7_75t_R", 1404, 2700),
    ("spare_r1c1_nand2_0", "NAND2x1_ASAP7_75t_L", 1080, 2970),
    ("spare_r1c1_flop_0", "SDFHx1_ASAP7_75t_L", 2160, 2970),
    ("u_logic", "NAND2x1_ASAP7_75t_L", 4000, 2700),
]
NETS = {
    "spare_r1c1_low_0": [("spare_r1c1_tie_0", "L"), ("spare_r1c1_inv_0", "A"), ("spare_r1c1_nand2_0", "A"),
                         ("spare_r1c1_nand2_0", "B"), ("spare_r1c1_flop_0", "D"), ("spare_r1c1_flop_0", "CLK"),
                         ("spare_r1c1_flop_0", "SE"), ("spare_r1c1_flop_0", "SI")],
    "data": [("PIN", "a"), ("u_logic", "A"), ("u_logic", "B")],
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


def run(tmp_path, stage_components=COMPONENTS, stage_nets=NETS, write_stage=True):
    write_def(tmp_path / "5_spares.def")
    if write_stage:
        write_def(tmp_path / "5_place.def", stage_components, stage_nets)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--build", str(tmp_path),
                           "--stages", "5_place"], capture_output=True, text=True)


def replaced(name, **changes):
    out = []
    for component in COMPONENTS:
        if component[0] == name:
            fields = dict(zip(("name", "master", "x", "y"), component))
            fields.update(changes)
            component = (fields["name"], fields["master"], fields["x"], fields["y"])
        out.append(component)
    return out


def test_kept(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "4 instances (flop 1, inv 1, nand2 1, tie 1), 7 inputs on 1 tie nets" in result.stdout
    assert "pass  5_place: 4 instances, 0 moved" in result.stdout


def test_spare_lost(tmp_path):
    components = [c for c in COMPONENTS if c[0] != "spare_r1c1_inv_0"]
    nets = {"spare_r1c1_low_0": [p for p in NETS["spare_r1c1_low_0"] if p[0] != "spare_r1c1_inv_0"],
            "data": NETS["data"]}
    result = run(tmp_path, components, nets)
    assert result.returncode == 1
    assert "1 spares missing, such as spare_r1c1_inv_0" in result.stdout


def test_spare_resized(tmp_path):
    result = run(tmp_path, replaced("spare_r1c1_nand2_0", master="NAND2x2_ASAP7_75t_L"))
    assert result.returncode == 1
    assert "changed master, such as spare_r1c1_nand2_0" in result.stdout


def test_spare_moved(tmp_path):
    result = run(tmp_path, replaced("spare_r1c1_flop_0", x=6160))
    assert result.returncode == 1
    assert "moved over 1 um, such as spare_r1c1_flop_0 by 4.00 um" in result.stdout


def test_small_move_passes(tmp_path):
    result = run(tmp_path, replaced("spare_r1c1_flop_0", x=2214))
    assert result.returncode == 0, result.stdout
    assert "1 moved, mean 0.013 um, most 0.054 um" in result.stdout


def test_output_used(tmp_path):
    nets = dict(NETS, data=NETS["data"] + [("spare_r1c1_inv_0", "Y")])
    result = run(tmp_path, COMPONENTS, nets)
    assert result.returncode == 1
    assert "1 spare pins newly connected, such as spare_r1c1_inv_0/Y" in result.stdout


def test_input_untied(tmp_path):
    nets = {"spare_r1c1_low_0": [p for p in NETS["spare_r1c1_low_0"] if p != ("spare_r1c1_flop_0", "CLK")],
            "data": NETS["data"], "clk": [("PIN", "clk"), ("spare_r1c1_flop_0", "CLK")]}
    result = run(tmp_path, COMPONENTS, nets)
    assert result.returncode == 1
    assert "net clk joins 0 spare ties and 1 other pins" in result.stdout


def test_tie_net_joined_to_logic(tmp_path):
    nets = {"spare_r1c1_low_0": NETS["spare_r1c1_low_0"] + [("u_logic", "A")], "data": NETS["data"]}
    result = run(tmp_path, COMPONENTS, nets)
    assert result.returncode == 1
    assert "net spare_r1c1_low_0 joins 1 spare ties and 1 other pins, such as ('u_logic', 'A')" in result.stdout


def test_stage_missing(tmp_path):
    result = run(tmp_path, write_stage=False)
    assert result.returncode == 1
    assert "FAIL  5_place: no " in result.stdout
