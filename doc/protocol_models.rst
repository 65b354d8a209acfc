Fandango-FMW protocol models
============================

Two Murphi models check the parts of the engine where requests meet. The message model follows
stores, fences, victims, link beats, credits, puts and acknowledgments between the intake, the
directory, the victim pool, the link transmitters, the partitions and the far end of each rail.
The pipeline model follows stages I2 to I6 of the top cycle by cycle with the tag macros, the
valid and age flops and the line store, and compares every decision and every put with a
set-associative FIFO cache that takes the stores in acceptance order. Both are written against
the Fandango-FMW interface specification (sections Combining, Fences and Resets) and are kept at
the smallest size at which requests collide.

``make model`` builds each model with rumur, compiles the verifier with ``cc -O2 -mcx16
-pthread`` and runs it on 4 threads with a limit of five minutes. A run fails unless the
verifier reports no error. ``make model-faults`` puts back one known fault at a time and fails
unless the model reports the error listed for it (see Counterexamples). Both run outside CI.

Message model
-------------

``model/murphi/fmw_messages.m`` has one set of 2 ways and 3 lines. Lines 0 and 1 belong to
window 0 and go to rails 0 and 1, and line 2 belongs to window 1 and goes to rail 0, so one
window spans two rails and two windows share rail 0. The victim pool has 2 entries and each link
has 2 credits. The rail and the acknowledgment return path hold one put or acknowledgment each.
The host offers at most 3 stores between core resets, and any number of fences (window 0, 1, or
the id 2, which names no window).

Each put is named by its line and the number of stores taken to that line when it was evicted.
The three beats of a put carry that name through the link, so the framer can check that it joins
the beats of one put in order. A port reset, the core reset and a bad CRC on an acknowledgment can
happen at any time. The link sends no beat while its port side is in reset or in the quiet period
that follows, so puts for that rail wait in the pool. The fence timeout can fire once the walk is
done and no put of the window is in the pool.

Properties checked in every state or transition:

========================== ==================================================================
Property                   Check
========================== ==================================================================
ownership                  a put is in exactly one place (its pool entry until the header beat
                           leaves, then the partition, then the rail), and an open line is
                           newer than every put of it
data                       a victim holds every store to its line taken before the eviction
                           and none after, and a hit merges the line's stores in order
order                      puts of one line reach the far end in eviction order
framing                    the framer joins beats 0, 1 and 2 of one put
counts                     each window's in-pool count equals its counted puts in the pool, and
                           its sent count equals its puts on the rail that wait for an
                           acknowledgment plus acknowledgments lost to a bad CRC
no underflow or wrap       no count, credit or credit return goes below 0 or above its size,
                           and no acknowledgment arrives at a count of 0
fence                      a fence completes without error only when no store of its window
                           is still in the pipeline or open, no put of it is in the pool or
                           unacknowledged, and every store of the window taken before the fence
                           is acknowledged or the window is flagged ``PUTS_LOST``
deadlock                   some rule is always enabled
return to idle             once resets and CRC errors stop, the engine can always drain to
                           idle (pipeline, pool, links, rails and counts empty, ports running)
========================== ==================================================================

The return to idle is checked as a liveness property on the states after a one-way switch that
disables resets and CRC errors. Without the switch every state could reach idle through a core
reset, and the property would say nothing.

Pipeline model
--------------

``model/murphi/fmw_pipeline.m`` has one set of 2 ways, 3 tags (a scalarset, so equal states under
a renaming of tags are explored once), lines of 2 bytes in one macro word, and stores of one byte.
Each rule is one ``core_clk`` edge, with a store or a bubble entering I2. I0 and I1 are a fixed
delay of two cycles. The model has exactly the forwarding that the specification states:

* the tag updates of the stores in I4 and I5 are forwarded into the compare in I3,
* the victim is read in I4 and new data is written in I5,
* a hit in I5 to the line that I4 reads as victim is merged into the captured victim, and the
  hit's own write is suppressed.

A macro read at the edge of a write to the same word returns a distinct undefined value (for
the tag macros and for the data and valid words). The model checks that this value never
reaches a tag decision or a put.

Properties checked:

========================== ==================================================================
Property                   Check
========================== ==================================================================
decision                   hit, way and eviction in I3 equal the reference for every store
directory                  valid and age flops equal the reference after every edge, and each
                           tag macro entry does too once the write in I4 has landed
line store                 valid bits and data equal the reference whenever I3 to I5 are empty
put                        every put carries the reference victim's line, byte mask and data
undefined value            never reaches the compare in I3 or a put
latency                    each store reaches the line store (or, when its write is suppressed,
                           the captured victim) by the end of cycle 8 after acceptance
========================== ==================================================================

Results
-------

Both models pass. The runs below are ``make model`` with 3 threads on the shared machine, on the
models of release 3.1.

=============== ======================= ============ =============== ======
Model           Size                    States       Rules fired     Time
=============== ======================= ============ =============== ======
message model   2 ways, 3 lines, 3      315,580      1,410,101       11 s
                stores per core reset
pipeline model  2 ways, 3 tags, 2 bytes 142,050      994,350         3 s
=============== ======================= ============ =============== ======

Neither model found a fault in the protocol as specified. What they did find is listed under
Decisions, where the specification was silent or its rule rests on a timing assumption.

What the models leave out
-------------------------

Larger sizes ran past five minutes and were cut down to the sizes above. The message model with 4
or 5 stores passed 16 million states without finishing, and the pipeline model with two data
values passed 15 million. This leaves the following out:

* With 3 stores, no line is evicted a second time while its first put is still in flight, so the
  order check only sees one put per line at a time. Two puts of one line share one rail path,
  which keeps them in order, and the testbench covers the case.
* A port reset is modelled on rail 0 only. Rail 1 still carries puts and acknowledgments.
* Puts already on a rail when the core resets leave the model. The quiet period after the core
  reset drops their acknowledgments.
* The pipeline model writes a single data value, so a byte that was lost is seen through the
  byte mask. A byte overwritten by a stale value of the same line is not seen.
* The pipeline model has one set, so the set compare of the forwarding paths is not exercised,
  and the fence walk is left out because the intake is closed while it runs.
* APB reprogramming, window match and the destination hash are not modelled (the line map is
  fixed), and a bad CRC is modelled only as a lost acknowledgment.

Decisions
---------

The specification was ambiguous or silent on the points below. The models use these decisions,
and the specification should state them.

1. A put's count moves from the in-pool count to the sent count when its header beat is taken by
   the link, at the same edge that frees its pool entry. A put that is restarted after a port
   reset stays in the in-pool count until its header beat leaves again.
2. Beats that the top sends while the port side is already in reset, but before the top has seen
   ``link_port_reset`` (two cycles after it rises), are dropped with the partition's buffer. A put
   whose header beat the top selected before then counts as sent, so the port reset clears its
   count and flags its window. The model does not count cycles, so the width of this window does
   not change its result.
3. Victims of the fence walk are not reserved by ``host_ready``. The walk evicts a line only when
   the pool has a free entry and waits otherwise. It cannot deadlock, because the pool drains
   whenever the links run.
4. The fence timeout is safe only when it fires after every acknowledgment of the window has
   arrived or been lost. If it fires with an acknowledgment still on its way, that acknowledgment
   later meets a count of 0 and sets ``ACK_UNDERFLOW``, or, if a later put of the same window is
   waiting on that rail, it is counted against that put, so a later fence can complete before
   its put is acknowledged and nothing is flagged. The model therefore allows the timeout only
   when every counted put of the window has lost its acknowledgment.
5. The minimum ``FENCE_TIMEOUT`` of 1,400 cycles is too short for decision 4. The timer restarts
   when the header beat leaves the top, but the put can then wait in the partition behind up to
   15 beats and the clock crossing, about 21 ``port_clk`` cycles (27 ns, 29 ``core_clk`` cycles),
   before its header flit starts the fabric's 1,024 cycles (1,311 ns, 1,393 ``core_clk``
   cycles). With the acknowledgment's way back this is about 1,430 cycles, so the minimum should
   be at least 1,500. At the fast grade (842.1 ps) the same path is about 1,600 cycles, and the
   minimum there is 1,700.
6. The model treats an acknowledgment at a count of 0 as an error. The specification drops and
   flags it, which is right for a fabric that breaks its rules, but with a fabric that keeps them
   it cannot happen.
7. Each sent count must hold every put that the fabric can have in flight. At one put per three
   ``port_clk`` cycles over 1,024 cycles, plus about 5 puts in the partition and 12 in the pool,
   that is 359 per window and rail, so each count needs at least 9 bits.
8. Only a new line writes the tag macro. A hit does not rewrite its tag entry. Tag macro contents
   after reset are undefined and are ignored wherever the valid flop is 0.
9. The hit in I5 whose line is evicted in I4 is always a hit. A line opened by the store in I5 is
   the youngest in its set and cannot be the oldest one evicted by the next store. The model
   asserts this. A suppressed store meets the latency bound when its bytes enter the captured
   victim at the end of its I5.

Counterexamples
---------------

Each fault switch is false in the checked models. ``make model-faults`` sets one at a time, and
each produced the error below. Every trace becomes a testbench case, described here at the
planned size (4 ways, 12 pool entries, 16 credits).

=================================== ======================================= ==========================================
Fault put back                      Error and shortest trace                Testbench case
=================================== ======================================= ==========================================
count rises at the first beat       "fence completed with a put of its      Hold ``port_rst_n0`` low. Store to a line
(``FAULT_COUNT_AT_FIRST_BEAT``)     window in the pool": store to line 2,   of window 1 on rail 0 and fence window 1.
                                    fence window 1, the walk evicts line 2  ``host_fence_done`` must stay 0 until the
                                    into the pool, and the fence completes  reset ends, the put has left on rail 0 and
                                    before the put's first beat leaves      its acknowledgment has returned.
no quiet period after a port reset  "acknowledgment at a count of zero":    Send a put on rail 0, hold its
(``FAULT_NO_QUIET_PERIOD``)         a put on rail 0 reaches the far end,    acknowledgment, pulse ``port_rst_n0``, then
                                    rail 0 is reset, leaves reset and its   return the acknowledgment within 1,024
                                    acknowledgment is counted               ``port_clk0`` cycles of the reset. It must
                                                                            be ignored, and neither
                                                                            ``ACK_UNDERFLOW`` nor a count may change.
fence walk before the stores ahead  "fence completed with a store of its    Offer a store and then a fence of its
have passed I6                      window not yet evicted": store to line  window on the next cycle. The flush must
(``FAULT_WALK_BEFORE_DRAIN``)       2, fence window 1, fence completes      hold the store's bytes.
timeout with an acknowledgment      "acknowledgment at a count of zero":    With ``FENCE_TIMEOUT`` set below the
still in flight                     a store, a fence of its window, the     fabric's delay, fence a window whose
(``FAULT_EARLY_TIMEOUT``)           put leaves the top, the fence times     acknowledgment is held, then release it.
                                    out, the acknowledgment arrives         ``ACK_UNDERFLOW`` must be set. This case
                                                                            shows why ``FENCE_TIMEOUT`` has a minimum.
no fence timeout                    "deadlock": a fence waits for a put     Drop one acknowledgment with a bad CRC,
(``FAULT_NO_FENCE_TIMEOUT``)        whose acknowledgment was dropped for a  fence its window, and check that the fence
                                    bad CRC, and resets stop                completes with ``host_fence_error`` after
                                                                            ``FENCE_TIMEOUT`` cycles and
                                                                            ``host_ready`` rises after it.
no write suppression                "undefined data reached a put": store   Fill one set with lines A to D in order,
(``FAULT_NO_WRITE_SUPPRESSION``)    A, bubble, store B, then a hit to A     then offer back to back a store to A and
                                    (the oldest line) followed on the next  a store to a fifth line of the set. The put
                                    cycle by a miss C that evicts A         of A must carry the last store's bytes and
                                                                            mask and no X.
no merge into the captured victim   "put carries the wrong byte mask":      Same as above with the hit writing a byte
(``FAULT_NO_VICTIM_MERGE``)         store A byte 1, store B, hit to A byte  that A did not hold before. The put's mask
                                    0, then a miss that evicts A on the     must include that byte.
                                    next cycle
no forwarding from I5               "undefined tag reached the compare":    Offer three stores to one new line on
(``FAULT_NO_I5_FORWARD``)           three stores to one new line on         consecutive cycles. The second and third
                                    consecutive cycles                      must hit, and the line must not be opened
                                                                            in a second way.
=================================== ======================================= ==========================================

The full traces are written to ``build/model/faults/`` when ``make model-faults`` runs. With 4
threads the search order differs from run to run, so the state counts repeat but a fault can be
caught by a different trace. The traces above are typical.
