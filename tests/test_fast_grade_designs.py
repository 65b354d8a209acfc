"""The fast grade's design descriptions follow the base grade's"""
import json
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path("scripts/fast_grade_designs.py").resolve()


def check(root):
    return subprocess.run([sys.executable, str(SCRIPT), "--check", "--root", str(root)], capture_output=True, text=True)


def test_committed_files_are_current():
    result = check(Path("."))
    assert result.returncode == 0, result.stdout


def test_stale_file_fails(tmp_path):
    shutil.copytree("designs", tmp_path / "designs")
    base = json.loads((tmp_path / "designs/fmw_top.json").read_text())
    base["bench"]["seconds"] += 1
    (tmp_path / "designs/fmw_top.json").write_text(json.dumps(base, indent=2))
    result = check(tmp_path)
    assert result.returncode == 1
    assert "fmw_top-fast.json" in result.stdout


def test_fast_period():
    for level in ("fmw_port", "fmw_top"):
        fast = json.loads(Path(f"designs/{level}-fast.json").read_text())
        assert fast["clocks"][0] == {"port": "core_clk", "period_ns": 0.8421, "target_ns": 0.8421}
