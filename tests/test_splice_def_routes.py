"""The splice takes the changed nets' routes from the scratch DEF and refuses held nets that moved."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "splice_def_routes"


def splice(routed, nets, output):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "splice_def_routes.py"), str(CASES / "patched.def"),
         str(CASES / routed), str(CASES / nets), str(output)],
        capture_output=True, text=True)


def test_changed_net_spliced(tmp_path):
    output = tmp_path / "final.def"
    result = splice("routed.def", "nets.txt", output)
    assert result.returncode == 0, result.stdout
    assert "spliced 1 nets" in result.stdout
    assert output.read_bytes() == (CASES / "expected.def").read_bytes()


def test_moved_held_net_fails(tmp_path):
    output = tmp_path / "final.def"
    result = splice("routed_moved.def", "nets.txt", output)
    assert result.returncode == 1
    assert "FAIL: held net n2 was written differently in the routed DEF" in result.stdout
    assert not output.exists()


def test_missing_net_fails(tmp_path):
    result = splice("routed.def", "nets_missing.txt", tmp_path / "final.def")
    assert result.returncode == 1
    assert "FAIL: n9 is not in the NETS of the patched DEF" in result.stdout


def test_garbled_line_fails(tmp_path):
    result = splice("routed_garbled.def", "nets.txt", tmp_path / "final.def")
    assert result.returncode == 1
    assert "cannot parse 'out ( u_c Y ) + USE SIGNAL ;'" in result.stdout
