Release 1.3: the rail enables as an ECO on release 1.2
=======================================================

Release 1.3 adds ``RAIL_ENABLE`` (interface document, section "Rail enables") to the routed top of
release 1.2 as a functional ECO. The RTL, reference model and testbench change is the patch
``eco/rail_enable.patch``, which make applies to a copy of the frozen sources. The ECO stage
synthesizes the patched RTL with the top's settings, finds the registers whose next state changed,
copies their new input cones into release 1.2's routed database, and places, routes and times only
the new cells. Its sign-off configuration ``fmw_top-eco`` holds the top's locked limits, a frozen
table against release 1.2's final layout and two goals of its own.

How the cones are found
-----------------------

``scripts/eco_cones.py`` simulates both netlists on 16,384 random patterns, with registers, ports
and macro outputs shared by name and a quarter of the patterns holding the register file's
address at 0x414. A register whose next state differs is changed, a register of the patched
netlist alone is added. Walking back from each changed register's data pin, a net of the patched
netlist that equals a net of the routed database on every pattern (and is neither almost always 0
nor almost always 1) is taken from the database, and every other gate is copied. Equivalence at
sign-off then proves the result. The changed registers are ``answer_data[3:0]`` and
``answer_error`` of the APB slave and the two rail bits of ``i4_entry`` in the directory, and the
added ones are the four ``rail_enable`` registers.

The first patch rewrote the register file's read multiplexer, and its cones reached deep into the
old read logic: 60 new cells on 98 start nets, with 33 old cells left driving nothing. The patch
that was kept selects the rail enables' answer in the APB slave in front of the held answer, and
keeps that held answer as nets of its own, so that the old data pin of each answer register is
itself a cut point. Its cones are 30 cells on 21 start nets, and no old cell is removed.

The rail choice
---------------

The rail bits leave I3's multiply-high adder late, so the patch computes the replacement for each
of the four hashed rails from the ``RAIL_ENABLE`` register alone, and only a 4:1 select on
``p[31:30]`` follows the product. The table is combinational from the register, so a write still
takes effect at one core edge. A remap behind the product bits was not tried. On the top's
sign-off parasitics the rail bits' worst path to ``i4_entry[56]`` had +315.7 ps before the edit and
+104.9 ps after it (before routing), and +80.5 ps on the routed ECO in the flow's extraction.

Development runs
----------------

Each run below started from release 1.2's routed top (commit 4ac14d6) and the top's sign-off
parasitics. Slack is at SS in the functional mode. "Flow" is the flow's own extraction, "sign-off"
the sign-off command on that layout.

===== ===================================================== ============================================ ===========================================
Run   Change                                                Result                                       Fix that followed
===== ===================================================== ============================================ ===========================================
E1    first cones (60 cells, 33 removed), each new cell     new paths -279.5 ps at ``i4_entry[56]``,     each new cell at the mean of its loads,
      at the mean of all the cells it connects to           the select placed between the register       registers beside the cells that they read
                                                            file and the directory
E2    placement by loads                                    sign-off -416.3 ps at ``u_regs.irq``: a new  a new input takes the nearest branch of its
                                                            load on the weak root of the reset tree      start net's buffer tree, and far new loads
                                                            (``_049476_``, 41 fF)                        get a buffer of their own
E3    branches and buffers                                  sign-off -136.7 ps: the global router's      only buffers count as branches; new
                                                            rounds against overflow rerouted 1,158 nets  registers keep escaped names; no rounds
                                                            up to 120 um longer; equivalence failed on   against overflow in the global router
                                                            ``rail_enable[0]``, since a net equal on
                                                            8,192 patterns was taken as a branch; the
                                                            new registers' unescaped names broke the
                                                            reading of the parasitics
E4    as E3 after the fixes                                 flow -139.6 ps at ``answer_data[23]``,       the patch of the kept held answer
                                                            nets of the read logic 12.5 to 20.0 fF
E5    the kept held answer (30 cells)                       flow -136.1 ps at ``answer_data[27]``: the   detour check; faster flavors on the routed
                                                            untouched net ``_018390_`` rerouted, 7.8 to  layout
                                                            22.0 fF; -14.1 ps after flavors
E6    detours routed again, flavors                         flow +11.4 ps; sign-off +6.9 ps setup,       stronger sizes for new cells on long nets,
                                                            +4.4 ps hold, every check but the slew limit routed repair of the slew limit
                                                            (62 pins over, 509 ps) and the levels and
                                                            record checks of a run without a partition
                                                            run and a record
E10   stronger new cells, routed repair at 320 ps           sign-off slack met, frozen and equivalence   repair aimed below the limit
                                                            pass, 3 pins over the slew limit (329 ps)
E12   repair at 300 ps (107 buffers)                        sign-off 2 pins over (326 ps behind a new    new registers as SDFHx2, repair at 270 ps
                                                            register of the smallest drive)
E13   SDFHx2, repair at 270 ps (176 buffers)                sign-off 1 pin at 320 ps, on a start net     repair at 250 ps
                                                            where the flow read under 270 ps
E15   repair at 250 ps (235 buffers)                        sign-off slew, slack and frozen pass         kept for the release
===== ===================================================== ============================================ ===========================================

Setting the cuts' resistances as sign-off's extraction does was tried on E13's layout, and the
place-and-route tool's extraction gave the same parasitics with and without them, so the target
of the repair carries the difference instead.

The router moves untouched neighbours of new wires, as it did in release 1.2's own ECO. The
detour check routes again every untouched net that came back over 10 um longer, but in E6 the
14 and 15 nets of its two rounds came back about as long. It still runs and lists them
(``eco_detours.txt``), and the flavors and the routed repair of the next stage recover the slack
and slew that the detours cost.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout with an empty build folder
on this machine kind, with 8 threads, in 102.7 minutes. It began on commit b4e37ff, and the
checkout moved on to b082903 during the top's sign-off run, before the ECO stage read its scripts.
The two commits differ only in the routed repair's slew target in ``flow/fmw_top_eco/``, which no
earlier stage reads. The partition and release 1.2's top came out byte for byte as in release
1.2's own run, and ``runs/signoff.csv`` kept their rows unchanged. The ECO stage's final DEF was
identical to that of development run E15.

The run ended with an error. The top's own checks ran beside the ECO's stage, and the two makes
both walked the flow's stamps, so one's ``mv`` of ``build/fmw_port/place.stamp.next`` found the file
gone and the top's clock-tree check stopped before it measured anything. Run again alone on the
same layout, it passed with release 1.2's figures (insertion 344.1 ps, skew 40.4 ps, 72.0 ps across
the levels, SRAM lead 45.4 to 55.4 ps). Commit 11a43a2 builds the ECO's top before the parallel
step and puts only its sign-off run beside the top's own checks. ``make handoff doc-pictures``
then ran on the same checkout (10.8 minutes, exit 0; every read-back of the three levels passed).

The ECO stage, from its logs:

::

   registers changed: 7
   registers added: 4
   eco: 34 cells added, 0 removed, 55 nets touched
   eco: 4 registers join the chain after u_regs.win_node_base\[7\]$_SDFFE_PP0P_, before u_regs.win_node_base\[23\]$_SDFFE_PP0P_
   eco: 13 inputs of new cells move to a nearer equal net
   eco: 12 start nets drive their new loads through a buffer
   eco: 10 new cells on long nets take a stronger size
   eco: new paths before repair, setup 56.1 ps at u_apb.answer_data[2]$_DFFE_PP_/D, hold 14.2 ps at u_apb.answer_data[3]$_DFFE_PP_/D
   eco: 16 untouched nets came back over 10.0 um longer
   eco: 12 untouched nets came back over 10.0 um longer
   eco: 0 nets in the router's markers
   eco: 21 cells change master, 235 cells added by the repair of limits

From the ECO top's sign-off report:

::

   PASS  frozen       7 of 7 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  slack        42 of 42 items passed, 384 s
   PASS  drc          3 of 3 items passed, 1706 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_drain_mputs_per_s: 855.2 (at least 1040) [open: 855.2 against 1,040 (bench of ...]
   SIGNOFF OPEN fmw_top-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The frozen check's figures in its ``report.json`` are ``cells_added`` 281, ``cells_removed`` 0,
``cells_resized`` 19, ``cells_moved`` 0 and ``nets_rerouted`` 1,394.

The 46 cells of the edit stage moved 2.5 um on average from their start points in legalization,
17.8 um at most (``rail_enable[3]``), and no start cell moved (``eco_moves.txt``). The routed
repair swapped 19 start cells to a faster flavor or a size of the same footprint and added 235
buffers.

============================================== ========================== ==========================
Figure                                         Release 1.2 top (4ac14d6)  ECO top (b082903)
============================================== ========================== ==========================
Setup at SS, sign-off                          +8.3 ps                    +3.6 ps
Hold, worst of SS/TT/FF, sign-off              +4.3 ps                    +4.4 ps
Setup at SS, flow (own extraction)             +12.9 ps                   +10.4 ps
Setup at SS on sign-off's parasitics, start    +8.3 ps (sign-off)         +5.7 ps (flow's timer)
New paths before routing, sign-off parasitics  n/a                        setup +56.1 ps, hold +14.2 ps
Routed, flow extraction, before the repair     n/a                        -142.2 ps (5 ends)
Cells added / removed / resized / moved        n/a                        281 / 0 / 19 / 0
Nets rerouted (sign-off)                       n/a                        1,394
Placed cells                                   67,141                     67,422
Standard-cell area                             10,554.2 um²               10,578.8 um²
Hold buffers                                   3.20%                      3.19%
SLVT                                           7.70%                      7.71%
core_clk insertion / skew / across levels      344.1 / 40.4 / 72.0 ps     344.4 / 40.6 / 72.0 ps
SRAM clock lead                                45.4 to 55.4 ps            45.2 to 55.4 ps
IR drop, VDD / VSS                             1.37 / 1.29%               1.37 / 1.28%
Power (workload run)                           260.5 mW (four rails)      255.2 mW (rail 2 off)
Flat timing, setup / hold                      +12.2 / +4.1 ps            +10.4 / +4.1 ps
Scattered workload                             855.2 M puts/s             855.2 M puts/s
Scattered workload, rail 2 disabled            n/a                        525.3 M puts/s
============================================== ========================== ==========================

Sign-off's worst setup path of the ECO's top runs from ``u_regs.access_addr[8]`` to
``answer_data[23]`` through the old read logic, beside the new wires. On the top's sign-off
parasitics before any edit the ECO's timer read +5.7 ps where sign-off reads +8.3 ps; after routing, its own extraction
read -142.2 ps at five ends, which the flavors and the routed repair brought to +10.4 ps in its
extraction and +3.6 ps in sign-off's.


What failed or went unchecked
-----------------------------

- ``make signoff`` ended with an error, from the race of two makes on a stamp file; the top's
  clock-tree check was run again alone and passed. The fix (commit 11a43a2) has not yet been
  through a whole ``make signoff``.
- The router reroutes untouched neighbours of the new wires (1,394 nets by sign-off's count),
  and the detour check does not bring them back. The repair that follows buffers and swaps
  start cells instead, so the ECO touches more of release 1.2's layout than its 30-cell patch.
- The routed repair aims at a slew of 250 ps, 70 ps under the limit, because the flow's extraction
  read up to 18% less slew than sign-off's on some nets. Setting the cuts' resistances in the
  flow's extraction did not change its parasitics.
- The frozen table cannot list the 19 resized start cells: the sign-off command fails an exception
  that matches no change, and with ports, pins, pin order, outline, placement and clock tree kept,
  a resized cell is no change. They are listed in ``eco_flavors.txt`` of the stage and counted in
  sign-off's ``cells_resized``.
- The power figure of the ECO's top comes from the workload with rail 2 disabled, because the
  sign-off command takes the run that prints the drain figure as its activity, and that test now
  shares a run with the vectors. It is not comparable with release 1.2's 260.5 mW.
- The ECO's setup margin at sign-off is +3.6 ps. Its hold is +4.4 ps, and the partition's +1.0 ps.
- The cone script's matches rest on 16,384 random patterns; the sign-off equivalence check proved
  all 14,435 registers and 5,304 macro inputs of the final netlist equal to the patched RTL's
  synthesis. In E3 a match that was equal on 8,192 patterns but not in function broke equivalence,
  and branches are now taken only through buffers.
- Mutants of the patched RTL: 27 of 30 and 19 of 20 control mutants caught; the survivors are
  those of release 1.2 (0, 2, 21 and 90), none in the patched code.
- The DRC deck ran on 108 of the die's 540 windows, those that the sign-off command chose.
- The test command passed on commit 11a43a2 in 11.8 minutes while the release run's last own
  checks ran beside it.

