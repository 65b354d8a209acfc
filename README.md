# Fandango-FMW

Fandango-FMW is the fabric memory-window store engine of a four-rail NIC. Host stores of 16
bytes arrive on a valid/ready port, are mapped through a window table, combined by 64-byte line
in a 4-way, 64-set directory held in SRAM, and leave as puts of a whole line with its byte mask
on one of four 200 Gb/s rails, framed as three 256-bit flits with a CRC-32. Fences flush a
window and complete when every put of it has been acknowledged. A register steers new lines away
from rails that are out of service and spreads them evenly over the others. The design is ASAP7 in
two levels: the top `fmw_top` with its 22 SRAM macros, and the hardened partition `fmw_port`,
placed four times (one per rail). One layout of each level serves two grades: the fast grade with
`core_clk` at 1.1875 GHz (842.1 ps) and the base grade at 1.0625 GHz (941 ps).

![fmw_top floorplan of release 3.2](doc/images/fmw_top_floorplan.png)

*The top of release 3.2 (the layout of release 3.1) with its wiring hidden: the 22 SRAMs as word
pairs in a row along the north edge (green), the register band below them, the four `fmw_port`
partitions along the south edge (red) and the register strip under them, from the release run of
commit 77b2548, which drew the same pictures as that of commit 3347963. The routed
pictures are `doc/images/fmw_top_final.png` and `doc/images/fmw_port_final.png`, and the spare
groups are marked in `doc/images/fmw_top_spare_groups.png` and `doc/images/fmw_port_spare_groups.png`.
The pictures of releases 1.3 to 1.5 stay in `doc/images/` under their configurations' names.*

**Status: not signed off.** Release 3.2 is the design for a chip. It is release 3.1, whose layouts
it keeps, with the partition's shift constraints giving its `core_clk` registers that capture from
the `port_clk` domain the test clock's setup uncertainty beside their larger hold uncertainty.
Release 3.1 was release 3.0 with four faults of its RTL mended: a fence that timed out across a port
reset's quiet period, a store that merged into a line opened under another window, and two places
where a reset reached another domain's flops between their edges. In the release run of commit
77b2548 both partition runs pass (`fmw_port` and `fmw_port-fast`, SIGNOFF PASS), and both top runs
(`fmw_top` and `fmw_top-fast`) pass every check and every goal but the scattered-store throughput
(850.5 and 883.5 against 1,040 M puts/s in the bench's 20 us window, 851.2 and 885.5 on average over
64 windows), so their verdicts are SIGNOFF OPEN. Setup at sign-off is +36.5 ps at the top and +128.8
ps in the partition at 842.1 ps, and +116.5 and +152.9 ps at 941 ps; hold is +2.0 and +9.2 ps. On
the four-rail workload the top draws 174.3 mW at the fast grade (goal at most 185 mW) and 170.4 mW
at the base grade (goal at most 175 mW), a figure that counts the partitions at the fast grade's
power (see "Release 3.2"). One own check fails: the top's clock insertion reads 328.5 ps in
sign-off's extraction against 321.4 ps in the routing session's, 2.21% apart against the check's 2%
(the limit of 350 ps holds in both), so `make signoff` ends with exit 2. Both misses stand in
`tb/pending` with their figures and causes.

## Releases

Each release is a commit of this repository's main branch, and no tag is needed. A release is
built by checking out its design commit into a clean folder, linking `build/` to an empty folder,
and running `make signoff` (add `SIGNOFF_FLAGS=--record` to record the figures) and then `make
handoff doc-pictures`. Later commits of each release change documents and records only. From
release 3.0, `make signoff` builds each level once and signs it off at both grades (`fmw_port`,
`fmw_port-fast`, `fmw_top`, `fmw_top-fast`), each level with every own check; release 3.1's run is
described under its notes. Release 2.0 is built the same way from its commit e889194, where `make signoff` signs off `fmw_port` and `fmw_top` at
941 ps. Releases 1.3 to 1.5 were ECO stages on routed databases, whose make rules (`eco/`), stage
scripts and sign-off configurations stand at their own commits: `make signoff` at commit a8439ec
builds the partition, release 1.2's top, the 1.3 ECO, the 1.4 spare stage and the 1.5 metal stage
in order and signs off `fmw_port`, `fmw_top-spares` and `fmw_top-metal`, and commit b082903, built
with the make rules of commit 11a43a2, gives release 1.3.

| Release | Design commit | Design | Verdicts of its release run | Run record |
|---|---|---|---|---|
| 3.2 | 77b2548 | release 3.1's layouts, with the partition's shift constraints giving the registers that capture from the `port_clk` domain the test clock's setup uncertainty | `fmw_port` PASS, `fmw_port-fast` PASS, `fmw_top` OPEN (throughput), `fmw_top-fast` OPEN (throughput) | "Release 3.2: the partition's shift-mode setup uncertainty" |
| 3.1 | 3347963 | release 3.0 with four RTL faults mended (fence timer across a port's quiet period, a store meeting another window's line, two reset crossings), both levels laid out again | `fmw_port` PASS, `fmw_port-fast` PASS, `fmw_top` OPEN (throughput), `fmw_top-fast` OPEN (throughput) | "Release 3.1: four RTL faults of release 3.0 mended, both levels laid out again" |
| 3.0 | 4ac6bff | release 2.0's design laid out at 842.1 ps and signed off at 842.1 and 941 ps, with glitch assertions in the clock gate | `fmw_port` PASS, `fmw_port-fast` PASS, `fmw_top` OPEN (throughput), `fmw_top-fast` OPEN (throughput) | "Release 3.0: a fast grade at 1.1875 GHz on one layout per level" |
| 2.0 | e889194 | a new base from RTL with the rail changes folded in, a clock gate on each SRAM clock pin, and spare cells in both levels | `fmw_port` PASS, `fmw_top` OPEN (throughput) | "Release 2.0: a new base with the rail changes in the RTL, gated SRAM clocks and spares in both levels" |
| 1.5 | a8439ec | release 1.4 with the even rail spread, as a metal-only ECO on its spare cells | `fmw_port` PASS, `fmw_top-spares` OPEN, `fmw_top-metal` OPEN (throughput) | "Releases 1.4 and 1.5: spare cells and the even rail spread" |
| 1.4 | a8439ec | release 1.3 with 48 spare-cell groups in free sites of its routed top | as 1.5, from the same run | "Releases 1.4 and 1.5: spare cells and the even rail spread" |
| 1.3 | b082903 (build with 11a43a2) | release 1.2 with the rail enables, as an ECO on its routed top | `fmw_port` PASS, `fmw_top` OPEN, `fmw_top-eco` OPEN (throughput) | "Release 1.3: the rail enables as an ECO on release 1.2" |
| 1.2 | 4ac14d6 | the word-pair SRAM row at 56% utilization | `fmw_port` PASS, `fmw_top` OPEN (throughput) | "Release 1.2 run" |
| 1.1 | c0ae494 | the bank halves at 44%, partition hold from sign-off's extraction | `fmw_port` PASS, `fmw_top` OPEN (throughput, die area) | "Release 1.1 run" |
| 1.0 | 13bef5b | the first signed partition | `fmw_port` PASS, `fmw_top` OPEN (throughput, die area) | "Shift-mode clock window, partition re-hardening and the release run" |

## Release 3.2

Release 3.2 changes one constraint of release 3.1. In the partition's shift mode, the `core_clk`
registers that capture from the `port_clk` domain (the first stages of the two Gray pointer
synchronizers and of the quiet period's synchronizer, and the link acknowledge register: 16 clock
pins) carry 108 ps of hold uncertainty, set on their pins. An uncertainty set on a pin takes the
place of its clock's there, so the constraints now set the test clock's 300 ps setup uncertainty on
the same pins. The timer gives the path into `u_ack_fifo.u_write_gray_sync.stage1[0]` 300 ps of
setup uncertainty with the new constraints and none with release 3.1's (the routed partition's
netlist at SS without parasitics, ideal clocks: setup slack 9,343.4 against 9,643.4 ps; hold
unchanged at 108 ps of uncertainty and +147.5 ps). The hand-off folder's `fmw_port.shift.sdc` is
that file.

The figures come from the release run of commit 77b2548 (run record "Release 3.2: the partition's
shift-mode setup uncertainty"): one `make signoff SIGNOFF_FLAGS=--record` from a clean clone with an
empty build folder (94.6 minutes, exit 2 from the insertion check alone), then `make handoff
doc-pictures` on the same checkout (7.4 minutes, exit 0, all ten read-backs PASS). The shift mode's
setup has some 5 ns of slack, so the flow repaired nothing more: both levels' routed DEF, extraction
and netlist are byte for byte those of a build of commit 0f66f82 (release 3.1's design files with
the old constraint) on the same machine, the pictures are the same files, and every recorded figure
equals release 3.1's but one. The base grade's top power reads 170.4 mW against 169.9, because the
base grade's top run takes each partition at the power of the partition's fast-grade run (5.56 mW)
rather than its base-grade run (5.41 mW): the top's base-grade configuration does not name which
partition run to read, and in this run sign-off took the fast-grade one, which had finished after
the other. At 5.41 mW a partition the total is 169.9 mW. This stays open (see "Open" below). The
verdicts are those of release 3.1: `fmw_port` and `fmw_port-fast` SIGNOFF PASS, `fmw_top` and
`fmw_top-fast` SIGNOFF OPEN on the throughput goal alone, and the top's insertion across the
extractions fails at 2.21%, as listed under release 3.1.

- Open: the base grade's top power counts the partitions at their fast-grade run; its
  configuration has not been mended, and the run of release 3.1 counted them at the base grade.
  The partition's runs report mutant survivor 103 (`!quiet` stuck at 1 in the framer's
  `put_start`), which the verification plan names without a reason; no test was added for it.
  Everything listed open for release 3.1 stays open.
- The test command (`.ci/run` with an empty HOME on a fresh clone) passed on commit f48a98e in 9.4
  minutes (109 python tests passed, both unit benches passed, and the five partial sign-off runs
  ended SIGNOFF PARTIAL with no check failed).

## Release 3.1

Release 3.1 is release 3.0 with four faults of its RTL mended, laid out again at both levels from
the RTL and signed off at both grades as release 3.0 was. No ECO or metal change was made for it,
and the ECO stages and metal changes of releases 1.3 to 1.5 stand at their own commits (a8439ec,
and b082903 with the make rules of 11a43a2), outside main's build and CI. The figures come from
the release run of commit 3347963 (run record "Release 3.1: four RTL faults of release 3.0
mended, both levels laid out again"). That run was made in two parts in one build folder: `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 6711723, whose partition runs
passed and whose top runs missed hold by 0.3 ps, then, after the top's ECO stage changed in
3347963, that stage, the top's GDS and the top's part of `make signoff` again (own checks, both
sign-off runs with `--record`, the insertion check), and `make handoff doc-pictures`. The
partition's files are the same at both commits. A single `make signoff` of 3347963 was not run.

| Grade | `core_clk` | Streaming stores (16 bytes a core cycle) | Scattered stores | Rail 2 disabled | Cycling |
|---|---|---|---|---|---|
| fast | 842.1 ps, 1.1875 GHz | 19.0 GB/s | 883.5 M puts/s | 711.5 M puts/s | 1,041.7 M puts/s |
| base | 941 ps, 1.0625 GHz | 17.0 GB/s | 850.5 M puts/s | 699.8 M puts/s | 1,041.7 M puts/s |

The scattered-store figures are one 20 us window of the bench each, and a window moves by about
4 M puts/s from seed to seed. Over 64 windows with seeds 1 to 64 (`make throughput-seeds` at
commit 31ec666) the scattered stores average 885.5 M puts/s at the fast grade (870.0 to 895.7) and
851.2 at the base grade (842.1 to 862.0), and with rail 2 disabled 709.7 (695.8 to 720.9) and
700.9 (692.5 to 710.6), which is what a long run sustains (run record "Scattered-store drain over
64 seeds").

- Changed since 3.0: `link_port_reset` stays 1 until a port side's quiet period after a port or core
  reset has ended, so puts wait in the victim pool and no fence timer runs while the port side
  cannot send them. A store hits a line only under its own window, and opens the line again under
  its window when another window holds it. The APB side takes the core reset through a synchronizer
  whose last stage changes only at `pclk` edges, and `link_ack_valid` is a register alone, so no
  reset reaches another domain's flops except through one deciding register. The interface's
  "Requests that meet" and "Resets" say so. The testbench gains `fence_port_reset` and
  `window_overlap`, the reference model matches lines by address and window, and two unit benches
  (`make unit-benches`) check the reset crossings with the sampling flops resolving apart. The top's
  ECO buffers the last hold misses as sign-off's extraction sees them, and the partition's shift
  constraints give the new synchronizer the 100 ps window allowance.
- Gained: the four faults are mended, and each test fails on release 3.0's RTL. The partition's setup
  at sign-off rises from +38.2 to +128.8 ps at 842.1 ps (release 3.0's worst path was not kept, so
  the gain is not traced to a path), and its hold buffers fall from 4.16% to 3.83%. The fast
  grade's scattered-store window reads 883.5 M puts/s against 880.0, a difference within the
  spread of one window, and the top draws 174.3 and 169.9 mW against 175.0 and 171.5. Mutant 21
  of the earlier draws is caught.
- Open: throughput 883.5 and 850.5 M puts/s against 1,040, as in every release. The top's clock
  insertion across the three extractions reads 321.4 ps in the routing session and read back and
  328.5 ps in sign-off (2.21%, limit 2%), so `make signoff` ends with exit 2. With rail 2 disabled
  the base grade's window reads 699.8 M puts/s against release 1.5's 701.9 (the fast grade 711.5).
  Windows with other seeds spread from 692.5 to 710.6 around 700.9, so the two windows do not show
  that the drain fell; release 1.5 was not run over seeds. Mutant survivors 2, 25, 91 and 93 lie
  in logic that no port of the top shows (verification plan, section "Surviving mutants").
- Thin margins: the top's hold at sign-off is +2.0 ps at FF; the SRAM lead's least is 42.2 ps
  against 40.
- Run times on the build machine: the partition's part of `make signoff` took 26 minutes and the
  top's first part 70 (that run took 95 minutes in all); the top's rerun took 66 minutes, and `make
  handoff doc-pictures` 7.6 more (exit 0, all ten read-backs of both levels PASS). The test command
  (`.ci/run` with an empty HOME on a fresh clone) passed on commit 363f518 in 10.8 minutes.

## Power

Power on the four-rail scattered workload, from sign-off's power check of each grade on the same
layout (release run of commit 3347963), beside release 3.0's (release run of commit 4ac6bff), split
by sign-off's own groups.

| Group | 3.1 fast grade | 3.1 base grade | 3.0 fast grade | 3.0 base grade |
|---|---|---|---|---|
| SRAM macros (Liberty pins and the assumed 82.0 mW) | 121.3 mW | 119.8 mW | 121.2 mW | 120.7 mW |
| partitions, 4 at their own run | 22.2 mW (4 x 5.56) | 21.7 mW (4 x 5.41) | 23.0 mW (4 x 5.75) | 22.3 mW (4 x 5.57) |
| clock network | 8.9 mW | 8.1 mW | 8.8 mW | 8.0 mW |
| registers | 12.4 mW | 11.3 mW | 12.3 mW | 11.3 mW |
| combinational cells | 9.5 mW | 8.9 mW | 9.6 mW | 9.2 mW |
| of these, leakage | 3.0 mW | 3.0 mW | 3.0 mW | 3.0 mW |
| total, four-rail workload | 174.3 mW | 169.9 mW | 175.0 mW | 171.5 mW |

The groups are sign-off's own split of each run (clock network, sequential, combinational and
macro power), with the partitions taken out of the macros at their own runs' figures. The
line-rate (cycling) workload was not measured for release 3.1, and the breakdown by unit was not
run.

## Targets and results

Release 3.1's figures are from its release run of commit 3347963, release 3.0's from the release
run of commit 4ac6bff. Where the grades differ, a cell gives the fast grade (842.1 ps) first and the
base grade (941 ps) second; the other figures hold for the one layout at both. Figures that involve
an SRAM rest on its typical-only views and are estimates. The own checks read the routing
session's extraction.

| Target | Specification | fmw_port 3.1 | fmw_top 3.1 | fmw_port 3.0 | fmw_top 3.0 |
|---|---|---|---|---|---|
| Clock period of `core_clk` | 842.1 ps fast, 941 ps base | both | both | both | both |
| Setup, SS, 5% OCV, both modes | met; 5 ps kept at sign-off | +128.8 / +152.9 ps | +36.5 / +116.5 ps | +38.2 / +38.2 ps | +29.6 / +66.4 ps |
| Hold, SS/TT/FF, both modes | met | +9.2 ps | +2.0 ps | +8.1 ps | +3.1 ps |
| Hold buffers | 8% partition, 10% top | 3.83% (crossing 3.55, scan 0.14, other 0.14) | 1.80% (crossing 0.80, scan 0.81, other 0.19) | 4.16% (crossing 3.96, scan 0.11, other 0.10) | 1.92% (crossing 0.89, scan 0.75, other 0.28) |
| Skew within a domain | 80 ps | 19.1 ps core, 11.3 ps port | 32.8 ps core_clk, 3.7 ps pclk | 16.2 ps core, 10.8 ps port | 37.7 ps core_clk, 5.0 ps pclk |
| Skew, core_clk top to partitions | 100 ps | n/a | 77.1 ps | n/a | 66.1 ps |
| Insertion delay | 350 ps; 595 ps into partitions | 200.9 ps core, 205.7 ps port | core_clk 321.4 ps, pclk 279.1 ps; 305.7 ps into partitions | 212.7 ps core, 206.5 ps port | core_clk 318.7 ps, pclk 285.4 ps; 313.2 ps into partitions |
| Insertion across extractions (session, read-back, sign-off) | within 2% | 200.9, 200.9, 201.7 ps (0.40%) | 321.4, 321.4, 328.5 ps (2.21%, missed) | 212.7, 212.7, 214.1 ps (0.66%) | 318.7, 318.7, 325.6 ps (2.17%, missed) |
| SRAM clock lead | 40 to 60 ps | n/a | 42.2 to 55.6 ps | n/a | 42.5 to 46.9 ps |
| SLVT share | at most 28% | 2.14% | 13.60% | 1.52% | 15.01% |
| Static IR drop | 1% partition, 2% top | 0.24% / 0.24% | 1.43% / 1.27% | 0.30% / 0.27% | 1.19% / 1.09% |
| Utilization at start of placement | 62% partition, 56% top | 64.56% with spares, 63.91% without (68.75% final) | 57.25% with spares, 56.82% without (57.80% final) | 64.53% with spares, 63.88% without (69.25% final) | 57.18% with spares, 56.77% without (57.70% final) |
| Die area | 5,380 um² partition, 53,200 um² top | 5,374 um² | 52,667 um² | 5,374 um² | 52,667 um² |
| Routing, DRC, LVS | clean | clean | clean | clean | clean |
| Scan shift through every chain | pass | pass (5 chains) | pass (31 chains) | pass (5 chains) | pass (31 chains) |
| Four-state reset check | no unknown control output | pass | pass | pass | pass |
| Flat timing across the levels | met | pass (setup +119.1 / +130.4 ps, hold +9.3 ps) | pass (setup +32.2 / +130.4 ps, hold +5.8 ps, both modes) | pass (setup +24.1 / +32.1 ps, hold +7.8 ps) | pass (setup +26.6 / +121.5 ps, hold +6.9 ps, both modes) |
| Latency, store to line store | 8 core cycles | n/a | 6 cycles (RTL assertion) | n/a | 6 cycles |
| Throughput, scattered stores | 1,040 M puts/s | n/a | 883.5 / 850.5 M puts/s (missed; 885.5 / 851.2 over 64 windows) | n/a | 880.0 / 855.2 M puts/s (missed) |
| Throughput, rail cycling | line rate 1,041.7 | n/a | 1,041.7 / 1,041.7 M puts/s | n/a | 1,041.7 / 1,041.8 M puts/s |
| Scattered stores, rail 2 disabled | at least 701.9 | n/a | 711.5 / 699.8 M puts/s (base missed; 709.7 / 700.9 over 64 windows) | n/a | 708.2 / 701.9 M puts/s |
| Streaming stores, 16 bytes a core cycle | none | n/a | 19.0 / 17.0 GB/s | n/a | 19.0 / 17.0 GB/s |
| Power, four-rail workload | at most 185 mW fast, 175 mW base (top) | 5.56 / 5.41 mW | 174.3 / 169.9 mW | 5.75 / 5.57 mW | 175.0 / 171.5 mW |
| Spare cells | about 1 to 2% of cells, both levels | 16 groups, 272 cells | 56 groups, 952 cells | 16 groups, 272 cells | 56 groups, 952 cells |
| Cells | planned from the measured sizes | 13,821 synthesized, 18,300 placed | 46,107 synthesized, 65,290 placed | 13,804 synthesized, 18,409 placed | 45,857 synthesized, 65,342 placed |
| Testbench mutants | at least 85% (all), 70% (control) | 100%, 95% | 93.3% (28 of 30), 90% (18 of 20) at both periods | n/a | 90% (27 of 30), 95% (19 of 20) at both periods |

Utilization is judged on the placed layout with the spare cells counted, and reported without them
and on the final layout as well. Placed cells are standard cells without fill, decap and tap cells.
Flat timing runs in the place-and-route tool on both levels' netlists and parasitics, with the
partition's clock exceptions; setup is judged at both periods and hold, which the period does not
change, at 842.1 ps. The scattered-store target is out of reach with any victim pool that fits, as
the throughput records show; at the fast grade the rails keep their clock, so it rises by 3.9%.

## Earlier releases

The notes of releases 1.0 to 3.0 follow as they were written. The ECO stages, patches and
configurations that they name stand at each release's commit, not on main.

### Release 3.0

Release 3.0 adds a fast grade. Each level is laid out once at 842.1 ps and signed off at both
periods on the same files, so a part that misses the fast bin ships at the base grade. The
function, the registers, their timing in core cycles, the testbench and the model are release
2.0's. The figures come from one `make signoff SIGNOFF_FLAGS=--record` and one `make handoff
doc-pictures` from a clean checkout of commit 4ac6bff with an empty build folder (run record
"Release 3.0: a fast grade at 1.1875 GHz on one layout per level").

| Grade | `core_clk` | Streaming stores (16 bytes a core cycle) | Scattered stores | Rail 2 disabled | Cycling |
|---|---|---|---|---|---|
| fast | 842.1 ps, 1.1875 GHz | 19.0 GB/s | 880.0 M puts/s | 708.2 M puts/s | 1,041.7 M puts/s |
| base | 941 ps, 1.0625 GHz | 17.0 GB/s | 855.2 M puts/s | 701.9 M puts/s | 1,041.8 M puts/s |

- Changed since 2.0: both levels are synthesized and repaired at 842.1 ps, and the SDCs take the
  period from the mode variable `CORE_PERIOD_PS`. The partition's link and `core_clk` scan inputs
  lose the -100 ps hold margin that put up to 360 ps of hold buffers in front of them. Its scan
  chains are stitched by clock net, and its clock trees are LVT. At the top the register clock
  gates and the SRAM gates are SLVT, the ECO takes a delay out of a strip leaf that ends late, the
  registers are aimed no earlier than 282 ps, the SRAM taps 5 ps early on estimated wires, and the
  partitions' `port_clk` pins no later than 70 ps. The clock gate asserts that each gated edge is
  an edge of its clock with the enable settled before it, and that each gated pulse ends with the
  clock (design review, section "Release 3.0: glitch assertions of the clock gates").
- Gained: the fast grade closes at 1.1875 GHz with +29.6 ps of setup at the top and +38.2 ps in the partition at sign-off, on
  the same layout that signs off at 941 ps with +66.4 and +38.2 ps. Streaming stores rise from 17.0 to 19.0 GB/s, scattered stores
  from 855.2 to 880.0 M puts/s. The partition's hold at sign-off rises from +0.5 to +8.1 ps, and its hold buffers fall from
  7.95% to 4.16% of its area (crossing 5.93 to 3.96, scan 1.92 to 0.11), the top's from 3.73% to 1.92%. The skew from the
  top's registers to the partitions' falls from 92.3 to 66.1 ps, the SRAM lead from 48.2 to 60.0 ps to 42.5 to 46.9 ps, and
  the top's insertion from 340.3 to 318.7 ps. The bench sees a clock gate that glitches.
- Open: throughput 855.2 and 880.0 M puts/s against 1,040, as in every release. The check of clock insertion
  across the three extractions fails at the top: 318.7 ps in the routing session and read back, 325.6 ps in sign-off
  (2.17%, limit 2%), with every top register 5 to 7 ps later in sign-off's extraction; the cause is not traced. Mutant
  survivors 2, 21, 25 and 90 stand, as in release 2.0, since the testbench is locked.
- Thin margins: the top's hold at sign-off is +3.1 ps at FF; the SRAM lead's least is 42.5 ps against 40.
- Run times on the build machine: `make signoff` took 94 minutes and ended with exit 2 on the insertion check above, after all
  four sign-off runs and every other own check had passed; `make handoff doc-pictures` took 8 more (exit 0, all ten read-backs of both levels PASS). The test command
  (`.ci/run` with an empty HOME) passed on commit e88a204 in 9.8 minutes.

#### Power of release 3.0

Power on the four-rail scattered workload, from sign-off's power check of each grade on the same
layout (release run of commit 4ac6bff), beside release 2.0's (release run of commit e889194), split
by `scripts/power_breakdown.py`.

| Group | 3.0 fast grade | 3.0 base grade | 2.0 |
|---|---|---|---|
| SRAM macros (Liberty pins and the assumed 82.0 mW) | 121.2 mW | 120.7 mW | 120.0 mW |
| partitions, 4 at their own run | 23.0 mW (4 x 5.75) | 22.3 mW (4 x 5.57) | 21.1 mW (4 x 5.28) |
| clock network | 8.8 mW | 8.0 mW | 8.1 mW |
| registers | 12.3 mW | 11.3 mW | 11.4 mW |
| combinational cells | 9.6 mW | 9.2 mW | 9.0 mW |
| of these, leakage | 3.0 mW | 3.0 mW | 3.0 mW |
| total, four-rail workload | 175.0 mW | 171.5 mW | 169.6 mW |

The groups are sign-off's own split of each run (clock network, sequential, combinational and
macro power), with the partitions taken out of the macros at their own runs' figures. The
line-rate (cycling) workload was not measured for release 3.0.

The fast grade draws 3.5 mW more than the base grade on the same layout: the same work in 842.1 ps
cycles. Against release 2.0 the base grade draws 1.9 mW more, for the faster flavors (SLVT 9.42% to
15.01% of the top's cells) and the partitions' LVT trees.

#### Targets and results of release 3.0

Release 3.0's figures are from its release run of commit 4ac6bff, release 2.0's from the release
run of commit e889194. Where the grades differ, a cell gives the fast grade (842.1 ps) first and the
base grade (941 ps) second; the other figures hold for the one layout at both. Figures that involve
an SRAM rest on its typical-only views and are estimates. The own checks read the routing
session's extraction.

| Target | Specification | fmw_port 3.0 | fmw_top 3.0 | fmw_port 2.0 | fmw_top 2.0 |
|---|---|---|---|---|---|
| Clock period of `core_clk` | 842.1 ps fast, 941 ps base | both | both | 941 ps | 941 ps |
| Setup, SS, 5% OCV, both modes | met; 5 ps kept at sign-off | +38.2 / +38.2 ps | +29.6 / +66.4 ps | +5.6 ps | +14.6 ps |
| Hold, SS/TT/FF, both modes | met | +8.1 ps | +3.1 ps | +0.5 ps | +5.9 ps |
| Hold buffers | 8% partition, 10% top | 4.16% (crossing 3.96, scan 0.11, other 0.10) | 1.92% (crossing 0.89, scan 0.75, other 0.28) | 7.95% (crossing 5.93, scan 1.92, other 0.10) | 3.73% (crossing 1.74, scan 1.56, other 0.43) |
| Skew within a domain | 80 ps | 16.2 ps core, 10.8 ps port | 37.7 ps core_clk, 5.0 ps pclk | 14.0 ps core, 15.2 ps port | 56.8 ps core_clk, 3.2 ps pclk |
| Skew, core_clk top to partitions | 100 ps | n/a | 66.1 ps | n/a | 92.3 ps |
| Insertion delay | 350 ps; 595 ps into partitions | 212.7 ps core, 206.5 ps port | core_clk 318.7 ps, pclk 285.4 ps; 313.2 ps into partitions | 267.3 ps core, 277.5 ps port | core_clk 340.3 ps, pclk 294.7 ps; 375.8 ps into partitions |
| Insertion across extractions (session, read-back, sign-off) | within 2% | 212.7, 212.7, 214.1 ps (0.66%) | 318.7, 318.7, 325.6 ps (2.17%, missed) | 267.3, 267.3, 266.2 ps (0.41%) | 340.3, 340.3, 341.6 ps (0.38%) |
| SRAM clock lead | 40 to 60 ps | n/a | 42.5 to 46.9 ps | n/a | 48.2 to 60.0 ps |
| SLVT share | at most 28% | 1.52% | 15.01% | 2.88% | 9.42% |
| Static IR drop | 1% partition, 2% top | 0.30% / 0.27% | 1.19% / 1.09% | 0.25% | 1.15% |
| Utilization at start of placement | 62% partition, 56% top | 64.53% with spares, 63.88% without (69.25% final) | 57.18% with spares, 56.77% without (57.70% final) | 64.11% with spares, 63.47% without (71.30% final) | 57.32% with spares (58.31% final) |
| Die area | 5,380 um² partition, 53,200 um² top | 5,374 um² | 52,667 um² | 5,374 um² | 52,667 um² |
| Routing, DRC, LVS | clean | clean | clean | clean | clean |
| Scan shift through every chain | pass | pass (5 chains) | pass (31 chains) | pass | pass |
| Four-state reset check | no unknown control output | pass | pass | pass | pass |
| Flat timing across the levels | met | pass (setup +24.1 / +32.1 ps, hold +7.8 ps) | pass (setup +26.6 / +121.5 ps, hold +6.9 ps, both modes) | pass (+0.8 / +1.6 ps) | pass (+28.4 / +4.9 ps) |
| Latency, store to line store | 8 core cycles | n/a | 6 cycles (RTL assertion) | n/a | 6 cycles |
| Throughput, scattered stores | 1,040 M puts/s | n/a | 880.0 / 855.2 M puts/s (missed) | n/a | 855.2 M puts/s (missed) |
| Throughput, rail cycling | line rate 1,041.7 | n/a | 1,041.7 / 1,041.8 M puts/s | n/a | 1,041.8 M puts/s |
| Scattered stores, rail 2 disabled | at least 701.9 | n/a | 708.2 / 701.9 M puts/s | n/a | 701.9 M puts/s |
| Streaming stores, 16 bytes a core cycle | none | n/a | 19.0 / 17.0 GB/s | n/a | 17.0 GB/s |
| Power, four-rail workload | at most 185 mW fast, 175 mW base (top) | 5.75 / 5.57 mW | 175.0 / 171.5 mW | 5.28 mW | 169.6 mW |
| Spare cells | about 1 to 2% of cells, both levels | 16 groups, 272 cells | 56 groups, 952 cells | 16 groups, 272 cells | 56 groups, 952 cells |
| Cells | planned from the measured sizes | 13,804 synthesized, 18,409 placed | 45,857 synthesized, 65,342 placed | 13,758 synthesized, 20,005 placed | 47,187 synthesized, 68,409 placed |
| Testbench mutants | at least 85% (all), 70% (control) | n/a | 90% (27 of 30), 95% (19 of 20) at both periods | n/a | 90%, 95% |

Utilization is judged on the placed layout with the spare cells counted, and reported without them
and on the final layout as well. Placed cells are standard cells without fill, decap and tap cells.
Flat timing runs in the place-and-route tool on both levels' netlists and parasitics, with the
partition's clock exceptions; setup is judged at both periods and hold, which the period does not
change, at 842.1 ps. The scattered-store target is out of reach with any victim pool that fits, as
the throughput records show; at the fast grade the rails keep their clock, so it rises by 2.9%.

### Release 2.0

Release 2.0 is a new base for a tape-out, laid out anew at both levels. Its RTL is release 1.2's
with the rail enables of release 1.3 and the even rail spread of release 1.5 written into it, so
the function, the registers and their timing are release 1.5's (interface document, section "Rail
enables"). The testbench and the reference model equal release 1.5's. The figures come from one
`make signoff SIGNOFF_FLAGS=--record` and one `make handoff doc-pictures` from a clean checkout of
commit e889194 with an empty build folder (run record "Release 2.0: a new base with the rail
changes in the RTL, gated SRAM clocks and spares in both levels").

- Changed since 1.5: the fold is proved equal to release 1.5's patched sources (`tools/fold_equiv.sh`),
  and the spread's eight decode registers are now on the scan chains. Each SRAM clock pin has a
  clock gate of its own, `rclk` enabled by the read enable and `wclk` by the write enable, with
  `scan_en` opening both (specification, section "Power"; design review, section "Release 2.0:
  clock gates of the SRAMs"). At the top the 44 gates hang on the SRAMs' own clock branch beside
  their pins. Both levels carry spare-cell groups placed by the base flow with room kept for them:
  56 groups and 952 cells at the top, release 1.4's plan in full with the four groups that found no
  room then, and 16 groups and 272 cells in the partition (specification, section "Spare cells").
  Every extraction now checks the database's layer resistances, which the read-back of releases
  1.3 to 1.5 lacked, and the partition's last hold repair guards setup on sign-off's kind of
  extraction.
- Gained: power on the four-rail workload falls from 260.6 to 169.6 mW (34.9%, aim at most 175 mW),
  since the SRAM clock pins now toggle only with their enables (125.8 to 34.6 mW in the breakdown). Setup at sign-off
  rises from +0.1 to +14.6 ps at the top, and the partition keeps +5.6 ps. The decode registers of
  the spread are on the scan chains. The spare plan of release 1.4 is placed in full, none left
  out for lack of room, and the partition has spares of its own. The clock insertion now reads
  alike in the routing session, on the final DEF read back and in sign-off (within 0.4% at both
  levels).
- Open: throughput 855.2 M puts/s against 1,040, as in every release. The testbench alone does not
  see a clock gate that glitches (design review, row P3); the proofs of `tools/gate_equiv.sh` and
  sign-off's equivalence cover the gates' function. With the spare cells counted the partition
  starts placement at 64.11%, 2.11 points over its planned 62%, so the floorplan check of CI judges
  its band without them.
- Thin margins: the partition's hold at sign-off is +0.5 ps at FF, at the link input
  `u_link_rx.beat_data[35]`, and its hold buffers take 7.95% of its cell area against 8%. At the
  top, the SRAM clock lead reaches 60.0 ps against 60, and the skew from the top's registers to
  the partitions' is 92.3 ps against 100 (release 1.5: 74.0).
- Run times on the build machine: `make signoff` took 65 minutes (exit 0) and `make handoff
  doc-pictures` 9 more (exit 0). The test command (`.ci/run` with an empty HOME) passed on commit 125092a in 10.0 minutes.

#### Power of release 2.0

Power on the four-rail scattered workload, from sign-off's power check, split by
`scripts/power_breakdown.py`. Release 1.5's figures are from its release run of commit a8439ec,
release 2.0's from its release run of commit e889194 (the line-rate figures from runs of the power check alone on the same layouts).

| Group | Release 1.5 | Release 2.0 |
|---|---|---|
| SRAM macros, Liberty clock pins | 125.8 mW | 34.6 mW |
| SRAM macros, assumed power | 82.0 mW | 82.0 mW |
| partitions, 4 at their own run | 20.5 mW | 21.1 mW |
| clock tree buffers and inverters | 8.4 mW | 7.8 mW |
| register clock pins | 8.5 mW | 8.5 mW |
| combinational buffers and inverters | 7.7 mW | 7.5 mW |
| SRAM macros, Liberty other pins | 3.5 mW | 3.4 mW |
| registers, other pins | 2.8 mW | 2.9 mW |
| combinational logic | 1.4 mW | 1.5 mW |
| clock gates | 0.1 mW (156) | 0.3 mW (187) |
| total, four-rail workload | 260.6 mW | 169.6 mW |
| total, line-rate (cycling) workload | 262.5 mW | 179.0 mW |

By unit, the line store falls from 183.1 to 104.3 mW (72.0 mW of both assumed) and the directory
from 37.5 to 25.3 mW (10.0 assumed). The `core_clk` tree draws 8.4 and 7.7 mW, the victim pool 5.5
and 5.5 mW, each partition with its pin buffers 5.3 and 5.4 mW, and every other unit less than
1 mW in both. The standard cells leak 0.13 and 0.14 mW. The specification's section "Power" gives
the breakdown, the plan and the measures that were weighed and left out.

#### Targets and results of release 2.0

Release 2.0's figures are from its release run of commit e889194, and release 1.5's from the
release run of commit a8439ec (its top is the configuration `fmw_top-metal`, its partition
`fmw_port` of that run), unless a row names another. Figures that involve an SRAM rest on its
typical-only views and are estimates. Release 2.0's own checks read the routing session's
extraction, and release 1.5's read sign-off's.

| Target | Specification | fmw_port 2.0 | fmw_top 2.0 | fmw_port 1.5 | fmw_top 1.5 |
|---|---|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met; 5 ps kept at sign-off (the base's aim) | +5.6 ps | +14.6 ps | +6.5 ps | +0.1 ps |
| Hold, SS/TT/FF, both modes | met | +0.5 ps | +5.9 ps | +1.0 ps | +4.6 ps |
| Hold buffers | 8% partition, 10% top | 7.95% (crossing 5.93, scan 1.92, other 0.10) | 3.73% (crossing 1.74, scan 1.56, other 0.43) | 6.83% | 3.16% |
| Skew within a domain | 80 ps | 14.0 ps core, 15.2 ps port | 56.8 ps core_clk, 3.2 ps pclk | 12.2 ps core, 15.2 ps port | 40.9 ps core_clk, 8.9 ps pclk |
| Skew, core_clk top to partitions | 100 ps | n/a | 92.3 ps | n/a | 74.0 ps |
| Insertion delay | 350 ps; 595 ps into partitions | 267.3 ps core, 277.5 ps port | core_clk 340.3 ps, pclk 294.7 ps; 375.8 ps into partitions | 271.5 ps core, 277.4 ps port | core_clk 346.5 ps, pclk 310.6 ps; 379.5 ps into partitions |
| Insertion across extractions (session, read-back, sign-off) | within 2% | 267.3, 267.3, 266.2 ps (0.41%) | 340.3, 340.3, 341.6 ps (0.38%) | not measured | 353.5 ps read back against 344.4 (release 1.3's layout) |
| SRAM clock lead | 40 to 60 ps | n/a | 48.2 to 60.0 ps | n/a | 42.5 to 56.6 ps |
| SLVT share | at most 28% | 2.88% | 9.42% | 0.66% | 8.75% |
| Static IR drop | 1% partition, 2% top | 0.25% | 1.15% | 0.24% VDD, 0.26% VSS | 1.37% |
| Utilization at start of placement | 62% partition, 56% top | 64.11% with spares (71.30% final) | 57.32% with spares (58.31% final) | 63.67% | 56.72% (release 1.2's placement) |
| Die area | 5,380 um² partition, 53,200 um² top | 5,374 um² | 52,667 um² | 5,374 um² | 52,667 um² |
| Routing, DRC, LVS | clean | clean | clean | clean | clean |
| Scan shift through every chain | pass | pass (5 chains) | pass (31 chains, the 8 decode flops on them) | pass | pass (the 8 decode flops outside) |
| Four-state reset check | no unknown control output | pass | pass | pass | pass |
| Flat timing across the levels | met | pass (setup +0.8 ps, hold +1.6 ps) | pass (setup +28.4 ps, hold +4.9 ps, both modes) | pass (+1.9 / +2.0 ps) | pass (+0.2 / +4.1 ps) |
| Latency, store to line store | 8 core cycles | n/a | 6 cycles (RTL assertion) | n/a | 6 cycles |
| Throughput, scattered stores | 1,040 M puts/s | n/a | 855.2 M puts/s (missed) | n/a | 855.2 M puts/s (missed) |
| Throughput, rail cycling | line rate 1,041.7 | n/a | 1,041.8 M puts/s | n/a | 1,041.8 M puts/s |
| Scattered stores, rail 2 disabled | at least release 1.5's 701.9 | n/a | 701.9 M puts/s | n/a | 701.9 M puts/s |
| Power, four-rail workload | at most 175 mW (top) | 5.28 mW | 169.6 mW | 5.12 mW | 260.6 mW |
| Power, line-rate (cycling) workload | none | n/a | 179.0 mW | n/a | 262.5 mW |
| Register clock pins behind a gate | none | 78.2% | 58.5%, SRAM pins 44 of 44 | 78.2% | 58.5%, SRAM pins 0 of 44 |
| Spare cells | about 1 to 2% of cells, both levels | 16 groups, 272 cells (1.36% of 20,005) | 56 groups, 952 cells (1.39% of 68,409) | none | 48 groups, 816 cells (release 1.4) |
| Cells | planned from the measured sizes | 13,758 synthesized, 20,005 placed | 47,187 synthesized, 68,409 placed | 19,035 placed | 68,238 placed |
| Testbench mutants | at least 85% (all), 70% (control) | n/a | 90% (27 of 30), 95% (19 of 20) | n/a | 90%, 95% |

Utilization is judged on the placed layout with the spare cells counted, and reported on the
final one as well. Placed cells are standard cells without fill, decap and tap cells, counted on
the final layouts. Flat timing runs in the place-and-route tool on both levels' netlists and
parasitics, with the partition's clock exceptions. The floorplan check of CI holds each level to
its planned utilization within 2 points without the spare cells, since the outlines of release 1.2
were sized without them (the partition reads 63.4% without and 64.1% with them).

The scattered-store target is out of reach with any victim pool that fits (a queueing estimate
gives 1,035 M puts/s even at 256 entries); the run records on throughput give the curve and the
two further attempts, which reach 933 and 980 M puts/s in the model and were not taken into the
RTL.

### Release 1.5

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

### Release 1.4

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

### Release 1.3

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

### Release 1.2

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

### Release 1.1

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

### Release 1.0

Release 1.0 is the design of commit 13bef5b, whose release record is commit 8f81f2a. It is
still built from commit 13bef5b. Its sign-off gave `fmw_port` SIGNOFF PASS (setup +6.9 ps,
hold +0.2 ps) and `fmw_top` SIGNOFF OPEN on the same two goals, with the top's utilization at
43.13% and its die at 62,330 um² (run record "Shift-mode clock window, partition re-hardening
and the release run"). Its test command took 21.9 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM macros' behavioral models |
| `tb/` | the self-checking top-level testbench, with the tests of releases 1.3, 1.5 and 3.1, the unit benches of two reset crossings in `tb/unit/`, and the list of open items (`tb/pending`) |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | SDC for each level in the functional and scan-shift modes, and the lines that a chip adds to time a level from its Liberty views |
| `flow/` | the flow scripts of each level (setup, floorplan, power grid, placement with its spare groups, clock trees, routing, ECO, views) and the shared scripts in `flow/lib/` |
| `tools/` | the tool layer: synthesis script, tool command lines, equivalence jobs and proofs with their logs, versions |
| `signoff/` | sign-off configurations, the locked limits and the own checks |
| `scripts/` | the project's own checks (floorplan, clock tree, hold buffers, SLVT, utilization, scan shift, reset, flat timing) and the power breakdown |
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
| `make test` | the test command: model and script tests, the unit benches of the reset crossings, the top's testbench with coverage and mutants and the partition's testbench through the sign-off command, the partition's flow through placement with its floorplan check and equivalence, and the early constraint check of both levels, run side by side within 15 cores. The top's early check reads its synthesized netlist and the partition's views, so CI routes the partition too |
| `make unit-benches` | the unit benches of the APB side's view of a core reset and of an acknowledgment meeting a port reset, each with the flops that sample the reset resolving apart |
| `make model` | the Murphi models (outside CI) |
| `make throughput-seeds` | the bench's scattered-store drain (with all rails and with rail 2 disabled) over seeds 1 to 64 at both grades, outside CI; about 70 s on 12 cores |
| `make fmw_port-final fmw_port-views` | the partition to GDS and its LEF and Liberty views |
| `make fmw_top-gds fmw_top-picture` | the top to GDS, with its pictures |
| `make own-checks LEVEL=fmw_port` | the own checks of one level (`fmw_port` or `fmw_top`) |
| `make own-insertion-extractions LEVEL=fmw_top` | `core_clk` insertion on the routing session's, the read-back's and sign-off's extraction, within 2% |
| `make clock-gate-coverage LEVEL=fmw_top` | the share of register and SRAM clock pins behind a clock gate |
| `make signoff` | both levels from a clean checkout, the sign-off command and every own check on each; it ends with an error if the sign-off command fails a level or an own check fails (an open goal alone does not stop it) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and records every level's figures in `runs/signoff.csv` (a release run) |
| `make handoff` | the hand-off views of both levels, each read back once |
| `make doc-pictures` | the small copies of the layout pictures in `doc/images/` |
| `tools/fold_equiv.sh`, `tools/gate_equiv.sh` | the proofs of the fold and of the gated SRAM wrappers |
| `scripts/power_breakdown.py` | the breakdown of a sign-off power run by group, unit and flavor |
| `scripts/path_report.tcl`, `scripts/path_classes.py` | every failing setup endpoint as sign-off times a level, and its classes by unit and stage |
| `make signoff` at both grades | `fmw_port`, `fmw_port-fast`, `fmw_top`, `fmw_top-fast`; `scripts/fast_grade_designs.py` writes the fast grade's design descriptions |

## Hand-off views

`make handoff` makes every file below from the final layouts, in `build/handoff/fmw_port/` and
`build/handoff/fmw_top/`, and reads each view back with a tool that uses it. The top's ports, pins,
pin order and outline are release 1.2's, so a chip built around releases 1.2 to 1.5 takes it
without change. Both levels' netlists and LEF views carry their spare cells. The last column names
the target that builds a view before `make handoff` copies it. The integration notes give the
corners, the modes and what each read-back checks. The views serve both grades: the timing views
hold arcs and checks, not periods, and the SDCs time `core_clk` at 842.1 ps unless the variable
`CORE_PERIOD_PS` is set, to 941 for the base grade.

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
