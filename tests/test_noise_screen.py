"""The glitch screen's arithmetic on a two-net design with a hand-written Liberty and SPEF, and its failures on a
clock victim, a missing threshold row, an unknown net and an unparsed line."""
import csv
import math
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# INVx1 holds its output through 10 ps/fF (falling) and 20 ps/fF (rising) at the smallest slew, and BUFx2 has a
# 20 ps edge at 1 fF growing 10 ps per fF.
LIBERTY = """library (small) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.7;
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("1, 2");
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay) { values ("10, 30", "20, 40"); }
        cell_fall (delay) { values ("10, 20", "20, 30"); }
        rise_transition (delay) { values ("30, 50", "40, 60"); }
        fall_transition (delay) { values ("30, 50", "40, 60"); }
      }
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay) { values ("10, 20", "20, 30"); }
        cell_fall (delay) { values ("10, 20", "20, 30"); }
        rise_transition (delay) { values ("20, 30", "40, 50"); }
        fall_transition (delay) { values ("22, 32", "40, 50"); }
      }
    }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; capacitance : 0.5; clock : true; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (SE) { direction : input; capacitance : 0.5; }
    pin (SI) { direction : input; capacitance : 0.5; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

NETLIST = """module top (a, b, q);
 input a;
 input b;
 output q;
 wire victim;
 wire aggressor;
 INVx1_ASAP7_75t_R driver (.A(a), .Y(victim));
 BUFx2_ASAP7_75t_R attacker (.A(b), .Y(aggressor));
 SDFHx1_ASAP7_75t_L flop (.CLK(victim), .D(aggressor), .SE(a), .SI(b), .QN(q));
endmodule
"""

# victim 2 fF in all with 0.5 fF to the aggressor, aggressor 1 fF
SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 victim
*2 aggressor
*3 driver
*4 attacker
*5 flop

*PORTS
a I
b I
q O

*D_NET *1 0.002
*CONN
*I *3:Y O *D INVx1_ASAP7_75t_R
*I *5:CLK I *D SDFHx1_ASAP7_75t_L
*CAP
1 *1:1 0.0015
2 *1:1 *2:1 COUPLING
*RES
1 *3:Y *1:1 10
2 *1:1 *5:CLK 10
*END

*D_NET *2 0.001
*CONN
*I *4:Y O *D BUFx2_ASAP7_75t_R
*I *5:D I *D SDFHx1_ASAP7_75t_L
*CAP
1 *2:1 0.0005
2 *2:1 *1:1 COUPLING
*RES
1 *4:Y *2:1 10
2 *2:1 *5:D 10
*END
"""

THRESHOLDS = {"INVx1_ASAP7_75t_R": ("A",), "BUFx2_ASAP7_75t_R": ("A",), "SDFHx1_ASAP7_75t_L": ("CLK", "D", "SE", "SI")}


def write(tmp_path, low=0.3, spef=SPEF, coupling=0.0005, skip=None, netlist=NETLIST):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(netlist)
    (tmp_path / "top.spef").write_text(spef.replace("COUPLING", f"{coupling:g}"))
    rows = ["# test thresholds", "cell\tpin\tcorner\tvdd\tlow_v\thigh_v\tsource"]
    for cell, pins in THRESHOLDS.items():
        for pin in pins:
            for corner in ("ss", "ff"):
                if (cell, pin) != skip:
                    rows.append(f"{cell}\t{pin}\t{corner}\t0.7\t{low}\t{0.7 - low}\tsimulated")
    (tmp_path / "thresholds.tsv").write_text("\n".join(rows) + "\n")


def run(tmp_path, slews=None):
    command = [sys.executable, str(ROOT / "scripts" / "noise_screen.py"), "--spef", str(tmp_path / "top.spef"),
               "--netlist", str(tmp_path / "top.v"), "--thresholds", str(tmp_path / "thresholds.tsv"),
               "--liberty-ss", str(tmp_path / "cells.lib"), "--liberty-ff", str(tmp_path / "cells.lib"),
               "--output", str(tmp_path / "over.tsv")]
    if slews:
        (tmp_path / "slews.tsv").write_text("net\tslew_ns\n" + "".join(f"{n}\t{s}\n" for n, s in slews.items()))
        command += ["--slews", str(tmp_path / "slews.tsv")]
    return subprocess.run(command, capture_output=True, text=True)


def over(tmp_path):
    with open(tmp_path / "over.tsv") as table:
        return {(row["corner"], row["net"], row["state"]): row for row in csv.DictReader(table, delimiter="\t")}


def test_clean(tmp_path):
    write(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert over(tmp_path) == {}


def test_peak_is_the_smaller_bound(tmp_path):
    # victim load 2 + 0.5 fF: charge sharing gives 0.7 * 0.5 / 2.5 = 0.14 V. The aggressor's load is 1.5 fF, so
    # its fastest edge is 25 ps, and the resistive term is above charge sharing when low (R = 10 ps/fF / ln 2).
    write(tmp_path, low=0.05)
    result = run(tmp_path)
    assert result.returncode == 1, result.stdout
    rows = over(tmp_path)
    low = rows[("ss", "victim", "low")]
    assert low["class"] == "clock"
    assert math.isclose(float(low["peak_v"]), 0.14, abs_tol=1e-4)
    assert math.isclose(float(low["r_hold_ohm"]), 10e3 / math.log(2), rel_tol=1e-3)
    assert low["aggressors"].startswith("aggressor:0.500fF")


def test_slow_aggressor_takes_the_resistive_bound(tmp_path):
    # a 200 ps edge: 14427 ohm * 0.5 fF * 0.7 V / 200 ps = 0.0252 V low, twice that high (20 ps/fF)
    write(tmp_path, low=0.01)
    run(tmp_path, slews={"aggressor": 0.2})
    rows = over(tmp_path)
    assert math.isclose(float(rows[("ff", "victim", "low")]["peak_v"]), 10e3 / math.log(2) * 0.5e-15 * 0.7 / 200e-12,
                        abs_tol=1e-4)
    assert math.isclose(float(rows[("ff", "victim", "high")]["peak_v"]), 20e3 / math.log(2) * 0.5e-15 * 0.7 / 200e-12,
                        abs_tol=1e-4)


def test_data_net_over_threshold_passes(tmp_path):
    # the victim now reaches only the flop's D pin, so its glitch is data sampled at an edge
    data = NETLIST.replace(".CLK(victim), .D(aggressor), .SE(a), .SI(b)", ".CLK(b), .D(victim), .SE(a), .SI(aggressor)")
    write(tmp_path, low=0.1, netlist=data)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    rows = over(tmp_path)
    assert rows[("ss", "victim", "low")]["class"] == "data sampled at an edge"
    assert ("ss", "aggressor", "low") not in rows


def test_scaled_clock_coupling_fails(tmp_path):
    write(tmp_path, coupling=0.002)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "clock: victim" in result.stdout


def test_missing_threshold_row_fails(tmp_path):
    write(tmp_path, skip=("SDFHx1_ASAP7_75t_L", "CLK"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no threshold row for SDFHx1_ASAP7_75t_L/CLK" in result.stdout


def test_net_not_in_netlist_fails(tmp_path):
    write(tmp_path, netlist=NETLIST.replace("aggressor", "other"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "not in the netlist" in result.stdout


def test_unparsed_line_fails(tmp_path):
    write(tmp_path, spef=SPEF.replace("*CAP\n1 *1:1 0.0015", "*CAP\n1 *1:1 0.0015 extra words"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "unparsed SPEF line" in result.stdout
