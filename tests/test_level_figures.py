"""Level figures on small made-up builds: the clock figures over registers, and refusal of missing or garbled
inputs, without a layout."""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = "kind\tpin\tcell\tearly\tlate\tearly_slew\tlate_slew"

# clock tree paths of a block on a two-point slew table: 100 to 110 ps early, 120 to 140 ps late
BLOCK_LIBERTY = """library (block_ss) {
  time_unit : "1ps";
  lu_table_template(slews) {
    variable_1 : input_net_transition;
    index_1("0, 20");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slews) {
          values("100, 110");
        }
        cell_fall(slews) {
          values("90, 95");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slews) {
          values("120, 140");
        }
      }
    }
  }
}
"""


def small_def(slvt, other):
    lines = ["VERSION 5.8 ;", "DESIGN sad_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {slvt + other + 1} ;", "- tap TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;"]
    lines += [f"- s{n} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for n in range(slvt)]
    lines += [f"- r{n} INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for n in range(other)]
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN"]) + "\n"


def arrivals(build, level, corner, rows, liberty=None):
    lines = [f"# level {level}", f"# corner {corner}", "# unit ps", f"# database {build / level / '8_final.odb'}",
             f"# parasitics {build / level / '8_final.spef'}"]
    if liberty:
        lines.append(f"# liberty block {liberty}")
    return "\n".join(lines + [COLUMNS] + ["\t".join(str(field) for field in row) for row in rows]) + "\n"


TILE_ROWS = [
    ("register", "a/CLK", "SDFHx1_ASAP7_75t_L", 150.0, 170.0, 20.0, 22.0),
    ("register", "b/CLK", "SDFHx1_ASAP7_75t_L", 160.0, 190.0, 20.0, 22.0),
    ("register", "c/CLK", "SDFHx1_ASAP7_75t_L", 155.0, 175.0, 20.0, 22.0),
    ("latch", "scan_lockup_0_1/CLK", "DLLx1_ASAP7_75t_L", 10.0, 20.0, 20.0, 22.0),
]


def make_level(build, level="sad_tile", slvt=10, other=90, rows=None, skip=()):
    folder = build / level
    (folder / "reports").mkdir(parents=True)
    for name in ("8_final.odb", "8_final.spef"):
        if name not in skip:
            (folder / name).write_text("stand-in\n")
    (folder / "8_final.def").write_text(small_def(slvt, other))
    (folder / "reports" / "8_final.area.rpt").write_text("Design area 12 um^2 60% utilization.\n")
    clock = build / "checks" / "clock"
    clock.mkdir(parents=True, exist_ok=True)
    for corner in ("SS", "FF"):
        if f"{corner}.tsv" not in skip:
            (clock / f"{level}_{corner.lower()}.tsv").write_text(arrivals(build, level, corner, rows or TILE_ROWS))
    return clock


def run(build, *levels):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "level_figures.py"), *levels, "--build", str(build)],
                          capture_output=True, text=True)


def clock_row(output, level, corner):
    found = re.search(rf"^{level}\s+{corner}\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$",
                      output, re.M)
    assert found, output
    return [float(value) for value in found.groups()]


def test_tile_registers_only(tmp_path):
    make_level(tmp_path)
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 0, result.stdout
    # the latch, 15 ps on the mean, would have set the minimum
    assert clock_row(result.stdout, "sad_tile", "SS") == [3, 0, 160.0, 166.7, 175.0, 15.0]
    assert "sad_tile SS: left out of the registers: 1 latches" in result.stdout
    assert re.search(r"^sad_tile\s+8_final\s+60%\s+100\s+0\s+90\s+10\s+10.0$", result.stdout, re.M)
    assert "level figures: PASS" in result.stdout


def test_block_counts_once_with_its_clock_tree_paths(tmp_path):
    liberty = tmp_path / "block_ss.lib"
    liberty.write_text(BLOCK_LIBERTY)
    rows = [
        ("register", "top_a/CLK", "SDFHx1_ASAP7_75t_L", 300.0, 320.0, 20.0, 22.0),
        ("register", "top_b/CLK", "SDFHx1_ASAP7_75t_L", 310.0, 330.0, 20.0, 22.0),
        # early 200 + 105 at 10 ps, late 220 + 150 at 30 ps (carried past the table's end)
        ("block", "u_block_0/clk", "block", 200.0, 220.0, 10.0, 30.0),
        ("sram", "u_sram_0/clk", "fakeram_256x64", 290.0, 310.0, 20.0, 22.0),
        ("sram", "u_sram_1/clk", "fakeram_256x64", 330.0, 350.0, 20.0, 22.0),
    ]
    clock = make_level(tmp_path, "mitosis_hdr", rows=rows)
    for corner in ("ss", "ff"):
        text = arrivals(tmp_path, "mitosis_hdr", corner.upper(), rows, liberty)
        (clock / f"mitosis_hdr_{corner}.tsv").write_text(text)
    result = run(tmp_path, "mitosis_hdr")
    assert result.returncode == 0, result.stdout
    assert clock_row(result.stdout, "mitosis_hdr", "SS") == [2, 1, 310.0, 322.5, 337.5, 27.5]
    assert "SRAM clk pins (2) 300.0 to 340.0 ps, -22.5 to +17.5 ps from the register mean" in result.stdout


def test_slvt_over_limit(tmp_path):
    make_level(tmp_path, slvt=29, other=71)
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 1
    assert "SLVT 29.0% of 100 cells, over 28%" in result.stdout


def test_missing_arrivals(tmp_path):
    make_level(tmp_path, skip=("FF.tsv",))
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 1
    assert "FAIL sad_tile FF: no clock arrivals" in result.stdout


def test_missing_database_and_parasitics(tmp_path):
    make_level(tmp_path, skip=("8_final.odb", "8_final.spef"))
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 1
    assert "8_final.odb" in result.stdout and "8_final.spef" in result.stdout


def test_garbled_row(tmp_path):
    clock = make_level(tmp_path)
    path = clock / "sad_tile_ss.tsv"
    path.write_text(path.read_text().replace("170.0", "17O.0"))
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 1
    assert re.search(r"FAIL sad_tile SS: .*sad_tile_ss.tsv line 7: times not numbers", result.stdout)


def test_short_row(tmp_path):
    clock = make_level(tmp_path)
    with open(clock / "sad_tile_ff.tsv", "a") as out:
        out.write("register\td/CLK\t150.0\n")
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 1
    assert "not a row of 7 fields" in result.stdout


def test_wrong_corner(tmp_path):
    clock = make_level(tmp_path)
    (clock / "sad_tile_ff.tsv").write_text(arrivals(tmp_path, "sad_tile", "SS", TILE_ROWS))
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 1
    assert "corner is 'SS', expected 'FF'" in result.stdout


def test_other_build(tmp_path):
    make_level(tmp_path / "other")
    clock = make_level(tmp_path / "this")
    (clock / "sad_tile_ss.tsv").write_text(arrivals(tmp_path / "other", "sad_tile", "SS", TILE_ROWS))
    result = run(tmp_path / "this", "sad_tile")
    assert result.returncode == 1
    assert re.search(r"FAIL sad_tile SS: .*database is '.*other/sad_tile/8_final.odb', not", result.stdout)


def test_no_registers(tmp_path):
    make_level(tmp_path, rows=[TILE_ROWS[-1]])
    result = run(tmp_path, "sad_tile")
    assert result.returncode == 1
    assert "no register rows" in result.stdout


def test_block_liberty_without_clock_tree_path(tmp_path):
    liberty = tmp_path / "block_ss.lib"
    liberty.write_text(BLOCK_LIBERTY.replace("max_clock_tree_path", "min_pulse_width"))
    rows = [("register", "a/CLK", "SDFHx1_ASAP7_75t_L", 300.0, 320.0, 20.0, 22.0),
            ("block", "u_block_0/clk", "block", 200.0, 220.0, 10.0, 30.0)]
    clock = make_level(tmp_path, "mitosis_hdr", rows=rows)
    for corner in ("ss", "ff"):
        text = arrivals(tmp_path, "mitosis_hdr", corner.upper(), rows, liberty)
        (clock / f"mitosis_hdr_{corner}.tsv").write_text(text)
    result = run(tmp_path, "mitosis_hdr")
    assert result.returncode == 1
    assert "no max_clock_tree_path cell_rise on block/clk" in result.stdout
