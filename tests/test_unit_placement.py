"""The placement check on a made-up top of three registers: passing tables, and each fault that fails it."""
import os
import subprocess
import sys
import tempfile
import unittest

import tiny_top

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from unit_map import glob_regex  # noqa: E402

# registers' centres: the FIFO's at (10.54, 10.135) and (12.54, 10.135), the stage's at (60.54, 60.135)
GOOD = """# group  x_low y_low x_high y_high allowance patterns
output_fifo   8.0   8.0  16.0  14.0  1.0  u_output_fifo.*
output_stage 58.0  58.0  64.0  64.0  1.0  u_output_stage.*
"""


class Placement(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lef = tiny_top.write(self.folder.name, "cells.lef", tiny_top.LEF)
        self.deffile = tiny_top.write(self.folder.name, "top.def", tiny_top.def_text())

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, table, deffile=None):
        path = tiny_top.write(self.folder.name, "placement.tsv", table)
        done = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "unit_placement.py"),
                               deffile or self.deffile, "--table", path, "--lef", self.lef],
                              capture_output=True, text=True)
        return done.returncode, done.stdout + done.stderr

    def test_passes(self):
        status, text = self.run_check(GOOD)
        self.assertEqual(status, 0, text)
        self.assertIn("unit placement: PASS, 2 groups, 3 registers in them, 0 faults", text)
        self.assertIn("registers in no group: 0", text)
        self.assertRegex(text, r"output FIFO\s+output_fifo\s+1\s+100%")

    def test_several_boxes_make_one_area(self):
        table = GOOD.replace("output_fifo   8.0   8.0  16.0  14.0", "output_fifo   8.0   8.0  11.0  14.0") + \
            "output_fifo  11.0   8.0  16.0  14.0  1.0  u_output_fifo.*\n"
        status, text = self.run_check(table)
        self.assertEqual(status, 0, text)

    def test_register_outside_fails(self):
        status, text = self.run_check(GOOD.replace("58.0  58.0  64.0  64.0", "58.0  20.0  64.0  26.0"))
        self.assertEqual(status, 1, text)
        self.assertIn("fault: output_stage: 1 of 1 registers stand beyond the allowance, the farthest 34.1 um", text)
        self.assertNotIn("fault: output_fifo", text)

    def test_allowance(self):
        near = GOOD.replace("58.0  58.0  64.0  64.0  1.0", "58.0  58.0  59.5  64.0  2.0")
        self.assertEqual(self.run_check(near)[0], 0)
        status, text = self.run_check(near.replace("59.5  64.0  2.0", "59.5  64.0  1.0"))
        self.assertEqual(status, 1, text)
        self.assertIn("the farthest 1.0 um", text)

    def test_group_without_register_fails(self):
        status, text = self.run_check(GOOD + "patch  20.0 20.0 30.0 30.0 1.0 u_patch_reader.*\n")
        self.assertEqual(status, 1, text)
        self.assertIn("fault: patch matches no register", text)

    def test_first_line_wins(self):
        status, text = self.run_check("everything 0 0 100 100 1.0 u_output_*\n" + GOOD)
        self.assertEqual(status, 1, text)
        self.assertIn("fault: output_fifo matches no register", text)
        self.assertIn("fault: output_stage matches no register", text)

    def test_box_outside_die_fails(self):
        status, text = self.run_check(GOOD + "output_stage 90.0 90.0 110.0 110.0 1.0 u_output_stage.*\n")
        self.assertEqual(status, 1, text)
        self.assertIn("box of output_stage lies outside the die", text)

    def test_box_over_macro_fails(self):
        status, text = self.run_check(GOOD + "output_stage 69.0 6.0 79.0 16.0 1.0 u_output_stage.*\n")
        self.assertEqual(status, 1, text)
        self.assertIn("macros cover 90 of the 100 um2 of a box of output_stage", text)
        status, text = self.run_check(GOOD + "output_stage 62.0 6.0 72.0 16.0 1.0 u_output_stage.*\n")
        self.assertEqual(status, 0, text)

    def test_registers_in_no_group_are_listed(self):
        status, text = self.run_check(GOOD.splitlines()[1] + "\n")
        self.assertEqual(status, 0, text)
        self.assertIn("registers in no group: 1 (u_output_stage 1)", text)

    def test_parse_failures(self):
        for table in (GOOD + "output_stage 58.0 58.0 64.0 64.0 1.0\n",
                      GOOD + "output_stage 58.0 58.0 sixty 64.0 1.0 u_output_stage.*\n",
                      GOOD + "output_stage 64.0 58.0 58.0 64.0 1.0 u_output_stage.*\n",
                      GOOD + "output_stage 58.0 58.0 64.0 64.0 -1 u_output_stage.*\n",
                      "# nothing but a comment\n"):
            status, text = self.run_check(table)
            self.assertEqual(status, 1, table)
            self.assertIn("unit placement: FAIL", text)

    def test_missing_files_fail(self):
        status, text = self.run_check(GOOD, deffile=os.path.join(self.folder.name, "none.def"))
        self.assertEqual(status, 1, text)
        self.assertIn("unit placement: FAIL", text)
        broken = tiny_top.write(self.folder.name, "broken.def", tiny_top.def_text().replace("PLACED", "PLACE"))
        status, text = self.run_check(GOOD, deffile=broken)
        self.assertEqual(status, 1, text)
        self.assertIn("does not parse", text)

    def test_brackets_are_literal(self):
        pattern = glob_regex("u_output_fifo.beat[0]*")
        self.assertTrue(pattern.fullmatch("u_output_fifo.beat[0]$_DFF_P_"))
        self.assertFalse(pattern.fullmatch("u_output_fifo.beat[1]$_DFF_P_"))
        self.assertFalse(pattern.fullmatch("u_output_fifo.beat0$_DFF_P_"))
        self.assertTrue(glob_regex("u_output_fifo.beat?1?$*").fullmatch("u_output_fifo.beat[1]$_DFF_P_"))


if __name__ == "__main__":
    unittest.main()
