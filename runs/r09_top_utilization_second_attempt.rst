Top level: second attempt at 56% utilization
============================================

Runs: the top's flow through the clock trees and global route on the RTL of commit b4e455e,
floorplans varied in ``flow/fmw_top/setup.tcl`` from commit b352c22, judged at placement and
global route. No attempt went through detailed routing or sign-off. Figures are from the global
router's report; "placed GR" is a global route of the placed database without trees or repair,
used as a quick screen.

With 0.56 and nothing else, the placed layout reads 56.2%. The overflow is on the horizontal
layers (M2, M4 and M6 hold 61,190 of 64,300 overflow tracks), in the band between the
partitions' north edges and the SRAM row, from x = 125 to 350 um. At 56% that band is 21.4 um
tall, against 40.3 um at 44%. 2,725 nets cross the line x = 225 um on M2, M4 and M6:

============================================================ =========
Nets across the middle of the die                             Count
============================================================ =========
SRAM read data into the line store's victim registers         about 600
valid and tag macro outputs                                   about 240
victim registers to the pool entries                          223
select and head-select trees into ``u_pool.beat_data``        466
``beat_data`` to the link beats                               about 280
============================================================ =========

Exactly 512 link bits cross the middle however the pool is spread, because rails 0 and 1 are
west of it and rails 2 and 3 east, and about 512 SRAM read bits cross as well, because every
data word has one macro in each half. With the directory's wiring that is about 1,400
crossings against roughly 1,450 tracks under the tags, so no placement of the pool relieves it.

=== ================================================ ======= ========================================== ==========
Run Change                                           Util.   Global route                               Verdict
=== ================================================ ======= ========================================== ==========
A0  0.56 only                                        56.2%   27% of the die over 100%, peak 166%,       fails
                                                             712 edges short; core_clk -428 ps
A1  partition lift and side margin 2.16 um           54.7%   peak 402% under the partitions             rejected
A2  the pool's bit columns as fences                 n/a     placement failed (DPL-0036, GPL-0301)      rejected
A3  the columns seed the first placement only        56.2%   peak 252%, 8,981 edges short               rejected
A4  SRAM center gap 100 um, channels 7 um            56.7%   placed GR peak 164%, 1,067 edges short     best at 56%
A5  routability-driven placement                     56.2%   placed GR peak 194%, 2,301 edges short     no gain
A6  A4 and a 2.7 um link strip                       56.6%   placed GR peak 171%, 967 edges short       no gain
A7  A4 through trees and repair                      56.7%   peak 155%, 278 edges short; check fails;   fails
                                                             core_clk -327 ps, TNS -134 ns
A8  A4 at 0.50                                       50.8%   peak 147%, 0 short; trial route 4.4        fails
                                                             markers a net; core_clk -77 ps
A9  A4 at 0.47                                       46.8%   peak 125%, 0 short; check passes;          routes
                                                             core_clk -8.3 ps, hold -3.5 ps
A10 the first floorplan at 0.47                      46.4%   placed GR peak 138%, 9 edges short         fails
A11 A9 with the denser SRAM grid of commit 3511cc0   47.2%   placed GR peak 138%, 0 short               routes
=== ================================================ ======= ========================================== ==========

To route at 56%, the middle of the die needs about 1.6 times its horizontal tracks, a band of
about 34 um instead of 21.4 um at this width; a wider die makes the band thinner still. Fewer
wires across the middle (the SRAM banks or the pool split by halves) or a routing layer above
M7 would be needed, which are changes of the RTL or of the specification. The wider center gap
of A9 was not taken into the signed layout, since 47% still misses the target and its trees,
routing and sign-off were not run; the layout stays at 42.7%.
