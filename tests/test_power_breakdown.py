"""The power breakdown splits a small hand-made run and refuses one whose pieces don't add up."""

import csv
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power_breakdown"


def run_breakdown(out, top=CASES / "top", cells=CASES / "cells"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), str(top), "--partition", str(CASES / "port"),
         "--config", str(CASES / "signoff" / "mini_top.toml"), "--cells", str(cells), "--out", str(out)],
        capture_output=True, text=True)


def values(out):
    with out.with_suffix(".csv").open() as stream:
        return {(row["section"], row["item"], row["quantity"]): float(row["value"]) for row in csv.DictReader(stream)}


def copy(tmp_path, name):
    target = tmp_path / name
    shutil.copytree(CASES / name, target)
    return target


def test_small_run(tmp_path):
    out = tmp_path / "breakdown"
    result = run_breakdown(out)
    assert result.returncode == 0, result.stdout
    found = values(out)

    # pieces
    assert abs(found[("total", "total", "mw")] - 11.348923) < 1e-6
    assert abs(found[("total", "instances of the top (instances.tsv)", "mw")] - 7.348923) < 1e-6
    assert found[("group", "partitions at their own run", "total")] == 1.5
    assert found[("group", "SRAM macros, assumed power", "total")] == 2.5

    # clock network and registers
    assert abs(found[("group", "register clock pins", "total")] - 0.42) < 1e-9
    assert abs(found[("group", "registers, rest", "total")] - (0.350002 + 0.260004 - 0.42)) < 1e-9
    assert abs(found[("group", "clock network", "total")] - (0.30001 + 0.010001 + 0.42)) < 1e-9
    assert abs(found[("group", "SRAM macros, Liberty clock pins", "total")] - 5.7) < 1e-9

    # a hold buffer before a glue gate counts with the register that the gate feeds
    assert found[("unit", "u_regs", "cells")] == 4
    assert found[("unit", "top ports", "cells")] == 1
    assert found[("unit", "clock tree core_clk", "cells")] == 1
    assert abs(found[("unit", "u_pipe.u_store", "total")] - (0.350002 + 0.010001 + 6.1289 + 2.5)) < 1e-9

    # flavors
    assert found[("leakage", "SLVT", "cells")] == 2
    assert abs(found[("leakage", "SLVT", "uw")] - 0.013) < 1e-9
    assert found[("leakage", "partitions at their own run", "uw")] == 1.0

    # read clock at a quarter, write clock at a tenth
    assert abs(found[("sram", "sum", "remaining_mw")] - (2.85 * 0.25 + 2.85 * 0.1)) < 1e-9
    assert abs(found[("sram", "sum", "saving_mw")] - (5.7 - 2.85 * 0.35)) < 1e-9
    assert "This is an estimate from duties." in out.with_suffix(".rst").read_text()


def test_pieces_that_do_not_add_up_fail(tmp_path):
    top = copy(tmp_path, "top")
    report = json.loads((top / "report.json").read_text())
    report["checks"]["power"]["figures"]["power_mw"]["value"] += 0.5
    (top / "report.json").write_text(json.dumps(report))
    result = run_breakdown(tmp_path / "breakdown", top=top)
    assert result.returncode == 1
    assert "= 11.349 mW, sign-off gives 11.849 mW" in result.stdout
    assert not (tmp_path / "breakdown.rst").exists()


def test_timer_session_of_another_run_fails(tmp_path):
    cells = copy(tmp_path, "cells")
    table = (cells / "cells.tsv").read_text().replace("0.00025\t0.00022", "0.00027\t0.00022")
    (cells / "cells.tsv").write_text(table)
    result = run_breakdown(tmp_path / "breakdown", cells=cells)
    assert result.returncode == 1
    assert "FAIL: u_regs.ctrl_q: internal power" in result.stdout


def test_missing_enable_activity_fails(tmp_path):
    top = copy(tmp_path, "top")
    script = top / "activity" / "activity.tcl"
    script.write_text("".join(line for line in script.read_text().splitlines(True) if ".ren_in" not in line))
    result = run_breakdown(tmp_path / "breakdown", top=top)
    assert result.returncode == 1
    assert "has no activity for u_pipe.u_store.u_macro.ren_in" in result.stdout


def test_unreadable_instance_line_fails(tmp_path):
    top = copy(tmp_path, "top")
    table = top / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("2e-05\t3e-05", "2e-05\tn/a"))
    result = run_breakdown(tmp_path / "breakdown", top=top)
    assert result.returncode == 1
    assert "'n/a' is not a number" in result.stdout
