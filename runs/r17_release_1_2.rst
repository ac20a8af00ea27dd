Release 1.2
===========

Release 1.2 was built and signed off from a fresh clone of commit c8e67cc,
with ``build/`` pointing at an empty folder: ``make signoff
SIGNOFF_FLAGS=--record`` (both outlines of release 1.0 from synthesis to
GDS, the check of their final DEFs against release 1.0, the 1.1 ECO on both
outlines and the check of its final DEFs against release 1.1, the
derivation, mapping and binding of the 1.2 change with its comparison to
the committed change, the proof of the change against the 1.2 RTL on both
starts, the metal-only ECO on both outlines, a whole sign-off run of each
1.2 outline side by side, then the project's own checks and the hand-off
views of both 1.2 outlines). The make run took 1 h 18 min of wall time and
ended with exit 0. Then ``signoff run signoff/lpm_slice_1.2.toml
--release`` ran on each outline, each with its own ``--out``; both were
started once the record runs had ended, while the own checks ran.

The change, its derivation, binding and layout stage are described in run
r15, whose development layouts have the same final DEFs as this run's.

Rebuild of releases 1.0 and 1.1
-------------------------------

::

  md5sum --check --strict eco/release_1.0.md5
  build/base/final.def: OK
  build/strip/final.def: OK
  md5sum --check --strict eco/release_1.1.md5
  build/release_1.1/base/final.def: OK
  build/release_1.1/strip/final.def: OK

The 1.2 ECO starts from these 1.1 layouts. Its final DEFs have the MD5 sums
``7bf9e0aa5b064e5219184459a7bbc06d`` (base) and
``ce7759a9b0e8b5d21e20784745c75974`` (strip), the same as those of the
development layouts of run r15, so the DRC draws of runs r16 and r18, made
on those, apply to them. The GDS files differ from r15's in their bytes
(they were streamed again); their geometry was not compared.

Change and footprint
--------------------

``make eco12-change`` derived the same change in both outlines, and the
mapped and bound change equalled the committed
``eco/release_1.2/spare_change.tcl`` and ``spare_binding.tsv``. The
equivalence checker proved it against the 1.2 RTL on both starts:

::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...,
  assuming inputs held at constants: scan_en=0, scan_mode=0; ...
  boxes, compared at their pins alone: 13

.. list-table:: Footprint of the 1.2 ECO (both outlines alike)
   :header-rows: 1

   * - Figure
     - Bound
     - ``base``
     - ``strip``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - spares used: 8 INVx1, 7 NOR2x1, 3 NAND2x1, 2 AOI21x1
     -
     - 20
     - 20
   * - spares left (ties aside): 24 SDFHx1, 16 INVx1, 17 NOR2x1,
       21 NAND2x1, 24 AO22x1, 22 AOI21x1
     -
     - 124
     - 124
   * - nets routed again (20 new, 16 that gained a spare input, 8 ties)
     - 80
     - 44
     - 44
   * - layers whose shapes changed
     -
     - M1 to M7, VIA12 to VIA67
     - M1 to M7, VIA12 to VIA67

Spares used, by unit (``build/release_1.2/change/spare_count.rpt``; used
of that unit's groups for each kind):

::

  axi            nand 0/1 nor 1/1 inverter 1/1 mux 0/1 aoi 0/1
  leaf_stage     nand 1/3 nor 1/3 inverter 1/3 mux 0/3 aoi 0/3
  maint          nand 0/1 nor 1/1 inverter 1/1 mux 0/1 aoi 0/1
  middle_stage   nand 0/4 nor 1/4 inverter 1/4 mux 0/4 aoi 0/4
  result_stage   nand 1/1 nor 1/1 inverter 1/1 mux 0/1 aoi 1/1
  root_stage     nand 0/1 nor 0/1 inverter 0/1 mux 0/1 aoi 0/1
  top_stage      nand 0/6 nor 0/6 inverter 0/6 mux 0/6 aoi 0/6
  update         nand 1/7 nor 2/7 inverter 3/7 mux 0/7 aoi 1/7

The spares used, by name, place and function, are in
``eco/release_1.2/spare_binding.tsv``. No cell is left without a load: each
register's old data net feeds its new last gate.

Timing in the ECO stage
-----------------------

The ECO stage's own timing (router's extraction) is that of run r15:
setup at SS +38.9 ps base and +57.3 ps strip (``u_maint.aack[32]``, down
from +161.7 and +179.9), redirect ends within 1.3 ps of the start,
``res_error`` +175.8 and +173.7 ps, hold at FF +12.1 ps base (the same 20
ends as before) and +11.4 ps strip in both modes. The stage lists two items
for the strip (``timing_notes.rpt`` and ``timing_misses.rpt``):

::

  3 pins over their slew, load or fanout limit
  hold fast 11.4 ps, under the ECO aim of 12.0 ps
  hold shift_fast 11.4 ps, under the ECO aim of 12.0 ps

The 20 lowest hold ends of the strip after the ECO, at FF in ``func``
(``build/release_1.2/strip/final_hold_fast.rpt``, clock ``clk``; ``shift``
gives the same ends):

::

  u_leaf_stage.u_staging.g_chunk[4].value[13]$_DFFE_PP_/SI   11.43
  u_leaf_stage.index_pass[25]$_DFF_P_/SI                     11.71
  u_result_stage.decode_pass[24]$_DFF_P_/SI                  11.79
  u_middle_stage.pass_out[21]$_DFF_P_/SI                     11.97
  u_middle_stage.u_sram1.u_macro/addr_in[7]                  12.02
  u_middle_stage.ge_q[13]$_DFF_P_/SI                         12.11
  ... 14 more up to 12.26

The cause of the four ends under 12 ps was traced by timing them on the
1.1 start and on the 1.2 layout with the same script (router's extraction,
FF, ``func``): all four capture through the clock net ``clknet_3_1_0_clk``,
whose capacitance rises from 22.75 to 24.87 fF, so its buffer's output
slew rises from 17.1 to 18.1 ps and the capture clocks arrive 1.25 ps
later. The clock net itself was not routed again. A search of the final
DEF for changed-net wires beside the clock tree's wires found the cause:
``_01460_`` (``u_maint.mbus_wdata[16]``, the DELETE flag, which the change
takes to a result-stage spare) runs 34.4 um on M6 on the next track to
``clknet_3_1_0_clk``, 64 nm from centre to centre, so 32 nm apart, where
the clock tree's non-default rule asks for 64 nm. The ECO's router sees
every other net as special wiring, which carries no non-default rule, and
so kept only the layer's own spacing from the clock wires. The base has the
same on 5.2 um of M6 beside ``clknet_leaf_1_clk`` (changed net
``_12148_``), with no hold end under 12 ps from it. All four strip ends
keep the flow's 10 ps margin; the sign-off reads the strip's hold at FF as
+10.3 ps (1.1: +10.5 ps). The sign-off's routing check holds nets with a
non-default rule to the layer's spacing, so it does not see this.

Sign-off
--------

Both outlines ended in SIGNOFF PASS in the whole run with ``--record``, 29
checks passed each, with antenna, rebuilt, levels and faults not
applicable, and ``record`` not compared because the run wrote the 18
figures of each outline to ``runs/signoff.csv``:

::

  SIGNOFF PASS lpm_slice-1.2-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpm_slice-1.2-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The runs under the release bars, which compare the figures with the record
and fail on any open item, passed 30 checks each (excerpt; the strip's
notes on mutants are the same as the base's):

::

  PASS  frozen       6 of 6 items passed, 539 s
  PASS  mutants      2 of 2 items passed, 3485 s
          note: all: set aside by rule, without proof, and redrawn: 13, 15, 25. Each changes
                only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 95 (control): .../release_1.2/source/rtl/lpm_top_stage.sv:120: u_top_stage.active stuck at 1
  PASS  drc          3 of 3 items passed, 3766 s
          note: the deck ran on 176 of the die's 880 windows; --seed draws others
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lpm_slice-1.2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  frozen       6 of 6 items passed, 396 s
  PASS  mutants      2 of 2 items passed, 3197 s
  PASS  drc          3 of 3 items passed, 3428 s
          note: the deck ran on 160 of the die's 800 windows; --seed draws others
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lpm_slice-1.2-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release 1.2 against release 1.1 (run r13), sign-off figures
   :header-rows: 1

   * - Figure
     - base 1.1
     - base 1.2
     - strip 1.1
     - strip 1.2
   * - setup slack, func, SS / TT / FF (ps)
     - +91.2 / +258.5 / +307.9
     - +52.0 / +259.7 / +307.6
     - +109.2 / +248.9 / +307.5
     - +74.0 / +248.1 / +308.2
   * - hold slack, func, SS / TT / FF (ps)
     - +30.8 / +19.5 / +10.7
     - +31.0 / +19.5 / +10.7
     - +29.3 / +19.6 / +10.5
     - +28.2 / +19.0 / +10.3
   * - setup / hold slack, shift, SS / FF
     - +4.53 ns / +10.7 ps
     - +4.53 ns / +10.7 ps
     - +4.54 ns / +10.5 ps
     - +4.54 ns / +10.3 ps
   * - clock skew, port register spread from the mean (ps)
     - 36.3, 21.0
     - 36.2, 21.0
     - 31.2, 13.1
     - 30.5, 13.4
   * - clock slew at TT (ps, limit 60)
     - 30.4
     - 30.4
     - 49.7
     - 49.7
   * - placed cells, cell area (um2)
     - 34,467, 5,217.1
     - 34,467, 5,217.1
     - 33,617, 5,145.7
     - 33,617, 5,145.7
   * - utilization, routed
     - 44.1%
     - 44.1%
     - 49.2%
     - 49.2%
   * - SLVT share
     - 1.3%
     - 1.3%
     - 1.1%
     - 1.1%
   * - power on the workload (mW), of which SRAMs
     - 77.9, 69.5
     - 77.9, 69.5
     - 77.7, 69.6
     - 77.7, 69.6
   * - static IR drop, worst rail
     - 1.06% (7.5 mV)
     - 1.07% (7.5 mV)
     - 0.88% (6.1 mV)
     - 0.88% (6.1 mV)
   * - wire length (um)
     - 453,245
     - 453,885
     - 445,528
     - 446,129
   * - DRC markers judged, stock markers (seed 0)
     - 0, 73,865
     - 0, 73,919
     - 0, 68,895
     - 0, 68,911
   * - lines and branches covered, mutants killed (all, control)
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%

Setup at SS falls by 39.2 ps in the base and 35.2 ps in the strip, to
``u_maint.aack[32]``, whose old data (the update status after the leaf and
result parity trees) now passes an inverter and a NOR2 on spares 15 to
25 um away. Setup at TT and FF moved by 1.2 ps at most, and hold at SS and
TT by 1.1 ps at most; hold at FF is unchanged in the base and 0.2 ps lower
in the strip, as traced above. The clock tree is the frozen 1.1 tree: its
skew, port spread and slew moved by less than 1 ps. Wire length grows by
640 and 601 um, the changed nets' routes, and power by 0.01 mW in each
outline. Cells, cell area, utilization and SLVT share are unchanged, and
the IR drop moved by less than 0.01 points.

Own checks
----------

Every own check of ``make signoff`` passed on the 1.2 layouts, and the make
run ended with exit 0:

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - strip
   * - scan shift through every chain, both clocks
     - 16 passed, 0 failed
     - 16 passed, 0 failed
   * - scan table against the layout
     - 5,365 flops on chains, 0 misses
     - 5,365 flops on chains, 0 misses
   * - floorplan and scan targets
     - met (utilization 44.1%, 5,365 of 5,369 flops on 8 chains)
     - met (49.2%)
   * - port registers beyond 30 ps of the mean (clock report)
     - none
     - none
   * - SLVT share (at most 32%)
     - 1.3% of 34,467 cells
     - 1.1% of 33,617 cells
   * - clock-tree cells on data nets
     - 0
     - 0
   * - pins and die against the 1.1 layout
     - all 210 pins and the die unchanged
     - the same
   * - final netlist against the 1.2 RTL (equivalence checker)
     - equivalent
     - equivalent
   * - hand-off views against the final DEF
     - 210 LEF pins, 208 Liberty pins at SS, TT and FF, both SDCs clean
     - the same

Both outlines together: no control output was unknown after reset in the
1.2 RTL, the 1.2 synthesized netlist or the base's 1.2 final netlist
(``xcheck: 12354 samples, 0 unknown``), the fixed edges and south pin order
of the two 1.2 layouts and of their abstracts were kept, the two 1.2
routed netlists were proved equal register by register, and the bank
clock-gate check passed all 11 runs of the 1.2 testbench (``0 outside a
pass`` in all four stages, ``+test=reserved_kind`` among them). The
Liberty views give clock-to-output up to 1,035.4 ps at SS, 705.8 at TT and
523.5 at FF, each written in a session with one corner loaded.

The bad cases of the 1.2 checks were run in the working checkout (run
r15): the 1.1 sum check refuses a changed 1.1 DEF (``make
release-1.1-check-bad``), and the proof of the change does not pass a
change with one spare input moved (``make eco12-change-eq-bad``, which ends
undecided, not with a counterexample). The proof of a final netlist
against the 1.2 RTL was run on the base's 1.1 final netlist in the working
checkout after this run (``make eq-final-1.2-bad``) and ended
NOT-EQUIVALENT with the difference at ``res_error``, as it must.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of commit
8131d95, with ``build/`` at an empty folder and an empty ``HOME``, in 949 s,
with the function checks of releases 1.0, 1.1 and 1.2.

Not checked, and open
---------------------

- The strip's layout is over the 320 ps slew limit on three pins of net
  ``_12290_`` (an OR3x1's), by 3.1 ps at most, on the router's extraction;
  the sign-off's ``electrical`` check passes them. Two spare inverters as a
  repeater near the driver would mend it; that was not made in 1.2.
- The metal-only ECO's routing does not keep the clock tree's non-default
  spacing (64 nm on M6 and M7, twice the layer's) from the changed nets:
  34.4 um of ``_01460_`` beside ``clknet_3_1_0_clk`` in the strip and 5.2 um
  of ``_12148_`` beside ``clknet_leaf_1_clk`` in the base run at the
  layer's 32 nm. It costs the strip's four lowest hold ends up to 1.25 ps
  (traced above); they keep the flow's 10 ps margin and were not mended.
  The fix for a later metal-only ECO is to widen the clock nets' special
  wires by the rule's extra spacing in the routing copy, which is not
  spliced back.
- The DRC deck ran on 176 of the base's 880 windows and 160 of the strip's
  800 in these runs. Runs r16 and r18 give the windows of the change that
  further draws reached and name those that none did.
- The SRAMs are black boxes in DRC and LVS, and their timing and power rest
  on typical-only views.
