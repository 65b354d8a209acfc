Top level: fourth attempt at 56% utilization
============================================

Runs: the routed word-pair layout of the third attempt (run B6g, commit a5616e6) read again for
its router markers and the budget of one channel; then eight runs of the top's flow with the
word-pair row, W1 to W8 below, each from the floorplan (or the clock trees) through the ECO with
eight threads, on the netlist synthesized from the frozen RTL; and sign-off's grid, power and IR
checks on the layouts of W1 and W8. None went through the GDS or a whole sign-off run. The
settings of W8 are the ``top_floorplan words`` setting of commit c0ae494. W3 and W4 ran on
the working trees of commits 0f16544 and 9b1141f, W6 and W7 on that of commit 811019b, with the
changes named in the table.

The third attempt's word-pair row placed at 55.5% in a 53,150 um² die and routed globally with
no gcell edge short of tracks, but detailed routing left 2,709 markers, 2,562 of them on M4 in the
SRAM row. This attempt started from those markers.

Channel budget
--------------

One word-pair channel, between ``u_data_b0_w6`` (mirrored, pins on its east edge) and
``u_data_b1_w6`` (pins on its west edge), 10 um wide with a 2 um halo on each side, counted on
the routed DEF of B6g:

=========================================== ==========================================
Item                                        Count
=========================================== ==========================================
M4 signal pins facing the channel           420 (210 a macro, one every 0.144 um)
nets on them                                236, of which 81 reach both macros
cells between the halos (6 um wide)         about 1,300, mostly victim-capture registers
                                            and muxes (SDFHx1, AO32x1, AO332x1)
vertical tracks across the channel          M3 277, M5 208, M7 156, less one M5 and one
                                            M7 strap pair
vertical wires leaving it into the band     M3 161, M5 106, M7 27
M4 tracks along the macros' height          700, of which 254 carry a wire across the
                                            channel's middle
=========================================== ==========================================

The channel has about twice the vertical tracks that its nets use, and global routing agreed.
A shortage of tracks would have put markers at both macros of a channel. The marker map did not:

=============================== ============== ================ ============================
Macro (orientation)             Pin edge x     Phase of the     M4 markers at its pin edge
                                (um)           edge (mod 0.144)
=============================== ============== ================ ============================
``u_data_b1_w2`` (R0)           30.095         0.143            207
``u_data_b0_w6`` (MY)           50.815         0.127            421
``u_data_b1_w0`` (R0)           122.255        0.143            207
``u_valid_b0`` (MY)             142.975        0.127            419
``u_valid_b1`` (R0)             304.415        0.143            207
``u_data_b0_w1`` (MY)           325.135        0.127            419
``u_data_b1_w7`` (R0)           396.575        0.143            207
``u_data_b0_w3`` (MY)           417.295        0.127            419
the two tags of the west pair   0.023, 0.087   0.023, 0.087     56
the 12 other macros             other phases   other phases     0
=============================== ============== ================ ============================

Every marker lies within 0.1 um of the pin edge of one of those macros, and their neighbours
across the same channels have none. Most are shorts and spacing faults between a pin's own wire
and the macro's M4 supply bars, which start 24 nm inside the pins. The macros block M1 to M3
whole. The M3 and M5 tracks repeat every 0.144 um, and the eight macros are those whose pins an
M5 track crosses while an M3 track runs 10 nm inside the pin edge. The router's access on that
lattice put a patch on the pin that reached the supply bars. The signed layout of release 1.0 has
its 22 macros at other phases, by chance.

Fix and what followed
---------------------

The floorplan moves each macro's pin edge by less than half of 0.144 um to a phase where no M3
or M5 track crosses its pins, 2 nm inside an M3 track (``sram_pin_phase``). Both phases had
routed clean in the signed layout. From W1 on, every run that reached detailed routing ended it
with no marker, and its ECO with none. The denser die then brought three other misses.

* Clock. In W1 the top's latest register came at 353.6 ps, against the 350 ps insertion limit.
  They were pool registers that the placer had put in the strip under the partitions, and their
  gated tree came from above, 70 um over a partition on M7 alone. W2 gave those registers clock
  gate copies of their own and met every clock figure.
* IR drop. Sign-off's IR check on W1 read 2.33% on VDD and 2.21% on VSS against the top's 2%
  share. The drop sat in the SRAM channels, whose cells reach the core's M5 straps over the M1
  and M2 rails. In the channel of word 0, whose one strap pair stood at its west side, the far end
  dropped 16.3 mV. In the channel of word 6, with its pair down the middle, the drop was 5.2 mV.
  An M5 grid of twice the density (W3) and an offset of the straps that centred every channel
  (W4) both left 43 gcell edges short of tracks in the strip under the partitions, where the port
  buffers crowd the vertical layers. From W5 on, the row moves its units to bring every channel
  within reach of a strap pair, with the core's straps where release 1.0 has them.
* Moving the units changed the placement, and the clock trees of W5 to W8 missed again, each
  in another place. The late registers moved from gated pool entries in the strip (W6) to
  ungated pool beat registers in the band above partition 1 (W8), where the clock's global routes
  detoured: at global route those reached 431 ps. Strip copies by eighths of the die (W7) and a
  clock buffer of their own for each eighth of the strip (W8) mended the strip but not the band.

============ ============================================== ======== ======= ================= ========== ============= =============
Run          Change                                         Markers  WNS     Top insertion     Top skew   Across levels SRAM lead
                                                                     (ps)    (ps)              (ps)       (ps)          (ps)
============ ============================================== ======== ======= ================= ========== ============= =============
B6g          third attempt                                  2,709    -34.9   324 to 390 (GR)   66.8 (GR)  85.0 (GR)     not reached
W1 d94c537   pin edges on the track lattice                 0        +23.7   288.3 to 353.6    65.2       91.2          45.3 to 55.8
W2 b5e3703   clock gate copies for the strip                0        +66.8   296.4 to 330.0    33.6       81.4          46.6 to 55.9
W3           M5 straps at 2.7 um                            GR fail  n/a     n/a               n/a        n/a           n/a
W4           straps offset to centre the channels           GR fail  n/a     n/a               n/a        n/a           n/a
W5 33c595c   units moved onto the straps, centre gap 68     0        +1.6    283.7 to 343.3    59.6       106.2         31.6 to 54.2
W6           units moved by least, 4 um reach, gap 80       0        -1.5    297.0 to 365.1    68.1       95.0          42.5 to 55.2
W7           strip copies by eighths, 10 ps ECO margin      0        +14.4   288.9 to 379.3    90.4       105.9         44.7 to 53.9
W8 c0ae494   a clock buffer for each eighth of the strip    0        +32.7   287.5 to 379.0    91.4       111.3         41.2 to 52.7
limit                                                       0        0       350               80         100           40 to 60
============ ============================================== ======== ======= ================= ========== ============= =============

W1 to W8 place at 56.72 to 56.81% at the start of placement in a die of 447.4 x 117.7 um
(52,667 um²), against 56% and 53,200 um². Hold was met at every corner in both modes in every
routed run (+5.2 to +7.0 ps). W1 and W2 ran with the partition views of release 1.0, W5 to W8
with those of the re-hardened partition (run record "Partition hold: the flow against
sign-off"). Sign-off's IR check on W8 (with its strip clock buffers renamed, commit c47c985, which
otherwise routed the same) read 1.51% on VDD and 1.44% on VSS, within the 2% share, with the worst
point at (172.7, 112.6) um in the channel of the west tags:

======= ============ ============ ===================================================
Run     VDD drop     VSS drop     Worst point
======= ============ ============ ===================================================
W1      2.33%        2.21%        channel of word 0, far side from its strap pair
W8      1.51%        1.44%        channel of the west tags
======= ============ ============ ===================================================

The routed layout of W8 is ``doc/images/fmw_top_words_w8.png``, drawn from its final DEF by
``flow/lib/picture.tcl`` and reduced as ``make doc-pictures`` does. Against the release layout it
is 22 um lower, with the SRAM row nearer the partitions and a narrower band between them.

Outcome
-------

The word-pair row routes clean at 56%, which the third attempt did not, and W8 holds its IR drop
within the share. Only W2 met the clock figures, with the channels of W1, whose IR drop misses the
share. No run met both, so the bank halves at 44% stay the
default, and the word-pair row stays as the setting ``top_floorplan words`` with the changes of
W8. The target of 56% is missed after four attempts, and with it the die area.

Not tried and not checked
-------------------------

The clock's global routes in the band were not given priority or a layer of their own, and the
skew aims of the tree builder were not changed. Routability-driven placement and a layer above M7
were not tried. No word-pair run reached the GDS, so DRC and LVS were not run on it. Sign-off's equivalence and
RTL checks were started on W8 but stopped at its netlist, which had a wire and a cell of one name
(``strip_clock0``); commit c47c985 renames the buffers, and the checks were not run again. So
neither check has seen a netlist with the clock gate copies, and the own checks were not run on
any word-pair layout.
