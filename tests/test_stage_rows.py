import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "stage_rows.py")
STAGES = ("5_place", "6_cts", "7_global", "7_route", "7_eco", "8_final")
WNS = "worst slack max {wns}\ntns max 0.00\nworst slack min 9.10\ntns min 0.00\n"
DEF = "COMPONENTS 3 ;\n- a BUFx2_ASAP7_75t_L ;\n- b FILLERxp5_ASAP7_75t_R ;\n- c DFFHQNx1_ASAP7_75t_L ;\nEND COMPONENTS\n"
GLOBAL_LOG = ("Total          100        40           40.00%             0 /  0 /  3\n"
              "Total          100        40           40.00%             0 /  0 /  0\n")
ROUTE_LOG = "[INFO DRT-0199]   Number of violations = 0.\n"


def small_build(folder, wns="23.40"):
    for level in ("sad_tile", "mitosis_hdr"):
        level_dir = os.path.join(folder, level)
        os.makedirs(os.path.join(level_dir, "reports"))
        os.makedirs(os.path.join(level_dir, "logs"))
        files = {
            "logs/stage_times.txt": "".join(f"{stage} 10 0\n" for stage in ("1_synth",) + STAGES if stage != "7_global"),
            "logs/1_synth.summary": "cells 100  flops 10  clock gates 1  area 50.0 um2\n",
            "logs/7_route.log": GLOBAL_LOG + ROUTE_LOG,
            "reports/8_final.checks.rpt": "router markers 0\nantenna violations 0\nwiring faults 0\n",
            "reports/7_eco.changes.rpt": "added 2\nremoved 0\nresized 1\nmoved 3\nnets rewired 7\n",
            "8_final.def": DEF,
        }
        for stage in STAGES:
            files[f"reports/{stage}.wns.rpt"] = WNS.format(wns=wns)
            files[f"reports/{stage}.area.rpt"] = "Design area 3045 um^2 66% utilization.\n"
        for name, text in files.items():
            with open(os.path.join(level_dir, name), "w") as handle:
                handle.write(text)


def run(build):
    return subprocess.run([sys.executable, SCRIPT, "--build", build, "--run", "clean", "--commit", "abc1234"],
                          capture_output=True, text=True)


class StageRows(unittest.TestCase):
    def test_rows(self):
        with tempfile.TemporaryDirectory() as folder:
            small_build(folder)
            result = run(folder)
            self.assertEqual(result.returncode, 0, result.stderr)
            lines = result.stdout.splitlines()
            self.assertEqual(len(lines), 14)
            self.assertIn("clean,abc1234,sad_tile,global route,23.4,0.0,9.1,0,,3045,,", lines)
            self.assertIn("clean,abc1234,mitosis_hdr,final,23.4,0.0,9.1,,0,3045,2,10 s wall", lines)
            self.assertTrue(any("ECO added 2, removed 0, resized 1, moved 3, nets rewired 7" in line for line in lines))

    def test_garbled_slack_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            small_build(folder, wns="n/a")
            result = run(folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn("worst slack max", result.stderr)

    def test_failed_stage_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            small_build(folder)
            with open(os.path.join(folder, "mitosis_hdr", "logs", "stage_times.txt"), "a") as handle:
                handle.write("8_final 3 1\n")
            self.assertEqual(run(folder).returncode, 1)

    def test_missing_build_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(run(os.path.join(folder, "none")).returncode, 1)


if __name__ == "__main__":
    unittest.main()
