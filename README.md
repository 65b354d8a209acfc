# Fandango-FMW

Fandango-FMW is the fabric memory-window store engine of a four-rail NIC. Host stores of 16
bytes arrive on a valid/ready port, are mapped through a window table, combined by 64-byte line
in a 4-way, 64-set directory held in SRAM, and leave as puts of a whole line with its byte mask
on one of four 200 Gb/s rails, framed as three 256-bit flits with a CRC-32. Fences flush a
window and complete when every put of it has been acknowledged. From release 1.3 a register
steers new lines away from rails that are out of service. The design is ASAP7 at a core clock of
1.0625 GHz, in two levels: the top `fmw_top` with its 22 SRAM macros, and the hardened partition
`fmw_port`, placed four times (one per rail).

![fmw_top floorplan of release 1.3](doc/images/fmw_top_eco_floorplan.png)

*The top of release 1.3 with its wiring hidden: the 22 SRAMs as word pairs in a row along the
north edge (green), the register band below them, the four `fmw_port` partitions along the south
edge (red) and the register strip under them, from the release run of commit b082903. The routed
pictures are `doc/images/fmw_top_eco_final.png`, `doc/images/fmw_top_final.png` (release 1.2) and
`doc/images/fmw_port_final.png`.*

**Status: not signed off.** Release 1.3 is the design for a chip: release 1.2's routed top with
the rail-enable change applied as an ECO (sign-off configuration `fmw_top-eco`). In the release
run the partition `fmw_port` passes its whole sign-off run (SIGNOFF PASS). The ECO's top passes
every check of its sign-off run and misses one goal, the scattered-store throughput (855.2
against 1,040 M puts/s), so its verdict is SIGNOFF OPEN, as is release 1.2's own top, which the
same run rebuilds unchanged. The throughput goal was attempted three times and stands in
`signoff/pending` with its best figure and cause. Every own check passes at all three levels, but
`make signoff` itself ended with an error: two makes ran side by side and raced on a stamp file,
which stopped the top's clock-tree check before it measured anything. Run again alone on the same
layout, that check passed with the figures of release 1.2, and commit 11a43a2 orders the steps so
that only one make walks the stamps.

## Releases

Each release is a commit of this repository's main branch, and no tag is needed. A release is
built by checking out its design commit into a clean folder, linking `build/` to an empty folder,
and running `make signoff` (add `SIGNOFF_FLAGS=--record` to record the figures) and then `make
handoff doc-pictures`. Later commits of each release change documents and records only.

| Release | Design commit | Design | Verdicts of its release run | Run record |
|---|---|---|---|---|
| 1.3 | b082903 (build with 11a43a2) | release 1.2 with the rail enables, as an ECO on its routed top | `fmw_port` PASS, `fmw_top` OPEN, `fmw_top-eco` OPEN (throughput) | "Release 1.3: the rail enables as an ECO on release 1.2" |
| 1.2 | 4ac14d6 | the word-pair SRAM row at 56% utilization | `fmw_port` PASS, `fmw_top` OPEN (throughput) | "Release 1.2 run" |
| 1.1 | c0ae494 | the bank halves at 44%, partition hold from sign-off's extraction | `fmw_port` PASS, `fmw_top` OPEN (throughput, die area) | "Release 1.1 run" |
| 1.0 | 13bef5b | the first signed partition | `fmw_port` PASS, `fmw_top` OPEN (throughput, die area) | "Shift-mode clock window, partition re-hardening and the release run" |

## Release 1.3

Release 1.3 adds the register `RAIL_ENABLE` at 0x414, which steers new lines away from a rail
that is out of service (interface document, sections "Rail enables" and "Taking a rail out"). It
was reviewed before its patch was written (design review, section "Review of the rail enables").
The frozen design is release 1.2: its RTL, testbench, constraints and flow stay as they were, and
make rebuilds its database. The change is the patch `eco/rail_enable.patch` to the RTL, the
reference model and the testbench, which make applies to a copy, and an ECO stage on release 1.2's
routed top (`eco/eco.mk`, `scripts/eco_cones.py`, `flow/fmw_top_eco/`). The ECO's sign-off
configuration `signoff/fmw_top-eco.toml` includes the top's locked limits unchanged, with a
`[frozen]` table against release 1.2's final layout (ports, pins, pin order, outline, placement and
clock tree) and two goals of its own. The figures come from one `make signoff
SIGNOFF_FLAGS=--record` and one `make handoff doc-pictures` from a clean checkout (run record
"Release 1.3: the rail enables as an ECO on release 1.2"). That run began on commit b4e37ff, and
its checkout moved on to b082903 during the top's sign-off run, before the ECO stage read its
scripts. The two commits differ only in the ECO's repair target in `flow/fmw_top_eco/`, which no
earlier stage reads.

- Changed since 1.2: the register file gains `RAIL_ENABLE` (reset value 0xF, set by a core reset
  and kept by `presetn` alone), and a new line's rail passes a 4:1 select in I3 among four
  replacement rails computed from the register, so that only the select follows the late product
  bits. The rail enables' answer is selected in the APB slave in front of its held answer, which
  the patch keeps as nets of their own, so that the old data pin of each answer register is a cut
  point of the ECO. Seven registers change and four are added. The ECO copies their new cones
  into the routed top (30 cells on 21 start nets, no cell removed), places them beside their
  loads with every start cell locked, routes them incrementally, times them on the top's sign-off
  parasitics, and on the routed layout gives 19 start cells another flavor or a size of the
  same footprint, and adds 235 buffers where the router's detours slowed nets or stretched slews.
- Gained: firmware can take a rail out of service for new lines. The ECO adds 281 cells (goal
  at most 671, 1% of the top's 67,141 placed cells) and moves no start cell (goal 0), and the
  `[frozen]` table passes with the four new registers as its only exceptions.
- Open: throughput 855.2 M puts/s against 1,040, as in 1.2. With one rail disabled the scattered
  workload drains 525.3 M puts/s, since the disabled rail's whole share moves to the next rail,
  which then carries half the puts (interface document, section "Taking a rail out").
- Thin margins: the ECO's top signs off at +3.6 ps of setup (+8.3 ps in 1.2) and +4.4 ps
  of hold. Its worst setup path runs through the register file's read logic, beside the new
  wires, where the router's detours cost slack that the flavors and buffers of the routed repair
  won back only in part. The flow's own timing of the final layout reads +10.4 ps.
- Run times on the build machine: `make signoff` took 102.7 minutes (exit 2, from the race
  above) and `make handoff doc-pictures` 10.8 more (exit 0). The test command (`.ci/run` with an
  empty HOME) passed on commit 11a43a2 in 11.8 minutes, beside the end of the release run.

## Release 1.2

Release 1.2 is the design of commit 4ac14d6. Its figures come from one `make signoff
SIGNOFF_FLAGS=--record` and one `make handoff doc-pictures` from a clean checkout of that commit
with an empty build folder (run record "Release 1.2 run"). Release 1.3 rebuilds it unchanged as
the start of its ECO.

- Changed since 1.1: the top's default floorplan is the word-pair row at 56% utilization, which
  the fourth attempt routed clean but whose clock trees missed their limits. The fifth attempt
  found the cause: the tree builder clustered the clock pins of the strip under the partitions
  with the band's registers, and branches ran down over a partition and up again. The strip's
  clock pins now hang on a branch of their own, with a root beside the tree's root, chains down
  the partition gaps and leaves whose delays and flavors are chosen on extracted wires (run
  record "Top level: fifth attempt at 56% utilization"). The ECO sizes a strip leaf buffer whose
  registers see over 60 ps of clock slew (commits 4286a4c and 4ac14d6, after a first pass on
  commit 545972c failed sign-off's clock slew at one leaf). The bank halves at 44% stay as the
  setting `top_floorplan banks` in `flow/fmw_top/setup.tcl`.
- Gained: the top's die from 62,572 to 52,667 um² (goal 53,200) and its utilization at the start
  of placement from 42.86% to 56.72% (target 56%), with the clock figures within their limits
  (insertion 344.1 ps, skew 40.4 ps, 72.0 ps across the levels) and the IR drop down from 1.69%
  to 1.37%.
- Open: throughput 855.2 M puts/s against 1,040.
- Thin margins: the top's setup is +8.3 ps (+43.1 ps in 1.1) and its hold +4.3 ps; its own
  clock insertion is 344.1 ps against 350 ps; the partition's hold is +1.0 ps. At the top the
  flow's final timing reads 4.6 ps of setup and 1.6 ps of hold more than sign-off, so the flow's
  figure is the optimistic one there. The strip's clock branch is balanced by a calibrated
  allowance for what routing adds and by the ECO's choice of flavors; the one leaf buffer that the
  ECO sized was moved 60 um by legalization, with nothing in the ECO to bound such a move. On
  sign-off's parasitics the top's insertion reads 346.5 ps, not 344.1.
- Run times on the build machine: `make signoff` took 68.9 minutes and `make handoff
  doc-pictures` 6.8 more; the test command (`.ci/run` with an empty HOME) passed on commit
  1154a17 in 7.2 minutes.

## Release 1.1

Release 1.1 is the design of commit c0ae494, and it is still built from that commit. Its figures come from one `make signoff SIGNOFF_FLAGS=--record` and one `make
handoff doc-pictures` from a clean checkout of that commit (run record "Release 1.1 run"):
`fmw_port` SIGNOFF PASS (setup +6.5 ps, hold +1.0 ps) and `fmw_top` SIGNOFF OPEN on the
throughput and die-area goals, with the top's bank halves at 42.86% utilization in a 62,572 um²
die.

- Changed since 1.0: the partition's ECO and final timing take the early side from the same
  extraction as sign-off, so the flow's hold figure is the pessimistic one and the partition
  signs off at +1.0 ps of hold (was +0.2); the place-and-route tool's own commands, options and
  messages stand in `tools/` as named steps; hold buffers are attributed on the routed layouts at
  FF in both modes; each level's hand-off carries the SDC lines that timing it from its Liberty
  views needs, and the read-back checks them; the utilization check judges the specification's
  figure itself; the test command runs its checks side by side.
- Fourth attempt at 56%: the router's 2,562 markers at the SRAM pins came from the phase of the
  pins against the M3 and M5 tracks. With the pin edges moved, the word-pair row at 56.7% routed
  with no marker in a 52,667 um² die, but no run held the clock insertion and skew limits
  together with the IR share, so 1.1 kept the bank halves (run record "Top level: fourth attempt
  at 56% utilization").
- Run times on the build machine: `make signoff` took 77.7 minutes and `make handoff` 7 more; the
  test command (`.ci/run` with an empty HOME) passed on commit b56e986 in 6.7 minutes, with the three lanes of its checks side by side (21.9 minutes on commit 13bef5b, one check after another).

## Release 1.0

Release 1.0 is the design of commit 13bef5b, whose release record is commit 8f81f2a. It is
still built from commit 13bef5b. Its sign-off gave `fmw_port` SIGNOFF PASS (setup +6.9 ps,
hold +0.2 ps) and `fmw_top` SIGNOFF OPEN on the same two goals, with the top's utilization at
43.13% and its die at 62,330 um² (run record "Shift-mode clock window, partition re-hardening
and the release run"). Its test command took 21.9 minutes.

## Targets and results

Every figure is from the release run of commit b082903, which rebuilt release 1.2's levels
unchanged, unless a row names another. Figures that involve an SRAM rest on its typical-only views
and are estimates.

| Target | Specification | fmw_port | fmw_top, release 1.2 | fmw_top-eco, release 1.3 |
|---|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | +6.5 ps | +8.3 ps | +3.6 ps |
| Hold, SS/TT/FF, both modes | met | +1.0 ps | +4.3 ps | +4.4 ps |
| Hold buffers | 8% partition, 10% top | 6.83% (crossing 5.62, scan 1.11, other 0.09) | 3.20% (crossing 1.45, scan 1.48, macro 0, other 0.27) | 3.19% (crossing 1.44, scan 1.48, macro 0, other 0.26) |
| Skew within a domain | 80 ps | 12.2 ps core, 15.2 ps port | 40.4 ps core_clk, 6.1 ps pclk | 40.6 ps core_clk, 6.0 ps pclk |
| Skew, core_clk top to partitions | 100 ps | n/a | 72.0 ps | 72.0 ps |
| Insertion delay | 350 ps; 595 ps into partitions | 271.5 ps core, 277.4 ps port | core_clk 344.1 ps, pclk 301.2 ps; 375.7 ps into partitions | core_clk 344.4 ps, pclk 301.4 ps; 375.8 ps into partitions |
| SRAM clock lead | 40 to 60 ps | n/a | 45.4 to 55.4 ps | 45.2 to 55.4 ps |
| SLVT share | at most 28% | 0.66% | 7.70% | 7.71% |
| Static IR drop | 1% partition, 2% top | 0.24% VDD, 0.26% VSS | 1.37% VDD, 1.29% VSS | 1.37% VDD, 1.28% VSS |
| Utilization at start of placement | 62% partition, 56% top | 63.67% (69.61% final) | 56.72% (57.66% final) | 56.72%, release 1.2's placement (57.74% final) |
| Die area | 5,380 um² partition, 53,200 um² top | 5,374 um² | 52,667 um² | 52,667 um² |
| Routing, DRC, LVS | clean | clean | clean | clean |
| Scan shift through every chain | pass | pass | pass | pass |
| Four-state reset check | no unknown control output | pass | pass | pass |
| Flat timing across the levels | met | pass (setup +1.9 ps, hold +2.0 ps) | pass (setup +12.2 ps, hold +4.1 ps, both modes) | pass (setup +10.4 ps, hold +4.1 ps, both modes) |
| Latency, store to line store | 8 core cycles | n/a | 6 cycles (RTL assertion) | 6 cycles (RTL assertion) |
| Throughput, scattered stores | 1,040 M puts/s | n/a | 855.2 M puts/s (missed) | 855.2 M puts/s (missed) |
| Throughput, rail cycling | line rate 1,041.7 | n/a | 1,041.8 M puts/s | 1,041.8 M puts/s |
| Cells | planned from the measured sizes | 13,758 synthesized, 19,035 placed | 46,001 own, synthesized; 67,141 placed | 67,422 placed |
| ECO: start cells moved | 0 (the ECO's goal) | n/a | n/a | 0 |
| ECO: cells added | at most 1% of 67,141 (the ECO's goal) | n/a | n/a | 281 (0.42%) |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed exceptions | n/a | n/a | pass, with the four new registers as clock-tree sinks |

The ECO removes no cell and changes the flavor or size of 19 start cells in place (sign-off's
figure `cells_resized`), and the router reroutes 1,394 nets (`nets_rerouted`). The frozen table
names only the four new registers, since the sign-off command fails an exception that matches no
change, and a resized cell is none under the kept items (run record "Release 1.3: the rail enables
as an ECO on release 1.2"). With rail 2 disabled the workload drains 525.3 M puts/s (not a target).
The power figure of the ECO's top, 255.2 mW, comes from the workload with rail 2 disabled, which
sign-off takes as the activity run since it prints a drain figure and shares a run with the
vectors; release 1.2's 260.5 mW comes from the four-rail workload.

Utilization is judged on the placed layout and reported on the final one as well. Placed cells are
standard cells without fill, decap and tap cells, counted on the final layouts. Flat timing runs
in the place-and-route tool on both levels' netlists and parasitics, with the partition's clock
exceptions.

The scattered-store target is out of reach with any victim pool that fits (a queueing estimate
gives 1,035 M puts/s even at 256 entries); the run records on throughput give the curve and the
two further attempts, which reach 933 and 980 M puts/s in the model and were not taken into the
RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM macros' behavioral models |
| `tb/` | the self-checking top-level testbench (12 runs) of release 1.2 |
| `eco/` | release 1.3: the rail-enable patch to the RTL, the model and the testbench, and the make rules of the ECO's stage, views and GDS |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | SDC for each level in the functional and scan-shift modes, and the lines that a chip adds to time a level from its Liberty views |
| `flow/` | the flow scripts of each level (setup, floorplan, power grid, placement, clock trees, routing, ECO, views), and in `flow/fmw_top_eco/` the ECO of release 1.3 |
| `tools/` | the tool layer: synthesis script, tool command lines, equivalence job, versions |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the own checks |
| `scripts/` | the project's own checks (floorplan, clock tree, hold buffers, SLVT, utilization, scan shift, reset, flat timing) and the ECO's cone script |
| `doc/` | specification, interface, design review, protocol models, integration notes, verification plan |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | tests of the model and the scripts, with their inputs in `tests/cases/` |

## Building and testing

The installed tools needed are the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is the output folder;
make it a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make test` | the test command: model and script tests, the testbenches of release 1.2 and of the ECO with coverage and mutants through the sign-off command, the partition's flow through placement with its floorplan check and equivalence, and the early constraint check of both levels, run side by side within 15 cores. The top's early check reads its synthesized netlist and the partition's views, so CI routes the partition too |
| `make model` | the Murphi models (outside CI) |
| `make fmw_port-final fmw_port-views` | the partition to GDS and its LEF and Liberty views |
| `make fmw_top-gds fmw_top-picture` | the top to GDS, with its pictures |
| `make eco-sources` | the patched copy of the RTL, model and testbench in `build/fmw_top_eco/src/` |
| `make fmw_top_eco-gds fmw_top_eco-views` | the ECO's top from release 1.2's routed top, to GDS, with its views |
| `make own-checks LEVEL=fmw_port` | the own checks of one level (`fmw_port`, `fmw_top` or `fmw_top_eco`) |
| `make signoff` | every level from a clean checkout (the partition, release 1.2's top, the ECO's top), the sign-off command and the own checks; it ends with an error if the sign-off command fails a level or an own check fails (an open goal alone does not stop it) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and records every level's figures in `runs/signoff.csv` (a release run) |
| `make doc-pictures` | the small copies of the layout pictures in `doc/images/` |

## Hand-off views

`make handoff` makes every file below from the final layouts, in `build/handoff/fmw_port/`,
`build/handoff/fmw_top/` (release 1.2) and `build/handoff/fmw_top_eco/` (release 1.3, the top for a
chip, under the same file names as `fmw_top`'s, built by the `fmw_top_eco` targets), and reads each
view back with a tool that uses it. The last column
names the target that builds a view before `make handoff` copies it. The integration notes give
the corners, the modes and what each read-back checks.

| View | fmw_port | fmw_top | Built by |
|---|---|---|---|
| GDS | `fmw_port.gds` | `fmw_top.gds`, partitions merged | `make fmw_port-gds`, `make fmw_top-gds` |
| LEF abstract | `fmw_port.lef` | `fmw_top.lef` | `make fmw_port-views`, `make fmw_top-views` |
| Liberty, functional mode | `fmw_port_{ss,tt,ff}.lib` | `fmw_top_{ss,tt,ff}.lib` | `make fmw_port-views`, `make fmw_top-views` |
| Liberty, shift mode | n/a | `fmw_top_shift_{ss,tt,ff}.lib` | `make fmw_top-views` |
| Routed netlist, with scan | `fmw_port.v` | `fmw_top.v` | `make fmw_port-final`, `make fmw_top-eco` |
| Synthesized netlist | `fmw_port.synth.v` | `fmw_top.synth.v`, the one its floorplan started from | `make fmw_port-synth`, `make fmw_top-floorplan` |
| SPEF, one for every corner | `fmw_port.spef` | `fmw_top.spef` | `make fmw_port-final`, `make fmw_top-eco` |
| SDC | `fmw_port.{func,shift}.sdc` | `fmw_top.{func,shift}.sdc` | committed in `constraints/` |
| SDC lines for timing from the Liberty views | `fmw_port.{func,shift}.views.sdc` | `fmw_top.{func,shift}.views.sdc` | committed in `constraints/` |
| Shift-mode clock window | `fmw_port.shift_clock_window.txt` | n/a | committed in `constraints/` |
| Hold buffers by cause | `hold_buffers.rpt` | `hold_buffers.rpt` | `make handoff` |
| Read-back results | `read_back/*.pass` | `read_back/*.pass` | `make handoff` |
