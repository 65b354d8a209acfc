"""The floorplan check passes a sound small block and rejects a broken one."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_floorplan"


def run_check(def_file, settings=CASES / "settings.tcl"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file), "--settings", str(settings)],
        capture_output=True, text=True)


def test_good_block_passes():
    result = run_check(CASES / "good.def")
    assert result.returncode == 0, result.stdout
    assert "scan chains  2" in result.stdout
    assert "floorplan check: PASS" in result.stdout


def test_bad_block_fails():
    result = run_check(CASES / "bad.def")
    assert result.returncode == 1
    assert "pin tx[0] at (2.40, 1.56) is not on its planned side (south_west_pins)" in result.stdout
    assert "chain 0 ends on the synchronizer first stage u_sync.stage1[0]$_DFF_P_" in result.stdout
    assert "macro u_ram has orientation E" in result.stdout
    assert "macro u_ram has no halo or keep-out of 2.0 um" in result.stdout
    assert "floorplan check: FAIL" in result.stdout


def test_missing_settings_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set core_utilization 0.40\n")
    result = run_check(CASES / "good.def", settings)
    assert result.returncode == 1
    assert "settings lack" in result.stdout


def test_spare_cells_stay_out_of_the_floorplan_target():
    result = run_check(CASES / "spares.def")
    assert result.returncode == 0, result.stdout
    assert "utilization  39.4% (target 40%), 60.0% with the spare cells" in result.stdout
    assert "scan chains  2" in result.stdout


def test_other_added_cells_count_toward_the_target():
    result = run_check(CASES / "extra_cells.def")
    assert result.returncode == 1
    assert "FAIL: utilization 60.0% is outside 40% +- 2" in result.stdout


def test_settings_over_several_lines():
    result = run_check(CASES / "good.def", CASES / "settings_multiline.tcl")
    assert result.returncode == 0, result.stdout
    assert "scan chains  2" in result.stdout


def test_unclosed_setting_fails():
    result = run_check(CASES / "good.def", CASES / "settings_unclosed.tcl")
    assert result.returncode == 1
    assert "FAIL: setting scan_chains" in result.stdout
    assert "has no closing brace" in result.stdout
