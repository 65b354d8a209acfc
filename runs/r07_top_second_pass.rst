Top level: second routed pass and sign-off
==========================================

Run: ``make fmw_top-gds`` from synthesis on the RTL of commit b4e455e, and
``signoff run signoff/fmw_top.toml`` with every check but the DRC deck, layout of commit 8780543.

Fixes from the first pass (run record "Top level: first routed pass"):

* The layout is rebuilt on the current RTL, so the RTL check passes. The register-strip rule
  follows the new names, and holds 263 registers per rail above each partition.
* The rail inputs are hold repaired again. The shift mode is timed and repaired at both corners,
  as in the partition's flow, and the ``pclk`` tree root gets nine BUFx4 delay buffers so that its
  tree meets the ``core_clk`` tree under the single test clock (336 ps against 341 ps at the tree).
* The router markers came from the east half's SRAMs: their pin edges faced each other across the
  4 um halo gap, while the 10 um channels had no pins. Swapping R0 and MY there left 559 markers
  after detailed routing and 0 after the ECO's routing rounds.
* The SRAMs got M5 and M6 straps of their own, under M7 pairs every 5.4 um.

========================================= =================== ====================
Figure                                    First pass          Second pass
========================================= =================== ====================
setup, SS, sign-off                       +13 ps              +2.6 ps
hold, FF, func, sign-off                  -5.9 ps             +5.3 ps
hold, shift, sign-off                     -248 ps             +4.9 ps
router markers / shorts                   1,140 / 76          0 / 0
IR drop                                   2.5% VDD, 2.7% VSS  3.3% VDD and VSS
hold buffers                              315 um2 (3.1%)      653 um2 (6%)
core_clk insertion / skew, top registers  408 / 40 ps         420 / 40 ps
pclk insertion                            78 ps               368 ps
utilization                               43.1%               43.2%
========================================= =================== ====================

Global route before repair read -329 ps (TNS -11.9 ns) on ``core_clk``; repair at global route
brought it to +26 ps, and the routed, extracted layout gives +50 ps in the flow and +2.6 ps at
sign-off. The placed figure with ideal clocks and no repair was -612 ps, on long unbuffered
wires from the pool's head select to the counts; the flow leaves repair to the tree stage so that
buffers do not inflate the area before utilization is judged.

Sign-off verdict: FAIL on items now listed as pending. Passing: rtl, equiv, routing, lvs, slack in
both modes at SS, TT and FF, clocks, constrained, exceptions, sdc, crossings (after the entries
were corrected in commit f689359), gatesim, levels and the rest. Open:

* ``electrical``: 15 pins up to 1,078 ps of slew at SS on the ``test_mode`` net into the
  partitions. Timing repair rebuilt it from INVxp33 cells over about 95 um, and design repair left
  it, since both modes hold ``test_mode`` constant. It needs a buffer tree like ``scan_en``'s.
* ``ir``: 3.3% against 2%, at the data macros ``u_data_b0_w7`` and ``u_data_b1_w2``; higher than
  the first pass for a cause not found yet.
* ``goals``: the scattered-store throughput (855.2 against 1,040).
* ``record``: no top row in the record yet.
* ``drc``: the deck was not run at the top in this session.

The own checks on this layout give ``core_clk`` insertion 419.9 ps and ``pclk`` 368.4 ps against
350 ps at SS (the ``pclk`` root delay that fixed the shift mode's hold costs the budget), skew
39.6 ps within the top and 54.4 ps across the levels, and the SRAM clock lead 40.3 to 127.2 ps
against the planned 40 to 60. Utilization stays at 43.2% against 56%: at 56% the horizontal link
traffic from the pool to the register strips overflowed global routing, and no second attempt at
56% was made.
