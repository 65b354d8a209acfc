"""The resynthesised netlist takes the start layout's register names where only the suffix differs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "keep_register_names"


def rename(synth, output):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "keep_register_names.py"), str(CASES / "start.v"),
         str(CASES / synth), str(output)],
        capture_output=True, text=True)


def test_suffix_renamed(tmp_path):
    output = tmp_path / "named.v"
    result = rename("synth.v", output)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "renamed u_a.flag$_DFF_P_ -> u_a.flag$_DFFE_PP_" in result.stdout
    assert "keep_register_names: 1 registers renamed" in result.stdout
    assert output.read_text() == (CASES / "expected.v").read_text()


def test_ambiguous_name_fails(tmp_path):
    result = rename("synth_twice.v", tmp_path / "named.v")
    assert result.returncode != 0
