"""Tile pin budgets on small made-up session records, and the session on a build without layouts."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_TOOL = os.environ.get("TIMING_TOOL")

# A tile of six ports whose reference register sits 160 ps inside at SS
# (150 to 170) and 100 ps at FF (90 to 110). Two tiles, u_tile_6 and
# u_tile_7, the last pair on the reference chain. At SS both clk pins see
# 190 to 210 ps, so R is 360 ps; at FF u_tile_6 sees 100 to 120 and u_tile_7
# 110 to 130, so R is 210 and 220 ps.
TILE_PORTS = [("clk", "input"), ("scan_en", "input"), ("win_row[0]", "input"), ("ref_in_row[0]", "input"),
              ("result_sad[0]", "output"), ("ref_out_row[0]", "output")]
TILE_SIDE = {"SS": ("setup_uncertainty\t30.000", "150.000\t170.000", "160.000", "600.000"),
             "FF": ("hold_uncertainty\t8.000", "90.000\t110.000", "100.000", "0.000")}
REFERENCE = "partial_sum[104]$_DFF_P_/CLK"


def tile_records(corner="SS", period="909.000", extra=(), drop=()):
    uncertainty, reference, latency, budget = TILE_SIDE[corner]
    lines = [f"session\tsad_tile\t{corner}\t8_final", "unit\tps", "database\ttile.odb", "parasitics\ttile.spef",
             "constraints\tsad_tile_func.sdc", f"period\t{period}", uncertainty,
             f"reference\t{REFERENCE}\t{reference}", "clock_port\tclk\t0.000\t0.000", f"final_reference\t{REFERENCE}",
             f"views_reference\tsad_tile_reference_{corner.lower()}.tcl\t{REFERENCE}\t{latency}"]
    lines += [f"port\t{name}\t{direction}\t{'none' if name == 'clk' else budget}" for name, direction in TILE_PORTS]
    return "\n".join([line for line in lines if line not in drop] + list(extra)) + "\n"


def top_records(corner="SS", changed=None, extra=(), drop=()):
    """At SS win_row[0] arrives 540 ps after R, ref_in_row[0] 490 ps, and result_sad[0] and ref_out_row[0] are
    required 539 ps before the next edge there. At FF win_row[0] arrives 20 ps after R, ref_in_row[0] 15 ps,
    result_sad[0] must hold until 23 ps and ref_out_row[0] until 30 ps before R and the hold uncertainty. u_tile_6's
    ref_out_row[0] drives u_tile_7's ref_in_row[0] straight, and u_tile_7's drives nothing."""
    pins = {}
    clocks = {"SS": {"u_tile_6": (190.0, 210.0), "u_tile_7": (190.0, 210.0)},
              "FF": {"u_tile_6": (100.0, 120.0), "u_tile_7": (110.0, 130.0)}}[corner]
    for tile, (early, late) in clocks.items():
        start = (early + late) / 2 + (160.0 if corner == "SS" else 100.0)
        times = ({"win_row[0]": start + 540, "ref_in_row[0]": start + 490, "result_sad[0]": 700.0,
                  "ref_out_row[0]": 700.0} if corner == "SS" else
                 {"win_row[0]": start + 20, "ref_in_row[0]": start + 15, "result_sad[0]": start + 8 - 23,
                  "ref_out_row[0]": start + 8 - 30})
        pins[f"{tile}/clk"] = ("input", f"{early:.3f}", "1000.000", "1", "clkbuf/Y")
        pins[f"{tile}/scan_en"] = ("input", "none", "none", "1", "scan_en")
        pins[f"{tile}/win_row[0]"] = ("input", f"{times['win_row[0]']:.3f}", "1050.000", "2", "broadcast/Q")
        pins[f"{tile}/ref_in_row[0]"] = ("input", f"{times['ref_in_row[0]']:.3f}", "1050.000", "1",
                                         "u_tile_6/ref_out_row[0]" if tile == "u_tile_7" else "rebuffer/Y")
        pins[f"{tile}/result_sad[0]"] = ("output", "300.000", f"{times['result_sad[0]']:.3f}", "1", f"{tile}/result_sad[0]")
        pins[f"{tile}/ref_out_row[0]"] = ("output", "300.000", f"{times['ref_out_row[0]']:.3f}", "1",
                                          f"{tile}/ref_out_row[0]")
    pins["u_tile_7/ref_out_row[0]"] = ("output", "300.000", "none", "0", "u_tile_7/ref_out_row[0]")
    pins.update(changed or {})
    lines = [f"session\tmitosis_hdr\t{corner}\t8_final", "unit\tps", "database\ttop.odb", "parasitics\ttop.spef",
             "constraints\tmitosis_hdr_func.sdc", f"liberty\tsad_tile_{corner.lower()}.lib", "period\t909.000"]
    lines += [f"tile\t{tile}\t{early:.3f}\t{late:.3f}" for tile, (early, late) in clocks.items()]
    for name, values in pins.items():
        if name not in drop:
            tile, pin = name.split("/", 1)
            lines.append("\t".join(["pin", tile, pin, *values]))
    return "\n".join(lines + list(extra)) + "\n"


class Budgets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def check(self, tile_ss=None, top_ss=None, tile_ff=None, top_ff=None, *options):
        files = [self.write("tile_ss.tsv", tile_ss or tile_records("SS")),
                 self.write("top_ss.tsv", top_ss or top_records("SS")),
                 self.write("tile_ff.tsv", tile_ff or tile_records("FF")),
                 self.write("top_ff.tsv", top_ff or top_records("FF"))]
        return self.run_script("--ss", *files[:2], "--ff", *files[2:], *options)

    def run_script(self, *arguments):
        command = [sys.executable, "scripts/tile_pin_budgets.py", *arguments]
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)

    def test_within_budget(self):
        table = os.path.join(self.folder.name, "pins.tsv")
        result = self.check(None, None, None, None, "--table", table)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("setup at SS: 7 pins judged, 0 over budget", result.stdout)
        self.assertIn("hold at FF: 7 pins judged, 0 early", result.stdout)
        self.assertIn("tile pin budgets: PASS, 0 over budget at SS, 0 early at FF, 0 untimed or missing",
                      result.stdout)
        self.assertRegex(result.stdout, r"u_tile_7\s+360.0\s+win_row\[0\]\s+540.0\s+600.0\s+60.0\s+"
                                        r"result_sad\[0\]\s+539.0\s+600.0\s+61.0")
        self.assertRegex(result.stdout, r"u_tile_6\s+210.0\s+ref_in_row\[0\]\s+15.0\s+0.0\s+15.0\s+"
                                        r"result_sad\[0\]\s+23.0\s+0.0\s+23.0\s+0")
        self.assertIn("ref_out_* on u_tile_7, 1 pin: end of the reference chain", result.stdout)
        with open(table) as handle:
            rows = handle.read().splitlines()
        self.assertTrue(rows[0].startswith("# generated by scripts/tile_pin_budgets.py"))
        self.assertIn("u_tile_6\twin_row[0]\tinput\tpass\t360.000\t900.000\t540.000\t600.000\t60.000\t"
                      "pass\t210.000\t230.000\t20.000\t0.000\t20.000\t", rows)

    def test_chain_hop(self):
        result = self.check()
        self.assertRegex(result.stdout, r"u_tile_6 -> u_tile_7\s+110.0\s+120.0\s+10.0\s+1/1\s+"
                                        r"u_tile_7/ref_in_row\[0\]\s+15.0")

    def test_chain_hop_through_a_buffer(self):
        changed = {"u_tile_7/ref_in_row[0]": ("input", "235.000", "1050.000", "1", "rebuffer/Y")}
        result = self.check(None, None, None, top_records("FF", changed))
        self.assertRegex(result.stdout, r"u_tile_6 -> u_tile_7\s+110.0\s+120.0\s+10.0\s+0/1")

    def test_pin_over_budget(self):
        result = self.check(None, top_records("SS", {"u_tile_7/win_row[0]": ("input", "960.500", "1050.000", "2",
                                                                              "broadcast/Q")}))
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 over budget in u_tile_7, worst u_tile_7/win_row[0] at 600.5 against 600.0 ps", result.stdout)
        self.assertIn("tile pin budgets: FAIL", result.stdout)

    def test_output_over_budget(self):
        result = self.check(None, top_records("SS", {"u_tile_6/result_sad[0]": ("output", "300.000", "638.000", "1",
                                                                                 "u_tile_6/result_sad[0]")}))
        self.assertEqual(result.returncode, 1)
        self.assertIn("worst u_tile_6/result_sad[0] at 601.0 against 600.0 ps", result.stdout)

    def test_input_early(self):
        # u_tile_6's R is 210 ps at FF, so an arrival at 209.5 ps is 0.5 ps early.
        changed = {"u_tile_6/win_row[0]": ("input", "209.500", "1050.000", "2", "broadcast/Q")}
        result = self.check(None, None, None, top_records("FF", changed))
        self.assertEqual(result.returncode, 1)
        self.assertIn("hold at FF: 7 pins judged, 1 early in u_tile_6, worst u_tile_6/win_row[0] at -0.5 against "
                      "0.0 ps", result.stdout)
        self.assertIn("tile pin budgets: FAIL, 0 over budget at SS, 1 early at FF", result.stdout)

    def test_output_held_too_long(self):
        # The tile keeps its outputs until R + 8 = 228 ps on u_tile_7, and the outside asks for 229 ps.
        changed = {"u_tile_7/result_sad[0]": ("output", "300.000", "229.000", "1", "u_tile_7/result_sad[0]")}
        result = self.check(None, None, None, top_records("FF", changed))
        self.assertEqual(result.returncode, 1)
        self.assertIn("worst u_tile_7/result_sad[0] at -1.0 against 0.0 ps", result.stdout)

    def test_minimum_delays_from_the_tile(self):
        # Minimum delays of 20 ps: win_row[0] arrives 20 ps after R and passes with nothing to spare,
        # ref_in_row[0] at 15 ps misses by 5, and result_sad[0] passes at 23 against -20.
        tile = tile_records("FF", drop=("port\twin_row[0]\tinput\t0.000", "port\tref_in_row[0]\tinput\t0.000",
                                        "port\tresult_sad[0]\toutput\t0.000"),
                            extra=("port\twin_row[0]\tinput\t20.000", "port\tref_in_row[0]\tinput\t20.000",
                                   "port\tresult_sad[0]\toutput\t-20.000"))
        result = self.check(None, None, tile)
        self.assertEqual(result.returncode, 1)
        self.assertIn("2 early in u_tile_6, u_tile_7, worst u_tile_6/ref_in_row[0] at 15.0 against 20.0 ps",
                      result.stdout)
        self.assertRegex(result.stdout, r"u_tile_6\s+210.0\s+ref_in_row\[0\]\s+15.0\s+20.0\s+-5.0\s+"
                                        r"ref_out_row\[0\]\s+30.0\s+0.0\s+30.0\s+1")

    def test_hold_uncertainty_from_the_tile(self):
        # With 2 ps of hold uncertainty u_tile_6's outputs are kept only until 212 ps.
        tile = tile_records("FF", drop=("hold_uncertainty\t8.000",), extra=("hold_uncertainty\t2.000",))
        result = self.check(None, None, tile)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"u_tile_6\s+210.0\s+ref_in_row\[0\]\s+15.0\s+0.0\s+15.0\s+"
                                        r"result_sad\[0\]\s+17.0\s+0.0\s+17.0")

    def test_missing_pin(self):
        result = self.check(None, top_records("SS", drop=("u_tile_7/win_row[0]",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_7/win_row[0] input at SS: missing, not in the top's SS session", result.stdout)
        self.assertIn("1 untimed or missing", result.stdout)

    def test_missing_pin_at_ff(self):
        result = self.check(None, None, None, top_records("FF", drop=("u_tile_6/result_sad[0]",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_6/result_sad[0] output at FF: missing, not in the top's FF session", result.stdout)

    def test_pin_without_hold_required_time(self):
        changed = {"u_tile_6/result_sad[0]": ("output", "300.000", "none", "1", "u_tile_6/result_sad[0]")}
        result = self.check(None, None, None, top_records("FF", changed))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_6/result_sad[0] output at FF: untimed, no required time", result.stdout)

    def test_pin_without_required_time(self):
        changed = {"u_tile_6/result_sad[0]": ("output", "300.000", "none", "1", "u_tile_6/result_sad[0]")}
        result = self.check(None, top_records("SS", changed))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_6/result_sad[0] output at SS: untimed, no required time", result.stdout)

    def test_chain_end_that_drives_a_load(self):
        changed = {"u_tile_7/ref_out_row[0]": ("output", "300.000", "none", "1", "u_tile_7/ref_out_row[0]")}
        result = self.check(None, top_records("SS", changed))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_7/ref_out_row[0] output at SS: untimed", result.stdout)

    def test_chain_end_exempt_on_its_own_tile_only(self):
        changed = {"u_tile_6/ref_out_row[0]": ("output", "300.000", "none", "0", "u_tile_6/ref_out_row[0]")}
        result = self.check(None, None, None, top_records("FF", changed))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_6/ref_out_row[0] output at FF: untimed", result.stdout)

    def test_port_without_budget(self):
        result = self.check(tile_records("SS", drop=("port\twin_row[0]\tinput\t600.000",),
                                         extra=("port\twin_row[0]\tinput\tnone",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no budget in the tile's constraints", result.stdout)

    def test_port_without_minimum(self):
        result = self.check(None, None, tile_records("FF", drop=("port\tresult_sad[0]\toutput\t0.000",),
                                                     extra=("port\tresult_sad[0]\toutput\tnone",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_6/result_sad[0] output at FF: untimed, no budget in the tile's constraints",
                      result.stdout)

    def test_pin_the_tile_lacks(self):
        result = self.check(None, top_records("SS", extra=("pin\tu_tile_6\tspare_in\tinput\t800.000\t900.000\t1\t-",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tile_6/spare_in input at SS: unknown", result.stdout)

    def test_malformed_line(self):
        result = self.check(None, None, None, top_records("FF", extra=("pin\tu_tile_6\twin_row[1]\tinput\t800.000",)))
        self.assertEqual(result.returncode, 2)
        self.assertIn("top_ff.tsv", result.stderr)
        self.assertIn("cannot read", result.stderr)

    def test_bad_number(self):
        changed = {"u_tile_6/win_row[0]": ("input", "9OO.000", "1050.000", "2", "broadcast/Q")}
        result = self.check(None, top_records("SS", changed))
        self.assertEqual(result.returncode, 2)
        self.assertIn("is not a number", result.stderr)

    def test_unknown_record(self):
        result = self.check(tile_records("SS", extra=("budget\twin_row[0]\t600.000",)))
        self.assertEqual(result.returncode, 2)
        self.assertIn("cannot read", result.stderr)

    def test_no_reference(self):
        result = self.check(tile_records("SS", drop=(f"reference\t{REFERENCE}\t150.000\t170.000",)))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no reference line", result.stderr)

    def test_no_hold_uncertainty(self):
        result = self.check(None, None, tile_records("FF", drop=("hold_uncertainty\t8.000",)))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no hold_uncertainty line", result.stderr)

    def test_no_views_latency(self):
        line = f"views_reference\tsad_tile_reference_ff.tcl\t{REFERENCE}\t100.000"
        result = self.check(None, None, tile_records("FF", drop=(line,)))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no views_reference line", result.stderr)

    def test_views_count_from_another_register(self):
        line = f"views_reference\tsad_tile_reference_ff.tcl\t{REFERENCE}\t100.000"
        other = "views_reference\tsad_tile_reference_ff.tcl\tpartial_sum[3]$_DFF_P_/CLK\t100.000"
        result = self.check(None, None, tile_records("FF", drop=(line,), extra=(other,)))
        self.assertEqual(result.returncode, 2)
        self.assertIn("sad_tile_reference_ff.tcl counts from partial_sum[3]$_DFF_P_/CLK", result.stderr)

    def test_other_period(self):
        result = self.check(tile_records("SS", period="1000.000"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("the tile's period at SS is 1000.0, the top's 909.0", result.stderr)

    def test_sessions_swapped(self):
        files = [self.write("tile_ss.tsv", tile_records("SS")), self.write("top_ss.tsv", top_records("SS")),
                 self.write("tile_ff.tsv", tile_records("FF")), self.write("top_ff.tsv", top_records("FF"))]
        result = self.run_script("--ss", files[1], files[0], "--ff", *files[2:])
        self.assertEqual(result.returncode, 2)
        result = self.run_script("--ss", *files[2:], "--ff", *files[:2])
        self.assertEqual(result.returncode, 2)
        self.assertIn("session sad_tile FF, sad_tile SS wanted", result.stderr)

    def test_missing_session(self):
        files = [self.write("tile_ss.tsv", tile_records("SS")), self.write("top_ss.tsv", top_records("SS")),
                 self.write("tile_ff.tsv", tile_records("FF"))]
        result = self.run_script("--ss", *files[:2], "--ff", files[2], os.path.join(self.folder.name, "top_ff.tsv"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("top_ff.tsv", result.stderr)
        result = self.run_script("--ss", *files[:2])
        self.assertEqual(result.returncode, 2)

    def test_tiles_differ_between_corners(self):
        top = top_records("FF", extra=("tile\tu_tile_5\t100.000\t120.000",))
        result = self.check(None, None, None, top)
        self.assertEqual(result.returncode, 2)
        self.assertIn("the top's sessions at SS and FF name other tiles", result.stderr)


class Session(unittest.TestCase):
    def setUp(self):
        self.assertTrue(TIMING_TOOL, "TIMING_TOOL is not set: run these through make test")

    def session(self, folder, **settings):
        out = os.path.join(folder, "budgets")
        result = subprocess.run(TIMING_TOOL.split() + ["-no_splash", "-exit", "scripts/tile_pin_budgets.tcl"],
                                cwd=ROOT, capture_output=True, text=True,
                                env=dict(os.environ, LEVEL="sad_tile", BUILD_DIR=folder, BUDGETS=out, **settings))
        return result, out

    def test_build_without_layout(self):
        with tempfile.TemporaryDirectory() as folder:
            result, out = self.session(folder, CORNER="FF")
            self.assertNotEqual(result.returncode, 0)
            self.assertIn(f"budgets: no {folder}/sad_tile/8_final.odb", result.stdout + result.stderr)
            self.assertFalse(os.path.exists(os.path.join(out, "sad_tile_ff.tsv")))

    def test_other_stage(self):
        with tempfile.TemporaryDirectory() as folder:
            result, _ = self.session(folder, STAGE="6_cts")
            self.assertNotEqual(result.returncode, 0)
            self.assertIn(f"budgets: no {folder}/sad_tile/6_cts.odb", result.stdout + result.stderr)

    def test_corner_without_a_check(self):
        with tempfile.TemporaryDirectory() as folder:
            result, _ = self.session(folder, CORNER="TT")
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("budgets: CORNER is TT, not SS or FF", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
