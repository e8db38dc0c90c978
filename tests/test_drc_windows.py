"""scripts/drc_windows.py on a small generated level, its DEF and sign-off run folders."""
import hashlib
import json
import math
import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DRC_WINDOWS = os.path.join(ROOT, "scripts", "drc_windows.py")

# Two columns by 24 rows of 9.78 um. Rows 22 and 23 fall in the same 10 um bucket.
PITCH = 9.78
COLUMNS, ROWS = 2, 24
DIE = db.DBox(0, 0, COLUMNS * PITCH, ROWS * PITCH)
MARGIN = 0.6
VIA = (21, 0)
OUTLINE = (235, 0)

# The top row holds no vias, so its clips hold only those of row 22 within the margin.
SPARSE = db.DBox(0, 23 * PITCH, 2 * PITCH, 24 * PITCH)

SMALL_DEF = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19560 234720 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 36 + SHAPE STRIPE ( 0 220000 ) ( 19560 220000 ) ;
END SPECIALNETS
NETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 ( 1000 221000 ) ( 5000 221000 ) ;
    - late ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 218000 ) ( 8000 * )
      NEW M3 ( 8000 218000 ) ( * 222000 )
      NEW M2 TAPER ( 8000 222000 ) ( 9000 * )
      NEW M3 ( 8000 222000 ) VIA34
      NEW M3 ( 8000 228000 ) ( * 230000 )
      NEW M2 ( 8000 218000 ) VIA23 ;
    - early ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) RECT ( -9 5 9 17 )
      NEW M2 ( 1000 2000 ) ( 3000 * )
      NEW M2 ( 3000 2000 ) VIRTUAL ( 3000 4000 ) ;
END NETS
END DESIGN
"""


def window(column, row):
    return db.DBox(column * PITCH, row * PITCH, (column + 1) * PITCH, (row + 1) * PITCH)


def write_layout(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tiny")
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(path)


def via_array(die, empty, pitch=0.5, size=0.036):
    """Vias on a regular grid, none of them inside the box empty."""
    shapes = []
    for column in range(int(die.width() / pitch)):
        for row in range(int(die.height() / pitch)):
            box = db.DBox(0, 0, size, size).moved(die.left + 0.1 + column * pitch, die.bottom + 0.1 + row * pitch)
            if not box.overlaps(empty):
                shapes.append((VIA, box))
    return shapes


def clip(level, zone):
    """The shapes of the level that touch the zone, written whole, as the sign-off cuts a window."""
    layout = db.Layout()
    layout.read(level)
    top = layout.top_cell()
    shapes = []
    for (layer, datatype) in (VIA, OUTLINE):
        search = top.begin_shapes_rec_touching(layout.layer(layer, datatype), zone.to_itype(layout.dbu))
        shapes += [((layer, datatype), found.shape().dbbox().transformed(found.dtrans())) for found in search.each()]
    return shapes


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


class DrcWindows(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.gds = os.path.join(self.folder, "8_final.gds")
        write_layout(self.gds, [(OUTLINE, DIE)] + via_array(DIE, SPARSE))
        open(os.path.join(self.folder, "8_final.def"), "w").write(SMALL_DEF)

    def make_run(self, name, places, status="pass", digest=None, shift=0.0, report=True, top="tiny"):
        run = os.path.join(self.folder, name)
        os.makedirs(os.path.join(run, "drc"))
        for at, (column, row) in enumerate(places):
            zone = window(column, row).enlarged(MARGIN, MARGIN).moved(0, shift)
            write_layout(os.path.join(run, "drc", f"window{at}.gds"), clip(self.gds, zone))
        if report:
            content = {"name": top, "top": top, "verdict": "PASS" if status == "pass" else "FAIL",
                       "checks": {"drc": {"status": status, "items": [], "notes": [
                           f"the deck ran on {len(places)} of the die's {COLUMNS * ROWS} windows; --seed draws others"]}},
                       "inputs": {f"build/{top}/8_final.gds": digest or sha256(self.gds),
                                  "build/macro/8_final.gds": "0" * 64}}
            if top != "tiny":
                content["inputs"]["build/tiny/8_final.gds"] = sha256(self.gds)
            open(os.path.join(run, "report.json"), "w").write(json.dumps(content))
        return run

    def check(self, *runs):
        return subprocess.run([sys.executable, DRC_WINDOWS, "--gds", self.gds, "--place", "hot=5,225", *runs],
                              cwd=ROOT, capture_output=True, text=True)

    def test_rows_in_one_ten_micron_bucket(self):
        lower, upper = window(0, 22), window(0, 23)
        self.assertEqual(math.floor(lower.center().y / 10), math.floor(upper.center().y / 10))
        run = self.make_run("run", [(0, 22), (0, 23)])
        result = self.check(run)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("2 x 24 windows of 9.780 x 9.780 um, 48 in all", result.stdout)
        self.assertIn(f"{run}: drc passed, GDS from build/tiny/8_final.gds in report.json, 2 of 48 windows",
                      result.stdout)
        self.assertIn("all runs: 2 of 48 windows", result.stdout)
        self.assertIn("hot (5, 225), window (0, 23): drawn by", result.stdout)
        self.assertIn("signal wires (", result.stdout)
        self.assertIn("NETS): 5 segments", result.stdout)
        self.assertIn("in the 2 covered windows: 4 segments, 2.00 per window", result.stdout)
        self.assertIn("in the 46 windows no draw reached: 1 segment, 0.02 per window", result.stdout)

    def test_runs_add_up(self):
        first = self.make_run("first", [(0, 22), (1, 0)])
        second = self.make_run("second", [(0, 22), (1, 5)])
        result = self.check(first, second)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("all runs: 3 of 48 windows", result.stdout)

    def test_failed_run_refused(self):
        good = self.make_run("good", [(0, 22)])
        bad = self.make_run("bad", [(0, 23)], status="fail")
        result = self.check(good, bad)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(f"REFUSED {bad}:", result.stdout)
        self.assertIn("the drc check did not pass (status fail)", result.stdout)
        self.assertIn("all runs: 1 of 48 windows", result.stdout)

    def test_run_without_report_refused(self):
        run = self.make_run("bare", [(0, 22)], report=False)
        result = self.check(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no readable report.json", result.stdout)

    def test_run_without_clips_refused(self):
        run = self.make_run("empty", [])
        result = self.check(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no window clips", result.stdout)

    def test_other_gds_refused(self):
        run = self.make_run("other", [(0, 22)], digest="1" * 64)
        result = self.check(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("has SHA-256 1111111111111111..., the release", result.stdout)

    def test_run_of_the_level_above_refused(self):
        run = self.make_run("above", [(0, 22)], digest="2" * 64, top="bigger")
        result = self.check(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("the run checked bigger, and the GDS holds tiny", result.stdout)
        self.assertIn("its GDS (build/bigger/8_final.gds in report.json) has SHA-256 2222", result.stdout)

    def test_given_gds(self):
        run = self.make_run("given", [(0, 22)])
        os.remove(os.path.join(run, "report.json"))
        self.make_run("source", [])
        content = json.load(open(os.path.join(self.folder, "source", "report.json")))
        content["checks"]["drc"]["notes"] = []
        del content["inputs"]
        open(os.path.join(run, "report.json"), "w").write(json.dumps(content))
        result = self.check(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("names 0 GDS files of tiny", result.stdout)
        self.assertIn("gives 48 of 48 windows, and there are 1 clips", result.stdout)

        content["checks"]["drc"]["notes"] = ["the deck ran on 1 of the die's 48 windows; --seed draws others"]
        open(os.path.join(run, "report.json"), "w").write(json.dumps(content))
        self.assertEqual(self.check(f"{run}={self.gds}").returncode, 0)

        other = os.path.join(self.folder, "other.gds")
        write_layout(other, [(OUTLINE, DIE)])
        result = self.check(f"{run}={other}")
        self.assertEqual(result.returncode, 1)
        self.assertIn(f"its GDS ({other}) has SHA-256", result.stdout)

    def test_sparse_window(self):
        run = self.make_run("sparse", [(0, 23)])
        vias = db.DBox()
        for layer, box in clip(self.gds, window(0, 23).enlarged(MARGIN, MARGIN)):
            vias += box if layer == VIA else db.DBox()
        self.assertLess(vias.center().y, 23 * PITCH)
        result = self.check(run)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("all runs: 1 of 48 windows", result.stdout)
        self.assertIn("hot (5, 225), window (0, 23): drawn by", result.stdout)

    def test_clip_off_the_grid_refused(self):
        run = self.make_run("shifted", [(1, 10)], shift=PITCH / 3)
        result = self.check(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("window0.gds vias span", result.stdout)
        self.assertIn("no window of the release GDS has them", result.stdout)

    def test_same_window_twice_refused(self):
        run = self.make_run("twice", [(1, 10), (1, 10)])
        result = self.check(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("window0.gds, window1.gds are all window (1, 10)", result.stdout)

    def test_unparsed_def(self):
        open(os.path.join(self.folder, "8_final.def"), "w").write(SMALL_DEF.replace("VIA34", "( 1 2 3 4 )"))
        result = self.check(self.make_run("run", [(0, 22)]))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed point", result.stderr)


if __name__ == "__main__":
    unittest.main()
