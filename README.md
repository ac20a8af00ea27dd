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

The picture shows the routed base outline of release 1.0, built from
commit dd7ec3a (run r10): from west to east the root table, the four
top-level columns, the two middle-level macros, the two leaf banks and the
two result macros, with the comparator channels between them and the
maintenance units north of the middle stage. The strip outline is in
[runs/strip_routed.png](runs/strip_routed.png).

## Release 1.0

Release 1.0 is commit dd7ec3a. A fresh clone of it was built from synthesis
to GDS by `make signoff SIGNOFF_FLAGS=--record`, and both outlines are
**signed off**: each gives SIGNOFF PASS in that whole run and again under
the release bars (`signoff run signoff/lpm_slice.toml --release`), every
own check of the project passes, and the hand-off views of both outlines
were built and checked from the same build (run r10,
[runs/r10_release.rst](runs/r10_release.rst)). The RTL is frozen at commit
ae2aca3. The release notes, with what is estimated and every item skipped,
waived or left open, are in [doc/release_notes.rst](doc/release_notes.rst),
and what a chip needs to place either outline is in
[doc/integration.rst](doc/integration.rst). `signoff/pending` is empty.
Later commits add records only.

Every figure below is from run r10 unless its row names another run.

| Target | Specification | base | strip | Run |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C; 30 ps uncertainty | +91.3 ps | +107.6 ps | r10 |
| Hold | 8 ps uncertainty, every corner; the flow keeps 10 ps | +10.7 ps at FF | +10.5 ps at FF | r10 |
| AXI4-Lite clock | 500 MHz, in phase with the core clock | met, timed with the core clock | met | r10 |
| Scan shift | 10 ns on both clocks | setup +4.53 ns, hold +10.7 ps | setup +4.54 ns, hold +10.5 ps | r10 |
| Port budgets | keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns | met; port registers within 20.8 ps of the mean | met; within 13.8 ps | r10 |
| Vt mix | SLVT at most 32% of cells | 1.3% | 1.1% | r10, vt-check |
| Utilization | 43% base, 48% strip | 43.0% frozen netlist, 44.1% routed | 48.0% frozen netlist, 49.1% routed | r10 |
| Die area | at most 84,100 um2 | 84,016 um2 | 75,369 um2 | r10 |
| Routing layers | signals on M1 to M7 | M2 to M7, no violation | M2 to M7, no violation | r10 |
| Static IR drop | 3% per rail, 3 mW per 256x256 and 2048x39 SRAM, 1.5 mW per smaller | 1.06% | 0.87% | r10 |
| Latency | at most 14 cycles, 25 redirected | 10 and 19 | 10 and 19 | r10, workload run |
| Throughput | one lookup per cycle, less redirect and update slots | 0 lost slots | 0 lost slots | r10, workload run |
| Fixed pins | west, north and east pins unchanged, south order kept | reference | all kept, in the layouts and the abstracts | r10, compare-pins |
| Equivalence | strip logic equal to base | reference | proved | r10, eq-strip |
| Size | about 25,000 standard cells at TOP_KEYS 31 (the requirements estimated 48,000), at most 50,000 | 25,071 | same netlist | r10 |
| Clock-tree cells | none on data nets | 0 | 0 | r10, clock-cells |

## Status

Closed: the sign-off of both outlines with the corrected limits, the hold
margin that routing took (the ECO keeps 10 ps, [runs/r08_closure.rst](runs/r08_closure.rst)),
clock-tree cells on data nets, the strip's supply pins, and the hand-off
views with their checks.

Open, and not met by a check of this release:

- SRAM timing and power rest on the kit's typical-only views and are
  estimates, in the sign-off and in the block's Liberty views.
- The kit has no SRAM layout: the SRAMs are empty cells in the GDS and
  black boxes in DRC and LVS.
- The DRC deck runs on a fifth of the die's 10 um windows in each draw.
  Five draws covered 399 of the base's 880 windows and 356 of the strip's 800, with
  no marker judged ([runs/r09_drc_draws.rst](runs/r09_drc_draws.rst)); the
  other windows are unchecked.
- Mutant 95 of the sign-off's draw (the top stage's bank enable held at 1)
  changes no port and survives the sign-off's mutant check, whose bar is
  met. `make bank-check` kills it on the RTL, and does not run on the
  netlists.

Runs and their records are in [runs/](runs/index.rst), the sign-off figures
in `runs/signoff.csv`.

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
scan shift simulation, the unknown-output check and the bank clock-gate
check with its bad input; it takes about twelve minutes.

| Target | What it makes |
|---|---|
| `make all VARIANT=base` (or `strip`) | one outline from synthesis to GDS, with pictures, in `build/<outline>/` |
| `make views VARIANT=...` | hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes; `views-check` checks them |
| `make signoff` | both outlines to GDS, a whole sign-off run of each side by side, then the project's own checks and the views of both outlines; `SIGNOFF_FLAGS=--record` records the figures |
| `make drc-draws VARIANT=...` | four more draws of the sign-off's DRC windows, and the windows covered |
| `make hold-erosion VARIANT=...` | hold at FF before the ECO, on global-route estimates against extraction |
