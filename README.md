# lpm_slice

`lpm_slice` is one multi-VRF IPv4 route lookup slice of a carrier router
ASIC. It maps a key (10-bit VRF, 32-bit address, 8-bit tag) through a root
table and a three-level multiway search tree of address intervals to a next
hop, a drop or a leak into a peer VRF, at one lookup per cycle, with a
fixed latency of 10 cycles (19 when redirected). An AXI4-Lite target loads
the tables, updates leaves in place and reads the parity error log. The
block is built flat in ASAP7 with 13 SRAM macros, in two outlines: `base`,
and `strip`, which gives a strip along the south edge to a neighbouring
block. Releases 1.0 to 1.2 run at 1.0 GHz; release 1.3 is a 1.25 GHz grade
of release 1.2 that drops into either outline in its place.

![Base outline of the 1.25 GHz grade](runs/base_1250_spares.png)

The picture shows the base outline of the 1.25 GHz grade (release 1.3),
drawn from the final DEF of run r20, which the release run r21 rebuilt
with the same MD5 sum (`make spares-picture GRADE=1250`),
with its 25 spare groups in green. From west to east lie the root table,
the four top-level columns, the two middle-level macros, the two leaf banks
and the two result macros, with the maintenance units north of the middle
stage. The strip's is [runs/strip_1250_spares.png](runs/strip_1250_spares.png),
the routed layouts are `runs/<outline>_1250_routed.png`, and the pictures
of releases 1.0 to 1.2 are beside them.

## Release 2.0 in progress: the 16k derivative

`lpm_slice_16k` holds twice the leaves and results (eight leaf and four
result macros, 19 in all) with release 1.2's function, ports, port timing
and latencies, in one outline of its own at 43% and 2:1. It is built from
the release 1.2 sources with the patches in `derivative/`, has its own
design description (`design_16k.json`), sign-off configuration
(`signoff/lpm_slice_16k.toml`, with its locked limits) and build folder
(`make gds DERIVATIVE=16k` builds it in `build/16k/`). Its RTL is frozen at
commit f717ec2, and its first full pass (runs
[r22](runs/r22_derivative_first_pass.rst) and
[r23](runs/r23_derivative_signoff.rst)) gave SIGNOFF PASS in a whole
sign-off run, with setup +107.2 ps at SS, hold +6.6 ps at FF, 1.05% IR
drop and a die of 502.8 x 253.8 um, and every own check passed. It is not
released: its closure and release run come next. The specification's
section on the derivative gives its words, pipeline, floorplan and budgets.

## Release 1.3: the 1.25 GHz grade

Release 1.3 is commit 99d844e (run r21,
[runs/r21_release_1_3.rst](runs/r21_release_1_3.rst)). It builds the sources of release 1.2 for a core clock of 1.25 GHz
(`clk` 0.8 ns, `aclk` 1.6 ns), as a drop-in for both released outlines:
the die, the core and every pin of each release 1.2 layout are kept, and
the function, the ports and the latencies in cycles are release 1.2's. The
neighbouring blocks keep their port delays in picoseconds, so the block
keeps 370, 420, 270 and 570 ps inside for keys, `key_ready`, results and
AXI4-Lite. The grade has its own design description (`design_1250.json`),
constraints (`constraints/func_1250.sdc`), sign-off configuration
(`signoff/lpm_slice_1250.toml`, with the locked limits of the grade) and
build folder (`build/1250/<outline>`); `make gds GRADE=1250 VARIANT=base`
builds one outline. The specification's section on the grade derives its
budgets, and the integration notes give its port timing, views and spares.

The path that decides the grade is the key port into the root table,
whose address pins need 50 ps of hold, not the leaf parity and update
paths that the plan named. The flow gives the clock gates the tree's
threshold, keeps 10 ps of setup in hand in repair, trades hold buffers on
late paths for a faster threshold in the ECO stage, and aims at 14 ps of
hold (runs r19 and r20). No macro moved and no RTL changed. The spares are
designed in at placement: the 24 groups of release 1.1 by unit and a second
result-stage group beside the east port registers, each flip-flop on its
unit's clock.

A fresh clone of the release commit, with `build/` at an empty folder,
rebuilt releases 1.0 to 1.2 with the sums of their release runs, built both
outlines of the grade and signed off release 1.2 and the grade with `make
signoff SIGNOFF_FLAGS=--record`, with every own check and the hand-off
views, and then ran `signoff run --release` on each outline of both (run
r21). Every 1.3 figure below is from run r21, and every release 1.2 figure
from run r17.

| Target | Specification | base 1.2 | base 1.3 | strip 1.2 | strip 1.3 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS under the release bars | PASS | PASS | PASS | PASS |
| Core clock, setup | 1.0 GHz (1.2), 1.25 GHz (1.3) at SS, 0.63 V, 100 C; 30 ps uncertainty | +52.0 ps | +20.2 ps (key port to root table) | +74.0 ps | +16.5 ps (key port to root table) |
| Hold | 8 ps uncertainty, every corner; the flow keeps 10 ps | +10.7 ps at FF | +11.6 ps | +10.3 ps | +11.8 ps |
| AXI4-Lite clock | half the core clock, in phase | met | met, 1.6 ns | met | met, 1.6 ns |
| Scan shift | 10 ns on both clocks | setup +4.53 ns | +4.62 ns | +4.54 ns | +4.62 ns |
| Port budgets | keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns | met, port registers within 21.0 ps of the mean | met, 12.2 ps | met, 13.4 ps | met, 13.8 ps |
| Vt mix | SLVT at most 32% of cells | 1.3% | 4.2% (RVT 87.0%, LVT 8.8%) | 1.1% | 5.2% (RVT 86.7%, LVT 8.1%) |
| Utilization | 43% base, 48% strip, within 2 points | 44.1% | 44.1% | 49.2% | 49.5% |
| Die area | at most 84,100 um2; the grade keeps release 1.2's die | 84,016 um2 | 84,016 um2 | 75,369 um2 | 75,369 um2 |
| Routing layers | signals on M1 to M7 | M2 to M7, M1 at pin accesses | M2 to M7 | M2 to M7, M1 at pin accesses | M2 to M7 |
| Static IR drop | 3% per rail; SRAMs at 3.0 and 1.5 mW (1.2), 3.75 and 1.875 mW (1.3) | 1.07% | 1.07% (VDD), 0.94% (VSS) | 0.88% | 1.07%, 0.94% |
| Power on the workload | reported, no bound | 77.9 mW | 96.6 mW | 77.7 mW | 97.1 mW |
| Leakage at TT | reported | 1.69 mW, of it 0.015 mW in cells | 1.70 mW, 0.029 mW in cells | 1.69 mW, 0.014 mW | 1.71 mW, 0.032 mW |
| Clock slew at TT | 60 ps | 30.4 ps | 29.2 ps | 49.7 ps | 26.6 ps |
| Latency | at most 14 cycles, 25 redirected | 10 and 19 | 10 and 19 | 10 and 19 | 10 and 19 |
| Throughput | one lookup per cycle, less redirect and update slots | 0 lost slots | 0 lost slots | 0 lost slots | 0 lost slots |
| Fixed pins | release 1.2's die, core and every pin (1.3) | every pin as in 1.1 | every pin as in 1.2 | every pin as in 1.1 | every pin as in 1.2 |
| Equivalence | strip equal to base; final netlist equal to its sources | proved | proved | proved | proved |
| Size | about 25,000 cells (estimated 48,000), at most 50,000 | 25,080 synthesized | 26,594 synthesized, 35,159 placed | same as base | 26,594, 37,146 placed |
| Clock-tree cells | none on data nets | 0 | 0 | 0 | 0 |

The leakage is the sum of the sign-off's power table at TT, SRAMs included
(1.68 mW of it in their Liberty views). The 1.2 footprint goals and the
1.0 and 1.1 figures are in [doc/release_notes.rst](doc/release_notes.rst).

## Status

Closed: the sign-off of the grade in both outlines under its own
configuration and the release bars, with its locked limits and the
released 1.2 layout as frozen start; every own check of both outlines
(scan shift through every chain and the scan table, floorplan and scan
targets, clock report, threshold mix, clock-tree cells, unknown outputs
after reset, the bank clock-gate check, pins and abstracts against release
1.2, strip against base, proofs of both final netlists against the grade's
sources and of strip against base, views); the review rows DR-21 to DR-25.

Closed for every release: the interface manual states the slot, register,
ordering, reset and update rules that it left open or misstated, and the
integration notes give the skew between the two clock pins that each
released layout tolerates, from `aclk` 12.5 ps late at FF in the 1.0 base
upwards, as the chip's requirement (run
[r24](runs/r24_clock_pin_skew.rst), `make crossing-slack-releases`, on the
eight layouts rebuilt by `make releases-check` with their release sums). The
measurement reads each layout's whole setup and hold as its sign-off did.

Closed for release 1.2: its sign-off in both outlines under its own
configuration, the rebuild checks of releases 1.0, 1.1 and 1.2, its own
checks, and the review rows DR-17, DR-18 and DR-20. Releases 1.0 to 1.2
stay buildable (`make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`).

Open, and not met by a check:

- The derivative is not released. Its sign-off's DRC deck ran on 266 of
  the die's 1,326 windows and the rest are unchecked; the sign-off reads
  FF hold 5.5 ps lower than the router, so it keeps 6.6 ps where the flow
  aims at 10; its mutants 92 and 97 change no port and survive the
  sign-off's mutant check (the bank check kills both on the RTL); nothing
  checks that a lookup enables only the addressed bank's leaf macros; a
  middle node whose children run past leaf 511 wraps to leaf 0 in release
  1.2 but not in the derivative. Run r23 lists the weaknesses of this
  first pass (buses between the leaf pairs, the results registers' place,
  a congestion peak of 124% at global route, 55 grid vias left out). The
  skew between its clock pins that it tolerates is not measured yet.

- The grade's DRC: the sign-off's deck runs on a fifth of the die's 10 um
  windows in each draw. With one further draw of each outline it covered
  240 of the base's 880 windows and 223 of the strip's 800, with no marker
  judged (run r21); the rest is unchecked.
- Repair gave each tied input of a spare cell a tie cell of its own, so the
  grade's 25 groups hold 250 tie cells beside their own.
- The sign-off reads hold at FF 2.3 to 2.5 ps lower than the router at the
  root table's address pins; the grade's ECO stage keeps 4 ps for it.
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
- DRC of the 1.2 change's geometry (DR-19) and of the 1.1 ECO's (DR-15):
  fourteen draws of each 1.2 layout (runs r16 and r18) reached 34 of the
  base's 36 windows of the change and all 26 of the strip's, and 51 and 50
  of the 85 and 80 windows of the 1.1 ECO that run r12 left, with no marker
  judged. The 2 base windows of the change and the 34 and 30 windows of the
  1.1 ECO that no draw reached are named in run r18 and are unchecked.
- SRAM timing and power rest on the kit's typical-only views and are
  estimates, in the sign-off and in the block's Liberty views.
- The kit has no SRAM layout: the SRAMs are empty cells in the GDS and
  black boxes in DRC and LVS.
- The sign-off's `rtl` check leaves 44 to 49 of about 18,970 compare
  points (the address pins of one middle-level SRAM and others) to 20,000
  random cycles, in release 1.2 and in the grade. The equivalence checker's
  proofs of each final netlist against its sources (`make eq-final-1.2`,
  `make eq-final-1250`, macros compared at their pins, functional mode)
  cover them.
- Mutant 95 of the sign-off's draw (the top stage's bank enable held at 1)
  changes no port and survives the sign-off's mutant check, whose bar is
  met. `make bank-check`, `make bank-check-1.2` and `make bank-check-1250`
  kill it on the RTL, not on the netlists.
- A lookup event and an update event cannot reach the error log in one
  cycle, so the rule that the lookup's wins is not tested at the ports.
- The equivalence checker ends a wrong spare change of release 1.2
  undecided (exit 2) rather than with a counterexample, so the bad case of
  the change's proof shows only that such a change does not pass.

Runs and their records are in [runs/](runs/index.rst), the sign-off figures
in `runs/signoff.csv`.

## Release 1.2

Release 1.2 is commit c8e67cc (run r17,
[runs/r17_release_1_2.rst](runs/r17_release_1_2.rst)). It refuses result
kind 3, which is reserved: a lookup that selects a half of kind 3 returns a
drop with `res_error` high and logs it as a parity error of that result
word, and an INSERT of kind 3 writes nothing and ends with SLVERR and the
new status code 6 ([doc/interface.rst](doc/interface.rst)). It is made as
a metal-only ECO on the routed 1.1 layouts of both outlines, with 20 of the
144 spare cells that release 1.1 put in, and with no cell added, removed,
moved or resized (`eco/release_1.2/`, `make eco12-change`, `make
eco12-layout`, `flow/metal_eco*.tcl`). `make signoff-1.2` rebuilds it and
runs its sign-off and own checks again, and `make release-1.2-check`
compares its final DEFs with the MD5 sums of its release run
(`eco/release_1.2.md5`). Its 1.1 figures, spares and DRC coverage are in
the release notes. The picture of its base layout, with the 20 spares
that it uses in green, is [runs/base_1.2_eco.png](runs/base_1.2_eco.png).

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
| `eco/` | releases 1.1 and 1.2: the RTL and testbench patches, the derivation of the netlist change, the spare binding of 1.2, the sums of releases 1.0, 1.1 and 1.2 |
| `design.json`, `design_1250.json`, `design_16k.json` | design descriptions of the 1.0 GHz line, of the 1.25 GHz grade (the 1.2 sources at 0.8 ns) and of the 16k derivative |
| `derivative/` | the 16k derivative's RTL, testbench and check patches on the 1.2 sources |
| `constraints/` | SDC of the `func` mode of each line and of the `shift` mode |
| `flow/` | place-and-route scripts, one per stage, the 1.1 and 1.2 ECO stages among them, the macro and pin arrangement of each level (`flow/arrangement/`), their settings by stage and outline, and the grade's outlines (`flow/outline/`) |
| `tools/` | everything that names a particular tool: commands, synthesis script, equivalence jobs ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations of every release and of the grade, the locked limits and the open items |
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

It runs, for release 1.0, the sign-off checks of the lock, the design
description, the testbench, its mutants and coverage, the flow through
global placement, the equivalence proof of that netlist against the RTL,
the early sign-off check on the placed design, the floorplan and scan check
with its bad input, the scan shift simulation, the unknown-output check and
the bank clock-gate check with its bad input; then, for the 16k
derivative, the same function checks on its sources, the flow through
global placement, the proof of that netlist, the early sign-off check and
the floorplan and scan check. The checks of the 1.25 GHz grade and of the
1.1 and 1.2 RTL moved out of CI to `make ci-releases`, so that CI stays
near 20 minutes; the whole sign-off runs of `make signoff`, `make
signoff-1.1` and `make signoff-1.2` hold them too.

| Target | What it makes |
|---|---|
| `make all VARIANT=base` (or `strip`) | one outline of release 1.0 from synthesis to GDS, with pictures, in `build/<outline>/` |
| `make gds GRADE=1250 VARIANT=...` | one outline of the 1.25 GHz grade to GDS in `build/1250/<outline>/`; `spares-picture` and `routed-picture` draw it |
| `make eco-layout VARIANT=...` | the release 1.1 layout of one outline, from its 1.0 database, in `build/release_1.1/<outline>/` |
| `make eco12-change`, `make eco12-layout VARIANT=...` | the 1.2 change on the spares, compared with `eco/release_1.2/`, and the 1.2 layout of one outline in `build/release_1.2/<outline>/` |
| `make gds DERIVATIVE=16k`, `make own-checks-16k` | the 16k derivative to GDS in `build/16k/`, and its own checks |
| `make releases-check` | releases 1.0 to 1.3 rebuilt from their sources, each final DEF checked against its release run's sums |
| `make crossing-slack-releases` | after `releases-check`: the slack of the paths between `clk` and `aclk` on the eight released layouts at SS and FF, on the sign-off's database and parasitics, and the skew between the clock pins that each tolerates (`make crossing-slack CROSS_BUILD=...` for one layout) |
| `make signoff` | both outlines of releases 1.0 to 1.2 and of the grade to GDS, the checks of the rebuilt 1.0, 1.1 and 1.2 layouts against their sums and of the grade's outline against the rebuilt 1.2 layouts, the proof of the 1.2 change, a whole sign-off run of each 1.2 outline and then of each outline of the grade, side by side, and the own checks and views of both; `SIGNOFF_FLAGS=--record` records the figures |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for one earlier release alone, with its own configuration |
| `make own-checks-1250`, `make views-1250` | the grade's own checks of both outlines, and its hand-off views with their checks |
| `make views-1.1`, `make views-1.2` | hand-off views of both outlines of those releases: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, with their checks (`make views VARIANT=...` for 1.0) |
| `make drc-draws VARIANT=... DRC_SEEDS=...` | more draws of the sign-off's DRC windows on a 1.2 layout (`DRC_RELEASE=1.0`, `1.1` or `1250` for the others), and the windows covered |
| `make eco-netlist-eq VARIANT=...` | the netlist change applied to a copy of the 1.0 database and proved against the 1.1 RTL and its synthesized netlist |
| `make ci-releases` | the function checks of the 1.1 and 1.2 RTL that left CI |
