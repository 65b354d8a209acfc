Release 3.2: the partition's shift-mode setup uncertainty
=========================================================

Release 3.2 is release 3.1 with one constraint of the partition mended. No RTL, bench, flow or
layout script changed, and the layouts of both levels came out the same as release 3.1's.

The constraint
--------------

In the partition's shift mode the test clock drives both clock pins, and the top delivers
``core_clk`` 0 to 100 ps after ``port_clk`` (integration notes, "Shift-mode clock window"). The
``core_clk`` registers that capture from the ``port_clk`` domain therefore carry 108 ps of hold
uncertainty, set on their 16 clock pins (``u_ack_fifo.u_write_gray_sync.stage1*``,
``u_put_fifo.u_read_gray_sync.stage1*``, ``u_reset.u_ready_sync.stage1*`` and ``u_link_ack.*``).
An uncertainty set on a pin takes the place of its clock's there, so with ``-hold`` alone those
pins had no setup uncertainty, where the specification asks for 300 ps on the test clock. The
constraints now set ``-setup 300`` and ``-hold 108`` on the same pins (commit 77b2548).

The timer, on the routed partition's netlist at SS without parasitics and with ideal clocks,
before (constraints of 0f66f82) and after (77b2548), path into
``u_ack_fifo.u_write_gray_sync.stage1[0]``:

::

    0f66f82  max:                                       9643.39   slack (MET)
             min:   108.00  108.00   clock uncertainty   147.50   slack (MET)
    77b2548  max:  -300.00 9700.00   clock uncertainty  9343.39   slack (MET)
             min:   108.00  108.00   clock uncertainty   147.50   slack (MET)

A two-register case gave the same: 9,905.0 ps of setup slack with ``-hold`` alone on the capture
pin, 9,605.0 with both. The sign-off command's ``uncertainty/shift`` item passes with either file.

The run
-------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 77b2548 with an empty
build folder: 94.6 minutes, exit 2 from the insertion check alone. Then ``make handoff
doc-pictures`` on the same checkout: 7.4 minutes, exit 0, all ten read-backs PASS, hold buffers
3.83% of the partition's cell area and 1.80% of the top's.

::

    SIGNOFF PASS fmw_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmw_port-fast: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fmw_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN fmw_top-fast (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FIGURE insertion_core_clk_session_ps 321.4
    FIGURE insertion_core_clk_read_back_ps 321.4
    FIGURE insertion_core_clk_signoff_ps 328.5
    insertion across extractions: FAIL (2.21%, limit 2.0%)

The clone stood where the lock's folder is out of reach, so each run's lock check had nothing to
compare (N/A), one check fewer than in release 3.1's run; ``signoff lock`` in the project's own
checkout passes (0 of 18 locked files missing or changed, 0 pending rows off the locked list).

The shift mode's setup has about 5 ns of slack, so the flow's repair did nothing more. A build of
commit 0f66f82 (release 3.1's layouts with the old constraint) on the same machine, ``make
fmw_port-final fmw_port-views`` and ``make fmw_top-gds``, gave the same files byte for byte:
the partition's ``final.def``, ``final.spef``, ``final.v``, LEF and three Liberty views, and the
top's ``final.def``, ``final.spef``, ``final.v`` and ``final.gds``. The partition's GDS differs only
in the date fields of its library and structure headers (972 bytes, all in six-byte groups at those
records), with the same 161 cells and the same count of shapes on every layer. ``make
doc-pictures`` drew the committed pictures again without a change.

Every figure written to ``runs/signoff.csv`` equals release 3.1's but one:

====================================== ============= =============
Figure                                 Release 3.1   Release 3.2
====================================== ============= =============
``fmw_top`` ``power_mw`` (base grade)  169.87        170.443
====================================== ============= =============

The cause is in the top's base-grade configuration, not in the layout. Its power counts each of
the four partitions at the power of the partition's own sign-off run, and the configuration does
not name which run: the fast-grade one names ``build/signoff/fmw_port-fast/report.json``, and the
base-grade one names none, so sign-off takes a run it finds under ``build/signoff``. This run's
macro power is 142.05 mW, of which the SRAMs are 119.83 mW (the same top's power check run alone,
``--only power``, on the build of 0f66f82, which counts no partition: 148.2 mW in all); the rest,
22.23 mW, is four times the fast-grade partition run's 5.557 mW, where release 3.1's run took the
base-grade run's 5.413 mW. With 5.413 mW a partition the total is 169.87 mW. In this run the
fast-grade partition run finished after the base-grade one; whether sign-off picks the run that
finished last was not tested. The configuration was not changed here.

What failed or went unchecked
-----------------------------

* The top's insertion across the extractions, 2.21% against 2%, and the scattered-store
  throughput, 883.5 and 850.5 M puts/s against 1,040, as in release 3.1 (pending rows).
* The base grade's top power counts the partitions at their fast-grade run (170.4 mW, 169.9 mW at
  the base-grade partition run's figure); the configuration is not mended.
* The partition's two runs report mutant survivor 103: ``!quiet`` stuck at 1 in ``read_index ==
  2'd0 && beat_level >= LEVEL_BITS'(3) && !quiet`` (``rtl/fmw_framer.sv``, line 27, the logic of
  ``u_framer.put_start``). The RTL and bench are those of release 3.1, whose run was not read for
  it. The verification plan's "Surviving mutants" now names it, with no reason worked out, and no
  test was added for it.
* The top's survivors 2, 25, 91 and 93, the top's hold of +2.0 ps at FF and the rest of release
  3.1's list stand as they were.
