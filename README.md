# Fandango-FMW

Fandango-FMW is the fabric memory-window store engine of a four-rail NIC. Host stores of 16
bytes arrive on a valid/ready port, are mapped through a window table, combined by 64-byte line
in a 4-way, 64-set directory held in SRAM, and leave as puts of a whole line with its byte mask
on one of four 200 Gb/s rails, framed as three 256-bit flits with a CRC-32. Fences flush a
window and complete when every put of it has been acknowledged. The design is ASAP7 at a core
clock of 1.0625 GHz, in two levels: the top `fmw_top` with its 22 SRAM macros, and the hardened
partition `fmw_port`, placed four times (one per rail).

![fmw_top routed layout](doc/images/fmw_top_final.png)

*The routed top `fmw_top` (four `fmw_port` partitions along the south edge, register strips above them, the SRAM row above that), layout of commit 3511cc0. The routed partition alone is in `doc/images/fmw_port_final.png`.*

**Status: not signed off.** The partition `fmw_port` passes its whole sign-off run (SIGNOFF PASS).
The top `fmw_top` passes every check of its whole sign-off run but one, the throughput goal, so
its verdict is SIGNOFF OPEN. Two of the project's own checks fail at the top: utilization (42.7%
against 56%) and flat timing in the shift mode. Every open item stands in `signoff/pending` with
its figure and cause. The RTL is frozen as of commit b4e455e: a later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

Partition figures come from its signed-off run (commit d158f10); top figures from the top's sign-off
run and own checks on the layout of commit 3511cc0, which is SIGNOFF OPEN. Figures that involve an
SRAM rest on its typical-only views and are estimates.

| Target | Specification | fmw_port | fmw_top |
|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | +14.1 ps | +13.9 ps |
| Hold, SS/TT/FF, both modes | met | +1.39 ps func, +2.0 ps shift | +6.1 ps in both modes |
| Hold buffers | 8% partition, 10% top | 6.80% (crossing 5.41, scan 1.38) | 4.65% (crossing 2.46, scan 1.94, macro 0, other 0.25) |
| Skew within a domain | 80 ps | 13.3 ps core, 19.5 ps port | 40.3 ps core_clk, 2.3 ps pclk |
| Skew, core_clk top to partitions | 100 ps | n/a | 66.3 ps |
| Insertion delay | 350 ps; 595 ps into partitions | 274.8 ps core, 281.6 ps port | core_clk 349.2 ps, pclk 329.6 ps; 375.2 ps into partitions, port_clk 345.8 ps |
| SRAM clock lead | 40 to 60 ps | n/a | 41.9 to 60.0 ps |
| SLVT share | at most 28% | 0.24% | 7.64% |
| Static IR drop | 1% partition, 2% top | 0.25% | 1.77% VDD, 1.98% VSS |
| Utilization at start | 62% partition, 56% top | 62% floorplan, 69.9% final | 42.7% (missed; the floorplan of commit 837682d routes globally at 55.5%, not yet signed off) |
| Routing, DRC, LVS | clean | clean | clean |
| Scan shift through every chain | pass | pass (5 chains, 886 to 1,100 flops) | pass (31 chains, 86 to 1,434 flops) |
| Four-state reset check | no unknown control output | pass | pass |
| Flat timing across the levels | met | pass (setup +8.5 ps, hold +1.9 ps) | func pass (setup +26.4 ps, hold +4.9 ps); shift hold -24.9 ps (missed) |
| Latency, store to line store | 8 core cycles | n/a | 6 cycles (RTL assertion, every bench run) |
| Throughput, scattered stores | 1,040 M puts/s | n/a | 855.2 M puts/s (missed) |
| Throughput, rail cycling | line rate 1,041.7 | n/a | 1,041.8 M puts/s |
| Cells | 22,000 / 17,000 planned | 13,758 synthesized, 20,016 placed | 45,911 own, synthesized; 66,766 placed |

The partition's flat-timing figures come from the flat check as it runs since commit 2fc7ad5 (in the
place-and-route tool, with the partition's clock exceptions), on the layout of commit d158f10. The
top's shift-mode miss lies on the partitions' own crossings from `port_clk` into `core_clk`, as the
run record on the clock branches explains.

The scattered-store target is out of reach with any victim pool that fits (a queueing estimate
gives 1,035 M puts/s even at 256 entries); the run record on throughput gives the curve.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM macros' behavioral models |
| `tb/` | the self-checking top-level testbench (12 runs) |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | SDC for each level in the functional and scan-shift modes |
| `flow/` | the flow scripts of each level (setup, floorplan, power grid, placement, clock trees, routing, ECO, views) |
| `tools/` | the tool layer: synthesis script, tool command lines, equivalence job, versions |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the own checks |
| `scripts/` | the project's own checks (floorplan, clock tree, hold buffers, SLVT, utilization, scan shift, reset, flat timing) |
| `doc/` | specification, interface, design review, protocol models, integration notes, verification plan |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | tests of the model and the scripts, with their inputs in `tests/cases/` |

## Building and testing

The installed tools needed are the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is the output folder;
make it a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make test` | the test command: model and script tests, the testbench with coverage and mutants through the sign-off command, the partition's flow through placement with its floorplan check and equivalence, and the early constraint check of both levels |
| `make model` | the Murphi models (outside CI) |
| `make fmw_port-final fmw_port-views` | the partition to GDS and its LEF and Liberty views |
| `make fmw_top-gds fmw_top-picture` | the top to GDS, with its pictures |
| `make own-checks LEVEL=fmw_port` | the own checks of one level |
| `make signoff` | every level from a clean checkout, the sign-off command and the own checks |
| `make doc-pictures` | the small copies of the layout pictures in `doc/images/` |
