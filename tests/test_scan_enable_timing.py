"""scripts/scan_enable_timing.tcl on small made-up levels: the clock enable
logic of an SRAM's clock gate, whatever cells it is mapped to, is a sink of
its own kind, and the change of scan_en is timed on to the gate's ENA."""
import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_TOOL = os.environ.get("TIMING_TOOL")

# scan_en reaches a scan flop and, through clock enable logic, the ENA of the
# clock gate of an SRAM; LOGIC stands for that logic, as synthesis maps it
NETLIST = """module sad_tile (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire se, se_n, se_n_rep, enable_n, ena, gclk, low, mixed;
  BUFx4_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .SE(se), .SI(d), .QN(q));
LOGIC
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx2_ASAP7_75t_R ram_gate (.CLK(clk), .ENA(ena), .SE(low), .GCLK(gclk));
  fakeram_256x64 ram (.clk(RAM_CLOCK));
endmodule
"""

# release 1.4's shape: one inverter, a repair buffer, an AND
INVERTER_AND = """
  INVx1_ASAP7_75t_R se_inv (.A(se), .Y(se_n));
  BUFx2_ASAP7_75t_R se_n_buf (.A(se_n), .Y(se_n_rep));
  AND2x2_ASAP7_75t_R ram_enable (.A(se_n_rep), .B(enable), .Y(ena));
"""

# the same function as a NOR of scan_en and the inverted enable
NOR = """
  INVx1_ASAP7_75t_R enable_inv (.A(enable), .Y(enable_n));
  NOR2x1_ASAP7_75t_R ram_enable (.A(se), .B(enable_n), .Y(ena));
"""

# the AND's input cut from the inverted scan_en
CUT = """
  INVx1_ASAP7_75t_R se_inv (.A(se), .Y(se_n));
  BUFx2_ASAP7_75t_R se_n_buf (.A(se_n), .Y(se_n_rep));
  AND2x2_ASAP7_75t_R ram_enable (.B(enable), .Y(ena));
"""

# scan_en into logic that ends at a flop's D as well as at the gate
MIXED = INVERTER_AND + """
  NAND2xp5_ASAP7_75t_R mix (.A(se), .B(d), .Y(mixed));
  SDFHx1_ASAP7_75t_R other (.CLK(clk), .D(mixed), .SE(se), .SI(d), .QN());
"""

BUILD = """set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_verilog {netlist}
link_design sad_tile
write_db {odb}
"""

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "sad_tile"
*DATE "made up"
*VENDOR "made up"
*PROGRAM "made up"
*VERSION "made up"
*DESIGN_FLOW "made up"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 se

*D_NET *1 0.5
*CONN
*I se_buf:Y O
*I flop:SE I
*CAP
1 *1:1 0.5
*END
"""

# shift mode: scan_en changes 4 ns after the edge, at most EXTRA later
SDC = """create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 4000 -clock clk [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports {{enable d}}]
{extra}
"""


def level(tmp_path, logic, ram_clock="gclk", extra=""):
    """A made-up sad_tile's final database, parasitics and shift constraints"""
    assert TIMING_TOOL, "TIMING_TOOL is not set: run these through make test"
    build = tmp_path / "sad_tile"
    build.mkdir()
    netlist = tmp_path / "netlist.v"
    netlist.write_text(NETLIST.replace("LOGIC", logic.strip("\n")).replace("RAM_CLOCK", ram_clock))
    script = tmp_path / "build.tcl"
    script.write_text(BUILD.format(netlist=netlist, odb=build / "8_final.odb"))
    made = subprocess.run(TIMING_TOOL.split() + ["-no_splash", "-exit", str(script)], cwd=tmp_path,
                          capture_output=True, text=True)
    assert made.returncode == 0 and (build / "8_final.odb").exists(), made.stdout + made.stderr
    (build / "8_final.spef").write_text(SPEF)
    (tmp_path / "shift.sdc").write_text(SDC.format(extra=extra))
    return build


def check(tmp_path, build, corner="SS"):
    out = tmp_path / "out"
    env = dict(os.environ, LEVEL="sad_tile", BUILD_DIR=str(build), CORNER=corner, SCAN_ENABLE_OUT=str(out),
               SCAN_ENABLE_SDC=str(tmp_path / "shift.sdc"))
    result = subprocess.run(TIMING_TOOL.split() + ["-no_splash", "-exit", "scripts/scan_enable_timing.tcl"],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    name = f"sad_tile_{corner.lower()}"
    table = (out / f"{name}.tsv").read_text() if (out / f"{name}.tsv").exists() else ""
    summary = (out / f"{name}.txt").read_text() if (out / f"{name}.txt").exists() else ""
    return result, table, summary


def rows(table):
    lines = [line.split("\t") for line in table.splitlines() if not line.startswith("#")]
    header = lines[0]
    return header, [dict(zip(header, line)) for line in lines[1:]]


@pytest.mark.parametrize("logic, sink", [(INVERTER_AND, "se_inv/A"), (NOR, "ram_enable/A")])
def test_clock_enable_logic_is_a_sink_timed_on_to_the_gate(tmp_path, logic, sink):
    result, table, summary = check(tmp_path, level(tmp_path, logic))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "sad_tile SS PASS" in result.stdout
    header, found = rows(table)
    assert header[:10] == "kind pin cell region level early late slew setup hold".split()
    assert {(row["kind"], row["pin"]) for row in found} == {("flop", "flop/SE"), ("sram", sink), ("ena", "ram_gate/ENA")}
    ena = next(row for row in found if row["kind"] == "ena")
    assert ena["through"] == sink and ena["cell"] == "ICGx2_ASAP7_75t_R"
    assert float(ena["late"]) > float(next(row for row in found if row["kind"] == "sram")["late"])
    assert float(ena["setup"]) > 0 and float(ena["hold"]) > 0
    assert "sinks 2: " in summary and "1 sram" in summary
    assert "1 input(s) reaching 1 clock gates' ENA; 1 of 1 SRAM clock gates reached" in summary
    assert f"setup slack {float(ena['setup']):.2f} ps at ram_gate/ENA, hold slack {float(ena['hold']):.2f} ps at " \
           "ram_gate/ENA" in summary


def test_gate_not_reached_fails(tmp_path):
    result, _, summary = check(tmp_path, level(tmp_path, CUT))
    assert result.returncode != 0
    assert "0 of 1 SRAM clock gates reached" in summary
    assert "scan enable: FAIL at SS, 1 of 1 SRAM clock gates' ENA not reached from scan_en through clock enable " \
           "logic (ram_gate/ENA (clock gate of ram))" in result.stdout


def test_sram_without_clock_gate_fails(tmp_path):
    result, _, _ = check(tmp_path, level(tmp_path, INVERTER_AND, ram_clock="clk"))
    assert result.returncode != 0
    assert "ram (its clock passes no clock gate)" in result.stdout


def test_late_change_at_the_gate_fails_setup(tmp_path):
    build = level(tmp_path, INVERTER_AND, extra="set_input_delay 9950 -max -clock clk [get_ports scan_en]")
    result, table, _ = check(tmp_path, build)
    assert result.returncode != 0
    ena = next(row for row in rows(table)[1] if row["kind"] == "ena")
    assert float(ena["setup"]) < 0
    assert f"setup {ena['setup']} ps at ram_gate/ENA through se_inv/A" in result.stdout


def test_early_change_at_the_gate_fails_hold(tmp_path):
    build = level(tmp_path, INVERTER_AND, extra="set_input_delay -4500 -min -clock clk [get_ports scan_en]")
    assert check(tmp_path, build, "SS")[0].returncode == 0
    result, table, _ = check(tmp_path, build, "FF")
    assert result.returncode != 0
    ena = next(row for row in rows(table)[1] if row["kind"] == "ena")
    assert float(ena["hold"]) < 0
    assert f"hold {ena['hold']} ps at ram_gate/ENA through se_inv/A" in result.stdout


def test_other_load_stops_the_check(tmp_path):
    result, table, _ = check(tmp_path, level(tmp_path, MIXED))
    assert result.returncode != 0
    assert "scan enable: mix/A (NAND2xp5_ASAP7_75t_R) on se is neither a repeater nor a sink" in \
        result.stdout + result.stderr
    assert not table
