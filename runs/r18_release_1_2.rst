Release 1.2 run
===============

Runs, each ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff doc-pictures`` from a
clean checkout with an empty build folder, with eight flow threads:

1. First pass, commit 545972c: 64.4 minutes and 5.7 minutes. The partition signed off; the top
   failed sign-off's clock check on one leaf of the strip's clock branch. Commits 4286a4c and
   4ac14d6 mend it.
2. Release run, commit 4ac14d6, on a new build machine of the same kind: 68.9 minutes and
   6.8 minutes, with ``make signoff`` ending with exit status 0. Its figures are in
   ``runs/signoff.csv``, and the layout pictures in ``doc/images/`` are its own.

What changed since release 1.1 (commit c0ae494): the top's default floorplan is the word-pair
row at 56% with the strip's own clock branch (run records "Top level: fourth attempt at 56%
utilization" and "Top level: fifth attempt at 56% utilization"), and the top's ECO sizes a strip
leaf buffer as a BUFx16f where its registers see more than 60 ps of clock slew at SS. The RTL,
the constraints, the testbench and the partition's scripts are those of release 1.1, and the
partition's layout and figures came out the same as in the release 1.1 run.

First pass: clock slew at one strip leaf
----------------------------------------

::

    SIGNOFF PASS fmw_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fmw_top: clocks failed
            fail slew/func/TT: 93.59 ps (at most 60), 8 pins of strip_leaf_buffer18's registers
            fail slew/shift/TT: 93.59 ps (at most 60), the same pins

Every other check of the top passed, and every own check of the partition; the top's own checks
were not run on that layout. The strip's clock buffers are kept out of timing repair, which would
undo the branch's balance, so nothing in the flow bounded their slew; leaf buffer 18 (a BUFx4f
chosen by the ECO's flavor balancing) drove its eight registers over a long routed net, and its
registers saw 98.1 ps at SS in the flow.

Commit 4286a4c sized every strip buffer whose loads saw over 60 ps at SS as a BUFx16f and routed
their nets again. That sized a gate copy's buffer too, and its ICGx1 then drove the larger input:
those registers came at 423.9 ps and missed hold by 11.9 ps in the flow's final timing. Commit
4ac14d6 sizes only the leaf buffers that drive registers, where sign-off judges the slew. On the
same routed layout only leaf buffer 18 changed, and sign-off's clock check then read 50.4 ps at
worst, at a register outside the strip. The larger buffer found no free place within 12 rows of
the old one, and legalization moved it 60.0 um (a warning in the ECO's log); its registers' slew
and arrival are within the limits on the routed layout, but nothing in the ECO bounds such a
move.

Verdicts of the release run
---------------------------

::

    SIGNOFF PASS fmw_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fmw_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
            fail bench_drain_mputs_per_s: 855.2 (at least 1040) [open: ...]
    utilization at start: PASS (56.72%, target at least 56%)
    hold buffers: PASS (3.20% of the standard-cell area, limit 10%)

Every own check passes at both levels. The die-area goal passes (52,667 um² against 53,200), so
the only open item is the scattered-store throughput.

Figures
-------

Sign-off figures from each level's run, own-check figures from ``make own-checks`` on the same
layouts; release 1.1 from its release run (run record "Release 1.1 run").

==================================== ================ ================ ================ ================
Figure                               fmw_port 1.1     fmw_port 1.2     fmw_top 1.1      fmw_top 1.2
==================================== ================ ================ ================ ================
setup, SS (sign-off)                 +6.5 ps          +6.5 ps          +43.1 ps         +8.3 ps
hold, worst of SS/TT/FF, both modes  +1.0 ps          +1.0 ps          +4.1 ps          +4.3 ps
hold buffers (own check)             6.83%            6.83%            4.43%            3.20%
IR drop VDD / VSS                    0.24 / 0.26%     0.24 / 0.26%     1.46 / 1.69%     1.37 / 1.29%
core_clk insertion, own registers    271.5 ps         271.5 ps         348.5 ps         344.1 ps
core_clk skew, own registers         12.2 ps          12.2 ps          49.1 ps          40.4 ps
skew across the levels               n/a              n/a              75.2 ps          72.0 ps
into the partitions                  n/a              n/a              374.5 ps         375.7 ps
SRAM clock lead                      n/a              n/a              46.8 to 58.1 ps  45.4 to 55.4 ps
clock slew at TT (sign-off)          n/a              n/a              n/a              50.4 ps
SLVT share                           0.66%            0.66%            6.99%            7.70%
utilization at start / final         63.67 / 69.61%   63.67 / 69.61%   42.86 / 42.52%   56.72 / 57.66%
die area                             5,374.2 um²      5,374.2 um²      62,572 um²       52,667 um²
placed standard cells                19,035           19,035           65,798           67,141
standard-cell area                   3,511.4 um²      3,511.4 um²      10,402.6 um²     10,554.2 um²
flat timing, func SS setup           +1.9 ps          +1.9 ps          +31.9 ps         +12.2 ps
flat timing, hold FF                 +2.0 ps          +2.0 ps          +4.1 ps          +4.1 ps
power (sign-off workload)            5.12 mW          5.12 mW          259.8 mW         260.5 mW
==================================== ================ ================ ================ ================

The die is 447.39 x 117.72 um (139.86 um tall in 1.1). The top's standard-cell area grew by
152 um² (1.5%): the strip's clock branch, the gate copies and more repair in the denser die. The
top's setup fell from +43.1 to +8.3 ps; its worst path runs from the window table's limit
registers to the directory's I2 stage (``u_regs.win_limit[106]`` to
``u_pipe.u_directory.i2_valid``), which in the word-pair row cross the band. The worst IR drop
now lies at a tag SRAM of the directory (267.8, 100.6 um), 9.6 mV.

The flow's final timing read the top at setup +12.9 ps and hold +5.9 ps, sign-off at +8.3 and
+4.3 ps: at the top the flow's figure is the optimistic one, by 4.6 ps of setup and 1.6 ps of
hold. After the run, the place-and-route tool timed sign-off's two worst paths on the final
database once with the flow's parasitics and once with those that sign-off extracted (its SS and
FF files), all else the same:

* setup, ``u_regs.win_limit[106]`` to ``u_pipe.u_directory.i2_valid``, SS: +12.9 ps with the
  flow's parasitics, +5.7 ps with sign-off's (sign-off's own timer: +8.3 ps). The difference lies
  in the long nets of the data path, the rebuffer chain that crosses the band: sign-off's
  extraction reads 1 to 3% more capacitance on them and 0.6 to 2.0 ps more delay a stage.
* hold, ``u_regs.win_base[99]`` to the scan input of ``u_regs.irq_status[0]``, FF: +9.8 ps with the
  flow's parasitics, +4.4 ps with sign-off's. The capturing register hangs on the strip's clock
  branch, whose chain stages of up to 55 um read 0.6 to 2.0 ps more delay each with sign-off's
  parasitics, so the capture clock comes 6.1 ps later, against 2.0 ps for the launch clock.

So on long wires the flow's extraction reads less delay than sign-off's, where on the
partition's short wires it read 9.7% more capacitance (run record "Partition hold: the flow
against sign-off"). The top's ECO works on the flow's extraction for both sides and its 10 ps
setup margin covers the setup difference; no margin covers hold. Taking the top's early and late
sides from OpenROAD's extraction, as the partition does for its early side, was not tried in this
run, since it would move the strip leaves' flavors, which the ECO chooses on extracted wires.

The own clock check measures on the flow's parasitics. Run again on the same layout with
sign-off's SS parasitics for the top (the partitions' own as before), it read the top's insertion
at 346.5 ps (344.1 on the flow's), its skew 43.0 ps (40.4), the skew across the levels 76.1 ps
(72.0), 379.6 ps into the partitions (375.7) and the SRAM lead 42.6 to 55.5 ps (45.4 to 55.4):
every limit still holds, with 3.5 ps left on the insertion.

Not checked
-----------

The top's DRC ran on 108 of the die's 540 windows, which the command chose. The RTL check rests
70 of 49,667 compare points on 20,000 random cycles, and four of the mutants survive, as in
release 1.1 (the testbench is locked). The first pass's top was not taken through the own checks.
