Fandango-FMW integration notes
==============================

Fandango-FMW is handed to the chip as one hard block, ``fmw_top``, with its four rail port
partitions already placed inside it. The host store port is on its north edge, the APB and test
ports on its west edge, and each rail's flit ports on the south edge directly under the partition
that serves the rail, so that they face the SerDes. The ports, registers and flit formats are
given in the *Fandango-FMW interface* document, and this page covers what the chip around the
block must provide and what it gets back.

Release 3.1 is release 3.0 with four faults of its RTL mended (the fence timer across a port's
quiet period, a store meeting a line open under another window, and two reset crossings), laid out
again at a ``core_clk`` period of 842.1 ps (1.1875 GHz). One layout of each level is signed off at
two grades: the fast grade at 842.1 ps and the base grade at 941 ps. Its ports, pins, pin order,
outline and hand-off views are release 3.0's, and every other clock and budget is the same at both
grades. Release 3.0, built from commit 4ac6bff, is the previous design.

The figures below come from the release run of commit 3347963 unless a table names another
layout. Every figure that involves an SRAM rests on the macros' typical-only views, which serve
every corner with a 10% derate, and is an estimate.

Pins
----

Every signal pin of both levels is placed on the die edge. The chip's wires reach the top's pins
on M5 (north and south edges) and M4 (west edge).

========== ======== ===== ===== ===============================================================
Level      Edge     Layer Pins  Signals
========== ======== ===== ===== ===============================================================
fmw_top    north    M5    203   host port, ``core_clk``, ``core_rst_n``
fmw_top    west     M4    148   APB, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[30:0]``, ``scan_out[30:0]``
fmw_top    south    M5    2,064 each rail's flits, valid, ``port_clkN`` and ``port_rst_nN``, under its partition
fmw_port   north    M5    279   link to the top, ``core_clk``, ``core_rst_n``, scan
fmw_port   south    M5    516   ``rail_tx_*`` on the west half, ``rail_rx_*``, ``port_clk``, ``port_rst_n`` on the east half
========== ======== ===== ===== ===============================================================

The die of ``fmw_top`` is 447.39 x 117.72 um and that of ``fmw_port`` 102.6 x 52.38 um.

Clocks
------

The clocks are asynchronous to each other, and all crossings inside the block are synchronized.
The block is timed with the setup and hold uncertainties of the specification's budgets, and the
chip's clock jitter must fit inside them. The clocks must run while their resets are asserted,
because the flops behind the reset synchronizers are reset synchronously.

Insertion delay is measured from the level's clock pin to its registers, at SS in the functional
mode. The specification's limits are 350 ps at each level, 595 ps from the top's ``core_clk`` pin
to the registers inside a partition, 80 ps of skew in each domain and 100 ps of ``core_clk``
skew between the top's registers and the partitions'.

=============== ========== ====================== ================================ =====================
Clock           Period     Source                 Insertion delay                  Skew
=============== ========== ====================== ================================ =====================
``core_clk``    842.1 ps   NIC core PLL           321.4 ps (top), 305.7 ps into    32.8 ps (top), 77.1 ps
                (fast),                           the partitions                   top to partitions
                941 ps
                (base)
``port_clkN``   1,280 ps   SerDes transmit clock  269.9 ps to the partitions'      11.3 ps (partition)
                                                  registers
``pclk``        10 ns      management clock       279.1 ps                         3.7 ps
=============== ========== ====================== ================================ =====================

Inside ``fmw_port`` alone the insertion delay is 200.9 ps on ``core_clk`` (skew 19.1 ps) and
205.7 ps on ``port_clk`` (skew 11.3 ps). The clock trees do not depend on the grade.

The partition times its transmit flits (``rail_tx_*``) from its ``port_clk`` pin, with 620 ps
left outside: the PHY's 510 ps, 80 ps for the top's ``port_clkN`` tree to the partition's pin
(68.6 ps at most in the layout of commit 3347963) and 30 ps for the top's output buffer and wire.

In the shift mode the tester supplies a single 100 MHz clock on all clock inputs, with
``scan_en`` and ``test_mode`` at 1. In the functional mode both are held at 0, since
``test_mode`` at 1 holds the reset synchronizer outputs deasserted.

Grades
~~~~~~

The block is one layout signed off at two ``core_clk`` periods. A chip that runs it at the base
grade reads the SDC with ``CORE_PERIOD_PS`` set to 941; without it the SDC times 842.1 ps. The
other clocks, budgets and views are the same at both.

================================== ================= =================
Figure (release run of 3347963)    Fast grade        Base grade
================================== ================= =================
``core_clk``                       842.1 ps          941 ps
setup at sign-off, top             +36.5 ps          +116.5 ps
setup at sign-off, partition       +128.8 ps         +152.9 ps
hold at sign-off, top / partition  +2.0 / +9.2 ps    +2.0 / +9.2 ps
flat setup across the levels       +32.2 ps          +130.4 ps
power, four-rail workload          174.3 mW          169.9 mW
partition, own run                 5.56 mW           5.41 mW
static IR drop, top                1.43%             1.27%
streaming stores                   19.0 GB/s         17.0 GB/s
scattered stores (bench)           883.5 M puts/s    850.5 M puts/s
the same, mean of 64 windows       885.5 M puts/s    851.2 M puts/s
================================== ================= =================

The bench measures the scattered stores in one 20 us window, and a window moves by about 4 M
puts/s from seed to seed. The second row is the mean of 64 such windows (``make
throughput-seeds`` at commit 31ec666), which is what a long run sustains, with windows from 842.1
to 862.0 M puts/s at the base grade and 870.0 to 895.7 at the fast grade.

Shift-mode clock window
~~~~~~~~~~~~~~~~~~~~~~~

Whoever places ``fmw_port`` must meet this in the shift mode, at SS, TT and FF: the test clock
reaches each instance's ``core_clk`` pin 0 to 100 ps after it reaches the instance's
``port_clk`` pin, taken early against late. That is, the early arrival at ``core_clk`` less the
late arrival at ``port_clk`` is at least 0 ps, and the late arrival at ``core_clk`` less the
early arrival at ``port_clk`` is at most 100 ps. The hand-off folder of ``fmw_port`` carries this
as ``fmw_port.shift_clock_window.txt``.

The partition's shift constraints rest on this window: its ``core_clk`` registers that capture from
the ``port_clk`` domain carry 100 ps more hold uncertainty (108 ps in all), and keep the test
clock's 300 ps setup uncertainty. In ``fmw_top`` of commit 3347963 the clock reaches a partition's
``core_clk`` pin 21.1 to 66.9 ps after its ``port_clk`` pin at SS (late arrivals in the flow's final
clock report: pins at 89.7 to 135.5 ps and 68.3 to 68.6 ps); the test clock takes the same trees,
and flat timing across the levels passes in the shift mode at SS, TT and FF.

Resets
------

All resets are active low, may be asserted at any time without a clock, and are released through
two-flop synchronizers inside the block, in any order. Each minimum low time covers two edges
of the slowest clock that the reset reaches, with margin.

================== =================================================== ================
Reset              Reaches                                             Minimum low time
================== =================================================== ================
``core_rst_n``     every clock of the block, so ``pclk`` sets it       40 ns
``port_rst_nN``    rail N's ``port_clkN`` and ``core_clk``              20 ns
``presetn``        the APB side (``pclk``)                             40 ns
================== =================================================== ================

After a port side leaves a port reset or a core reset, it sends no put and ignores
acknowledgments for 1,024 ``port_clk`` cycles (1.31 us). Puts for that rail wait in the block's
victim pool during that time, and a fence that waits for one of them does not time out. The chip sees this as a pause of that rail and, once the victim pool is full,
as back-pressure on the host port.

Scan
----

The block has 31 scan chains on ``scan_in[30:0]`` and ``scan_out[30:0]``, and each chain stays
in one clock domain. Partition ``p`` uses ``port_clkp`` (``port_clk0`` to ``port_clk3``). The
lengths come from the scan shift check on the routed top of commit 3347963, which passes every
chain.

============================== ============= =========================== ===========================
Chains                         Clock         Where                       Flops per chain
============================== ============= =========================== ===========================
0 to 9                         ``core_clk``  top                         1,436 (chain 9: 1,427)
10                             ``pclk``      top                         87
``11 + 5p`` to ``14 + 5p``     ``core_clk``  partition ``p``             1,100
``15 + 5p``                    ``port_clkp`` partition ``p``             887
============================== ============= =========================== ===========================

No chain is longer than 2,000 flops, which is 20 us of shift at 100 MHz. ``scan_en`` and
``test_mode`` are buffered inside the block.

Partition timing views
----------------------

``fmw_port`` is hardened once, and the top is built and timed against its LEF and its Liberty
views at SS, TT and FF. The top's flow reads the partition's ``core_clk`` insertion delay from
these views to set the delay of its own tree against the partitions' branch. Because the top's
own timing sees the partition only through them, flat timing across both levels is run as a
separate check. The chip needs only the views of ``fmw_top``, in which the partitions are
already included.

Port budgets
------------

Each budget is measured from the average clock arrival time at the block's port registers. A
boundary port connects to a flop directly or through at most one gate, and all minimum delays are
0.

=============== ============== ================= ==================
Interface       Clock          Input delay       Output delay
=============== ============== ================= ==================
host            ``core_clk``   400 ps            420 ps
rail N          ``port_clkN``  510 ps            510 ps
APB             ``pclk``       5 ns              5 ns
=============== ============== ================= ==================

The rail budgets assume the PHY sits next to the south edge. The partitions' rail budgets are
the top's less the port buffer and its short wire, and stand in the partition constraints. The
link between the top and a partition is flop to flop and has no separate budget.

What the chip provides
----------------------

* Clocks at the periods in the interface document, running during reset, with jitter inside the
  block's uncertainty.
* Resets at least as long as the interface document requires.
* A PHY on each rail that takes a flit in each cycle with ``railN_tx_valid`` at 1, with no
  back-pressure. Its receiver counts flits in threes from the first flit after a cycle with
  ``railN_tx_valid`` at 0 and drops a put that such a cycle cuts short.
* A fabric that returns exactly one acknowledgment flit for each put, on the rail that carried the
  put, within 1,024 ``port_clk`` cycles of the put's header flit. With a longer delay the block
  can count an acknowledgment against the wrong put after a port reset, and a fence can time out.
* Software that programs ``FENCE_TIMEOUT`` above the longest acknowledgment delay, as set out
  below, and that disables a window and fences it before changing its base, limit, seed or nodes.

Fence timeout
~~~~~~~~~~~~~

The timer starts when the last put of the fence's window leaves on its link. That put can still
wait behind about five puts inside its partition (16 beats of buffering), cross into
``port_clk`` and back, before its acknowledgment reaches the counts. The fabric's 1,024
``port_clk`` cycles are 1,393 ``core_clk`` cycles at the base grade and 1,557 at the fast grade,
and the wait inside the partition and the two crossings add up to about 40 more. A value below
1,500 at the base grade or below 1,700 at the fast grade can therefore end a fence early, so
software for a part of either grade must write at least 1,700. The reset value of 65,536 cycles
(62 us) is far above this and can be kept unless a fence must fail faster. A value of 0 disables the timeout, and a lost
acknowledgment then holds the intake closed until a core reset.

Power
-----

Both levels share one grid style. The chip connects to the top's M7 straps, and the top's M7
straps cross each partition and join its M6 straps.

====================== ==================================== ===================================
Layer                  fmw_port                             fmw_top
====================== ==================================== ===================================
M1, M2                 cell rails, 0.018 um, on every row   the same
M5                     straps 0.12 um, pairs every 5.4 um   the same, and 2.7 um over the SRAMs
M6                     straps 0.288 um, pairs every 5.4 um, the same, also over the SRAMs
                       the partition's supply pins
M7                     none                                 straps 0.544 um, pairs every 5.4 um,
                                                            the block's supply pins
====================== ==================================== ===================================

The block's static IR drop is held to 3% of the supply, measured from the block's power pins,
and the chip grid's drop adds to this. The specification splits it between the levels, whose
drops add. The SRAM row is assumed to draw 82 mW.

================== ================ ======================= =========================
Level              Share of the 3%  Static IR drop          Layout
================== ================ ======================= =========================
fmw_port, 1.2      1%               0.24% VDD, 0.26% VSS    commit 4ac14d6
fmw_top, 1.2       2%               1.37% VDD, 1.29% VSS    commit 4ac14d6
fmw_top, 1.3       2%               1.37% VDD, 1.28% VSS    commit b082903
fmw_top, 1.4       2%               1.37%, worst rail       commit a8439ec
fmw_top, 1.5       2%               1.37%, worst rail       commit a8439ec
fmw_port, 2.0      1%               0.25% VDD, 0.25% VSS    commit e889194
fmw_top, 2.0       2%               1.15% VDD, 1.06% VSS    commit e889194
================== ================ ======================= =========================

From release 2.0 each SRAM clock pin is driven by a clock gate that passes the clock only in a
cycle in which the pin's own read or write enable is set, and in every cycle of scan shift
(specification, section "Power"). The plan expects 91.2 mW less than release 1.5, and the top's
sign-off configuration holds the aim of 175 mW on the four-rail workload as a goal. In the release
run of commit e889194 the top draws 169.6 mW, 34.9% less than release 1.5. The 44 gates sit beside their macro pins inside the block and change nothing at its
pins.

The figures below are taken on the four-rail scattered workload, the activity run that the
requirements name. The top's figure holds the partitions and the SRAMs.

========= ================ =============== ==================
Release   Layout           fmw_top         Each partition
========= ================ =============== ==================
1.2       commit 4ac14d6   260.5 mW        5.1 mW
1.3       commit b082903   260.5 mW        5.1 mW
1.4       commit a8439ec   260.6 mW        5.1 mW
1.5       commit a8439ec   260.6 mW        5.1 mW
2.0       commit e889194   169.6 mW        5.3 mW
========= ================ =============== ==================

The partition's figure is that of its own sign-off run. Release 1.3's top drew 255.2 mW in its own
sign-off run, on the workload with rail 2 disabled, which its testbench then ran in place of the
four-rail one for the activity. The figure in the table is from a run of the power check alone on
the build of the release run of commit a8439ec. The spare cells of releases 1.4 and 1.5 draw
leakage only.

Hand-off views
--------------

``make handoff`` writes every view of the two levels from their final layouts into
``build/handoff/fmw_port/`` and ``build/handoff/fmw_top/``, reads each one back once and fails if
any read fails. The top's ports, pins, pin order and outline are those of release 1.2, so a chip
built around any release from 1.2 to 1.5 takes the top of release 2.0 without change. The top's
views include the partitions, so a chip that takes ``fmw_top`` whole needs only those. The views of
both levels, the partition's LEF included, carry their spare cells. Nothing in these folders is
committed.

Each level's SPEF is the extraction of the session that routed its final layout, and the level's
Liberty views and own checks read the same extraction. Releases 1.3 to 1.5 handed off sign-off's
extraction instead, because the flow's extraction of a layout read back from DEF gave 28% more
resistance (run record "Releases 1.4 and 1.5: spare cells and the even rail spread"). The cause
was that the read-back session never loaded the layers' resistance, which a DEF does not carry.
Every extraction now checks those values first, and an own check compares the clock insertion of
the three extractions of each level (verification plan, section "Own scripts"). The views of
releases 1.3 to 1.5 are built from their own commits, b082903 with 11a43a2 for release 1.3 and
a8439ec for releases 1.4 and 1.5.

=============== ======================================== ============================= ================================
View            Files (LEVEL is fmw_port or fmw_top)     Corners and modes             Written by
=============== ======================================== ============================= ================================
GDS             ``LEVEL.gds``                            n/a                           ``make fmw_port-gds``,
                                                                                       ``make fmw_top-gds``
LEF abstract    ``LEVEL.lef``                            n/a                           ``make fmw_port-views``,
                                                                                       ``make fmw_top-views``
Liberty         ``LEVEL_ss.lib``, ``_tt``, ``_ff``       SS, TT, FF, functional mode   the same
Liberty, shift  ``fmw_top_shift_ss.lib``, ``_tt``,       SS, TT, FF, shift mode        ``make fmw_top-views``
                ``_ff``
routed netlist  ``LEVEL.v``                              with scan, as routed          ``make fmw_port-final``,
                                                                                       ``make fmw_top-eco``
SPEF            ``LEVEL.spef``                           one file for SS, TT and FF    the same
netlist for     ``LEVEL.synth.v``                        synthesized, before scan      ``make fmw_port-synth``,
equivalence                                                                            ``make fmw_top-floorplan``
SDC             ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``  functional and shift mode     committed
SDC for the     ``LEVEL.func.views.sdc``,                functional and shift mode     committed
Liberty views   ``LEVEL.shift.views.sdc``
clock window    ``fmw_port.shift_clock_window.txt``      shift mode, every corner      committed
hold buffers    ``hold_buffers.rpt``                     functional and shift mode, FF ``make handoff``
=============== ======================================== ============================= ================================

The top's synthesized netlist is the copy kept when its floorplan was made, since synthesis may
have run again since. Each view is then read back once:

=========================== ========================================================================
View                        Read back
=========================== ========================================================================
LEF and Liberty             place and route, the corners of one mode in one session, a wrapper with
                            one instance linked, LEF and Liberty pins compared, the wrapper timed
                            with the level's SDC and the lines for its views (below)
routed netlist and SPEF     place and route, linked, every driver with a load annotated from the
                            SPEF, functional SDC read
synthesized netlist         place and route, linked, shift SDC read
GDS                         KLayout, one top cell, and ``fmw_port`` placed four times in the top
=========================== ========================================================================

Each Liberty view is written in a session with one corner loaded, from the SDC without its
driving cells, so that no arc carries the delay of an input's driver. The shift views have every
arc against ``core_clk``, since one test clock drives all clock pins in that mode. The partition
has functional views only, which the top's shift-mode timing reads as well, so the partition's
shift paths are checked by flat timing across the levels.

ASAP7 has one extraction rule set, so each level has one SPEF, which serves every corner. The
top's SPEF covers its own nets, and flat timing reads ``fmw_port.spef`` once for each partition
with its instance path (``u_port0`` to ``u_port3``). The top's routed netlist lists its fill
cells, and the partition's does not. The SRAMs have no layout in the kit, so they stay empty
cells in the top's GDS. The SDC files source ``sdc.tcl`` of the sign-off installation,
which gives ``at_mean_arrival``.

Timing from the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A Liberty view holds arcs and checks but no path exceptions. Each scan output of ``fmw_top``
has a clock-to-output arc, and each scan input and raw reset a setup check against the next
clock edge, so a chip that times the block from its views must add the exceptions that the
block's own SDC puts on those ports. They come with the views as ``fmw_top.func.views.sdc`` and
``fmw_top.shift.views.sdc``, to be read after the chip's SDC. Each finds every instance of
``fmw_top`` by its cell name and sets these lines on its pins:

========== =========================================== ===========================================
Mode       Line                                        Reason
========== =========================================== ===========================================
functional ``set_multicycle_path`` 10 for setup and 9  the tester reads the scan outputs at its
           for hold, through ``scan_out[*]``           100 MHz clock
functional the same through ``scan_in[*]``             the tester drives the scan inputs at that
                                                       clock too
functional ``set_max_delay 941 -ignore_clock_latency`` the raw resets assert asynchronously into
           to ``core_rst_n``, ``port_rst_nN`` and      reset synchronizers, and the views' reset
           ``presetn``                                 checks leave an unclocked reset untimed
shift      ``set_max_delay 10000``, the same way       the same, with one test clock period
========== =========================================== ===========================================

Without them, the views at SS give ``scan_out[0]`` a setup miss of 318 ps against a single
``core_clk`` cycle, where the block's own timing has 8.4 ns of slack, and leave every reset pin
untimed. The reset bound covers the chip's wire up to the block's pins and the block's reset
checks behind them. Those checks count the block's inner reset delay less its clock insertion
delay, so from the views ``core_rst_n`` keeps 474 ps of its 941 ps at SS with no wire before
the pin, while the block's own timing, from its pins to the partitions' reset pins, has 260 ps.
That inner bound has no arc of its own in the views, and the block's own timing covers it.

``fmw_port.func.views.sdc`` and ``fmw_port.shift.views.sdc`` do the same for the partition's
two raw resets. The top's own SDC carries these lines for its four partitions in both modes.

The read-back times each mode's wrapper with the level's own SDC less its path exceptions, as a
chip's SDC would be, and then reads the lines above. It fails unless every exception that the
level's SDC puts on its ports shows in the wrapper's paths (the capture edge of a multicycle
path, the bound of a path delay), and it fails without the lines.

The hold-buffer report gives the count and area of the hold buffers by cause (domain crossing,
macro, scan chain, other) as shares of the level's standard cells, with the rule that assigns a
buffer to a cause. The buffers are attributed where hold is signed, at FF on the level's final
layout and SPEF. Each mode is timed in a session of its own, and a buffer takes its cause from the
worst hold path through it in either mode. On the layouts of commit 4ac14d6 the shares are 6.83%
at the partition and 3.20% at the top, against 8% and 10%.

Spare cells
-----------

From release 2.0 both levels carry groups of spare cells, so that a later change can be made in
metal alone (specification, section "Spare cells"). The groups are placed in the base flow after
the first global placement and the scan stitch, and from there on they are fixed and marked
dont_touch. Each group's inputs are tied low through the group's two TIELOx1, its outputs are open,
and its flop is unclocked and outside the scan chains, so the spares draw leakage only. The groups
are named ``spare_gNN_*``, with flops ``spare_gNN_flop``, tie cells ``spare_gNN_tieK`` and tie nets
``spare_gNN_tieK_low``. A chip's netlist and LEF views carry them as cells of their level. No
sign-off entry names them, since every check of both levels passed with the spares in place in the
release run of commit e889194.

============ ================================================== ============================ =====================
Level        Groups                                             Cells                        Share of placed cells
============ ================================================== ============================ =====================
``fmw_top``  56 (39 dense, 13 along the band, 4 in the strip)   952 (840 spares, 112 ties)   1.47%
``fmw_port`` 16, beside the framer, the CRC, the acknowledgment 272 (240 spares, 32 ties)    1.69%
             parser and the link
============ ================================================== ============================ =====================

The outlines are release 1.2's, which were sized without spares. The floorplan check
(``scripts/check_floorplan.py``) therefore judges the band of 2% around the utilization target
without the spare cells and reports the figure with them beside it. The partition reads about
63.4% without and 64.1% with its spares, against 62%. The own utilization check
(``scripts/utilization.py``) counts the spares.

A metal-only revision keeps every cell, its place and the fill, and wires the change onto spares
near the logic that it touches. A change inside a rail's partition can use the partition's own
groups. Release 1.5 was such a revision of release 1.4, and it changed these masks:

========== ========================================================================================
Masks      Layers
========== ========================================================================================
metal      M1, M2, M3, M4, M5, M6, M7
vias       V1, V2, V3, V4, V5, V6
unchanged  every base layer (wells, active, gate, implants and threshold layers, V0), M8, M9, V7, V8
           and V9
========== ========================================================================================

Release 1.5 took 95 spares, among them 8 spare flops that held the registered decode of
``RAIL_ENABLE`` outside the scan chains. In release 2.0 that decode is written into the RTL, and
its eight registers are ordinary registers on the scan chains.

Open items
----------

Open goals stand in the pending list ``tb/pending``. The list as locked lets any item stand open,
and the project keeps the throughput misses of both grades and the top's clock insertion across
extractions in it.

================================= ======================================== =============================
Item                              Figure (release 3.1)                     Limit
================================= ======================================== =============================
throughput, scattered stores      850.5 / 883.5 M puts/s at sign-off,      1,040 M puts/s
                                  851.2 / 885.5 over 64 windows
top insertion across extractions  321.4 / 321.4 / 328.5 ps (2.21%)         2%
floorplan check of the partition  band judged without spares (63.91%,      62% plus or minus 2%
                                  64.56% with them)
================================= ======================================== =============================

The throughput miss is a property of the 12-entry victim pool and of in-order acceptance (a
queueing estimate gives 1,035 M puts/s even at 256 entries, and two further intake changes reach
at most 980 in the model). The throughput was attempted three times (run records on
throughput). The top's utilization and die area, open in releases 1.0 and 1.1, are met from
release 1.2 on, with the SRAMs as word pairs and the strip's own clock branch (run records on
utilization and "Release 1.2 run").

The proofs of the gated wrappers take the library's gate cell in place of the gate's RTL model
(verification plan, section "Equivalence"). A gate that glitches is seen by the gate's own
assertions in every bench run (design review, section "Release 3.0: glitch assertions of the
clock gates").
