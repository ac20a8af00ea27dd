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

![Base outline of release 1.2](runs/base_1.2_eco.png)

The picture shows the base outline of release 1.2 (drawn in run r15 from the
final DEF that the release run r17 rebuilt with the same MD5 sum), with the
20 spare cells that the 1.2 change put to use in green. From west to east
lie the root table, the four top-level columns, the two middle-level
macros, the two leaf banks and the two result macros, with the maintenance
units north of the middle stage. The 1.1 layout with its ECO cells is in
[runs/base_1.1_eco.png](runs/base_1.1_eco.png), the routed layout of
release 1.0 in [runs/base_routed.png](runs/base_routed.png), and the
strip's are beside them.

## Release 1.2

Release 1.2 is commit c8e67cc. It refuses result kind 3, which is
reserved: a lookup that selects a half of kind 3 returns a drop with
`res_error` high and logs it as a parity error of that result word, and an
INSERT of kind 3 writes nothing and ends with SLVERR and the new status
code 6 ([doc/interface.rst](doc/interface.rst)). It is made as a
metal-only ECO on the routed 1.1 layouts of both outlines, with 20 of the
144 spare cells that release 1.1 put in (8 inverters, 7 NOR2, 3 NAND2, 2
AOI21, the same instances in both outlines, no flip-flop), and with no cell
added, removed, moved or resized. The RTL and testbench change is a second
pair of patches in `eco/release_1.2/`; `make eco12-change` derives the
change, maps it onto the spare kinds, binds it to spares and compares it
with the committed `eco/release_1.2/spare_change.tcl`; `make
eco12-change-eq` proves it against the 1.2 RTL; and `make eco12-layout`
(`flow/metal_eco*.tcl`) routes the 44 changed nets alone and keeps every
other net's route; its shapes changed on M1 (pin accesses) to M7.

A fresh clone of the release commit, with `build/` at an empty folder,
rebuilt both 1.0 layouts and both 1.1 layouts, found their final DEFs equal
to those of releases 1.0 and 1.1, derived, proved and laid out the 1.2
change and signed off both 1.2 outlines with `make signoff
SIGNOFF_FLAGS=--record`, with every own check and the hand-off views, and
then ran `signoff run signoff/lpm_slice_1.2.toml --release` on each outline
(run r17, [runs/r17_release_1_2.rst](runs/r17_release_1_2.rst)). The ECO's
development is run r15 and the DRC draws of the changed geometry runs r16
and r18. The release notes, with the spares used and left, the layers
changed, the DRC coverage and every item skipped, waived or left open, are
in [doc/release_notes.rst](doc/release_notes.rst).

Every 1.2 figure below is from run r17 and every 1.1 figure from run r13,
unless a row names another run. The 1.0 figures are in the release notes.

| Target | Specification | base 1.1 | base 1.2 | strip 1.1 | strip 1.2 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS under the release bars | PASS | PASS | PASS | PASS |
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C; 30 ps uncertainty | +91.2 ps | +52.0 ps (`aack[32]`) | +109.2 ps | +74.0 ps (`aack[32]`) |
| Hold | 8 ps uncertainty, every corner; the flow keeps 10 ps | +10.7 ps at FF | +10.7 ps | +10.5 ps at FF | +10.3 ps |
| AXI4-Lite clock | 500 MHz, in phase with the core clock | met | met | met | met |
| Scan shift | 10 ns on both clocks | setup +4.53 ns, hold +10.7 ps | +4.53 ns, +10.7 ps | +4.54 ns, +10.5 ps | +4.54 ns, +10.3 ps |
| Port budgets | keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns | met, port registers within 21.0 ps of the mean | met, 21.0 ps | met, 13.1 ps | met, 13.4 ps |
| Vt mix | SLVT at most 32% of cells | 1.3% | 1.3% | 1.1% | 1.1% |
| Utilization | 43% base, 48% strip | 44.1% | 44.1% | 49.2% | 49.2% |
| Die area | at most 84,100 um2 | 84,016 um2 | 84,016 um2 | 75,369 um2 | 75,369 um2 |
| Routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7, M1 shapes only at pin accesses | M2 to M7 | M2 to M7, M1 shapes only at pin accesses |
| Static IR drop | 3% per rail | 1.06% | 1.07% | 0.88% | 0.88% |
| Power on the workload | reported, no bound | 77.9 mW | 77.9 mW | 77.7 mW | 77.7 mW |
| Clock slew at TT | 60 ps | 30.4 ps | 30.4 ps | 49.7 ps | 49.7 ps |
| Latency | at most 14 cycles, 25 redirected | 10 and 19 | 10 and 19 | 10 and 19 | 10 and 19 |
| Throughput | one lookup per cycle, less redirect and update slots | 0 lost slots | 0 lost slots | 0 lost slots | 0 lost slots |
| Fixed pins | west, north and east pins unchanged, south order kept | every pin as in 1.0 | every pin as in 1.1 | kept, and every pin as in 1.0 | kept, and every pin as in 1.1 |
| Equivalence | strip logic equal to base; final netlist equal to RTL | proved | proved | proved | proved |
| Size | about 25,000 cells (estimated 48,000), at most 50,000 | 1.0 netlist, 54 cells in, 26 out, 168 spares (25,028 resynthesized) | 1.1 netlist, 20 spares used (25,080 resynthesized) | same as base | same as base |
| Clock-tree cells | none on data nets | 0 | 0 | 0 | 0 |
| ECO footprint | 1.1: no start cell moved, at most 450 added, 60 removed, 1,000 nets; 1.2: no cell added, removed, moved or resized, at most 80 nets | 0 moved, 244 added, 60 removed, 552 nets | 0, 0, 0, 0; 44 nets | 0 moved, 257 added, 55 removed, 565 nets | 0, 0, 0, 0; 44 nets |

## Status

Closed: the sign-off of release 1.2 in both outlines under its own
configuration, with the locked limits, the frozen 1.1 layout and the ECO's
footprint goals; the rebuild checks of releases 1.0 and 1.1; the own checks
of both 1.2 layouts; the review rows DR-17, DR-18 and DR-20. Releases 1.0
and 1.1 stay buildable (`make signoff-1.0`, `make signoff-1.1`).

Open, and not met by a check of this release:

- The strip's 1.2 layout is over the 320 ps slew limit on three pins of
  one net by 3.1 ps at most, on the router's extraction: an OR3x1 that the
  shared binding reaches with a 64 um branch. The sign-off's `electrical`
  check passes them. Two spare inverters as a repeater would mend it; they
  were not put in.
- The 1.2 ECO's routing does not keep the clock tree's non-default
  spacing from the changed nets: one changed net runs 34.4 um beside a
  clock net in the strip (and one 5.2 um in the base) at the layer's 32 nm
  instead of the rule's 64 nm, because the ECO's router sees the other
  nets as special wiring, which carries no non-default rule. It puts four
  hold ends of the strip under the ECO stages' 12 ps aim (to 11.43 ps at
  FF, router's extraction); they keep the flow's 10 ps margin. The
  sign-off's routing check holds such nets to the layer's spacing and does
  not see it (run r17).
- DRC of the changed geometry (DR-19) and of the 1.1 ECO's (DR-15): the
  deck runs on a fifth of the die's 10 um windows in each draw, and the
  draws favour dense windows. Fourteen draws of each 1.2 layout (runs r16
  and r18) reached 34 of the base's 36 windows of the change and all 26 of
  the strip's, and 51 and 50 of the 85 and 80 windows of the 1.1 ECO that
  run r12 left, with no marker judged. The 2 base windows of the change
  and the 34 and 30 windows of the 1.1 ECO that no draw reached are named
  in run r18 and are unchecked.
- SRAM timing and power rest on the kit's typical-only views and are
  estimates, in the sign-off and in the block's Liberty views.
- The kit has no SRAM layout: the SRAMs are empty cells in the GDS and
  black boxes in DRC and LVS.
- The sign-off's `rtl` check leaves 44 (base) and 49 (strip) of about
  18,970 compare points (the address pins of one middle-level SRAM and
  others) to 20,000 random cycles. The equivalence checker's proof of each
  final netlist against the 1.2 RTL (`make eq-final-1.2`, macros compared
  at their pins, functional mode) covers them.
- Mutant 95 of the sign-off's draw (the top stage's bank enable held at 1)
  changes no port and survives the sign-off's mutant check, whose bar is
  met. `make bank-check` and `make bank-check-1.2` kill it on the RTL, not
  on the netlists.
- A lookup event and an update event cannot reach the error log in one
  cycle, so the rule that the lookup's wins is not tested at the ports.
- The equivalence checker ends a wrong spare change undecided (exit 2)
  rather than with a counterexample, so the bad case of the change's proof
  shows only that such a change does not pass.

Runs and their records are in [runs/](runs/index.rst), the sign-off figures
in `runs/signoff.csv`.

## Release 1.1

Release 1.1 is commit f2d057a (run r13,
[runs/r13_release_1_1.rst](runs/r13_release_1_1.rst)). It adds the tag of
the lookup (bits 27:20) and an update mark (bit 19) to `ERRLOG`, as an ECO
on the routed layouts of release 1.0: a patch in `eco/` applied to a copy
of the frozen sources, and a stage of its own on each outline's 1.0
database (`flow/functional_eco.tcl`), which also put in the 24 spare groups
that release 1.2 uses. `make signoff-1.1` rebuilds it and runs its
sign-off (`signoff/lpm_slice_eco.toml`) and own checks again, and `make
release-1.1-check` compares its final DEFs with the MD5 sums of its release
run.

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
