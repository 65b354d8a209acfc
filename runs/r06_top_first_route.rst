Top level: first routed pass
============================

Run: ``make fmw_top-gds`` and ``signoff run signoff/fmw_top.toml`` without the DRC deck, layout of
commit 54c2628 (built from an RTL between 49916c7 and b4e455e).

Floorplan. The partitions sit in a row on the south edge, 8 um apart, with placement blockages
in the channels. Each rail's link registers are held in a region above its partition's link pins.
The SRAMs form a row above, placed on routing tracks with ``place_macro`` (without that, the
router found no access to 7,768 pins). At the specified 56% utilization, global routing
overflowed over a third of the die, at up to 2.4 times the horizontal tracks: 4 x 256 link bits
run horizontally from the pool to the register strips in a thin band, with only M7 above the
partitions. The band was made taller, to 44% utilization, which routed.

Clock trees. The SRAMs' clock pins are disconnected before the tree and hung on the register
tree through 12 tap buffers. The repair's crosstalk cures were switched off, since they added
149,000 buffers at global route.

================================== ===================================== ==================
Figure                             Result                                Target
================================== ===================================== ==================
setup, SS, func (sign-off)         +13 ps                                met
hold, FF, func (sign-off)          -5.9 ps (rail inputs)                 met
hold, SS, shift (sign-off)         -248 ps (pclk into core_clk)          met
core_clk insertion, top registers  368 to 408 ps                         350 ps
core_clk skew, top registers       40 ps                                 80 ps
core_clk, top to partition regs    418 ps insertion, 50 ps skew          595 ps, 100 ps
SRAM clock lead                    61 to 86 ps                           40 to 60 ps
utilization                        43.1%                                 56%
hold buffers                       315 um2, 3.1% of 10,106 um2           10%
router markers                     1,140 (76 shorts, one VDD to VSS)     0
IR drop                            2.5% VDD, 2.7% VSS (at ``u_tag3``)    2%
power                              260 mW                                n/a
================================== ===================================== ==================

Causes found:

* The flow left the rail inputs out of hold repair after its own estimate showed -143 ps there;
  sign-off reads -5.9 ps. The exclusion goes.
* Hold in the shift mode was never repaired. The test clock reaches a 78 ps ``pclk`` tree and a
  387 ps ``core_clk`` tree, so the APB registers launch 300 ps early into the core.
* The shorts sit on M4 at the SRAMs' pin edges beside their supply pins (x 305 and 362 um).
* The tags are fed from M7 straps only.
* The tree balanced the top's ``core_clk`` registers onto the partitions' registers, which sit
  at about 365 to 420 ps because the partitions add about 230 ps of their own. The 350 ps budget
  for the top's registers is met only if they sit up to 100 ps ahead of the partitions', which
  the skew budget between the levels allows; the tree was not built that way.

The sign-off run also failed ``rtl`` (the RTL had moved on), ``crossings`` and ``sdc`` (the top's
configuration lacked its crossing and port entries) and ``record``. The second pass rebuilds on
the current RTL with these fixes.
