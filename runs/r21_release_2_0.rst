Release 2.0: a new base with the rail changes in the RTL, gated SRAM clocks and spares in both levels
=====================================================================================================

Release 2.0 lays out both levels anew from RTL. The RTL is release 1.2's with the rail-enable and
rail-spread changes of releases 1.3 and 1.5 written into it, each SRAM clock pin has a clock gate
of its own, and both levels carry spare-cell groups placed by the base flow. The ECO stages of
releases 1.3 to 1.5 have left main. Release 1.5 (design commit a8439ec) is the design that this
release is measured against.

The fold
--------

``rtl/``, ``tb/`` and ``model/fmw_ref.py`` are release 1.2's files with ``eco/rail_enable.patch``
and then ``eco/rail_spread.patch`` applied (commit 084dfd1), so the testbench and the model equal
the locked copies. In the RTL one ECO artifact was written out: the APB slave kept the register
file's held answer as nets of its own, with a keep attribute, so that its answer registers were cut
points of the ECO; it now selects the rail enables' answer inside the answer register. The
spread's eight decode registers are ordinary registers, so scan takes them into its chains.

``tools/fold_equiv.sh`` proves the fold. Of the 27 design files 26 are byte-equal to the patched
copy, and the one that differs, ``fmw_apb_slave``, is proved equal with eqcheck against the
patched copy. With the rail-enable read's error bit forced to 1 the same script fails
(``tools/logs/fold_equiv.txt``). A first attempt, the whole top synthesized flat against the
patched reference, ended without a proof after 1,800 s (no relation found between the registers),
so the proof is taken module by module.

The testbench with coverage and mutants passed on the folded RTL before any power change: drain
855.2 M puts/s, cycling 1,041.8, survivors 0, 2, 21, 25 and 90 of the draw. Survivor 0 is new in
the draw, a stuck bit in the spread's rank select, since the drawn mutants follow the RTL's text;
the testbench is locked, so it stands as a listed survivor.

Power breakdown and plan
------------------------

``scripts/power_breakdown.py`` split release 1.5's sign-off power run (four-rail workload,
260.6 mW) into groups, units and flavors. The specification, section "Power", gives the tables, and the groups were these:

======================================= ========== ==========
Group, release 1.5                      Four-rail  Cycling
======================================= ========== ==========
SRAM macros, Liberty clock pins         125.8 mW   125.8 mW
SRAM macros, assumed power              82.0 mW    82.0 mW
partitions (4 x 5.121 mW, own run)      20.5 mW    20.5 mW
clock tree buffers and inverters        8.4 mW     8.7 mW
register clock pins                     8.5 mW     8.7 mW
combinational buffers and inverters     7.7 mW     8.6 mW
SRAM macros, Liberty other pins         3.5 mW     3.4 mW
registers, other pins                   2.8 mW     3.3 mW
combinational logic                     1.4 mW     1.4 mW
clock gates (156)                       0.1 mW     0.1 mW
total                                   260.6 mW   262.5 mW
======================================= ========== ==========

By unit the line store took 183.1 mW (72.0 assumed), the directory 37.5 mW (10.0 assumed), the
``core_clk`` tree 8.4 mW, the victim pool 5.5 mW and each partition with its pin buffers 5.3 mW.
The standard cells leaked 0.13 mW (SLVT 0.114, LVT 0.007, RVT 0.008 mW) and the SRAMs 2.84 mW.
The SRAMs' Liberty charges 1.345 pJ on every edge of both clock pins whether or not the macro is
accessed, so their clock pins drew 125.8 mW, 48.3% of the total, and the assumed macro power
another 82.0 mW. The line-rate (cycling) workload, from a power check on release 1.5's layout,
drew 262.5 mW. The standard cells leak 0.13 mW, the clock tree draws 8.4 mW and the register clock
pins 8.5 mW, with 58.5% of the top's registers already behind a gate.

The plan took one measure, a clock gate on each SRAM clock pin enabled by its own read or write
enable, for an expected 91.2 mW from the measured duties (tags read 74%, written 18%; data read
35%, written 9%; valid read and written 35%), and set the aim at 175 mW. The other measures that
were weighed each reach less than 2% of the total and were left out.

Development runs
----------------

Each run below is of the top unless it says otherwise, from commits of main in build folders of
their own.

``base0``, the folded RTL without gates
   Its global route left 8,490 gcell edges over the adjusted capacity (release 1.5's top: 5,093),
   and detailed routing stalled at about 240 markers, most of them M7 shorts, after 19 iterations.
   It was stopped, and its rerun at 6 threads reproduced the same placement and the same overflow.
   The gain of the gates is therefore measured against release 1.5's sign-off run and, within
   one run, on the SRAM clock-pin rows of the breakdown.

``base1``, gated RTL, flow changed to hang the gates on the SRAM branch
   The design review found that the clock-tree stage disconnected the macros' clock pins and
   hung them on the SRAM branch, so the layout would bypass the new gates. The stage now takes
   each gate's clock input off the tree instead and places the gate beside its pin. In this run
   the repair of the clock-tree stage buffered each gate's output while its clock input was open
   (``load_slew`` buffers), and the ECO then chose the taps' flavors on those buffers, leaving the
   macros 15.6 to 48.8 ps ahead of the registers. Its sign-off run otherwise passed every check
   that ran: setup +50.0 ps, hold +5.4 ps, power 148.1 mW without the partitions, which that build
   had not signed off (168.5 mW with their 20.5 mW). The SRAMs' Liberty power fell from 129.2 mW
   in release 1.5's run to 38.0 mW.

``base2``, the gates' outputs kept from repair
   With synthesis's ICGx1 driving the 25 fF macro clock pin, the pins came up to 58 ps behind
   the registers, against a planned lead of 50 ps. The clock-tree stage now gives the SRAM gates
   ICGx4. The taps then came within 4 ps of the aim, and the macros 47.0 to 67.8 ps ahead.

Spares, partition
   With 16 groups in the partition, sign-off read -0.83 ps of hold at FF on
   ``link_put_data[35]`` to ``u_link_rx.beat_data[35]`` (release 1.5: +1.04 ps). The ECO had
   left that input short because a hold buffer would cut its setup below 2 ps in our own
   extraction, which reads the link inputs' setup about 6 ps below sign-off's. A first fix, a
   slower flavor of the hold buffer on the data pin, did nothing, since those buffers are already
   RVT. The ECO now judges that last step on OpenROAD's extraction of both sides, as sign-off does,
   and keeps 5 ps of setup: sign-off then read +0.47 ps of hold and +5.6 ps of setup.

``top3``, spares, gates and ICGx4 together
   The flow's final timing read +21.2 ps of setup, insertion 297.2 to 331.4 ps with 34.2 ps of
   skew, the SRAM lead 46.6 to 57.8 ps, and the router found nothing.

Findings on releases 1.4 and 1.5
--------------------------------

Setup at sign-off of release 1.5
   The 2.8 ps that release 1.5 lost on ``u_regs.access_addr[2]`` to ``u_apb.answer_data[23]``
   is load that the metal stage's own rerouted wires added to three nets of the path. The stage
   gave ``eco_rail_net_1``, ``_18`` and ``_4`` one spare input each, and the router rerouted them
   in full onto the tracks next to ``net136482`` (M5, 4.95 um), ``_018350_`` (M4, 4.65 um) and
   ``_017540_`` (M6, 2.53 um), with 0.51, 0.50 and 0.23 fF of new coupling. No net of the path was
   rerouted, and its resistances are unchanged. The stage's own timing re-extracted only the 169
   rerouted nets over release 1.4's SPEF, so a neighbour kept its old coupling there. The 0.64 ps
   lost from 1.3 to 1.4 is mostly the launch clock: nets that the spare stage rerouted now run
   beside the launch flop's own clock branch (``clknet_7_2__f_core_clk``, +0.88 fF), which
   reconvergence pessimism removal cannot give back. A timer session on sign-off's inputs
   reproduced sign-off's slack to 0.1 ps in both releases.

The proof of the answer-error cones
   No script or run of it was kept, so the claim is struck from the record of releases 1.4 and
   1.5.

The read-back's extra resistance
   laypnr's extraction takes wire and cut resistance from the layers in the database, which
   ``set_asap7_rc`` fills and a DEF does not carry. The read-back session of releases 1.3 to 1.5
   never called it, so the router guessed every layer from its size, with cuts up to twice the
   platform's values (V1 to V3 27.8 against 17.2 ohms). On release 1.2's top the cuts account for
   all of the 28%; with the values set, the read-back gives every one of 71,178 nets the routing
   session's resistance and capacitance, and 344.1 ps of insertion against 353.2. Every
   extraction now first checks the database's values (``check_asap7_rc``), and the own checks
   compare insertion across the three extractions.

Decode flops in the scan chains
   The fold makes the eight decode registers ordinary registers, which the scan swap and stitch
   take like any other; the scan-shift check counts them in the chains.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit e889194 with an empty
build folder ended with exit 0 after 65 minutes, and ``make handoff doc-pictures`` on the same
checkout with exit 0 after 9 more. A first start on commit 5c05363 was stopped during the
partition's clock trees, once it was found that the top's design description still named release
1.2's twelve testbench runs alone; commit e889194 names the rail tests again.

::

   SIGNOFF PASS fmw_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fmw_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   goals: bench_drain_mputs_per_s 855.2 (at least 1040) open; die_area_um2 52667 (at most 53200); power_mw 169.59 (at most 175)
   insertion across extractions, fmw_port: 267.3, 267.3, 266.2 ps: PASS (0.41%, limit 2.0%)
   insertion across extractions, fmw_top: 340.3, 340.3, 341.6 ps: PASS (0.38%, limit 2.0%)
   hold buffers: PASS (7.95% of the standard-cell area, limit 8%)      (fmw_port)
   hold buffers: PASS (3.73% of the standard-cell area, limit 10%)     (fmw_top)
   utilization at start: PASS (64.11%, target at least 62%)            (fmw_port)
   utilization at start: PASS (57.32%, target at least 56%)            (fmw_top)

Every own check passed at both levels, and every read-back of the hand-off passed. The mutants
scored 90% (27 of 30) and 95% (19 of 20), with release 1.2's four survivors. A run of the power
check alone with the line-rate workload on the same layout read 179.0 mW, and the breakdown of the
four-rail run (``scripts/power_breakdown.py``) matched sign-off's total to the µW.

Before and after
----------------

Release 1.5 is the release run of commit a8439ec (top ``fmw_top-metal``), release 2.0 that of
commit e889194.

=========================================== ======================= =======================
Figure                                      Release 1.5             Release 2.0
=========================================== ======================= =======================
power, four-rail workload                   260.6 mW                169.6 mW
power, line-rate workload                   262.5 mW                179.0 mW
SRAM clock pins (Liberty)                   125.8 mW                34.6 mW
partition, own run                          5.12 mW                 5.28 mW
setup at sign-off, top                      +0.1 ps                 +14.6 ps
setup at sign-off, partition                +6.5 ps                 +5.6 ps
hold at sign-off, top                       +4.6 ps                 +5.9 ps
hold at sign-off, partition                 +1.0 ps                 +0.5 ps
flat timing, setup and hold                 +0.2, +4.1 ps           +28.4, +4.9 ps
core_clk insertion, top                     346.5 ps                340.3 ps
skew, top and across the levels             40.9, 74.0 ps           56.8, 92.3 ps
SRAM clock lead                             42.5 to 56.6 ps         48.2 to 60.0 ps
IR drop, top and partition                  1.37%, 0.24%            1.15%, 0.25%
hold buffers, top and partition             3.16%, 6.83%            3.73%, 7.95%
SLVT, top and partition                     8.75%, 0.66%            9.42%, 2.88%
utilization at start, top and partition     56.72%, 63.67%          57.32%, 64.11%
placed cells, top and partition             68,238, 19,035          68,409, 20,005
spare cells, top and partition              816, none               952, 272
decode flops outside the scan chains        8                       0
registers behind a clock gate, top          58.5%                   58.5%
SRAM clock pins behind a gate               0 of 44                 44 of 44
throughput, scattered, rail 2 off, cycling  855.2, 701.9, 1,041.8   855.2, 701.9, 1,041.8
=========================================== ======================= =======================

What failed or went unchecked
-----------------------------

* The scattered-store throughput stays at 855.2 M puts/s against 1,040, the only open goal.
* The fold-only top (``base0``) never routed, so the gates' gain is measured against release
  1.5's run and within the breakdown's SRAM rows, not against the same layout without gates.
* The testbench alone does not see a glitching gate (design review, row P3). No edge-count
  assertion was added to the wrappers.
* The partition's hold at sign-off is +0.5 ps and its hold buffers take 7.95% against 8%. Its
  flat setup at the link inputs is +0.8 ps in the own check's timing.
* The SRAM clock lead reaches 60.0 ps against 60, and the skew across the levels 92.3 ps against
  100, both closer to their limits than in release 1.5.
* With its spare cells the partition starts placement at 64.11%, 2.11 points over its planned 62%;
  the floorplan check of CI judges its band without them.
* The first draws of mutants on the folded RTL ran without the rail tests (until commit e889194)
  and left the spread's rank-select mutant alive; the release run's draw caught it.
* The whole-top equivalence of the fold ran out of its 1,800 s budget without a proof; the proof
  stands module by module.
* No cycling breakdown by group was made for release 2.0, only its total.
* The top's DRC ran on 108 of 540 windows, as sign-off chose.
