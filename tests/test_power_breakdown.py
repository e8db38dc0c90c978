"""Power breakdown by class, repeater and clock on a small hand-made netlist."""
import json
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / 'scripts' / 'power_breakdown.py'

NETLIST = """module top (clk, d, q);
 input clk;
 input d;
 output q;
 wire gclk;
 wire n1;
 wire n2;
 wire n3;
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(n3));
 ICGx2_ASAP7_75t_L gate (.CLK(n3), .ENA(d), .SE(d), .GCLK(gclk));
 SDFHx1_ASAP7_75t_L u_a.data$_DFF_P_ (.CLK(gclk), .D(d), .SE(d), .SI(d), .QN(n1));
 SDFHx1_ASAP7_75t_L u_a.flag$_DFF_P_ (.CLK(n3), .D(d), .SE(d), .SI(d), .QN(n2));
 BUFx2_ASAP7_75t_L load_slew1 (.A(n1), .Y(q));
 TAPCELL_ASAP7_75t_L TAP_1 ();
endmodule
"""

ROWS = [
    ('clkbuf_0_clk', 'BUFx4_ASAP7_75t_L', 4e-6),
    ('gate', 'ICGx2_ASAP7_75t_L', 1e-6),
    ('u_a.data$_DFF_P_', 'SDFHx1_ASAP7_75t_L', 2e-6),
    ('u_a.flag$_DFF_P_', 'SDFHx1_ASAP7_75t_L', 3e-6),
    ('load_slew1', 'BUFx2_ASAP7_75t_L', 5e-6),
    ('TAP_1', 'TAPCELL_ASAP7_75t_L', 0.0),
]


def row(text, label):
    found = re.search(r'^%s\s+(\d+) cells\s+([\d.]+) mW' % re.escape(label), text, re.M)
    return (int(found.group(1)), float(found.group(2))) if found else None


def run(tmp_path, rows, netlist=NETLIST):
    table = tmp_path / 'instances.tsv'
    lines = ['instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w']
    lines += ['%s\t%s\t0\t0\t0\t%g' % row for row in rows]
    table.write_text('\n'.join(lines) + '\n')
    verilog = tmp_path / 'top.v'
    verilog.write_text(netlist)
    return subprocess.run([sys.executable, str(SCRIPT), str(table), str(verilog), '--top', 'top'],
                          capture_output=True, text=True)


def test_classes_and_sources(tmp_path):
    result = run(tmp_path, ROWS)
    assert result.returncode == 0, result.stderr
    out = result.stdout
    assert 'own logic 0.015 mW' in out
    assert row(out, 'clock buffers') == (1, 0.004)
    assert row(out, 'data repeaters') == (1, 0.005)
    assert row(out, 'load_slew') == (1, 0.005)
    assert 'u_a.data' in out.split('by the net they repeat')[1].splitlines()[1]
    clocking = out.split('registers by clock')[1]
    assert row(clocking, 'gated') == (1, 0.002)
    assert row(clocking, 'ungated') == (1, 0.003)


def test_json_table(tmp_path):
    report = tmp_path / 'power.json'
    report.write_text(json.dumps([{'name': n, 'internal': 0, 'switching': 0, 'leakage': 0, 'total': w}
                                  for n, _, w in ROWS]))
    verilog = tmp_path / 'top.v'
    verilog.write_text(NETLIST)
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), str(verilog), '--top', 'top'],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert 'own logic 0.015 mW' in result.stdout


def test_unknown_instance_fails(tmp_path):
    result = run(tmp_path, ROWS + [('ghost', 'BUFx2_ASAP7_75t_L', 1e-6)])
    assert result.returncode != 0
    assert 'not in the netlist' in result.stderr


def test_unparsed_statement_fails(tmp_path):
    result = run(tmp_path, ROWS, NETLIST.replace('endmodule', ' garbage here ;\nendmodule'))
    assert result.returncode != 0
    assert 'unparsed' in result.stderr


def test_class_table(tmp_path):
    run(tmp_path, ROWS)
    classes = tmp_path / 'classes.tsv'
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / 'instances.tsv'), str(tmp_path / 'top.v'),
                             '--top', 'top', '--classes', str(classes)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    lines = classes.read_text().splitlines()
    assert lines[0] == 'class\tcells\tmW'
    assert 'clock buffers\t1\t0.0040' in lines and lines[-1] == 'own logic\t5\t0.0150'
