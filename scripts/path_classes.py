#!/usr/bin/env python3
"""Classes of failing setup endpoints, from a path report of scripts/path_report.tcl or of
scripts/flat_timing.tcl (PATH_REPORT): for each class the count of failing endpoints, the worst
slack and the total negative slack,
and its worst path split into macro, hold buffer, other cell, wire, clock skew, uncertainty and budget.

    python3 scripts/path_classes.py REPORT [REPORT ...] [--csv FILE] [--rst]

The report must hold OpenSTA's full format with input pins; a path that can't be read
fails the script, and so does a report without a single path.
"""
import argparse
import csv
import re
import sys
from dataclasses import dataclass, field

HOLD_CELLS = re.compile(r"^HB\d")
MACRO_CELLS = re.compile(r"^(fakeregfile_\w+|fmw_port)$")
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])?\s*(\S+)\s*(?:\((\S+)\))?\s*$")
POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_PIN = re.compile(r"^\s*(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
EVENT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*?)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")

# (class, rule on the start and end names), first match wins; names are flat, with "/" between
# an instance and its pin, and "." inside a flattened module's names.
CLASSES = [
    ("partition link inputs (budget)", lambda s, e, sc, ec: s.startswith("port:link_")),
    ("port budget: host", lambda s, e, sc, ec: s.startswith("port:host_") or e.startswith("port:host_")),
    ("port budget: rail", lambda s, e, sc, ec: s.startswith("port:rail") or e.startswith("port:rail")),
    ("port budget: APB", lambda s, e, sc, ec: s.startswith("port:apb_") or e.startswith("port:apb_")),
    ("partition link outputs (budget)", lambda s, e, sc, ec: e.startswith("port:link_")),
    ("port budget: scan and other ports", lambda s, e, sc, ec: s.startswith("port:") or e.startswith("port:")),
    ("victim pool to the link", lambda s, e, sc, ec: "u_pool" in s and ("u_port" in e or "u_link_tx" in e)),
    ("top to partition link inputs", lambda s, e, sc, ec: "u_port" in e and "u_port" not in s),
    ("partition to top (acks, credits)", lambda s, e, sc, ec: "u_port" in s and "u_port" not in e),
    ("APB answer", lambda s, e, sc, ec: "u_apb" in e),
    ("multiply-high (the I3 products and their sum)", lambda s, e, sc, ec: "product" in e or "product" in s),
    ("I3 tag compare and way choice", lambda s, e, sc, ec: "u_directory" in e and ("u_tag" in s or "i3_" in s)),
    ("window match", lambda s, e, sc, ec: "u_window_match" in s or "u_window_match" in e),
    ("SRAM write pins", lambda s, e, sc, ec: bool(MACRO_CELLS.match(ec or "")) and ec != "fmw_port"),
    ("SRAM read pins", lambda s, e, sc, ec: bool(MACRO_CELLS.match(sc or "")) and sc != "fmw_port"),
]


def unit(name):
    """The module path of an instance or register name, two levels deep."""
    base = name.split("/")[0]
    parts = re.split(r"[./]", base.lstrip("\\"))
    mods = [p for p in parts if p.startswith("u_")]
    return ".".join(mods[:2]) if mods else "(top)"


@dataclass
class Path:
    start: str = ""
    start_port: bool = False
    end_port: bool = False
    end: str = ""
    group: str = ""
    slack: float = None
    start_cell: str = ""
    end_cell: str = ""
    macro: float = 0.0
    hold: float = 0.0
    cell: float = 0.0
    wire: float = 0.0
    launch_clock: float = 0.0
    capture_clock: float = 0.0
    crpr: float = 0.0
    uncertainty: float = 0.0
    setup: float = 0.0
    external: float = 0.0
    period: float = 0.0
    points: list = field(default_factory=list)
    steps: int = 0

    @property
    def skew(self):
        return self.capture_clock + self.crpr - self.launch_clock


def parse(text, source):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        p = Path()
        p.start = block.split("\n", 1)[0].split()[1]
        m = re.search(r"^Endpoint: (\S+)", block, re.M)
        g = re.search(r"^Path Group: (\S+)", block, re.M)
        if not m or not g:
            raise SystemExit(f"FAIL: {source}: a path without endpoint or group after {p.start}")
        p.end, p.group = m.group(1), g.group(1)
        head = block.split("Path Group:", 1)[0]
        p.start_port = "(input port" in head.split("Endpoint:", 1)[0]
        p.end_port = "(output port" in head.split("Endpoint:", 1)[1]
        body = block.split("---\n", 1)
        if len(body) < 2:
            raise SystemExit(f"FAIL: {source}: no table in the path to {p.end}")
        side = "launch"
        first_point = True
        last_point_cell = None
        for raw in body[1].split("\n"):
            if not raw.strip() or raw.startswith("---"):
                continue
            s = SLACK.match(raw)
            if s:
                p.slack = float(s.group(1))
                break
            if "data arrival time" in raw:
                side = "capture"
                continue
            if "data required time" in raw:
                continue
            p.steps += 1
            pm = POINT.match(raw)
            if pm:
                incr, pin, cellname = float(pm.group(1)), pm.group(4), pm.group(5)
                inst = pin.rsplit("/", 1)[0] if "/" in pin else ""
                if side == "launch":
                    if first_point:
                        p.start_cell = cellname
                        first_point = False
                        # clock pin of the launch register, or an input port
                        p.cell += incr if "/" in pin else 0.0
                        if "/" not in pin:
                            p.external += incr
                        last_point_cell = (inst, cellname)
                        continue
                    p.points.append((pin, cellname, incr))
                    if "/" not in pin:
                        p.wire += incr  # output port: the wire to it
                    elif last_point_cell and inst == last_point_cell[0]:
                        if MACRO_CELLS.match(cellname):
                            p.macro += incr
                        elif HOLD_CELLS.match(cellname) or inst.startswith("hold"):
                            p.hold += incr
                        else:
                            p.cell += incr
                    else:
                        p.wire += incr
                    last_point_cell = (inst, cellname)
                    p.end_cell = cellname
                else:
                    p.capture_clock += incr  # the capture register's clock pin
                continue
            if CLOCK_PIN.match(raw):
                continue  # the capture register's clock pin, with no delay of its own
            em = EVENT.match(raw)
            if not em:
                raise SystemExit(f"FAIL: {source}: unread line in the path to {p.end}: {raw!r}")
            incr, what = float(em.group(1)), re.sub(r"^[\^v]\s+", "", em.group(3))
            if what.startswith("clock ") and "edge" in what:
                if side == "capture":
                    p.period = incr
            elif what.startswith("clock network delay"):
                if side == "launch":
                    p.launch_clock += incr
                else:
                    p.capture_clock += incr
            elif what == "clock uncertainty":
                p.uncertainty += incr
            elif what == "clock reconvergence pessimism":
                p.crpr += incr
            elif what in ("library setup time", "library recovery time"):
                if MACRO_CELLS.match(p.end_cell or ""):
                    p.macro += -incr
                else:
                    p.setup += -incr
            elif what in ("input external delay", "output external delay"):
                p.external += incr if side == "launch" else -incr
            elif what.startswith("time borrowed") or what.startswith("clock gating"):
                p.setup += -incr
            elif what in ("max_delay", "path delay"):
                p.period = incr
            else:
                raise SystemExit(f"FAIL: {source}: unknown step {what!r} in the path to {p.end}")
        if p.slack is None:
            raise SystemExit(f"FAIL: {source}: no slack in the path to {p.end}")
        parts = (p.period + p.skew + p.uncertainty - p.external - p.macro - p.hold - p.cell - p.wire - p.setup)
        # every step is rounded to 0.1 ps in the report
        if abs(parts - p.slack) > 0.05 * (p.steps + 1):
            raise SystemExit(f"FAIL: {source}: the parts of the path to {p.end} give {parts:.1f} ps, not its slack {p.slack:.1f}")
        paths.append(p)
    if not paths:
        raise SystemExit(f"FAIL: {source}: no path")
    return paths


def classify(p):
    for name, rule in CLASSES:
        start = ("port:" if p.start_port else "") + p.start
        end = ("port:" if p.end_port else "") + p.end
        if rule(start, end, p.start_cell, p.end_cell):
            return name
    return f"other: {unit(p.start)} to {unit(p.end)}"


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("reports", nargs="+")
    ap.add_argument("--csv")
    ap.add_argument("--rst", action="store_true")
    a = ap.parse_args()
    classes = {}
    for report in a.reports:
        for p in parse(open(report).read(), report):
            classes.setdefault(classify(p), []).append(p)
    rows = []
    for name, ps in sorted(classes.items(), key=lambda kv: min(x.slack for x in kv[1])):
        w = min(ps, key=lambda x: x.slack)
        failing = [x for x in ps if x.slack < 0]
        rows.append({
            "class": name, "count": len(failing), "worst_ps": w.slack, "total_ps": sum(x.slack for x in failing),
            "macro_ps": w.macro, "hold_buffer_ps": w.hold, "cell_ps": w.cell + w.setup, "wire_ps": w.wire, "skew_ps": w.skew,
            "uncertainty_ps": w.uncertainty, "budget_ps": w.external, "worst_start": w.start, "worst_end": w.end,
        })
    total = sum(r["count"] for r in rows)
    print(f"failing endpoints: {total} of {sum(len(ps) for ps in classes.values())} reported")
    fmt = "{class:45s} {count:6d} {worst_ps:8.1f} {total_ps:10.1f} | macro {macro_ps:6.1f} hold buffers {hold_buffer_ps:6.1f} cell {cell_ps:6.1f} wire {wire_ps:6.1f} skew {skew_ps:6.1f} unc {uncertainty_ps:6.1f} budget {budget_ps:6.1f}"
    for r in rows:
        print(fmt.format(**r))
        print(f"    {r['worst_start']} -> {r['worst_end']}")
    if a.csv:
        with open(a.csv, "w", newline="") as f:
            w = csv.DictWriter(f, fieldnames=list(rows[0].keys()) if rows else ["class"])
            w.writeheader()
            w.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
