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
