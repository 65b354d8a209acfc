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
       through at most one gate from a flop. From release 3.1 ``link_ack_valid`` is its flop alone:
       its receiver in the top is not cleared by a port reset, and the AND made it fall between
       ``core_clk`` edges into five flops there. An acknowledgment that the flop still holds at the
       reset's first edge reaches the counts no later than the port reset's clear.
     - ``reset_core``, ``reset_port``, ``reset_all`` and ``apb`` (resets asserted in the middle
       of transfers); from release 3.1 the unit bench ``ack_port_reset``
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
     - ``FENCE_TIMEOUT`` must be at least 1,500 core cycles at the base grade and 1,700 at the fast
       grade (the fabric's 1,024 port cycles plus the partition's wait); the interface specification
       says so.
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

Release 2.0: clock gates of the SRAMs
-------------------------------------

Release 2.0 puts two latch-based clock gates in each SRAM wrapper, ``rclk`` enabled by ``ren``
and ``wclk`` by ``wen``, with ``scan_en`` as the test enable (specification, section "Power").
The RTL change was reviewed before it was merged, with the specification, the power plan and the
change to go on. Each row is a case worked through the RTL cycle by cycle. Rows P1 to P4 are faults
and rows P5 to P16 are cases that hold, with the reason. P1 and P2 were found in the clock-tree
and ECO scripts of the layout flow as they stood before the change reached them.

The review ran the bench with a checker bound into both wrappers (one rising edge per cycle on
each clock pin when its enable or ``scan_en`` is 1 at the rising edge of ``clk``, none otherwise)
on the tests ``basic``, ``set_collide``, ``fence``, ``random``, ``reset_core``, ``reset_port``,
``reset_all``, ``apb``, ``rail_midtraffic``, ``rail_resets``, ``rail_zero``, ``vectors`` and
``workload`` with no error, and compared the gated ``fmw_sram_128x64`` with the ungated wrapper for
20,000 random cycles (5% X enables, ``scan_en`` toggled in both clock phases, 2,011 enable pulses
inside the clock's high phase) with equal read data and memories. The checker and the unit bench
were not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The layout bypasses the new gates. ``flow/fmw_top/cts.tcl`` (as it stood then)
       collects every ``rclk`` and ``wclk`` pin of the ``fakeregfile_*`` instances and
       disconnects it from its net before the tree is built. With the gates that net is the gate's
       ``GCLK`` (``read_clk``, ``write_clk``). Later the script connects the same pins to the
       ``sram_clock_tap`` nets of the SRAM branch, driven from ``core_clk`` through the tap
       buffers. Step by step for ``u_data_b0_w0``: synthesis gives ``u_read_gate/u_icg``
       (ICGx1) with ``GCLK`` on the macro's ``rclk``; cts.tcl disconnects ``rclk``; the "wide
       clock gates" loop finds no sink on that ``GCLK`` and skips it; the tree builder takes the
       gate's ``CLK``, which stays on the core clock net, into the register tree as a sink; the
       SRAM branch reconnects ``rclk`` to its tap net. The macro then sees every core clock edge, as in release 1.5, and the 44
       gates drive nothing. The 91.2 mW saving of the Power plan does not happen, and the
       layout's macro clocking no longer matches the RTL.
     - serious
     - The clock-tree stage takes each gate's ``CLK`` off the tree in place of the macro pin, hangs
       it on the SRAM branch, places the gate beside its pin, and keeps the gate and its output net
       from repair while the clock input is open.
     - the development runs of release 2.0 (every macro clock pin driven by its gate, on the SRAM branch.s
       taps) and the sign-off power run of the four-rail workload
   * - P2
     - Once P1 is fixed so that the gates stand in for the macro pins on the SRAM branch, the
       lead is aimed at the wrong pins. cts.tcl computes the tap delays and prints the lead from
       the pins on the tap net, and ``choose_tap_flavors`` in ``flow/fmw_top/eco.tcl`` sets the
       tap flavors from the loads of each tap net. Those loads become the gates' ``CLK`` pins,
       and each macro pin lies one gate delay behind. The kit's ICGx1_ASAP7_75t_R gives
       ``CLK`` to ``GCLK`` rise of 12.9 to 20.1 ps at FF and 25.3 to 42.1 ps at SS, for an input
       slew of 10 to 40 ps and a load of 1.44 to 2.88 fF. With the gate pins aimed 50 ps
       early, the macro pins are only about 30 to 37 ps early at FF, which eats the hold margin
       that the lead exists for (50 ps macro hold plus 8 ps uncertainty, no macro hold buffers in
       the budget), and at SS every macro read path, among them the tag reads into I3, the
       critical stage, comes 25 to 42 ps later, against +8.3 ps of setup slack at the top in
       the last release run.
     - moderate
     - The clock-tree stage and the tap flavor choice measure the lead at the macro pins behind the
       gates.
     - the flow's printed SRAM lead at the macro pins, the own clock-tree check (SRAM lead), sign-off
       timing at SS and FF
   * - P3
     - The bench does not see a wrong gate. With a copy of the gate without its latch (``gated_clk = clk &
       (enable | test_enable)``, no latch) in place of ``rtl/fmw_clock_gate.sv``, bench test
       ``basic`` ends with BENCH PASS, although the review checker finds, in each of the 22
       macros, 260 cycles with a read edge whose enable was 0 at the clock's rising edge: the
       enable rises after the edge while the clock is still high and makes a second edge. Such a
       gate would glitch in silicon. The mutant replaced the other gates too (pool, victim,
       merge, FIFOs), and the bench still passed.
     - minor
     - Not fixed in this release: no edge-count assertion was added to the wrappers, so a gate that
       glitches is left to the proofs.
     - ``tools/gate_equiv.sh`` (each wrapper against the ungated one, with the library gate as an
       enable), sign-off's equivalence of the netlist against the RTL; the bench alone does not
   * - P4
     - The specification's "Power" section says that a data or valid macro is written in 9% of
       the cycles of the four-rail workload. A valid macro is written by every store of its
       bank (``i5_valid_wen[b] = i4_store && i4_way[1] == b``), not only by the stores of one
       quarter. In bench test ``workload`` (seed 11) the checker counts 9,379 and 9,318 write
       edges in 26,738 cycles on ``u_valid_b0`` and ``u_valid_b1`` (35%), against 2,241 to
       2,446 on the data macros (8.4 to 9.1%). With the duties of that run (tags read 73.8%,
       written 17.4 to 17.6%) the saving comes to about 91.4 mW, so the plan's figure stands;
       only the sentence is wrong.
     - minor
     - The section now gives 35% for the valid macros' writes.
     - the sign-off power run of the four-rail workload
   * - P5
     - Scan shift: ``scan_en`` = 1 opens both gates of every macro, so each macro gets every
       shift edge with ``ren_in`` and ``wen_in`` from shifting flops, exactly as the ungated
       wrappers did. The unit bench with ``scan_en`` high in 9,842 of 20,000 cycles matched
       the ungated wrapper.
     - none
     - none needed: the macros are outside the chains, and a core reset makes their contents
       irrelevant (every line invalid, a new line rewrites its whole valid word)
     - the unit bench; shift-mode timing with ``scan_en`` held at 1
   * - P6
     - Capture with ``scan_en`` = 0: the gates follow ``ren`` and ``wen`` computed from
       scan-loaded flops, which hold 0 or 1, never X. A macro gets an edge only where its
       enable is 1; where it is 0 the ungated macro had an edge but did nothing with it. Garbage
       enables write garbage, as before the change.
     - none
     - none needed
     - the unit bench (edges with enable 0 and 1 against the ungated wrapper)
   * - P7
     - ``scan_en`` changing against the clock: it enters the latch with the enable. A change
       while ``clk`` is high waits for the low phase; a change while ``clk`` is low reaches the
       latch output but not ``GCLK``, which is ``clk`` AND the latch. Only the next rising edge
       needs it settled, the same need as for the 156 existing gates. ``test_mode`` reaches only
       the reset synchronizers (``rst_n = stage2 | test_mode``), not the gates or their enables.
     - none
     - none needed
     - the unit bench (``scan_en`` toggled at random times in both phases, no extra or lost edge)
   * - P8
     - Core reset. Every enable is a flop with a synchronous reset, or an AND in which such a flop
       gates the rest (``read_bank`` uses ``i4_way``, which has no reset, behind ``i4_evict``,
       which has); none uses ``rst_n`` combinationally. When ``rst_n`` falls (asynchronously, through
       ``fmw_reset_sync``) the enables keep their value until the next edge, so the access of
       that edge happens in both designs, and from then on all enables are 0 until stores
       return. In simulation each macro gets one edge with an X enable at the first edge, before
       the reset has cleared the flops; the model does nothing on it, as the ungated model did.
     - none
     - none needed
     - review checker in ``reset_core``, ``reset_all``; the four-state reset check on the
       gated RTL (PASS)
   * - P9
     - ``presetn`` and the port resets: neither reaches the pipeline's enables (``presetn``
       clears the APB side; a port reset acts on the link side and the pool), so no macro
       access is added or lost.
     - none
     - none needed
     - review checker in ``reset_port``, ``rail_resets``, ``apb``
   * - P10
     - Fences and register writes in mid-traffic: the enables depend only on the pipeline's
       valid and decision flops (``i2_valid``, ``i4_new_way``, ``i4_evict`` with ``i4_way[1]``,
       ``i5_data_wen`` and ``i5_valid_wen`` with ``i4_merge``). A register write changes only
       which stores exist (window match) or the data written (rail, node); a walk operation sets
       ``i2_valid`` and, when it evicts, ``i4_evict``, and never ``i4_store``. Every macro
       access keeps its edge and no other cycle gets one.
     - none
     - none needed
     - review checker in ``fence``, ``rail_midtraffic``, ``apb``, ``random``, ``vectors``,
       ``workload``
   * - P11
     - First cycle after an enable rises: all enables come from core clock flops, at most
       through one AND (``data_wen = i5_data_wen && !i4_merge``, where ``i4_merge`` is a flop
       of the directory's I4 registers). They change only after the registers' rising edge,
       which comes 40 to 60 ps after the gate's ``CLK``, and settle long before the next edge.
       Nothing changes them in the low phase. Setup at the gate loses the lead out of 941 ps on
       nets that already reach the macro's ``ren_in`` and ``wen_in`` beside it; hold at the gate
       gains the lead, and the ICGx1 enable hold is negative in the kit's tables.
     - none
     - none needed
     - sign-off timing of the gates' enables (clock gating setup and hold)
   * - P12
     - Read and write of one word at one edge: both gates take the same core clock edge, and the
       model still sees ``wen_in`` at the ``rclk`` edge because the wrappers drive ``ren_in`` and
       ``wen_in`` ungated. A write cannot happen unseen by a read of the same edge. In all runs
       above the data and valid macros never read a word at its write edge (the I4 merge
       suppresses the I5 write); the tag macros do (121 to 157 times each in ``set_collide``),
       and the directory replaces those reads with the forwarded I4 entry. A few ps of skew
       between the two gate outputs of one macro therefore changes no result that is used.
     - none
     - none needed
     - ``set_collide`` with the X-returning model; the review checker's same-word assertion on
       the data and valid macros
   * - P13
     - Glitches: an enable that changes while ``clk`` is high cannot reach ``GCLK``, because the
       latch is closed then. In the unit bench 2,011 forced enable pulses inside the high phase
       gave no extra or shortened edge.
     - none
     - none needed
     - the unit bench
   * - P14
     - Equivalence with the ungated design: given the macro model (no action at an edge whose
       enable is 0 or X), removing the edges of disabled cycles changes no memory word and no
       read data. The unit bench matched the ungated wrapper in all 20,000 cycles, including
       1,947 cycles with an X enable, and every listed bench test passed with the checker.
     - none
     - none needed
     - the unit bench; the bench tests above
   * - P15
     - X in simulation: an X enable makes the gated clock go from 0 to X, which the model takes
       as a rising edge and then skips on its X ``ren_in`` or ``wen_in``. That is what the
       ungated model did at every edge with an X enable, so X does not spread further than
       before.
     - none
     - none needed
     - the unit bench (5% X enables)
   * - P16
     - Power-up: until the clock runs the latch follows random flop values, and ``GCLK`` stays
       low while ``clk`` is low. The first edges may give a random access, as every edge did to
       the ungated macros, and the core reset makes it irrelevant.
     - none
     - none needed
     - the four-state reset check

Release 3.0: glitch assertions of the clock gates
-------------------------------------------------

Release 3.0 closes row P3: the clock gate ``fmw_clock_gate`` now asserts that each rising edge of
its gated clock is a rising edge of ``clk`` whose enable (``enable | test_enable``) was high before
it, both sampled before the edge's time step as the latch holds them. The change was reviewed
before it was merged, with the specification, the plan of the fast grade and the change to go on.
The review ran the bench at both periods and harnesses of its own in the bench's simulator and in
the four-state simulator. Its first row led to a second check, at each falling edge of the gated
clock, that ``clk`` has fallen too.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - ID
     - Finding
     - Severity
     - Resolution
     - Test or proof
   * - G1
     - The assertion looks only at where a gated pulse starts, so a pulse that ends while
       ``clk`` is still high passes. A copy of the gate with the live enable and-ed into its
       output (``clk & enable_latch & (enable | test_enable)``) passed all 12 bench runs with
       the assertion quiet, although every enable that a flop drops at a rising edge then makes
       a pulse one clock-to-output wide on the macro clock. A harness with that gate counted 100
       runts in 100 cycles and no assertion failure.
     - moderate
     - A second check at each falling edge of ``gated_clk``, judged once the time step has
       settled, that ``clk`` has fallen too. It fired on every runt of the review's harness and
       stayed quiet on the real gate in all 12 bench runs at 941 ps.
     - the glitch test's copy that cuts pulses short; the bench at both periods in the release run
   * - G2
     - A zero-delay race gets a different verdict in each simulator: an enable written by a
       free-running process at the exact times of the rising edges (not woken by the clock)
       fired the assertion 503 times in the four-state simulator and never in the bench's. No
       bench test drives an enable like that, since the bench ties ``scan_en`` to 0.
     - minor
     - None in the gate. A test that moves ``scan_en`` or another enable from a port must move it
       away from the clock's edges.
     - the review's race harness
   * - G3
     - The real gate stayed quiet in the 12 bench runs at 941 ps and at 842.1 ps, with a gate
       clocked by another gate's output, with a clock and an enable unknown until reset, with
       ``test_enable`` toggled in the low phase, and in the four-state reset check of the top's RTL.
     - none
     - none needed
     - the bench at both periods; the four-state reset check
   * - G4
     - The bench now sees a gate without its latch: all 12 runs fail at the first SRAM read gate
       (``u_pipe.u_directory.u_tag0.u_read_gate``), and sign-off fails. The bench's build checks the
       assertion without any extra option.
     - none
     - none needed
     - the glitch test; the review's bench run with the latch taken out
   * - G5
     - Synthesis never reads the assertion, since the flow reads the library gate's wrapper in
       place of the RTL gate and ignores assertions. The partition's equivalence reference, which
       does read the RTL gate, gave byte-identical netlists with and without it.
     - none
     - none needed
     - the equivalence reference of ``fmw_sram_64x64``; equivalence of the placed netlist
   * - G6
     - Run time: the 12 runs took 41.99 s without the assertion and 42.04 s with it at 941 ps,
       and 43.05 s and 45.63 s at 842.1 ps, on a loaded host. Single runs varied by up to 50%.
     - none
     - The bench's 40 s mark is to be measured again on a quiet host.
     - the bench check's note of the runs' time
