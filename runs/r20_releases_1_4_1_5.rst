Releases 1.4 and 1.5: spare cells and the even rail spread
===========================================================

Release 1.4 places groups of spare cells in free sites of release 1.3's routed top. Release 1.5 is
a metal-only revision of release 1.4: the even spread of a disabled rail's share over the enabled
rails (interface document, section "Rail enables"), wired onto those spares. Release 1.3's design
stays as it is, and each release is a stage on the routed database before it: the spare stage
(``eco/spares.mk``, ``flow/fmw_top_spares/``) and the metal stage (``eco/metal.mk``,
``eco/spread.mk``, ``flow/fmw_top_metal/``, ``scripts/assign_spares.py``). The RTL, model and
testbench change is the patch ``eco/rail_spread.patch``, applied after ``eco/rail_enable.patch`` to
a copy of the frozen sources.

The spare plan
--------------

The specification, section "Spare cells", gives a group's contents and why: two INVx2, two NAND2x1,
two NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x2, XOR2x1, XNOR2x1 and two BUFx4f in SLVT, one SDFHx2 in
RVT, and two TIELOx1. SLVT is the fastest flavor, since a metal-only change cannot resize a spare or
change its flavor. 48 groups hold 720 spares and 96 tie cells, 816 cells or 1.21% of release 1.3's
67,422 placed cells.

The dense groups start at the centres of k-means clusters of each region's registers, the band's
groups every 20 um along the middle of the band where no dense group lies within 20 um, and the
strip's only where a 12 um window of the port strip has a quarter of its sites free. Each group then
goes to the nearest window of six 1 um bins, four rows high, that is at least 35% free, with cells,
keep-outs and the clock wires on M1 and M2 counted as taken. The stage takes the fill out, places
each group's cells by the legalizer in free sites around the window with every start cell locked,
ties each group's inputs to the nearer of its two tie cells, puts the fill back, and routes the tie
nets with every other net's wires held as special wiring.

From the release run's spare stage (``spares_summary.txt``, ``spares.log``):

::

   spare groups: 48 (12 band, 1 strip, dense the rest)
   spare cells: 720, tie cells: 96
   farthest cell from its group's anchor: 12.7 um
   tie nets to route: 96
   spares: no room near the registers anchor at 4.9, 3.5 um, so it takes no group
   spares: no room near the registers anchor at 22.2, 2.2 um, so it takes no group
   spares: no room near the window_table anchor at 10.5, 3.5 um, so it takes no group
   spares: no room near the apb_slave anchor at 1.4, 18.0 um, so it takes no group

=============== ====== ===========================================================================
Region          Groups Where
=============== ====== ===========================================================================
rail choice     12     around the I3 adder's top product bits and the rail field of ``i4_entry``
directory       10     the directory's I2 to I4 stages
register file   3      of 5 planned: two anchors in the 5 um column west of the first partition
                       have no window with room
window table    5      of 6 planned, for the same reason
APB slave       2      of 3 planned, for the same reason
put counters    3
band            12     every 20 um along the band, where no dense group lies near
strip           1      at the strip's west end, the only window with a quarter of its sites free
=============== ====== ===========================================================================

A group's cells span 5.7 um on average (``spare_plan.txt``), and the farthest lies 12.7 um from
its group's anchor. The tie nets need
four rounds of the router: a spare's pin that the held wires shut in is cleared of every net
over it, and the nets on the tracks around a marker are routed again, until a round leaves no
marker. The last round routed 543 nets (96 tie nets and 447 start nets moved off the spares' pins),
with no violation left, and no clock net among them.

The even rail spread
--------------------

With ``n`` rails enabled (1 to 3), a new line takes the ``k``-th enabled rail in ascending order,
``k = floor(n * x / 256)``, with ``x = p[31:24]`` the top byte of the multiply-high product. For
``n = 3`` the rails take 86, 85 and 85 of the 256 values of ``x``; for ``n = 2`` and ``n = 1`` the
split is exact. Each share is thus within 1/256 of 1/n when ``x`` is uniform. With the mask at 0 or
0xF the rail is the hashed one, as in release 1.3.

Registered in eight spare flops, the decode of ``RAIL_ENABLE`` (the first, second and third enabled
rail, the three-rail flag and the hashed-rail flag) is loaded in every cycle, so that a write
applies from the edge after the documented one (design review, row S7 of "Release 1.5: even rail
spread"). After the product, only a compare of ``p[30:24]`` against 85 or 42 and two selects
remain, and ``p[31]`` selects between the two halves at the end.

The metal stage
---------------

1. Synthesis of the patched RTL with the top's settings, for sign-off's equivalence, and a second
   synthesis of the same RTL mapped onto the spare masters alone (``SYNTH_ONLY_CELLS`` in the
   synthesis script).
2. ``scripts/eco_cones.py`` takes the changed cones from the spare-master netlist as edits of
   release 1.4's netlist, as in release 1.3's ECO, with the spare flops as the new registers and a
   tied spare inverter or buffer for a constant.
3. ``scripts/assign_spares.py`` gives each gate a free spare of its master nearest the mean of its
   fan-in and fan-out, in order from the gates nearest their start nets, and writes the assignment
   with its distances (``spare_assignment.txt``). A start net whose driver is of the weakest sizes,
   or that feeds two or more of the cone's gates, drives them through a spare buffer beside its
   driver.
4. ``flow/fmw_top_metal/edits.tcl`` rewires the spares, clocks the spare flops from the nearest
   leaf of the functional tree with their scan pins left tied, and cuts every start gate that no
   longer drives anything from its nets, tying its inputs to the nearest tie net as a new spare.
5. Only the changed nets are routed, with every other net's wires held as special wiring, in rounds
   as in the spare stage (``flow/lib/route_changed_nets.tcl``), and the routed nets are spliced into
   the DEF (``scripts/splice_def_routes.py``).
6. Timing on sign-off's parasitics: release 1.4's sign-off SPEF, with the flow's extraction of the
   changed nets read on top, against release 1.4's SPEF alone (``metal_timing.txt``).

From the release run's metal stage (``cones.rpt``, ``spare_assignment.txt``, ``edits.log``,
``route_report.txt``, ``metal_timing.txt``):

::

   registers changed: 2
   registers added: 8
   cells added: 66
   cells removed: 9
   # gates 95, mean distance 3.4 um, farthest 25.3 um
   metal: 162 nets to route, 9 gates retired as spares, 8 spare flops clocked
   route round 1: 163 nets
   route round 2: 165 nets
   route round 3: 169 nets
   router violations left: 0

The changed registers are the rail bits ``i4_entry[56]`` and ``[57]`` of the directory, and the
added ones the registered decode (``rail_first``, ``rail_second`` and ``rail_third``, two bits
each, ``order_three`` and ``order_hashed``). The 95 spares are these:

=========== ===== ============================================================================
Master      Taken Use
=========== ===== ============================================================================
BUFx4f      21    a start net that feeds two or more of the cone's gates, or whose driver is of
                  the weakest sizes, drives them through a buffer beside its driver; a constant
INVx2       8     inverters of the cone, and a tied inverter for a constant 1
NAND2x1     10    the cone
NOR2x1      8     the cone
AOI21x1     12    the cone
OAI21x1     8     the cone
AOI22x1     4     the cone
AO22x2      8     the selects
XOR2x1      5     the sum bits ``p[29:24]`` that release 1.3 did not build (design review, S2)
XNOR2x1     3     the same
SDFHx2      8     the registered decode, clocked from the nearest leaf of the functional tree
=========== ===== ============================================================================

The farthest gates from their targets are isolating buffers, whose target is the point beside
their driver: 25.3 um for ``metal_isolate_18`` and 24.8 um for ``metal_isolate_16``, since no free
buffer was nearer. The spare flops hang on the leaves
``clknet_leaf_26``, ``_28`` and ``_31`` of ``core_clk``. The nine retired gates are release 1.3's
rail choice (``eco_rail_cell_33`` to ``_51``: AND2, OA332, OA331, AO331, two AO32, OR3, OR2 and
INV), tied to the tie nets of group 5 beside them.

The patch touches 162 nets: the outputs of the 95 spares, 25 start nets that its gates read or
that lose a load, 39 tie nets that its spares leave or its retired gates join, and 3 clock leaves.
The router needed three rounds: where a pin was shut in, the nets over it were routed again, and
seven nets lost their old wires first. The 169 routed nets were 1,879.6 um long before and
2,695.4 um after (+815.9 um).

Timing on sign-off's parasitics: release 1.4's sign-off SPEF, with the flow's extraction of the
169 routed nets read over it, against release 1.4's SPEF alone, at SS in the functional mode:

::

   endpoints: 49670 before, 49677 after, 49664 compared
   worst setup slack: 1.6 ps before, 1.6 ps after
   changed endpoint u_pipe.u_directory.i4_entry[56]$_DFF_P_/D: 23.6 ps
   changed endpoint u_pipe.u_directory.i4_entry[57]$_DFF_P_/D: 23.5 ps
   worst slack change on untouched endpoints: -64.2 ps at u_pipe.u_line_store.merge_payload[10]$_DFF_P_/SI (746.0 to 681.9 ps)
   untouched endpoints that lost more than 1 ps: 129
   worst slack change on untouched endpoints under 100 ps: -42.3 ps at u_pipe.u_directory.i4_entry[53]$_DFF_P_/D (65.8 to 23.5 ps)

The untouched endpoints that lose most are the directory's node bits ``i4_entry[40]`` to
``[54]``, about 42 ps each, because the cone's new loads sit on their start nets; the worst of them
keeps 7.4 ps (``i4_entry[54]``). The flow's extraction of the changed nets reads the DEF back and is
the pessimistic one (see "What failed or went unchecked"), so these figures are a bound.

Development runs
----------------

The development runs started from release 1.3's routed top on the machine that ran them, and their
logs were lost with it. The table gives what the commit messages, the specification and the design
review kept of each.

===== ============================================== ============================================== ===============================================
Run   Change                                         Result                                         Fix that followed
===== ============================================== ============================================== ===============================================
S-a   46 groups, one buffer each, placed at the      the top's own clock check read 353.7 ps of     windows that count the clock wires on M1 and M2
      nearest free bins                              insertion (limit 350 ps): five clock leaves    as taken; groups with no such window are left
                                                     were rerouted around tie nets                  out (44 groups, 704 cells, commit 3998d02)
M-a   the spread on the 44-group base, cones         the new rail path 12 ps short at SS: the       a weak start net feeds the cones through a spare
      mapped onto spares                             nearest free buffer to a weak carry driver     buffer (commit c0d32ff); the plan gives every
                                                     lay 7.7 um away                                group a second buffer and the rail choice 12
                                                                                                    groups (48 groups, 816 cells, commit e92f9e8)
M-b   the spread on the 48-group base                timing on the spares' sign-off SPEF: worst     kept
                                                     setup +1.6 ps before and after, the rail
                                                     endpoints ``i4_entry[56]`` and ``[57]``
                                                     +23.6 and +23.5 ps; the frozen check failed
                                                     with ``layers`` naming the changed layers
M-c   ``layers`` naming the unchanged layers V7 to   sign-off's frozen check passed 11 of 11 items  kept for the release (commit 56068a8)
      M9
===== ============================================== ============================================== ===============================================

Run S-a's 353.7 ps was read on the flow's extraction of the spare stage's DEF read back. The release
runs found later that the same extraction reads 353.5 ps on release 1.3's own, unchanged layout, so
most of that figure came from the extraction and not from the five rerouted leaves. The placement
off the clock wires was kept, since it keeps every tie net off the clock wires, and in the release
run no clock net was routed again.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit a8439ec with an empty
build folder on this machine kind, with 8 threads, and ended with exit 0 after 127 minutes. It
built the partition, release 1.2's top, the 1.3 ECO, the spare stage and the metal stage, and
signed off ``fmw_port``, ``fmw_top-spares`` and ``fmw_top-metal`` with the own checks of both new
tops, every one of which passed. The spare stage's final DEF was byte for byte that of the earlier
run on commit 56068a8, and the metal stage's final DEF and timing report byte for byte those of
the development run on the same spares. ``make handoff doc-pictures`` then ran on the same
checkout (37.1 minutes, beside a run of the 1.3 top's power check alone; exit 0), and every
read-back of the five levels passed. ``runs/signoff.csv`` gained the rows of both new tops; the
partition's rows came out unchanged.

From the sign-off reports:

::

   SIGNOFF PASS fmw_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 367 s
           note: clock_tree: frozen.except allows 48 changes
           note: logic: frozen.except allows 48 changes
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  slack        42 of 42 items passed, 481 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_drain_mputs_per_s: 855.2 (at least 1040) [open: ...]
   SIGNOFF OPEN fmw_top-spares (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

   PASS  frozen       11 of 11 items passed, 365 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_drain_mputs_per_s: 855.2 (at least 1040) [open: ...]
   SIGNOFF OPEN fmw_top-metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Sign-off's figures of the stages (``report.json``): release 1.4 ``cells_added`` 816,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 529; release 1.5
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted``
177 (goal at most 202).

Before and after
----------------

============================================== ===================== ===================== =====================
Figure                                         Release 1.3 (b082903) Release 1.4 (a8439ec) Release 1.5 (a8439ec)
============================================== ===================== ===================== =====================
Setup at SS, sign-off                          +3.6 ps               +2.9 ps               +0.1 ps
Hold, worst of SS/TT/FF, sign-off              +4.4 ps               +4.6 ps               +4.6 ps
Worst setup path                               ``answer_data[23]``   the same              the same
Rail bits ``i4_entry[56]``/``[57]``, SS        n/a                   n/a                   +23.6 / +23.5 ps
Placed cells                                   67,422                68,238                68,238
Standard-cell area                             10,578.8 um²          10,676.8 um²          10,676.8 um²
Cells added / removed / resized / moved        281 / 0 / 19 / 0      816 / 0 / 0 / 0       0 / 0 / 0 / 0
Nets rerouted (sign-off)                       1,394                 529                   177
Wire length                                    1,121,020 um          1,120,862 um          1,121,664 um
Hold buffers                                   3.19%                 3.16%                 3.16%
SLVT                                           7.71%                 8.75%                 8.75%
core_clk insertion / skew / across levels      344.4 / 40.6 / 72.0   346.5 / 40.9 / 74.0   346.5 / 40.9 / 74.0
                                               ps (flow's session)   ps (sign-off's RC)    ps (sign-off's RC)
SRAM clock lead                                45.2 to 55.4 ps       42.5 to 56.6 ps       42.5 to 56.6 ps
IR drop, worst rail                            1.37%                 1.37%                 1.37%
Power, four-rail workload                      260.5 mW               260.6 mW              260.6 mW
Flat timing, setup / hold                      +10.4 / +4.1 ps       +1.6 / +4.1 ps        +0.2 / +4.1 ps
Scattered workload                             855.2 M puts/s        855.2 M puts/s        855.2 M puts/s
Scattered workload, rail 2 disabled            525.3 M puts/s        525.3 M puts/s        701.9 M puts/s
Mutants caught, all / control                  27 of 30 / 19 of 20   90% / 95%             90% / 95%
============================================== ===================== ===================== =====================

Release 1.3's setup path to ``u_apb.answer_data[23]`` runs through the register file's read logic.
Neither stage changes a cell or routes a net on it (its twelve nets are in neither stage's list of
routed nets), yet it loses 0.7 ps in release 1.4 and 2.8 ps more in release 1.5. The coupling of
the new wires that pass its nets would explain it; that was not traced further.

What failed or went unchecked
-----------------------------

- Three release runs were started in this job. The first, in an earlier session, ended when its
  machine was replaced. The second, on commit 56068a8, ended with exit 2 after 83 minutes: release
  1.4's sign-off run passed every check and goal but throughput, but two of its own checks failed on
  the flow's extraction of the spare stage's DEF read back, the clock tree (353.5 ps of insertion
  against 350) and flat timing (-5.2 ps of setup at ``u_pool.beat_data[900]``, an untouched path).
  Release 1.3's own final DEF, read back and extracted the same way, read 353.5 ps too, against
  344.4 in the session that routed it; that extraction has 28% more resistance, and sign-off's
  extraction agrees with the routing session's within 2%. From commit 34f4fce the own checks, views
  and hand-off SPEF of both new tops read sign-off's extraction; on it release 1.4 reads 346.5 ps
  and +1.6 ps. The third run, on 34f4fce, was stopped by hand during the top's placement, when the
  development run of the metal top's sign-off failed equivalence (below). The release run is the
  fourth, on commit a8439ec.
- Sign-off's equivalence left ``u_apb.answer_error`` unpaired between the metal top's netlist,
  where it keeps release 1.2's name ``$_DFFE_PP_``, and the synthesis of the patched RTL, where it
  is ``$_DFF_P_``, and so failed ``u_apb.apb_pslverr``, whose next state reads it. Release 1.4's
  run, with that one renamed register and no spare flop, had paired it. From commit a8439ec the synthesis that sign-off reads takes release
  1.4's register names where only the cell-type suffix differs (``scripts/keep_register_names.py``;
  33 registers, ``answer_data[31:0]`` and ``answer_error``), and the check passed 6 of 6 items on the
  development layout.
- The flow's own timing of both new tops reads their DEF back and is pessimistic: the metal top's
  final report reads -6.3 ps at SS (12 failing ends) where sign-off reads +0.1 ps. The metal
  stage's timing takes the changed nets from that extraction, so its slack changes are a bound.
- The ``[frozen]`` table of ``fmw_top-metal`` names in ``layers`` the layers that the check keeps
  (V7, M8, V8 and M9), not the layers that the ECO changed: the check keeps the wires of the layers
  that it names, and naming M1 to M7 and V1 to V6 made it fail on the ECO's own wires. The masks that
  change are listed in the integration notes, section "Spare cells and metal-only revisions".
- The eight decode flops are clocked from the functional tree but stay outside the scan chains,
  so the decode is not scan-testable and the scan-shift check does not cover them.
- The partition has no spare cells (integration notes, open items).
- Four planned groups (two of the register file, one of the window table, one of the APB slave) had
  no window with room in the 5 um column west of the first partition and were left out; the others
  of those regions stand up to 10 um from their anchors.
- Setup margins are thin: +0.1 ps at sign-off for release 1.5 and +2.9 ps for
  release 1.4, on the register file's read path to ``u_apb.answer_data[23]``, which neither stage
  changed; the own flat timing reads +0.2 ps for release 1.5.
- The directory's node bits ``i4_entry[40]`` to ``[54]`` lose about 42 ps to the cone's loads on
  their start nets.
- The DRC deck ran on 108 of the die's 540 windows, those that the sign-off command chose. The RTL
  check rests 76 of its compare points on 20,000 random cycles (the put counters' status bits), as
  it notes.
- The test command with the spread patch's bench in the same lane after the other two benches took
  28.2 minutes on commit 7764ec3, over the 20-minute aim. From commit 0ae7b5a that bench follows the
  flow and the short checks on their cores, and the test command passed in 17.8 minutes (both
  ``.ci/run`` with an empty HOME in a fresh clone, exit 0).
- The development runs' logs were lost with the machine that ran them; their table keeps what the
  commits and documents recorded.
