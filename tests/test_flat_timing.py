"""Flat timing summaries on small made-up session records, and the timing sessions on missing inputs."""
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_TOOL = os.environ.get("TIMING_TOOL")
GROUPS = ["broadcast -> tile", "L2 -> tile L3", "tile L3 -> L4", "worst"]
MEMBERS = {"win_row*": (2400, 300), "win_valid": (8, 1)}


def run(command, **kwargs):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **kwargs)


def records(timing, corner, slack=100.0, boundary=None, extra=(), members=None):
    lines = [f"timing\t{timing}", f"corner\t{corner}", "stage\t8_final", "netlist\tmitosis_hdr\ttop.v",
             "spef\tmitosis_hdr\ttop.spef"]
    if timing == "flat":
        lines += [f"member\tbroadcast\t{pattern}\t{pins}\t{registers}"
                  for pattern, (pins, registers) in (MEMBERS if members is None else members).items()]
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

    def test_broadcast_without_win_valid_fails(self):
        # a broadcast group of the window row alone, as the row's registers
        # into the window D pins once were
        setup = records("flat", "SS", members={"win_row*": (2400, 300)})
        result = self.verdict(setup, records("flat", "FF", slack=5.0))
        self.assertEqual(result.returncode, 1)
        self.assertIn("the broadcast group has 0 tile pins win_valid and 0 registers", result.stdout)
        self.assertIn("flat: FAIL", result.stdout)

    def test_broadcast_valid_without_register_fails(self):
        result = self.verdict(records("flat", "SS"),
                              records("flat", "FF", members={"win_row*": (2400, 300), "win_valid": (8, 0)}))
        self.assertEqual(result.returncode, 1)
        self.assertIn("8 tile pins win_valid and 0 registers", result.stdout)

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


# Eight small tiles under a small top, for the broadcast group of the flat
# session. In each tile win_valid reaches a clock-gate enable and, as the
# select of the S1 copy, a register; the top drives win_valid from its own
# register through a repeater chain, so its paths are the group's longest.
BROADCAST_TILE = """module sad_tile (clk, stage_en, win_row, win_valid, ref_in_valid, result_valid);
  input clk;
  input stage_en;
  input [1:0] win_row;
  input win_valid;
  input ref_in_valid;
  output result_valid;
  wire l3, front, ena, gclk, low, w0, w1, take, held;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  DFFHQNx1_ASAP7_75t_L enable_l3 (.CLK(clk), .D(stage_en), .QN(l3));
  DFFHQNx1_ASAP7_75t_L enable_front (.CLK(clk), .D(l3), .QN(front));
  AND2x2_ASAP7_75t_R gate_enable (.A(front), .B(VALID), .Y(ena));
  ICGx1_ASAP7_75t_R gate_window (.CLK(clk), .ENA(ena), .SE(low), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L window_row_0 (.CLK(gclk), .D(win_row[0]), .QN(w0));
  DFFHQNx1_ASAP7_75t_L window_row_1 (.CLK(gclk), .D(win_row[1]), .QN(w1));
  AND2x2_ASAP7_75t_R select (.A(VALID), .B(w0), .Y(take));
  DFFHQNx1_ASAP7_75t_L matched_window_0 (.CLK(clk), .D(take), .QN(held));
  AND2x2_ASAP7_75t_R result (.A(held), .B(ref_in_valid), .Y(result_valid));
endmodule
"""

BROADCAST_TOP = """module mitosis_hdr (clk, d, v, result);
  input clk;
  input [1:0] d;
  input v;
  output [7:0] result;
  wire r0, r1, valid, valid_1, valid_2, valid_3, enable;
  DFFHQNx1_ASAP7_75t_L \\u_broadcast.win_row[0]  (.CLK(clk), .D(d[0]), .QN(r0));
  DFFHQNx1_ASAP7_75t_L \\u_broadcast.win_row[1]  (.CLK(clk), .D(d[1]), .QN(r1));
  DFFHQNx1_ASAP7_75t_L \\u_broadcast.win_valid  (.CLK(clk), .D(v), .QN(valid));
  BUFx2_ASAP7_75t_R valid_rep_1 (.A(valid), .Y(valid_1));
  BUFx2_ASAP7_75t_R valid_rep_2 (.A(valid_1), .Y(valid_2));
  BUFx2_ASAP7_75t_R valid_rep_3 (.A(valid_2), .Y(valid_3));
  DFFHQNx1_ASAP7_75t_L \\u_stall_enable.spine_enable  (.CLK(clk), .D(v), .QN(enable));
TILES
endmodule
"""

BROADCAST_SDC = "create_clock -name clk -period 1000 [get_ports clk]\n"

# one net of each level, so that each level's SPEF is read
SMALL_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET {net} 0.5
*CONN
*I {driver} O
*I {load} I
*CAP
1 {net}:1 0.5
*RES
1 {driver} {load} 10
*END
"""
SPEF_NETS = {"sad_tile": ("l3", "enable_l3:QN", "enable_front:D"),
             "mitosis_hdr": ("valid_1", "valid_rep_1:Y", "valid_rep_2:A")}


class BroadcastGroup(unittest.TestCase):
    """The flat session's broadcast group on eight small tiles: win_valid and
    the registers, clock-gate enables and copies that it reaches are in it."""

    def setUp(self):
        self.assertTrue(TIMING_TOOL, "TIMING_TOOL is not set: run these through make test")

    def session(self, top_valid="valid_3", tile_port=True):
        valid = f".win_valid({top_valid}), " if tile_port else ""
        tiles = "\n".join(f"  sad_tile u_tile_{k} (.clk(clk), .stage_en(enable), .win_row({{r1, r0}}), "
                           f"{valid}.ref_in_valid(v), .result_valid(result[{k}]));" for k in range(8))
        tile = BROADCAST_TILE.replace("VALID", "win_valid")
        if not tile_port:
            tile = (tile.replace(" win_valid,", "").replace("  input win_valid;\n", "")
                    .replace("(win_valid)", "(ref_in_valid)").replace(".B(win_valid)", ".B(ref_in_valid)")
                    .replace(".A(win_valid)", ".A(ref_in_valid)"))
            self.assertNotIn("win_valid", tile)
        texts = {"sad_tile": tile, "mitosis_hdr": BROADCAST_TOP.replace("TILES", tiles)}
        with tempfile.TemporaryDirectory() as folder:
            for level, text in texts.items():
                os.makedirs(os.path.join(folder, level))
                with open(os.path.join(folder, level, "8_final.v"), "w") as handle:
                    handle.write(text)
                with open(os.path.join(folder, level, "8_final.spef"), "w") as handle:
                    net, driver, load = SPEF_NETS[level]
                    handle.write(SMALL_SPEF.format(design=level, net=net, driver=driver, load=load))
            sdc = os.path.join(folder, "func.sdc")
            with open(sdc, "w") as handle:
                handle.write(BROADCAST_SDC)
            result = run(TIMING_TOOL.split() + ["-no_splash", "-exit", "scripts/flat_timing.tcl"],
                         env=dict(os.environ, BUILD_DIR=folder, FLAT_SDC=sdc, CORNER="SS"))
            tsv = os.path.join(folder, "checks", "flat", "flat_ss.tsv")
            lines = open(tsv).read().splitlines() if os.path.exists(tsv) else []
            return result, [line.split("\t") for line in lines]

    def test_win_valid_in_the_group(self):
        result, rows = self.session()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        members = {tuple(row[1:3]): row[3:] for row in rows if row[0] == "member"}
        self.assertEqual(members, {("broadcast", "win_row*"): ["16", "2"], ("broadcast", "win_valid"): ["8", "1"]})
        paths = {tuple(row[1:3]): row[3:] for row in rows if row[0] == "path"}
        start, end = paths[("broadcast -> tile", "max")]
        # the valid's paths, longest through its repeaters, end at the window
        # gate's enable or at the S1 copy
        self.assertTrue(start.startswith("u_broadcast.win_valid/"), start)
        self.assertRegex(end, r"^u_tile_\d/(gate_window/ENA|matched_window_0/D)$")
        boundary = [row for row in rows if row[0] == "boundary" and row[1] == "broadcast" and row[3] == "max"]
        self.assertEqual(len(boundary), 8)
        self.assertTrue(all(row[5].startswith("u_broadcast.win_valid/") for row in boundary), boundary)

    def test_valid_from_a_port_fails(self):
        result, rows = self.session(top_valid="v")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("boundary: no register drives the tiles' win_valid pins", result.stdout + result.stderr)
        self.assertEqual(rows, [])

    def test_tile_without_win_valid_fails(self):
        result, rows = self.session(tile_port=False)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("boundary: no tile pins win_valid", result.stdout + result.stderr)
        self.assertEqual(rows, [])


if __name__ == "__main__":
    unittest.main()
