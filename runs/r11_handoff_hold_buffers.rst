Hand-off: hold buffers by cause
===============================

Run: ``make handoff`` after the release run's ``make signoff`` from a clean checkout of commit
13bef5b, on the layouts of both levels built in that run. The hold-buffer reports come from the
same script as the own check, run on each level's final DEF with the functional SDC at SS and wires estimated from
placement. Each buffer gets the cause of the worst hold path through it, and every report prints
the rule ahead of its table.

From ``build/handoff/fmw_port/hold_buffers.rpt``::

    cause       buffers    count %   area um2   area %
    crossing       2236      11.75     197.47     5.62
    macro             0       0.00       0.00     0.00
    scan            635       3.34      38.88     1.11
    other            36       0.19       3.30     0.09
    total          2907      15.28     239.65     6.83
    standard cells: 19026, 3510.72 um2 (fill, taps and blocks left out)
    hold buffers: PASS (6.83% of the standard-cell area, limit 8%)

From ``build/handoff/fmw_top/hold_buffers.rpt``::

    cause       buffers    count %   area um2   area %
    crossing       2055       3.12     171.34     1.65
    macro             0       0.00       0.00     0.00
    scan           4307       6.54     253.12     2.44
    other           290       0.44      17.64     0.17
    total          6652      10.11     442.11     4.26
    standard cells: 65815, 10389.82 um2 (fill, taps and blocks left out)
    hold buffers: PASS (4.26% of the standard-cell area, limit 10%)

============================ =============== ===============
Figure                       fmw_port        fmw_top
============================ =============== ===============
hold buffers                 2,907           6,652
share of the cell count      15.28%          10.11%
share of the cell area       6.83%           4.26%
domain crossing              5.62%           1.65%
macro                        0               0
scan chain                   1.11%           2.44%
other                        0.09%           0.17%
limit                        8%              10%
============================ =============== ===============

The area shares equal those of the own checks on the same layouts ("Targets and results"). The
partition has no partition pins and no hold check between its clocks, so its crossing buffers
are those whose worst path ends at or starts from a port. The top's 290 buffers (and the partition's 36) under "other"
sit on paths between registers of one clock, or on no hold path at all.

Not checked here: the causes rest on estimated wires, not on the SPEF, so a buffer whose worst
path changes with extraction can move between causes (the total does not change). Only the
functional mode is searched, so a buffer that the repair placed for a shift-mode path is counted
under the cause of its worst functional path.

Attribution on routed wires
---------------------------

The split above was read at the wrong corner, on the wrong wires and in one mode only. Hold is
repaired and signed at FF on extracted wires, and scan-chain hold is a matter of the shift mode.
The script now reads each level's final DEF with its SPEF and the FF libraries (the partition's fast
view at the top), and times the functional SDC (as the repair reads it, with ``scan_en`` free)
and the shift SDC in two sessions side by side. The SDCs take their port budgets from the clock
arrivals in the session, and that lookup fails on the paths of a mode read before, so the modes
can't share a session. Each buffer takes the cause of the mode whose worst hold path through it
has the lower slack.

The shift mode first showed far fewer paths than expected. openroad stops the clock at an ICG
whose SE pin is held at 1, so with the shift SDC as written 4,136 of the partition's 5,290
register clock pins and 8,442 of the top's 14,461 had no clock. We hold the ICGs' SE pins at 0
before the SDC is read, which passes the clock the same way, and then no register is left
without a clock at either level.

The figures come from the layouts of the release run of commit 13bef5b, copied from that build,
with ``make own-hold-buffers`` and the hand-off report rule of both levels. From
``build/handoff/fmw_top/hold_buffers.rpt``::

    cause       buffers    count %   area um2   area %
    crossing       2055       3.12     171.34     1.65
    macro             0       0.00       0.00     0.00
    scan           4305       6.54     253.01     2.44
    other           292       0.44      17.76     0.17
    total          6652      10.11     442.11     4.26
    standard cells: 65815, 10389.82 um2 (fill, taps and blocks left out)
    note: worst path of each buffer by mode, func 5866, shift 786, none 0
    hold buffers: PASS (4.26% of the standard-cell area, limit 10%)

The partition's report reads exactly as before, with the worst path of 1,801 buffers in the
functional mode and of 1,106 in the shift mode.

========================== ===================== ===================== ===================== =====================
Figure                     fmw_port before       fmw_port after        fmw_top before        fmw_top after
========================== ===================== ===================== ===================== =====================
hold buffers               2,907                 2,907                 6,652                 6,652
share of the cell area     6.83%                 6.83%                 4.26%                 4.26%
domain crossing            2,236, 5.62%          2,236, 5.62%          2,055, 1.65%          2,055, 1.65%
macro                      0                     0                     0                     0
scan chain                 635, 1.11%            635, 1.11%            4,307, 2.44%          4,305, 2.44%
other                      36, 0.09%             36, 0.09%             290, 0.17%            292, 0.17%
worst path in shift mode   not searched          1,106                 not searched          786
========================== ===================== ===================== ===================== =====================

The totals did not move, since buffers and cells are counted as before. No buffer has a
different cause in the two modes, because the rule looks only at where the path ends and starts,
and a buffer's worst path ends at the same kind of pin in either mode. The two buffers that
moved from scan to other at the top moved with the corner and the extracted wires. The top's 40
buffers with no functional hold path have one in the shift mode, under other.

The check took 5 min 23 s at the top (the hand-off rule 5 min 19 s), against a limit of 1,200 s,
with 2.6 GB in each session. The partition takes 45 s. We saw it fail once on each bad input on
the partition's layout: a limit of 1% (``hold buffers: FAIL``), a missing SPEF, a SPEF cut inside
a net (a syntax error) and one cut between nets (7,758 driven nets without parasitics), and a
15 s time limit. Not checked: the clock-tree check also runs openroad in the shift mode and
would meet the same ICG behavior, but the shift SDCs set no clock-path slew limit, so it measures
nothing there today.
