# Fandango-FMW

Fandango-FMW is the fabric memory-window store engine of a four-rail NIC. Host stores of 16
bytes arrive on a valid/ready port, are mapped through a window table, combined by 64-byte line
in a 4-way, 64-set directory held in SRAM, and leave as puts of a whole line with its byte mask
on one of four 200 Gb/s rails, framed as three 256-bit flits with a CRC-32. Fences flush a
window and complete when every put of it has been acknowledged. The design is ASAP7 at a core
clock of 1.0625 GHz, in two levels: the top `fmw_top` with its 22 SRAM macros, and the hardened
partition `fmw_port`, placed four times (one per rail).

![fmw_port routed layout](doc/images/fmw_port_final.png)

*The routed partition `fmw_port` (100.4 x 50.2 um core, M1 to M6), from the run of commit d158f10.*

**Status: not signed off.** The partition passes its whole sign-off run; the top does not yet.
The open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps core, 1,280 ps port, 10 ns APB | as specified | all |
| Setup, SS, 5% OCV, partition | met | +14.1 ps | fmw_port sign-off, d158f10 |
| Hold, SS/TT/FF, both modes, partition | met | +1.39 ps (func FF), +2.0 ps (shift FF) | fmw_port sign-off, d158f10 |
| Hold buffers, partition | at most 8% of cell area | 6.80% (crossing 5.41, scan 1.38) | own check, d158f10 |
| SLVT share, partition | at most 28% | 0.24% | own check, d158f10 |
| Skew / insertion, partition | 80 ps / 350 ps | core_clk 13.3 / 274.8 ps, port_clk 19.5 / 281.6 ps | own check, 8f9ab79 |
| Static IR drop, partition | at most 1% | 0.25% | fmw_port sign-off, 8f9ab79 |
| Latency, store to line store | 8 core cycles | 6 cycles (RTL assertion, every bench run) | bench |
| Throughput, scattered stores | 1,040 M puts/s | 855.2 M puts/s (missed, see below) | bench workload, b4e455e |
| Throughput, rail cycling | line rate 1,041.7 | 1,041.8 M puts/s | bench cycling, b4e455e |
| Top level | all of the above | not yet routed and signed off | see runs/ |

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
| `make fmw_top-final` | the top to GDS |
| `make own-checks LEVEL=fmw_port` | the own checks of one level |
| `make signoff` | every level from a clean checkout, the sign-off command and the own checks |
