"""The tile against release 1.0's tile, port for port, on random rows, stalls and resets."""
import os
import re
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATOR = os.environ.get("SIMULATOR")


def release_tile():
    text = open(os.path.join(ROOT, "tests", "release-1.0", "sad_tile.sv")).read()
    return re.sub(r"^module sad_tile$", "module sad_tile_release", text, flags=re.M)


class Retiming(unittest.TestCase):
    def setUp(self):
        self.assertTrue(SIMULATOR, "SIMULATOR is not set: run these through make test")

    def simulate(self, tile_text, seed):
        with tempfile.TemporaryDirectory() as folder:
            release = os.path.join(folder, "sad_tile_release.sv")
            tile = os.path.join(folder, "sad_tile.sv")
            open(release, "w").write(release_tile())
            open(tile, "w").write(tile_text)
            sources = ["rtl/mitosis_pkg.sv", "rtl/clock_gate.sv", tile, release, "tb/models/ICGx2_ASAP7_75t_L.sv",
                       "tests/sad_tile_release_tb.sv"]
            command = SIMULATOR.split() + sources + ["--top", "sad_tile_release_tb", "+cycles=40000",
                                                     f"+seed={seed}"]
            return subprocess.run(command, cwd=ROOT, capture_output=True, text=True).stdout

    def test_same_ports(self):
        tile = open(os.path.join(ROOT, "rtl/sad_tile.sv")).read()
        for seed in (1, 2):
            output = self.simulate(tile, seed)
            self.assertIn("RETIMING PASS", output, output[-2000:])

    def test_accumulator_must_skip_the_reset_row(self):
        tile = open(os.path.join(ROOT, "rtl/sad_tile.sv")).read()
        broken = tile.replace("enable_sum & s2_valid & !in_reset", "enable_sum & s2_valid")
        self.assertNotEqual(broken, tile)
        self.assertIn("RETIMING FAIL", self.simulate(broken, 1))
