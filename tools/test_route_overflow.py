"""Tests of tools/route_overflow.py on short excerpts of the router's log."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "route_overflow.py"

TABLE = """[INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
M2              966001        204468           21.17%             1 /  0 /  1
M3             1346078        557340           41.40%             0 /  1 /  4
---------------------------------------------------------------------------------------
Total          8284592       2283418           27.56%             1 /  1 /  5
"""
REPAIR = "[INFO GRT-0752] Incremental routing of 2784 nets left an overflow of 131. Rerouting them.\n"
LEFT = "[INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.\n"
CLEAN = "[WARNING GRT-1279] This global route stored no congestion markers.\n"
DETAILED = "[INFO DRT-0149] Reading tech and libs.\n"
CLOSING = "worst slack max -3.62\ntns max -3.62\n"


def run(tmp_path, text):
    log = tmp_path / "7_global.log"
    log.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), f"top={log}"], capture_output=True, text=True)


def test_clean_after_repair(tmp_path):
    result = run(tmp_path, TABLE + REPAIR + CLEAN + DETAILED)
    assert result.returncode == 0, result.stdout
    assert "first global route 5 tracks" in result.stdout
    assert "after repair 0 before detailed routing" in result.stdout


def test_overflow_after_repair(tmp_path):
    result = run(tmp_path, TABLE + REPAIR + LEFT + DETAILED)
    assert result.returncode == 1
    assert "top: FAIL" in result.stdout and "after repair 17" in result.stdout


def test_overflow_in_detailed_routing_does_not_count(tmp_path):
    result = run(tmp_path, TABLE + REPAIR + CLEAN + DETAILED + LEFT)
    assert result.returncode == 0, result.stdout


def test_no_table(tmp_path):
    result = run(tmp_path, REPAIR + CLEAN + DETAILED)
    assert result.returncode == 1
    assert "no congestion table" in result.stdout


def test_no_total_row(tmp_path):
    result = run(tmp_path, TABLE.replace("Total ", "Sum ") + REPAIR + CLEAN + DETAILED)
    assert result.returncode == 1
    assert "no Total row" in result.stdout


def test_global_stage_alone(tmp_path):
    result = run(tmp_path, TABLE + REPAIR + LEFT + CLOSING)
    assert result.returncode == 1
    assert "after repair 17" in result.stdout


def test_global_stage_alone_clean(tmp_path):
    result = run(tmp_path, TABLE + REPAIR + CLEAN + CLOSING)
    assert result.returncode == 0, result.stdout


def test_unfinished_stage(tmp_path):
    result = run(tmp_path, TABLE + CLOSING + REPAIR + CLEAN)
    assert result.returncode == 1
    assert "ends neither" in result.stdout


def test_missing_log(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), f"top={tmp_path / 'none.log'}"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "top: FAIL" in result.stdout


ROUTED = """[INFO DRT-0195] Start 17th optimization iteration.
[INFO DRT-0199]   Number of violations = 7.
[INFO DRT-0195] Start 18th optimization iteration.
[INFO DRT-0199]   Number of violations = 2.
[INFO DRT-9980] Rings of wire opened on 1 net(s).
[INFO DRT-0199]   Number of violations = 1.
[INFO DRT-0198] Complete detail routing.
"""


def test_markers_are_the_last_count_before_completion():
    sys.path.insert(0, str(SCRIPT.parent))
    import route_overflow
    assert route_overflow.markers((ROUTED + "[INFO DRT-0199]   Number of violations = 9.\n").splitlines()) == 1


def test_markers_of_an_unfinished_route_fail():
    sys.path.insert(0, str(SCRIPT.parent))
    import route_overflow
    for text in (ROUTED.replace("[INFO DRT-0198] Complete detail routing.\n", ""),
                 "[INFO DRT-0198] Complete detail routing.\n"):
        try:
            route_overflow.markers(text.splitlines())
        except ValueError:
            continue
        raise AssertionError(f"no failure on {text!r}")
