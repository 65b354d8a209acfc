"""The clock gate's assertion stays quiet on the RTL's latch gate and fires on a gate without its latch.

The harness in tests/cases/clock_gate_glitch drives seven gates on one clock, each enable moved its own
way, and counts their edges. The bench's Verilator runs it twice, with the RTL's gate and with a copy whose
latch is taken out: the copy's extra edges are the glitches, and the assertion must fail at each of them
and nowhere else. Verilator is built with the sign-off bench's options (without --assert, so the test
also fails if that Verilator stops checking assertions by default). A missing simulator, a failed build
or a run that does not reach its end fails the test.
"""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "clock_gate_glitch"
HARNESS = CASE / "clock_gate_glitch_tb.sv"
TOP = "clock_gate_glitch_tb"
GATE = ROOT / "rtl" / "fmw_clock_gate.sv"

# A latch-less gate passes a glitch, or an enable that changed at the edge, only in these gates.
GLITCHING = {"u_edge_flop", "u_edge_step", "u_after_rise", "u_test", "u_anywhere"}
ALL_GATES = GLITCHING | {"u_low", "u_fall"}

# The bench's Verilator options, from the sign-off command's build of fmw_tb
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique"]


def latchless_gate(folder):
    """A copy of the RTL's gate whose output is clk & (enable | test_enable), its latch taken out."""
    source = GATE.read_text()
    latch = re.search(r"\n  logic enable_latch;\n.*?\n  assign gated_clk = clk & enable_latch;\n", source, re.S)
    assert latch, "rtl/fmw_clock_gate.sv no longer has the latch that the test takes out"
    copy = source[:latch.start()] + "\n  assign gated_clk = clk & (enable | test_enable);\n" + source[latch.end():]
    assert "enable_latch" not in copy and "assert property" in copy
    path = folder / "fmw_clock_gate_latchless.sv"
    path.write_text(copy)
    return path


def runt_gate(folder):
    """A copy of the RTL's gate that also ands the live enable in, so a pulse ends when the enable falls."""
    source = GATE.read_text()
    line = "  assign gated_clk = clk & enable_latch;\n"
    assert line in source, "rtl/fmw_clock_gate.sv no longer has the gate's output line"
    path = folder / "fmw_clock_gate_runt.sv"
    path.write_text(source.replace(line, "  assign gated_clk = clk & enable_latch & (enable | test_enable);\n"))
    return path


def run_verilator(gate, work):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not installed"
    build = subprocess.run([verilator, *VERILATOR_OPTIONS, "--top-module", TOP, "--Mdir", str(work / "obj"),
                            "-o", "harness", str(HARNESS), str(gate)],
                           cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    # Every failure is printed and the run goes on to its end, rather than stopping at the first,
    # and then exits 0: the failures are read from the output.
    return subprocess.run([str(work / "obj" / "harness"), "+verilator+seed+7", "+verilator+error+limit+1000000"],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def verilator_failures(output):
    return re.findall(r"%Error: (\S+):(\d+): Assertion failed in " + TOP + r"\.(\w+)", output)


SIMULATORS = {"verilator": (run_verilator, verilator_failures)}


def edges(output):
    found = re.search(r"^HARNESS edges (.*) of (\d+)$", output, re.M)
    assert found, "the harness printed no edge counts"
    words = found.group(1).split()
    return dict(zip(words[::2], map(int, words[1::2]))), int(found.group(2))


def assertion_line(gate, text="assert property"):
    return next(number for number, line in enumerate(gate.read_text().splitlines(), 1) if text in line)


def run_to_end(simulator, gate, work):
    work.mkdir()
    run, failures = SIMULATORS[simulator]
    result = run(gate, work)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    assert "HARNESS DONE" in output, "the run did not reach its end:\n" + output[-3000:]
    counts, cycles = edges(output)
    assert set(counts) == ALL_GATES and cycles >= 4000, output[-3000:]
    return result, output, failures(output), counts


@pytest.mark.parametrize("simulator", sorted(SIMULATORS))
def test_assertion_quiet_on_the_gate_and_firing_without_its_latch(simulator, tmp_path):
    # the RTL's gate: no failure, and each gate passed some edges and held others
    result, output, found, latch_edges = run_to_end(simulator, GATE, tmp_path / "latch")
    assert result.returncode == 0, output[-3000:]
    assert found == [] and "%Error" not in output and "ERROR:" not in output, output[-3000:]
    for gate, count in latch_edges.items():
        assert 400 < count < 3600, (gate, count)

    # the copy without its latch, on the same enables: the copy's assertion fails at every edge that
    # the latch would have held back, and at no other
    copy = latchless_gate(tmp_path)
    result, output, found, latchless_edges = run_to_end(simulator, copy, tmp_path / "latchless")
    # A gate without its latch also cuts pulses short, which the check at a pulse's end reports.
    lines = {(Path(path).name, int(number)) for path, number, _ in found}
    assert (copy.name, assertion_line(copy)) in lines, found[:5]
    assert lines <= {(copy.name, assertion_line(copy)), (copy.name, assertion_line(copy, "assert final"))}, found[:5]
    found = [entry for entry in found if int(entry[1]) == assertion_line(copy)]
    fired = {gate: sum(1 for _, _, instance in found if instance == gate) for gate in ALL_GATES}
    extra = {gate: latchless_edges[gate] - latch_edges[gate] for gate in ALL_GATES}
    assert fired == extra, (fired, extra)
    assert {gate for gate in ALL_GATES if fired[gate]} == GLITCHING, fired


@pytest.mark.parametrize("simulator", sorted(SIMULATORS))
def test_assertion_fires_on_a_gate_that_cuts_pulses_short(simulator, tmp_path):
    # An enable that falls while the clock is high ends the copy's pulse early: only the check at the
    # pulse's end sees it, and it must fire in the gates whose enables fall in the high phase.
    copy = runt_gate(tmp_path)
    result, output, found, _ = run_to_end(simulator, copy, tmp_path / "runt")
    final_line = assertion_line(copy, "assert final")
    assert {int(number) for _, number, _ in found} <= {assertion_line(copy), final_line}, found[:5]
    runts = {instance for _, number, instance in found if int(number) == final_line}
    assert runts >= {"u_edge_flop", "u_after_rise"}, found[:5]
    assert not runts & {"u_low"}, found[:5]
