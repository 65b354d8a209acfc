Fandango-FMW integration notes
==============================

Fandango-FMW is handed to the chip as one hard block, ``fmw_top``, with its four rail port
partitions already placed inside it. The host store port is on its north edge, the APB and test
ports on its west edge, and each rail's flit ports on the south edge directly under the partition
that serves the rail, so that they face the SerDes. The ports, registers and flit formats are
given in the *Fandango-FMW interface* document, and this page covers what the chip around the
block must provide and what it gets back.

Clocks
------

============================== ===================== =============================================
Clock                          Source                Note
============================== ===================== =============================================
``core_clk``                   NIC core PLL          top and the link side of the partitions
``port_clk0`` to ``port_clk3`` SerDes transmit clock one for each rail, enters under its partition
``pclk``                       management clock      APB slave only
============================== ===================== =============================================

The clocks are asynchronous to each other, and all crossings inside the block are synchronized.
The block is timed with the setup and hold uncertainties of the specification's budgets, and the
chip's clock jitter must fit inside them. The clocks must run while their resets are asserted,
because the flops behind the reset synchronizers are reset synchronously.

In the shift mode the tester supplies a single 100 MHz clock on all clock inputs, with
``scan_en`` and ``test_mode`` at 1. In the functional mode both are held at 0, since
``test_mode`` at 1 holds the reset synchronizer outputs deasserted.

Resets
------

``core_rst_n``, ``port_rst_n0`` to ``port_rst_n3`` and ``presetn`` are active low, may be asserted
at any time without a clock, and are released through synchronizers inside the block. They may be
released in any order. The minimum low times are given in the interface document. Each one covers
two edges of the slowest clock that the reset reaches, with margin. ``core_rst_n`` reaches all
clocks of the block (the APB side and the port sides with it), so its length is set by ``pclk``.
A port reset reaches its rail's ``port_clk`` and ``core_clk``.

After a port side leaves a port reset or a core reset, it sends no put and ignores
acknowledgments for 1,024 ``port_clk`` cycles (1.31 us). Puts for that rail wait in the block
during that time. The chip sees this as a pause of that rail and, once the victim pool is full,
as back-pressure on the host port.

Scan
----

The block has 31 scan chains on ``scan_in[30:0]`` and ``scan_out[30:0]``, and each chain stays
in one clock domain. Partition ``p`` uses ``port_clkp`` (``port_clk0`` to ``port_clk3``).

============================== ============= =========================== ===========================
Chains                         Clock         Where                       Flops per chain
============================== ============= =========================== ===========================
0 to 9                         ``core_clk``  top                         1,434 (chain 9: 1,433)
10                             ``pclk``      top                         86
``11 + 5p`` to ``14 + 5p``     ``core_clk``  partition ``p``             1,100, 1,100, 1,100, 1,098
``15 + 5p``                    ``port_clkp`` partition ``p``             886
============================== ============= =========================== ===========================

No chain is longer than 2,000 flops, which is 20 us of shift at 100 MHz. ``scan_en`` and
``test_mode`` are buffered inside the block.

Under a single test clock, each partition's ``core_clk`` pin sees the clock 25 to 63 ps after
its ``port_clkp`` pin. Flat timing across the levels then misses hold by up to 24.9 ps at FF on
the partitions' crossings from ``port_clkp`` into ``core_clk`` (the acknowledgment FIFO's write
pointer into its synchronizer and its words into the link acknowledgment register). Shifting is
not affected, since those are functional inputs of the flops, but a capture cycle with one test
clock must treat the captured values of those flops as unknown.

Partition timing views
----------------------

``fmw_port`` is hardened once, and the top is built and timed against its LEF and its Liberty
views at SS, TT and FF. Each view is written in a session with one corner loaded, from
constraints without the driving-cell lines of the slow library, so that no arc carries the delay
of the clock port's driving cell. The top's flow reads the partition's
``core_clk`` insertion delay from these views to set the delay of its own tree against the
partitions' branch. Because the top's own timing sees the
partition only through them, flat timing across both levels is run as a separate check. The chip
needs only the views of ``fmw_top``, in which the partitions are already included.

Port budgets
------------

Each budget is measured from the average clock arrival time at the block's port registers. A
boundary port connects to a flop directly or through at most one gate, and all minimum delays are
0.

=============== ============== ================= ==================
Interface       Clock          Input delay       Output delay
=============== ============== ================= ==================
host            ``core_clk``   400 ps            420 ps
rail N          ``port_clkN``  510 ps            510 ps
APB             ``pclk``       5 ns              5 ns
=============== ============== ================= ==================

The rail budgets assume the PHY sits next to the south edge. The partitions' rail budgets are
the top's less the port buffer and its short wire, and stand in the partition constraints. The
link between the top and a partition is flop to flop and has no separate budget.

What the chip provides
----------------------

* Clocks at the periods in the interface document, running during reset, with jitter inside the
  block's uncertainty.
* Resets at least as long as the interface document requires.
* A PHY on each rail that takes a flit in each cycle with ``railN_tx_valid`` at 1, with no
  back-pressure. Its receiver counts flits in threes from the first flit after a cycle with
  ``railN_tx_valid`` at 0 and drops a put that such a cycle cuts short.
* A fabric that returns exactly one acknowledgment flit for each put, on the rail that carried the
  put, within 1,024 ``port_clk`` cycles of the put's header flit. With a longer delay the block
  can count an acknowledgment against the wrong put after a port reset, and a fence can time out.
* Software that programs ``FENCE_TIMEOUT`` above the longest acknowledgment delay, as set out
  below, and that disables a window and fences it before changing its base, limit, seed or nodes.

Fence timeout
~~~~~~~~~~~~~

The timer starts when the last put of the fence's window leaves on its link. That put can still
wait behind about five puts inside its partition (16 beats of buffering), cross into
``port_clk`` and back, before its acknowledgment reaches the counts. The fabric's 1,024
``port_clk`` cycles are 1,393 ``core_clk`` cycles, and the wait inside the partition and the two
crossings add about 30 more. The reset value of 65,536 cycles (62 us) is far above this and can be
kept unless a fence must fail faster. A value of 0 disables the timeout, and a lost
acknowledgment then holds the intake closed until a core reset.

Power
-----

The block's static IR drop is held to 3% of the supply, measured from the block's power pins,
with 2% at the top and 1% inside each partition. The chip grid's drop adds to this. The SRAM row
is assumed to draw 82 mW. On the workload run each partition draws 5.2 mW (its signed-off run), and
the top 260 mW with the partitions and the SRAMs (first routed pass, not signed off).

Hand-off views
--------------

The Makefile builds these views from a clean checkout. None of them has been built yet.

============== ================================================================================
View           Contents
============== ================================================================================
GDS            ``fmw_top`` with the four partitions merged in
LEF            abstract of ``fmw_top`` for the chip's floorplan and router
Liberty        timing views of ``fmw_top`` at SS, TT and FF, one corner a file
netlist        Verilog of ``fmw_top`` and of ``fmw_port``, with scan stitched
SPEF           parasitics of each level at each corner (read ``fmw_port``'s with its instance
               path for flat timing)
SDC            constraints for the functional and the shift mode
hold report    hold-buffer area at each level, by cause (domain crossing, macro, scan chain)
============== ================================================================================
