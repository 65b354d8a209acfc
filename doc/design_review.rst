Fandango-FMW design review
==========================

The plan was reviewed before design work, with only the requirements and the plan to go on. Each
finding below is a case that was traced through the plan cycle by cycle and shown to fail. The plan
was changed for each, and the right-hand column gives the test or run that shows the change holds.
Rows R1 to R11 come from the first review and rows S1 to S5 from a second review of the reset and
acknowledgment rules. The runs are described in the verification plan.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On each eviction the victim's words were read in I4 at the same edge as the new line's masked
       write to those words. The put then carried the bytes of the store that evicted it, which happens
       on almost every scattered store.
     - serious
     - The victim is read in I4 and the new line is written in I5. A hit in I5 on a line that I4 is
       evicting goes into the captured victim instead. A store is in the line store by the edge that ends
       cycle 6.
     - pipeline model, ``set_collide``, SRAM wrapper model that returns X for a read at its write
       edge
   * - R2
     - A fence could finish too soon. The count only went up when a put's first beat went out on the
       link, so a victim still inside the top, or held for credits, was missing from it and
       ``host_fence_done`` fired before that put had gone.
     - serious
     - The count goes up when the victim enters the pool in I6. The fence waits until its last victim
       is counted and the count has returned to zero.
     - message model, ``fence`` (a victim held behind puts that wait for credits)
   * - R3
     - A store offered right after a fence was accepted and then stuck behind the walk of all 64 sets
       and the acknowledgment round trip, taking more than 70 cycles where 8 are allowed.
     - serious
     - ``host_ready`` takes the current handshake into account and drops in the cycle after a fence.
       The walk starts only once the stores taken before the fence are past I6.
     - ``fence`` (a store offered in each cycle around a fence, with the latency assertion)
   * - R4
     - With a registered ready, a victim slot must be held back for each store in flight, for each rail.
       Separate rail buffers of 5 to 8 victims at 638 bits each needed 12,000 to 20,000 flops, larger
       than the whole top as estimated.
     - serious
     - A single pool of 12 entries is shared by the rails, each rail keeping a queue of entry
       indices. Ready is computed from the pool's free count. The top's area and band height were derived
       again with the pool.
     - first synthesis (cells and area), ``workload``, ``cycling``
   * - R5
     - The SRAM row was too tall for the 36 um band of the plan. With its 2 um halo for the power
       hookup a 128x64 macro needs 37.6 um, and there was no room left for the link registers of the two
       middle partitions.
     - serious
     - The band height now starts from the macro height. It takes the SRAM row plus an 11 um strip of
       registers above the partitions, about 49 um at 56%.
     - first placement, floorplan picture, utilization script
   * - R6
     - 1.04 G puts/s is 99.8% of what the rails can carry. With rails drawn at random and stores
       taken in order, a queueing estimate reaches only 0.93 to 1.037 G puts/s, depending on buffering.
       The plan passed only with addresses picked to rotate the rails, which weakens the target.
     - serious
     - The target is measured on uniformly random scattered stores. The rail-rotating run is reported
       as a separate figure. A miss is recorded with its figure, its cause and the throughput curve.
     - ``workload`` (``drain_mputs_per_s``), ``cycling`` (``cycling_mputs_per_s``)
   * - R7
     - At the fast corner a flop's clock-to-output is shorter than the macros' constant 50 ps hold with
       8 ps of uncertainty added. About 3,160 macro input pins fed from flops would each need a hold
       buffer, 90% of the top's allowance, and the 1,028 link bits crossing up to 100 ps of skew would
       need more.
     - serious
     - The SRAM clock pins are fed 40 to 60 ps early. The link registers of both levels are balanced,
       and the partition constrains its link inputs with a negative minimum input delay so that it fixes
       that hold inside its own allowance.
     - hold-buffer area by cause at each level
   * - R8
     - A single acknowledgment lost to a CRC error keeps its window's count above zero indefinitely.
       The next fence of that window then blocks the intake for all windows until a reset.
     - serious
     - A fence timeout, set over APB, ends the fence with ``host_fence_error`` and raises ``apb_irq``.
       An acknowledgment that finds its count at zero is discarded and reported.
     - ``crc``
   * - R9
     - A port reset on its own emptied the read side of the crossing FIFO but left the core side's
       write pointer, so stale entries were framed a second time and credits and counts went wrong. A core
       reset on its own let acknowledgments of earlier puts drive new counts below zero.
     - serious
     - A crossing FIFO stays in reset on both sides until both clocks have seen the reset, and each
       minimum reset length covers both clocks. Counts are split by window and rail, a port reset clears
       only its rail and reports the windows, and a core reset also holds the port sides.
     - ``reset_core``, ``reset_port``, ``reset_all``
   * - R10
     - At the edge where reset was asserted the host port still accepted a store, because
       ``host_ready`` came from a synchronously reset flop that still held 1. ``apb_pready``,
       ``link_put_credit`` and ``link_ack_valid`` behaved the same way.
     - serious
     - A handshake output is the AND of its flop and the synchronized reset, and a port may be driven
       through at most one gate from a flop.
     - ``reset_core``, ``reset_port``, ``reset_all`` and ``apb`` (resets asserted in the middle
       of transfers)
   * - R11
     - The CRC did not fit in the last flit. The two data beats use all 512 bits of two flits, and the
       header with its unused bits went first.
     - minor
     - The order of beats and flits is data, data, header, and the CRC takes the top of the header
       flit.
     - ``vectors`` (flits from the reference model)
   * - S1
     - Store A hits line L in I5 while the next store B evicts L in I4. B's victim read meets A's
       write at one edge, and the line's data and valid bits are lost.
     - serious
     - A's write is suppressed, and A's bytes and valid bits are merged into the victim that B
       captures.
     - ``set_collide``, pipeline model
   * - S2
     - Acknowledgments still in the fabric during a reset were counted against puts sent after it.
     - serious
     - The fabric must acknowledge within 1,024 ``port_clk`` cycles. A port side that leaves reset
       drops acknowledgments and sends no put for that long.
     - ``reset_core``, ``reset_port``
   * - S3
     - A port reset cleared the count of puts that were still waiting in the victim pool.
     - serious
     - Counts are split into in-pool and sent parts. A port reset clears only the sent part of its rail
       and flags the windows, and a put cut off in mid-send starts again from its first beat.
     - ``reset_port``, message model
   * - S4
     - After a port reset in the middle of a put, the far end lost track of where the next put
       began.
     - serious
     - A put starts only once all three beats are in the port domain and then goes out in three
       consecutive cycles. ``rail_tx_valid`` falling in the middle of a put tells the receiver to drop
       what it has of that put.
     - ``reset_port`` (the bench's rail model finds the next put only after a cycle with
       ``rail_tx_valid`` low)
   * - S5
     - After one acknowledgment was lost, each later fence of that window timed out.
     - serious
     - The timer runs only while the fence waits for acknowledgments and restarts when a put of the
       window leaves. It must be set above the longest acknowledgment delay, and clears the window's
       counts when it expires.
     - ``crc`` (a second fence after a timeout completes normally)

Protocol model findings
-----------------------

The two Murphi models (described in the protocol models document) found no error in the design as
specified. Writing them settled four points that the plan left open, and the fence timeout guard
of the plan was found too weak. Each row below was checked by putting the fault back into the
model and seeing it caught.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A fence timeout that fires while an acknowledgment of its window is still in the fabric lets
       that acknowledgment count down a later put of the same window and rail, and a later fence then
       completes early with nothing flagged.
     - serious
     - ``FENCE_TIMEOUT`` must be at least 1,500 core cycles (the fabric's 1,024 port cycles plus the
       partition's wait); the interface specification says so.
     - message model (fault switch ``FAULT_EARLY_TIMEOUT``); ``crc`` run
   * - M2
     - Counting a put when its first beat leaves, not when its victim enters the pool, lets a fence
       complete with a put of its window still in the pool.
     - serious
     - The count rises at pool entry (R2); a put moves to the sent count when the link takes its
       header beat.
     - message model; ``fence`` run
   * - M3
     - Without the quiet period after a port reset, an acknowledgment of a put sent before the
       reset meets a count of zero, or counts down a new put.
     - serious
     - The port side drops acknowledgments and sends nothing for 1,024 port cycles after its reset.
     - message model; ``reset_port`` and ``reset_core`` runs
   * - M4
     - Without write suppression, forwarding from I5 or the merge into the captured victim, an
       undefined macro read reaches a put or a tag compare, or a put carries the wrong mask.
     - serious
     - As R1 and S1.
     - pipeline model; ``set_collide`` run

Review of the word-pair SRAM row
--------------------------------

The third attempt at 56% top utilization rearranged the SRAM row as word pairs around an 80 um
center gap, sized the top core for 56%, and copied wide clock gates into each quarter of the die.
That change was reviewed with only the requirements, the specification and the change. The change
was then carried through detailed routing, which failed (row F1), and the flow went back to the
bank halves at 44%, so rows F2 to F5 apply to the documented setting only.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The specification's own count gives about 1,450 horizontal tracks across the middle of the
       die at 56%, while 1,922 nets of the word-pair layout cross it, so the claim that 56% routes
       rested on global routing alone.
     - serious
     - Carried through detailed routing before it became the default for sign-off: 2,709 router
       markers remained, and the default went back to the bank halves at 44%.
     - run record "Top level: third attempt at 56% utilization"
   * - F2
     - The specification after the change still described the 44% layout as built, and one of its
       tables was broken.
     - minor
     - The specification's floorplan section was rewritten for the layout that is built.
     - document build
   * - F3
     - The floorplan table was not derived again for the word-pair row (row width 423.9 um, which
       leaves 10.6 um at each end, and a core of about 115.1 um at the growth of 0.15).
     - minor
     - None, since the word-pair row is a setting that is not built; the table describes the bank
       halves.
     - none
   * - F4
     - The statement that no SRAM read data crosses the middle of the die is false: the victim's
       64-bit byte mask comes from either valid macro, one on each side of the center.
     - minor
     - Stated in the run record; those 64 nets are in the measured 1,922.
     - run record "Top level: third attempt at 56% utilization"
   * - F5
     - The word-pair layout placed at 55.5%, half a point under the specification's 56%.
     - minor
     - None, as the layout is not built; the own utilization check allows two points.
     - none

Review of the rail enables (release 1.3)
----------------------------------------

Release 1.3 adds ``RAIL_ENABLE``, which steers new lines off disabled rails (interface document,
section "Rail enables"). The change was reviewed before its patch was written, with only the
specification and interface documents and the change to go on. Its IDs are separate from those of
the plan review. Faults that this release accepts are stated as limits in the interface document,
section "Taking a rail out". The tests are entries of the release 1.3 testbench, each shared with
an older test (``+test=crc,rail_midtraffic`` also runs ``crc``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rail that does not drain (its port clock stopped or its port side held in reset) makes the
       prescribed fence hang. The walk evicts the window's lines on that rail into the pool, their
       puts never leave, and the fence timer never starts, because it waits for the window's last
       put to leave the pool. With 12 such lines the walk itself blocks on a full pool.
     - serious
     - None in this release, since dropping a disabled rail's puts would change the fence and count
       rules. The interface document states that a fence sends open lines on the rail they were
       opened with and that the procedure needs a rail that drains.
     - none: the testbench has no rail that stops draining
   * - R2
     - A line evicted just before a write that clears its rail's bit and reopened just after goes to
       the next rail. Its second put can leave on the idle rail before the first leaves on the busy
       one, and the far end then writes older bytes over newer ones. Setting a bit does the same in
       reverse.
     - serious
     - Document rule. A line's puts keep one rail while ``RAIL_ENABLE`` is unchanged, a row of the
       table of requests that meet allows two rails in either order, and the procedure stops the
       stores, writes the register and fences every window before the stores resume, to clear a
       bit and to set one.
     - none: the scoreboard checks the order of a line's puts within one rail only
   * - R3
     - Clearing a rail's bit does not cure the stall that motivates the change. With a rail that does
       not drain and the stores still running, about a quarter of the open lines are on that rail,
       and their evictions fill the pool within some 70 stores, after which ``host_ready`` stays 0.
     - serious
     - None in this release, for the reason given at R1. The interface document states that the
       register steers new lines only and serves a rail that still drains.
     - none: as R1
   * - R4
     - The remap moves a disabled rail's whole share to the next enabled rail. With 0xB rail 3
       carries half the puts, and with two adjacent rails on one of them carries three quarters, so
       the scattered workload stays well below the line rate of the enabled rails.
     - moderate
     - None in this release. An even spread needs a wider select after the late product bits in I3.
       The interface document gives the bounds.
     - ``+test=vectors,workload_rail`` (FIGURE ``drain_three_rails_mputs_per_s``, mask 0xB);
       ``+test=basic,rail_masks`` (each rail's put count against the model for all 16 masks)
   * - R5
     - The change did not say which stage reads the mask. Reading it in I1, as the window registers
       are read, or in I3 puts a store near the write on different rails, and a registered table of
       replacement rails would lag one more cycle.
     - moderate
     - The interface document names I3: a write performed at core edge E applies to every line
       opened in I3 after E. The replacement rails are computed from the register with no register
       of their own.
     - ``+test=basic,rail_masks`` and ``+test=crc,rail_midtraffic`` (every put's rail against the
       model). A line opened while the write is in flight on APB may take either value, so the exact
       edge is not checked.
   * - R6
     - A core reset returns the register to 0xF, and ``host_ready`` rises before firmware can write
       it again, so new lines open on the rail that was out.
     - moderate
     - Document rule. The interface document states that a core reset sets every bit, and that while
       a rail is out the host holds its stores after a core reset until firmware has written the
       register again.
     - ``+test=fence,rail_resets`` (0xF and the hashed rails after a core reset in mid-traffic)
   * - R7
     - An APB access in the first ``pclk`` cycle after a core reset or a ``presetn`` may end with
       ``apb_pslverr`` or complete, and the documents do not say which.
     - moderate
     - None in this release. ``RAIL_ENABLE`` follows the rule of the other registers, under which an
       access ends with ``apb_pslverr`` while the logic behind it is in reset.
     - ``+test=fence,rail_resets`` (a read and a write of 0x414 in the first ``pclk`` cycle after
       each reset). Every such access completed, so the ``apb_pslverr`` branch is not exercised.
   * - R8
     - A write to 0x414 cut by ``presetn`` after its request has reached the core side could be read
       as lost or as performed.
     - minor
     - Document rule. Such a write is performed, because ``presetn`` does not reset the core register
       file, and firmware reads 0x414 back after a ``presetn``.
     - none: no test cuts a write to 0x414 with ``presetn`` (``rail_resets`` cuts a read)
   * - R9
     - The mask at 0 keeps the hashed rails and nothing flags it, so a wrong write of 0 puts new
       lines back on a rail that was out.
     - minor
     - The interface document states that 0 acts as 0xF. No status bit is added, since firmware can
       read the register back.
     - ``+test=set_collide,rail_zero`` (every put on its hashed rail after 0 is written in
       mid-traffic)
   * - R10
     - The procedure needs fences, which are taken only at the host store port and signal only on
       ``host_fence_done``, so firmware on APB can neither issue nor observe them.
     - minor
     - Document rule. The procedure has the host fence every window on its store port after the
       firmware write.
     - ``+test=crc,rail_midtraffic`` (every window fenced on the host port after the write)

Release 1.5: even rail spread
-----------------------------

Release 1.5 spreads the new lines of a disabled rail evenly over the enabled rails (interface
document, section "Rail enables"), as a metal-only ECO on the spare cells of release 1.4. The change
was reviewed before its patch was written, with the specification, the interface document, the
proposed rule and the timing of the rail path of release 1.3 (+104.9 ps at the slow corner on
sign-off's parasitics). The review computed its failing cases with the reference model and a model
of the hash, and timed its own mapping of the select onto spare masters. Its IDs are separate from
those above. The tests are entries of the release 1.5 testbench, each shared with an older test.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Built from spares of fixed size and flavor, the select after the late product bits takes
       about six gate levels against three, with nets of 10 to 30 um, and adds 150 to 300 ps to a
       path that has 104.9 ps.
     - serious
     - Three changes, each from a failing layout (run record "Releases 1.4 and 1.5: spare cells and
       the even rail spread"). The decode of ``RAIL_ENABLE`` (the enabled rails in order and their count)
       is registered in eight spare flops, so that only a compare on ``p[30:24]`` and two selects
       follow the product. The rank is taken apart on ``p[31]``, which selects between two rails at
       the end. A start net that feeds two or more gates of the cone, or whose driver is of the
       weakest sizes, drives them through a spare buffer near its driver, and release 1.4's plan was
       revised to give every group a second buffer and the rail choice four more groups.
     - The stage's own timing on sign-off's parasitics (``metal_timing.txt``) and the sign-off run's
       slack check
   * - S2
     - ``p[29:24]`` may not exist in the netlist, since release 1.3 reads only ``p[47:30]``, so the
       ECO would rebuild those sum bits and their carries from spares, on the latest signals.
     - serious
     - Confirmed: the cone rebuilds the six sum bits ``p[29:24]`` from spare XOR, XNOR and carry gates.
       They count in the cone's timing above.
     - Sign-off's equivalence and RTL checks of the final netlist against the patched RTL
   * - S3
     - A mask write now moves lines between rails that both stay enabled (from 0xF to 0xB, x 64 to 85
       moves from rail 1 to rail 0), so a line reopened across the write can leave its puts out of
       order on two healthy rails.
     - moderate
     - Document rule. The interface document states it, and the procedure of "Taking a rail out"
       covers it.
     - ``+test=crc,rail_midtraffic`` (mask changes F to B, B to 7, 5 to E and 6 to 8 in traffic);
       ``+test=reset_port,rail_out`` (the procedure, with the order of each line's puts checked)
   * - S4
     - The claimed bound of 781 M puts/s with one rail off cannot be reached, since the lowest
       enabled rail takes 86/256 of the lines.
     - moderate
     - The interface document gives 260.4 * 256 / 86 = 775 M puts/s.
     - ``+test=vectors,workload_rail`` (FIGURE ``drain_three_rails_mputs_per_s`` with 0xB)
   * - S5
     - The share is even only for uniform product bits. Consecutive lines of a window whose node
       count is a multiple of a power of two (8 or 256) share x in runs, so they share a rail.
     - moderate
     - Document rule in the interface document. The same holds for the hashed rail of release 1.3.
     - none: the testbench's windows use node counts whose product bits are uniform
   * - S6
     - A count check against the model over random lines misses an off-by-one at the thresholds
       85/86 and 170/171 in about 2% of runs, and shows a share to 1/256 only over some 100,000
       lines.
     - moderate
     - The testbench sweeps every value of x for each of the 16 masks, besides random lines.
     - ``+test=basic,rail_masks`` (256 lines a mask, one for each value of x, and 384 random lines)
   * - S7
     - Registering the decode in spare flops applies a write one cycle after the documented edge,
       leaves the flops without reset, and takes them out of the scan chains.
     - moderate
     - Accepted. The interface document states that a write applies from ``E+1``. The flops load the
       decode of ``RAIL_ENABLE`` in every cycle, so they hold a valid value one cycle after the
       register does, before any store can reach I3 after a reset. The eight flops stay outside the
       scan chains, which the integration notes list.
     - ``+test=crc,rail_midtraffic``; ``+test=reset_core,rail_write_reset`` (a core reset during a
       write to 0x414)
   * - S8
     - The documents, the examples and the model describe the release 1.3 rule.
     - minor
     - The interface document, the specification and the reference model give the new rule.
     - ``+test=basic,rail_masks`` against the patched model
   * - S9
     - Masks 0x5 and 0xA gain nothing, since release 1.3 already splits them evenly, and the busiest
       rail now takes 8 of 12 consecutive lines against 6.
     - minor
     - Accepted, since the share over a window is even in both releases.
     - ``+test=basic,rail_masks``
   * - S10
     - The compare is wider than needed: ``p[31:25]`` gives the same worst share, and ``p[31:27]``
       a 5-bit compare with a bound 2.3% lower.
     - minor
     - Not taken. The 8-bit compare keeps the stated error at 1/256 and met timing once the decode
       was registered.
     - ``+test=basic,rail_masks``
   * - S11
     - Software cannot tell release 1.3 from 1.5, since both answer at 0x414 and the ID register has
       no release field.
     - minor
     - None in this release. A new read-only field needs a change of the register file's read
       select, which the spares near it could carry in a later metal ECO.
     - none
