"""The hand-off read-back passes a sound small case and fails a broken one."""

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff"


def read_back(work, **settings):
    arguments = ["make", "-s", "--no-print-directory", "read-back", "FLOW_THREADS=1", "READ_BACK_WORK=%s" % work]
    arguments += ["READ_BACK_%s=%s" % (name.upper(), value) for name, value in settings.items()]
    return subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=300)


def netlist(work, spef):
    return read_back(work, step="netlist", top="tiny", netlist=CASES / "tiny.v", spef=spef, sdc=CASES / "tiny.sdc")


def views(work, lef):
    libs = " ".join(str(CASES / name) for name in ("tiny_block_ss.lib", "tiny_block_ff.lib"))
    return read_back(work, step="views", block="tiny_block", lefs=lef, libs=libs)


def test_netlist_with_every_net_annotated(tmp_path):
    result = netlist(tmp_path, CASES / "tiny.spef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "read back: PASS (tiny linked, 3 cells, every loaded net annotated" in result.stdout


def test_truncated_spef_fails(tmp_path):
    text = (CASES / "tiny.spef").read_text()
    truncated = tmp_path / "truncated.spef"
    truncated.write_text(text[:text.index("*D_NET q_n")])
    result = netlist(tmp_path, truncated)
    assert result.returncode != 0, result.stdout
    assert "FAIL: 2 drivers with loads have no parasitics" in result.stdout


def test_views_link(tmp_path):
    result = views(tmp_path, CASES / "tiny_block.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "read back: PASS (tiny_block: LEF macro with 2 signal pins, 2 Liberty corners" in result.stdout


def test_lef_without_the_macro_fails(tmp_path):
    lef = tmp_path / "other.lef"
    lef.write_text((CASES / "tiny_block.lef").read_text().replace("tiny_block", "other_block"))
    result = views(tmp_path, lef)
    assert result.returncode != 0, result.stdout
    assert "FAIL: no macro tiny_block in the LEF files" in result.stdout


def test_lef_pin_missing_from_liberty_fails(tmp_path):
    lef = tmp_path / "renamed_pin.lef"
    lef.write_text((CASES / "tiny_block.lef").read_text().replace("PIN y", "PIN z").replace("END y", "END z"))
    result = views(tmp_path, lef)
    assert result.returncode != 0, result.stdout
    assert "FAIL: pins of" in result.stdout and "z only in the LEF" in result.stdout


def timed_views(work, views_sdc):
    return read_back(work, step="views", block="tiny_reg", lefs=CASES / "tiny_reg.lef", libs=CASES / "tiny_reg_ss.lib",
                     sdc=CASES / "tiny_reg.sdc", views_sdc=views_sdc)


def test_views_timed_with_their_lines(tmp_path):
    result = timed_views(tmp_path, CASES / "tiny_reg.views.sdc")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 path exceptions on its ports of tiny_reg.sdc met with tiny_reg.views.sdc" in result.stdout


def test_views_timed_without_their_lines_fail(tmp_path):
    result = timed_views(tmp_path, "-")
    assert result.returncode != 0, result.stdout
    assert "set_multicycle_path 4 -setup: 1 miss, first where q is captured at 1000.0 ps" in result.stdout
    assert "set_max_delay 500: 1 miss, first where rst_n has no timed max path" in result.stdout


def test_views_timed_without_the_hold_line_fail(tmp_path):
    lines = tmp_path / "setup_only.sdc"
    lines.write_text("".join(line for line in (CASES / "tiny_reg.views.sdc").read_text().splitlines(True)
                             if "-hold" not in line))
    result = timed_views(tmp_path, lines)
    assert result.returncode != 0, result.stdout
    assert "set_multicycle_path 3 -hold: 1 miss, first where q is captured at 3000.0 ps on its min path, not at 0.0 ps" \
        in result.stdout
