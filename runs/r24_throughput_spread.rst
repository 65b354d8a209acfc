Scattered-store drain over 64 seeds
===================================

Sign-off takes the scattered-store figures from one bench run each: ``test=workload`` with seed 11
and ``test=workload_rail`` (rail 2 disabled) with seed 17, each measuring the puts that reach the
rails in one 20 us window after a full directory. A second window of the same workload gives a
different figure, so one window cannot tell two releases apart by a few M puts/s. We ran both
tests over seeds 1 to 64 at both grades to see how far a window moves.

The run
-------

``make throughput-seeds`` on a clean clone of commit 31ec666 (RTL and testbench of release 3.1),
with ``FLOW_THREADS=12``, took 70 s. The target builds the locked testbench as a program with the
simulator, runs the 256 windows and summarizes their logs with ``scripts/throughput_seeds.py``
(every run ended with BENCH PASS). The summary, as the script wrote it:

.. code-block:: text

   test           period_ns  seeds  least (seed)     mean   largest (seed)
   workload       0.8421        64   870.0 ( 51)   885.5    895.7 ( 53)
   workload       0.941         64   842.1 ( 30)   851.2    862.0 ( 25)
   workload_rail  0.8421        64   695.8 (  5)   709.7    720.9 ( 44)
   workload_rail  0.941         64   692.5 ( 10)   700.9    710.6 ( 39)

The standard deviation of one window is 3.9 M puts/s for the scattered workload and 4.0 with
rail 2 disabled at the base grade, and 4.7 and 4.8 at the fast grade, so each mean of 64 windows
stands within about 1 M puts/s of what a long run would sustain.

================================= ================= ============================ =================
Figure                            Sign-off's window 64 windows (least to largest) Mean
================================= ================= ============================ =================
scattered stores, base grade      850.5             842.1 to 862.0               851.2 M puts/s
scattered stores, fast grade      883.5             870.0 to 895.7               885.5 M puts/s
rail 2 disabled, base grade       699.8             692.5 to 710.6               700.9 M puts/s
rail 2 disabled, fast grade       711.5             695.8 to 720.9               709.7 M puts/s
================================= ================= ============================ =================

The first column is release 3.1's sign-off run (release run of commit 3347963).

What it shows
-------------

Each sign-off window lies within one standard deviation of its mean. With rail 2 disabled the
base grade's 699.8 against release 1.5's 701.9 is a difference of half a standard deviation of
one window, so those two windows do not show that either release drains less. The base grade
sustains about 851 M puts/s with all rails and 701 with rail 2 disabled, and the fast grade
about 886 and 710.

Sign-off runs the bench in Verilator and this target in the project's simulator. They order
events of the same instant differently, so one seed's figure differs a little between them
(seed 11 of the scattered workload: 850.5 in sign-off, 851.7 here; seed 17 with rail 2
disabled: 699.8 and 698.9). At the fast grade the bench's clock runs at 842.0 ps rather than
842.1, because its half periods round to the simulator's 1 ps step; the rails keep their clock,
so the figures move by well under 0.1 M puts/s.

What went unchecked
-------------------

The bench's window is fixed at 20 us and the bench is locked, so no single run longer than one
window was made; the mean of 64 windows stands in for a long run. Release 1.5's RTL was not run
over seeds, so the comparison with it rests on its one window.
