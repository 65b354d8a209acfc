Release 1.1 run
===============

Runs: ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff doc-pictures`` from a
clean checkout of commit c0ae494 with an empty build folder, on the build machine with eight flow
threads. The first took 77.7 minutes and ended with an error, because the top's own utilization
check fails, as it must while that target is open. Its figures are in ``runs/signoff.csv``.

What changed since release 1.0 (commit 13bef5b): the partition's ECO and final timing take the
early side of timing from OpenROAD's extraction, as sign-off does (run record "Partition hold:
the flow against sign-off"); the place-and-route tool's own commands and options moved into the
tool layer, which changed no output; hold buffers are attributed on the routed layouts at FF in
both modes; the hand-off carries the SDC lines for timing each level from its Liberty views;
the utilization check judges the specification's figure with no tolerance; the top's clock stage
inserts a root delay once its registers are a quarter step early; and the word-pair row of the
fourth attempt at 56% is a setting (run record "Top level: fourth attempt at 56% utilization"),
so the top keeps the bank halves at 44%.

Verdicts
--------

::

    SIGNOFF PASS fmw_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fmw_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
            fail bench_drain_mputs_per_s: 855.2 (at least 1040) [open: ...]
            fail die_area_um2: 62572 (at most 53200) [open: ...]
    utilization at start: FAIL (42.86%, target at least 56%)

Every other own check passes at both levels.

Figures
-------

==================================== ================ ================ ================ ================
Figure                               fmw_port 1.0     fmw_port 1.1     fmw_top 1.0      fmw_top 1.1
==================================== ================ ================ ================ ================
setup, SS (sign-off)                 +6.9 ps          +6.5 ps          +55.7 ps         +43.1 ps
hold, worst of SS/TT/FF, both modes  +0.2 ps          +1.0 ps          +7.2 ps          +4.1 ps
hold buffers (own check)             6.83%            6.83%            4.26%            4.43%
IR drop VDD / VSS                    0.24 / 0.26%     0.24 / 0.26%     1.43 / 1.48%     1.46 / 1.69%
core_clk insertion, own registers    271.6 ps         271.5 ps         329.8 ps         348.5 ps
core_clk skew, own registers         12.2 ps          12.2 ps          32.8 ps          49.1 ps
skew across the levels               n/a              n/a              75.1 ps          75.2 ps
into the partitions                  n/a              n/a              372.2 ps         374.5 ps
SRAM clock lead                      n/a              n/a              43.7 to 55.0 ps  46.8 to 58.1 ps
SLVT share                           0.61%            0.66%            7.54%            6.99%
utilization at start / final         63.67 / 69.60%   63.67 / 69.61%   43.13 / 42.76%   42.86 / 42.52%
die area                             5,374.2 um²      5,374.2 um²      62,330 um²       62,572 um²
flat timing, func SS setup           +2.1 ps          +1.9 ps          +41.5 ps         +31.9 ps
flat timing, hold FF                 +1.8 ps          +2.0 ps          +4.1 ps          +4.1 ps
power (sign-off workload)            5.12 mW          5.12 mW          n/a              259.8 mW
==================================== ================ ================ ================ ================

The partition's hold rose from +0.2 to +1.0 ps because its ECO now pads the link inputs against
the early side that sign-off extracts. The top's synthesized netlist grew by 74 cells with the
partition's new views (46,001 against 45,927), which sized the core 1.1 um taller.

The top's own registers came out at 300.4 to 324.6 ps after the trees, as in release 1.0, but at
299.4 to 348.5 ps on the final layout, 1.5 ps inside the 350 ps insertion limit. The spread grew
in global and detailed routing, as in every run of this session, and the clock's margin on that
limit is the thinnest figure of the release. The VSS drop rose to 1.69% at a load buffer in the
band (162.4, 135.0 um), still within the 2% share.

Not checked
-----------

The top's DRC ran on 126 of the die's 630 windows, which the command chose. The word-pair row was
not taken through this run.
