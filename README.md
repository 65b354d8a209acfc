# Fandango-FMW

Fandango-FMW is the fabric memory-window store engine of a four-rail NIC. Host stores of 16
bytes arrive on a valid/ready port, are mapped through a window table, combined by 64-byte line
in a 4-way, 64-set directory held in SRAM, and leave as puts of a whole line with its byte mask
on one of four 200 Gb/s rails, framed as three 256-bit flits with a CRC-32. Fences flush a
window and complete when every put of it has been acknowledged. From release 1.3 a register
steers new lines away from rails that are out of service. The design is ASAP7 at a core clock of
1.0625 GHz, in two levels: the top `fmw_top` with its 22 SRAM macros, and the hardened partition
`fmw_port`, placed four times (one per rail).

![fmw_top floorplan of release 1.5](doc/images/fmw_top_metal_floorplan.png)

*The top of release 1.5 with its wiring hidden: the 22 SRAMs as word pairs in a row along the
north edge (green), the register band below them, the four `fmw_port` partitions along the south
edge (red) and the register strip under them, from the release run of commit a8439ec. The routed
pictures are `doc/images/fmw_top_metal_final.png` (release 1.5), `doc/images/fmw_top_spares_final.png`
and `doc/images/fmw_top_spares_groups.png` (release 1.4, with its spare groups marked),
`doc/images/fmw_top_eco_final.png` (release 1.3), `doc/images/fmw_top_final.png` (release 1.2) and
`doc/images/fmw_port_final.png`.*

**Status: not signed off.** Release 1.5 is the design for a chip: release 1.4's top with the even
rail spread wired in metal onto its spare cells (sign-off configuration `fmw_top-metal`). Release
1.4 is release 1.3's routed top with 48 groups of spare cells in free sites (`fmw_top-spares`). In
the release run of commit a8439ec the partition `fmw_port` passes its whole sign-off run (SIGNOFF
PASS). Both new tops pass every check of their sign-off runs, their `[frozen]` checks and their
other goals included, and miss one goal, the scattered-store throughput (855.2 against 1,040 M
puts/s), so their verdict is SIGNOFF OPEN. The throughput goal was attempted three times and stands
in `signoff/pending` with its best figure and cause. Every own check passes on the partition and on
both new tops, and `make signoff` ended with exit 0. Release 1.5's setup margin at sign-off is
+0.1 ps.

## Releases

Each release is a commit of this repository's main branch, and no tag is needed. A release is
built by checking out its design commit into a clean folder, linking `build/` to an empty folder,
and running `make signoff` (add `SIGNOFF_FLAGS=--record` to record the figures) and then `make
handoff doc-pictures`. Later commits of each release change documents and records only. From
release 1.4, `make signoff` builds every level in order (the partition, release 1.2's top, the 1.3
ECO, the 1.4 spare stage and the 1.5 metal stage) and signs off `fmw_port`, `fmw_top-spares` and
`fmw_top-metal` with every own check of both new tops. `make signoff SIGNOFF_OLDER=1` also signs
off `fmw_top` and `fmw_top-eco` with their own checks; without it their figures stay from their
own release runs (releases 1.2 and 1.3 below).

| Release | Design commit | Design | Verdicts of its release run | Run record |
|---|---|---|---|---|
| 1.5 | a8439ec | release 1.4 with the even rail spread, as a metal-only ECO on its spare cells | `fmw_port` PASS, `fmw_top-spares` OPEN, `fmw_top-metal` OPEN (throughput) | "Releases 1.4 and 1.5: spare cells and the even rail spread" |
| 1.4 | a8439ec | release 1.3 with 48 spare-cell groups in free sites of its routed top | as 1.5, from the same run | "Releases 1.4 and 1.5: spare cells and the even rail spread" |
| 1.3 | b082903 (build with 11a43a2) | release 1.2 with the rail enables, as an ECO on its routed top | `fmw_port` PASS, `fmw_top` OPEN, `fmw_top-eco` OPEN (throughput) | "Release 1.3: the rail enables as an ECO on release 1.2" |
| 1.2 | 4ac14d6 | the word-pair SRAM row at 56% utilization | `fmw_port` PASS, `fmw_top` OPEN (throughput) | "Release 1.2 run" |
| 1.1 | c0ae494 | the bank halves at 44%, partition hold from sign-off's extraction | `fmw_port` PASS, `fmw_top` OPEN (throughput, die area) | "Release 1.1 run" |
| 1.0 | 13bef5b | the first signed partition | `fmw_port` PASS, `fmw_top` OPEN (throughput, die area) | "Shift-mode clock window, partition re-hardening and the release run" |

## Release 1.5

Release 1.5 spreads the new lines of a disabled rail evenly over the enabled rails: with n rails
enabled (1 to 3), a new line takes the k-th enabled rail in ascending order, k = floor(n * x / 256),
where x is the top byte of the multiply-high product (interface document, section "Rail
enables"). With the mask at 0 or 0xF the rail is the hashed one, as in release 1.3. The change was
reviewed before its patch was written (design review, section "Release 1.5: even rail spread").
It is the patch `eco/rail_spread.patch` to the RTL, the reference model and the testbench, applied
after `eco/rail_enable.patch` to a copy of the frozen sources, and a metal-only ECO stage on
release 1.4's routed top (`eco/metal.mk`, `eco/spread.mk`, `flow/fmw_top_metal/`,
`scripts/assign_spares.py`).

- Changed since 1.4: the decode of `RAIL_ENABLE` (the enabled rails in order, the three-rail flag
  and the hashed-rail flag) is registered in eight spare scan flops, loaded in every cycle, so a
  write to 0x414 applies from the edge after the documented one (interface document). After the
  product bits only a compare of `p[30:24]` and two selects remain. The cones, mapped onto the
  spare masters alone, take 95 spares: 66 gates, the 8 flops and 21 strong buffers that keep the
  new loads off late start nets, a mean 3.4 um and at most 25.3 um from their target points,
  between a gate's fan-in and fan-out or beside a buffer's driver (`spare_assignment.txt`). Nine gates of release 1.3's rail choice drive
  nothing any more and stay in place with their inputs tied, as new spares. The ECO touches 162
  nets, routes 169 with every other net's wires held, and changes only M1 to M7 and V1 to V6.
- Gained: with rail 2 disabled the scattered workload drains 701.9 M puts/s (release 1.3:
  525.3; bound 3 x 260.4 = 781, or 775 with the 86/256 share of the lowest enabled rail), and each
  enabled rail's share is within 1/256 of 1/n for every mask (testbench). The `[frozen]` check
  keeps ports, pins, pin order, outline, base layers and clock tree against release 1.4, with the
  eight spare flops as the only new clock sinks. No cell is added or moved (goals 0 and 0), and
  the router reroutes 177 nets (goal at most 202).
- Open: throughput 855.2 M puts/s against 1,040, as in 1.2. The eight decode flops stay outside
  the scan chains, so the decode is not scan-testable. The partition has no spare cells. The
  `[frozen]` table's `layers` names the layers that stay (V7, M8, V8 and M9), not the thirteen that
  the ECO changes, because the check keeps the wires of the layers that it names; the changed masks
  stand in the integration notes, section "Spare cells and metal-only revisions".
- Thin margins: setup at sign-off +0.1 ps (release 1.4: +2.9 ps), on the register file's read
  path to `u_apb.answer_data[23]`, on which the ECO routes no net; what costs it 2.8 ps was not
  traced further. The rail path itself has +23.5 ps on release 1.4's sign-off parasitics.
  The directory's node bits `i4_entry[40]` to `[54]` lose about 42 ps to the new loads on their
  start nets, down to 7.4 ps at `i4_entry[54]`.
- Sign-off's equivalence reads the patched RTL's synthesis with release 1.4's register names where
  only the synthesis's cell-type suffix differs (`scripts/keep_register_names.py`, 33 registers),
  since with the eight spare flops also to pair it left the renamed `u_apb.answer_error` unpaired.
- Run times on the build machine: see release 1.4.

## Release 1.4

Release 1.4 places 48 groups of spare cells in free sites of release 1.3's routed top, so that a
change after tape-out can be made in metal alone (specification, section "Spare cells"). A group
holds two INVx2, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x2, XOR2x1, XNOR2x1 and two
BUFx4f in SLVT, one SDFHx2 in RVT, and two TIELOx1 that tie its inputs low; its outputs are open and
its flop is unclocked and outside the scan chains. The stage (`eco/spares.mk`,
`flow/fmw_top_spares/`) finds rows, free sites and regions by query, takes the fill out, places
the groups with every start cell locked, puts the fill back, and routes the tie nets with every
other net's wires held.

- Changed since 1.3: 35 dense groups beside the logic that changes most (the rail choice 12, the
  directory's I2 to I4 stages 10, the register file 3, the window table 5, the APB slave 2, the put
  counters 3), 12 along the band and 1 in the strip: 720 spares and 96 tie cells, 816 cells or
  1.21% of the 67,422 placed cells of release 1.3. Four planned groups of the register file, the
  window table and the APB slave found no room in the 5 um column west of the first partition and
  were left out. 543 nets were routed, among them no clock net.
- Gained: a base for metal-only changes, which release 1.5 uses. The `[frozen]` check keeps
  ports, pins, pin order, outline, placement, clock tree and logic against release 1.3, with the
  spare groups as the only exceptions, and no start cell moved (goal 0); cells added 816 (goal at
  most 816).
- Open: throughput 855.2 M puts/s against 1,040, as in 1.2. The partition `fmw_port` has no spare
  cells, because hardening it again would change the views that the top was timed and signed
  with; a change inside a rail's partition still needs a new partition layout.
- Thin margins: setup at sign-off +2.9 ps (release 1.3: +3.6 ps), on the same read path;
  clock insertion 346.5 ps against 350 on sign-off's extraction, the same as release 1.2's.
- The flow's own extraction of a stage's DEF read back gives 28% more resistance than the
  extraction in the session that routed the layout, and read release 1.3's unchanged layout at
  353.5 ps of clock insertion against 344.4. The own checks, views and hand-off SPEF of both new
  tops therefore read sign-off's extraction of their final layout, which a run of the parasitics
  check alone writes first.
- Run times on the build machine: `make signoff` took 127 minutes and `make handoff
  doc-pictures` 37.1 more, beside a run of the 1.3 top's power check (both exit 0). The test
  command (`.ci/run` with an empty HOME) passed on commit 0ae7b5a in 17.8 minutes; on commit
  7764ec3, with the spread patch's bench in one lane after the other two, it passed in 28.2 minutes,
  over the 20-minute aim.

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

Every figure of `fmw_port`, release 1.4 and release 1.5 is from the release run of commit a8439ec,
and every figure of release 1.3 from its own release run of commit b082903, unless a row names
another. Release 1.2's figures stand in its release notes above. Figures that involve an SRAM rest on
its typical-only views and are estimates. The own checks of releases 1.4 and 1.5 read sign-off's
extraction of their final layout, and those of release 1.3 the flow's extraction in its routing
session; on sign-off's extraction release 1.2's insertion read 346.5 ps, not 344.1.

| Target | Specification | fmw_port | fmw_top-eco, release 1.3 | fmw_top-spares, release 1.4 | fmw_top-metal, release 1.5 |
|---|---|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | +6.5 ps | +3.6 ps | +2.9 ps | +0.1 ps |
| Hold, SS/TT/FF, both modes | met | +1.0 ps | +4.4 ps | +4.6 ps | +4.6 ps |
| Hold buffers | 8% partition, 10% top | 6.83% (crossing 5.62, scan 1.11, other 0.09) | 3.19% (crossing 1.44, scan 1.48, macro 0, other 0.26) | 3.16% (crossing 1.43, scan 1.47, macro 0, other 0.26) | 3.16% (crossing 1.43, scan 1.47, macro 0, other 0.26) |
| Skew within a domain | 80 ps | 12.2 ps core, 15.2 ps port | 40.6 ps core_clk, 6.0 ps pclk | 40.9 ps core_clk, 7.8 ps pclk | 40.9 ps core_clk, 8.9 ps pclk |
| Skew, core_clk top to partitions | 100 ps | n/a | 72.0 ps | 74.0 ps | 74.0 ps |
| Insertion delay | 350 ps; 595 ps into partitions | 271.5 ps core, 277.4 ps port | core_clk 344.4 ps, pclk 301.4 ps; 375.8 ps into partitions | core_clk 346.5 ps, pclk 305.5 ps; 379.5 ps into partitions | core_clk 346.5 ps, pclk 310.6 ps; 379.5 ps into partitions |
| SRAM clock lead | 40 to 60 ps | n/a | 45.2 to 55.4 ps | 42.5 to 56.6 ps | 42.5 to 56.6 ps |
| SLVT share | at most 28% | 0.66% | 7.71% | 8.75% (spares are SLVT) | 8.75% |
| Static IR drop | 1% partition, 2% top | 0.24% VDD, 0.26% VSS | 1.37% VDD, 1.28% VSS | 1.37% (worst rail) | 1.37% (worst rail) |
| Utilization at start of placement | 62% partition, 56% top | 63.67% (69.61% final) | 56.72%, release 1.2's placement (57.74% final) | 56.72%, release 1.2's placement | the same |
| Die area | 5,380 um² partition, 53,200 um² top | 5,374 um² | 52,667 um² | 52,667 um² | 52,667 um² |
| Routing, DRC, LVS | clean | clean | clean | clean | clean |
| Scan shift through every chain | pass | pass | pass | pass (spare flops outside the chains) | pass (the 8 decode flops outside the chains) |
| Four-state reset check | no unknown control output | pass | pass | pass | pass |
| Flat timing across the levels | met | pass (setup +1.9 ps, hold +2.0 ps) | pass (setup +10.4 ps, hold +4.1 ps, both modes) | pass (setup +1.6 ps, hold +4.1 ps, both modes) | pass (setup +0.2 ps, hold +4.1 ps, both modes) |
| Latency, store to line store | 8 core cycles | n/a | 6 cycles (RTL assertion) | 6 cycles (RTL assertion) | 6 cycles (RTL assertion) |
| Throughput, scattered stores | 1,040 M puts/s | n/a | 855.2 M puts/s (missed) | 855.2 M puts/s (missed) | 855.2 M puts/s (missed) |
| Throughput, rail cycling | line rate 1,041.7 | n/a | 1,041.8 M puts/s | 1,041.8 M puts/s | 1,041.8 M puts/s |
| Scattered stores, rail 2 disabled | not a target; at most 781 | n/a | 525.3 M puts/s | 525.3 M puts/s | 701.9 M puts/s |
| Power, four-rail workload | none | 5.1 mW | 260.5 mW | 260.6 mW | 260.6 mW |
| Cells | planned from the measured sizes | 13,758 synthesized, 19,035 placed | 67,422 placed | 68,238 placed (816 spares and ties) | 68,238 placed |
| ECO: start cells moved | 0 (the stage's goal) | n/a | 0 | 0 | 0 |
| ECO: cells added | 1.3: at most 1% of 67,141; 1.4: at most the 816 planned; 1.5: 0 | n/a | 281 (0.42%) | 816 | 0 |
| ECO: nets rerouted | 1.5: at most 202 | n/a | 1,394 | 529 | 177 |
| ECO: frozen items | unchanged but for the listed exceptions | n/a | pass, with the four new registers as clock-tree sinks | pass (ports, pins, pin order, outline, placement, clock tree, logic), the spare groups excepted | pass (ports, pins, pin order, outline, base layers, clock tree, and the wires of V7 to M9), the 8 decode flops excepted as new clock sinks |

Release 1.3's ECO removes no cell and changes the flavor or size of 19 start cells in place
(sign-off's figure `cells_resized`), and its router rerouted 1,394 nets (`nets_rerouted`); its
frozen table names only the four new registers, since the sign-off command fails an exception that
matches no change (run record "Release 1.3: the rail enables as an ECO on release 1.2"). Release
1.3's power in its own run, 255.2 mW, came from the workload with rail 2 disabled, which sign-off
took as the activity since that test shared a run with the vectors; every configuration now names
the four-rail workload as the activity run, and the figure in the table above is from a run of the power check alone (`signoff run signoff/fmw_top-eco.toml --only power`) on the build of the release run of commit a8439ec, which rebuilds release 1.3's top unchanged.
The spare stage's router routed 543 nets, of which sign-off counts 529 as rerouted; the metal
stage's routed 169.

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
| `eco/` | release 1.3: the rail-enable patch to the RTL, the model and the testbench, and the make rules of the ECO's stage, views and GDS; release 1.4: the spare stage's rules; release 1.5: the even-spread patch and the metal stage's rules |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | SDC for each level in the functional and scan-shift modes, and the lines that a chip adds to time a level from its Liberty views |
| `flow/` | the flow scripts of each level (setup, floorplan, power grid, placement, clock trees, routing, ECO, views), in `flow/fmw_top_eco/` the ECO of release 1.3, in `flow/fmw_top_spares/` the spare stage of release 1.4 and in `flow/fmw_top_metal/` the metal stage of release 1.5 |
| `tools/` | the tool layer: synthesis script, tool command lines, equivalence job, versions |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the own checks |
| `scripts/` | the project's own checks (floorplan, clock tree, hold buffers, SLVT, utilization, scan shift, reset, flat timing), the ECOs' cone script, and the spare assignment, route splicing and timing-change scripts of the metal stage |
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
| `make test` | the test command: model and script tests, the testbenches of release 1.2, of the 1.3 ECO and of the 1.5 spread patch with coverage and mutants through the sign-off command, the partition's flow through placement with its floorplan check and equivalence, and the early constraint check of both levels, run side by side within 15 cores. The top's early check reads its synthesized netlist and the partition's views, so CI routes the partition too |
| `make model` | the Murphi models (outside CI) |
| `make fmw_port-final fmw_port-views` | the partition to GDS and its LEF and Liberty views |
| `make fmw_top-gds fmw_top-picture` | the top to GDS, with its pictures |
| `make eco-sources` | the patched copy of the RTL, model and testbench in `build/fmw_top_eco/src/` |
| `make fmw_top_eco-gds fmw_top_eco-views` | the ECO's top from release 1.2's routed top, to GDS, with its views |
| `make fmw_top_spares-gds fmw_top_spares-views` | release 1.4: the spare groups in release 1.3's routed top, to GDS, with its views (the views read sign-off's parasitics, `signoff run signoff/fmw_top-spares.toml --only parasitics --out build/signoff/fmw_top-spares-parasitics`) |
| `make spread-sources fmw_top_metal-gds fmw_top_metal-views` | release 1.5: the patched copy of the sources in `build/fmw_top_metal/src/`, and the metal ECO on release 1.4's spares, to GDS, with its views (`build/fmw_top_metal/metal_timing.txt` is its timing on release 1.4's sign-off parasitics) |
| `make own-checks LEVEL=fmw_port` | the own checks of one level (`fmw_port`, `fmw_top`, `fmw_top_eco`, `fmw_top_spares` or `fmw_top_metal`) |
| `make signoff` | every level from a clean checkout (the partition, release 1.2's top, the 1.3 ECO's top, the 1.4 spare top and the 1.5 metal top), the sign-off command on `fmw_port`, `fmw_top-spares` and `fmw_top-metal` and the own checks of all three; it ends with an error if the sign-off command fails a level or an own check fails (an open goal alone does not stop it). `SIGNOFF_OLDER=1` also signs off `fmw_top` and `fmw_top-eco` with their own checks |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and records every level's figures in `runs/signoff.csv` (a release run) |
| `make doc-pictures` | the small copies of the layout pictures in `doc/images/` |

## Hand-off views

`make handoff` makes every file below from the final layouts, in `build/handoff/fmw_port/`,
`build/handoff/fmw_top/` (release 1.2), `build/handoff/fmw_top_eco/` (release 1.3),
`build/handoff/fmw_top_spares/` (release 1.4) and `build/handoff/fmw_top_metal/` (release 1.5, the
top for a chip), the last three under the same file names as `fmw_top`'s and built by their own
stage's targets, and reads each view back with a tool that uses it. The SPEF of releases 1.4 and 1.5
is sign-off's extraction of their final layout, which their Liberty views read too. The last column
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
