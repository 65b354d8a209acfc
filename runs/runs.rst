Runs
====

One row for each run of a level that reached a stage worth keeping. Slack is at the slow corner
with 5% OCV and the specification's uncertainties; hold is the worst over SS, TT and FF. A figure
marked "est." rests on estimated parasitics or on ideal clocks. Every figure that involves an SRAM
rests on the macros' typical-only views and is an estimate. The records in this folder give the
cause and the fix of each run that decided something.

========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================
Commit    Level      Stage reached     WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC   Area (um2) Record
========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================
940b0ed   fmw_port   synthesis         met est.   0           n/a        n/a       n/a   2,681      First synthesis
453ffdb   fmw_top    synthesis         +5 est.    0           n/a        n/a       n/a   n/a        First synthesis
06f2e61   fmw_port   placement         +146.7     0           -90.9      n/a       n/a   3,224.5
06f2e61   fmw_top    placement         -391.9     n/a         n/a        n/a       n/a   12,181     Top placement and RTL
49916c7   fmw_top    synthesis         -148.4 est -22,659     n/a        n/a       n/a   n/a        Top placement and RTL
49916c7   fmw_top    placement         -437.4     n/a         n/a        n/a       n/a   n/a        Top placement and RTL
b4e455e   fmw_top    synthesis         -89.5 est. -2,421      n/a        n/a       n/a   n/a        Top placement and RTL
8f9ab79   fmw_port   sign-off          +4.6       0           +1.77      0         0     3,592      Partition routing
d158f10   fmw_port   sign-off (PASS)   +14.1      0           +1.39      0         0     3,524      Partition routing
54c2628   fmw_top    sign-off (FAIL)   +13        n/a         -248       0         1,140 10,106     Top first routed pass
8780543   fmw_top    sign-off (FAIL)   +2.6       0           +4.9       0         0     10,671     Top second routed pass
b352c22   fmw_top    global route      -327       -134,200    -73.2      278 edges n/a   n/a        Top 56% second attempt
3511cc0   fmw_top    sign-off (OPEN)   +13.9      0           +6.1       0         0     10,480     Top clock branches
65409fc   fmw_top    global route      +20.2      0           +6.2       0 edges   n/a   n/a        Top 56% third attempt
a5616e6   fmw_top    detailed route    -34.9 est. n/a         n/a        7,395 trk 2,709 n/a        Top 56% third attempt
13bef5b   fmw_port   sign-off (PASS)   +6.9       0           +0.2       0         0     3,511      Shift window, release run
13bef5b   fmw_top    sign-off (OPEN)   +55.7      0           +7.2       0         0     10,390     Shift window, release run
c1a9623   fmw_port   sign-off timing   +6.5       0           +1.0       0         0     3,511      Partition hold correlation
d94c537   fmw_top    ECO (W1)          +23.7      0           +6.3       0 edges   0     10,517     Top 56% fourth attempt
b5e3703   fmw_top    ECO (W2)          +66.8      0           +6.3       0 edges   0     n/a        Top 56% fourth attempt
0f16544   fmw_top    global route (W3) n/a        n/a         n/a        43 edges  n/a   n/a        Top 56% fourth attempt
9b1141f   fmw_top    global route (W4) n/a        n/a         n/a        43 edges  n/a   n/a        Top 56% fourth attempt
33c595c   fmw_top    ECO (W5)          +1.6       n/a         +7.0       0 edges   0     n/a        Top 56% fourth attempt
811019b   fmw_top    ECO (W6)          -1.5       n/a         +5.2       0 edges   0     n/a        Top 56% fourth attempt
811019b   fmw_top    ECO (W7)          +14.4      n/a         +5.3       0 edges   0     n/a        Top 56% fourth attempt
c0ae494   fmw_top    ECO (W8, words)   +32.7      0           +5.2       0 edges   0     10,378     Top 56% fourth attempt
c0ae494   fmw_port   sign-off (PASS)   +6.5       0           +1.0       0         0     3,511      Release 1.1 run
c0ae494   fmw_top    sign-off (OPEN)   +43.1      0           +4.1       0         0     10,403     Release 1.1 run
894bddb   fmw_top    ECO (W9)          +11.3      0           +5.3       0 edges   0     n/a        Top 56% fifth attempt
894bddb   fmw_top    clock trees (W10) n/a        n/a         n/a        n/a       n/a   n/a        Top 56% fifth attempt
894bddb   fmw_top    clock trees (W11) n/a        n/a         n/a        n/a       n/a   n/a        Top 56% fifth attempt
894bddb   fmw_top    ECO (W12)         +12.8      0           +5.3       0 edges   0     n/a        Top 56% fifth attempt
894bddb   fmw_top    ECO (W13)         +40.2      0           +6.2       0 edges   0     n/a        Top 56% fifth attempt
894bddb   fmw_top    ECO (W14)         +11.2      0           +2.1       0 edges   0     n/a        Top 56% fifth attempt
8d1738b   fmw_top    ECO (W15)         +35.7      0           +5.1       0 edges   0     n/a        Top 56% fifth attempt
8d1738b   fmw_top    ECO (W16)         +12.8      0           +5.3       0 edges   0     n/a        Top 56% fifth attempt
545972c   fmw_port   sign-off (PASS)   +6.5       0           +1.0       0         0     3,511      Release 1.2 run
545972c   fmw_top    sign-off (FAIL)   +8.3       0           +1.3       0         0     10,554     Release 1.2 run
4ac14d6   fmw_port   sign-off (PASS)   +6.5       0           +1.0       0         0     3,511      Release 1.2 run
4ac14d6   fmw_top    sign-off (OPEN)   +8.3       0           +4.3       0         0     10,554     Release 1.2 run
dev E3    ECO top    sign-off (FAIL)   -136.7     n/a         n/a        n/a       0     n/a        Release 1.3 ECO
dev E6    ECO top    sign-off (FAIL)   +6.9       0           +4.4       n/a       0     10,560     Release 1.3 ECO
dev E13   ECO top    sign-off timing   met        0           n/a        n/a       n/a   n/a        Release 1.3 ECO
dev E15   ECO top    sign-off timing   met        0           n/a        n/a       n/a   n/a        Release 1.3 ECO
b082903   fmw_port   sign-off (PASS)   +6.5       0           +1.0       0         0     3,511      Release 1.3 ECO
b082903   fmw_top    sign-off (OPEN)   +8.3       0           +4.3       0         0     10,554     Release 1.3 ECO
b082903   ECO top    sign-off (OPEN)   +3.6       0           +4.4       0         0     10,579     Release 1.3 ECO
56068a8   fmw_port   sign-off (PASS)   +6.5       0           +1.0       0         0     3,511      Releases 1.4 and 1.5
56068a8   spare top  sign-off (OPEN)   +2.9       0           +4.6       0         0     10,677     Releases 1.4 and 1.5
dev M     metal top  sign-off (FAIL)   +0.1       0           +4.6       0         0     10,677     Releases 1.4 and 1.5
a8439ec   fmw_port   sign-off (PASS)   +6.5       0           +1.0       0         0     3,511      Releases 1.4 and 1.5
a8439ec   spare top  sign-off (OPEN)   +2.9       0           +4.6       0         0     10,677     Releases 1.4 and 1.5
a8439ec   metal top  sign-off (OPEN)   +0.1       0           +4.6       0         0     10,677     Releases 1.4 and 1.5
========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================

Area is the standard-cell area, with the SRAMs and the partitions left out. Rows "dev E3" to
"dev E15" are development runs of release 1.3's ECO stage on working copies between commits
9518c68 and b082903, each on release 1.2's routed top; the record "Release 1.3: the rail enables
as an ECO on release 1.2" gives what each changed.

The rows of commit 56068a8 come from a release run whose own checks of the spare top failed on the
flow's extraction of its DEF (exit 2). Row "dev M" is a development run of the metal top's sign-off
on a copy of that run's build with the flow of commit 34f4fce: it failed equivalence, and the
levels and record checks of a run without the partition's own run and without a record. The record
"Releases 1.4 and 1.5: spare cells and the even rail spread" gives both, and the release run of
commit a8439ec.

Release 2.0 lays both levels out anew from RTL, so its rows follow on from release 1.2's flow. Rows
"base0" to "top3" are development runs of the record "Release 2.0: a new base with the rail changes
in the RTL, gated SRAM clocks and spares in both levels", each from a commit of main with the
changes that the record names; the last two rows are its release run.

========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================
Commit    Level      Stage reached     WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC   Area (um2) Record
========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================
f93931b   fmw_top    detailed route    n/a        n/a         n/a        8490 edge ~240  n/a        Release 2.0 (base0)
e9df66e   fmw_top    sign-off (dev)    +50.0      0           +5.4       0         0     10,584     Release 2.0 (base1)
d3226b9   fmw_top    ECO (base2)       +41.9 flow 0           n/a        0         0     n/a        Release 2.0 (base2)
5c05363   fmw_port   sign-off timing   +5.6       0           +0.47      0         0     n/a        Release 2.0 (port4)
1f1b190   fmw_top    sign-off (dev)    +30.8      0           +4.6       0         0     10,579     Release 2.0 (top3)
e889194   fmw_port   sign-off (PASS)   +5.6       0           +0.47      0         0     3,596      Release 2.0 run
e889194   fmw_top    sign-off (OPEN)   +14.6      0           +5.9       0         0     10,741     Release 2.0 run
========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================

"b1t" to "b11" are development runs of the record "Release 3.0: a fast grade at 1.1875 GHz on one
layout per level", all at 842.1 ps, each from the working tree of main at the commit named; WNS
is the flow's final figure unless the stage reads sign-off. The last four rows are its release run.

========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================
Commit    Level      Stage reached     WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC   Area (um2) Record
========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================
d0548f5   fmw_top    ECO (b1t)         +49.5      0           n/a        0         0     n/a        Release 3.0 (b1t)
8f2be85   fmw_port   sign-off (dev)    +121.9     0           +4.1       0         0     3,567      Release 3.0 (b1)
8f2be85   fmw_top    sign-off timing   met        0           met        0         0     n/a        Release 3.0 (b1)
b47a158   fmw_port   final (b2)        +15.0      0           +4.2       0         0     n/a        Release 3.0 (b2)
6dd67b6   fmw_top    sign-off timing   +0.9       0           -3.1       0         0     n/a        Release 3.0 (b4)
c00056b   fmw_port   final (b6)        +79.0      0           +8.1       0         0     n/a        Release 3.0 (b6)
fb22f8e   fmw_top    sign-off timing   +1.5       0           +3.5       0         0     n/a        Release 3.0 (b7)
d2f539f   fmw_top    ECO (b8)          +11.3      0           n/a        0         0     n/a        Release 3.0 (b8)
6db69f4   fmw_top    ECO (b10)         n/a        n/a         n/a        0         0     n/a        Release 3.0 (b10)
4ac6bff   fmw_top    ECO (b11)         +26.6      0           n/a        0         0     n/a        Release 3.0 (b11)
4ac6bff   fmw_port   sign-off (PASS)   +38.2      0           +8.1       0         0     3,493      Release 3.0 run (941 ps)
4ac6bff   fmw_port   sign-off (PASS)   +38.2      0           +8.1       0         0     3,493      Release 3.0 run (842.1)
4ac6bff   fmw_top    sign-off (OPEN)   +66.4      0           +3.1       0         0     10,567     Release 3.0 run (941 ps)
4ac6bff   fmw_top    sign-off (OPEN)   +29.6      0           +3.1       0         0     10,567     Release 3.0 run (842.1)
ee1f576   fmw_top    sign-off timing   met        0           -0.1       0         0     n/a        Release 3.1 (first layout)
767c235   fmw_top    sign-off timing   met        0           met        0         0     n/a        Release 3.1 (ECO hold step)
6711723   fmw_port   sign-off (PASS)   +152.9     0           +9.2       0         0     3,468      Release 3.1 run (941 ps)
6711723   fmw_port   sign-off (PASS)   +128.8     0           +9.2       0         0     3,468      Release 3.1 run (842.1)
6711723   fmw_top    sign-off (FAIL)   n/a        0           -0.3       0         0     10,596     Release 3.1 run (hold)
3347963   fmw_top    sign-off (OPEN)   +116.5     0           +2.0       0         0     10,596     Release 3.1 run (941 ps)
3347963   fmw_top    sign-off (OPEN)   +36.5      0           +2.0       0         0     10,596     Release 3.1 run (842.1)
77b2548   fmw_port   sign-off (PASS)   +152.9     0           +9.2       0         0     3,468      Release 3.2 run (941 ps)
77b2548   fmw_port   sign-off (PASS)   +128.8     0           +9.2       0         0     3,468      Release 3.2 run (842.1)
77b2548   fmw_top    sign-off (OPEN)   +116.5     0           +2.0       0         0     10,596     Release 3.2 run (941 ps)
77b2548   fmw_top    sign-off (OPEN)   +36.5      0           +2.0       0         0     10,596     Release 3.2 run (842.1)
========= ========== ================= ========== =========== ========== ========= ===== ========== ==========================
