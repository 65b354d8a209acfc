Hand-off: hold buffers by cause
===============================

Run: ``make handoff`` at commit c906726, on the partition's layout of commit d158f10 and the
top's layout of commit 3511cc0. The hold-buffer reports come from the same script as the own
check, run on each level's final DEF with the functional SDC at SS and wires estimated from
placement. Each buffer gets the cause of the worst hold path through it, and every report prints
the rule ahead of its table.

From ``build/handoff/fmw_port/hold_buffers.rpt``::

    cause       buffers    count %   area um2   area %
    crossing       2145      11.21     190.81     5.41
    macro             0       0.00       0.00     0.00
    scan            826       4.32      48.74     1.38
    other             0       0.00       0.00     0.00
    total          2971      15.53     239.55     6.80
    standard cells: 19131, 3524.06 um2 (fill, taps and blocks left out)
    hold buffers: PASS (6.80% of the standard-cell area, limit 8%)

From ``build/handoff/fmw_top/hold_buffers.rpt``::

    cause       buffers    count %   area um2   area %
    crossing       3350       5.02     257.75     2.46
    macro             0       0.00       0.00     0.00
    scan           3374       5.05     203.17     1.94
    other           361       0.54      26.32     0.25
    total          7085      10.61     487.23     4.65
    standard cells: 66766, 10479.59 um2 (fill, taps and blocks left out)
    hold buffers: PASS (4.65% of the standard-cell area, limit 10%)

============================ =============== ===============
Figure                       fmw_port        fmw_top
============================ =============== ===============
hold buffers                 2,971           7,085
share of the cell count      15.53%          10.61%
share of the cell area       6.80%           4.65%
domain crossing              5.41%           2.46%
macro                        0               0
scan chain                   1.38%           1.94%
other                        0               0.25%
limit                        8%              10%
============================ =============== ===============

The area shares equal those of the own checks on the same layouts ("Targets and results"). The
partition has no partition pins and no hold check between its clocks, so its crossing buffers
are those whose worst path ends at or starts from a port. The top's 361 buffers under "other"
sit on paths between registers of one clock, or on no hold path at all.

Not checked here: the causes rest on estimated wires, not on the SPEF, so a buffer whose worst
path changes with extraction can move between causes (the total does not change). Only the
functional mode is searched, so a buffer that the repair placed for a shift-mode path is counted
under the cause of its worst functional path.
