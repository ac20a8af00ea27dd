Release notes
=============

Release 1.3
-----------

Release 1.3 is a grade of release 1.2 whose core clock runs at 1.25 GHz
(``clk`` 0.8 ns, ``aclk`` 1.6 ns). It is built from the sources of release
1.2 and drops into either outline in its place: each outline keeps the die,
the core and every pin of its release 1.2 layout, and the function, the
ports and the latencies in cycles are release 1.2's. The delays outside the
block are unchanged in picoseconds, so keys, ``key_ready``, results and
AXI4-Lite have 370, 420, 270 and 570 ps inside. Releases 1.0 to 1.2 stay as
they are and stay buildable.

The release commit is 99d844e. A fresh clone of it, with ``build/`` at an
empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``: releases 1.0,
1.1 and 1.2 of both outlines rebuilt and checked against the MD5 sums of
their release runs, the grade's outline checked against the rebuilt 1.2
layouts, both outlines of the grade from synthesis to GDS, a whole sign-off
run of each 1.2 outline and of each outline of the grade, and the own
checks and hand-off views of both. Then ``signoff run --release`` ran on
each outline of the grade and of release 1.2. The run is recorded in run
r21, the grade's development in runs r19 and r20.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``strip``
   * - rebuilt 1.0, 1.1 and 1.2 final DEFs against their releases' sums
     - same MD5
     - same MD5
   * - die and pins of the rebuilt 1.2 layout against ``flow/outline/``
     - equal
     - equal
   * - whole sign-off of the grade, with the figures recorded
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - the grade's sign-off under the release bars
     - SIGNOFF PASS, 30 checks, figures as recorded
     - SIGNOFF PASS, 30 checks, figures as recorded
   * - release 1.2's sign-off under the release bars, again
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, hold at FF, worst of ``func`` and ``shift``
     - +20.2 ps, +11.6 ps
     - +16.5 ps, +11.8 ps
   * - IR drop, power, utilization, SLVT share, clock slew at TT
     - 1.07%, 96.6 mW, 44.1%, 4.2%, 29.2 ps
     - 1.07%, 97.1 mW, 49.5%, 5.2%, 26.6 ps
   * - the project's own checks
     - all pass
     - all pass

What changed
~~~~~~~~~~~~

No RTL changed. The grade has its own design description
(``design_1250.json``), which names the 1.2 sources with the grade's
clocks, its own functional constraints (``constraints/func_1250.sdc``: the
two periods, scan ends at half of them, the reset pins' bound at 800 ps)
and its own sign-off configuration with the grade's locked limits and a
``[frozen]`` table whose start is the released 1.2 layout of the same
outline. The layout is new, made by the flow of the 1.0 GHz line with these
settings for the grade:

- The floorplan takes its die, core width, strip and pins from
  ``flow/outline/`` (the die and pins of both released 1.2 layouts,
  checked against the rebuilt ones in every ``make signoff``), never from
  the cell area.
- Spare groups go in at placement (``flow/place_spares.tcl``): the 24
  groups of release 1.1 by unit and a second result-stage group beside the
  east port registers, each flip-flop on its unit's clock and stitched into
  a chain of that clock.
- The 101 clock gates take the LVT master before the tree is built.
- Repair keeps 10 ps of setup in hand; the ECO stage trades hold buffers on
  late paths for a faster threshold and aims at 14 ps of hold at FF.

The sign-off configurations of releases 1.0 to 1.2 now take their two modes
from ``signoff/lpm_slice_modes.toml``, and the grade's from
``signoff/lpm_slice_1250_modes.toml``, with the functional mode first, and
the shared part names that mode for the power analysis. The checks and
figures of release 1.2 are unchanged by it: its whole sign-off in run r21
recorded the figures of run r17 again.

How the paths were closed
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 0.8 ns grew the netlist by 127 um2 and put 1,700 more cells in
LVT, which took the leaf parity tree, the update status and the redirect
decode well clear of the period: after routing they keep +28 ps or more,
+45 ps or more and +117 ps or more. The path that decided the grade was
the key port into the root table. Its address pins need 50 ps of hold and
the key's minimum delay outside is 0 ps from the mean clock arrival, so
with the 1.0 GHz flow hold repair filled those paths with four or five
buffers and left them +2 to +3 ps of setup, and the strip 4.8 ps of hold
at FF (run r19). The RVT clock gates made the tree's balance differ
between SS and FF by about 28 ps at the root table; in the tree's
threshold they brought it within 5 ps. The window left between setup and
hold on each address bit, 20 to 40 ps, is narrower than a hold buffer's
step, so the ECO stage now swaps single hold buffers to a faster threshold
where the hold allows it (run r20).

Threshold mix
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Netlist
     - RVT
     - LVT
     - SLVT
     - Cells
   * - release 1.2, base, final
     - 93.9%
     - 4.8%
     - 1.3%
     - 34,467
   * - grade, synthesized at 0.8 ns
     - 89.1%
     - 8.9%
     - 2.0%
     - 26,594
   * - grade, base, final
     - 87.0%
     - 8.8%
     - 4.2%
     - 35,159
   * - grade, strip, final
     - 86.7%
     - 8.1%
     - 5.2%
     - 37,146

The leakage at TT on the workload is 1.70 mW (base) and 1.71 mW (strip),
of which 0.029 and 0.032 mW are in standard cells, against 0.015 and 0.014
mW in release 1.2; the rest is the SRAMs' Liberty leakage. Power on the
workload is 96.6 and 97.1 mW, against 77.9 and 77.7 mW at 1.0 GHz, with the
SRAM powers of the IR-drop analysis scaled to 3.75 and 1.875 mW.

Skipped, waived and open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.2 below still holds for release 1.2. For
the grade:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - DRC beyond the sign-off's own draw
     - The deck runs on a fifth of the die's 10 um windows in each draw.
       With one further draw of each outline it covered 240 of the base's
       880 windows and 223 of the strip's 800, with no marker judged (run
       r21). The other windows are unchecked.
   * - 250 tie cells beside the spare groups
     - Repair gave each tied input of a spare cell a tie cell of its own.
       They tie as the group's own tie cell does, and a later change
       disconnects the input from its tie in the same way.
   * - FF hold 2.3 to 2.5 ps lower in the sign-off than on the router's
       extraction
     - At the root table's address pins. The grade's ECO stage aims at 14
       ps, and the sign-off reads +11.6 and +11.8 ps.
   * - 49 of 18,973 compare points of the sign-off's ``rtl`` check rest on
       20,000 random cycles, in each outline
     - As in release 1.2. The proofs of both final netlists against the
       grade's sources (``make eq-final-1250``) cover them.
   * - SRAM timing and power are estimates
     - The kit's SRAM views are typical only, as before.

Release 1.2
-----------

Release 1.2 refuses result kind 3. A lookup whose pass selects a result
half of kind 3 returns a drop with ``res_error`` high, and the error log
takes it as a parity error of that result word (memory 4, its address, the
lookup's tag). An INSERT whose ``RESULT`` bits 17:16 are 3 writes nothing
and ends with SLVERR and status code 6, after its eight slots; a parity
error still gives code 4 ahead of it, and code 6 comes before codes 1 and 2.
DELETE and the window are unchanged (``interface.rst``). Releases 1.0 and
1.1 take kind 3 as a plain drop. No port and no register was added.

The release commit is c8e67cc. A fresh clone of it, with ``build/`` at an
empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``: both outlines of
release 1.0 from synthesis to GDS and the check of their final DEFs
against release 1.0's MD5 sums, the 1.1 ECO on both outlines and the check
of its final DEFs against release 1.1's sums, the derivation, mapping,
binding and proof of the 1.2 change, the metal-only ECO on both outlines, a
whole sign-off run of each 1.2 outline with ``signoff/lpm_slice_1.2.toml``,
and the project's own checks and hand-off views of both 1.2 outlines. Then
``signoff run signoff/lpm_slice_1.2.toml --release`` ran on each outline.
The run is recorded in run r17, the ECO's development in run r15, the DRC
draws of the changed geometry in runs r16 and r18.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``strip``
   * - rebuilt 1.0 and 1.1 final DEFs against releases 1.0 and 1.1
     - same MD5
     - same MD5
   * - change equal to the committed change, and proved against the 1.2 RTL
     - equal, EQUIVALENT
     - equal, EQUIVALENT
   * - whole sign-off, with the figures recorded
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - sign-off under the release bars
     - SIGNOFF PASS, 30 checks, figures as recorded
     - SIGNOFF PASS, 30 checks, figures as recorded
   * - setup at SS, hold at FF, worst of ``func`` and ``shift``
     - +52.0 ps, +10.7 ps
     - +74.0 ps, +10.3 ps
   * - cells added, removed, moved, resized; nets rerouted (bound 80)
     - 0, 0, 0, 0; 44
     - 0, 0, 0, 0; 44
   * - IR drop, power, utilization, SLVT share, clock slew at TT
     - 1.07%, 77.9 mW, 44.1%, 1.3%, 30.4 ps
     - 0.88%, 77.7 mW, 49.2%, 1.1%, 49.7 ps
   * - the project's own checks
     - all pass
     - all pass

What changed
~~~~~~~~~~~~

In the RTL, the result stage's decode stage joins kind 3 of the selected
half (bits 17:16 of the half it already forms) to that half's parity
error, so the error path gains one gate and the redirect path none, and
the update unit ends an INSERT of kind 3 with code 6 after DELETE's branch.
No register was added. The RTL and testbench change is the second pair of
patches in ``eco/release_1.2/``, on top of those of release 1.1, and its
test is the run ``+test=reserved_kind`` (testbench 15/15, coverage
100/100, mutants as in 1.1). The register map of release 1.2 is in the
integration notes.

The netlist change was derived from the 1.2 RTL by a scripted step (``make
eco12-change``): each changed register keeps its old data net and takes it
through one last gate with a product of existing nets, mapped onto the
spare kinds by synthesis and bound to spares by place and timing, the same
instances in both outlines. The equivalence checker proved it against the
1.2 RTL on both 1.1 starts before the layout.

Spares, layers and footprint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - ``base``
     - ``strip``
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - spares used: 8 INVx1, 7 NOR2x1, 3 NAND2x1, 2 AOI21x1, no flip-flop
     -
     - 20
     - 20
   * - spares left (ties aside): 24 flip-flops, 16 inverters, 17 NOR2,
       21 NAND2, 24 AO22, 22 AOI21
     -
     - 124
     - 124
   * - nets routed again: 20 new, 16 that gained a spare input (5 of them
       old data nets), 8 spare ties
     - 80
     - 44
     - 44
   * - layers whose shapes changed
     -
     - M1 (pin accesses) to M7, VIA12 to VIA67
     - the same

The spares used, by name, place and function, are in
``eco/release_1.2/spare_binding.tsv``; by unit, the result stage's group
gives its NAND2, NOR2, inverter and AOI21, the update unit's groups seven
gates, the maintenance sequencer's, the AXI target's, the leaf and middle
stages' the rest. The spares left, by unit and clock domain, are in the
integration notes. The bound of 80 rerouted nets was set from the first
plan (66 changed nets) before the first layout run. No cell was left
without a load. M8, M9 and their vias are untouched.

DRC of the changed geometry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The windows that hold a changed wire or a used spare were listed for each
outline by ``scripts/eco_windows.py`` (``make eco-windows``), 36 of the
base's 880 and 26 of the strip's 800, and matched against the sign-off's
own draw and 13 further draws of each outline (runs r16 and r18). No draw
judged any marker.

.. list-table::
   :header-rows: 1

   * - Outline
     - Windows covered by 14 draws
     - Windows of the change covered
     - Windows of the 1.1 ECO left by r12, covered
   * - ``base``
     - 639 of 880 (72.6%)
     - 34 of 36
     - 51 of 85
   * - ``strip``
     - 578 of 800 (72.2%)
     - 26 of 26
     - 50 of 80

Unchecked: the base windows of the change in row 11, columns 23 and 25
(column counted from the west die edge in steps of 9.88 um, row from the
south edge in steps of 9.66 um), each with one changed wire over the leaf
SRAM ``u_sram_a1`` and no cell; and 34 base and 30 strip windows of the
1.1 ECO, named in run r18. The draws were still reaching new windows when
they were stopped.

Skipped, waived and open in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.1 and 1.0 below still holds, with these
changes and additions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - The strip's layout is over the 320 ps slew limit on three pins, by
       3.1 ps at most, on the router's extraction (``spare_update_5_nor/A``,
       ``rebuffer1699/A``, ``_48975_/A``, all on net ``_12290_``)
     - The net's driver is an OR3x1, which the binding, shared by both
       outlines, reaches with a 64 um branch in the strip. The ECO stage
       lists it and the sign-off's ``electrical`` check passes it. Two
       spare inverters as a repeater near the driver would mend it, and
       were not put in.
   * - The clock tree's non-default spacing (64 nm on M6) is not kept from
       two changed nets: 34.4 um of ``_01460_`` beside
       ``clknet_3_1_0_clk`` (strip) and 5.2 um of ``_12148_`` beside
       ``clknet_leaf_1_clk`` (base) lie at the layer's 32 nm
     - The ECO's router sees every other net as special wiring, which
       carries no non-default rule. The sign-off's routing check holds such
       nets to the layer's spacing and passes. In the strip it slows the
       capture clock of four hold ends by 1.25 ps, to 11.43 to 11.97 ps at
       FF (router's extraction), under the ECO stages' 12 ps aim and over
       the flow's 10 ps margin (run r17). Not mended in 1.2. They keep the flow's 10 ps
       margin, and the sign-off's hold at FF is +10.3 ps.
   * - ``u_maint.aack[32]`` is the worst setup end of both outlines
     - Its old data passes two spare gates 15 to 25 um away; it keeps
       +52.0 ps (base) and +74.0 ps (strip) at SS in the sign-off.
   * - 44 (base) and 49 (strip) of about 18,970 compare points of the
       sign-off's ``rtl`` check rest on 20,000 random cycles
     - As in release 1.1. The equivalence checker proves each 1.2 final
       netlist equal to the 1.2 RTL (``make eq-final-1.2``), which covers
       them.
   * - The proof of the change ends a wrong change undecided, not with a
       counterexample
     - The equivalence checker gives INCONCLUSIVE (exit 2) on the bad case
       of ``make eco12-change-eq-bad``, so it shows only that such a change
       does not pass. The proof of a final netlist against the 1.2 RTL does
       end NOT-EQUIVALENT on the 1.1 netlist (``make eq-final-1.2-bad``,
       at ``res_error``).
   * - ECO windows not reached by any DRC draw
     - Named in runs r16 and r18, and above.

Release 1.1
-----------

Release 1.1 adds two fields to the error log: ``ERRLOG`` bits 27:20 give
the tag of the lookup whose result reported the logged parity error, and
bit 19 marks an update's event (``interface.rst``, Error log). No port and
no other register changed. Release 1.0 was signed off, so the change was
made as an ECO on its routed layouts, and release 1.0 stays buildable from
the same commits.

The release commit is f2d057a. A fresh clone of it, with ``build/`` at an
empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``: both outlines of
release 1.0 from synthesis to GDS, the check of their final DEFs against
the MD5 sums of release 1.0's release run, the ECO on both outlines, a
whole sign-off run of each 1.1 outline with ``signoff/lpm_slice_eco.toml``,
and the project's own checks and the hand-off views of both 1.1 outlines.
Then ``signoff run signoff/lpm_slice_eco.toml --release`` ran on each
outline. The run is recorded in run r13, the ECO's development in run r11,
the further DRC draws in run r12.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``strip``
   * - rebuilt 1.0 final DEF against release 1.0
     - same MD5
     - same MD5
   * - whole sign-off, with the figures recorded
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - sign-off under the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF, worst of ``func`` and ``shift``
     - +91.2 ps, +10.7 ps
     - +109.2 ps, +10.5 ps
   * - the project's own checks
     - all pass
     - all pass

What changed
~~~~~~~~~~~~

The result stage keeps a copy of its output tag register, whose value
crosses to the maintenance sequencer, and the sequencer logs the tag and
the update mark with the rest of the first event after a clear. The RTL and
testbench of release 1.0 are unchanged. The change is the pair of patches
in ``eco/``, and its test is the run ``+test=errlog`` with the model's
prediction of the new bits in every ``ERRLOG`` read. The register map of
the integration notes and the scan chain lengths changed with it.

ECO footprint
~~~~~~~~~~~~~

The netlist change was derived from the 1.1 synthesized netlist by
``eco/derive_netlist_change.py`` and proved against the 1.1 RTL and its
synthesized netlist before the layout. The ECO stage placed the new cells
in free sites with every start cell locked, added the spare cells,
stitched the new flip-flops into the scan chains, routed and repaired. The
frozen check of the sign-off compared each 1.1 layout with its 1.0 start
(ports, pins, pin order, outline, placement and clock tree kept, with the
removed cells and the new clock sinks excepted by name).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - ``base``
     - ``strip``
   * - cells added (fill aside)
     - 450
     - 244
     - 257
   * - of which the change: 17 flip-flops and 37 gates
     -
     - 54
     - 54
   * - of which spare cells: 24 groups of 7
     -
     - 168
     - 168
   * - of which repair buffers (hold and slew)
     -
     - 22
     - 35
   * - cells removed: the old read path and its buffers
     - 60
     - 60
     - 55
   * - cells moved, cells resized
     - 0, not bounded
     - 0, 0
     - 0, 0
   * - nets routed again
     - 1,000
     - 552
     - 565

The core scan chains now hold 739 and 740 flip-flops (734 in release 1.0),
and the chain table of each outline is written by the ECO.

Spare cells
~~~~~~~~~~~

Both outlines carry the same 24 spare groups, named ``spare_<unit>_<n>``,
each of a scan flip-flop, NAND2, NOR2, an inverter, AO22, AOI21 and a tie
cell, placed among the registers of the units in proportion to their
register counts (update unit 7, top stage 6, middle stage 4, leaf stage 3,
and one each for the root stage, result stage, maintenance sequencer and
AXI target). The spare flip-flops are clocked by ``clk`` and sit on the
core chains. The integration notes say how to use them.

DRC of the ECO's windows
~~~~~~~~~~~~~~~~~~~~~~~~

The windows that hold a new cell or a wire of a rerouted net were listed
for each outline by ``scripts/eco_windows.py``, 342 of the base's 880 and
291 of the strip's 800, and matched against the sign-off's own draw and
eight further draws of each outline (run r12). No draw judged any marker.

.. list-table::
   :header-rows: 1

   * - Outline
     - Windows covered by nine draws
     - ECO windows covered
     - ECO windows not covered
   * - ``base``
     - 520 of 880 (59.1%)
     - 257 of 342
     - 85, of which 2 hold new cells
   * - ``strip``
     - 462 of 800 (57.8%)
     - 211 of 291
     - 80, of which 2 hold new cells

The windows that no draw reached are named in run r12 and were not
checked.

Skipped, waived and open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.0 below still holds, with these changes
and additions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - ECO windows not reached by any DRC draw
     - The draws favour dense windows and each covers a fifth of the die.
       They are named in run r12.
   * - 44 of about 18,970 compare points of the sign-off's ``rtl`` check
       rest on 20,000 random cycles (49 of 18,897 in release 1.0)
     - They are the address pins of one middle-level SRAM and others,
       which the check's proof left undecided. The equivalence checker
       proves each final netlist equal to its RTL in functional mode with
       the macros compared at their pins (``make eq-final-1.1``, and ``make
       eq-final`` for release 1.0), which covers them.
   * - The rule that a lookup event wins over an update event in one cycle
       is not tested at the ports
     - The two events cannot meet in one cycle (``interface.rst``, Error
       log). The testbench moves a lookup error across the end of a
       failing update and finds each logged on its own side.
   * - The netlist change rests on signatures from random simulation
     - A match is only a candidate for reuse. The change is proved equal
       to the 1.1 RTL and the 1.1 synthesized netlist before the layout,
       and the sign-off's ``equiv`` and ``rtl`` judge the routed result.
   * - The strip's clock slew at TT rose from 31.6 ps to 49.7 ps (limit
       60 ps)
     - The new and spare flip-flops load leaf nets of the frozen clock
       tree, which was not rebuilt.
   * - Spare gate outputs are left open, and spare flip-flops hold a tied
       input
     - They serve only later metal fixes. The sign-off's structure and
       equivalence checks pass with them.

Release 1.0
-----------

Release 1.0 delivers ``lpm_slice`` in its two outlines, ``base`` and
``strip``, from one netlist of the RTL frozen at commit ae2aca3. The release
commit is dd7ec3a. A fresh clone of it was built from synthesis to GDS and
signed off by ``make signoff SIGNOFF_FLAGS=--record``, then by
``signoff run signoff/lpm_slice.toml --release`` on each outline, and the
hand-off views of both outlines were built from the same build. The run is
recorded in run r10, the figures in ``runs/signoff.csv``. Later commits
add records only. A first attempt from commit 270cadf was stopped when the
machine ran out of memory, and is listed in the run record.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``strip``
   * - whole sign-off, with the figures recorded
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - sign-off under the release bars
     - SIGNOFF PASS, 29 checks, figures as recorded
     - SIGNOFF PASS, 29 checks, figures as recorded
   * - setup at SS, hold at FF, worst of ``func`` and ``shift``
     - +91.3 ps, +10.7 ps
     - +107.6 ps, +10.5 ps
   * - the project's own checks
     - all pass
     - all pass

The targets of release 1.0, as the README gave them up to release 1.1:

.. list-table:: Targets of release 1.0 (run r10)
   :header-rows: 1

   * - Target
     - Specification
     - base 1.0
     - strip 1.0
   * - Core clock, setup
     - 1.0 GHz at SS, 0.63 V, 100 C; 30 ps uncertainty
     - +91.3 ps
     - +107.6 ps
   * - Hold
     - 8 ps uncertainty, every corner; the flow keeps 10 ps
     - +10.7 ps at FF
     - +10.5 ps at FF
   * - AXI4-Lite clock
     - 500 MHz, in phase with the core clock
     - met
     - met
   * - Scan shift
     - 10 ns on both clocks
     - setup +4.53 ns, hold +10.7 ps
     - +4.54 ns, +10.5 ps
   * - Port budgets
     - keys 400 ps in; ready 350 ps, results 500 ps out; AXI 1.0 ns
     - met, port registers within 20.8 ps of the mean
     - met, 13.8 ps
   * - Vt mix
     - SLVT at most 32% of cells
     - 1.3%
     - 1.1%
   * - Utilization
     - 43% base, 48% strip
     - 44.1% routed
     - 49.1% routed
   * - Die area
     - at most 84,100 um2
     - 84,016 um2
     - 75,369 um2
   * - Routing layers
     - signals on M1 to M7
     - M2 to M7
     - M2 to M7
   * - Static IR drop
     - 3% per rail
     - 1.06%
     - 0.87%
   * - Latency
     - at most 14 cycles, 25 redirected
     - 10 and 19
     - 10 and 19
   * - Throughput
     - one lookup per cycle, less redirect and update slots
     - 0 lost slots
     - 0 lost slots
   * - Fixed pins
     - west, north and east pins unchanged, south order kept
     - reference
     - kept
   * - Equivalence
     - strip logic equal to base; final netlist equal to RTL
     - proved
     - proved
   * - Size
     - about 25,000 cells (estimated 48,000), at most 50,000
     - 25,071
     - same netlist
   * - Clock-tree cells
     - none on data nets
     - 0
     - 0

What each view contains, and how the chip places the strip outline, is in
the integration notes.

Estimates
---------

The kit's SRAM views are typical only (0.7 V, 25 C). Timing through the
SRAMs takes them at every corner with a 10% derate, and the sign-off marks
those paths as estimates. The power figure takes the SRAMs from the same
views, and the IR-drop analysis counts each 256x256 and 2048x39 macro at
3 mW and each smaller macro at 1.5 mW. The block's Liberty views carry the
same estimates, and each library says so in its ``comment`` attribute.

The kit ships no layout of its SRAMs. They are empty cells in the GDS, black
boxes in DRC and LVS that are compared at their LEF pins, and must be filled
from the memory's own layout at the chip.

DRC coverage
------------

The sign-off runs the kit's DRC deck on a fifth of the die's 10 um windows,
drawn by a seed. Four more draws were run on each outline besides the
sign-off's own (run r09):

.. list-table::
   :header-rows: 1

   * - Outline
     - Windows
     - Covered by five draws
     - Markers judged
   * - ``base``
     - 880
     - 399 (45.3%)
     - 0
   * - ``strip``
     - 800
     - 356 (44.5%)
     - 0

The markers of the 15 rules that stock blocks break too are counted and not
judged, as the sign-off does. The other windows were not checked.

Skipped, waived and open
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Mutant 95 of the sign-off's draw survives (control mutants 19 of 20
       killed, the bar is met)
     - It holds the top stage's bank enable at 1, which changes no port, and
       the sign-off's testbench must stay outside the design. ``make
       bank-check`` kills it on the RTL. It binds into the RTL's modules, so
       it does not run on the netlists.
   * - Equivalence of the netlists with the RTL, and of the two outlines
     - Both are proved in functional mode only, with ``scan_en`` and
       ``scan_mode`` at 0 and the scan outputs left out, since the chains
       are stitched after synthesis and apart in each layout. The chains
       are checked by the scan shift simulation and the scan table check.
   * - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant,
       ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not read
     - The target answers only OKAY and SLVERR, and decodes aligned 32-bit
       words only. Both are allowed in the sign-off's configuration with
       these reasons.
   * - No hold check from ``rst_n`` and ``aresetn``, and a 1.0 ns path to
       the first synchronizer stage
     - Both pins are asynchronous and enter through two-flop synchronizers
       (``func.sdc``).
   * - No Liberty view of ``shift``
     - Scan shift is timed in the block's own sign-off, at 10 ns.
   * - The LEF abstract blocks M1 to M9 over the whole outline
     - The chip routes no signal over the block and joins its supply on the
       M8 and M9 pins.
   * - No antenna check
     - The kit's LEF has no antenna rules, and the sign-off finds nothing
       to judge.

``signoff/pending`` is empty.
