# lpm_slice

`lpm_slice` is one multi-VRF IPv4 route lookup slice of a carrier router
ASIC. It maps a key (10-bit VRF, 32-bit address, 8-bit tag) through a root
table and a three-level multiway search tree of address intervals to a next
hop, a drop or a leak into a peer VRF, at one lookup per cycle, with a
fixed latency of 10 cycles (19 when redirected). An AXI4-Lite target loads
the tables and updates leaves in place. The block is built flat in ASAP7 at
1.0 GHz, with 13 SRAM macros, in two outlines: `base`, and `strip`, which
gives a strip along the south edge to a neighbouring block.

![Placed base outline](runs/base_placed.png)

The picture shows the placed base outline of run r02 (commit 306580e):
macros from west to east are the root table, the four top-level columns, the
two middle-level macros, the two leaf banks and the two result macros, with
the comparator channels between them.

## Status

The design is **not signed off**. The RTL is complete and not frozen; the
base outline is placed with timing met at placement; the clock tree, routing
and the strip outline are not done yet. Figures below come from commit
0ce16a2 unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C; 30 ps setup, 8 ps hold uncertainty | setup WNS +14.2 ps after placement, ideal clocks; hold not timed | r03 |
| AXI4-Lite clock | 500 MHz, in phase with the core clock | timed with the core clock, met after placement | r03 |
| Scan shift | 10 ns on both clocks | constrained; early sign-off check passes; not timed on a layout | — |
| Port budgets | keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns | met after placement | r03 |
| Vt mix | SLVT at most 32% of cells | 1.1% at synthesis | r03 |
| Utilization | 43% base, 48% strip | 43.0% base after placement; strip not built | r03 |
| Routing layers | signals on M1 to M7 | floorplan check passes on the placed design; not routed | r03 |
| Static IR drop | 3% per rail | not run | — |
| Latency | at most 14 cycles, 25 redirected | 10 and 19 | bench, workload run |
| Throughput | one lookup per cycle, less redirect and update slots | 0 lost slots | bench, workload run |
| Size | about 48,000 standard cells, TOP_KEYS 15 to 31 | 24,972 cells at TOP_KEYS 31, the nearest value | r01, r03 |

Runs and their records are in [runs/](runs/index.rst). Open items of the
sign-off stand in `signoff/pending` once the first full sign-off has run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM simulation models, scan and unknown-output benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | place-and-route scripts, one per stage, and their settings |
| `tools/` | everything that names a particular tool: commands, synthesis script, equivalence job ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `scripts/`, `mk/`, `tests/cases/` | the project's own checks, their make targets and their bad inputs |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, KLayout, Verilator, the tools listed in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is
the project's sign-off.

The test command is

    make ci

It runs the sign-off checks of the lock, the design description and the
testbench, the flow through global placement, the equivalence proof of that
netlist against the RTL, the early sign-off check on the placed design, and
the floorplan and scan check. `make place` builds the placed base outline
under `build/base/`.
