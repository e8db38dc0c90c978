"""Flat timing summaries on small made-up session records, and the timing sessions on missing inputs."""
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_TOOL = os.environ.get("TIMING_TOOL")
GROUPS = ["broadcast -> window", "L2 -> tile L3", "tile L3 -> L4", "worst"]


def run(command, **kwargs):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **kwargs)


def records(timing, corner, slack=100.0, boundary=None, extra=()):
    lines = [f"timing\t{timing}", f"corner\t{corner}", "stage\t8_final", "netlist\tmitosis_hdr\ttop.v",
             "spef\tmitosis_hdr\ttop.spef"]
    if timing == "flat":
        lines += [f"group\t{name}\t{side}\t{slack:.3f}" for name in GROUPS for side in ("max", "min")]
    for (group, tile, side), value in (boundary or {}).items():
        lines.append(f"boundary\t{group}\t{tile}\t{side}\t{value}\tstart\t{tile}/end/D")
    return "\n".join(lines + list(extra)) + "\n"


def boundary(value=100.0, **changed):
    found = {(group, tile, side): f"{value:.3f}" for group in ("broadcast", "results")
             for tile in ("u_tile_0", "u_tile_1") for side in ("max", "min")}
    found.update({tuple(key.split(".")): text for key, text in changed.items()})
    return found


class Summaries(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def verdict(self, setup, hold):
        return run([sys.executable, "scripts/flat_results.py", "verdict", self.write("ss.tsv", setup),
                    self.write("ff.tsv", hold)])

    def test_verdict_passes(self):
        result = self.verdict(records("flat", "SS"), records("flat", "FF", slack=5.0))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("flat: PASS", result.stdout)
        self.assertRegex(result.stdout, r"worst\s+setup\s+100.00 ps at SS, hold\s+5.00 ps at FF")

    def test_hold_at_ff_fails(self):
        result = self.verdict(records("flat", "SS"), records("flat", "FF", slack=-0.5))
        self.assertEqual(result.returncode, 1)
        self.assertIn("flat: FAIL", result.stdout)

    def test_estimated_parasitics_fail(self):
        result = self.verdict(records("flat", "SS", extra=["missing\tbuild/sad_tile/8_final.spef"]),
                              records("flat", "FF"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("estimated parasitics", result.stdout)

    def test_corners_swapped(self):
        result = self.verdict(records("flat", "FF"), records("flat", "SS"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("SS wanted", result.stderr)

    def test_unread_line(self):
        result = self.verdict(records("flat", "SS", extra=["group\tworst\tmax"]), records("flat", "FF"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("cannot read", result.stderr)

    def test_missing_session(self):
        result = run([sys.executable, "scripts/flat_results.py", "verdict", self.write("ss.tsv", records("flat", "SS")),
                      os.path.join(self.folder.name, "ff.tsv")])
        self.assertEqual(result.returncode, 2)
        self.assertIn("not found", result.stderr)

    def compare(self, liberty_setup):
        paths = [self.write("flat_ss.tsv", records("flat", "SS", boundary=boundary())),
                 self.write("flat_ff.tsv", records("flat", "FF", boundary=boundary())),
                 self.write("liberty_ss.tsv", records("liberty", "SS", boundary=liberty_setup)),
                 self.write("liberty_ff.tsv", records("liberty", "FF", boundary=boundary(99.0)))]
        output = os.path.join(self.folder.name, "liberty_vs_flat.txt")
        result = run([sys.executable, "scripts/flat_results.py", "compare", *paths, "-o", output])
        return result, output

    def test_compare(self):
        result, output = self.compare(boundary(**{"results.u_tile_1.max": "103.500"}))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("largest difference +3.5 ps: results u_tile_1, setup at SS", result.stdout)
        with open(output) as handle:
            self.assertRegex(handle.read(), r"results\s+u_tile_1\s+103.5\s+100.0\s+3.5\s+99.0\s+100.0\s+-1.0")

    def test_path_in_one_timing_only(self):
        result, _ = self.compare(boundary(**{"broadcast.u_tile_0.max": "none"}))
        self.assertEqual(result.returncode, 2)
        self.assertIn("a path in one timing only", result.stderr)


TOP_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "mitosis_hdr"
*DIVIDER /
*DELIMITER :
*C_UNIT 1 PF

*NAME_MAP
*1 n1
*2 n2
*3 spine
*4 drv
*5 u_tile_0
*6 other

*D_NET *1 0.001
*CONN
*I *3:QN O
*I *4:A I
*CAP
1 *1:1 0.001
*RES
1 *3:QN *4:A 10
*END

*D_NET *2 0.004
*CONN
*I *4:Y O
*I *5:stage_en I
*CAP
1 *2:1 0.001
2 *2:1 *6:1 0.002
3 *2:2 *6:2 0.001
*RES
1 *4:Y *5:stage_en 10
*END
"""

TILE_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "sad_tile"
*C_UNIT 1 FF

*NAME_MAP
*1 stage_en
*2 n3
*3 buf
*4 enable_l3

*D_NET *1 0.5
*CONN
*P stage_en I
*I *3:A I
*CAP
1 *1:1 0.5
*END

*D_NET *2 0.2
*CONN
*I *3:Y O
*I *4:D I
*CAP
1 *2:1 0.1
2 *2:1 *9:1 0.1
*END
"""


def routes(nets):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", f"NETS {len(nets)} ;"]
    for name, route in nets.items():
        lines += [f"    - {name} ( a Y ) ( b A ) + USE SIGNAL", f"      + ROUTED {route} ;"]
    return "\n".join(lines + ["END NETS", "END DESIGN"]) + "\n"


TOP_ROUTES = {"n1": "M2 ( 0 0 ) ( 2000 * )", "n2": "M4 ( 0 0 ) ( 10000 * )\n      NEW M5 ( 10000 0 ) ( * 5000 ) VIA45"}
TILE_ROUTES = {"stage_en": "M4 ( 0 0 ) ( 1500 * ) RECT ( -12 15 12 28 )", "n3": "M2 ( 0 0 ) ( 0 500 )"}

POINTS = [["spine/QN", 100.0], ["drv/A", 101.0], ["drv/Y", 120.0], ["u_tile_0/buf/A", 130.0],
          ["u_tile_0/buf/Y", 150.0], ["u_tile_0/enable_l3/D", 151.0]]


def path_entry(points=POINTS):
    report = {"checks": [{"endpoint": points[-1][0], "source_clock_path": [{"pin": "spine/CLK", "arrival": 5.0e-11}]}]}
    return {"group": "L2 -> tile L3", "tile": "u_tile_0", "slack": 300.0, "arrival": 151.0, "points": points,
            "report": report}


class Crosstalk(unittest.TestCase):
    def check(self, top_routes=TOP_ROUTES, entries=None):
        with tempfile.TemporaryDirectory() as folder:
            files = {"top.spef": TOP_SPEF, "tile.spef": TILE_SPEF, "top.def": routes(top_routes),
                     "tile.def": routes(TILE_ROUTES)}
            for name, text in files.items():
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)
            session = os.path.join(folder, "flat_ss.tsv")
            with open(session, "w") as handle:
                handle.write("timing\tflat\ncorner\tSS\nstage\t8_final\n")
                for level, stem in (("mitosis_hdr", "top"), ("sad_tile", "tile")):
                    for kind in ("spef", "def"):
                        handle.write(f"{kind}\t{level}\t{os.path.join(folder, f'{stem}.{kind}')}\n")
            paths = os.path.join(folder, "paths.json")
            with open(paths, "w") as handle:
                handle.write(entries if isinstance(entries, str) else json.dumps(entries or [path_entry()]))
            output = os.path.join(folder, "crosstalk.txt")
            result = run([sys.executable, "scripts/flat_results.py", "crosstalk", session, paths, "-o", output])
            table = open(output).read() if os.path.exists(output) else ""
            return result, table

    def test_table(self):
        result, table = self.check()
        self.assertEqual(result.returncode, 0, result.stderr)
        # wire 1 + 10 + 1 ps of a data path from 50 ps to 151 ps
        self.assertRegex(table, r"L2 -> tile L3\s+u_tile_0\s+300.0\s+151.0\s+101.0\s+12.0\s+11.9%\s+7.9%\s+25.0x")
        # n2: 15 um, 4 fF of which 3 fF couple
        self.assertRegex(table, r"mitosis_hdr\s+n2\s+15.0\s+4.00\s+3.00\s+75.0%\s+10.0\s+0")
        self.assertRegex(table, r"sad_tile\s+stage_en\s+1.5\s+0.50\s+0.00\s+0.0%\s+10.0\s+0")
        self.assertRegex(table, r"sad_tile\s+n3\s+0.5\s+0.20\s+0.10\s+50.0%\s+1.0\s+0")

    def test_net_without_route(self):
        result, _ = self.check(top_routes={"n1": TOP_ROUTES["n1"]})
        self.assertEqual(result.returncode, 2)
        self.assertIn("no routes of n2", result.stderr)

    def test_truncated_paths(self):
        result, _ = self.check(entries=json.dumps([path_entry()])[:-40])
        self.assertEqual(result.returncode, 2)
        self.assertIn("cannot run", result.stderr)

    def test_report_of_another_path(self):
        entry = path_entry()
        entry["report"]["checks"][0]["endpoint"] = "u_tile_0/other/D"
        result, _ = self.check(entries=[entry])
        self.assertEqual(result.returncode, 2)
        self.assertIn("the report ends at u_tile_0/other/D", result.stderr)


TILE_NETLIST = """module sad_tile (clk, stage_en, result_valid);
  input clk;
  input stage_en;
  output result_valid;
  DFFHQNx1_ASAP7_75t_L enable_l3 (.CLK(clk), .D(stage_en), .QN(result_valid));
endmodule
"""

TOP_NETLIST = """module mitosis_hdr (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire enable;
  DFFHQNx1_ASAP7_75t_L spine (.CLK(clk), .D(scan_in), .QN(enable));
  sad_tile u_tile_0 (.clk(clk), .stage_en(enable), .result_valid(scan_out));
endmodule
"""


class Sessions(unittest.TestCase):
    def setUp(self):
        self.assertTrue(TIMING_TOOL, "TIMING_TOOL is not set: run these through make test")

    def session(self, script, folder):
        return run(TIMING_TOOL.split() + ["-no_splash", "-exit", script], env=dict(os.environ, BUILD_DIR=folder))

    def test_flat_without_parasitics(self):
        with tempfile.TemporaryDirectory() as folder:
            for level, text in (("sad_tile", TILE_NETLIST), ("mitosis_hdr", TOP_NETLIST)):
                os.makedirs(os.path.join(folder, level))
                with open(os.path.join(folder, level, "8_final.v"), "w") as handle:
                    handle.write(text)
            result = self.session("scripts/flat_timing.tcl", folder)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("flat: neither", result.stdout + result.stderr)
            self.assertFalse(os.path.exists(os.path.join(folder, "checks", "flat", "flat_ss.tsv")))

    def test_liberty_without_views(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.session("scripts/liberty_timing.tcl", folder)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn(os.path.join(folder, "sad_tile", "views"), result.stdout + result.stderr)
            self.assertFalse(os.path.exists(os.path.join(folder, "checks", "flat", "liberty_ss.tsv")))


if __name__ == "__main__":
    unittest.main()
