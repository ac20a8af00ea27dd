# lpm_slice

`lpm_slice` is one multi-VRF IPv4 route lookup slice of a carrier router
ASIC. It maps a key (10-bit VRF, 32-bit address, 8-bit tag) through a root
table and a three-level multiway search tree of address intervals to a next
hop, a drop or a leak into a peer VRF, at one lookup per cycle, with a
fixed latency of 10 cycles (19 when redirected). An AXI4-Lite target loads
the tables, updates leaves in place and reads the parity error log, which
since release 1.1 names the tag of the failing lookup. The block is built
flat in ASAP7 at 1.0 GHz, with 13 SRAM macros, in two outlines: `base`, and
`strip`, which gives a strip along the south edge to a neighbouring block.

![Base outline of release 1.1](runs/base_1.1_eco.png)

The picture shows the base outline of release 1.1 (run r13, commit
f2d057a), with the cells that the ECO added in green: the change's 54
cells and the 24 spare groups among the units' registers. From west to east
lie the root table, the four top-level columns, the two middle-level macros,
the two leaf banks and the two result macros, with the maintenance units
north of the middle stage. The routed layout of release 1.0 is in
[runs/base_routed.png](runs/base_routed.png), and the strip's are beside it.

## Release 1.2, in progress

Release 1.2 refuses result kind 3, which is reserved: a lookup that selects
a half of kind 3 returns a drop with `res_error` high and logs it as a
parity error of that result word, and an INSERT of kind 3 writes nothing
and ends with SLVERR and the new status code 6 (doc/interface.rst). It is
made as a metal-only ECO on the routed 1.1 layouts of both outlines, with
20 of the 144 spare cells that release 1.1 put in, and with no cell added,
removed, moved or resized. The RTL and testbench change is a second pair
of patches in `eco/release_1.2/`, the change is derived, mapped onto the
spare kinds and bound to spares by `make eco12-change`, proved against the
1.2 RTL by `make eco12-change-eq`, and laid out by `make eco12-layout`
(`flow/metal_eco*.tcl`), which routes the 44 changed nets alone and keeps
every other net's route.

Release 1.2 is not released. Its development run r15
([runs/r15_metal_eco.rst](runs/r15_metal_eco.rst)) and DRC draws r16
([runs/r16_drc_draws_1_2.rst](runs/r16_drc_draws_1_2.rst)) are from the
working checkout on commits b760f52 and later, on the 1.1 layouts of run
r13; no fresh clone has built all three releases yet. Closed so far: the
function (testbench 15/15, coverage 100/100, mutants as in 1.1, in CI),
the proof of the change against the 1.2 RTL on both starts, and a whole sign-off run of each 1.2 layout in development, in which every
check passed but `record`, which wanted a 1.2 row in `runs/signoff.csv`.
Open:

- The strip's 1.2 layout misses the slew limit of 320 ps on three pins by
  at most 3.1 ps, on a net of an OR3x1 that the change's binding reaches
  with a 64 um branch; the ECO stage fails on it. The base meets every
  limit with the same spares.
- The release run from a fresh clone (`make signoff SIGNOFF_FLAGS=--record`,
  then `--release` on each outline) and the 1.2 views.
- DRC of the changed geometry (DR-19): draws of seeds 0 to 2 reached 27 of
  the base's 36 windows with a changed wire or a used spare and 24 of the
  strip's 26, with no marker judged; the other 9 and 2 are named in run
  r16 and unchecked. They reached none of the 1.1 windows that run r12 left
  unchecked, so DR-15 stays open.

| 1.2 figure, run r15 | base 1.1 (r13) | base 1.2 | strip 1.1 (r13) | strip 1.2 |
|---|---|---|---|---|
| Setup at SS, router's extraction | +81.4 ps | +38.9 ps (`aack[32]`) | +85.5 ps | +57.3 ps (`aack[32]`) |
| Hold at FF, both modes, router's extraction | +12.1 ps | +12.1 ps | +12.1 ps | +11.4 ps |
| Redirect ends at SS | +232.1 ps | +230.8 ps | +261.5 ps | +261.5 ps |
| `res_error` at SS | +305.8 ps | +175.8 ps | +330.2 ps | +173.7 ps |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| Nets routed again (bound 80) | | 44 | | 44 |
| Slew, load and fanout limits | met | met | met | 3 pins over slew, by 3.1 ps at most |
| Sign-off (development run) | SIGNOFF PASS | 29 checks passed, `record` failed (no 1.2 row yet) | SIGNOFF PASS | 29 checks passed, `record` failed (no 1.2 row yet) |

## Release 1.1

Release 1.1 is commit f2d057a. It adds the tag of the lookup (bits 27:20)
and an update mark (bit 19) to `ERRLOG`, as an ECO on the routed layouts of
release 1.0, so that every other figure of release 1.0 stays as it was. The
RTL and testbench change is a patch in `eco/`, applied to a copy of the
frozen sources, and the ECO is a stage of its own on each outline's 1.0
database (`flow/functional_eco.tcl`). A fresh clone of the release commit,
with `build/` at an empty folder, rebuilt both 1.0 layouts, found their
final DEFs equal to those of release 1.0, ran the ECO and signed off both
1.1 outlines with `make signoff SIGNOFF_FLAGS=--record`, and then ran
`signoff run signoff/lpm_slice_eco.toml --release` on each outline (run
r13, [runs/r13_release_1_1.rst](runs/r13_release_1_1.rst)). The release
notes, with the ECO's footprint and every item skipped, waived or left
open, are in [doc/release_notes.rst](doc/release_notes.rst).

Every 1.1 figure below is from run r13 and every 1.0 figure from run r10,
unless a row names another run.

| Target | Specification | base 1.0 | base 1.1 | strip 1.0 | strip 1.1 |
|---|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C; 30 ps uncertainty | +91.3 ps | +91.2 ps | +107.6 ps | +109.2 ps |
| Hold | 8 ps uncertainty, every corner; the flow keeps 10 ps | +10.7 ps at FF | +10.7 ps | +10.5 ps at FF | +10.5 ps |
| AXI4-Lite clock | 500 MHz, in phase with the core clock | met | met | met | met |
| Scan shift | 10 ns on both clocks | setup +4.53 ns, hold +10.7 ps | +4.53 ns, +10.7 ps | +4.54 ns, +10.5 ps | +4.54 ns, +10.5 ps |
| Port budgets | keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns | met, port registers within 20.8 ps of the mean | met, 21.0 ps | met, 13.8 ps | met, 13.1 ps |
| Vt mix | SLVT at most 32% of cells | 1.3% | 1.3% | 1.1% | 1.1% |
| Utilization | 43% base, 48% strip | 44.1% routed | 44.1% | 49.1% routed | 49.2% |
| Die area | at most 84,100 um2 | 84,016 um2 | 84,016 um2 | 75,369 um2 | 75,369 um2 |
| Routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop | 3% per rail | 1.06% | 1.06% | 0.87% | 0.88% |
| Latency | at most 14 cycles, 25 redirected | 10 and 19 | 10 and 19 | 10 and 19 | 10 and 19 |
| Throughput | one lookup per cycle, less redirect and update slots | 0 lost slots | 0 lost slots | 0 lost slots | 0 lost slots |
| Fixed pins | west, north and east pins unchanged, south order kept | reference | every pin as in 1.0 | kept | kept, and every pin as in 1.0 |
| Equivalence | strip logic equal to base; final netlist equal to RTL | proved | proved | proved | proved |
| Size | about 25,000 cells (estimated 48,000), at most 50,000 | 25,071 | 1.0 netlist, 54 cells in, 26 out, 168 spares (25,028 resynthesized) | same netlist | same as base |
| Clock-tree cells | none on data nets | 0 | 0 | 0 | 0 |
| ECO footprint | no start cell moved; at most 450 added, 60 removed, 1,000 nets rerouted | | 0 moved, 244 added, 60 removed, 552 nets | | 0 moved, 257 added, 55 removed, 565 nets |

## Status

Closed: the sign-off of release 1.1 in both outlines under its own
configuration, with the locked limits, the frozen 1.0 layout and the ECO's
footprint bounds; the rebuild check of release 1.0; the own checks of both
1.1 layouts; the review rows DR-12 to DR-16 but DR-15 (see below).

Open, and not met by a check of this release:

- SRAM timing and power rest on the kit's typical-only views and are
  estimates, in the sign-off and in the block's Liberty views.
- The kit has no SRAM layout: the SRAMs are empty cells in the GDS and
  black boxes in DRC and LVS.
- The DRC deck runs on a fifth of the die's 10 um windows in each draw, and
  the draws favour dense windows. Nine draws on each 1.1 layout (run r12,
  [runs/r12_drc_draws_1_1.rst](runs/r12_drc_draws_1_1.rst)) reached 257 of
  the base's 342 windows that hold a new cell or a rerouted net and 211 of
  the strip's 291, with no marker judged. The other 85 and 80 windows,
  nearly all holding rerouted wires alone, are named there and unchecked.
- The sign-off's `rtl` check leaves 44 of about 18,970 compare points (the
  address pins of one middle-level SRAM and others) to 20,000 random cycles.
  The equivalence checker's proof of each final netlist against the 1.1 RTL (`make
  eq-final-1.1`, macros compared at their pins, functional mode) covers them.
- Mutant 95 of the sign-off's draw (the top stage's bank enable held at 1)
  changes no port and survives the sign-off's mutant check, whose bar is
  met. `make bank-check` and `make bank-check-1.1` kill it on the RTL, not
  on the netlists.
- A lookup event and an update event cannot reach the error log in one
  cycle, so the rule that the lookup's wins is not tested at the ports.

Runs and their records are in [runs/](runs/index.rst), the sign-off figures
in `runs/signoff.csv`.

## Release 1.0

Release 1.0 is commit dd7ec3a (run r10, [runs/r10_release.rst](runs/r10_release.rst)),
signed off in both outlines with `signoff/lpm_slice.toml`. Its RTL is frozen
at commit ae2aca3, and later commits leave its sources and flow as they are.
`make signoff-layouts` rebuilds its layouts, `make release-1.0-check`
compares their final DEFs with the MD5 sums of its release run, and `make
signoff-1.0` runs its sign-off and own checks again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM simulation models, scan and unknown-output benches |
| `eco/` | releases 1.1 and 1.2: the RTL and testbench patches, the derivation of the netlist change, the spare binding of 1.2, the sums of releases 1.0 and 1.1 |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | place-and-route scripts, one per stage, the 1.1 and 1.2 ECO stages among them, and their settings by stage and outline |
| `tools/` | everything that names a particular tool: commands, synthesis script, equivalence jobs ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations of both releases, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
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
testbench, its mutants and coverage, for release 1.0 and for the patched
1.1 and 1.2 sources, the flow through global placement, the equivalence proof of
that netlist against the RTL, the early sign-off check on the placed
design, the floorplan and scan check with its bad input, the scan shift
simulation, the unknown-output check and the bank clock-gate check with its
bad input.

| Target | What it makes |
|---|---|
| `make all VARIANT=base` (or `strip`) | one outline of release 1.0 from synthesis to GDS, with pictures, in `build/<outline>/` |
| `make eco-layout VARIANT=...` | the release 1.1 layout of one outline, from its 1.0 database, in `build/release_1.1/<outline>/` |
| `make signoff` | both outlines of all three releases to GDS, the checks of the rebuilt 1.0 and 1.1 layouts against their sums, the proof of the 1.2 change, a whole sign-off run of each 1.2 outline side by side, then the own checks and views of both 1.2 outlines; `SIGNOFF_FLAGS=--record` records the figures |
| `make signoff-1.1` | the same for release 1.1, with its own configuration |
| `make eco12-change`, `make eco12-layout VARIANT=...` | the 1.2 change on the spares, compared with `eco/release_1.2/`, and the 1.2 layout of one outline in `build/release_1.2/<outline>/` |
| `make signoff-1.0` | the same for release 1.0 alone, with its own configuration |
| `make views-1.1` | hand-off views of both 1.1 outlines: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, with their checks (`make views VARIANT=...` for 1.0) |
| `make drc-draws VARIANT=... DRC_SEEDS=...` | more draws of the sign-off's DRC windows on a 1.2 layout (`DRC_RELEASE=1.0` or `1.1` for the others), and the ECO's windows covered |
| `make eco-netlist-eq VARIANT=...` | the netlist change applied to a copy of the 1.0 database and proved against the 1.1 RTL and its synthesized netlist |
