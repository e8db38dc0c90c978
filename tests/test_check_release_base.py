"""The release-base check on small files: all equal, one changed, one missing, one with no release line."""
import hashlib
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run(tmp_path, changed=None, missing=None, unlisted=None):
    lines = ["# checksums of a small release"]
    views = []
    for view in ("top.gds", "top.v", "block.lef"):
        path = tmp_path / ("built_" + view)
        text = f"contents of {view}\n"
        if view != unlisted:
            lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  {view}")
        if view != missing:
            path.write_text(text + ("moved pin\n" if view == changed else ""))
        views.append(f"{view}={path}")
    sums = tmp_path / "handoff.sha256"
    sums.write_text("\n".join(lines) + "\n")
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_release_base.py"), str(sums), *views],
                          capture_output=True, text=True)


def row(output, view):
    return next(line.split() for line in output.splitlines() if view in line.split()[:2])


def test_all_equal(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "3 of 3 views equal to" in result.stdout
    status, _, release, built, _ = row(result.stdout, "top.gds")
    assert status == "pass" and release == built


def test_changed_view_fails(tmp_path):
    result = run(tmp_path, changed="top.gds")
    assert result.returncode == 1
    status, _, release, built, _ = row(result.stdout, "top.gds")
    assert status == "FAIL" and len(release) == len(built) == 64 and release != built
    assert row(result.stdout, "top.v")[0] == "pass"
    assert "2 of 3 views equal to" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path, missing="block.lef")
    assert result.returncode == 1
    assert row(result.stdout, "block.lef")[:4:3] == ["FAIL", "missing"]


def test_view_without_release_line_fails(tmp_path):
    result = run(tmp_path, unlisted="top.v")
    assert result.returncode == 1
    assert row(result.stdout, "top.v")[:3:2] == ["FAIL", "none"]
