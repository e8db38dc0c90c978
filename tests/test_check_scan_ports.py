"""The scan-port proof on small netlists: clean, scan data reaching a D pin, a scan enable not from scan_en, a
scan output driven by logic, spare flops found by their tie, and scan_en into the logic of a clock enable or
into other logic."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

CLEAN = """module top(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire se_buffered, data, q0, q1, a, tile_out, mixed;
  BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]), .Y(a));
  BUFx4_ASAP7_75t_L se_buffer (.A(scan_en), .Y(se_buffered));
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data), .SE(se_buffered), .SI(a), .QN(q0));
  sad_tile u_tile_0 (.clk(clk), .scan_en(scan_en), .scan_in({q0, scan_in[1]}), .scan_out({tile_out, mixed}));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  NAND2xp5_ASAP7_75t_L logic (.A(q1), .B(data), .Y(data));
  BUFx2_ASAP7_75t_L output1 (.A(q1), .Y(scan_out[0]));
  INVx1_ASAP7_75t_L output2 (.A(tile_out), .Y(scan_out[1]));
endmodule
"""


def run(tmp_path, text):
    netlist = tmp_path / "top.v"
    netlist.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_scan_ports.py"), "--netlist", str(netlist),
                           "--top", "top", "--block", "sad_tile"], capture_output=True, text=True)


def test_clean(tmp_path):
    result = run(tmp_path, CLEAN)
    assert result.returncode == 0, result.stdout
    assert "scan ports: PASS" in result.stdout


def test_scan_data_into_functional_input(tmp_path):
    result = run(tmp_path, CLEAN.replace(".D(data)", ".D(a)"))
    assert result.returncode == 1
    assert "reaches first/D" in result.stdout


def test_scan_enable_from_elsewhere(tmp_path):
    result = run(tmp_path, CLEAN.replace(".SE(scan_en)", ".SE(data)"))
    assert result.returncode == 1
    assert "scan enable of second" in result.stdout


def test_scan_output_from_logic(tmp_path):
    result = run(tmp_path, CLEAN.replace("output1 (.A(q1)", "output1 (.A(data)"))
    assert result.returncode == 1
    assert "scan_out[0] is driven by logic/Y" in result.stdout


SPARE = CLEAN.replace("endmodule", """  TIELOx1_ASAP7_75t_L spare_r1c1_tie_0 (.L(low));
  SDFHx1_ASAP7_75t_L spare_r1c1_flop_0 (.CLK(low), .D(low), .SE(low), .SI(low), .QN());
endmodule""")


def test_spare_flop_tied_low(tmp_path):
    result = run(tmp_path, SPARE)
    assert result.returncode == 0, result.stdout
    assert "3 scan flops, 1 of them spares;" in result.stdout
    assert "; 0 faults" in result.stdout


def test_spare_flop_found_whatever_its_name(tmp_path):
    result = run(tmp_path, SPARE.replace("spare_r1c1_flop_0", "u_fix_flop"))
    assert result.returncode == 0, result.stdout
    assert "3 scan flops, 1 of them spares;" in result.stdout


def test_spare_flop_scan_enable_not_tied(tmp_path):
    result = run(tmp_path, SPARE.replace(".SE(low)", ".SE(data)"))
    assert result.returncode == 1
    assert "the scan enable of spare_r1c1_flop_0 (SDFHx1_ASAP7_75t_L) does not come from scan_en" in result.stdout


def test_spare_flop_clocked_is_no_spare(tmp_path):
    result = run(tmp_path, SPARE.replace(".CLK(low)", ".CLK(clk)"))
    assert result.returncode == 1
    assert "3 scan flops, 0 of them spares;" in result.stdout
    assert "the scan enable of spare_r1c1_flop_0 (SDFHx1_ASAP7_75t_L) does not come from scan_en" in result.stdout


def test_flop_tied_to_logic_is_no_spare(tmp_path):
    result = run(tmp_path, SPARE.replace("TIELOx1_ASAP7_75t_L spare_r1c1_tie_0", "BUFx2_ASAP7_75t_L spare_r1c1_tie_0")
                 .replace(".L(low)", ".A(data), .Y(low)"))
    assert result.returncode == 1
    assert "the scan enable of spare_r1c1_flop_0 (SDFHx1_ASAP7_75t_L) does not come from scan_en" in result.stdout


def test_spare_name_on_a_chain_is_a_scan_flop(tmp_path):
    chained = CLEAN.replace("endmodule", """  SDFHx1_ASAP7_75t_L spare_r1c1_flop_0 (.CLK(clk), .D(data), .SE(scan_en),
    .SI(q1), .QN());
endmodule""")
    result = run(tmp_path, chained)
    assert result.returncode == 0, result.stdout
    assert "3 scan flops, 0 of them spares;" in result.stdout


# An SRAM bank's clock gate: its enable is the bank's enable AND the inverse of scan_en, as release 1.4 builds it,
# through a buffer that repair added
GATED = CLEAN.replace("endmodule", """  INVx1_ASAP7_75t_L se_inverter (.A(se_buffered), .Y(se_low));
  AND2x2_ASAP7_75t_R bank_enable (.A(se_low), .B(data), .Y(enable));
  BUFx2_ASAP7_75t_R enable_buffer (.A(enable), .Y(enable_buffered));
  ICGx2_ASAP7_75t_L bank_gate (.CLK(clk), .ENA(enable_buffered), .SE(scan_en), .GCLK(bank_clock));
endmodule""")


def test_scan_enable_into_clock_enable_logic(tmp_path):
    result = run(tmp_path, GATED)
    assert result.returncode == 0, result.stdout
    assert "scan_en feeds 1 inputs of clock-enable logic before 1 clock gate enables; 0 faults" in result.stdout


def test_clock_enable_logic_found_by_structure(tmp_path):
    result = run(tmp_path, GATED.replace("se_inverter", "u_unit_n1").replace("bank_enable", "u_unit_n2"))
    assert result.returncode == 0, result.stdout
    assert "scan_en feeds 1 inputs of clock-enable logic before 1 clock gate enables" in result.stdout


def test_scan_enable_into_logic_that_reaches_a_register(tmp_path):
    result = run(tmp_path, GATED.replace(".D(q0), .SE(scan_en)", ".D(enable), .SE(scan_en)"))
    assert result.returncode == 1
    assert ("scan_en reaches bank_enable/A (AND2x2_ASAP7_75t_R), which is neither a scan enable nor clock-enable "
            "logic") in result.stdout
    assert "scan_en feeds 0 inputs of clock-enable logic" in result.stdout


def test_scan_enable_into_logic_that_reaches_a_port(tmp_path):
    text = GATED.replace("output [1:0] scan_out;", "output [1:0] scan_out;\n  output enable;") \
        .replace("module top(clk,", "module top(enable, clk,")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "scan_en reaches bank_enable/A (AND2x2_ASAP7_75t_R), which is neither" in result.stdout


def test_scan_enable_into_other_logic(tmp_path):
    result = run(tmp_path, CLEAN.replace(".B(data), .Y(data)", ".B(se_buffered), .Y(data)"))
    assert result.returncode == 1
    assert "scan_en reaches logic/B (NAND2xp5_ASAP7_75t_L), which is neither a scan enable nor clock-enable logic" \
        in result.stdout
