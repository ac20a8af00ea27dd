Release notes
=============

Release 1.2, not yet released
-----------------------------

Release 1.2 refuses result kind 3. A lookup whose pass selects a result
half of kind 3 returns a drop with ``res_error`` high, and the error log
takes it as a parity error of that result word (memory 4, its address, the
lookup's tag). An INSERT whose ``RESULT`` bits 17:16 are 3 writes nothing
and ends with SLVERR and status code 6, after its eight slots; a parity
error still gives code 4 ahead of it, and code 6 comes before codes 1 and 2.
DELETE and the window are unchanged (``interface.rst``). Releases 1.0 and
1.1 take kind 3 as a plain drop.

The change is a metal-only ECO on the routed 1.1 layouts of both outlines.
It takes 20 spare gates (eight inverters, seven NOR2, three NAND2 and two
AOI21), the same instances in both outlines, and no spare flip-flop, and it
adds, removes, moves and resizes no cell. The 44 changed nets were routed
alone, every other net kept its route, and their shapes changed on M1 to M7
and VIA12 to VIA67. The spares used and left are given in run r15 and the
integration notes.

The release run has not been made. Run r15 built both 1.2 layouts from the
working checkout on the 1.1 layouts of run r13 (commit b760f52 and later)
and ran the sign-off on each; run r16 holds the DRC draws. Figures and
verdicts are those of those runs:

.. list-table::
   :header-rows: 1

   * - Check or figure
     - ``base``
     - ``strip``
   * - 1.1 start against the sums of run r13
     - same MD5
     - same MD5
   * - change proved against the 1.2 RTL
     - EQUIVALENT
     - EQUIVALENT
   * - whole sign-off, development (r15)
     - 29 passed, ``record`` failed for want of a 1.2 row
     - 29 passed, ``record`` failed for want of a 1.2 row
   * - whole sign-off with ``--record`` (r15)
     - see run r15
     - see run r15
   * - setup at SS, hold at FF (sign-off)
     - +52.0 ps, +10.7 ps
     - +74.0 ps, +10.3 ps
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 44
     - 0, 0, 0, 0; 44
   * - IR drop, power, utilization, SLVT share
     - 1.07%, 77.9 mW, 44.1%, 1.3%
     - 0.88%, 77.7 mW, 49.2%, 1.1%

Open, skipped or not met:

- The strip's 1.2 layout is over the 320 ps slew limit on three pins, by
  3.1 ps at most (``spare_update_5_nor/A``, ``rebuffer1699/A``,
  ``_48975_/A``, all on net ``_12290_``, an OR3x1's, which the shared
  binding reaches with a 64 um branch in the strip). The ECO stage fails on
  it. A repeater on a spare inverter near the driver, or per-outline nets of
  equal function with a stronger driver, is the fix to make.
- Four hold ends of the strip fell from 12.1 to between 11.43 and 11.98 ps
  at FF, under the ECO stages' 12 ps aim and over the flow's 10 ps margin,
  on nets the change did not touch; the cause was not traced.
- ``aack[32]`` is now the worst setup end of both outlines at SS (+38.9 ps
  base, +57.3 ps strip, router's extraction), down from +161.7 and +179.9.
- The proof of the change against the 1.2 RTL passed on both starts. The
  checker ends a wrong change undecided rather than with a counterexample,
  so the bad case shows only that such a change does not pass.
- No fresh clone has rebuilt releases 1.0, 1.1 and 1.2 in one run, and the
  1.2 hand-off views and the own checks of the 1.2 layouts have not run.
- DRC: the sign-off's draw and draws of seeds 1 and 2 (run r16) reached
  27 of the base's 36 windows with a changed wire or a used spare and 24 of
  the strip's 26, with no marker judged. Unchecked: base row 11 columns 21,
  23, 24 and 25, row 12 columns 20, 22 and 25, rows 15 and 16 column 20;
  strip row 11 columns 23 and 24. None of the 1.1 windows that run r12 left
  unchecked was reached.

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
