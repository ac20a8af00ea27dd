Release 1.1 ECO
===============

The ECO of release 1.1 was built on both outlines from commit 7d5b3f1 and
its sign-off configuration from commit ebd90c2. Both 1.0 layouts were first
rebuilt from the frozen sources, and their final DEFs matched the MD5 sums
of release 1.0's release run (``make release-1.0-check``).

Netlist change
--------------

The 1.1 RTL (both patches of ``eco/``) synthesizes to 25,028 cells, 17
flip-flops more than release 1.0 and 43 cells fewer, because synthesis
restructures logic outside the change too. The derivation therefore copies
cones only up to the first net that equals a 1.0 net, and the ECO netlist is
proved against the 1.1 RTL and the 1.1 synthesized netlist rather than
taken from synthesis.

::

  routed netlist      build/base/final.v
  new netlist         build/release_1.1/synth/synth.v
  patterns            12288 (seed 1)
  rarest reused net   _29425_, off its usual value in 18 patterns
  cells added         54    (17 SDFHx1, 17 OA332x1, 9 NAND2x1, 9 NOR2x1, 2 OR2x2)
  cells removed       60    (base; 55 in the strip)

The tag copies take the ``res_tag`` data nets, and the logged tag bits reuse
the log's existing load net, so no gate is copied for them. The nine read
bits of ``ERRLOG`` get new cones, and the 26 cells of their old cones and
the repair buffers that fed only them are removed. The removed buffers
differ between the outlines (34 in the base, 29 in the strip), so the
frozen check's exceptions are listed for each outline and generated from
its netlist change.

ECO stage
---------

.. list-table:: Timing in the ECO stage, router's extraction (ps)
   :header-rows: 1

   * - Outline, step
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - base, 1.0 start
     - +81.5
     - +12.1
     - +4,491.2
     - +12.1
   * - base, change routed
     - +81.4
     - -0.4
     - +4,490.9
     - -0.4
   * - base, final
     - +81.4
     - +12.1
     - +4,490.9
     - +12.1
   * - strip, 1.0 start
     - +82.5
     - +12.1
     - +4,530.5
     - +12.1
   * - strip, change routed
     - +85.5
     - -10.6
     - +4,524.7
     - -10.6
   * - strip, final
     - +85.5
     - +12.1
     - +4,524.7
     - +12.1

Once the change was routed, the lowest hold ends at FF were new scan hops,
as the plan expected:

::

  base   spare_top_stage_2_flop/SI                  -0.35
         u_maint.log_tag[4]$_DFF_P_/SI               0.50
         u_update.write_keys[424]$_DFF_P_/SI         2.63
  strip  spare_root_stage_0_flop/SI                -10.61
         spare_maint_0_flop/SI                      -6.66
         u_update.write_keys[159]$_DFF_P_/SI        -2.60
         u_update.keys[30]$_DFF_P_/SI               -2.39

One round of repair mended them (base 7 slew and 15 hold buffers, strip 10
and 25), and the 20 lowest ends at FF then lay between 12.08 and 12.43 ps
(base) and 12.13 and 12.39 ps (strip) in both modes, as at the start. The
stage reports them in ``start_hold_*.rpt``, ``routed_hold_*.rpt`` and
``final_hold_*.rpt``.

The seven core chains hold 739 or 740 flip-flops (734 in release 1.0) and
the AXI chain keeps its 186. Chain 0 now has an odd length, so its output
is inverted, and the new chain table says so.

.. list-table:: Footprint, counted by the sign-off's frozen check
   :header-rows: 1

   * - Figure
     - Bound
     - base
     - strip
   * - cells added
     - 450
     - 244
     - 257
   * - cells removed
     - 60
     - 60
     - 55
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - not bounded
     - 0
     - 0
   * - nets routed again
     - 1,000
     - 552
     - 565
   * - fillers that gave way, new fillers
     - not counted
     - 1,229, 326
     - 1,266, 322

The router rerouted about twice as many nets as the stage cleared (281 in
the base, 289 in the strip). The base's removed cells meet their bound
exactly.

Sign-off
--------

A whole sign-off run of each 1.1 layout with ``signoff/lpm_slice_eco.toml``
and ``--record`` (layouts of commit 93741c8, in the working checkout) ended
in SIGNOFF PASS, and its figures went into ``runs/signoff.csv``:

::

  PASS  equiv        6 of 6 items passed, 268 s
  PASS  frozen       7 of 7 items passed, 441 s
  PASS  rtl          7 of 7 items passed, 654 s
          note: not a full proof: 44 of 18971 compare points rest on 20000 random cycles
          (u_middle_stage.u_sram1.u_macro/addr_in[0], ... and 41 more)
  PASS  bench        14 of 14 items passed, 672 s
  PASS  slack        36 of 36 items passed, 1584 s
  PASS  mutants      2 of 2 items passed, 3140 s
          note: survivor 95 (control): .../rtl/lpm_top_stage.sv:120: u_top_stage.active stuck at 1
  PASS  drc          3 of 3 items passed, 3301 s
          note: the deck ran on 176 of the die's 880 windows; --seed draws others
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS lpm_slice-1.1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpm_slice-1.1-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +91.2 ps (base) and +109.2 ps (strip), and hold at FF
+10.7 ps and +10.5 ps in both modes, against +91.3, +107.6, +10.7 and
+10.5 ps in release 1.0. As in release 1.0, the sign-off reads setup 10 to
24 ps above the flow's extraction and hold 1.4 to 1.6 ps below it, which
the flow's 12 ps hold target allows for. Every own check of the 1.1
layouts passed (``make own-checks-1.1``): scan shift through every chain
(16 passed, 0 failed), the scan table (5,365 flops on chains), the
floorplan and scan targets, the clock report (no port register beyond 30
ps of the mean), SLVT share (1.3% and 1.1%), no clock-tree cell on a data
net, every pin and the die kept from 1.0, the proofs of each final netlist
against the 1.1 RTL and of the two outlines against each other, no unknown
control output after reset, the views and their checks, the frozen
exceptions against the netlist changes, and the bank clock-gate check on the
1.1 sources.

The clock slew at TT of the strip rose from 31.6 ps in release 1.0 to
49.7 ps, under the limit of 60 ps, because the new and spare flops load
leaf nets of the tree that were built without them. The base's rose from
27.4 to 30.4 ps.

Weaknesses
----------

* The result stage is full, so the legalizer placed new cells up to 24.3 um
  (base) and 18.0 um (strip) from their aim. The tag copies sit about 20 um
  from the ``res_tag`` registers.
* Keeping the chains within one flop of each other forces some long scan
  hops, up to about 150 um (``lkp_err_tag[5]`` and ``[6]`` in the base).
* The nine logged-tag flops bring the log's clock-gate net to 24 sinks,
  the fanout limit.
* Spare groups are shared among the units by register count, because flat
  synthesis leaves combinational cells without unit names, and the AXI
  unit's spare flop is clocked by ``clk`` among ``aclk`` logic.
