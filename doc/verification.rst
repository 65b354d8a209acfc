Fandango-FMW verification plan
==============================

The engine is checked at three levels of abstraction before its layout is judged. A Python
reference model gives the expected puts for any stream of stores and fences. Two Murphi models
check the messages that pass from the intake through the directory to the links and rails, and
the pipeline that reads and writes the directory. A self-checking testbench at the top level,
written from the *Fandango-FMW interface* document and not from the RTL, runs the RTL and the
netlists. The project's own scripts then cover the targets that the sign-off command does not
measure.

Reference model
---------------

``model/fmw_ref.py`` models the engine at the level of transactions: window match, hash and
multiply-high, the directory with its eviction order, merging, fences with their counts and
timeout, the port resets, the framing of flits and the CRC-32. ``model/gen_vectors.py`` writes the
stimulus and expected flits of ``tests/cases/vectors`` from it, and the generated files are
committed with the generator. ``tests/test_model.py`` checks the model against the examples of the
interface document (among them both CRC values) and fails while the committed vectors differ from
what the generator writes.

Protocol models
---------------

Both models sit in ``model/murphi/`` and are run by ``make model`` outside CI. Each is built at the
smallest size at which requests collide, and idle fields are left undefined to keep the state
count down. A model that runs longer than five minutes is cut down, and what it leaves
out is written here.

============== ===============================================================================================
Model          What it holds and checks
============== ===============================================================================================
message model  Stores, fences, victims, beats, credits, puts and acknowledgments between the intake, the
               directory, the victim pool, the links and the rails, with port and core resets, the quiet
               period after a port reset and the fence timeout. It has two windows, two rails, three lines,
               two ways, two pool entries, two credits and five stores. A message that a state does not expect
               is an error. It checks that a put is in one place only, that an open line is newer than its
               puts, that the in-pool and sent counts match the puts they count, that credits are
               conserved, and that once resets and CRC errors stop the engine can always drain to idle.
pipeline model Stages I2 to I5 cycle by cycle with the tag, valid and age tables and the data and valid
               words of one set, with only the forwarding and the victim merge that the specification
               states. It checks that each put carries all bytes written to its line before the eviction,
               that no read at its write edge is used, and that the tag compare sees each earlier update.
============== ===============================================================================================

The message model has switches that put back faults found in the design review (counting at the
first beat, no quiet period, a walk before the pipeline drains, a timeout with an acknowledgment in
flight). Each switch must produce a counterexample, which shows that the model can fail. Each
counterexample that a model finds becomes a testbench case and a row of the design review.

Testbench
---------

The testbench ``tb/fmw_tb.sv`` drives the host port and APB, and models each rail's PHY and the
fabric behind it. The rail model counts flits in threes from the first flit after a cycle with
``railN_tx_valid`` at 0, checks each put's CRC and returns one acknowledgment per put after a
random delay of up to 1,024 ``port_clk`` cycles. It can also send an acknowledgment with a bad CRC
or leave one out. A scoreboard written in SystemVerilog from the interface document checks each put
on each rail (line, byte mask, node, window and data), the order of puts of one line, fence
completions, register reads and interrupts. The RTL asserts the 8-cycle bound from acceptance to
the line store on each store, and the SRAM wrapper models return an undefined word for a read at
the edge at which that word is written.

The bench has twelve runs. Each takes a few seconds, and all of them together stay under 40
seconds. A run passes when its last line is ``BENCH PASS``. The same runs are used on the RTL and
on the netlists, in the simulator and in Verilator.

==================== =======================================================================================================
Run                  What it covers
==================== =======================================================================================================
``basic``            one store, hits and misses, eviction of the oldest line of a full set, a fence of one
                     window, a store that matches no window, the register reset values
``vectors``          the reference model's directed and random vectors, compared flit for flit on each rail
``set_collide``      stores back to back to one set with evictions, including a store that hits line L in I5
                     while the next store evicts L in I4
``fence``            fences in mid-traffic, a store offered in each cycle around a fence with the latency
                     assertion, a fence whose last victim waits behind puts that have no credits, a fence of
                     an empty window and of a window id of ``NUM_WINDOWS`` (4) or more
``random``           random stores, fences and byte enables over several windows, with gaps on the host port
                     and random acknowledgment delays
``crc``              acknowledgment flits with a bad CRC (``CRC_ERRORS``, ``IRQ_STATUS.CRC_ERROR``), an
                     acknowledgment at a count of zero and one with a window id of ``NUM_WINDOWS`` (4) or more, a fence that
                     times out, and a second fence of that window that then completes normally
``reset_core``       core reset alone at its minimum length in mid-traffic, from a random start state,
                     acknowledgments of old puts still arriving after it, an access on each port in the first
                     cycle after it ends
``reset_port``       each port reset alone at its minimum length, asserted in each cycle of a put and of a
                     transfer between the clocks, puts kept in the pool and sent again from the first beat,
                     ``PUTS_LOST`` and ``WIN_STATUS[0]``, the rail model finding the next put
``reset_all``        all resets together at their minimum lengths from a random start state, then an access on
                     each port in the first cycle after each reset ends
``apb``              the register map, read-only and unmapped addresses, RW1C bits, wait states, accesses during
                     a core reset, ``presetn`` alone in mid-access, ``apb_irq``, a window disabled, fenced and
                     programmed again in mid-traffic
``workload``         scattered 8-byte stores, each opening a fresh line at an address drawn uniformly, which
                     prints ``FIGURE drain_mputs_per_s`` and gives the activity for power
``cycling``          scattered stores whose addresses are picked through the hash so that successive puts
                     visit the four rails in turn, which prints ``FIGURE cycling_mputs_per_s``
``fence_port_reset`` a port reset in the cycle after a fence is taken, on the rail of the fence's only put,
                     which has not left yet, with ``FENCE_TIMEOUT`` at 2,000 and each acknowledgment 1,000
                     ``port_clk`` cycles after its put. The put must wait out the quiet period and arrive. Neither
                     this fence nor a second fence of the window may end with ``host_fence_error`` or set
                     ``IRQ_STATUS.FENCE_TIMEOUT``, and the second fence must wait for the acknowledgment of its
                     own put. It runs after ``fence`` and ``rail_resets``.
``window_overlap``   window 0 inside window 1, in four rounds. A store opens a line under window 0, window 0 is
                     disabled, and a store to the same line must open it again under window 1, in a free way or
                     in two rounds by evicting the oldest line of a full set. The fence of window 1 must send
                     that line with window 1's id, node and rail and the second store's bytes alone, and the
                     fence of window 0 the first store's bytes under window 0. It runs after ``set_collide``
                     and ``rail_zero``.
==================== =======================================================================================================

The workload figure becomes the sign-off figure ``bench_drain_mputs_per_s``, whose goal is the
specification's throughput target. CI (``make test``) runs one bench of the top through the
sign-off command, with its coverage and mutants. The test command of release 1.5 ran three, those
of release 1.2, of the 1.3 ECO and of the 1.5 spread patch.

From release 2.0 the testbench, the reference model and the SV scoreboard hold the tests of
releases 1.3 and 1.5 themselves and equal their locked copies. In releases 1.3 to 1.5 they came as
the patches ``eco/rail_enable.patch`` and ``eco/rail_spread.patch``, which make applied to copies
of the frozen sources for the sign-off configurations ``fmw_top-eco`` and ``fmw_top-metal``. The
sign-off command takes at most twelve runs, so in those configurations each new test shared a run
with an older one and started after it from a core reset with a seed of its own, as the tables
below give. The older test kept its seed and its figures. Release 2.0 runs the same twelve runs,
which the top's design description (``designs/fmw_top.json``) names. Until commit e889194 it still
named release 1.2's twelve runs alone, once the ECO configurations had left, so the first draws of
mutants on the folded and gated RTL ran without the tests of the two tables below.

From release 1.3 the scoreboard keeps each line's hashed rail and the ``RAIL_ENABLE`` value under
which it was opened, and fails a put on any other rail. A line opened while a write to 0x414 is in
flight on APB may take either value.

=========================== ===========================================================================================
Run of ``fmw_top-eco``      Test added in release 1.3
=========================== ===========================================================================================
``basic,rail_masks``        all 16 masks with junk in bits [31:4], two new lines for each hashed rail in each window and
                            two lines opened by eviction, every put's rail and each rail's count against the model
``crc,rail_midtraffic``     a rail's bit cleared in mid-traffic with lines open on it and its acknowledgments held:
                            those lines still leave there, no line opened after the write goes there, the held
                            acknowledgments still count, and every window is fenced
``set_collide,rail_zero``   the mask at 0 written in mid-traffic: every line keeps its hashed rail
``fence,rail_resets``       a core reset and ``presetn`` alone, each in mid-traffic, with a read and a write of 0x414 in
                            the first cycle after each ends (0xF after the core reset, the value kept after ``presetn``)
``vectors,workload_rail``   the scattered workload with rail 2 disabled, which prints
                            ``FIGURE drain_three_rails_mputs_per_s`` (not a target) and checks that rail 2 gets no put
=========================== ===========================================================================================

Release 1.3's tests left out a core reset during a write to 0x414, a write to 0x414 cut by
``presetn``, the order of a line's puts across two rails, and a window with a node count of 0, and
the slave-error branch of the first access after a reset was never taken in their runs. Release
1.5 adds a test for each.

From release 1.5 the scoreboard keeps each line's ``p[31:24]`` and takes the line's rail from it by
the rule of the interface document. It also keeps the newest put received of each line, and counts
a put that arrives after a newer put of its own line on another rail. In ``fmw_top-metal`` the five
runs that held one test took a second, and each new test had a seed of its own.

=================================== ===================================================================================
Run of ``fmw_top-metal``            Test added or changed in release 1.5
=================================== ===================================================================================
``basic,rail_masks``                changed: for each of the 16 masks, 256 lines of window 0, one for each value of
                                    ``p[31:24]``, and 384 lines of window 1 drawn at random. Every put's rail
                                    is checked against the model. Each enabled rail's share must lie within 1/256 of 1/n
                                    over the 256 lines, and within 1/256 plus four standard deviations,
                                    4 * sqrt(p(1 - p) / N) for N lines and p = 1/n, over the drawn lines. A disabled rail
                                    gets none, masks 0 and 0xF leave every line on its hashed rail, and the shares are
                                    printed.
``crc,rail_midtraffic``             changed: the rounds go from 0xF to 0xB, 0xB to 0x7, 0x5 to 0xE and 0x6 to 0x8, so
                                    the write also moves lines between rails that stay enabled
``vectors,workload_rail``           changed: each enabled rail's share of the puts is checked as for the drawn lines
                                    of ``rail_masks``
``random,rail_node_zero``           a window with a node count of 0 under each of the 16 masks: all its puts on the
                                    lowest enabled rail, with node ``NODE_BASE``
``reset_core,rail_write_reset``     14 writes of 0x414 with a core reset placed from after the write to before it.
                                    Each ends with ``apb_pslverr``, or completes when it was answered before the reset
                                    or began after it, and all three outcomes must occur. The register reads 0xF unless
                                    the write began after the reset, and lines opened twice under the value read back
                                    take its rails.
``reset_port,rail_out``             the procedure of "Taking a rail out" in the interface document, to take rail 2 out
                                    and put it back. Before each write, four lines whose rail the write changes are
                                    evicted while their rail is in the quiet period after a port reset, so that their
                                    puts still wait there at the write. After the fences and the renewed stores, no put
                                    may arrive after a newer put of its own line, and each of the four lines must
                                    have changed rail.
``reset_all,rail_first_access``     16 reads and writes of 0x414, with ``core_rst_n`` rising from 10 ns before to 9 ns
                                    after the access's setup phase begins. An access first sampled at or before the
                                    second ``pclk`` edge after the rise ends with ``apb_pslverr`` and changes nothing,
                                    and a later one completes. Both outcomes must occur.
``apb,rail_write_cut``              14 writes of 0x414 cut by ``presetn`` from before the setup phase to the end of the
                                    transfer, with stores running. The value read back must be the old one when
                                    ``presetn`` fell before the request edge and the new one after it, and both must
                                    occur. Lines opened before the read back may take either value.
=================================== ===================================================================================

In release 1.5 each check of these tests was seen to fail once on a bad input, a changed copy of
the patched sources. With release 1.3's rule in the scoreboard, and again with release 1.3's RTL
under the new scoreboard, ``rail_masks`` failed on the rails of single puts and on the shares. With release 1.3's
rule in both, where the rails of single puts agree, the shares alone failed in ``workload_rail``
and in ``rail_masks`` for every mask of two or three rails except 0x5 and 0xA, which split evenly
under either rule. The other bad inputs were these:

* ``RAIL_ENABLE`` left out of the core reset (``rail_write_reset``)
* the core register file reset by ``presetn`` as well (``rail_write_cut``)
* the APB side's view of the core reset taken from the first stage of its synchronizer
  (``rail_first_access``)
* the enabled rails ranked from rail 3 down (``rail_node_zero``)
* a mask of 0 sending every line to rail 0 in the scoreboard (the hashed-rail check of
  ``rail_masks``)
* step 3 of the procedure left out (``rail_out``, where every put of the four lines was overtaken
  by the next put of its line)

The mutants of ``fmw_top-metal`` left the four older survivors of section "Surviving mutants", and
none of the drawn mutants fell in the logic of the spread. Mutants put into that logic by hand
(either threshold of the three-rail compare moved by one, ``x[6]`` in place of ``x[7]`` for two
rails, and the three-rail flag set for two rails) each failed ``rail_masks``, where the lines of
every value of ``p[31:24]`` meet each threshold exactly.

Equivalence
-----------

The sign-off command checks each level's netlist against its RTL with the equivalence checker.
Two proofs of the project cover the changes that release 2.0 makes to the RTL. Each is listed with
its bad input among the own scripts below, and its last results stand in its log in
``tools/logs/``.

``tools/fold_equiv.sh`` proves the RTL equal to release 1.2's RTL with the rail-enable and
rail-spread patches applied. Of the 27 design files, 26 are byte-equal to the patched copy. The one
that differs, ``fmw_apb_slave.sv``, selects the rail enables' answer inside its answer register,
where the patch kept that answer on nets of its own, and the equivalence checker proves it equal.

``tools/gate_equiv.sh`` proves each gated SRAM wrapper equal to the ungated wrapper, with the
macro's model inside both, so that the memories themselves are compared. Synthesis puts the
library's clock gate cell in place of the gate's RTL model, and the checker takes that cell as the
enable of the registers behind it. Neither proof looks for glitches on a clock. The gate's own
assertions look for them in every bench run (design review, section "Release 3.0: glitch
assertions of the clock gates").

Own scripts
-----------

These scripts cover the targets that the sign-off command does not measure. Each is seen to fail
once on a bad input before it is trusted, and a script that cannot run (a missing tool, file or
report section, a line it cannot parse, a crash or a time-out) fails. A failing own check makes
``make signoff`` end with an error.

==================== ================================================================ ================================
Script               Check                                                            Bad input that fails it
==================== ================================================================ ================================
scan shift           shifts a pattern through each of the 31 chains at the top        a chain cut in one place
                     and the 5 of the partition alone in shift mode, and checks
                     the length and the pattern at each output
four-state reset     short four-state simulation from an unknown state, in which      a handshake output left
                     no control output is unknown after reset                         without reset
flat timing          setup and hold across both levels from each level's final        a partition read without
                     netlist and parasitics, at the slow and fast corners             its parasitics
utilization          the top's band and the partition's core against the              a floorplan 10% too small
                     floorplan's utilization, spare cells counted
hold-buffer area     hold-buffer area at each level as a share of its cell area,      a netlist whose hold
                     split by cause (domain crossing, macro, scan chain)              buffers exceed the share
SLVT share           SLVT cells as a share of all cells at each level                 an all-SLVT netlist
skew and insertion   skew and insertion delay in each domain and level, and for       a tree with one branch
                     ``core_clk`` from the top's port to the partitions' registers    delayed
insertion across     ``core_clk`` insertion on the routing session's SPEF, on the     a missing SPEF
extractions          final DEF read back and extracted in a new session
                     (``flow/lib/read_back_extraction.tcl``) and on sign-off's
                     SPEF, which must agree within 2%
                     (``make own-insertion-extractions LEVEL=...``)
power breakdown      ``scripts/power_breakdown.py`` splits a sign-off power run       instances, partitions and
                     into groups, units, flavors and SRAM clock pins, with each       assumed macro power that miss
                     register's clock-pin part from a timer session (a figure         sign-off's total, a timer
                     script, with no limit)                                           session that disagrees with the
                                                                                      table, a missing enable
                                                                                      activity, an unreadable number
clock-gate coverage  ``scripts/clock_gate_coverage.tcl``, the share of register       a layout in which no clocked
                     and SRAM clock pins behind a clock gate                          register is found
fold proof           ``tools/fold_equiv.sh``, section "Equivalence"                   an APB slave that answers a
                                                                                      read of ``RAIL_ENABLE`` with an
                                                                                      error
gate proof           ``tools/gate_equiv.sh``, section "Equivalence"                   a wrapper whose read clock is
                                                                                      gated by ``wen``
APB core-reset unit  ``tb/unit/apb_core_reset_tb.sv`` runs the APB slave, the         the RTL of commit 6f071f1, whose
bench                register file and the core reset synchronizers with              APB state machine took the core
                     ``core_rst_n`` falling at the ``pclk`` edge that first samples   reset's asynchronous assertion
                     the access phase of a write to 0x020, and at the edge at which   as data
                     a read of 0x400 first samples its acknowledge. The write must
                     change nothing, a read must end either with ``apb_pslverr``
                     and 0 or without it and with the ID value, and the next access
                     must complete within 1,000 ``pclk`` cycles
acknowledgment       ``tb/unit/ack_port_reset_tb.sv`` runs the partition with the     the RTL of commit 6f071f1, whose
port-reset unit      top's link sender, put counts and core reset synchronizer, with  ``link_ack_valid`` fell with the
bench                ``port_rst_n`` falling at the ``core_clk`` edge that takes an    port reset between ``core_clk``
                     acknowledgment of window 2 from the partition's link register.   edges
                     ``ack_underflow`` must stay 0, and the window's sent count on
                     rail 1 must end at 0, taken by the acknowledgment or cleared by
                     the port reset
==================== ================================================================ ================================

The two unit benches run in CI's short checks (``make unit-benches``), not in ``make signoff``.
An RTL simulation never shows a flop that resolves late after sampling a changing input, so each
bench runs three copies of its blocks from one stimulus. The reset falls 1 ps before the edge in
the first copy and 1 ps after it in the other two. Just after the edge, every register bit that
differs between the first two copies has sampled the reset inside its window, and the third copy
takes each such bit from one of them. All combinations are run when 12 bits or fewer differ, and
4,096 drawn ones otherwise, each from reset. The register list of a bench holds every flop of its
blocks, and the bench prints the bits that differed and the number of combinations. It passes only
on its ``UNIT PASS`` line.

On the current RTL the APB bench finds one such bit in each of its two cases, the second stage of
``u_core_reset_apb``. The acknowledgment bench finds seven, all in partition flops that take the
port reset as a synchronous reset (the ready synchronizer, ``link_port_reset`` and the read side
of the acknowledgment FIFO). Every combination passes. On the RTL of commit 6f071f1, with the
register lists and the synchronizer's parameter changed to suit that RTL, the APB bench fails 33 of
its 40 combinations and the acknowledgment bench 32 of its 128.

A further script in CI compares the placed design and the flow's settings with the floorplan and
scan targets: utilization, keep-outs, pin sides, macro orientation, chains and routing layers. The
outlines are release 1.2's, which were sized without spare cells, so this check judges the band
of 2% around the utilization target without them and reports the figure with them beside it.

The new scripts gave these figures. Those of release 2.0 come from development runs, and its
release run gives the final ones.

=================================== ============================== ====================================
Figure                              Layout                         Value
=================================== ============================== ====================================
clock pins behind a clock gate      release 1.5 top                58.5% of 14,435 registers, 0 of 44
                                                                   SRAM clock pins
SRAM clock pins behind a clock gate release 2.0 top, development   44 of 44
``core_clk`` insertion at the top   release 2.0 top, development   333.1 ps on the routing session's
                                                                   SPEF, 333.1 ps on the DEF read back,
                                                                   336.8 ps on sign-off's SPEF (1.11%)
=================================== ============================== ====================================

The own checks of release 2.0 read the extraction of the session that routed the final layout.
Those of releases 1.4 and 1.5 read sign-off's extraction, because the flow's extraction of a
layout read back from DEF gave 28% more resistance (run record "Releases 1.4 and 1.5: spare cells
and the even rail spread"). The read-back session had never loaded the layers' resistance, which a
DEF does not carry. Every extraction now checks those values first, and the insertion check above
compares the three extractions.

Surviving mutants
-----------------

The sign-off command's draw of mutants on the RTL of release 3.1 (release run of commit 3347963,
93.3% of all and 90% of control mutants at both periods) leaves four survivors, mutants 2, 25, 91
and 93, and none of them lies in logic that a port of the top can show wrong. Mutants 2, 25 and 91
(numbered 90 before) survived every release from 1.2 on. Mutant 21 of those draws (bit 9 of the
quiet counter in its compare with 1,024) is caught now that the end of the quiet period reaches
``link_port_reset``. Mutant 93 is new. It starts the partition's returned-credit pointer at 4
instead of 0 after a reset, so the partition returns 28 credits that it does not owe. The top has
held its credits at 16 since ``link_port_reset`` stays 1 through the quiet period, so those pulses
change nothing that leaves the block. They do break the partition's own rule that no credit
returns while ``link_port_reset`` is 1, which only a bench of the partition alone could see. The
reasons below were worked out from the RTL; no proof of them was run. A draw run before the rail
tests were named again (commit e889194) also left mutant 0, bit 0 of ``above_high ? rail_third :
rail_second`` stuck at 0 in the spread's rank select, which sends a line of rail 1 or 3 to rail 0
or 2 while one to three rails are enabled; with the rail tests in, ``rail_masks`` catches it.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Place
     - Mutant
     - Why it survives
   * - ``fmw_directory.sv``
     - forwarded tag bit 33 stuck at 0 when I3 forwards a new line's entry from I4
     - The forwarded entry feeds only the victim, and a line opened one step ahead is the newest of its set, so the store behind it never evicts it.
   * - ``fmw_put_counts.sv``
     - no clear of the sent counts on a core reset
     - The link sender's port-reset flag is set on the reset's first cycle and clears every sent count on the second; the reset lasts longer.
   * - ``fmw_link_rx.sv``
     - bit 2 of the returned-credit pointer's reset value inverted
     - The pointer chases the synchronized read pointer within 28 cycles of the reset, while the top still holds its credits at 16 for the quiet period.
   * - ``fmw_apb_slave.sv``
     - the APB side's view of the core reset stuck deasserted in the request handshake
     - ``request_seen`` follows the request synchronizer, which the reset clears one cycle later anyway.

The partition's own draw (its two runs in the release run of commit 77b2548, on the RTL and bench
of release 3.1) leaves mutant 103: ``!quiet`` stuck at 1 in ``read_index == 2'd0 && beat_level >=
LEVEL_BITS'(3) && !quiet``, in the logic of the framer's ``put_start`` (``fmw_framer.sv``). Why it
survives has not been worked out, and no test has been added for it.
