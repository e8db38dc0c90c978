"""The checks under scripts/ on small generated inputs, each passing on a clean one and failing on a broken one."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATOR = os.environ.get("SIMULATOR")
TIMING_TOOL = os.environ.get("TIMING_TOOL")


def run(command, **kwargs):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **kwargs)


def flop(name, d, q, clock="clk"):
    return f"  DFFHQNx1_ASAP7_75t_L {name} (.CLK({clock}), .D({d}), .QN({q}));\n"


def small_top(levels=2, sram_gate="issue", free_gate="issue"):
    """m_axis_tready through L1..L4 to one gate and through L1..L3 to one SRAM and its clock gate, L2 to the tile;
    a gate of the free input side sees the stall through the SRAM's read."""
    text = ("module mitosis_hdr(clk, m_axis_tready, scan_en);\n  input clk;\n  input m_axis_tready;\n"
            "  input scan_en;\n  wire l1, l2, l3, l4, issue, clk_gated, clk_sram, clk_free;\n")
    text += flop("l1_reg", "m_axis_tready", "l1") + flop("l2_reg", "l1", "l2") + flop("l3_reg", "l2", "l3")
    text += flop("l4_reg", "l3", "l4") + flop("issue_reg", "l2", "issue")
    text += "  ICGx2_ASAP7_75t_L \\u_fifo.gate.icg  (.CLK(clk), .ENA(l4), .SE(scan_en), .GCLK(clk_gated));\n"
    text += (f"  ICGx2_ASAP7_75t_L \\u_input_side.u_sram.u_gate.icg  (.CLK(clk), .ENA({sram_gate}), .SE(scan_en),"
             " .GCLK(clk_sram));\n")
    text += (f"  ICGx2_ASAP7_75t_L \\u_input_side.u_queue.gate.icg  (.CLK(clk), .ENA({free_gate}), .SE(scan_en),"
             " .GCLK(clk_free));\n")
    text += "  fakeram_256x64 \\u_input_side.u_sram.u_macro  (.clk(clk_sram), .ce_in(issue));\n"
    text += "  sad_tile u_tile_0 (.clk(clk), .stage_en(l2));\nendmodule\n"
    return text


def small_tile(extra_level=False, gated_l4=False):
    text = ("module sad_tile(clk, stage_en, scan_en, result_valid);\n  input clk;\n  input stage_en;\n"
            "  input scan_en;\n  output result_valid;\n  wire l3, l4, l5, clk_front;\n")
    text += flop("enable_l3$_DFF_P_", "stage_en", "l3")
    text += flop("enable_front$_DFF_P_", "l3", "l4", "clk_front" if gated_l4 else "clk")
    enable = "l4"
    if extra_level:
        text += flop("enable_late$_DFF_P_", "l4", "l5")
        enable = "l5"
    text += f"  ICGx2_ASAP7_75t_L \\gate_front.icg  (.CLK(clk), .ENA({enable}), .SE(scan_en), .GCLK(clk_front));\n"
    return text + "endmodule\n"


class EnableTree(unittest.TestCase):
    def check(self, top_fault=None, **fault):
        with tempfile.TemporaryDirectory() as folder:
            top, tile = os.path.join(folder, "top.v"), os.path.join(folder, "tile.v")
            open(top, "w").write(small_top(**(top_fault or {})))
            open(tile, "w").write(small_tile(**fault))
            return run([sys.executable, "scripts/check_enable_tree.py", "--top", top, "--tile", tile])

    def test_clean(self):
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("enable tree: PASS", result.stdout)

    def test_fifth_level(self):
        result = self.check(extra_level=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("gate_front.icg.ENA: enable levels 5, 4 wanted", result.stdout)

    def test_sram_gate_from_the_port(self):
        result = self.check(top_fault={"sram_gate": "m_axis_tready"})
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_input_side.u_sram.u_gate.icg.ENA: enable levels 0, 3 wanted", result.stdout)

    def test_free_gate_from_the_spine(self):
        result = self.check(top_fault={"free_gate": "l2"})
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_input_side.u_queue.gate.icg.ENA: a free unit reached at enable levels 2", result.stdout)

    def test_gated_enable_register(self):
        result = self.check(gated_l4=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("register enable_front$_DFF_P_ is clocked by gate_front.icg", result.stdout)


SMALL_TOP = """module mitosis_hdr (
  input logic clk, rst_n, input logic [95:0] s_axis_tdata, input logic [3:0] s_axis_tuser,
  input logic s_axis_tlast, s_axis_tvalid, output logic s_axis_tready, output logic [95:0] m_axis_tdata,
  output logic [1:0] m_axis_tuser, output logic m_axis_tlast, m_axis_tvalid, input logic m_axis_tready,
  input logic scan_en, input logic [39:0] scan_in, output logic [39:0] scan_out);
  assign scan_out = '0;
  assign m_axis_tdata = '0;
  assign m_axis_tuser = '0;
  assign m_axis_tlast = 1'b0;
  always_ff @(posedge clk) s_axis_tready <= rst_n;
  // RESET_FAULT
  always_ff @(posedge clk) if (!rst_n) m_axis_tvalid <= 1'b0; else if (m_axis_tready) m_axis_tvalid <= 1'b0;
endmodule
"""


class ResetX(unittest.TestCase):
    def setUp(self):
        self.assertTrue(SIMULATOR, "SIMULATOR is not set: run these through make test")

    def check(self, text):
        with tempfile.TemporaryDirectory() as folder:
            source = os.path.join(folder, "mitosis_hdr.sv")
            open(source, "w").write(text)
            return run(["scripts/reset_x_sim", source], env=dict(os.environ, OUT=os.path.join(folder, "out")))

    def test_clean(self):
        result = self.check(SMALL_TOP)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_valid_without_reset(self):
        # the valid holds its unknown start while the sink stays low
        result = self.check(SMALL_TOP.replace("if (!rst_n) m_axis_tvalid <= 1'b0; else ", ""))
        self.assertEqual(result.returncode, 1)
        self.assertIn("m_axis_tvalid x", result.stdout)


def scan_tile(flops, broken=None):
    """sad_tile netlist with four chains of SDFH flops, an inverter ending each odd chain."""
    lines = ["module sad_tile(clk, rst_n, scan_en, scan_in, scan_out);", "  input clk;", "  input rst_n;",
             "  input scan_en;", "  input [3:0] scan_in;", "  output [3:0] scan_out;"]
    report = []
    for chain in range(4):
        previous = f"scan_in[{chain}]"
        report.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] flops {flops}")
        for index in range(flops):
            net = f"q_{chain}_{index}"
            lines.append(f"  wire {net};")
            source = "1'b0" if broken == (chain, index) else previous
            lines.append(f"  SDFHx1_ASAP7_75t_L f_{chain}_{index} (.CLK(clk), .D(1'b0), .SE(scan_en), .SI({source}),"
                         f" .QN({net}));")
            report.append(f"  f_{chain}_{index} clk")
            previous = net
        end = "INVx2_ASAP7_75t_L" if flops % 2 else "BUFx2_ASAP7_75t_L"
        lines.append(f"  {end} end_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
        report.append(f"  end {end}")
    return "\n".join(lines) + "\nendmodule\n", "\n".join(report) + "\n"


class ScanShift(unittest.TestCase):
    def setUp(self):
        self.assertTrue(SIMULATOR, "SIMULATOR is not set: run these through make test")

    def check(self, flops, broken=None, claimed=None):
        with tempfile.TemporaryDirectory() as folder:
            netlist, report = scan_tile(flops, broken)
            if claimed is not None:
                report = report.replace(f"flops {flops}", f"flops {claimed}")
            open(os.path.join(folder, "tile.v"), "w").write(netlist)
            open(os.path.join(folder, "chains.txt"), "w").write(report)
            return run(["scripts/scan_shift_sim", "sad_tile", "--build", folder, "--netlist",
                        os.path.join(folder, "tile.v"), "--chains", os.path.join(folder, "chains.txt")])

    def test_clean_odd_and_even(self):
        for flops in (5, 6):
            result = self.check(flops)
            self.assertEqual(result.returncode, 0, result.stdout)

    def test_broken_link(self):
        result = self.check(5, broken=(2, 3))
        self.assertEqual(result.returncode, 1)
        self.assertIn("scan_in[2] -> scan_out[2] flops 5 compared", result.stdout)

    def test_wrong_length(self):
        result = self.check(6, claimed=7)
        self.assertEqual(result.returncode, 1)


class FlatTiming(unittest.TestCase):
    def setUp(self):
        self.assertTrue(TIMING_TOOL, "TIMING_TOOL is not set: run these through make test")

    def test_missing_netlist(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(TIMING_TOOL.split() + ["-no_splash", "-exit", "scripts/flat_timing.tcl"],
                         env=dict(os.environ, BUILD_DIR=folder))
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("flat: no netlist of sad_tile", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
