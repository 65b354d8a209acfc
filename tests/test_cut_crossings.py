"""The crossing count reads a small placed block and refuses inputs it can't count."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cut_crossings"


def count(def_file, *options, settings=CASES / "settings.tcl"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "cut_crossings.py"), "--def", str(def_file),
         "--lef", str(CASES / "block.lef"), "--settings", str(settings), "--reach", "1", *options],
        capture_output=True, text=True)


def test_crossings_and_tracks():
    result = count(CASES / "placed.def", "--cut", "10")
    assert result.returncode == 0, result.stdout
    assert "cut x 10.0: 2 nets cross, 51 tracks after adjustment (M2 30, M4 15, M6 20), 4%" in result.stdout
    assert "1  u_a" in result.stdout
    assert "1  top level" in result.stdout


def test_cut_beside_the_block():
    result = count(CASES / "placed.def", "--cut", "14")
    assert result.returncode == 0, result.stdout
    assert "cut x 14.0: 1 nets cross, 73 tracks after adjustment (M2 50, M4 25, M6 20), 1%" in result.stdout


def test_unplaced_cell_fails():
    result = count(CASES / "unplaced.def", "--cut", "10")
    assert result.returncode == 1
    assert "FAIL: u_b.inv is not placed" in result.stdout


def test_missing_tracks_fail():
    result = count(CASES / "no_m4_tracks.def", "--cut", "10")
    assert result.returncode == 1
    assert "FAIL: the DEF has no tracks on M4" in result.stdout


def test_cut_outside_the_die_fails():
    result = count(CASES / "placed.def", "--cut", "25")
    assert result.returncode == 1
    assert "FAIL: cut at x 25.0 lies outside the die" in result.stdout


def test_settings_without_adjustments_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set min_routing_layer M2\nset max_routing_layer M7\n")
    result = count(CASES / "placed.def", "--cut", "10", settings=settings)
    assert result.returncode == 1
    assert "FAIL: settings lack route_adjustment_low, route_adjustment_high" in result.stdout
