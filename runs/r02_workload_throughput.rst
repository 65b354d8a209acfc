Scattered-store throughput
==========================

Run: testbench runs ``workload`` and ``cycling`` on the RTL (commit 73e74dc, sign-off bench check
PASS), and the queueing estimate ``model/queueing.py``.

=================== ============ ============
Figure              Measured     Target
=================== ============ ============
drain_mputs_per_s   853.5        1,040
cycling_mputs_per_s 1,041.8      line rate 1,041.7
=================== ============ ============

The rail-cycling run keeps every rail busy at its line rate, so the pipeline, the pool and the
links keep up with the rails. The scattered run picks each put's rail at random. A rail then
idles whenever the victim pool has filled with puts for the other rails, because the intake
stops when the pool can no longer reserve an entry for every store in flight (seven stages plus
the one being taken). With 12 entries only about five are left for puts that wait for credits.

The queueing estimate (16 link credits, so about five puts in each partition) gives this curve:

============ ================= ================
Pool entries Puts/s (G)        Share of line rate
============ ================= ================
12           0.873             83.8%
16           0.929             89.2%
24           0.972             93.3%
32           0.993             95.3%
256          1.035             99.4%
============ ================= ================

The target is out of reach at any pool size that fits: even 256 entries (163,000 flops) stay
under 1.04 G puts/s. Each extra entry costs 638 flops and a 256-bit term in each of the four beat
selects. We keep the planned 12 entries, and the item stays open with this figure and its cause
(``bench_drain_mputs_per_s`` in the pending list).
