Partition hold: the flow against sign-off
=========================================

Runs: the release layout of ``fmw_port`` (clean run of commit 13bef5b) timed again in the final
stage's own session, with our parasitics and with sign-off's. Then the ECO and final stages of
commit c1a9623 from the release run's routed database (``make fmw_port-final fmw_port-views``),
and sign-off's ``slack``, ``electrical`` and ``placement`` checks on that layout.

The release partition signed off at +0.2 ps of hold at FF, on ``link_put_data[4]`` into
``u_link_rx.beat_data[4]``, while the flow's final report read +1.6 ps (on ``beat_data[173]``).
In the shift mode the figures were +0.8 and +2.8 ps. Both disagreements are on the link inputs
at the fast corner, which the ECO pads to just over its margins.

Cause
-----

We compared the worst paths arc by arc. Both sides read the same SDC, so derates (5%), hold
uncertainty (8 ps), the -100 ps minimum input delay and the shift-mode clock window (which
touches none of these registers) agree, and an input path has no common clock path to credit.
What differs is the wires. From the same DEF and extraction rules, our extraction reads 25.21 pF
of wire capacitance and OpenROAD's, which sign-off runs, 22.98 pF (9.7% more, with 2% less
resistance). On ``beat_data[173]`` at FF (ps):

=================================== ============== ================== ==========
Part of the path                    Flow, its own  Flow, sign-off's   Sign-off
                                    parasitics     parasitics
=================================== ============== ================== ==========
clock at the reference register     115.53         115.14             115.1
data path to the D pin              130.67         129.94             129.9
clock at the capturing register     141.01         140.63             140.7
library hold time                   -4.45          -4.48              -4.5
slack                               +1.65          +0.93              +0.73
=================================== ============== ================== ==========

The four hold cells and the input buffer on that path load 2 to 6% more capacitance in our
extraction (0.487 against 0.479 fF behind ``hold5497``), which makes the data 0.73 ps later. The
reference register's clock, from which the link's input budget counts, comes 0.39 ps later too,
and the capturing clock 0.37 ps later. The rest (0.2 ps) comes mostly from the reference register
itself. The SDC picks the register nearest the mean clock arrival when it is read. Our session
read its SDCs before any extracted parasitics and chose over three corners at once, while sign-off
reads its parasitics first and times one corner a session.

The gap is the same on every link input, so it is systematic:

======================= ============= =================== ==========
Endpoint, FF            Flow          Flow, sign-off's    Sign-off
                                      parasitics
======================= ============= =================== ==========
``beat_data[4]``        +1.96         +0.40               +0.22
``beat_data[33]``       +2.74         +0.90               +0.70
``beat_data[173]``      +1.65         +0.93               +0.73
``beat_data[17]``       +4.10         +0.97               +0.76
``beat_data[28]``       +3.32         +1.28               +1.07
``beat_data[250]``      +2.54         +1.41               +1.23
======================= ============= =================== ==========

Over the 4,222 endpoints under 20 ps at FF, the flow read a median 0.52 ps more hold than
sign-off, and up to 6 ps more. With sign-off's parasitics read ahead of the SDCs, the same
session came within 0.16 ps of sign-off on every endpoint under 20 ps.

Fix
---

The final stage now extracts its written DEF once more with OpenROAD, with the kit's rules and
the platform's via resistances, and reads that SPEF for the early side of timing. The late side
keeps our own extraction. Both modes are then read again, so that the reference registers follow
the extracted clock arrivals. The ECO does the same after its repair rounds, so that the step
that puts a BUFx2 ahead of any data pin under 2 ps judges hold as sign-off does, and again for
its summary. The rounds themselves still time on our extraction, with their 4 ps margin. No
margin, derate or uncertainty was added. On the release layout the OpenROAD SPEF equals
sign-off's, and the new final timing read -0.45 ps at FF and +0.22 ps in shift, below sign-off's
+0.22 and +0.80.

From ``build/fmw_port/final_summary.txt`` of the new run::

    FF        min      0.3 ps      0 failing  u_link_rx.beat_data[173]$_DFF_P_/D
    shift_FF  min      1.0 ps      0 failing  u_link_rx.beat_data[173]$_DFF_P_/D

From sign-off's ``timing/func/FF/hold.rpt`` of the same layout::

    Endpoint: u_link_rx.beat_data[173]$_DFF_P_
                                            0.0010   slack (MET)

The ECO's last step put a BUFx2 ahead of 9 more link inputs (10 in all). It left 9 others short
because the buffer broke their setup at SS. Those inputs end between +1.0 and +2.2 ps in sign-off.

======================================== ======================= =======================
Figure (ps, unless given)                Release layout          This run
======================================== ======================= =======================
flow setup, SS                           +1.9                    +0.3
flow hold, SS / TT / FF                  +26.2 / +14.3 / +1.6    +25.2 / +12.8 / +0.3
flow hold, shift SS / TT / FF            +26.2 / +14.3 / +2.8    +25.2 / +12.8 / +1.0
sign-off setup, SS / shift SS            +6.88 / +5,172.9        +6.49 / +5,172.9
sign-off hold, SS / TT / FF              +26.34 / +13.47 / +0.22 +26.40 / +13.52 / +1.04
sign-off hold, shift SS / TT / FF        +26.34 / +13.47 / +0.80 +26.40 / +13.52 / +1.51
hold buffers (own check, limit 8%)       6.83%                   6.83%
standard cells                           19,026, 3,510.72 um2    19,035, 3,511.37 um2
die, utilization                         5,374.2 um2, 70.03%     5,374.2 um2, 70.05%
======================================== ======================= =======================

Over the 4,263 endpoints under 20 ps at FF in sign-off, the flow now reads a median 0.37 ps less
hold. It reads more on 229 scan hops only, by at most 0.32 ps, and sign-off gives each of them
3.9 ps or more. Our extraction has less resistance, so on some clock branches behind a clock gate
it is the faster of the two, and the common-path credit takes the difference at the gate. In the
shift mode it is 289 endpoints, under the same bounds. The flow's own setup figure fell by 1.6 ps,
since the capturing clock now comes early on OpenROAD's extraction while the data stay late on
ours.

Not checked
-----------

Sign-off ran only its slack, electrical and placement checks on the new layout (all pass). The
routing, antenna, DRC, LVS and equivalence checks were not run on the 9 new buffers and their
wires, although the router's own check in the final stage found no violation. The partition's
timing views still take our extraction at every corner, so the FF view may show the top a little
more hold at the partition's ports than sign-off would. The top was not rebuilt on them.
``runs/signoff.csv`` still holds the release figures, which a recorded sign-off of this layout
would no longer match in hold.
