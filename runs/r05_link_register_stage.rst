Link register stage
===================

Run: synthesis of ``fmw_top`` before and after commit b4e455e, with the flow's command line and the
same partition view; bench on both.

After the directory fix (run record "Top placement and the RTL's long paths"), the worst placed
path went from the victim pool's storage through a rail's beat select to the link register and
on to the partition pin::

    u_pool.head_select[16] -> g_link[1].u_link_tx.link_put_data[38]   -437.4 ps

The pool's 7,668 flops spread over the core, so one cycle had to gather the beat from 12 entries
and carry it up to 220 um. The return signals from the partitions to the central counts missed
for the same reason (``port_reset`` -183 ps, ``ack_arrived_window`` -118 ps).

Fix. Each rail's selected beat is registered beside the pool (``u_pool.beat_data``), and the link
register by the partition takes it a cycle later, so the long haul is register to register with
no logic. ``link_port_reset`` and the acknowledgments pass a second register on their way to the
counts. The credit check and the entry release stay at the select.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
into ``link_put_data``             +338 ps      +793 ps
into ``u_pool.beat_data``          n/a          +330 ps
``port_reset`` to ``sent_count``   -59.4 ps     +39.6 ps
synthesis worst slack (ideal)      -148.4 ps    -89.5 ps
cells                              43,911       45,937
registers                          13,375       14,431
``drain_mputs_per_s``              853.5        855.2
``cycling_mputs_per_s``            1,041.8      1,041.8
================================== ============ ============

Synthesis sees no distance, so the placed result of this change comes with the top's second
layout pass. The extra link cycle costs nothing measurable in throughput with 16 credits.
