"""The scan-port proof on small netlists: clean, scan data reaching a D pin, a scan enable not from scan_en, a
scan output driven by logic, and a spare flop with its scan enable tied low or not."""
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
    assert "3 scan flops, 1 of them spares; 0 faults" in result.stdout


def test_spare_flop_scan_enable_not_tied(tmp_path):
    result = run(tmp_path, SPARE.replace(".SE(low)", ".SE(data)"))
    assert result.returncode == 1
    assert "the scan enable of the spare spare_r1c1_flop_0 (SDFHx1_ASAP7_75t_L) is not tied low" in result.stdout
