Top level: clock branches, SRAM grid and test_mode
==================================================

Run: ``make fmw_top-gds`` from the floorplan on the frozen RTL, layout of commit 3511cc0, and
``signoff run signoff/fmw_top.toml --record`` with every check.

Causes found in the second pass (run record "Top level: second routed pass and sign-off"):

* Insertion delay. The tree builder balanced the top's registers onto the partitions' registers
  through the insertion delay of the partitions' views (224 to 254 ps behind the pin). The
  partitions' pins sat at about 145 ps, so the top's registers came to 380 to 420 ps. Built for
  the top's registers alone, the same tree takes about 270 ps (a trial on the placed layout gave
  250 to 272 ps).
* SRAM clock lead. The SRAM taps were chosen on estimated wires among the tree's nets, and each
  tap's wire on a shared net also moved the registers behind it. After routing the lead spread
  from 40 to 127 ps. A trial with the new, shorter tree found no tree net near the SRAM row that
  landed a tap near the aim. The probe of the first branch showed why the far pairs were late:
  a BUFx4 tap buffer drove 102 fF of SRAM clock pins at a slew of 324 ps.
* IR drop. The signoff command adds the macros' own Liberty power to the 4 mW of the limits,
  which gives about 10 mW for a data macro, fed at its middle supply line. With the macros'
  power alone the own trial reproduced the 23.1 mV (3.3%) of sign-off at ``u_data_b0_w7``:
  the drop lies in the SRAM grid between the macro and the M7 straps.
* ``test_mode`` slew. Both modes hold ``test_mode`` constant, so design repair left the net.

Fixes:

* The partitions' ``core_clk`` pins and the SRAM clock pins come off the tree. The partitions
  hang on a branch of BUFx16f chains from the port, one buffer for about every 110 um of way,
  and the ``core_clk`` pin moves to the middle of the outer partitions' clock pins. The top's
  tree is delayed ahead of its root to the middle of the window that the 350 ps budget and the
  100 ps skew to the partitions' registers leave, and the last delay takes the size and flavor
  that lands closest to that aim.
* The SRAMs hang on a second branch, chained under the SRAM row, with a BUFx12f tap buffer in
  each pair's channel, shared delays ahead of its root and per-pair delays. On the routed
  layout the ECO gives each tap buffer the threshold flavor of its size that lands its pins
  nearest the 50 ps lead, on extracted wires (all 12 within 8 ps of the aim).
* The SRAM grid's M5 pairs go from 4.05 to 2.7 um and its M6 pairs from 10.8 to 5.4 um. With the
  macros' power alone the drop at a data macro fell from 23.1 mV to 10.0 mV; M5 pairs 2.025 um
  apart gave the same 10.0 mV, so the wider pitch was kept, which leaves the last pair 1.3 um
  off the macro's far edge.
* ``test_mode`` is left free in the flow's functional mode and its paths are not timed there, so
  that design repair buffers it.
* Each ``port_clkN`` pin gets two delay buffers towards its partition's ``core_clk`` pin, as far
  as the ``port_clk`` insertion budget allows.

Four trials went into the clock branches, each judged on the tree stage's report: the partitions
tapped on the tree's upper nets (three partitions at 147 to 155 ps, one at 86 ps, skew 100.5 ps
across the levels), SRAM taps chosen among tree nets by arrival (leads -73 to +62 ps) and by
distance (-135 to +49 ps), and the SRAM branch with BUFx4 taps (-11 to +55 ps) before the BUFx12f
taps (39.5 to 60.5 ps at the tree stage).

========================================= =================== ====================
Figure (flow, SS)                         Second pass         This run
========================================= =================== ====================
top registers' insertion                  380.4 to 420.1 ps   308.9 to 349.3 ps
core_clk skew, top registers              39.7 ps             40.5 ps
partitions' registers                     352.9 to 402.9 ps   310.1 to 379.1 ps
core_clk skew across the levels           67.1 ps             70.2 ps
pclk insertion                            368.3 ps            329.6 ps
SRAM clock lead                           40.4 to 94.8 ps     42.0 to 60.0 ps
router markers after detailed route       60                  476
router markers after the ECO              0                   0
========================================= =================== ====================

Detailed routing left 476 markers, more than before, in the middle of the band under the SRAM
row where the branches' chains run; the ECO's routing rounds cleared them.

Sign-off: OPEN. 28 checks pass, the throughput goal is open (855.2 against 1,040 M puts/s, as
before), and the record took the top's figures. Among them:

========================================= =================== ====================
Figure (sign-off)                         Second pass         This run
========================================= =================== ====================
setup, SS, func                           +2.6 ps             +13.9 ps (rail output)
hold, FF, both modes                      +4.9 ps             +6.1 ps
worst slew                                1,078 ps            293 ps (limit 320)
IR drop, VDD / VSS                        3.3% / 3.3%         1.77% / 1.98%
DRC deck                                  not run             pass (126 of 630 windows)
router markers, opens, shorts             0                   0
========================================= =================== ====================

The worst IR drop has moved from the data macros to cells under the north edge near
(162, 134) um. The own checks on this layout: ``core_clk`` insertion 349.2 ps and skew 40.3 ps
at the top's registers, 66.3 ps across the levels, ``pclk`` 329.6 ps, the partitions'
``port_clk`` registers 345.8 ps, SRAM clock lead 41.9 to 60.0 ps (all pass); hold buffers 4.65%
of 10,480 um2 (crossing 2.46%, scan chain 1.94%, macro 0, other 0.25%); SLVT 7.64%; scan shift
and the four-state reset check pass; utilization 42.7% (fails, run record "Top level: second
attempt at 56% utilization"). Flat timing across the levels passes in the functional mode
(setup +26.4 ps at SS, hold +13.0, +10.3 and +4.9 ps at SS, TT and FF) and fails hold in the
shift mode (-12.3, -18.6 and -24.9 ps; -75.7, -64.5 and -60.2 ps on the second pass's layout),
on the partitions' own crossings from ``port_clk`` into ``core_clk``: the test clock reaches a
partition's ``core_clk`` pin 25 to 63 ps after its ``port_clk`` pin, which the partition's own
timing takes as zero. The ``port_clk`` pins cannot be delayed further within the insertion
budget, so the remedy lies in the partition, whose shift-mode constraints would have to carry
that difference.

Excerpt of the sign-off run's summary:

::

    PASS  crossings    8 of 8 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  rtl          7 of 7 items passed, 617 s
    PASS  lvs          7 of 7 items passed, 644 s
    PASS  electrical   13 of 13 items passed, 802 s
    PASS  slack        42 of 42 items passed, 805 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  routing      5 of 5 items passed, 1850 s
    PASS  clocks       13 of 13 items passed, 2379 s
    PASS  drc          3 of 3 items passed, 2400 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN fmw_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
