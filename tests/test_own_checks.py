"""Each project sign-off script passes a sound small case and fails a broken one."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "own_checks"
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


def run_python(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True)


def run_openroad(script, **settings):
    environment = dict(os.environ, **{name: str(value) for name, value in settings.items()})
    return subprocess.run(["openroad", "-no_init", "-exit", "scripts/%s" % script],
                          cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)


@pytest.fixture(scope="module")
def simulator():
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "signoff/own_checks.mk",
                             "own-print-simulator"], cwd=ROOT, capture_output=True, text=True)
    command = result.stdout.strip()
    assert result.returncode == 0 and "{files}" in command, result.stdout + result.stderr
    return command


# clock tree

def test_clock_tree_fails_on_skew():
    result = run_openroad("clock_tree.tcl", DESIGN_TOP="clock_block", CLOCK_MODE="func", CORNER="SS", MEASURE_TREE=1,
                          MODE_SDC=CASES / "clock_block.sdc", NETLISTS=CASES / "clock_block.v")
    assert result.returncode == 1, result.stdout
    assert "FAIL: skew_clk_clock_block_ps is 186.0 ps, over 80.0" in result.stdout
    assert "FIGURE insertion_clk_clock_block_ps 214.8" in result.stdout


def test_clock_tree_slew_limit(tmp_path):
    def run(limit):
        sdc = tmp_path / ("limit_%d.sdc" % limit)
        sdc.write_text((CASES / "clock_block.sdc").read_text() + "set_max_transition %d -clock_path [all_clocks]\n" % limit)
        return run_openroad("clock_tree.tcl", DESIGN_TOP="clock_block", CLOCK_MODE="shift", CORNER="FF",
                            MODE_SDC=sdc, NETLISTS=CASES / "clock_block.v")

    loose = run(200)
    assert loose.returncode == 0, loose.stdout
    assert "clock tree (shift, FF): PASS" in loose.stdout
    tight = run(5)
    assert tight.returncode == 1, tight.stdout
    assert "FAIL: slew" in tight.stdout and "at third/CLK, over 5" in tight.stdout


def test_clock_tree_fails_without_netlist():
    result = run_openroad("clock_tree.tcl", DESIGN_TOP="clock_block", CLOCK_MODE="func", CORNER="SS", MEASURE_TREE=1,
                          MODE_SDC=CASES / "clock_block.sdc", NETLISTS=CASES / "missing.v")
    assert result.returncode == 1
    assert "FAIL: missing input" in result.stdout


# hold buffers

def run_hold_buffers(work, layout=CASES / "hold_good.def", spef=CASES / "hold_good.spef", target=8,
                     func_sdc=CASES / "hold_block.func.sdc", shift_sdc=CASES / "hold_block.shift.sdc"):
    modes = "func %s" % func_sdc + (" shift %s" % shift_sdc if shift_sdc else "")
    return run_openroad("hold_buffers.tcl", LAYOUT_DEF=layout, LAYOUT_SPEF=spef, MODE_SDCS=modes, HOLD_WORK=work,
                        HOLD_TARGET_PCT=target)


def spef_net(name, driver, *loads):
    """One net of the test SPEFs: a star from the driver, 0.4 fF a pin and 20 ohm a branch."""
    pins = (driver,) + loads
    lines = ["*D_NET %s %.1f" % (name, 0.4 * len(pins)), "*CONN"]
    for index, pin in enumerate(pins):
        if ":" in pin:
            lines.append("*I %s %s" % (pin, "I" if index else "O"))
        else:
            lines.append("*P %s %s" % (pin, "O" if index else "I"))
    lines.append("*CAP")
    lines += ["%d %s 0.4" % (index + 1, pin) for index, pin in enumerate(pins)]
    lines.append("*RES")
    lines += ["%d %s %s 0.02" % (index + 1, driver, load) for index, load in enumerate(loads)]
    return "\n".join(lines + ["*END"])


def with_nets(spef, *nets):
    """The SPEF text with each net replaced by name, or added at the end."""
    for net in nets:
        name = net.split()[1]
        start = spef.find("*D_NET %s " % name)
        if start < 0:
            spef = spef.rstrip("\n") + "\n\n" + net + "\n"
        else:
            end = spef.index("*END", start) + len("*END")
            spef = spef[:start] + net + spef[end:]
    return spef


def test_hold_buffers_by_cause(tmp_path):
    good = run_hold_buffers(tmp_path / "good")
    assert good.returncode == 0, good.stdout
    assert "FIGURE hold_buffer_scan_pct 6.78" in good.stdout
    # The shift SDC's 20 ps of hold uncertainty makes that mode's path the worse one.
    assert "note: worst path of each buffer by mode, func 0, shift 1, none 0" in good.stdout
    bad = run_hold_buffers(tmp_path / "bad", layout=CASES / "hold_bad.def", spef=CASES / "hold_bad.spef")
    assert bad.returncode == 1, bad.stdout
    assert "FIGURE hold_buffer_crossing_pct 29.58" in bad.stdout
    assert "note: worst path of each buffer by mode, func 3, shift 0, none 0" in bad.stdout
    assert "hold buffers: FAIL" in bad.stdout


def test_hold_buffers_fail_over_the_limit(tmp_path):
    result = run_hold_buffers(tmp_path, target=1)
    assert result.returncode == 1, result.stdout
    assert "hold buffers: FAIL (6.78% of the standard-cell area, limit 1%)" in result.stdout


def test_hold_buffers_search_a_buffer_with_two_endpoints(tmp_path):
    layout = tmp_path / "fanout.def"
    text = (CASES / "hold_good.def").read_text()
    layout.write_text(text.replace("( launch QN ) ( hold1 A ) ( capture D )", "( launch QN ) ( hold1 A )")
                      .replace("( hold1 Y ) ( capture SI )", "( hold1 Y ) ( capture SI ) ( capture D )"))
    spef = tmp_path / "fanout.spef"
    spef.write_text(with_nets((CASES / "hold_good.spef").read_text(), spef_net("launch_q", "launch:QN", "hold1:A"),
                              spef_net("held", "hold1:Y", "capture:SI", "capture:D")))
    result = run_hold_buffers(tmp_path / "run", layout=layout, spef=spef)
    assert result.returncode == 0, result.stdout
    assert "note: func mode, 1 of 1 buffers took a search through the buffer" in result.stdout
    assert "FIGURE hold_buffer_scan_pct 6.78" in result.stdout


def test_hold_buffers_count_a_shift_mode_path(tmp_path):
    # A buffer on the scan input, which the functional SDC leaves without a budget
    layout = tmp_path / "scan_in.def"
    text = (CASES / "hold_good.def").read_text()
    layout.write_text(text.replace("COMPONENTS 4 ;", "COMPONENTS 5 ;\n    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 1566 270 ) N ;")
                      .replace("NETS 9 ;", "NETS 10 ;\n    - scan_held ( hold2 Y ) ( launch SI ) + USE SIGNAL ;")
                      .replace("( PIN scan_in ) ( launch SI )", "( PIN scan_in ) ( hold2 A )"))
    spef = tmp_path / "scan_in.spef"
    spef.write_text(with_nets((CASES / "hold_good.spef").read_text(), spef_net("scan_in", "scan_in", "hold2:A"),
                              spef_net("scan_held", "hold2:Y", "launch:SI")))
    func_sdc = tmp_path / "func.sdc"
    func_sdc.write_text((CASES / "hold_block.func.sdc").read_text().replace("{d scan_in scan_en}", "{d scan_en}"))

    functional = run_hold_buffers(tmp_path / "functional", layout=layout, spef=spef, target=20, func_sdc=func_sdc,
                                  shift_sdc=None)
    assert functional.returncode == 0, functional.stdout
    assert "note: worst path of each buffer by mode, func 1, none 1" in functional.stdout
    assert "FIGURE hold_buffer_other_pct 6.35" in functional.stdout
    both = run_hold_buffers(tmp_path / "both", layout=layout, spef=spef, target=20, func_sdc=func_sdc)
    assert both.returncode == 0, both.stdout
    assert "note: worst path of each buffer by mode, func 0, shift 2, none 0" in both.stdout
    assert "FIGURE hold_buffer_scan_pct 12.70" in both.stdout
    assert "FIGURE hold_buffer_other_pct 0.00" in both.stdout


def test_hold_buffers_fail_without_layout(tmp_path):
    result = run_hold_buffers(tmp_path, layout=tmp_path / "missing.def")
    assert result.returncode == 1
    assert "FAIL: func mode: missing input %s" % (tmp_path / "missing.def") in result.stdout
    assert "FAIL: shift mode: missing input" in result.stdout


def test_hold_buffers_fail_without_parasitics(tmp_path):
    text = (CASES / "hold_good.spef").read_text()
    inside_a_net = tmp_path / "inside_a_net.spef"
    inside_a_net.write_text(text[:text.index("*D_NET held ") + 40])
    between_nets = tmp_path / "between_nets.spef"
    between_nets.write_text(text[:text.index("*D_NET held ")])
    for spef, message in ((tmp_path / "missing.spef", "missing input %s" % (tmp_path / "missing.spef")),
                          (inside_a_net, "can't read %s" % inside_a_net),
                          (between_nets, "4 driven nets have no parasitics and 0 have them in part")):
        result = run_hold_buffers(tmp_path / spef.stem, spef=spef)
        assert result.returncode == 1, result.stdout
        assert "FAIL: func mode: %s" % message in result.stdout
        assert "FAIL: hold causes missing from 2 of 2 modes" in result.stdout
        assert "hold buffers:" not in result.stdout


# SLVT share

def test_slvt_share():
    assert run_python("slvt_share.py", "--def", CASES / "hold_good.def").returncode == 0
    bad = run_python("slvt_share.py", "--def", CASES / "slvt_bad.def")
    assert bad.returncode == 1
    assert "SLVT share: FAIL (50.00% of 4 cells, at most 28%)" in bad.stdout


def test_slvt_share_fails_without_def(tmp_path):
    result = run_python("slvt_share.py", "--def", tmp_path / "missing.def")
    assert result.returncode == 1
    assert "FAIL: missing DEF" in result.stdout


# utilization

def test_utilization(tmp_path):
    good = run_python("utilization.py", "--start-def", CASES / "hold_good.def", "--target-pct", 62)
    assert good.returncode == 0, good.stdout
    assert "FIGURE utilization_start_pct 73.75" in good.stdout
    assert "note: no final layout given" in good.stdout
    spread = tmp_path / "spread.def"
    spread.write_text((CASES / "hold_good.def").read_text().replace("DO 40 BY 1", "DO 80 BY 1"))
    bad = run_python("utilization.py", "--start-def", spread, "--target-pct", 62)
    assert bad.returncode == 1
    assert "utilization at start: FAIL (36.88%" in bad.stdout


def test_utilization_without_spares(tmp_path):
    plain = run_python("utilization.py", "--start-def", CASES / "hold_good.def", "--target-pct", 62)
    assert "FIGURE spare_cell_area_start_um2 0.0" in plain.stdout
    assert "FIGURE utilization_start_without_spares_pct 73.75" in plain.stdout
    with_spare = tmp_path / "spare.def"
    with_spare.write_text((CASES / "hold_good.def").read_text().replace("- input1 BUFx2", "- spare_g00_buffer0 BUFx2"))
    result = run_python("utilization.py", "--start-def", with_spare, "--target-pct", 62)
    assert "FIGURE utilization_start_pct 73.75" in result.stdout
    without = float(result.stdout.split("FIGURE utilization_start_without_spares_pct ")[1].split()[0])
    assert without < 73.75
    assert "FIGURE spare_cell_area_start_um2 0.0" not in result.stdout


def test_utilization_has_no_tolerance():
    just_below = run_python("utilization.py", "--start-def", CASES / "hold_good.def", "--target-pct", 74)
    assert just_below.returncode == 1, just_below.stdout
    assert "utilization at start: FAIL (73.75%, target at least 74%)" in just_below.stdout


def test_utilization_is_judged_at_the_start(tmp_path):
    spread = tmp_path / "spread.def"
    spread.write_text((CASES / "hold_good.def").read_text().replace("DO 40 BY 1", "DO 80 BY 1"))
    sparse_start = run_python("utilization.py", "--start-def", spread, "--final-def", CASES / "hold_good.def",
                              "--target-pct", 62)
    assert sparse_start.returncode == 1, sparse_start.stdout
    assert "FIGURE utilization_final_pct 73.75" in sparse_start.stdout
    assert "utilization at start: FAIL (36.88%" in sparse_start.stdout
    sparse_end = run_python("utilization.py", "--start-def", CASES / "hold_good.def", "--final-def", spread,
                            "--target-pct", 62)
    assert sparse_end.returncode == 0, sparse_end.stdout
    assert "FIGURE utilization_final_pct 36.88" in sparse_end.stdout
    assert "utilization at start: PASS (73.75%" in sparse_end.stdout


def test_utilization_fails_without_a_layout(tmp_path):
    no_start = run_python("utilization.py", "--start-def", tmp_path / "missing.def", "--target-pct", 62)
    assert no_start.returncode == 1
    assert "FAIL: missing DEF" in no_start.stdout
    no_final = run_python("utilization.py", "--start-def", CASES / "hold_good.def", "--final-def",
                          tmp_path / "missing.def", "--target-pct", 62)
    assert no_final.returncode == 1
    assert "FAIL: missing DEF" in no_final.stdout


# scan shift

def run_scan_shift(netlist, work, simulator):
    return run_python("scan_shift.py", "--netlist", netlist, "--top", "scan_block", "--cell-models", CELL_MODELS,
                      "--simulator", simulator, "--work", work)


def test_scan_shift_passes(tmp_path, simulator):
    result = run_scan_shift(CASES / "scan_block.v", tmp_path, simulator)
    assert result.returncode == 0, result.stdout
    assert "FIGURE scan_chain_0_flops 2" in result.stdout
    assert "scan shift: PASS" in result.stdout


def test_scan_shift_fails_on_a_stuck_flop(tmp_path, simulator):
    netlist = tmp_path / "stuck.v"
    text = (CASES / "scan_block.v").read_text()
    netlist.write_text(text.replace(".SE(scan_en), .SI(q0_inverted)", ".SE(1'b0), .SI(q0_inverted)"))
    result = run_scan_shift(netlist, tmp_path / "run", simulator)
    assert result.returncode == 1, result.stdout
    assert "FAIL: chain 0 (2 flops) shifted" in result.stdout


def test_scan_shift_fails_on_a_cut_link(tmp_path, simulator):
    netlist = tmp_path / "cut.v"
    netlist.write_text((CASES / "scan_block.v").read_text().replace(".SI(q0_inverted)", ".SI(d)"))
    result = run_scan_shift(netlist, tmp_path / "run", simulator)
    assert result.returncode == 1
    assert "chain scan_in[0]: 0 scan loads after 1 flops" in result.stdout


# four-state reset

def run_reset(sources, work, simulator):
    arguments = ["--harness", ROOT / "scripts" / "fmw_port_reset_tb.sv", "--harness-top", "fmw_port_reset_tb",
                 "--simulator", simulator, "--work", work]
    for source in sources:
        arguments += ["--source", source]
    return run_python("reset_check.py", *arguments)


def test_reset_check_passes_on_the_partition(tmp_path, simulator):
    sources = json.loads((ROOT / "designs" / "fmw_port.json").read_text())["files"]
    result = run_reset(sources, tmp_path, simulator)
    assert result.returncode == 0, result.stdout
    assert "FIGURE unknown_control_outputs 0" in result.stdout


def test_reset_check_fails_on_an_unreset_output(tmp_path, simulator):
    result = run_reset([CASES / "reset_bad_port.sv"], tmp_path, simulator)
    assert result.returncode == 1, result.stdout
    assert "FAIL: unknown link_put_credit at" in result.stdout


# flat timing

def test_flat_timing(tmp_path):
    def run(period):
        sdc = tmp_path / ("period_%d.sdc" % period)
        sdc.write_text((CASES / "flat_block.sdc").read_text().replace("-period 1000", "-period %d" % period))
        return run_openroad("flat_timing.tcl", DESIGN_TOP="flat_block", CLOCK_MODE="func", CORNER="SS",
                            MODE_SDC=sdc, NETLISTS=CASES / "flat_block.v")

    relaxed = run(1000)
    assert relaxed.returncode == 0, relaxed.stdout
    assert "worst setup path: launch/QN -> u_port0/capture/D" in relaxed.stdout
    fast = run(60)
    assert fast.returncode == 1, fast.stdout
    assert "FIGURE setup_wns_func_SS_ps -129.7" in fast.stdout


def test_flat_timing_takes_the_partition_crossings():
    def run(**partition):
        return run_openroad("flat_timing.tcl", DESIGN_TOP="crossing_block", CLOCK_MODE="func", CORNER="SS",
                            MODE_SDC=CASES / "flat_crossing_top.sdc", NETLISTS=CASES / "flat_crossing.v", **partition)

    alone = run()
    assert alone.returncode == 1, alone.stdout
    assert "worst setup path: u_port0/launch/QN -> u_port0/capture/D" in alone.stdout
    with_partition = run(PARTITION_SDCS="u_port0 %s" % (CASES / "flat_crossing_part.sdc"))
    assert with_partition.returncode == 0, with_partition.stdout
    assert "note: 2 clock exceptions of %s applied to u_port0" % (CASES / "flat_crossing_part.sdc") in with_partition.stdout
    assert "note: worst setup path at a port, not judged here: d -> u_port0/launch/D" in with_partition.stdout


def test_flat_timing_fails_without_parasitics(tmp_path):
    result = run_openroad("flat_timing.tcl", DESIGN_TOP="flat_block", CLOCK_MODE="func", CORNER="SS",
                          MODE_SDC=CASES / "flat_block.sdc", NETLISTS=CASES / "flat_block.v",
                          SPEFS="- %s" % (tmp_path / "missing.spef"))
    assert result.returncode == 1
    assert "FAIL: missing input" in result.stdout


def test_flat_timing_fails_on_nets_without_parasitics():
    result = run_openroad("flat_timing.tcl", DESIGN_TOP="flat_block", CLOCK_MODE="func", CORNER="SS",
                          MODE_SDC=CASES / "flat_block.sdc", NETLISTS=CASES / "flat_block.v",
                          SPEFS="- %s" % (CASES / "flat_block_top.spef"))
    assert result.returncode == 1, result.stdout
    assert "driven nets have no parasitics" in result.stdout


def test_flat_timing_fails_on_partition_nets_timed_in_part():
    # openroad keeps a net that enters a partition as two parasitic networks.
    result = run_openroad("flat_timing.tcl", DESIGN_TOP="flat_block", CLOCK_MODE="func", CORNER="SS",
                          MODE_SDC=CASES / "flat_block.sdc", NETLISTS=CASES / "flat_block.v",
                          SPEFS="- %s u_port0 %s" % (CASES / "flat_block_top.spef", CASES / "flat_part.spef"))
    assert result.returncode == 1, result.stdout
    assert "have them in part" in result.stdout


# flat timing through the make include, as the own checks run it in the place-and-route tool

def run_flat_timing_target(tmp_path, spefs):
    for mode in ("func", "shift"):
        (tmp_path / ("flat_block.%s.sdc" % mode)).write_text((CASES / "flat_block.sdc").read_text())
    settings = {"LEVEL": "flat_block", "OWN_DIR": tmp_path / "run", "OWN_SDC_DIR": tmp_path,
                "OWN_NETLISTS_flat_block": CASES / "flat_block.v", "OWN_SPEFS_flat_block": spefs}
    return subprocess.run(["make", "-s", "--no-print-directory", "own-flat-timing",
                           *("%s=%s" % item for item in settings.items())],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


def test_flat_timing_target_joins_partition_nets(tmp_path):
    result = run_flat_timing_target(tmp_path, "- %s u_port0 %s" % (CASES / "flat_block_top.spef", CASES / "flat_part.spef"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("FIGURE partially_annotated_drivers 0") == 7
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            assert "flat timing (%s, %s): PASS" % (mode, corner) in result.stdout
    assert "flat timing (base, SS): PASS" in result.stdout
    assert "FIGURE setup_wns_func_SS_ps 768.2" in result.stdout


def test_flat_timing_target_fails_on_a_late_partition_clock(tmp_path):
    # The partition's clock wire is slowed in its parasitics, so the path into it misses hold at FF.
    result = run_flat_timing_target(tmp_path, "- %s u_port0 %s" % (CASES / "flat_block_top.spef",
                                                                   CASES / "flat_part_late_clock.spef"))
    assert result.returncode != 0, result.stdout
    assert "worst hold path: launch/QN -> u_port0/capture/D" in result.stdout
    assert "FIGURE hold_wns_func_FF_ps -28.9" in result.stdout
    assert "flat timing (func, FF): FAIL" in result.stdout
    assert "flat timing (func, SS): PASS" in result.stdout


def test_flat_timing_target_fails_without_partition_parasitics(tmp_path):
    result = run_flat_timing_target(tmp_path, "- %s u_port0 %s" % (CASES / "flat_block_top.spef", tmp_path / "missing.spef"))
    assert result.returncode != 0, result.stdout
    logs = sorted((tmp_path / "run").glob("flat_timing_*.log"))
    assert len(logs) == 7
    for log in logs:
        assert "FAIL: missing input %s" % (tmp_path / "missing.spef") in log.read_text()
    assert "PASS" not in result.stdout
