Release 3.0: a fast grade at 1.1875 GHz on one layout per level
===============================================================

Release 3.0 adds a fast grade to release 2.0's design. Each level is laid out once, at a
``core_clk`` period of 842.1 ps (1.1875 GHz), and signed off twice: as ``fmw_port-fast`` and
``fmw_top-fast`` at 842.1 ps, and as ``fmw_port`` and ``fmw_top`` at release 2.0's 941 ps. The
function, the registers, the testbench and the reference model are release 2.0's. The RTL gains
only the clock gate's glitch assertions.

Paths of release 2.0 at 842.1 ps
--------------------------------

Release 2.0's routed layouts (release run of commit e889194) were timed at 842.1 ps with sign-off's
settings, each level as sign-off times it and both levels flat. ``scripts/path_report.tcl`` reads
a sign-off run's own script, layout, parasitics and SDC and lists every failing setup endpoint;
``scripts/path_classes.py`` classes them and splits each class's worst path. The specification,
section "Fast grade", gives the whole table. In short:

=============================================== ========= ======== ========= ==================================
Class                                           Endpoints Worst    Total     Worst path, largest parts
=============================================== ========= ======== ========= ==================================
partition: link inputs                          257       -93.3 ps -18,397   360.5 ps of hold buffers, 450 budget
partition: scan inputs                          4         -82.0 ps -314      328.6 ps of hold buffers
top: multiply-high, the I3 products and sum     32        -54.0 ps -615      814.6 ps of cells
top: fence timer                                4         -47.7 ps -89       852.4 ps of cells
top: window registers, core-side APB address    10        -42.0 ps -113      337.8 ps of hold buffers
top: SRAM write pins                            8         -28.5 ps -223      skew -88.3 ps (SRAM lead)
top: window match                               16        -27.7 ps -129      750.9 ps of cells
top: host port budget                           1         -20.6 ps -21       201.8 ps of hold buffers
top: four smaller classes (APB write, counts,   11        -18.5 ps -74       cells, skew
pool)
=============================================== ========= ======== ========= ==================================

Flat, the two levels gave 92 failing endpoints in the top's classes, the multiply-high at -69.7 ps,
and none across the levels. ``path_classes.py`` has a test that fails on an unread line, on parts
that do not add up to the slack and on an empty report.

Plan and first rebuild
----------------------

Two causes stood out. Release 2.0 had been repaired only as far as 941 ps needed, so its logic
classes fell 20 to 54 ps short with 730 to 850 ps of cells on their paths and 9.4% SLVT against a
limit of 28%. And hold buffers at a few inputs cost up to 360 ps of setup. The plan took no RTL
stage: the layouts are rebuilt at 842.1 ps (the SDCs take the period from ``CORE_PERIOD_PS``,
842.1 ps unless the base grade's sign-off sets 941), and the partition's link and ``core_clk``
scan inputs lose the -100 ps hold margin that asked for the buffers.

The link margin was traced in release 2.0's sign-off run at FF. The mean arrival that the budget
counts from sits at a FIFO register behind a clock gate, 28.5 ps ahead of the link registers at
FF (and 44 ps behind them at SS), so a path of 131 ps was needed: four hold buffers, 360 ps at SS.
Flat timing at FF of the same layouts shows the top's link registers clocked up to 58 ps ahead of
the partition's, about what their clock-to-output and input buffer take: the 1,024 link paths
would hold without the partition's buffers with a median of 63.9 ps and a worst of -5.8 ps, which
the top now repairs against the views.

Run b1t (the top against release 2.0's views) moved the worst ``core_clk`` path from -54.0 to
+35.2 ps after the tree and +49.5 ps at the end, and run b1 took the partition to +113.5 ps.
Sign-off of run b1 passed the partition at both grades (setup +159.8 ps at 941 ps and +121.9 ps at
842.1 ps) and the top's slack at 842.1 ps. What remained were the clock trees.

Measures and their gains
------------------------

============================================================== ========================================================================== ============
Measure                                                        Gain, measured                                                             Run
============================================================== ========================================================================== ============
layouts repaired at 842.1 ps                                   top worst core_clk path -54.0 to +49.5 ps                                  b1t
partition link and scan inputs without the -100 ps hold margin partition +113.5 ps at the flow's end; crossing hold buffers 5.93 to 3.96% b1, release
scan chains stitched by clock net                              partition scan hold buffers 4.69 to 0.11%                                  b6, release
partition clock trees in LVT                                   partition tree latency 249.8 to 184.9 ps at SS                             b7
register clock gates in SLVT                                   latest strip leaf 311.2 to 305.3 ps after the tree                         b4
a late strip leaf loses a delay in the ECO                     latest top register 369.0 to 344.8 ps                                      b4
one repair round after the ECO's clock steps                   sign-off hold -3.1 to +3.1 ps, setup +0.9 to +29.6 ps                      b4, release
partitions' port_clk pins at most 70 ps                        rail outputs at sign-off +1.5 to +66.4 ps                                  b7, release
registers aimed at 282 ps or later, SRAM taps 5 ps early       SRAM lead 35.2 to 47.7 ps, then 42.5 to 46.9 ps                            b8, b10, b11
SRAM lead aimed at 45 ps (was 50)                              lead 48.2 to 60.0 ps (2.0), 42.5 to 46.9 ps (3.0)                          release
============================================================== ========================================================================== ============

Every development run was built at 842.1 ps from the working tree of main, in a build folder of its
own, and judged on the flow's final extraction unless sign-off is named. The first runs settled
the timing, and the rest the clock trees that the faster partition inputs and the thinner margins
exposed.

======= ========================================================== ====================================================
Run     Change                                                     Result
======= ========================================================== ====================================================
b1t     top only, against release 2.0's partition views: synthesis worst core_clk path +35.2 ps after the tree and
        and every repair aimed at 842.1 ps                         +49.5 ps at the end, from -54.0 ps
b1      both levels: the partition's link and core_clk scan inputs partition +113.5 ps (sign-off: +159.8 ps at 941,
        take a hold margin of 0 ps in place of -100 ps; the        +121.9 ps at 842.1, hold +4.1 ps); top sign-off at
        partition ECO reroutes a net whose hold buffer it takes    842.1 passes slack, fails 7 slews of 327 ps; top
        out                                                        insertion 353.8 ps, over 350
b2      partition clock trees in SLVT                              partition tree 246.7 to 140.3 ps; the top's aim fell
                                                                   below its own tree, top skew 81.5 ps, SRAM lead down
                                                                   to 1.8 ps after the tree (reverted)
b3      top aimed 9 ps earlier (insertion reserve 48 ps)           strip leaves still up to 311.1 ps after the tree
                                                                   (reverted)
b4      the top's register clock gates in SLVT; the ECO takes a    latest top register 369.0 ps with one leaf 42 ps
        delay out of a strip leaf that stays over 8 ps late        late; with the delay step 347.1 ps, two rounds 344.8
                                                                   ps, top skew 37.5 ps; sign-off +0.9 ps setup, -3.1
                                                                   ps hold (repair before the step)
start   release start of c1c435d, stopped at the partition's own   partition hold buffers 8.18%: 2,782 on scan hops
        checks                                                     between the put FIFO's gated branches
b6      scan chains by clock net; the ECO's repair after the clock partition hold buffers 4.25% (scan 0.13%); top SRAM
        steps; the flow repairs slews to 290 ps                    lead 54.8 to 81.6 ps after a full repair behind the
                                                                   clock steps
b6'     the ECO: full repair first, one round after the clock      SRAM lead 42.0 to 49.0 ps, top 304.1 to 351.6 ps
        steps
b7      partition clock trees in LVT                               partition tree 184.9 ps; top 274.5 to 322.9 ps, skew
                                                                   48.4 ps; sign-off at 842.1: top +1.5 ps on the rail
                                                                   outputs, whose port_clk pins the top had delayed to
                                                                   134 ps; partition +38.2 ps
b8      a partition's port_clk pin delayed no further than 70 ps   pins at 69 ps; top 276.8 to 318.6 ps; SRAM lead 35.2
                                                                   to 47.7 ps, the farthest tap 10.2 ps late with no
                                                                   delay left
b9      SRAM clock gates in SLVT                                   the farthest tap 2.3 ps earlier after the tree
b10     the top aimed no earlier than 282 ps                       top 281.5 to 318.3 ps, skew 36.8 ps; SRAM lead 38.3
                                                                   to 47.4 ps, all twelve taps 0.9 to 6.9 ps late after
                                                                   their flavors
b11     the SRAM taps aimed 5 ps early on estimated wires          top 280.9 to 318.7 ps, skew 37.8 ps, 75.2 ps to the
                                                                   partitions; SRAM lead 42.5 to 46.9 ps, every tap
                                                                   within 2.9 ps of its aim
======= ========================================================== ====================================================

Clock trees
-----------

The top keeps its registers within 350 ps of its port, within 100 ps of the partitions' and
40 to 60 ps behind its SRAM pins. In run b1 it ended at 353.8 ps. The own clock check, which now
names the level's earliest and latest registers, put both ends in one victim pool entry
(``u_pool.g_entry[3]``, 300.4 to 353.8 ps): its gate copies sit in the strip under the
partitions, and one strip leaf had taken two delays on estimated wires that made it 42 ps late
once routed.

The first tries moved the wrong thing. Aiming the top 9 ps earlier (b3) left the strip's late
leaves where they were, and SLVT partition trees (b2) put the partitions 106 ps earlier than the
top's own tree can come. What held was to take the late strip leaf's delay out in the ECO, with a
new route of its net, and to give the register gates the SLVT flavor (b4: 344.8 ps, top skew
37.5 ps). The ECO's repair then has to follow the clock steps: with none after them sign-off read
+0.9 ps of setup and -3.1 ps of hold (b4), and a full one after them moved the registers' clocks
and broke the SRAM lead (b6), so a single round follows them now.

A stopped release start showed the partition at 8.18% hold buffers, 2,782 of them on scan hops
between the put FIFO's gated branches. Stitched by clock net, the chains need 54 there (b6: 4.25%
in all). The partition's RVT trees put its registers up to 272 ps behind its pin, which left the
top no room between 350 ps and 100 ps of skew, so they are LVT (185 ps of mean latency, b7).

The faster partitions exposed two limits of the top's tree. It had delayed their ``port_clk`` pins
towards their ``core_clk`` pins, up to 134 ps, while the partition times its transmit flits from
that pin and leaves the top 80 ps: sign-off read +1.5 ps on the rail outputs (b7), and the pins
stop at 70 ps now (b8). And the top's aim fell to 270 ps, where the farthest SRAM tap, with no
delay and its fastest flavors, still came 10.2 ps late (b8). SLVT SRAM gates won 2.3 ps (b9), an
aim of at least 282 ps left every tap 0.9 to 6.9 ps late after its flavors (b10), and taps aimed
5 ps early on estimated wires land within 2.9 ps of the lead (b11: 42.5 to 46.9 ps).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 4ac6bff with an empty build
folder took 94 minutes. The four sign-off runs ended:

::

  SIGNOFF PASS fmw_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fmw_port-fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fmw_top-fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN fmw_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
          fail bench_drain_mputs_per_s: 880 (at least 1040) [open: ...]
  figures: ... power_mw=171.52 period_ns=0.941 setup_slack_ns=0.06641 hold_slack_ns=0.003124 ...
  figures: ... power_mw=174.98 period_ns=0.8421 setup_slack_ns=0.02962 hold_slack_ns=0.003124 ...

Every own check of the partition passed, and every own check of the top but one:

::

  FIGURE insertion_core_clk_session_ps 318.7
  FIGURE insertion_core_clk_read_back_ps 318.7
  FIGURE insertion_core_clk_signoff_ps 325.6
  insertion across extractions: FAIL (2.17%, limit 2.0%)

Every top register reads 5 to 7 ps later in sign-off's extraction than in the routing session's
(the earliest 281.0 against 286.3 ps, the latest 318.7 against 325.6 ps); the partition's three
extractions agree within 0.66%. The cause was not traced in this release, and ``make signoff``
ended with exit 2 after all four sign-off runs. The 350 ps limit holds in every extraction.

================================ ================== ================== ================
Figure                           fmw_port 3.0       fmw_top 3.0        2.0 (port / top)
================================ ================== ================== ================
setup at sign-off, 842.1 ps      +38.2 ps           +29.6 ps           n/a
setup at sign-off, 941 ps        +38.2 ps           +66.4 ps           +5.6 / +14.6 ps
hold at sign-off                 +8.1 ps            +3.1 ps            +0.5 / +5.9 ps
flat setup, 842.1 / 941 ps       +24.1 / +32.1 ps   +26.6 / +121.5 ps  +0.8 / +28.4 ps
flat hold                        +7.8 ps            +6.9 ps            +1.6 / +4.9 ps
power, 842.1 / 941 ps            5.75 / 5.57 mW     175.0 / 171.5 mW   5.28 / 169.6 mW
hold buffers                     4.16%              1.92%              7.95 / 3.73%
insertion                        212.7 ps           318.7 ps           267.3 / 340.3 ps
skew to the partitions           n/a                66.1 ps            92.3 ps
SRAM clock lead                  n/a                42.5 to 46.9 ps    48.2 to 60.0 ps
SLVT                             1.52%              15.01%             2.88 / 9.42%
IR drop, 842.1 / 941 ps          0.30 / 0.27%       1.19 / 1.09%       0.25 / 1.15%
start utilization with / without 64.53 / 63.88%     57.18 / 56.77%     64.11 / 63.47% (port)
spares
placed cells                     18,409             65,342             20,005 / 68,409
mutants                          n/a                90% / 95%          90% / 95%
================================ ================== ================== ================

At 842.1 ps the top's worst path is the multiply-high's sum into ``i4_entry`` (+29.6 ps), and the
rail outputs follow at +66.4 ps. The bench passed at both periods with coverage and mutants; the survivors are release 2.0's (2, 21,
25 and 90), since the testbench is locked. The fast grade's bench drains 880.0 M puts/s, 708.2 with
rail 2 disabled, and 1,041.7 on the cycling workload.

What failed or went unchecked
-----------------------------

* The top's insertion across extractions (2.17% against 2%), above.
* Throughput 880.0 and 855.2 M puts/s against 1,040, open at both grades.
* The top's hold at sign-off keeps +3.1 ps at FF, and the SRAM lead's least is 42.5 ps.
* The line-rate (cycling) workload's power was not measured, and the power breakdown by unit
  (``scripts/power_breakdown.py``) was not run on release 3.0; the groups come from sign-off's split.
* No RTL stage was cut, so the review and the equivalence proof of a combinational change were not
  needed; the clock gate's assertions were reviewed (design review rows G1 to G6), and synthesis
  gives the same netlist with them.
* The fast grade's design descriptions equal the base grade's but for ``core_clk``, which a test
  checks; the four configurations share their checks through ``LEVEL.common.toml``.
