"""Path classes of a timing report"""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path("scripts/path_classes.py")
CASE = Path("tests/cases/path_classes/paths.rpt")


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_classes_and_parts(tmp_path):
    table = tmp_path / "classes.csv"
    result = run(CASE, "--csv", table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "failing endpoints: 4 of 4 reported" in result.stdout
    rows = {line.split(",")[0]: line.split(",") for line in table.read_text().splitlines()[1:]}
    assert set(rows) == {"partition link inputs (budget)", "multiply-high (the I3 products and their sum)",
                         "other: u_fence to u_fence", "SRAM write pins"}
    link = rows["partition link inputs (budget)"]
    assert float(link[2]) == -93.3
    assert float(link[5]) == 360.5


def test_unread_line_fails(tmp_path):
    bad = tmp_path / "bad.rpt"
    bad.write_text(CASE.read_text().replace("clock uncertainty", "clock unknown step", 1))
    result = run(bad)
    assert result.returncode != 0
    assert "unknown step" in result.stdout + result.stderr


def test_parts_must_add_up(tmp_path):
    bad = tmp_path / "bad.rpt"
    bad.write_text(CASE.read_text().replace(" -28.3 1033.8   clock uncertainty", " -38.3 1033.8   clock uncertainty", 1))
    result = run(bad)
    assert result.returncode != 0
    assert "not its slack" in result.stdout + result.stderr


def test_empty_report_fails(tmp_path):
    empty = tmp_path / "empty.rpt"
    empty.write_text("")
    assert run(empty).returncode != 0
