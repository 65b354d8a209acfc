First synthesis of both levels
==============================

Run: synthesis of ``fmw_port`` (commit 940b0ed) and of ``fmw_top`` with the partitions as black
boxes (commit 453ffdb), at the slow corner, ``NUM_WINDOWS`` = 8.

================ ========= ========= ============ ===================== ======================
Level            Cells     Registers Area (um2)   Estimate in the plan  Worst slack (estimate)
================ ========= ========= ============ ===================== ======================
``fmw_port``     13,835    5,289     2,681        22,000                met on both clocks
``fmw_top`` own  42,276    14,015                 17,000                +5 ps on ``core_clk``
================ ========= ========= ============ ===================== ======================

The partition is 37% under its estimate. Synthesis builds the two 256-bit CRC networks from
shared XOR terms, and the 16-beat FIFO needs no enable multiplexers because each entry has its
own clock gate. Nothing was padded.

The top is 2.5 times its estimate, and the victim pool is most of it:

=================== ======= =========
Module              Cells   Registers
=================== ======= =========
victim pool         29,500  8,000
register file       4,800   1,300
counts              3,200   500
pipeline            11,100  3,000
four link senders   2,240   1,080
=================== ======= =========

Each of the four rails reads the 256-bit beat of its own head entry in every cycle, so the pool
needs four 36-way beat selects (12,600 cells built for area) on top of its 7,656 storage flops.

Decision. ``NUM_WINDOWS`` sets the window table, the counts and the window match, and moves the
top by about 4,000 cells between 8 and 4. Since the pool keeps the top far above 17,000 at any
setting, we set ``NUM_WINDOWS`` to 4, the value that comes nearest. The flow's synthesis at 4
windows gives 43,559 cells with the scan-ready flop mapping (run r03).
