"""The unit map on a made-up top: units and classes, exchanges, and the inputs that stop it."""
import os
import subprocess
import sys
import tempfile
import unittest

import tiny_top

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import unit_map  # noqa: E402

FIFO_0, FIFO_1, STAGE = (name.replace("\\", "") for name in (tiny_top.FIFO_0, tiny_top.FIFO_1, tiny_top.STAGE))


class Map(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lef = tiny_top.write(self.folder.name, "cells.lef", tiny_top.LEF)
        self.deffile = tiny_top.write(self.folder.name, "top.def", tiny_top.def_text())
        self.activity = tiny_top.write(self.folder.name, "activity.tcl", tiny_top.activity_text())

    def tearDown(self):
        self.folder.cleanup()

    def assigned(self):
        return unit_map.UnitMap(unit_map.Layout(self.deffile), unit_map.read_lefs([self.lef])).assign()

    def test_units_and_classes(self):
        found = self.assigned()
        self.assertEqual(found.physical, 1)
        expected = {FIFO_0: ("output_fifo", "register"), FIFO_1: ("output_fifo", "register"),
                    STAGE: ("output_stage", "register"), "_001_": ("output_fifo", "logic"),
                    "rebuffer1": ("output_fifo", "repeater"), "clkbuf_0_clk": ("output_fifo", "clock buffer"),
                    "spare_output_stage_inv_0": ("spares", "spare")}
        self.assertEqual({inst: (found.unit[inst], found.kind[inst]) for inst in found.cells}, expected)

    def test_logic_follows_the_stronger_connection(self):
        # the gate's one load in the stage (1) now outweighs its inputs from the FIFO (1/2 and 1/3)
        loads = {"beat_far": [("rebuffer1", "Y"), (tiny_top.STAGE, "D")],
                 "fifo_0": [(tiny_top.FIFO_0, "QN"), ("_001_", "A"), ("u_tile_4", "ref_in")],
                 "fifo_1": [(tiny_top.FIFO_1, "QN"), ("_001_", "B"), (tiny_top.SRAM, "w_in"), ("u_tile_4", "win_row")]}
        nets = [(name, use, loads.get(name, terms)) for name, use, terms in tiny_top.NETS]
        self.deffile = tiny_top.write(self.folder.name, "top.def", tiny_top.def_text(nets=nets))
        self.assertEqual(self.assigned().unit["_001_"], "output_stage")

    def test_exchanges(self):
        found = self.assigned()
        table, counts, cycle = unit_map.exchanges(found, unit_map.read_activity(self.activity))
        self.assertAlmostEqual(cycle, 1 / 1.0989e9)
        bits = {key: round(row["bits"], 3) for key, row in table.items()}
        self.assertEqual(bits, {("west pins", "output_fifo"): 0.3, ("output_fifo", "output_fifo"): 0.3,
                                ("output_fifo", "ref SRAMs"): 0.2, ("output_fifo", "output_stage"): 0.05,
                                ("output_fifo", "east tiles"): 0.05, ("output_stage", "east pins"): 0.05,
                                ("ref SRAMs", "output_fifo"): 0.0})
        self.assertEqual(list(table[("output_fifo", "east tiles")]["tiles"]), ["T4"])
        self.assertEqual((table[("ref SRAMs", "output_fifo")]["nets"], table[("ref SRAMs", "output_fifo")]["missing"]),
                         (1, 1))
        self.assertEqual(counts["trees without activity"], 1)
        self.assertEqual(counts["trees with scan loads only"], 1)

    def run_map(self, activity=None):
        done = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "unit_map.py"), self.deffile,
                               "--lef", self.lef, "--activity", activity or self.activity,
                               "--out", os.path.join(self.folder.name, "map")], capture_output=True, text=True)
        return done.returncode, done.stdout + done.stderr

    def test_writes_its_tables_and_picture(self):
        status, text = self.run_map()
        self.assertEqual(status, 0, text)
        self.assertIn("assigned: 7 of 7", text)
        self.assertIn("1 of them without activity", text)
        for name in ("units.tsv", "exchanges.tsv", "unit_map.txt", "unit_map.png"):
            self.assertTrue(os.path.getsize(os.path.join(self.folder.name, "map", name)) > 0, name)

    def test_bad_inputs_fail(self):
        self.assertEqual(self.run_map(os.path.join(self.folder.name, "none.tcl"))[0], 1)
        broken = tiny_top.write(self.folder.name, "broken.tcl", tiny_top.activity_text() + "set x 1\n")
        status, text = self.run_map(broken)
        self.assertEqual(status, 1, text)
        self.assertIn("unit map: FAIL", text)
        no_clock = tiny_top.write(self.folder.name, "no_clock.tcl", tiny_top.activity_text(
            {key: value for key, value in tiny_top.ACTIVITY.items() if key != "clk"}))
        self.assertIn("no toggle rate for clk", self.run_map(no_clock)[1])
        self.deffile = tiny_top.write(self.folder.name, "top.def", tiny_top.def_text().replace("AND2x2", "AND9x9"))
        self.assertIn("is in no LEF", self.run_map()[1])


if __name__ == "__main__":
    unittest.main()
