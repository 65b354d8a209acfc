Fandango-FMW specification
==========================

Fandango-FMW takes the host's stores inside the NIC and sends them into the fabric over four
rails of 200 Gb/s. It gathers the stores into 64-byte lines held in an on-chip directory, and each
line later leaves as a put (the full line with its byte mask) on the rail that its address hashes
to. A fence flushes the
open lines of one window and completes when the fabric has acknowledged all puts of that window.
The engine takes one store per core cycle at 1.0625 GHz and is built in ASAP7 as two levels.

What is seen at the ports and in the registers is fixed in the *Fandango-FMW interface* document.
This page explains how the engine is built to meet it, and derives its sizes and budgets.

Levels
------

The top ``fmw_top`` holds the engine and all 22 SRAM macros. The rail port partition ``fmw_port``
is hardened once and placed four times (``u_port0`` to ``u_port3``), one for each rail.

============ ============================================================ ============ ==========
Level        Contents                                                     Synthesized  Placed
============ ============================================================ ============ ==========
``fmw_top``  intake, APB slave and window table, destination hash,        45,911 own   66,766
             directory, line store, victim pool, fence control, put
             dispatch, acknowledgment merge, 22 SRAMs
``fmw_port`` link receiver with credits, FIFO into ``port_clk``, framer   13,758       19,131
             with CRC-32 generator, acknowledgment parser, FIFO back into
             ``core_clk``
============ ============================================================ ============ ==========

The sizes are measured, and the plan below is derived from them. The top's synthesized count is
that of the netlist behind the layout of commit 3511cc0 (45,937 cells, of which 26 are the SRAMs
and the partitions). The partition's is its synthesis from the sources of commit d158f10. The
placed counts are the standard cells of the final layouts of commits 3511cc0 and d158f10, read
from their databases by the place-and-route tool, with fill, decap and tap cells left out and tie
cells counted. With four copies of the partition the design has about 143,000 placed cells, and
86,000 unique ones. The victim pool is most of the top (run records "First synthesis of both
levels" and "Link register stage"), and 14,431 of the top's synthesized cells are registers.

The RTL is frozen as of commit b4e455e. A later change to it needs a reason from a report, a
review or a failing test, named in its commit.

Clocks and modes
----------------

=================================== ==================================== ========================
Clock                               Where                                Reset
=================================== ==================================== ========================
``core_clk`` (1.0625 GHz, NIC PLL)  top and the link side of each         ``core_rst_n``
                                    partition
``port_clk0`` to ``port_clk3``      port side of partition N only        ``port_rst_n0`` to
(781.25 MHz, SerDes transmit)                                            ``port_rst_n3``
``pclk`` (100 MHz)                  APB slave at the top                 ``presetn``
=================================== ==================================== ========================

The clocks are asynchronous to each other. A rail carries 256 bits per ``port_clk`` cycle, which
is its 200 Gb/s. The design has full scan and clock gating, and two modes. In the functional mode
the clocks run as above. In the shift mode the tester supplies a single 100 MHz clock on all
clock inputs, the clock gates are open and the reset synchronizer outputs are held deasserted.

Data flow
---------

A store taken at the host port goes down a seven-stage pipeline that never stalls. The intake
takes a store only while the victim pool has a free entry for it and for each store or fence
already in the pipeline, so nothing downstream has to wait, and the latency is fixed.

===== =============================================================================================
Stage Work
===== =============================================================================================
I0    host port register
I1    window lookup, with two 42-bit compares for each window against ``addr[47:6]``, the lowest
      match chosen, and the window's seed and node range selected
I2    tag read of the store's set in all four tag macros, line hash with the window's seed
I3    the four ways' tags and windows compared as they leave the macros, with the tag writes of I4
      and I5 forwarded, choice of hit, free way or eviction of the oldest line, valid and age flops
      updated, node and rail by multiply-high, rail-enable select (release 1.3 on)
I4    tag macro write, read of the victim's bank (its eight data macros and its valid macro)
I5    masked write of the store into the data and valid macros, victim line captured
I6    victim into the victim pool, its window's in-pool count raised
===== =============================================================================================

A store taken at the edge that ends cycle 0 is written to the line store by the edge that ends
cycle 6, one cycle inside the 8-cycle bound. The spare cycle stays free for timing closure.

The stages are cut where the logic depth demands it. The core cycle of 941 ps holds roughly 25 to
30 gate levels at the slow corner. Window match at ``NUM_WINDOWS`` = 12 is two 42-bit magnitude
compares for each window followed by a 12-way priority select and the seed mux, a cycle of its
own. I3 is the critical stage. Its inputs leave the tag macros 218 ps after their clock, and it
still has four 36-bit compares, the forwarding muxes and the way choice to do. The multiply-high
(a 32 by 16 bit product) runs beside it from the hash that I2 computed.

A macro returns an undefined word when that word is read in the same cycle as it is written, so
the pipeline does not use such a read. The directory forwards the tag writes of I4 and I5 instead
of reading them back, and the victim's words are read in I4, a stage ahead of the write that
reuses its way. One case remains, where store A in I5 hits line L while the next store B
evicts L in I4. A's write would then meet B's victim read at one edge. We suppress A's write and
merge its bytes and valid bits into the victim that B captures, so the put carries the whole line.

A hit needs the line's window to equal the store's as well as its tag. Windows may overlap, and
a store takes the lowest-numbered enabled window that holds its address, so after the lower window is
disabled a store can meet a line that the other window opened. It then misses and opens the line
again under its own window, and each window's fence sends its own line. The window compare is the
one the fence walk already uses, so I3 gains only an AND on the hit.

The destination is chosen when a line is opened and kept in its tag entry, so all puts of a line
use one rail and the puts of a line leave in order. The hash and the multiply-high are defined in
the interface document. The product's bits ``[31:30]`` pick the rail, which spreads lines evenly
over the rails for any node count.

From release 1.3 a new line's rail also passes the rail-enable select in I3, which moves it off a
rail that firmware has cleared in ``RAIL_ENABLE`` (interface document, section "Rail enables").
The product bits are among the last signals to settle in I3, so we compute the replacement for
each of the four hashed rails from the register alone, and only a 4:1 select on ``p[31:30]``
follows the product. The replacements have no register of their own, so a write applies to the
first line opened in I3 after it. Open lines keep their rail, and the puts of a line still leave
in order on one rail while the register is unchanged.

From release 1.5 the lines of a disabled rail are spread evenly over the enabled rails: with n
rails enabled, a new line takes the enabled rail of rank ``floor(n * p[31:24] / 256)``. Release
1.5 wired it in metal onto spare cells of fixed sizes, and release 2.0 keeps its timing. We
register the decode of
``RAIL_ENABLE`` (the enabled rails in order and whether one, two or three are enabled) at each
edge, and take the rank apart on ``p[31]``, so that a compare on ``p[30:24]`` and two selects follow
the product, the last one on ``p[31]``. A write therefore applies from the second edge after it.

Fences
~~~~~~

A fence closes the intake in the cycle after it is taken. Once the stores ahead of it have passed
I6, the fence walk sends the 64 sets down the pipeline from I2, and each open line of its window
is evicted on the way, like the victim of a store that misses. The fence completes when its last
victim is in the pool and the window has no outstanding put. There is one count for each window
and rail, in two parts: puts still in the pool and puts that have left on the link. A count goes
up when a victim enters the pool (not when its first beat leaves, which would let a fence finish
while a victim waits for credits). It goes down by one for each acknowledgment, and up to four
acknowledgments can arrive in a cycle.

A lost or corrupted acknowledgment would leave the count above zero and close the intake for good.
The fence timeout prevents that. Its timer runs only while the fence waits for acknowledgments and
restarts when a put of the window leaves. A slow but healthy fabric therefore does not trip it.
When it expires, the window's counts are cleared and the next fence of that window starts from
zero.

Memories
--------

============ ======================= ===== ========================================================
Use          Macro                   Count Organization
============ ======================= ===== ========================================================
tags         ``fakeregfile_64x64``   4     one per way, word = set, entry = tag, window, node, rail
line data    ``fakeregfile_128x64``  16    two banks of 8, bank = ``way[1]``, word =
                                           ``{way[0], set}``, a line is 8 words side by side
byte valid   ``fakeregfile_128x64``  2     one per bank, one 64-bit word of valid bits per line
============ ======================= ===== ========================================================

The line store holds 256 lines of 64 bytes. Each macro has a read port and a write port, both used
once a cycle, with a bit-masked write. It sits behind its wrapper (``fmw_sram_64x64``,
``fmw_sram_128x64``) and runs on ``core_clk``. A 16-byte store writes two data words of one bank,
masked by its byte enables. A new line writes its whole valid word, with its bytes marked valid and
the others cleared, while a hit sets only the valid bits of its own bytes. Valid and age bits (256
lines by 3 bits) are in flops, because the way choice in I3 needs all four of a set at once.

The kit describes these macros at a typical corner only, with constant timing (218 ps from clock
to read data, 50 ps of setup and 50 ps of hold). Timing figures that involve a macro are therefore
estimates.

Victim pool
-----------

Victims wait in one shared pool of 12 entries. An entry holds the 512-bit line, the 64-bit byte
mask, the 42-bit line address, the 16-bit node and the 4-bit window, 638 bits in all. Each rail
has a queue of entry indices, so a rail without credits does not block another, and puts of one
line stay in order on their rail. An entry is freed when the last beat of its put has left on
the link.

The intake reserves an entry for each store or fence in I0 to I6 and for the one that it takes
next, up to eight entries. The remaining four hold puts that wait for link credits. At 7,656 bits
the pool is the largest block of flops at the top. Each entry has a separate clock gate, because
it is written only when a victim arrives.

Port partition
--------------

The top sends a put over the 256-bit credit link as three beats (data, data, header) and holds 16
credits for each link. The beats enter a buffer on the core side and cross into ``port_clk``
through an asynchronous FIFO with Gray-coded pointers. The framer starts a put only when all three
beats have crossed, and sends them as three consecutive flits with the CRC-32 in the header flit,
which has room for it. Returning acknowledgment flits are checked, parsed into a window id and
carried back to ``core_clk`` through a small FIFO. Flits that fail the CRC check are discarded and
counted. Buffer depths follow the credit round trip and the throughput runs.

Resets
------

Each reset is asserted asynchronously and released through ``fmw_reset_sync`` in each domain that
it reaches. Flops behind it are reset synchronously, since the ASAP7 library offers no scan flop
with an asynchronous clear. A handshake output is the AND of its flop and the synchronized reset,
so no port takes a transfer at the edge where a reset asserts. The partition's ``link_ack_valid`` is
the exception, as below.

A reset asserts between the edges of the domains that it clears, so their flops may take it at
different edges. That is harmless inside those domains, but a domain that the reset does not clear
must never see the split. Wherever such a signal crosses, one register alone takes the reset and the
rest follows it. The partition's ``link_ack_valid`` is such a register, and ``link_ack_window`` has no
reset, so a port reset either passes an acknowledgment whole or drops it. The APB side takes the core
reset's level through a synchronizer whose last stage has no asynchronous clear
(``fmw_reset_sync`` with ``ASSERT_AT_EDGE``), so its state machine sees the level change only at
``pclk`` edges.

A crossing FIFO stays in reset on both sides until the reset has reached both of its clock
domains. The
minimum reset lengths in the interface document cover the synchronizers of each clock that a
reset reaches. A core reset also holds all four port sides in reset. After a port side leaves
reset it ignores acknowledgments and sends no put for ``ACK_QUIET_CYCLES`` = 1,024 ``port_clk``
cycles, which is the fabric's longest acknowledgment delay. An acknowledgment of a put sent before
the reset then cannot count against a put sent after it. The link reports the port side in reset
(``link_port_reset``) until the quiet period has ended, so the top keeps the puts for that rail in
the pool meanwhile. A put counts as left, and a fence's timer runs, only once the port side can send
it. The one exception is the interface's: a header beat that the top selects in the two cycles
before it acts on a port reset counts as left although the partition drops it.

A port reset drops the puts inside that partition and any put half sent on the rail. The top keeps
the puts of that rail that are still in the pool, together with their counts, and sends a part-sent
put again from its first beat. It clears only the sent part of that rail's counts and flags the
windows that lost puts. The far end finds the next put because a put goes out as three consecutive
flits and ``rail_tx_valid`` falls when a reset cuts one short.

Sizing parameter
----------------

``NUM_WINDOWS`` may be set from 4 to 12 and was planned at 8. It is set to 4, because the first
synthesis gave 42,276 own cells at 8 against a first estimate of 17,000, and 4 is the setting that
comes nearest. It sets the size of the window table, the number of per-window counts and the depth
of the window match. Each window adds its registers (about 150 bits) and eight counts, and widens
the I1 priority select. The window id stays 4 bits at all settings. Throughput does not depend on
it. At 4 the top synthesizes to 45,911 own cells, and the floorplan below is sized for that
setting. A count at 12 was not run.

Floorplan
---------

Partition
~~~~~~~~~

The partition is twice as wide as it is tall, with the link pins on its north edge and the rail
pins on its south edge. Puts flow north to south and acknowledgments south to north, with the FIFO
storage between the two edges. The transmit pins take the west half of the south edge and the
receive pins the east half. ``port_clk`` and ``port_rst_n`` enter on the south edge between them,
next to the SerDes that drives them.

=================== ============== ================================================================
Item                Size           Derivation
=================== ============== ================================================================
cell area           3,133 um²      13,758 synthesized cells (2,679 um²) after the scan swap, with
                                   a BUFx3 for each port
core                100.4 x 50.2   3,133 um² at 62% utilization is 5,054 um², at 2:1 in whole
                    um             pairs of rows (5,044 um²)
die                 102.6 x 52.4   core and a 1.08 um margin
                    um
south edge pins     24% of tracks  257 pins on each 51.3 um half, on M5 at a 48 nm pitch
north edge pins     13% of tracks  about 280 pins (link, clock, reset, test) on 102.6 um of M5
routing             M1 to M6       the top routes over the partitions on M7 only
=================== ============== ================================================================

Top
~~~

The four partitions are placed side by side at the south edge of the top, 8 um apart. A strip under
them takes the rail port buffers. Above them a band contains the register strip and, north of it,
the SRAM row. In the register strip, each rail's link registers are placed directly above its
partition's link pins, with the victim pool and put dispatch between them. A macro's signal pins
are all on one edge on M4, so the macros are placed in mirrored pairs whose pins face a shared
channel toward the logic that drives them. From release 1.2 the SRAM row holds word pairs: both
banks' macros of a data word share a channel, with words 2, 6, 4 and 0 west of an 80 um center gap
and words 1, 5, 7 and 3 east of it, so that the header beat's words 0 and 1 lie in opposite
halves; the four tag macros stand in pairs on either side of the center gap, each valid macro
between its tags and the data words. Each channel lies within 4 um of a pair of the core's M5
straps, and each pin edge sits where no M3 or M5 track crosses the pins. The intake is placed in
the middle below the host pins of the north edge. The APB slave and the window table are placed at
the west end, below the APB pins. The bank halves of releases 1.0 and 1.1 (the tags and the
directory logic in the middle, data bank 0 and its valid macro on the west side, bank 1 with its
valid macro on the east side) stay as the setting ``top_floorplan banks``.

Top utilization is the top's standard-cell and SRAM area divided by the core area that is left
after the partitions and the channels between them. The band height is set by the macro height
first and by utilization second.

==================== ============== ===============================================================
Item                 Size           Derivation
==================== ============== ===============================================================
core width           445.2 um       four partitions of 102.6 um, three channels of 8 um and 5.4 um
                                    at each side
SRAM area            5,992 um²      18 macros of 8.36 x 33.6 um and 4 of 8.36 x 28.0 um
top cell area        10,566 um²     66,138 standard cells at placement: the 45,911 synthesized
                                    cells (7,858 um²) after the scan swap, port buffering and
                                    design repair
partitions           22,753 um²     four partitions of 102.6 x 52.38 um and three channels
top core at 56%      445.2 x 117.5  (10,566 + 5,992) um² at 56% is 29,568 um², plus the
                     um             partitions, over the core width
port buffer strip    5.4 um         514 port buffers per partition, at 9% density
band height          59.7 um        core height less the port strip and the partitions
SRAM row             37.6 um        33.6 um macro plus a 2 um halo above and below, which its
                                    power hookup needs
register strip       22.1 um        band height less the SRAM row
SRAM row width       272 um         22 macros of 8.36 um, each with its 2 um halo on both sides
channels             8 um           within the 10 um limit, wires and power straps only
routing              M1 to M7       M7 is the only layer over the partitions
==================== ============== ===============================================================

No cells are placed in the channels. A row only 8 um long beside a block gets no tap cell, so
the channels carry a placement blockage. The top's cell area above is that of the placed layout of
commit 3511cc0. The partition's is from its floorplan, rebuilt at commit 9061d5c, whose partition
RTL, constraints and flow are those of commit d158f10.

The first routed pass could not route the band at 56%: 4 x 256 link bits cross it horizontally from
the pool to the register strips, and global routing overflowed over a third of the die. That pass
made the band taller and routed at 44% (run record "Top level: first routed pass"). A second
attempt with eleven floorplans found that about 1,400 wires of the links, the SRAM read data and
the pool must cross the middle of the die against about 1,450 horizontal tracks there; the best of
them routed globally at 47% only (run record "Top level: second attempt at 56% utilization"). The
56% target stays open. The layout of commit 3511cc0 is therefore built for 44% in its floorplan,
with a core of 445.2 x 137.7 um, a band of 79.9 um and a register strip of 42.3 um.
A third attempt placed the data macros as word pairs, so that the two banks' macros of a word
share a channel and the header beat's words lie in opposite halves. Then 1,922 nets of the placed
layout cross the middle, against 2,754 with the bank halves at 56%, and the top placed at 55.5%
routes globally, but detailed routing left 2,709 markers, nearly all on M4 at the SRAM pins (run
record "Top level: third attempt at 56% utilization"). A fourth attempt found those markers at
eight macros whose pins an M5 track crossed with an M3 track just inside the pin edge, and moved
every pin edge to a phase of the track lattice that neither crosses. The word-pair row at 56.7%
then routed with no marker in a 52,667 um² die, but its clock trees missed the top's insertion
and skew limits in every run that also held the IR drop within the top's share (run record "Top
level: fourth attempt at 56% utilization"). A fifth attempt found the late registers in the strip
under the partitions, where the tree builder ran branches down over a partition and up again, and
gave the strip's clock pins a branch of their own; the word-pair row then met every clock limit
(run record "Top level: fifth attempt at 56% utilization"). From release 1.2 it is the default:
56.7% at the start of placement in a die of 447.39 x 117.72 um (52,667 um²), with the SRAM row
along the north edge, a band of 22.2 um between it and the partitions, and a strip of 6.5 um
under them. The bank halves at 44% of releases 1.0 and 1.1 stay as the setting ``banks``.

Utilization is judged at the start of placement, on the placed layout, before the clock trees and
timing repair. The floorplan of each level sizes its core for the cells that this layout holds (the
port buffers, and at the top the growth that placement brings), so the floorplan's own database
reads low (60.74% for the partition). The final layout is reported beside it.

============ ===================== ======================= =============
Level        Layout                At start of placement   Final
============ ===================== ======================= =============
``fmw_port`` commit 4ac14d6        63.67%                  69.61%
``fmw_top``  commit 4ac14d6        56.72%                  57.66%
============ ===================== ======================= =============

Once the RTL is frozen, the die outline from the measured areas is held as a goal on
``die_area_um2``.

Spare cells
-----------

From release 2.0 both levels carry groups of spare cells, so that a later change can be made in
metal alone. The groups are placed in the base flow. After the first global placement, once the
registers are placed and the scan chains stitched, each group is put down at its anchor and held
fixed while the timing-driven placement spreads the other cells around it. The legalizer then
places the spares together with every other cell, and from there on they are fixed and marked
dont_touch with their tie nets, so that no repair, buffering, resizing, clock tree or hold repair
touches them. Their names start with ``spare_``: ``spare_g07_03`` is a gate of group 7,
``spare_g07_flop`` its flop and ``spare_g07_tie0`` one of its tie cells.

A group holds what the changes that an engine of this kind takes are built from. A rail rule or an
address decode needs NAND, NOR, inverters and the AOI and OAI gates. A register field or a state
bit needs a scan flop and a hold mux (AO22). A counter that grows by a bit needs an XOR and an
XNOR. A long or heavily loaded new net needs a strong buffer, and so does a late start net that a
change reads, since its driver cannot be resized and must see one small load more rather than the
change's wires. A group's inputs, its flop's clock and scan pins included, are tied low through
the nearer of its two tie cells, its outputs are open, and its flop is unclocked and outside the
scan chains and clock trees.

============= ===================================================================================
Group         two INVx2, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x2, XOR2x1,
              XNOR2x1 and two BUFx4f, in SLVT, one SDFHx2 in RVT, and two TIELOx1
Flavor        SLVT, because a metal-only change can neither resize a spare nor change its flavor,
              and its new path must meet the slow corner with the cells as they are
Anchors       the centres of k-means clusters of each region's registers after the first
              placement, or the nearest register where a centre falls in a keep-out
============= ===================================================================================

The spares are ordinary placed cells and count toward the utilization at the start of placement.
The placed layouts of release 2.0 read as follows, against the same flow without the spares.

============ ================ =============
Level        Without spares   With spares
============ ================ =============
``fmw_port`` 63.67%           64.11%
``fmw_top``  56.64%           57.02%
============ ================ =============

Top level
~~~~~~~~~

The dense groups lie beside the logic that changes most: the directory's rail choice (the top
product bits and the rail field of ``i4_entry``, 12 groups), the directory's I2 to I4 stages (10),
the register file's control fields (5), the window table (6), the APB slave (3) and the put
counters (3). A sparse group starts every 20 um along the middle of the band, where no dense group
lies within 20 um, and a strip group in each quarter of the port strip whose best 12 um window has
a quarter of its sites free after the first placement. Release 1.4 placed its groups into free
sites of the routed top, where four groups of the register file, the window table and the APB
slave found no room in the 5 um column west of the first partition. Since the placer now keeps
room for every group, none is left out.

The count follows from the changes that the engine took so far. Release 1.3's rail enables took
30 new cells, and the even rail spread of release 1.5 takes 95 spares of the rail-choice and
directory groups, 21 of them buffers that keep new loads off late start nets. The 22 groups near
the directory hold 330 spares, enough for three changes of that size. A first plan of 46 groups
with one buffer each left the spread 12 ps short at the slow corner, because the nearest free
buffer to a weak carry driver lay 7.7 um away (run record "Releases 1.4 and 1.5: spare cells and
the even rail spread"), so the plan has the second buffer and four more groups at the rail choice.

The placed top of release 2.0 holds 56 groups (39 dense, 13 along the band and 4 in the strip),
840 spares and 112 tie cells, 952 cells in all, 1.47% of its 64,975 placed cells. No spare lies
more than 14 um from its group's anchor.

Partition
~~~~~~~~~

Until release 1.5 the partition had no spares, because re-hardening it would have changed the
views that the top was timed with. A rail change reaches the partition in its framer, CRC,
acknowledgment parser and link, and each gets groups beside the registers that such a change
would touch.

===================== ============================================ ================================= ======
Unit                  Change                                       Registers                         Groups
===================== ============================================ ================================= ======
framer control        put start rule (beat level, quiet period)    ``read_index``, ``beat_index``,   2
                      and flit order                               ``beat_valid``, ``tx_valid``
framer CRC            CRC seed, final inversion or covered bytes   ``crc_state`` and the CRC field   4
                                                                   of ``rail_tx_flit``
framer flit register  a header field, a flit kind or the idle flit ``rail_tx_flit[223:0]``           3
acknowledgment parser window field or CRC check                    ``rx_valid``, the window and CRC  4
                                                                   fields of ``rx_flit``
link                  credit return and acknowledgment return      ``u_link_rx`` credit and pointer, 3
                                                                   ``u_link_ack``
===================== ============================================ ================================= ======

Each unit gets two groups, enough for one change of the size of release 1.3's rail enables, for
each place where its registers gather. The CRC's registers lie in two places (the remainder in the
middle of the partition and the header's CRC field at the transmit pins), and so do the
acknowledgment parser's (the window field and the CRC field, at the east end of the receive pins).
The flit register runs some 25 um along the south edge and takes a third group, and so do the
link's two return paths. The partition thus holds 16 groups, 240 spares and 32 tie cells, 272
cells in all. That is 1.69% of its 16,140 placed cells, and about 1.4% of the 19,131 cells of
release 1.5's final partition. The anchors keep 4 um from the core's edges, whose rows the link
inputs with their hold buffers and the rail registers fill, and no spare lies more than 3 um from
its group's anchor.

Clocking
--------

Each partition builds separate trees for ``core_clk`` and ``port_clk``. At the top, ``core_clk``
enters on the north edge, midway between the outer partitions' clock pins, and feeds three
separate parts:

* the top's own tree, which the tree builder makes for the top's registers and clock gates alone,
  behind a few delay buffers ahead of its root;
* a branch to the four partitions' ``core_clk`` pins, with a buffer beside the root and a chain of
  large buffers to each partition, one for about every 110 um of way;
* a branch to the SRAMs' clock pins, built the same way, with one tap buffer in the channel of
  each mirrored pair.

A partition adds 224 to 254 ps of its own insertion delay (from its slow view) behind its pin, so
its pin must see the clock as early as the floorplan allows, which is about 100 ps for the two
middle partitions and 140 ps for the outer two. The top's registers must stay within the 350 ps
insertion budget and within 100 ps of the partitions' registers. That leaves their mean a window
of some 20 ps, and the flow delays the top's tree at its root to the middle of that window, with
30 ps in reserve for what repair and routing add to the tree and for margin to the limit. The last delay takes the buffer
size and threshold flavor that land the registers closest to the aim. When the tree builder was
left to balance the partitions through the insertion delay of their views, it held the top's
registers at about 400 ps.

Because the link is registered on both sides, each path from the top into a partition
runs from one flop to one flop across that skew. The partition sets a negative minimum input delay
on its link inputs, equal to the 100 ps that the top allows there, and repairs that hold within
its hold-buffer budget.

The macro clock pins (``rclk`` and ``wclk``) are clocked 40 to 60 ps earlier than the flops
around them, on purpose. A macro's fixed 50 ps hold plus the 8 ps hold uncertainty is more than a
flop's clock-to-output at the fast corner, and about 3,160 macro input pins are fed from flops
(144 on each 128x64 macro and 142 on each 64x64 macro). A hold buffer on each of them would take
about 90% of the top's hold-buffer budget. The early clock costs setup on the short flop-to-macro
paths and gives the same time back to the macro read paths, among them the tag reads that end in
I3, the critical stage. The SRAM branch takes shared delays ahead of its root and a few more at
each tap, so that every pair lands near the aim at the tree stage. On the routed layout the ECO
then gives each tap buffer, and the delays of its own ahead of it, the threshold flavors that
bring the farthest of its pins closest to the planned lead on extracted wires, which changes no
wire. A tap still over 8 ps late in its fastest flavors loses the delay next to it and its clock
net is routed again.

In the shift mode one test clock reaches all clock inputs, so paths between domains that are
asynchronous in the functional mode become timed paths between trees of very different insertion
delay (the partitions' port trees, the core trees and the short ``pclk`` tree). Scan chains do not
mix clock domains and no chain ends on the first stage of a synchronizer, which keeps the shift
paths inside one tree. The hold fixes that the crossing paths still need are reported as a separate
cause. The top delays ``pclk`` at its root to the mean of the top's ``core_clk`` registers for the
same reason. Inside a partition, the crossings between ``core_clk`` and ``port_clk`` see the
difference between its two clock pins, which the partition's own timing takes as zero. The top
therefore delays each ``port_clkN`` pin towards the partition's ``core_clk`` pin by two buffers, as
far as the insertion budget of the partition's ``port_clk`` registers allows. The rest of that
difference (about 25 to 65 ps at SS) is a requirement on the top: in the shift mode ``core_clk``
must reach each partition's pin 0 to 100 ps after ``port_clk``, early against late, and the
partition's shift constraints give its ``core_clk`` registers that capture from the ``port_clk``
domain 100 ps more hold uncertainty, beside the test clock's 300 ps setup uncertainty. Modelled as a
source latency range on one clock pin, the window would also have tightened every port budget of
that clock, since a range has no common path to remove.

Budgets
-------

The corner for setup is SS at 0.63 V and 100 C with 5% OCV. Hold is also met at TT and FF. The
measured column gives the release run of commit 4ac14d6 (the partition SIGNOFF PASS, the top
SIGNOFF OPEN with the throughput goal open). Every figure that involves an SRAM
rests on its typical-only view and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Item
     - Budget
     - Measured
   * - setup
     - no violation in any domain, with an uncertainty of 3% of the period (28.3 ps core, 38.4 ps port, 300 ps ``pclk``)
     - partition +6.5 ps; top +8.3 ps
   * - hold
     - no violation at SS, TT or FF in either mode, with 8 ps of uncertainty
     - partition +1.0 ps; top +4.3 ps in both modes; flat across the levels +4.1 ps in both modes
   * - hold buffers
     - no more than 10% of the top's cell area and 8% of the partition's, split into domain crossing, macro and scan chain
     - partition 6.83% (crossing 5.62, scan 1.11, other 0.09); top 3.20% (crossing 1.45, scan 1.48, macro 0, other 0.27)
   * - skew
     - 80 ps in each clock domain at each level, 100 ps on ``core_clk`` from the top's registers to the partitions'
     - partition 12.2 ps ``core_clk``, 15.2 ps ``port_clk``; top 40.4 ps, 72.0 ps across the levels
   * - insertion delay
     - 350 ps at each level, 595 ps from the top's ``core_clk`` port to registers inside a partition
     - partition 271.5 ps ``core_clk``, 277.4 ps ``port_clk``; top 344.1 ps ``core_clk``, 301.2 ps ``pclk``, 375.7 ps into the partitions
   * - SLVT
     - no more than 28% of the cells at each level
     - partition 0.66%; top 7.70%
   * - static IR drop
     - 3% of the supply for both levels together, 2% at the top and 1% inside a partition, assuming 4 mW per 128x64 macro and 2.5 mW per 64x64 macro (82 mW in the SRAM row)
     - partition 0.24% VDD, 0.26% VSS; top 1.37% VDD, 1.29% VSS
   * - latency
     - 8 core cycles from acceptance to the line store
     - 6 cycles, asserted in every bench run
   * - throughput
     - 1.04 G puts/s over all four rails with scattered 8-byte stores
     - 0.855 G puts/s in the bench's 20 us window (missed); windows of release 3.1 spread from
       0.842 to 0.862 around 0.851; 1.042 with rails in turn

The IR-drop limit is shared between the levels because their drops add.

Throughput
~~~~~~~~~~

Each rail sends one put every three ``port_clk`` cycles. The four rails together drain
4 x 781.25 MHz / 3 = 1.0417 G puts/s, while the intake offers 1.0625 G stores/s. The target is
99.8% of that line rate, and a rail may hardly ever sit idle while a put for it exists somewhere in
the engine. In the target's workload each 8-byte store opens a fresh line at an address drawn
uniformly. Each store then evicts one line, and the rail of each put is random. Because stores are
accepted in order, a rail goes idle as soon as the buffers in front of it hold only puts for
other rails.

A queueing estimate (one store offered per core cycle, one put per store, rails drawn uniformly,
in-order acceptance) comes to about 0.93 G puts/s for 8 puts of buffering per rail, 0.98 for 16,
and 1.037 for a single shared pool of 256. For the planned pool of 12 entries and about five puts
in each partition the project's own estimate (``model/queueing.py``) gives 0.877. The workload
run measures the puts that reach the rails in one 20 us window, and over 64 windows with other
seeds release 3.1 drains 0.842 to 0.862, 0.851 on average, at the base grade (run record
"Scattered-store drain over 64 seeds"). The target is therefore at risk with any buffer size that
fits on the die. The pool and the partition buffers are sized from the workload run, and if
the figure stays short, its cause and the curve are recorded with it. Two further changes were
judged in the queueing model and left out of the RTL. An intake that reserves an entry only once
I3 finds an eviction saves nothing by itself here, since every store of the workload evicts. With
I0 to I3 held while the pool is full it reaches 0.933, and the hold breaks the 8-cycle latency.
Early sends of open lines for a rail about to idle reach 0.98 at best (run record
"Scattered-store throughput: two further attempts"). A second run picks its addresses so that
successive puts visit the four rails in turn. It shows whether the engine can sustain the line
rate when the rails are evenly loaded.

Power
-----

Sign-off reports power on the four-rail scattered workload (``test=workload``, seed 11) at the
typical corner, from the activity of that testbench run on the final netlist. Each partition
counts at the figure of its own sign-off run, and each SRAM adds the power that the top's
configuration assumes for it (4.0 mW for a ``fakeregfile_128x64``, 2.5 mW for a
``fakeregfile_64x64``), since the kit's views give only part of it. ``scripts/power_breakdown.py``
splits a sign-off power run into the groups below, with each register's clock-pin part from a
timer session on the run's own inputs (``scripts/power_cells.tcl``).

Release 1.5 breakdown
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's top (sign-off configuration ``fmw_top-metal``, release run of commit a8439ec) draws
260.6 mW on the four-rail workload and 262.5 mW on the line-rate (cycling) workload
(``test=cycling``, seed 12, a power check on the same layout).

======================================= ========== ========== ======
Group                                   Four-rail  Cycling    Share
======================================= ========== ========== ======
SRAM macros, Liberty clock pins         125.8 mW   125.8 mW   48.3%
SRAM macros, assumed power              82.0 mW    82.0 mW    31.5%
partitions (4 x 5.121 mW, own run)      20.5 mW    20.5 mW    7.9%
clock tree buffers and inverters        8.4 mW     8.7 mW     3.2%
register clock pins                     8.5 mW     8.7 mW     3.3%
combinational buffers and inverters     7.7 mW     8.6 mW     2.9%
SRAM macros, Liberty other pins         3.5 mW     3.4 mW     1.3%
registers, other pins                   2.8 mW     3.3 mW     1.1%
combinational logic                     1.4 mW     1.4 mW     0.5%
clock gates (156)                       0.1 mW     0.1 mW     0.0%
total                                   260.6 mW   262.5 mW
======================================= ========== ========== ======

By kind, the top's own instances draw 141.9 mW internal, 13.3 mW switching and 3.0 mW leakage
power. Of the leakage, 2.84 mW is the SRAMs', and the standard cells leak 0.13 mW (SLVT 0.114,
LVT 0.007, RVT 0.008 mW). By unit, the line store takes 183.1 mW (72.0 mW of it assumed), the
directory 37.5 mW (10.0 assumed), the ``core_clk`` tree 8.4 mW, the victim pool 5.5 mW, each
partition with its pin buffers 5.3 mW, and every other unit less than 1 mW. In the partition's own
run (5.121 mW) the framer takes 1.93 mW, the clock tree 0.72 mW and the register clock pins
1.33 mW.

The SRAMs' Liberty puts 1.345 pJ on every edge of each of the two clock pins, ``rclk`` and
``wclk``, whether or not ``ren_in`` or ``wen_in`` is asserted, so each macro draws 5.72 mW at
1.0625 GHz while it does nothing. On the four-rail workload a tag macro is read in 74% of the
cycles and written in 18%, a data macro is read in 35% and written in 9%, and a valid macro is
read and written in 35%.

Of the 14,435 registers of the top, 58.5% already sit behind a clock gate (the pool entries, the
victim capture and others), and 78.2% of the partition's 5,290.

Plan
~~~~

The aim is 175 mW or less on the four-rail workload, 33% below release 1.5.

============================== =============================================== ===========
Measure                        Cause it acts on and expected effect            Saving
============================== =============================================== ===========
clock gate on each SRAM clock  125.8 mW of SRAM clock pins toggle in every      91.2 mW
pin, enabled by the pin's own  cycle. Gated by ``ren``/``wen``, each pin keeps
read or write enable           only its enable's duty (breakdown, SRAM table)
============================== =============================================== ===========

The plan's sum gives 169.4 mW. The aim leaves 5.6 mW for what the estimate does not count: the
44 new gates and their clock wiring, the spare cells and a new layout. The other measures were
weighed against the breakdown and left out, because each reaches less than 2% of the total:

* Clock gating of more registers: the ungated 41.5% of the register clock pins draw at most
  3.5 mW, and only registers that idle for many cycles would save a part of it.
* Gating whole units while idle: outside the SRAMs, no unit of the top draws more than 5.5 mW.
  The partitions count at their own run's figure.
* Holding wide data buses while not valid: all combinational switching is 7.2 mW.
* A clock tree with fewer buffers and levels: the tree draws 8.4 mW, and its insertion delay and
  skew are already at the specification's limits.
* Leakage recovery by flavor swap: the standard cells leak 0.13 mW (0.05%), and the SRAMs'
  2.84 mW is fixed by their views.

The assumed SRAM power (82.0 mW) and the SRAMs' other Liberty pins (3.5 mW) are fixed by the
configuration and the kit.

Clock gates of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper puts a latch-based clock gate (``fmw_clock_gate``) on each clock pin: ``rclk``
is enabled by ``ren`` and ``wclk`` by ``wen``, and ``scan_en`` opens both during scan shift. The
macro's ``ren_in`` and ``wen_in`` stay driven as before, so the macro sees the same inputs at every
edge that reaches it, and a cycle without an access has no edge. Both gates are clocked by
``core_clk``, so a read and a write of one macro still meet at one edge, and the macros' rule for
a read of the word being written is unchanged. At the top the gates stand in for the SRAM clock
pins on the SRAMs' own clock branch, each placed beside its pin.

Result
~~~~~~

In the release run of commit e889194 the top draws 169.6 mW on the four-rail workload, 34.9% less
than release 1.5 and 5.4 mW under the aim, and 179.0 mW on the line-rate workload (262.5 mW in
release 1.5). The SRAMs' clock pins draw 34.6 mW against 125.8 mW, a saving of 91.2 mW, as the
duties predicted. The 44 new gates add 0.2 mW. The partitions draw 5.28 mW each in their own run
(5.12 mW in release 1.5), for their spare cells and the hold buffers at the link inputs.

=================================== =========== ===========
Group                               Release 1.5 Release 2.0
=================================== =========== ===========
SRAM macros, Liberty clock pins     125.8 mW    34.6 mW
SRAM macros, assumed power          82.0 mW     82.0 mW
partitions at their own run         20.5 mW     21.1 mW
clock tree buffers and inverters    8.4 mW      7.8 mW
register clock pins                 8.5 mW      8.5 mW
combinational buffers and inverters 7.7 mW      7.5 mW
SRAM macros, Liberty other pins     3.5 mW      3.4 mW
registers, other pins               2.8 mW      2.9 mW
combinational logic                 1.4 mW      1.5 mW
clock gates                         0.1 mW      0.3 mW
total                               260.6 mW    169.6 mW
=================================== =========== ===========

Fast grade
----------

Release 3.0 adds a fast grade with ``core_clk`` at 1.1875 GHz (842.1 ps). One layout of each
level is signed off at both grades, so a part that misses the fast bin ships at the base grade of
1.0625 GHz (941 ps). The layout is built at 842.1 ps, and the base grade's sign-off times the same
files at 941 ps. Every other clock, every port budget in absolute time, the uncertainties
(28.3 ps setup on ``core_clk`` at both grades, 8 ps hold) and the limits of the Budgets section
stay as they are. The function and the cycle counts of the core do not change. The rails keep
their 781.25 MHz, so the figures that they bound do not scale with the core clock.

=================================== ======================= =======================
Figure                              Base grade              Fast grade
=================================== ======================= =======================
``core_clk`` period                 941 ps                  842.1 ps
streaming stores (16 bytes a cycle) 17.0 GB/s               19.0 GB/s
scattered-store drain, sign-off     850.5 M puts/s          883.5 M puts/s
the same, 64 windows                851.2 (842.1 to 862.0)  885.5 (870.0 to 895.7)
rail 2 disabled, sign-off           699.8 M puts/s          711.5 M puts/s
the same, 64 windows                700.9 (692.5 to 710.6)  709.7 (695.8 to 720.9)
cycling workload (bench)            1,041.7 M puts/s        1,041.7 M puts/s
=================================== ======================= =======================

The sign-off rows are one 20 us window of the bench each, from release 3.1's release run of
commit 3347963. The 64-window rows give the mean and, in parentheses, the least and largest
window of the same tests with seeds 1 to 64 (``make throughput-seeds`` at commit 31ec666, run
record "Scattered-store drain over 64 seeds"). One window moves by about 4 M puts/s from seed to
seed, so a long run sustains about the mean. The cycling workload runs at the rails' line rate at
both grades.

Paths of release 2.0 at 842.1 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed layouts (release run of commit e889194) were timed at 842.1 ps at SS, with
sign-off's settings and parasitics: each level as sign-off times it (the top with the partition's
timing views), and both levels flat. ``scripts/path_report.tcl`` and the flat timing script's
path report list every endpoint below zero, and ``scripts/path_classes.py`` classes them by unit
and stage and splits each class's worst path into its parts. The parts add up to the slack:
842.1 ps plus skew and uncertainty, less the budget, macro, hold buffers, other cells (with the
flop's clock-to-output and setup) and wire.

.. list-table:: Failing setup endpoints of release 2.0 at 842.1 ps, SS
   :header-rows: 1
   :widths: 24 8 8 9 6 7 7 6 6 6 7

   * - Class
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Macro
     - Hold buffers
     - Cells
     - Wire
     - Skew
     - Unc.
     - Budget
   * - partition: link inputs
     - 257
     - -93.3
     - -18,397
     - 0
     - 360.5
     - 53.1
     - 1.7
     - -39.8
     - -28.3
     - 451.9
   * - partition: scan inputs
     - 4
     - -82.0
     - -314
     - 0
     - 328.6
     - 68.0
     - 2.4
     - -45.0
     - -28.3
     - 451.8
   * - top: multiply-high, the I3 products and their sum
     - 32
     - -54.0
     - -615
     - 0
     - 0
     - 814.6
     - 17.4
     - -35.7
     - -28.3
     - 0
   * - top: fence timer
     - 4
     - -47.7
     - -89
     - 0
     - 0
     - 852.4
     - 4.0
     - -5.0
     - -28.3
     - 0
   * - top: window registers, core-side APB address
     - 10
     - -42.0
     - -113
     - 0
     - 337.8
     - 513.2
     - 9.0
     - 4.0
     - -28.3
     - 0
   * - top: SRAM write pins
     - 8
     - -28.5
     - -223
     - 50.0
     - 41.5
     - 590.8
     - 71.6
     - -88.3
     - -28.3
     - 0
   * - top: window match
     - 16
     - -27.7
     - -129
     - 0
     - 0
     - 750.9
     - 62.3
     - -28.2
     - -28.3
     - 0
   * - top: host port budget
     - 1
     - -20.6
     - -21
     - 0
     - 201.8
     - 183.8
     - 1.7
     - -45.5
     - -28.3
     - 401.4
   * - top: APB write into the window registers (bound of 842.1 ps)
     - 1
     - -18.5
     - -19
     - 0
     - 337.8
     - 513.1
     - 9.7
     - 0
     - 0
     - 0
   * - top: put counts
     - 4
     - -16.0
     - -46
     - 0
     - 0
     - 757.9
     - 42.1
     - -29.4
     - -28.3
     - 0
   * - top: victim pool heads to beats
     - 2
     - -13.4
     - -21
     - 0
     - 0
     - 731.2
     - 39.3
     - -56.9
     - -28.3
     - 0
   * - top: victim pool heads to sent counts
     - 4
     - -5.6
     - -17
     - 0
     - 0
     - 759.6
     - 46.6
     - -13.6
     - -28.3
     - 0

The other classes that this release watches held at 842.1 ps: the I3 tag compare and way choice
(+37.0 ps, 239.8 ps of it in the SRAM read), the SRAM read pins (+14.6 ps), the rail port budgets
(+14.6 ps), the victim pool to the link (+28.7 ps), the APB answer (+39.6 ps) and the top's paths
into the partitions' link inputs (+54.7 ps). Flat, the two levels gave 92 failing endpoints, the
same classes as the top with the multiply-high at -69.7 ps and the host input at -43.1 ps, and no
path across the levels among them. The partition's own logic held: its failures are its inputs
alone.

Causes and plan
~~~~~~~~~~~~~~~

Two causes stand out in the table. Release 2.0's layouts were repaired only as far as 941 ps
needed, so the top's logic classes (multiply-high, fence timer, window match, counts, pool) sit
20 to 54 ps short with cell delay that sizing and faster flavors can cut: the top held 9.4% SLVT
against a limit of 28%. And the hold buffers on a few inputs cost up to 360 ps of setup, which is
more than any logic class misses by.

.. list-table:: Measures
   :header-rows: 1
   :widths: 22 40 18 20

   * - Classes
     - Cause and measure
     - Expected gain
     - Measured gain
   * - top logic classes, SRAM pins, host port
     - Rebuild both levels with synthesis and every repair aimed at 842.1 ps, with all three
       flavors free within the SLVT limit. Release 2.0's worst logic paths had no slack to keep
       at 941 ps, so its repair stopped there.
     - the 54 ps of the worst class, from the SLVT headroom and the 730 to 850 ps of cell delay
       on these paths
     - top rebuilt against release 2.0's partition views (development run b1t): worst core_clk
       path +49.5 ps at the flow's final extraction, from -54.0 ps
   * - partition link and scan inputs
     - The partition kept 100 ps of hold margin at these inputs below the mean clock arrival.
       At FF its reference register sits behind a clock gate, 28.5 ps ahead of the link
       registers, so 131 ps of path was needed and up to four hold buffers went in, 360 ps at SS.
       Flat timing at FF shows the top's link registers clocked up to 58 ps ahead of the
       partition's, about what their clock-to-output and buffers take, and the 1,024 link paths
       would hold without the partition's buffers with a median of 63.9 ps (worst -5.8 ps). The link inputs and the core_clk scan chain inputs take a
       margin of 0 ps in both modes, the top repairs the rest against the views, and flat
       timing judges the crossing.
     - up to 360 ps on those inputs
     - partition rebuilt (run b1): worst setup +113.5 ps at the flow's final extraction
   * - SRAM write pins
     - The SRAM clock pins lead the registers, which takes setup from the write pins. The aim
       of the lead drops from 50 to 45 ps, inside the 40 to 60 ps window with room on both sides.
     - 5 ps
     - write pins pass at 842.1 ps in every layout since run b1

No RTL stage was cut. The top's logic closed at 842.1 ps once it was repaired for that period, so
the architecture's stages stand as they are, the tag read and the four-way compare in one cycle.

Clock trees at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top must keep its registers within 350 ps of its clock port, within 100 ps of the partitions'
registers, and 40 to 60 ps behind its SRAM clock pins. The SRAM branch can only delay its taps, so
the farthest tap, which reaches its macros' pins at about 247 ps after the tree, sets how early the
registers may come. The partitions' registers sit at their pin's arrival plus the partition's own
insertion, and the far copies (``u_port0``, ``u_port3``) get the clock about 42 ps after the near
ones, since their branch is twice as long. The first layout at 842.1 ps (run b1) missed the
insertion limit by 3.7 ps, and the causes and measures were these:

* The partition's trees were RVT, and its registers sat up to 272 ps behind its pin. They are LVT
  now (185 ps of mean latency). In SLVT (140 ps) the partitions came earlier than the top's own
  tree can, and the SRAM lead broke.
* The latest top registers were victim pool entries in the strip under the partitions, whose
  leaves had taken delays on estimated wires and ended up to 42 ps late once routed. The ECO takes
  a delay out of any strip leaf that stays over 8 ps late in its fastest flavors, for up to two
  rounds, and the registers' clock gates are SLVT.
* The top's aim follows the partitions, and with their LVT trees it fell to 270 ps, which left the
  farthest SRAM tap only 35.2 ps ahead. The aim is now at least 282 ps.
* The top had delayed the partitions' ``port_clk`` pins towards their ``core_clk`` pins, up to
  134 ps. The partition times its transmit flits from that pin and leaves the top 80 ps, so the
  pins stop at 70 ps.

Findings of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

*Glitching clock gates.* The bench did not see a gate that glitches (design review, row P3). The
gate now asserts that each rising edge of its gated clock is a rising edge of ``clk`` whose enable
was high before the edge, and that each falling edge comes with one of ``clk``. The glitch test
shows both checks fire on copies of the gate without its latch and with its pulses cut short, and
the review's rows G1 to G6 give the rest (design review, section "Release 3.0: glitch assertions
of the clock gates").

*Partition hold at the link inputs.* Release 2.0's +0.5 ps at ``u_link_rx.beat_data[35]`` came
from the functional mode at FF, on the top's ``core_clk`` launch, against the partition's own
input budget of -100 ps below its mean clock arrival, where the reference register sat 28.5 ps
ahead of the link registers. The top's real arrival window is later, as flat timing shows, so the
margin went and the buffers with it. The partition's hold buffers by cause:

=================== =========== ===========
Cause               Release 2.0 Release 3.0
=================== =========== ===========
crossing            5.93%       3.96%
scan                1.92%       0.11%
other               0.10%       0.10%
total (limit 8%)    7.95%       4.16%
=================== =========== ===========

At the top they fall from 3.73% to 1.92% (crossing 1.74 to 0.89%, scan 1.56 to 0.75%, other 0.43
to 0.28%), and the partition's hold at sign-off rises from +0.5 to +8.1 ps.

The scan share grew at 842.1 ps to 4.69% before the chains were stitched by clock net, since most
hops of the put FIFO's chains crossed between its entries' gated branches.

*Skew into the partitions and SRAM lead.* In release 2.0 the skew from the top's registers to the
partitions' rose from 74.0 ps (release 1.5) to 92.3 ps because the top's earliest registers, victim
pool entries behind their gates, came 29 ps earlier (283.4 against 312.3 ps), while the latest
partition registers stayed at about 376 ps. The SRAM lead reached 60.0 ps because the lead was
aimed at 50 ps and the taps' flavors land within about -4 to +10 ps of the aim once routed. Release
3.0 aims the lead at 45 ps and keeps the top's registers inside the partitions' spread, as above.

In release 3.0 the skew from the top's registers to the partitions' is 66.1 ps and the SRAM lead
42.5 to 46.9 ps at 842.1 ps, and the clock trees are the same at 941 ps.

*Start utilization.* The utilization check now gives the start without the spare cells too. The
partition starts at 64.53% with its spares and 63.88% without (release 2.0: 64.11% and 63.47%), the
top at 57.18% and 56.77%.

Result
~~~~~~

The release run of commit 4ac6bff signs off both partition runs and leaves both top runs open on
the scattered-store throughput alone. At 842.1 ps the top keeps +29.6 ps of setup at sign-off,
on the multiply-high's sum into ``i4_entry``, and the partition +38.2 ps; at 941 ps the top keeps
+66.4 ps. Hold holds by +3.1 ps at the top and +8.1 ps in the partition at FF. Flat timing across
the levels passes at both periods. On the four-rail workload the top draws 175.0 mW at the fast
grade, under the goal of 185 mW, and 171.5 mW at the base grade, under 175 mW. The own check of
clock insertion across the three extractions fails at the top: sign-off's extraction puts every
top register 5 to 7 ps later than the routing session's (318.7 against 325.6 ps at the latest,
2.17% against the check's 2%), while the 350 ps limit holds in all three.

