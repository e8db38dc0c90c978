"""The scan load simulation on small netlists of the top's shape: a flop a chain and the 22 SRAM macros."""
import os
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATOR = os.environ.get("SIMULATOR")
CHAINS = 40
MACROS = [f"u_input_side.u_linebuf_ref.bank[{bank}].u_sram.u_macro" for bank in range(4)] + \
    [f"u_input_side.u_linebuf_alt{alternate}.bank[{bank}].u_sram.u_macro" for alternate in (1, 2, 3) for bank in range(6)]

# How each macro's clock is made from clk, its enable (the QN of a chain flop) and scan_en.
GATED = """  INVx1_ASAP7_75t_R scan_en_n_{i} (.A(scan_en), .Y(scan_en_n_{i}));
  AND2x2_ASAP7_75t_R clock_enable_{i} (.A(enable_{i}), .B(scan_en_n_{i}), .Y(clock_enable_{i}));
  ICGx2_ASAP7_75t_L gate_{i} (.ENA(clock_enable_{i}), .SE(clock_enable_{i}), .CLK(clk), .GCLK(macro_clk_{i}));
"""
OPEN_IN_SHIFT = """  ICGx2_ASAP7_75t_L gate_{i} (.ENA(enable_{i}), .SE(scan_en), .CLK(clk), .GCLK(macro_clk_{i}));
"""
# An AND after the clock passes a runt pulse when scan_en falls while clk is high.
UNLATCHED = """  INVx1_ASAP7_75t_R scan_en_n_{i} (.A(scan_en), .Y(scan_en_n_{i}));
  AND2x2_ASAP7_75t_R clock_enable_{i} (.A(enable_{i}), .B(scan_en_n_{i}), .Y(clock_enable_{i}));
  AND2x2_ASAP7_75t_R gate_{i} (.A(clk), .B(clock_enable_{i}), .Y(macro_clk_{i}));
"""


def small_top(gate, enabled=True):
    lines = ["module mitosis_hdr (clk, rst_n, scan_en, scan_in, scan_out, s_axis_tvalid, s_axis_tdata, s_axis_tuser,",
             "    s_axis_tlast, s_axis_tready, m_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast);",
             "  input clk, rst_n, scan_en, s_axis_tvalid, s_axis_tlast, m_axis_tready;",
             "  input [39:0] scan_in;", "  input [95:0] s_axis_tdata;", "  input [3:0] s_axis_tuser;",
             "  output [39:0] scan_out;", "  output s_axis_tready, m_axis_tvalid, m_axis_tlast;",
             "  output [95:0] m_axis_tdata;", "  output [1:0] m_axis_tuser;",
             "  assign {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, m_axis_tuser} = '0;"]
    for chain in range(CHAINS):
        lines += [f"  wire flop_qn_{chain};",
                  f"  SDFHx1_ASAP7_75t_R flop_{chain} (.QN(flop_qn_{chain}), .D(1'b0), .SE(scan_en), .SI(scan_in[{chain}]),"
                  f" .CLK(clk));",
                  f"  INVx1_ASAP7_75t_R end_{chain} (.A(flop_qn_{chain}), .Y(scan_out[{chain}]));"]
    for i, name in enumerate(MACROS):
        enable = f"flop_qn_{i}" if enabled else "1'b0"
        lines += [f"  wire scan_en_n_{i}, clock_enable_{i}, macro_clk_{i};", f"  wire enable_{i} = {enable};",
                  gate.format(i=i).rstrip("\n"),
                  f"  fakeram_256x64 \\{name}  (.clk(macro_clk_{i}), .ce_in(enable_{i}), .we_in(1'b0),"
                  f" .addr_in(8'd{i * 7}), .wd_in(64'b0), .rd_out());"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_report():
    lines = []
    for chain in range(CHAINS):
        lines += [f"chain {chain} scan_in[{chain}] scan_out[{chain}] flops 1 crossings 0", f"  flop_{chain}",
                  "  end INVx1_ASAP7_75t_R"]
    return "\n".join(lines) + "\n"


class ScanLoad(unittest.TestCase):
    def setUp(self):
        self.assertTrue(SIMULATOR, "SIMULATOR is not set: run these through make test")

    def run_check(self, netlist, *options):
        with tempfile.TemporaryDirectory() as folder:
            for level, text, report in (("mitosis_hdr", netlist, chain_report()), ("sad_tile", "", "")):
                os.makedirs(os.path.join(folder, level))
                open(os.path.join(folder, level, "8_final.v"), "w").write(text)
                open(os.path.join(folder, level, "scan_chains.txt"), "w").write(report)
            command = ["scripts/scan_load_sim", "--top-dir", os.path.join(folder, "mitosis_hdr"),
                       "--tile-dir", os.path.join(folder, "sad_tile"), "--out", os.path.join(folder, "out"), *options]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
            return result.returncode, result.stdout

    def test_gated_in_shift_passes(self):
        status, output = self.run_check(small_top(GATED))
        self.assertEqual(status, 0, output)
        self.assertIn("scan load mitosis_hdr 8_final: PASS", output)
        self.assertRegex(output, r"u_linebuf_ref\.bank\[0\]\.u_sram\.u_macro +0 ")

    def test_macros_clocked_in_shift_fail(self):
        status, output = self.run_check(small_top(OPEN_IN_SHIFT))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL 22 of 22 SRAM macros clocked while scan_en was high", output)

    def test_runt_pulse_at_the_fall_of_scan_en_fails(self):
        status, output = self.run_check(small_top(UNLATCHED))
        self.assertEqual(status, 1, output)
        self.assertIn("pulses shorter than 5.0 ns", output)

    def test_load_without_a_read_fails(self):
        status, output = self.run_check(small_top(GATED, enabled=False), "--tries", "2")
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL no load of seeds 1 to 2 made an SRAM read", output)

    def test_wrong_macro_count_fails(self):
        status, output = self.run_check(small_top(GATED).replace("bank[5].u_sram.u_macro", "spare_macro"))
        self.assertEqual(status, 1, output)
        self.assertIn("22 wanted", output)


if __name__ == "__main__":
    unittest.main()
