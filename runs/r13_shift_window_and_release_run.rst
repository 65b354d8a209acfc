Shift-mode clock window, partition re-hardening and the release run
====================================================================

Runs: intermediate rebuilds of both levels at commits 4cce953 to 13bef5b (in one build folder,
each stage redone when its inputs changed), and one ``make signoff SIGNOFF_FLAGS=--record``
followed by ``make handoff doc-pictures`` from a clean checkout of commit 13bef5b with an empty
build folder (68.7 minutes to the end of the own checks, 8 more for the hand-off views). Every
figure below the first table is from that clean run.

Flat timing in the shift mode
-----------------------------

The top's flat check missed hold in the shift mode by up to 24.9 ps at FF, inside the partitions,
on paths from ``port_clk`` registers into ``core_clk`` registers (the ack FIFO's Gray pointer into
its synchronizer, the ack FIFO words into the link acknowledge register). The partition's shift
constraints took the test clock at both clock pins as simultaneous, while the top's trees bring
``core_clk`` to a partition 25 to 64 ps after ``port_clk`` at SS.

The partition's shift constraints now carry the window that the top guarantees: ``core_clk`` at
the pin 0 to 100 ps after ``port_clk``, early against late. We first tried it as a source latency
range on one clock pin. A range has no common path to remove, so it also lands on every port
budget of that clock, which count from the registers' mean arrival. On ``core_clk`` it failed
534 endpoints at FF (link inputs, -75 ps), and on ``port_clk`` 273 (transmit flits, -144 ps). The
window therefore went in as 100 ps more hold uncertainty on the clock pins of the 15 ``core_clk``
registers that capture from the ``port_clk`` domain (found by tracing the fanout of every
``port_clk`` register), which leaves the port budgets alone. The other direction only gains
from the window and keeps no credit.

Re-hardening the partition
--------------------------

Three more causes came up on the way, each fixed where it arose:

- The top missed output setup on ``rail_tx_valid`` by 51.6 ps. The partition's view of that arc
  had grown by 63 ps (590.8 to 653.5 ps), since repair put an inverter pair on the path from the
  port reset synchronizer, which the partition's budget allowed with 270 ps to spare: the budget
  counted from its registers' mean clock arrival, some 250 ps after the pin. The PHY takes the
  flits against ``port_clk`` at the top's pin, so the transmit flits are now timed from the
  partition's ``port_clk`` pin, with 620 ps outside (the PHY's 510 ps, 80 ps for the top's tree
  and 30 ps for its output buffer), and sign-off judges them against the pin. The arc fell to
  463 ps.
- A link input ended at -0.05 ps of hold at FF in the partition's sign-off, with 3 ps of routed
  hold margin. With 6 ps the ECO's first round added 1,073 hold buffers, lost 10 ps of setup and
  was undone. With 4 ps and extra rounds the same endpoint stayed at -1.3 ps. The ECO now ends
  with a step that puts a BUFx2 of the fastest flavor that mends hold ahead of any data pin still
  under 2 ps, where setup at SS keeps 2 ps.
- The routed partition came out with hold buffers at 6.83% of its cells (6.80% before).

The top
-------

The first rebuild of the top on the new views left 21 router markers, among them a VSS short at
an SRAM's M4 pin, which LVS caught. The ECO now removes the wires of every signal net in a marker
and routes them again (one round cleared all 21), and the final stage fails on any marker left.
The top's clock root is now aimed with 30 ps of reserve (10 before), and the SRAM taps take their
flavor, and that of their own delay chain, by the farthest of their macros; a tap that stays over
8 ps late in its fastest flavors loses the delay next to it. One tap had stayed 12.4 ps late,
which gave an SRAM clock lead of 37.6 ps.

================================== ===================== ==================
Figure                             Layout of 3511cc0     Layout of 13bef5b
================================== ===================== ==================
top setup, SS                      +13.9 ps              +55.7 ps
top hold, SS/TT/FF                 +6.1 ps               +7.2 ps
partition setup / hold             +14.1 / +1.4 ps       +6.9 / +0.2 ps
flat timing, shift hold at FF      -24.9 ps              +4.1 ps
flat timing, func hold at FF       +4.9 ps               +4.1 ps
core_clk insertion, top registers  349.2 ps              329.8 ps
core_clk skew across the levels    66.3 ps               75.1 ps
SRAM clock lead                    41.9 to 60.0 ps       43.7 to 55.0 ps
static IR drop, top VDD / VSS      1.77% / 1.98%         1.43% / 1.48%
hold buffers, top / partition      4.65% / 6.80%         4.26% / 6.83%
top die                            62,572 um2            62,330 um2
================================== ===================== ==================

The partition's figures in the first column are those of its layout of commit d158f10. The IR
drop fell without a change to the grid. On the layout of 3511cc0 an own run of the
sign-off's solver on VSS put every point over 10 mV in one row at y = 134.5 um, at row ends
beside the valid and tag macros, next to a clock leaf buffer; the new placement has no such spot.
We did not look for the cause further, so the margin rests on placement.

Release run
-----------

``signoff run --record`` gave SIGNOFF PASS for ``fmw_port`` (27 checks pass) and SIGNOFF OPEN for
``fmw_top`` (28 pass; open: the throughput and die-area goals, both in the pending list). The own
checks pass at both levels but for the top's utilization (43.13% at the start of placement), so
``make signoff`` ends with an error, as it must. ``make handoff`` built and read back every view.

Not checked
-----------

The clean run repeats the intermediate layout's clock figures exactly, but its die is slightly
smaller (synthesis saw the final partition views from the start). The shift-mode window is met at
the top by 22.8 to 64.6 ps at SS without derates (``core_clk`` pins at 90.4 to 131.9 ps,
``port_clk`` pins at 67.3 to 67.6 ps), and at TT and FF only through the flat check, which passes.
The DRC of the top ran on the sign-off command's sample of windows only.
