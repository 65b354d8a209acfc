Fandango-FMW interface
======================

This page says what is seen at the ports and in the registers of the engine, fully enough to
write a testbench or a driver from it. Sizes are those of the planned configuration
(``NUM_WINDOWS`` = 4, a victim pool of 12 entries, 16 link credits). Every number that a test
needs is given once, here. Bit ``[0]`` is the least significant bit of every field, and byte
``k`` of a 256-bit flit is bits ``[8k+7:8k]``.

Top level ``fmw_top``
---------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

================== ========= =========================================== ================
Port               Direction Function                                    Minimum low time
================== ========= =========================================== ================
``core_clk``       in        core clock, 941 ps
``core_rst_n``     in        core reset, active low, asynchronous assert 40 ns
``port_clk0..3``   in        transmit clock of rail N, 1,280 ps
``port_rst_n0..3`` in        reset of rail N's port side, active low     20 ns
``pclk``           in        management clock, 10 ns
``presetn``        in        APB reset, active low                       40 ns
================== ========= =========================================== ================

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. The minimum low times cover the synchronizers of every clock that a reset reaches
(``core_rst_n`` also reaches every port side and the APB side), with margin.

Host store port (``core_clk``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ========= ========================================================================
Port                       Direction Function
========================== ========= ========================================================================
``host_valid``             in        a store or a fence is offered
``host_ready``             out       the engine takes the offer at this edge if ``host_valid`` is 1
``host_addr[47:0]``        in        byte address of the store; for a fence, bits ``[3:0]`` are the window id
``host_data[127:0]``       in        store data, byte ``j`` in bits ``[8j+7:8j]``
``host_be[15:0]``          in        byte enables
``host_fence``             in        1: the offer is a fence, data and byte enables are ignored
``host_fence_done``        out       one-cycle pulse: the fence has completed
``host_fence_error``       out       with ``host_fence_done``: the fence timed out or named no window
``host_fence_window[3:0]`` out       with ``host_fence_done``: the fence's window id
========================== ========= ========================================================================

A transfer takes place at a rising edge of ``core_clk`` where ``host_valid`` and ``host_ready``
are both 1. The engine looks at the offer only at such an edge, so while ``host_ready`` is 0 the
host may change or withdraw an offer. ``host_ready`` is a register ANDed with the synchronized
core reset, so it is 0 while ``core_rst_n`` is 0. It rises at the third ``core_clk`` edge after
``core_rst_n`` rises (the fourth when the first edge comes too close to the rise for the reset
synchronizer), and the first transfer can take place at the next edge.

A store covers 16 bytes: address bits ``[3:0]`` are ignored, and byte ``j`` of ``host_data`` goes
to byte ``16*host_addr[5:4] + j`` of the 64-byte line at ``host_addr[47:6]`` when ``host_be[j]``
is 1. A store with no byte enabled still opens or
touches its line.

``host_ready`` is 1 in a cycle when the victim pool has a free entry for every store or fence
in stages I0 to I6 and for one more. It is 0 in the cycle after a fence is taken and stays 0
until the cycle after ``host_fence_done``.

APB3 port (``pclk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` follow AMBA APB3 (``apb_`` stands for the
usual ``P`` prefix). The registers live in the core clock domain, so every access has wait states.
Counting the access-phase cycles, the one in which ``apb_pready`` is 1 included, an access ends in
its fifth cycle, or in its sixth when its setup phase directly follows the last cycle of an access
that the core side answered. An access that is refused because the core side is in reset ends in its
third or fourth cycle, and one that a core reset cuts short ends by its sixth.
``apb_pslverr`` is 1 for an address that is not in the map below, for a write to a read-only
register, and for any access while the core side is in reset; such a write changes nothing and
such a read returns 0. ``apb_irq`` is 1 while any bit of ``IRQ_STATUS`` is 1 with its bit of
``IRQ_ENABLE`` set; it is a ``pclk`` register and follows the status by up to four ``pclk`` cycles.

Rail ports (``port_clkN``, south edge under partition N)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ========= ==============================================
Port                     Direction Function
======================== ========= ==============================================
``railN_tx_valid``       out       a flit of a put is on ``railN_tx_flit``
``railN_tx_flit[255:0]`` out       the flit
``railN_rx_valid``       in        an acknowledgment flit is on ``railN_rx_flit``
``railN_rx_flit[255:0]`` in        the flit
======================== ========= ==============================================

The PHY takes a flit in every cycle in which ``railN_tx_valid`` is 1 and has no back-pressure.

Test ports (west edge)
~~~~~~~~~~~~~~~~~~~~~~

``scan_en``, ``test_mode`` and the buses ``scan_in[30:0]``, ``scan_out[30:0]``. Chains 0 to 9
are the top's ``core_clk`` chains and chain 10 its ``pclk`` chain; chains ``11 + 5p + k`` are
chain ``k`` of partition ``p`` (``k`` = 0 to 3 on ``core_clk``, 4 on ``port_clk``). In the
functional mode ``scan_en`` and ``test_mode`` are 0. In the shift mode both are 1, every clock gate
is open and every reset synchronizer output is held deasserted.

Partition ``fmw_port``
----------------------

=================================== ========= ======== =================================================
Port                                Direction Clock    Function
=================================== ========= ======== =================================================
``core_clk``, ``core_rst_n``        in                 as at the top
``port_clk``, ``port_rst_n``        in                 the rail's transmit clock and reset
``link_put_valid``                  in        core_clk a beat of a put is on ``link_put_data``
``link_put_data[255:0]``            in        core_clk the beat
``link_put_credit``                 out       core_clk one beat slot has been freed
``link_ack_valid``                  out       core_clk an acknowledgment has arrived
``link_ack_window[3:0]``            out       core_clk its window id
``link_crc_error``                  out       core_clk an acknowledgment flit with a bad CRC was dropped
``link_port_reset``                 out       core_clk the port side is in reset or in its quiet period; the link takes no beat
``rail_tx_valid``                   out       port_clk as ``railN_tx_valid``
``rail_tx_flit[255:0]``             out       port_clk
``rail_rx_valid``                   in        port_clk
``rail_rx_flit[255:0]``             in        port_clk
``scan_en``, ``test_mode``          in
``scan_in[4:0]``, ``scan_out[4:0]``                    chains 0 to 3 on ``core_clk``, 4 on ``port_clk``
=================================== ========= ======== =================================================

Every output is a register, or a register ANDed with its domain's synchronized reset.

The link
~~~~~~~~

A put crosses the link as three beats in order: data bytes 0 to 31 of the line, data bytes 32
to 63, then the header. The top sends a beat only while it holds a credit, and holds
``LINK_CREDITS`` = 16 credits after reset; each beat uses one. The partition pulses
``link_put_credit`` once for each beat slot that it frees, at most one a cycle. The beats of one
put need not be consecutive on the link. While ``link_port_reset`` is 1 the top sends nothing on
that link, and while the partition's link side is in reset it also ignores ``link_put_valid`` and
returns no credit. ``link_port_reset`` rises when the
port side enters reset and falls only once the quiet period after the reset (see Resets) has ended
and that has passed a two-flop synchronizer into ``core_clk``, so every beat that the top sends can
leave on the rail. When it falls, the top again holds all 16 credits.

The puts and the flits
~~~~~~~~~~~~~~~~~~~~~~

========= ==============================================================
Bits      Header beat and header flit
========= ==============================================================
[63:0]    byte mask: bit ``k`` is 1 when byte ``k`` of the line is valid
[105:64]  line address, ``addr[47:6]``
[121:106] destination node
[125:122] window id
[223:126] zero
[255:224] CRC-32 in the flit; zero in the beat
========= ==============================================================

In a data flit, byte ``k`` is byte ``k`` (first flit) or ``32 + k`` (second flit) of the line.
A byte whose mask bit is 0 is sent as zero. The partition sends a put's three flits in three
consecutive ``port_clk`` cycles, in the order data, data, header, and starts a put only when all
three beats have crossed into ``port_clk``. ``rail_tx_valid`` is 0 between puts that are not
back to back. The receiver counts flits in threes from the first flit after a cycle with
``rail_tx_valid`` at 0, and drops a put that is cut short by a cycle with ``rail_tx_valid`` at 0
(this happens only when the port side is reset in the middle of a put).

The CRC is the reflected IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, processed as 0xEDB88320 LSB
first, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over 92 bytes: the 32 bytes of the first
flit, the 32 bytes of the second and bytes 0 to 27 of the header flit, each byte LSB first. It is
the value that ``zlib.crc32`` returns over those bytes, and it is stored with its bits ``[7:0]``
in flit byte 28. For example, a put whose 92 bytes are all zero carries the CRC 0xC2B526E7, and an
acknowledgment of window 1 whose other bytes are zero carries 0x81C58AF4.

An acknowledgment flit carries a window id in bits ``[3:0]``, any value in bits ``[223:4]``, and in
bits ``[255:224]`` the same CRC-32 over its bytes 0 to 27. One flit acknowledges one put of that
window, and must come back on the rail that carried the put. A flit with a bad CRC is dropped and pulses ``link_crc_error``; a good one is passed to
the top as ``link_ack_valid`` with ``link_ack_window``. The fabric must return an acknowledgment
within ``ACK_QUIET_CYCLES`` = 1,024 ``port_clk`` cycles (1.31 us) of the put's header flit.

Destination of a line
---------------------

Window match
~~~~~~~~~~~~

Window ``w`` matches a store when it is enabled and ``BASE[47:6] <= addr[47:6] <= LIMIT[47:6]``.
The lowest-numbered matching window wins. A store that matches no window is dropped, sets
``IRQ_STATUS.NO_WINDOW`` and writes nothing. Windows work on whole lines, so a line never
straddles two windows. The window that a store matches is also the window of the line that it
merges into (see Combining).

Hash and multiply-high
~~~~~~~~~~~~~~~~~~~~~~

With the line address ``a = addr[47:6]`` (42 bits) and the window's 32-bit ``SEED``::

    x = a[31:0] ^ a[41:32] ^ SEED         (a[41:32] zero-extended)
    x = x ^ (x << 13)                    (all shifts within 32 bits)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)
    h = x ^ (x << 24)
    p = h * NODE_COUNT                   (48-bit product)
    node = (NODE_BASE + p[47:32]) mod 2^16
    rail = p[31:30]

The last step folds the low bits into the two bits that pick the rail, so that consecutive lines of
a window spread over the four rails even with a node count of 1. The destination is fixed when a line is opened and kept with it, so every put of a line uses
the same rail while the window and ``RAIL_ENABLE`` are unchanged.

Rail enables
~~~~~~~~~~~~

From release 1.3 the register ``RAIL_ENABLE`` steers new lines away from rails that are out of
service. The rail is chosen when a store opens a line, in a free way or by eviction, and the node
is unchanged.

From release 1.5 new lines are spread evenly over the enabled rails. Let ``n`` be the number of
bits set in ``RAIL_ENABLE[3:0]`` and ``x = p[31:24]`` the top byte of the product's low word. With
``RAIL_ENABLE`` at 0 or 0xF the line takes its hashed rail ``p[31:30]``. Otherwise it takes
enabled rail number ``k = floor(n * x / 256)``, where the enabled rails are numbered from 0 upwards
in rail order:

=== ================================================ =======================
n   k                                                Values of x for each k
=== ================================================ =======================
1   0                                                256
2   ``x[7]``                                         128, 128
3   0 for x up to 85, 1 for 86 to 170, 2 from 171    86, 85, 85
=== ================================================ =======================

For example, with 0xB (rail 2 out) a line with x = 100 goes to rail 1 and one with x = 200 to rail
3, and with 0x9 the lines with ``x[7]`` at 0 go to rail 0 and the others to rail 3. Note that the
ranks move when the mask changes, so a write can also move lines between rails that stay enabled.
From 0xF to 0xB, the lines with x from 64 to 85 move from rail 1 to rail 0.

Each enabled rail takes 1/n of the 256 values of x to within one value, so when the product bits
are uniform, each enabled rail carries 1/n of the new lines with an error of at most 1/256 (86/256
against 1/3 with three rails). The product bits are uniform for a window of scattered lines. They are
not for consecutive lines of a window whose node count is a multiple of a power of two (8 or 256,
for example), where runs of lines share x and so share a rail. The same holds for the hashed rail
of release 1.3. A window with a node count of 0 has ``p`` = 0, so every new line
of it takes the lowest-numbered enabled rail.

Release 1.3 replaces the hashed rail ``r`` by the first enabled rail in the order ``r``, ``r+1``,
``r+2``, ``r+3`` (mod 4), which moves the whole share of a disabled rail onto one rail. With 0xB the
lines that hash to rail 2 go to rail 3, and with 0x3 the lines that hash to rails 2 and 3 both go
to rail 0. Both releases keep the hashed rail with 0 and 0xF.

A store reads ``RAIL_ENABLE`` in its I3 cycle. A write is performed at one core edge ``E`` before
its APB transfer completes, and it applies to every line opened in I3 after ``E``. From release 1.5
the enables are decoded into a register at the next edge, so a store reads the value that
``RAIL_ENABLE`` held one cycle before its I3 cycle, and a write applies to every line opened in I3
after ``E+1``. The APB transfer completes many core cycles after ``E``, so every line opened after
the transfer takes the new value in both releases. A hit or a fence
walk opens no line and does not use it. A line keeps the rail that it was opened with until it is
evicted or fenced, and a put already in the victim pool or in a partition leaves on its rail.
Acknowledgments that arrive on a disabled rail still count.

Combining
---------

The directory has 64 sets of 4 ways. A store's set is ``addr[11:6]`` and its tag
``addr[47:12]``. A store whose line is open under the store's own window (hit) merges its bytes
into it. A store whose line is not open under its window (miss) opens it in the lowest-numbered
free way of its set, or, in a full set, evicts
the set's oldest line (the one opened first) and reuses its way. The line's byte mask starts
as the store's enabled bytes. The evicted line leaves as a put. A line is closed only by
eviction or by a fence.

A store is written into the line store at the end of cycle 6 when it was taken at the edge that
ends cycle 0; the RTL asserts that bound of 8 cycles on every store.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================================== ==================================================================================================
Case                                                           Outcome
============================================================== ==================================================================================================
two stores to one line                                         merged in the order taken; a later byte overwrites an earlier one
a store and the eviction of its line                           a store taken before the evicting store is in the put; a store taken after it opens the line again
a store in I5 hitting the line that the next store evicts      the hit's bytes and valid bits are merged into the captured victim and the hit's write is
                                                               suppressed, so the put carries every byte of the line
a fence and stores to its window                               stores taken before the fence are in the flush; the engine takes nothing until the fence completes
APB write to a window in use                                   takes effect at one core edge; a store uses the values it read in I1. Open lines keep their node
                                                               and rail. Software disables the window and fences it before changing base, limit, seed or nodes.
a store to a line open under another window                    a miss: the store opens the line again under its own window, with that window's node and rail,
                                                               in the way that a miss takes. Each line leaves as a put of its own window and counts for it.
                                                               This happens with overlapping windows once one of them is enabled, disabled or moved. The two
                                                               windows' puts of the address may take different rails and arrive in either order.
acknowledgment at a count of zero                              dropped; sets ``IRQ_STATUS.ACK_UNDERFLOW``; no count wraps. The count is the window's
                                                               count of puts that have left on that rail (puts still in the pool do not count)
a port reset during a fence                                    the cleared counts let the fence complete without ``host_fence_error``; ``PUTS_LOST``
                                                               and ``WIN_STATUS[0]`` show the loss. A put of the window still in the pool stays there
                                                               until the port side's quiet period has ended, and the fence's timer starts only once it
                                                               has left
acknowledgment for a window id >= ``NUM_WINDOWS``              dropped; sets ``IRQ_STATUS.ACK_UNDERFLOW``
puts of different lines on one rail                            leave in the order in which their lines were evicted
puts of one line                                               leave in the order of their evictions, on one rail, while ``RAIL_ENABLE`` is unchanged
                                                               (a line is one address under one window)
``RAIL_ENABLE`` written in mid-traffic (release 1.3 on)        performed at one core edge ``E`` within the APB transfer. Lines opened in I3 after ``E`` take the
                                                               new value and open lines keep their rail. A line opened during the transfer can take either.
                                                               From release 1.5 the lines opened in I3 after ``E+1`` take it, and it can also move lines
                                                               between rails that stay enabled.
a line open on a rail that is then disabled (release 1.3 on)   keeps its rail until it is evicted or fenced, and its put leaves there. Puts for that rail already
                                                               in the pool or a partition also leave there, and their acknowledgments count.
``RAIL_ENABLE`` at 0 or 0xF (release 1.3 on)                   every new line takes its hashed rail ``p[31:30]``. The register reads back the value written.
one rail enabled (release 1.3 on)                              every new line takes that rail, whatever its product
a window with a node count of 0                                ``p`` is 0, so every new line of the window takes node ``NODE_BASE`` and rail 0. From release 1.3
                                                               it takes the lowest-numbered enabled rail instead, which is rail 0 with ``RAIL_ENABLE`` at 0 or 0xF.
a line reopened after a ``RAIL_ENABLE`` write (release 1.3 on) when it was evicted before the write and its rail changed, its puts may leave on two rails in
                                                               either order, so an older put can arrive after a newer one. The procedure of "Taking a rail out"
                                                               avoids this.
``RAIL_ENABLE`` after a core reset (release 1.3 on)            0xF, so lines opened after the reset take their hashed rails
``RAIL_ENABLE`` after ``presetn`` alone (release 1.3 on)       kept
an APB access at the end of a core reset                       the APB side sees the core side out of reset at the second rising ``pclk`` edge after ``core_rst_n``
                                                               rises. An access whose access phase is first sampled at or before that edge ends with
                                                               ``apb_pslverr``, so a write changes nothing and a read returns 0. A later access completes.
a ``RAIL_ENABLE`` write cut by ``presetn`` (release 1.3 on)    performed when its request has reached the core side, because the core register file is not
                                                               reset by ``presetn``, and lost otherwise. Firmware reads 0x414 back after a ``presetn``.
============================================================== ==================================================================================================

Fences
------

A fence is taken like a store, with ``host_fence`` at 1 and its window id in ``host_addr[3:0]``.
Once every store taken before it has passed I6, the engine walks the 64 sets and evicts every
open line of that window, set by set from set 0 to set 63 and, within a set, from way 0 to way 3.
The fence completes when the walk's last victim has entered the
victim pool and the window's outstanding-put count is zero: ``host_fence_done`` pulses with
``host_fence_window``, and ``host_ready`` may rise in the next cycle. A fence whose window id is
``NUM_WINDOWS`` or more does no walk and completes with ``host_fence_error``.

With a free pool and no store ahead of it, the walk's last operation reaches I6 at the 262nd
``core_clk`` edge after the edge that takes the fence, and for a window with nothing outstanding
``host_fence_done`` rises at the 264th (it is 1 at the 265th). Stores ahead of the fence hold the
walk until they have passed I6. Once the walk has ended and the window's puts have left the pool,
``host_fence_done`` rises at the 8th to 10th ``core_clk`` edge after the ``port_clk`` edge at which
the rail samples the window's last acknowledgment.

The outstanding-put count is kept per window and per rail. It rises when a victim enters the pool
and falls when an acknowledgment of that window arrives on that rail. A put waiting in the pool is
counted apart from a put that has left on the link, so that a port reset clears only the second
kind (see Resets). A put moves from the first kind to the second at the edge where the top selects
its header beat for the link, which is also the edge that frees its pool entry. A put that is
restarted after a port reset stays in the first kind. Each sent count is 10 bits wide: a rail can
hold about 360 puts between the top and the far end (the fabric's 1,024-cycle acknowledgment
delay, the partition's buffer and the pool), so no count can wrap.

The walk's operations do not take part in the ``host_ready`` reservation, because the intake is
closed while a fence runs. Each walk operation (one for each set and way) waits for a free pool entry
before it enters I2.

Fence timeout. Once a fence waits only for acknowledgments (its walk is done and the window's last
put has left the pool on a link), a timer counts ``core_clk`` cycles. When it reaches ``FENCE_TIMEOUT``, the window's counts are
cleared, the fence completes with ``host_fence_error`` and ``IRQ_STATUS.FENCE_TIMEOUT`` is set.
The timer is compared with the register in every cycle, so a value written below the count
already reached ends the fence with ``host_fence_error`` at the next ``core_clk`` edge.
``FENCE_TIMEOUT`` must exceed the fabric's longest acknowledgment delay of 1,024 ``port_clk``
cycles plus up to about 40 ``core_clk`` cycles that a put can wait in its partition and spend in the
crossings. The fabric's delay is 1,393 ``core_clk`` cycles at the base grade (941 ps) and 1,557 at
the fast grade (842.1 ps), so ``FENCE_TIMEOUT`` must be at least 1,500 at the base grade and at
least 1,700 at the fast grade. A value of 1,700 or more serves a part of either grade, and we
recommend 2,000 or more. A smaller value lets a late acknowledgment count against a later put of
the same window and rail, and a later fence can then complete early. A value of 0 disables the
timeout.

Registers
---------

The map holds a block of eight registers at ``0x020 * w`` for each of the ``NUM_WINDOWS``
windows, at offsets ``0x000`` to ``0x07F`` with ``NUM_WINDOWS`` = 4, and the global registers from
``0x400`` to ``0x414``. The rest of the window space, ``0x080`` to ``0x1FF``, is outside the map and
answers ``apb_pslverr``, as does every address above ``0x414`` and every address whose bits
``[1:0]`` are not 0. A write to such an address changes nothing. ``RAIL_ENABLE`` at ``0x414`` is
present from release 1.3 on. Earlier releases answer ``0x414`` with ``apb_pslverr``, which lets a
driver probe for it. All registers are 32 bits, and unused bits read 0.

====== ============= ==== =================================================================================
Offset Name          Type Fields
====== ============= ==== =================================================================================
0x000  WIN_BASE_LO   RW   [31:6] base address bits [31:6]; [5:0] read 0
0x004  WIN_BASE_HI   RW   [15:0] base address bits [47:32]
0x008  WIN_LIMIT_LO  RW   [31:6] limit address bits [31:6]; [5:0] read 0
0x00C  WIN_LIMIT_HI  RW   [15:0] limit address bits [47:32]
0x010  WIN_SEED      RW   [31:0] hash seed
0x014  WIN_NODES     RW   [15:0] NODE_BASE, [31:16] NODE_COUNT
0x018  WIN_CTRL      RW   [0] enable
0x01C  WIN_STATUS    RW1C [0] puts lost to a port reset; [31:16] outstanding puts, all rails (read only)
0x400  ID            RO   [7:0] NUM_WINDOWS, [15:8] victim pool entries, [23:16] link credits
0x404  FENCE_TIMEOUT RW   [31:0] cycles of core_clk; reset value 65,536
0x408  IRQ_STATUS    RW1C [0] NO_WINDOW, [1] FENCE_TIMEOUT, [2] ACK_UNDERFLOW, [3] PUTS_LOST, [4] CRC_ERROR
0x40C  IRQ_ENABLE    RW   same bits; reset value 0
0x410  CRC_ERRORS    RO   [7:0] count for rail 0 ... [31:24] rail 3, saturating; cleared by core reset
0x414  RAIL_ENABLE   RW   [3:0] bit N enables rail N; reset value 0xF (release 1.3 on)
====== ============= ==== =================================================================================

Every register resets to 0 unless its reset value is given. ``PUTS_LOST`` is set when a port reset
clears a nonzero count of a window that left on that rail; that window's ``WIN_STATUS[0]`` is set too.
``RAIL_ENABLE`` is set to 0xF by a core reset and kept by ``presetn`` alone. Its bits ``[31:4]``
read 0, and writes to them are ignored without ``apb_pslverr``.

Taking a rail out
-----------------

From release 1.3 a rail can be taken out of service, for example to work on its link, without
reordering the puts of a line. The steps are:

1. The host stops its stores to the windows.
2. Firmware clears the rail's bit in ``RAIL_ENABLE``.
3. The host fences every window and waits for each ``host_fence_done``.
4. The host resumes its stores.

Fences are taken only at the host store port and signal only on ``host_fence_done``, so the host
driver issues them and nothing on APB can start or observe one. Once every fence has completed
without ``host_fence_error``, every put of a line opened under the old value has been acknowledged,
and a line that now opens on another rail cannot overtake it. A rail is put back the same way,
with its bit set. From release 1.5 the procedure also covers the lines that move between rails that
stay enabled.

The register steers new lines only, which sets these limits:

* A fence sends a window's open lines on the rail they were opened with, so the procedure works
  only while the rail still drains. A rail that does not drain (its ``port_clk`` stopped, or its
  port side held in reset) still stalls the engine through the lines already open on it and the
  puts for it in the pool. Those puts fill the pool until ``host_ready`` stays 0, and a fence of a
  window with such a put never completes, because its timer starts only when the window's last put
  has left the pool. Clearing the rail's bit does not prevent this.
* A core reset sets every bit again, and ``host_ready`` rises before firmware can write the
  register over APB. While a rail is out, the host therefore holds its stores after a core reset
  until firmware has written ``RAIL_ENABLE`` again.
* A rail sends at most 260.4 M puts/s (one put every three ``port_clk`` cycles), so the busiest
  enabled rail bounds the scattered workload. From release 1.5, with one rail off, the busiest rail
  carries 86/256 of the puts and the bound is 260.4 * 256 / 86 = 775 M puts/s, just under three
  rails' 781. With two rails on it is 520.8 M puts/s. In release 1.3 the whole share of a disabled
  rail moves to the next enabled rail. With one rail off that rail carries half the puts (rail 3
  with 0xB) and the bound is about 520.8 M puts/s, and with two adjacent rails on (0x3, 0x6, 0xC or
  0x9) one of them carries three quarters of the puts and the bound is about 347.2 M puts/s.

Resets
------

=============== ================================================================================================
Reset           Action
=============== ================================================================================================
``core_rst_n``  Clears the whole core domain: directory, line contents, victim pool, counts, registers and
                the partitions' link sides. It also holds every partition's port side in reset, so no
                acknowledgment from before it is counted after it, and the APB side answers every access with
                ``apb_pslverr`` until the core side is out of reset. Open lines are lost.
``port_rst_nN`` Drops the puts inside partition N, both halves of its FIFOs and any put half sent on the rail.
                ``link_port_reset`` is 1 while it lasts and until the quiet period after it has ended. The top
                then restarts a put that it was sending on that link from its first beat, keeps the puts
                waiting in the pool for that rail and their counts, clears the counts of puts that had left
                on that rail and flags their windows (``PUTS_LOST``).
                The top acts on ``link_port_reset`` two cycles after it rises, so a put whose header beat it
                selected before then counts as left even when the partition drops the beat.
``presetn``     Clears the APB side. An access in progress is dropped; the core registers keep their values.
=============== ================================================================================================

After a port side leaves reset (its own or the core's), it ignores ``railN_rx_valid`` and sends no put
for ``ACK_QUIET_CYCLES`` = 1,024 ``port_clk`` cycles, so that an acknowledgment of a put sent before the
reset can never count against a put sent after it. Counted from the rising edge of ``port_rst_nN``,
or of ``core_rst_n`` for a core reset, an acknowledgment sampled at the 1,026th ``port_clkN`` edge
or earlier is ignored, and one sampled at the 1,029th or later is taken. At the 1,027th and
1,028th edges the outcome depends on the phase of ``core_clk``, since the reset passes a
``core_clk`` synchronizer before the port side's own, and each synchronizer stage that resolves
late moves these edges one later. ``link_port_reset`` stays 1 through this quiet
period, so the puts for that rail wait in the victim pool, where they count as not yet left, and
no fence timer runs for them.

No port takes a transfer while the logic behind it is in reset: ``host_ready`` is 0, ``link_put_credit``
is 0, ``link_ack_valid`` is 0 from the second ``core_clk`` edge of a reset on, and APB accesses end
with ``apb_pslverr``.

The table gives the block's outputs while each reset input is 0. "At once" means through a reset
synchronizer's asynchronous clear, without a clock edge. An edge is counted from the fall of the
reset input, and "by the second edge" allows for a fall that comes too close before the first.
A blank cell means that the reset does not touch the output, and ``host_fence_*`` stands for
``host_fence_done``, ``host_fence_error`` and ``host_fence_window``. ``scan_out`` follows the last
register of each chain and has no meaning in the functional mode.

================== =================================== =============== ==============================
Output             ``core_rst_n``                      ``port_rst_nN`` ``presetn``
================== =================================== =============== ==============================
``host_ready``     0 at once
``host_fence_*``   0 by the second ``core_clk`` edge
``railN_tx_valid`` 0 at once                           0 at once
``railN_tx_flit``  0 by the third ``port_clkN`` edge   the same
``apb_pready``     0, but for the last cycle of an                     0 at once
                   access, which ends with
                   ``apb_pslverr``
``apb_pslverr``    1 from the first or second ``pclk``                 0 by the second ``pclk`` edge,
                   edge until the second ``pclk`` edge                 while the core side is up
                   after ``core_rst_n`` rises
``apb_prdata``     0 from the first or second ``pclk``                 0 by the second ``pclk`` edge
                   edge
``apb_irq``        0 by the third ``pclk`` edge                        0 by the second ``pclk`` edge
================== =================================== =============== ==============================

A reset that one side of a crossing does not see reaches that side only through a register that
decides alone. A port reset clears ``link_ack_valid`` at the first ``core_clk`` edge of the reset,
and ``link_ack_window`` is not reset, so an acknowledgment that the partition still passes at that
edge carries its own window. It reaches the counts no later than the port reset's clear, so it is
counted or dropped with the clear, and never counts against a later put. ``link_put_credit``,
``link_crc_error`` and ``link_port_reset`` each reach a single register of the top. The APB side
learns of a core reset at the first or second ``pclk`` edge after ``core_rst_n`` falls, and an
answer that it registers at that edge also ends with ``apb_pslverr`` and reads 0.
