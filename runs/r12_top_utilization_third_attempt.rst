Top level: third attempt at 56% utilization
===========================================

Runs: the top's flow from the floorplan through the clock trees and global route, on the netlist
synthesized from the frozen RTL (45,937 cells) and the partition's current views, with four
threads. The floorplans are settings of ``flow/fmw_top/setup.tcl`` from commit fe1e7bb on, and
the one kept is the default of commit 837682d, with the clock gate copies of commit 65409fc.
Each candidate was first screened by a global route of its placed layout ("placed GR", without
trees or repair), and the promising ones went on through the trees and the route stage's global
route and repair. The route stage was run from a copy of its script that stops after the global
route reports and prints the router's per-layer table. No run went through detailed routing, the
ECO or sign-off.

The second attempt kept bank 0 in the west half of the SRAM row and bank 1 in the east half.
Every pair of beat bits (bits j and j + 256 of a line, which leave in the same bit of the two data
beats) then takes read data from both halves and feeds all four rails, so at least four of its
wires cross the middle of the die wherever its logic is placed. That is about 1,024 wires for
the line alone, before the header beat and the write bus (128 data and 16 byte-mask nets shared
by all 16 data macros). Two topologies avoid the read data across the middle:

* banks at the ends: each bank at its own end of the row, with two tags on its inner side, and the
  middle of the die free of macros. The read data then crosses the cuts between each end and
  the middle instead, where the macros leave only the band under them.
* word pairs: both banks' macros of a data word face one channel, and words w and w + 4 stand
  side by side. The victim capture of a beat bit pair then sits under its own four macros, and
  only the beats to the two far rails cross the middle, about 512 wires plus the header and the
  write bus.

Neither needs a change of the RTL.

Crossings
---------

The counts come from ``scripts/cut_crossings.py`` on each placed layout (cuts 150, 185, 224,
265 and 300 um, ``--reach 10``). A net crosses a cut when its pins lie on both sides, and a track
counts when no macro blocks its layer within 10 um of the cut. Tracks are those of M2, M4 and M6
after the flow's layer adjustments. The middle of the die is at x = 224 um, inside the center
gap, where a cut has about 3,300 tracks. The other cuts pass through the SRAM row, with about
2,100 to 2,400 tracks.

==== =============================================== ====== ====== ======== ====== ======
Run  Floorplan                                       150    185    224      265    300
==== =============================================== ====== ====== ======== ====== ======
B0   bank halves at 44% (the signed floorplan)       1,785  2,303  2,500    2,131  1,870
B1   bank halves at 56%                              1,909  2,321  2,754    2,133  1,960
B2   banks at the ends                               2,259  2,589  2,665    2,613  2,288
B3   word pairs, words 1 5 4 0 west                  1,891  2,065  2,317    1,781  1,632
B4   word pairs, words 2 6 4 0 west                  1,404  1,625  1,994    1,486  1,379
B5   B4 with an 80 um center gap                     1,715  1,767  1,955    1,606  1,469
B6   B5 with the placement growth 0.15               1,687  1,770  1,922    1,591  1,433
==== =============================================== ====== ====== ======== ====== ======

As a share of the tracks, the worst cut is 70% for B0, 99% for B1, 111% for B2 (under the tags on
the east end's inner side), 87% for B3 and 69 to 82% for B4 to B6. At the middle of B1 the line
store drives 882 of the crossing nets and the pool 1,115. In B6 the line store drives 131 and the
pool 849. The rest are the directory, the partitions' outputs and the top's glue logic.

B3 placed words 0 and 1 in the west half. Those words carry the 126 bits of the header beat, so
the pool's header registers and their beats to the four rails crowded the west side (87% at
150 and 185 um, 75% east). Moving word 1 with word 5 to the east half (B4) balanced the two
sides and cut the overflow of the placed GR by 96%.

Results
-------

Utilization is ``scripts/utilization.py`` on the placed layout. Overflow is the router's figure
above the adjusted capacity, in tracks. "Short" counts the gcell edges left without a free track,
which is what the route stage's check before detailed routing fails on.

=== ========= ========= ======================================================== ===== ====
Run Util. (%) Die (um²) Placed GR overflow (M2 / M3 / M4 / M5 / M6 / M7, total)  Short Peak
=== ========= ========= ======================================================== ===== ====
B1  55.96     54,116    37,036 / 2,140 / 17,201 / 1,550 / 33,705 / 1,565, 93,197 7,587 225%
B2  56.47     54,116    35,162 / 9,728 / 15,720 / 3,875 / 27,887 / 4,285, 96,657 2,437 196%
B3  54.31     54,116    18,590 in all (per-layer table not printed)              0     135%
B4  53.78     54,116    271 / 0 / 230 / 0 / 240 / 0, 741                         0     117%
B5  53.83     54,116    100 / 77 / 99 / 18 / 135 / 31, 460                       0     115%
=== ========= ========= ======================================================== ===== ====

B1 and B2 fail already at placement and were not run further, so neither they nor B4 have a
setup figure at global route. B4 and B5 read 53.8% because the floorplan still sized the core with
the placement growth of the bank halves (0.22). The word pairs need fewer repair buffers on long
wires, and B5 measured 0.15, which B6 takes.

After the clock trees, repair at global route and the incremental route:

=== ========= ========= ================================================ ===== ==== ======== ========
Run Util. (%) Die (um²) Overflow (M2 / M3 / M4 / M5 / M6 / M7, total)    Short Peak WNS      Skew
=== ========= ========= ================================================ ===== ==== ======== ========
B0  42.95     62,572    1,135 / 201 / 682 / 139 / 1,943 / 119, 4,219     0     124% -48.5 ps 63.1 ps
B3  54.31     54,116    9,287 / 456 / 4,191 / 247 / 11,326 / 237, 25,744 0     143% -10.1 ps 87.8 ps
B5  53.83     54,116    344 / 104 / 330 / 44 / 585 / 45, 1,452           0     125% +3.5 ps  97.3 ps
B6  55.51     53,150    1,006 / 237 / 667 / 66 / 929 / 91, 2,996         0     135% +15.7 ps 100.0 ps
B7  55.28     53,150    1,295 / 167 / 1,110 / 76 / 2,938 / 77, 5,663     0     138% +15.4 ps 86.0 ps
B6g 55.51     53,150    688 / 216 / 306 / 44 / 406 / 102, 1,762          0     136% +20.2 ps 66.8 ps
=== ========= ========= ================================================ ===== ==== ======== ========

B6g is B6 with the clock gate copies described below. WNS is the slow corner's worst
``core_clk`` path in the functional mode. Hold is met at every corner in both modes in all six
runs (worst +1.4 ps in B6, +6.2 ps in B6g, +7.7 ps in B0). Skew is that of the top's own
``core_clk`` registers at global route. Sign-off measures it on the routed layout, where the
signed layout of commit 3511cc0, which has B0's floorplan, reads 40.3 ps.

No run reaches zero overflow against the adjusted capacity, and neither does the signed
floorplan B0, which routed clean through detailed routing and the ECO. The route stage's check
before detailed routing passes in all six, and none has a gcell edge short of tracks. The
default was switched to B6g because it meets that check with less overflow than B0 and with
better setup.

B6 is the floorplan of commit 837682d: 55.5% placed and 55.9% after the trees, in a die of
53,150 um² against the 53,200 um² goal, with 29% less overflow than the signed floorplan at 44%
and setup 64 ps better. The worst setup path of B0 is the bank halves' long read path from
``u_data_b0_w3`` into the victim register, which the word pairs remove. B6's worst path is the
pool's registered head select, whose buffer tree of twelve stages now spans the row, with 15.7 ps
to spare. The peak in B6 lies in the port buffer strip under partition 0 (30.8, 1.1 um), where the
placer had put some 1,200 pool entry registers and 5,000 other cells beside the 2,064 port
buffers.

B7 kept that strip free with a placement blockage until the port buffers were placed. The
overflow then rose to 5,663 in the band above the partitions and over the tags, since the same
cells had to go there, so the blockage was not kept.

Clock skew
----------

At the tree stage the top's ``core_clk`` registers spread over 33.6 ps in B6 (26.7 ps in B0), but
at global route over 100.0 ps (63.1 ps in B0), with 279 registers after 380 ps. The late ones were
pool entry registers behind their entry's clock gate, at up to 422 ps. With the word pairs, the
638 registers of an entry and those of the victim capture lie along the whole row, so each gated
tree spanned some 380 um. Since commit 65409fc the clock tree stage gives each clock gate whose
registers lie in more than one quarter of the die a copy for each further quarter, placed at the
middle of its registers, before the tree is built. That split the 12 pool entry gates and the
victim and merge gates into four each. B6g is the result: skew 66.8 ps and insertion 324 to
390 ps at global route, against 63.1 ps and 327 to 391 ps for B0, and 85.0 ps across the levels
against 72.2 ps. The overflow fell to 1,762 tracks as well.

B6g was the flow's default for a while. It was first run from B6's placed layout with the clock tree stage of
commit 65409fc. A run of the default of commit 65409fc from the floorplan on gave the same
figures at global route, and a run of commit 837682d the same placed layout as B6 (the DEFs differ
only in their headers) and the same figures as B6.

Detailed routing of B6g
-----------------------

B6g was then taken through the whole flow at commit a5616e6, with the partition re-hardened for
the shift-mode clock window and the transmit-flit budget. With those partition views it came out
worse at global route than in the trial above: 7,395 tracks of overflow on 5,984 gcell edges
(none short of free tracks, 13% of the die over what detailed routing can fill, up to 138% near
(179.0, 99.2) um) and -34.9 ps of setup on the directory's victim select. Detailed routing
did not converge:

============================= ===============================================================
Step                          Router markers
============================= ===============================================================
detailed route, iterations    19,752, 10,136, 7,542, 5,040, 3,398, 1,574, 1,360, 2,684
ECO, three rounds of re-route 2,774, 2,729, 2,710 (675 to 694 nets each)
final                         2,709 (1,161 spacing, 506 end-of-line keep-out, 468 end-of-line
                              spacing, 336 shorts, 219 corner spacing, 19 cut spacing)
============================= ===============================================================

2,562 of the 2,709 markers lie on M4 in the SRAM row (y 80 to 120 um), spread along the
macro pairs, where the wires to the macros' M4 pins meet across the shared 10 um channels. The
final stage failed on them, as it must. The default went back to the bank halves at 44% in commit
66e2bc3, and the clock gate copies went with it. The best signed utilization stays 42.95% at the
start of placement, and 56% is missed after three attempts: the second attempt's eleven
floorplans, and the third's seven, whose best routes globally at 55.5% but not in detail.

Not tried and not checked
-------------------------

No RTL was changed: the pool split by rails or a victim register per bank were not needed.
Routability-driven placement, a layer above M7, a wider die and wider channels between the macro
pairs were not tried. B6g did not reach sign-off, so its IR drop, SRAM clock lead and final skew
are not known, and neither the equivalence check nor the sign-off's RTL check was run on a
netlist with the clock gate copies.
