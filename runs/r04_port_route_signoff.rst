Partition routing and sign-off
==============================

Runs: ``make fmw_port-final fmw_port-views`` and the whole sign-off of ``fmw_port``, first at
commit 8f9ab79, then after the hold-repair change at commit d158f10.

First pass (8f9ab79). Routing on M2 to M6 with M1 for pin access left no router violation, and
the sign-off command passed 25 checks, including slack in both modes at SS, TT and FF. Three
things decided the next steps:

* In the shift mode one 10 ns clock drives both trees, and the ``port_clk`` tree was about 90 ps
  shorter than the ``core_clk`` tree, so setup at SS failed by 17 ps on paths between them. The
  tree stage now adds BUFx4 cells at the ``port_clk`` root until both trees match (251.2 and
  252.8 ps at SS). The functional budgets count from each clock's own mean and did not move.
* Gate-level simulation failed from the all-ones start state: the testbench's resets began low
  with no falling edge, so the reset synchronizers stayed deasserted and the directory's
  assertions ran on an unreset state. The testbench now drops the resets at 0.05 ns.
* Hold buffers took 8.54% of the cell area against 8%.

The hold buffers came mostly from margins, not from misses. The global-route stage repaired
every scan hop to 5 ps of hold slack with BUFx2 cells, and the final extracted wires left those
endpoints a median 18.3 ps of slack::

    FIGURE hold_buffer_crossing_pct 5.33
    FIGURE hold_buffer_scan_pct 3.20
    FIGURE hold_buffer_pct 8.54
    hold buffers: FAIL (8.54% of the standard-cell area, target 8%)

The global-route repair now mends only real misses (margin 0) with the HB delay cells allowed,
and the routed margin is 3 ps, which covers the 1.5 ps by which the flow read hold better than
sign-off.

============================ =============== ===============
Figure                       8f9ab79         d158f10
============================ =============== ===============
hold buffers                 3,856           2,971
hold buffers, share of area  8.54%           6.80%
scan-chain share             3.20%           1.38%
setup slack (sign-off)       +4.6 ps         +14.1 ps
hold slack, func FF          +1.77 ps        +1.39 ps
hold slack, shift FF         +2.2 ps         +2.0 ps
cell area                    3,592 um2       3,524 um2
cells placed                 20,016          19,131
router violations            0               0
IR drop                      0.25%
============================ =============== ===============

The whole run on the layout of d158f10 gives::

    PASS  slack        36 of 36 items passed, 272 s
    PASS  drc          3 of 3 items passed, 557 s
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmw_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Not covered by this run: the partition's timing inside the top (flat timing) and its views' use
at the top, which come with the top's layout. The hold slack left at the fast corner is thin
(1.39 ps), so a later layout that moves the extraction gap needs the routed margin raised again.
The SRAM models are typical-only, but the partition holds no SRAM, so none of its figures rests
on them.
