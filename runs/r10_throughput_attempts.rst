Scattered-store throughput: two further attempts
================================================

Run: the queueing estimate ``model/queueing.py`` on the reference model's directory, 200,000 core
cycles after 10,000 of warm-up, seed 1, with the testbench's workload (window 0 over the whole
address space, seed 0x6A09E667, 1,000 nodes, a random 8-byte store offered in every cycle). No
RTL was changed and no bench run was made. The bench figure is still the 855.2 M puts/s of the
top's sign-off run.

The model now runs every operation through the reference model's directory, which takes its
decision in I3, and brings the victim into the pool as the operation leaves I6. It reproduces
today's engine at 877 M puts/s, 2.5% above the bench, as the first model did (873 against 853.5).

Why a rail idles
----------------

In this workload the intake offers more stores than the rails drain, so the pool is full nearly
all the time. The puts in it are those of the rails whose partitions hold 16 beats and take no
more. The intake then takes a store only when one of those rails frees an entry, so it runs at
their drain rate, and a fourth rail whose partition runs low receives puts at about its own drain
rate. Its level wanders without drift until it reaches zero. Depth only shortens these
excursions slowly. With 64 link credits instead of 16 the model still gives 952 (a run of 50,000
cycles), and the pool
needs about 256 entries to reach 1,035 (run record "Scattered-store throughput").

Attempt 2: reserve only for a known eviction
--------------------------------------------

The intake no longer reserves an entry for every operation up to I3. It reserves once I3 has
found that the operation evicts, and I0 to I3 hold while the pool has no entry for it. Ready
follows the hold in the same cycle in the model, which the RTL could only do with a skid register
behind the host port.

In this workload every store misses into a full set, so every store evicts. The reservation is
only moved from I0 to I3, and the gain comes from letting three or four more stores in while the
pool is full. The pool then holds 8.7 puts on average instead of 5.0, and the figure rises to 933.
The hold costs latency: 12.1% of the stores are written to the line store later than the 8-cycle
bound allows, the latest 19 cycles after they were taken. The rails still idle for the cause
above, since the extra puts are again mostly for the rails whose partitions are full. We did not
pursue it.

Attempt 3: early sends from the directory
-----------------------------------------

A rail with no put in the pool, in I4 to I6 or in an early send on its way, and with at least 10
of its 16 credits free,
takes the next free intake slot for an early send. The operation carries the set of the last line
opened for that rail and sends the oldest line of that rail in the set from I3, like a fence walk
operation. Its way becomes free, so the next miss in the set evicts nothing. This gives 886, with
5.1% of the slots spent on early sends. The early send needs an intake slot and a pool entry, as
a store does. When a rail runs dry the pool is full of puts for the other three rails, so the
early send waits for the same entries and then seven stages. A trigger at fewer free credits
spends more slots than it wins, and it takes the rail-cycling run far below line rate, because
the rails of that run often have an empty queue for a moment (at 6 credits 13.1% of the slots,
878 and 739 with rails in turn; at 3 credits 22.7%, 841 and 739, in runs of 50,000 cycles).

In a second form, a store that fills a free way also carries out a line of the rail with the
least work from its set (puts queued and in flight, and the beats held in its partition), so it
costs no slot. Each such store keeps its set's occupancy, and the directory settles at about 126
open lines with every put steered. With the trigger at 15 free credits this gives 980 at 12
entries and 1,016 at 16 (at 10 free credits the directory falls to 85 lines and the figure to
929). Two causes
remain. A set with about two other lines often lacks one of the neediest rail. Also, the intake
still stops at 12 entries with 6.5 of them reserved for operations in flight. Holding only half
of the directory's lines would also halve the combining of any workload with locality.

Figures
-------

The figures come from ``python3 model/queueing.py --schemes reserve evict --pools 12 16``,
``--schemes early --pools 12 16`` and ``--schemes steer --pools 12 16 --early-credits 15``.
"In pool" is the mean count of puts held in the pool, "reserved" the mean count of entries held
for operations in flight. The cost is estimated from the registers that each change adds, and no
synthesis was run.

============================== ===== ========= ======= ======= ======== ============ ========= ===================
Attempt                        Pool  M puts/s  Share   In pool Reserved Latency max  Cycling   Estimated cost
============================== ===== ========= ======= ======= ======== ============ ========= ===================
today's engine                 12    877       84.2%   5.0     5.8      6            1,041.7   none
1, pool depth                  16    931       89.4%   8.4     6.1      6            1,041.7   about 5,500 cells
1, pool depth (earlier record) 256   1,035     99.4%   n/a     n/a      6            n/a       163,000 flops
2, reserve on eviction         12    933       89.5%   8.7     3.6      19 (12.1%    1,041.7   450 flops,
                                                                        over bound)            1,500 cells
3, early send in a slot        12    886       85.1%   4.6     6.0      6            1,041.7   70 flops, 400 cells
3, early send in a slot        16    942       90.4%   7.9     6.3      6            1,041.7   with 16 entries
3, early send and steering     12    980       94.1%   4.1     6.5      6            1,041.7   100 flops, 900 cells
3, early send and steering     16    1,016     97.5%   7.3     6.7      6            1,041.7   about 6,400 cells
============================== ===== ========= ======= ======= ======== ============ ========= ===================

Share is of the line rate, 1,041.7 M puts/s. Each extra pool entry costs 638 flops and a term in
the four beat selects, so 16 entries take the top past its ceiling of 51,000 cells (45,911
today). The hold of attempt 2 needs enables on the I0 to I3 registers, a copy of the tag
macros' outputs and the skid register.

No attempt reaches 1,035 in the model, so none was taken into the RTL. The best, early sends with
steering, stays 6% short at the pool's 12 entries. The goal ``bench_drain_mputs_per_s`` stays open
at 855.2 with these figures in the pending list.

Not run: the trigger sweeps were short runs of 30,000 to 50,000 cycles and were not repeated at
full length, and only seed 1 was run. The Murphi models were not extended, since no change went
into the pipeline.
