Top level: fifth attempt at 56% utilization
===========================================

Runs: the routed word-pair layout of run W8 (commit c0ae494, setting ``top_floorplan words``)
read again for the clock paths of its latest registers; then nine runs of the top's flow with the
word-pair row, W9a and W9 to W16 below, each from the floorplan through the ECO (W9a, W10 and W11
stopped earlier), on the netlist synthesized from the frozen RTL and the partition views of
release 1.1. W9a to W14 ran on working trees of commit 894bddb with the changes named in the
table, W15 on that of commit 8d1738b with a BUFx4 as the branch's root, and W16 on the
settings of commit 8d1738b, which are the default from commit 545972c. All
ran with eight flow threads but W16, which ran with seven beside another run. Sign-off's
equivalence, RTL, grid, power and IR checks ran on the layout of W9. No run reached the GDS or a
whole sign-off run. The bank halves at 44% were then built again with the scripts of
W15 (the strip's branch is off there): every stage's DEF, the final one included, equals that of
the release 1.1 run byte for byte.

Cause of the late registers in W8
---------------------------------

W8 missed the top's insertion limit (379.0 ps against 350), its skew (91.4 against 80) and the skew
across the levels (111.3 against 100). Its latest registers were pool and link registers in the
band above partition 1, and the tree reached them through the strip under the partitions:

================================== ============= ======== ============ ================
Stage of the clock path            Place (um)    Arrival  Net span     Routed length
                                                 (ps)     (um)         (um)
================================== ============= ======== ============ ================
``clkbuf_3_2_0`` (band)            188.0, 69.3   116.1    39           125
``clkbuf_4_3_0`` (strip)           181.3, 2.6    148.1    74           107
``clkbuf_6_16__f`` (strip)         222.7, 3.4    226.6    39           315
``clkbuf_leaf_57`` (strip)         199.6, 4.2    283.3    0            0
``clkbuf_9_6__f`` (band)           194.3, 69.3   321.8    71           218
``clkbuf_leaf_226`` (band)         187.2, 77.6   351.2    16           32
================================== ============= ======== ============ ================

The tree builder had put the clock pins of the strip (the strip buffers of W8 and 100 gate
copies) into the same clusters as the band's registers, so a branch ran down over partition 1 into
the strip and up again, and its routed nets came out up to eight times their span, with a slew of
126.5 ps at one buffer. On estimated wires the same registers were at 322.3 ps.

Fix: the strip's own clock branch
---------------------------------

The clock stage takes the strip's clock pins (310 register pins and 100 gate copies in W9 to W16)
off the tree before it is built, and hangs them on a branch of their own once the tree's root
delays are set: a root buffer beside the tree's root, a buffer at the top of the partition gap
nearest it, chains down the gap and along the strip to a buffer for each eighth of the die, leaf
buffers of at most 16 register pins, and buffers behind each gate copy. Each leaf then takes
delays until its registers reach the top's register mean, less an allowance for what routing adds
in the strip. The runs differ in how the gate copies hang and drive:

========== ================================================================ ================
Run        Change                                                           Stopped at
========== ================================================================ ================
W9a        the branch's root a BUFx16f at the top of the gap, on the port   detailed route
W9         the root a BUFx4 beside the tree's root; each gate copy behind   ECO
           a leaf buffer, and driving one BUFx8
W10        each gate copy driving a BUFx8 for every 8 of its registers      clock trees
W11        a buffer beside each gate copy, driving those BUFx8              clock trees
W12        gate copies hung on the eighth's buffer, no leaf buffer          ECO
           ahead of them; the strip aimed 12 ps early
W13        gate copies hung ahead of the eighth's buffer; gate buffer BUFx4 ECO
W14        gate buffer BUFx8; the leaf delays in two passes; the ECO        ECO
           chooses the flavors of each leaf's delays and buffer on
           extracted wires
W15        a strip chain buffer every 55 um, not 110 um                     ECO
W16        the branch's root a BUFx12f                                      ECO
========== ================================================================ ================

In W9a the root at the gap made the port's net 19 um longer, and every tree, the partitions' and
pclk's included, came 29 ps later than its aim. W9a also bounded the length of each clock net for
global routing (the router's length bound, which makes such nets go first): its global route was
the same to the last figure with and without the bounds, so they were dropped.

Figures
-------

Clock figures on extracted wires at SS from the flow's final stage (the top's own registers;
the partitions' registers counted through their views), and slack from the flow's final timing
at both corners in both modes:

========== ============= ======== ============ ========== ========= ======== =================
Run        Top insertion Top skew Across       SRAM lead  Setup     Hold     Markers after
           (ps)          (ps)     levels (ps)  (ps)       (ps)      (ps)     the ECO
========== ============= ======== ============ ========== ========= ======== =================
W8         287.5-379.0   91.4     111.3        41.2-52.7  +32.7     +5.2     0
W9         300.4-359.7   59.3     82.4         42.7-55.3  +11.3     +5.3     0
W12        288.5-363.6   75.2     90.7         44.2-55.5  +12.8     +5.3     0
W13        285.8-362.7   76.9     97.6         42.5-55.8  +40.2     +6.2     0
W14        300.2-377.1   77.0     80.3         45.5-52.8  +11.2     +2.1     0
W15        297.5-363.1   65.6     85.6         44.4-54.3  +35.7     +5.1     0
W16        302.9-344.1   41.2     83.6         45.3-55.5  +12.8     +5.3     0
limit      350           80       100          40-60      0         0        0
========== ============= ======== ============ ========== ========= ======== =================

At the clock stage, on estimated wires, W10 had the top's registers at 257.8 to 370.8 ps and W11
at 281.9 to 348.3 ps, with the strip's gated leaves 20 to 65 ps after its other leaves, so both
stopped there. Every run that reached the ECO placed at 56.7% in the 52,667 um² die of the
fourth attempt and routed with no marker.

On the layout of W9, sign-off's checks read:

* equivalence and RTL: pass, the first time on a netlist with the clock gate copies (the RTL
  check with 76 of 49,667 compare points on 20,000 random cycles, the equivalence check with
  scan_en held at 0);
* grid: pass; IR drop 1.51% against the top's 2% share, power 239.1 mW.

What is left, and W16
---------------------

The branch cured the tree's detour: from W9 on, the top's skew and the skew across the levels
stay within their limits in every run that reached the ECO, and the lead of the SRAM clocks within
40 to 60 ps. Up to W15 the top's insertion limit was missed by 9.7 to 27.1 ps, always at
registers of the strip, whose routed wires moved single leaves by -27 to +60 ps against their
estimate:

* W9: the strip's leaves came 12 to 20 ps later than aimed, the rest of the tree 5 ps; one gate
  buffer's routed net reached its registers 80 ps after its input;
* W12, W13: gate copies with the longest chains, the ICGx1 driving a BUFx12f (45 ps), and a BUFx4
  driving two buffers 40 um apart with a 110 ps slew;
* W14: a 110 um chain stage under partition 1 came out at 86 ps with a 173 ps slew, and its leaves
  60 ps late; the ECO's flavors brought the early leaves from -27.1 to -7.9 ps but cannot speed a
  late leaf;
* W15: with a buffer every 55 um the far eighths take five stages, and their leaves came up to
  34 ps late; the BUFx4 at the branch's root took 47 ps to the gap's buffer.

W16 gave the branch a BUFx12f root, so that the whole branch starts earlier and the far leaves
reach the registers' mean with their chains alone. Its leaves ended -8.5 to +24.7 ps from the
registers' mean after the ECO's flavors, and the top's latest register came at 344.1 ps: every
clock figure of the flow met its limit, with 5.9 ps to spare on the insertion. W16 ran with seven
threads; the default of commit 545972c is its settings, and the release run with eight threads
decides it (run record "Release 1.2").

Not tried and not checked
-------------------------

A placement that keeps registers out of the strip, layers set aside for the strip's clock, and
the router's repair of a routed tree were not tried. None of W9 to W16 reached the GDS, so DRC,
LVS and the other layout checks of sign-off and the own checks ran on none of them; the release
run is the first whole run of the word-pair row.
