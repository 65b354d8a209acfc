Top placement and the RTL's long paths
======================================

Run: ``make fmw_top-place`` on the first top netlist (commit 06f2e61, ``NUM_WINDOWS`` = 8), then
again on the RTL of commit 49916c7 with the floorplan of commit 06f2e61.

The first placement reached 68.5% utilization against 56%, because the placer's repair added
about 41,000 buffers chasing paths that the RTL could not meet::

    u_pipe.u_directory.line_valid[251] -> u_pipe.u_directory.line_age[467]
      1216.0 data arrival time, 824.1 data required time, -391.9 slack (VIOLATED)

The directory read the set's valid and age bits with a 64-way select in I3, compared, chose the
way and wrote the new ages back through a set decode in the same cycle. Synthesis also showed
the tag forwarding compares (-418.5 ps, ``i4_set -> i3_far``), the status sum of the counts
(-532 ps) and the register file's address decode (-367 ps).

Fix. The set state is read in I2 into I3 registers and written back from I4 registers under a
one-hot set enable, with the pending update forwarded to the two operations behind it. The
forwarding compares move to I2. The hash's line part is mixed in I1 and the multiply-high starts
in I2 as two partial products. Decoded, registered inputs feed the counts and the register file.
No stage boundary moved, and the bench's cycle count stayed at 26,781.

============================== ================= =================
Figure (``core_clk``)           Before            After
============================== ================= =================
synthesis worst slack (ideal)  -418.5 ps         -148.4 ps
synthesis TNS                  -142,132 ps       -22,659 ps
placed, directory              -391.9 ps         -24 ps
placed, status sum             -532 ps           +60 ps
placed, worst endpoint         -391.9 ps         -437.4 ps
cells (synthesis)              42,168            43,867
============================== ================= =================

The worst placed path is now the victim pool to the link::

    u_pool.head_select[16] -> g_link[1].u_link_tx.link_put_data[38]   -437.4 ps

The pool's 7,668 flops spread over the core, and each rail's beat has to be gathered from all 12
entries and carried up to 220 um to its partition in one cycle. The return signals from the
partitions to the central counts (``ack_arrived_window`` -118 ps, ``port_reset`` -183 ps) miss
for the same reason. The next change gives each of these long hauls a register stage of its
own (run record "Link register stage").
