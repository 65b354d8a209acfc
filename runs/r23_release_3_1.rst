Release 3.1: four RTL faults of release 3.0 mended, both levels laid out again
===============================================================================

Release 3.1 is release 3.0 with four faults of its RTL mended. All four go into one change, and
both levels are laid out again from the RTL at 842.1 ps and signed off at both grades, as in
release 3.0. No ECO or metal change was made.

The faults
----------

=============================== ========================================== ===========================================
Fault                           Cause                                      Mend
=============================== ========================================== ===========================================
A fence across a port reset     ``link_port_reset`` fell when the link's   ``link_port_reset`` stays 1 until the end
times out, and its late         reset synchronizer released, while the     of the quiet period has passed a register
acknowledgment completes a      framer held puts for 1,024 more            (``port_ready``) and a two-flop synchronizer
later fence early               ``port_clk`` cycles. The top sent the      into ``core_clk``. Puts wait in the pool, so
                                put, counted it as left and ran the        no fence timer runs for them.
                                fence timer meanwhile.
A store meets a line open       ``tag_hit`` compared the tag and the       ``tag_hit`` also takes ``window_equal``. The
under another window and        valid bit only, and the model's lookup     store misses and opens the line again under
merges into it                  matched the line address alone.            its own window; the model follows.
The APB side takes the core     ``core_up_pclk`` fell between ``pclk``     Its synchronizer's second stage has no
reset as data                   edges into five registers of the APB       asynchronous clear (``ASSERT_AT_EDGE``), and
                                state machine, which could resolve apart   an answer registered at the edge where it
                                and hang the bus.                          falls is shown as ``apb_pslverr``.
A port reset sets               ``link_ack_valid`` was ANDed with          ``link_ack_valid`` is a register alone, and
``ACK_UNDERFLOW``               ``link_rst_n``, which fell between         ``link_ack_window`` has no reset, so one
                                ``core_clk`` edges into five flops of the  register decides whether the acknowledgment
                                top.                                       passes.
=============================== ========================================== ===========================================

The other places where a reset reaches flops that it does not clear were read as well:
``link_put_credit``, ``link_crc_error`` and ``link_port_reset`` each reach one register of the top,
and the APB handshake and the interrupt cross through two-flop synchronizers.

Tests that fail before the mend
-------------------------------

Each fault has a test that fails on the RTL of commit 6f071f1 (release 3.0) and passes on the
mended RTL, at 941 ps and at 842.1 ps.

================================== ==================================================================
Test                               On the RTL of 6f071f1
================================== ==================================================================
bench ``fence_port_reset``         "fence of window 1 timed out at 35850.4 ns, not before 36883.2 ns",
                                   "completed with host_fence_error", "fence of window 1 completed
                                   before the put of line 0x000008000f9 ... was acknowledged"
bench ``window_overlap``           "fence of window 1 sent no put of line 0x0518e17d8db", "put of line
                                   0x0518e17d8db window 0 ...: mask 0x000000ffffff0000, expected
                                   0x000000ff00000000" (36 errors)
unit bench ``apb_core_reset``      33 of 40 combinations fail: "read of 0x020 after the core reset got
                                   no apb_pready within 1,000 pclk cycles" (``request`` 1 in
                                   ``REFUSE``), "read of 0x400 ended without apb_pslverr and with data
                                   0x00100c00"
unit bench ``ack_port_reset``      32 of 128 combinations fail: "ack_underflow pulsed, though the
                                   acknowledgment matched a put of its window"
================================== ==================================================================

On the mended RTL the unit benches find one differing bit in each APB case
(``u_core_reset_apb.stage2``) and seven in the partition, all cleared by the still-asserted reset,
and every combination passes. The reference model's test of the window rule fails on the old
lookup, and the regenerated vectors are byte-identical to the committed ones. ``make model`` passes
with the link quiet during a port's quiet period (315,580 states), and ``make model-faults`` catches
all eight faults.

Layout
------

The first layout of the mended RTL (build of commit ee1f576, then 767c235) kept release 3.0's
closure, but two checks failed.

* Sign-off hold at FF missed by 0.1 ps on ``u_pool.g_entry[1].line[280] ->
  u_pool.g_entry[5].line[10]/SI``, a scan input fed across two strip leaves 49 ps apart. The ECO's
  last repair round had left it at +1.3 ps (RSZ-0064, crowded wires). The ECO now gives every
  endpoint left under the 5 ps hold margin a BUFx2 at its data pin, kept only where setup keeps
  5 ps, as the partition's ECO does (commit 767c235). Five strip scan inputs took one, and the
  routing session's worst hold rose from +1.3 to +5.5 ps.
* The top's flat timing in the shift mode at FF missed by 13.6 ps on ``u_port0/u_reset.port_ready
  -> u_port0/u_reset.u_ready_sync.stage1``. The new synchronizer captures from the ``port_clk``
  domain, and lacked the 100 ps of shift-mode hold allowance that the partition's other such
  captures carry for the shift-mode clock window. The partition's shift SDC now lists it
  (commit ec370ce), and flat timing passes in both modes at every corner.

Every other own check of the top passed on the first layout. Both levels' crossing checks passed
with the new synchronizers.

Release run
-----------

A first release start at commit ec370ce was stopped after the partition's two sign-off runs (both
PASS), once a review of the mend found that ``link_port_reset`` no longer followed ``test_mode`` and
that a comment of the APB side's synchronizer had become untrue (commit 6711723 mends both, and
the documents took the review's other findings in commit 2be869b).

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 6711723 then passed both
partition runs and every own check of both levels, but both top runs failed hold at FF by 0.3 ps:

::

    fail hold/func/FF: -0.000299 ns (at least 0), u_regs.win_seed[30]$_SDFFE_PP0P_/QN to
      u_regs.win_seed[62]$_SDFFE_PP0P_/SI; 1 of 34013 endpoints miss

The routing session had timed that scan hop at +5.2 ps, on our own extraction, which reads more
wire capacitance than OpenROAD's. The top's ECO now times the early side on OpenROAD's extraction
of the repaired DEF, as the partition's does, and buffers every endpoint under 2 ps (commit
3347963). In the same build folder the top's ECO, GDS and its part of ``make signoff`` then ran
again at 3347963 (own checks, both sign-off runs with ``--record``, the insertion check), followed
by ``make handoff doc-pictures``. The ECO buffered two scan inputs, ``u_regs.win_seed[62]`` and
``u_regs.fence_timeout[5]``, and the router left no marker. The partition's files are the same at
both commits. A single ``make signoff`` of 3347963 from a clean checkout was not run.

Verdicts: ``fmw_port`` and ``fmw_port-fast`` SIGNOFF PASS (27 checks each), ``fmw_top`` and
``fmw_top-fast`` SIGNOFF OPEN (28 checks pass, open on the throughput goal alone). The own check
of insertion across the extractions fails at the top, as in release 3.0:

::

    FIGURE insertion_core_clk_session_ps 321.4
    FIGURE insertion_core_clk_read_back_ps 321.4
    FIGURE insertion_core_clk_signoff_ps 328.5
    insertion across extractions: FAIL (2.21%, limit 2.0%)

================================= ===================== =====================
Figure (fast grade / base grade)  Release 3.0 (4ac6bff) Release 3.1 (3347963)
================================= ===================== =====================
setup at sign-off, top            +29.6 / +66.4 ps      +36.5 / +116.5 ps
setup at sign-off, partition      +38.2 / +38.2 ps      +128.8 / +152.9 ps
hold at sign-off, top             +3.1 ps               +2.0 ps
hold at sign-off, partition       +8.1 ps               +9.2 ps
flat setup, top                   +26.6 / +121.5 ps     +32.2 / +130.4 ps
flat hold, top                    +6.9 ps               +5.8 ps
hold buffers, partition / top     4.16% / 1.92%         3.83% / 1.80%
top insertion, skew               318.7 ps, 37.7 ps     321.4 ps, 32.8 ps
skew top to partitions            66.1 ps               77.1 ps
SRAM clock lead                   42.5 to 46.9 ps       42.2 to 55.6 ps
SLVT, partition / top             1.52% / 15.01%        2.14% / 13.60%
power, four-rail workload         175.0 / 171.5 mW      174.3 / 169.9 mW
IR drop, top                      1.19% / 1.09%         1.43% / 1.27%
scattered stores                  880.0 / 855.2         883.5 / 850.5 M puts/s
rail 2 disabled                   708.2 / 701.9         711.5 / 699.8 M puts/s
placed cells, partition / top     18,409 / 65,342       18,300 / 65,290
mutants, all / control            90% / 95%             93.3% / 90%
================================= ===================== =====================

The partition's worst setup path at 842.1 ps is now ``u_ack_fifo.u_write_gray_sync.q[3] ->
u_link_ack.link_ack_valid`` (+128.8 ps). Release 3.0's +38.2 ps was the same at both periods; its
path was not kept, so the gain is not traced to one path.

What failed or went unchecked
-----------------------------

* The top's insertion across the extractions, 2.21% against 2% (pending row
  ``fmw_top_insertion_extractions``); the cause is not traced.
* The scattered-store throughput, 883.5 and 850.5 M puts/s against 1,040 (pending rows).
* With rail 2 disabled the base grade drains 699.8 M puts/s, 2.1 under release 1.5's 701.9; the
  fast grade rose to 711.5. The cause was not traced.
* The top's hold at sign-off is +2.0 ps at FF, the least margin of any release.
* The bench's twelve runs take 45 to 60 s on this machine against the sign-off command's 40 s note.
* The mutant survivors 2, 25, 91 and 93 were reasoned about from the RTL, not proved; mutant 93
  breaks the partition's own credit rule, which only a bench of the partition alone could see.
* The block's outputs ``host_ready``, ``apb_pready`` and ``railN_tx_valid`` are still their flops
  ANDed with a synchronized reset, as the interface states, so they fall between edges when a reset
  asserts. Whether the chip's receivers of them are cleared by the same reset was not examined.
  Inside the block ``link_put_credit`` does the same into one register of the top.
* The power breakdown by unit and the cycling workload's power were not run.
