# lpm_slice

`lpm_slice` is one multi-VRF IPv4 route lookup slice of a carrier router
ASIC. It maps a key (10-bit VRF, 32-bit address, 8-bit tag) through a root
table and a three-level multiway search tree of address intervals to a next
hop, a drop or a leak into a peer VRF, at one lookup per cycle, with a
fixed latency of 10 cycles (19 when redirected). An AXI4-Lite target loads
the tables and updates leaves in place. The block is built flat in ASAP7 at
1.0 GHz, with 13 SRAM macros, in two outlines: `base`, and `strip`, which
gives a strip along the south edge to a neighbouring block.

![Routed base outline](runs/base_routed.png)

The picture shows the routed base outline built from commit ae2aca3 (run
r07): from west to east the root table, the four top-level columns, the two
middle-level macros, the two leaf banks and the two result macros, with the
comparator channels between them and the maintenance units north of the
middle stage. The strip outline is in
[runs/strip_routed.png](runs/strip_routed.png).

## Status

Both outlines are **signed off**: a whole run of the `signoff` command on
each, started by `make signoff` from a clean checkout of commit 4882aac,
gives SIGNOFF PASS (run r07). The RTL is frozen at commit ae2aca3. It was
changed after the first sign-off (run r05, layouts of 4abea98), because a
core reset could leave a leaf half updated and an update refused leaves
whose unused results had bad parity (DR-9 and DR-10 in
[doc/design_review.rst](doc/design_review.rst)), and again for a reset
crossing that the sign-off found in the synthesized netlist. The project's
own checks pass on the same layouts with the check scripts of commit
70f48b2 (see run r07 for the two scripts that were corrected).
The locked limits were corrected after run r07 (size ceiling of 50,000
cells, die area at most 84,100 um2), and `signoff/pending` is empty; run r07
was compared with the earlier lock. The RTL freeze, the 43% base outline (core 391.1 x
208.2 um) and the strip depth of 21.87 um are derived in
[doc/spec.rst](doc/spec.rst).

| Target | Specification | base | strip | Run |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C; 30 ps uncertainty | +105.1 ps | +113.8 ps | r07 |
| Hold | 8 ps uncertainty, every corner | +5.6 ps at FF | +4.2 ps at FF | r07 |
| AXI4-Lite clock | 500 MHz, in phase with the core clock | met, timed with the core clock | met | r07 |
| Scan shift | 10 ns on both clocks | setup +4.55 ns, hold +5.6 ps | setup +4.56 ns, hold +4.2 ps | r07 |
| Port budgets | keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns | met; port registers within 11.2 ps of the mean | met; within 10.6 ps | r07 |
| Vt mix | SLVT at most 32% of cells | 1.4% | 2.9% | r07, vt-check |
| Utilization | 43% base, 48% strip | 43.0% frozen netlist, 44.1% routed | 48.0% frozen netlist, 49.1% routed | r07 |
| Routing layers | signals on M1 to M7 | M2 to M7, no violation | M2 to M7, no violation | r07 |
| Static IR drop | 3% per rail, 3 mW per 256x256 and 2048x39 SRAM, 1.5 mW per smaller | 0.86% | 0.86% | r07 |
| Latency | at most 14 cycles, 25 redirected | 10 and 19 | 10 and 19 | bench, workload run |
| Throughput | one lookup per cycle, less redirect and update slots | 0 lost slots | 0 lost slots | bench, workload run |
| Fixed pins | west, north and east pins unchanged, south order kept | reference | all kept | compare-pins |
| Equivalence | strip logic equal to base | reference | proved | eq-strip |
| Size | about 25,000 standard cells at TOP_KEYS 31 (the requirements estimated 48,000), at most 50,000 | 25,071 | same netlist | r07 |

SRAM timing and power figures rest on the kit's typical-only views and are
estimates. The DRC deck runs on a fifth of the die's 10 um windows as the
sign-off draws them, and the SRAMs are black boxes in DRC and LVS. One
mutant of the sign-off's draw survives (an enable of the top stage whose
effect cannot be seen at the ports); the bars are met. Runs and their
records are in [runs/](runs/index.rst), the sign-off figures in
`runs/signoff.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM simulation models, scan and unknown-output benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | place-and-route scripts, one per stage, and their settings by stage and outline |
| `tools/` | everything that names a particular tool: commands, synthesis script, equivalence jobs ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `scripts/`, `mk/`, `tests/cases/` | the project's own checks, their make targets and their bad inputs |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, KLayout, Verilator, the tools listed in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is
the project's sign-off.

The test command is

    make ci

It runs the sign-off checks of the lock, the design description, the
testbench, its mutants and coverage, the flow through global placement, the
equivalence proof of that netlist against the RTL, the early sign-off check
on the placed design, the floorplan and scan check with its bad input, the
scan shift simulation and the unknown-output check; it takes about ten
minutes.

| Target | What it makes |
|---|---|
| `make all VARIANT=base` (or `strip`) | one outline from synthesis to GDS, with pictures, in `build/<outline>/` |
| `make views VARIANT=...` | hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC |
| `make signoff` | both outlines to GDS, a whole sign-off run of each side by side, then the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |
