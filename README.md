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

The RTL was changed after its first sign-off (run r05, layouts of commit
4abea98), because a core reset could leave a leaf half updated and an
update refused leaves whose unused results had bad parity (DR-9 and DR-10
in [doc/design_review.rst](doc/design_review.rst)). The first whole
sign-off of the new RTL then failed its crossing check, which was fixed in
the reset synchronizers (run r07). The RTL is frozen again at commit
ae2aca3. The layouts built from this commit are **not signed off yet**: the
whole `signoff` run of each outline from a clean checkout is in progress,
and the figures below are the router's own until it ends. The project's own
clock report holds both outlines within 30 ps. `signoff/pending` lists the
locked cell count, which is twice the requirements' estimate. The RTL
freeze, the 43% base outline (core 391.1 x 208.2 um) and the strip depth of
21.87 um are derived in [doc/spec.rst](doc/spec.rst).

| Target | Specification | base | strip | Run |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C; 30 ps uncertainty | +92.5 ps (router) | +100.9 ps (router) | r07 |
| Hold | 8 ps uncertainty, every corner | +6.3 ps at FF (router) | +4.0 ps at FF (router) | r07 |
| Port budgets | keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns | port registers within 12.4 ps of the mean | within 12.2 ps | r07, clock report |
| Utilization | 43% base, 48% strip | 43.0% frozen netlist, 44.1% routed | 48.0% frozen netlist, 49.1% routed | r07 |
| Latency | at most 14 cycles, 25 redirected | 10 and 19 | 10 and 19 | bench, workload run |
| Throughput | one lookup per cycle, less redirect and update slots | 0 lost slots | 0 lost slots | bench, workload run |
| Size | about 48,000 standard cells, TOP_KEYS 15 to 31 | 25,071 at TOP_KEYS 31, the nearest value | same netlist | r07 |

SRAM timing and power figures rest on the kit's typical-only views and are
estimates. Runs and their records are in [runs/](runs/index.rst), the
sign-off figures in `runs/signoff.csv` (still those of run r05).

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
| `make signoff` | both outlines to GDS, a whole sign-off run of each, then the project's own checks |
