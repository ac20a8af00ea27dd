Release 1.1
===========

Release 1.1 was built and signed off from a fresh clone of commit f2d057a,
with ``build/`` pointing at an empty folder: ``make signoff
SIGNOFF_FLAGS=--record`` (both outlines of release 1.0 from synthesis to
GDS, the check of their final DEFs against release 1.0, the ECO on both
outlines, a whole sign-off run of each 1.1 outline side by side, then the
project's own checks and the hand-off views of both 1.1 outlines), and then
``signoff run signoff/lpm_slice_eco.toml --release`` on each outline, each
with its own ``--out``. A first clone of commit 9069b8d was stopped a few
minutes in, before any check had run, because the bank clock-gate check of
the 1.1 sources was added to the own checks (f2d057a).

Rebuild of release 1.0
----------------------

::

  md5sum --check --strict eco/release_1.0.md5
  build/base/final.def: OK
  build/strip/final.def: OK

ECO
---

::

  functional eco: 42669 start cells and 1444615 fillers
  functional eco: the change adds 54 cells and removes 60
  functional eco: 222 new cells placed, at most 24.3 um from their aim
  functional eco: placement: 0 start cells moved, 0 resized, 0 gone
  functional eco: hold slack -0.4 ps at fast, under 12.0 ps
  functional eco: round 1 adds 22 cells
  functional eco: final: 0 start cells moved, 0 resized, 0 gone

That is the base. The strip adds the same 54 cells of the change and
removes 55, and its round of repair adds 35. The final DEFs are the files
of run r11, with MD5 sums ``1c7bea49000badd7ba5687fa18de1650`` (base) and
``01f5113fc50e1f728ccb178b860a8e8c`` (strip), so the DRC draws of run r12,
made on the layouts of run r11, apply to them.

Sign-off
--------

Both outlines end in SIGNOFF PASS in the whole run, with 29 checks passed
each and antenna, rebuilt, levels, faults and record not applicable. The
figures written to ``runs/signoff.csv`` were those already committed from
run r11. The runs under the release bars, which compare the figures with
the record and fail on any open item, ended as follows:

::

  PASS  frozen       7 of 7 items passed, 452 s
          note: placement: frozen.except allows 60 changes
          note: clock_tree: frozen.except allows 41 changes
  PASS  mutants      2 of 2 items passed, 3410 s
          note: survivor 95 (control): .../rtl/lpm_top_stage.sv:120: u_top_stage.active stuck at 1
  PASS  drc          3 of 3 items passed, 3596 s
          note: the deck ran on 176 of the die's 880 windows; --seed draws others
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lpm_slice-1.1-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpm_slice-1.1-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release 1.1 against release 1.0 (run r10)
   :header-rows: 1

   * - Figure
     - base 1.0
     - base 1.1
     - strip 1.0
     - strip 1.1
   * - setup slack, func, SS / TT / FF (ps)
     - +91.3 / +259.9 / +307.4
     - +91.2 / +258.5 / +307.9
     - +107.6 / +250.3 / +307.7
     - +109.2 / +248.9 / +307.5
   * - hold slack, func, SS / TT / FF (ps)
     - +29.2 / +19.5 / +10.7
     - +30.8 / +19.5 / +10.7
     - +29.5 / +19.7 / +10.5
     - +29.3 / +19.6 / +10.5
   * - setup / hold slack, shift, SS / FF
     - +4.53 ns / +10.7 ps
     - +4.53 ns / +10.7 ps
     - +4.54 ns / +10.5 ps
     - +4.54 ns / +10.5 ps
   * - clock skew, port register spread from the mean (ps)
     - 32.3, 20.8
     - 36.3, 21.0
     - 30.7, 13.8
     - 31.2, 13.1
   * - clock slew at TT (ps, limit 60)
     - 27.4
     - 30.4
     - 31.6
     - 49.7
   * - placed cells, cell area (um2)
     - 34,283, 5,188.9
     - 34,467, 5,217.1
     - 33,415, 5,116.3
     - 33,617, 5,145.7
   * - utilization, routed
     - 44.1%
     - 44.1%
     - 49.1%
     - 49.2%
   * - SLVT share
     - 1.3%
     - 1.3%
     - 1.1%
     - 1.1%
   * - power on the workload (mW), of which SRAMs
     - 77.8, 69.5
     - 77.9, 69.5
     - 77.6, 69.6
     - 77.7, 69.6
   * - static IR drop, worst rail
     - 1.06% (7.4 mV)
     - 1.06% (7.5 mV)
     - 0.87% (6.1 mV)
     - 0.88% (6.1 mV)
   * - DRC markers judged, stock markers
     - 0, 73,441
     - 0, 73,865
     - 0, 68,137
     - 0, 68,895
   * - lines and branches covered, mutants killed (all, control)
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%

The strip's clock slew rose because the new and spare flip-flops load leaf
nets of the frozen tree. The rest moved by less than 2 ps or 0.1 points.

Own checks
----------

Every own check of ``make signoff`` passed on the 1.1 layouts, and the make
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
     - met (5,365 of 5,369 flops on 8 chains)
     - met
   * - port registers beyond 30 ps of the mean (clock report)
     - none
     - none
   * - SLVT share (at most 32%)
     - 1.3% of 34,467 cells
     - 1.1% of 33,617 cells
   * - clock-tree cells on data nets
     - 0
     - 0
   * - pins and die against the 1.0 layout
     - all 210 pins and the die unchanged
     - the same
   * - final netlist against the 1.1 RTL (equivalence checker)
     - equivalent
     - equivalent
   * - hand-off views against the final DEF
     - 210 LEF pins, 208 Liberty pins at SS, TT and FF, both SDCs clean
     - the same

Both outlines together: no control output was unknown after reset in the
1.1 RTL, the 1.1 synthesized netlist or the base's final netlist
(``xcheck: 12354 samples, 0 unknown``), the fixed edges of the two 1.1
layouts and of their abstracts were kept, the two 1.1 routed netlists were
proved equal register by register, the frozen exceptions matched both
netlist changes, and the bank clock-gate check passed every 1.1 testbench
run (``0 outside a pass`` in all four stages).

The bad cases of the 1.1 checks were run in the working checkout on the
same layouts: the 1.0 rebuild check refuses a base layout with one cell
moved by one unit, the frozen exception check a change that removes one
more cell, the pin check a moved west pin, an east pin on another layer and
swapped south pins, the 1.1 proof the 1.0 netlist (``s_axi_rdata[25]``),
and both proofs of the netlist change a change with two tag bits swapped.

CI (``make ci``) passed in a fresh clone of commit 294864c with an empty
``HOME``.

Not checked
-----------

The DRC deck ran on 176 of the base's 880 windows and 160 of the strip's
800 in these runs. ``r12_drc_draws_1_1.rst`` gives the windows of the ECO
that further draws reached and names those that none did. The SRAMs are
black boxes in DRC and LVS, and their timing and power rest on typical-only
views.
