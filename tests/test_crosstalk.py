"""Crosstalk bound: scaling and merging of SPEF files and the verdicts, on small made-up inputs."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP

*1 n1
*2 n2
*3 u1
*4 u2

*PORTS

a I

"""

NETS = """*D_NET *1 0.003
*CONN
*P a I
*I *3:A I *D INVx1_ASAP7_75t_R
*CAP
1 a 0.0005
2 *3:A 0.0005
3 *1:1 *2:1 0.002
*RES
1 a *3:A 10
*END

*D_NET *2 0.004
*CONN
*I *3:Y O *D INVx1_ASAP7_75t_R
*I *4:A I *D INVx1_ASAP7_75t_R
*CAP
1 *3:Y 0.001
2 *4:A 0.001
3 *2:1 *1:1 0.002
*RES
1 *3:Y *4:A 10
*END
"""


def run(command):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


class Scaling(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.spef = self.path("block.spef")
        with open(self.spef, "w") as handle:
            handle.write(HEADER.format(design="block") + NETS)

    def tearDown(self):
        self.folder.cleanup()

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def scale(self, factor, *extra):
        return run([sys.executable, "scripts/spef_scale.py", self.spef, str(factor), "-o", self.path("out.spef"),
                    "--known", self.path("known.txt"), *extra])

    def test_late_doubles_coupling(self):
        result = self.scale(2)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.path("out.spef")) as handle:
            text = handle.read()
        self.assertIn("3 *1:1 *2:1 0.004", text)
        self.assertIn("*D_NET *2 0.006", text)
        with open(self.path("known.txt")) as handle:
            name, ground, coupling, share = handle.read().split()
        self.assertEqual(name, "n2")
        self.assertAlmostEqual(float(ground), 2.0)
        self.assertAlmostEqual(float(coupling), 2.0)

    def test_early_drops_coupling(self):
        result = self.scale(0)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.path("out.spef")) as handle:
            text = handle.read()
        self.assertNotIn("*1:1 *2:1", text)
        self.assertIn("*D_NET *1 0.001", text)

    def test_level_share_moves_ground(self):
        with open(self.path("share.tsv"), "w") as handle:
            handle.write("# net\tflat\tlevels\tshare\nn2\t0.002\t0.0015\t0.0005\n")
        result = self.scale(2, "--ground-delta", self.path("share.tsv"), "--delta-sign", "1")
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.path("out.spef")) as handle:
            text = handle.read()
        self.assertIn("1 *3:Y 0.00125", text)
        self.assertIn("*D_NET *2 0.0065", text)

    def test_unparsed_line_fails(self):
        with open(self.spef, "a") as handle:
            handle.write("\n*D_NET *1 0.001\n*CAP\n1 *1:1 what\n*END\n")
        result = self.scale(2)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed", result.stderr)

    def test_merge_names_block_nets_and_ports(self):
        top = self.path("top.spef")
        with open(top, "w") as handle:
            handle.write(HEADER.format(design="top").replace("*3 u1", "*3 u_block").replace("*4 u2", "*4 u9")
                         + NETS.replace("*I *3:A I *D INVx1_ASAP7_75t_R", "*I *3:a I *D block"))
        result = run([sys.executable, "scripts/spef_merge.py", top, f"u_block={self.spef}", "-o", self.path("m.spef")])
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.path("m.spef")) as handle:
            text = handle.read()
        self.assertIn("*5 u_block/n1", text)
        self.assertIn("*I u_block:a I", text)
        self.assertIn("1 u_block:a 0.0005", text)
        self.assertIn("*7 u_block/u1", text)


class Verdicts(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def session(self, name, setup=10.0, hold=5.0, unannotated=0, known_ok=1):
        lines = ["level\tx", "part\tx\t-", f"unannotated\tnominal\t{unannotated}", "unannotated\tbound\t0"]
        lines += [f"known\tn\t{side}\t1.0\t1.0\t{known_ok}" for side in ("nominal", "early", "late")]
        lines += [f"slack\tsetup\t20\t{setup}\t{setup}\t0\ta\tb\t1", f"slack\thold\t9\t{hold}\t{hold}\t0\ta\tb\t0"]
        with open(os.path.join(self.folder.name, name + ".tsv"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def sessions(self, **changed):
        for level in ("sad_tile", "mitosis_hdr", "flat"):
            for name in ("func_ss", "func_ss_1000", "func_ff", "shift_ss", "shift_ff"):
                self.session(f"{level}_{name}", **changed.get(f"{level}_{name}", {}))
        noise = os.path.join(self.folder.name, "noise.txt")
        with open(noise, "w") as handle:
            handle.write("verdict PASS\n")
        return noise

    def verdict(self, check, noise):
        command = [sys.executable, "scripts/crosstalk_results.py", check, self.folder.name]
        return run(command + (["--noise", noise] if noise else []))

    def test_all_met(self):
        noise = self.sessions()
        self.assertEqual(self.verdict("crosstalk", noise).returncode, 0)
        self.assertEqual(self.verdict("crosstalk-grade", None).returncode, 0)

    def test_hold_miss_fails_crosstalk_alone(self):
        noise = self.sessions(flat_func_ff={"hold": -0.1})
        self.assertEqual(self.verdict("crosstalk", noise).returncode, 1)
        self.assertEqual(self.verdict("crosstalk-grade", None).returncode, 0)

    def test_grade_miss_fails_grade_alone(self):
        noise = self.sessions(mitosis_hdr_func_ss={"setup": -3.0})
        self.assertEqual(self.verdict("crosstalk", noise).returncode, 0)
        self.assertEqual(self.verdict("crosstalk-grade", None).returncode, 1)

    def test_unannotated_or_wrong_factor_fails(self):
        noise = self.sessions(sad_tile_func_ss_1000={"unannotated": 3})
        self.assertEqual(self.verdict("crosstalk", noise).returncode, 1)
        noise = self.sessions(sad_tile_shift_ff={"known_ok": 0})
        self.assertEqual(self.verdict("crosstalk", noise).returncode, 1)

    def test_missing_session_or_noise_fails(self):
        noise = self.sessions()
        os.remove(os.path.join(self.folder.name, "flat_shift_ss.tsv"))
        self.assertEqual(self.verdict("crosstalk", noise).returncode, 1)
        self.sessions()
        self.assertEqual(self.verdict("crosstalk", None).returncode, 1)


if __name__ == "__main__":
    unittest.main()
