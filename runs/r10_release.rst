Release 1.0
===========

Release 1.0 was built and signed off from a fresh clone of commit dd7ec3a,
with ``build/`` pointing at an empty folder: ``make signoff
SIGNOFF_FLAGS=--record`` (both outlines from synthesis to GDS, a whole
sign-off run of each side by side, then the project's own checks and the
hand-off views), and then ``signoff run signoff/lpm_slice.toml --release``
on each outline, each with its own ``--out``. The final DEFs of this build
are the same files as those judged in ``r08_closure.rst`` and
``r09_drc_draws.rst``, and ``strmcmp`` finds no difference between the GDS
files. Their MD5 sums are ``77c6613a780bf3df6539cf8ccc8a1ac8`` (base) and
``04ffe08c7254a00bad74200d61102b2f`` (strip), as ``eco/release_1.0.md5``
holds them for the rebuild check of later releases.

First attempt, commit 270cadf
-----------------------------

The first clone was built from commit 270cadf while seven DRC draws of
``r09_drc_draws.rst`` ran on the same machine, each holding about 3 GB. The
kernel ran out of memory 24 minutes into the sign-off runs and killed the
strip's run (``Out of memory: Killed process 26709 (python3)``). Nothing in
the design or the flow failed. The run was stopped and repeated in a new
clone of dd7ec3a, which adds only report files, analysis targets and
records, with at most three DRC draws beside it.

Sign-off
--------

Both outlines end in SIGNOFF PASS, with 28 checks passed each, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels and faults not
applicable. The lock was compared and passed, and the figures were written
to ``runs/signoff.csv``.

::

  PASS  mutants      2 of 2 items passed, 3632 s
          note: survivor 95 (control): rtl/lpm_top_stage.sv:120: u_top_stage.active stuck at 1
  PASS  drc          3 of 3 items passed, 3853 s
          note: the deck ran on 176 of the die's 880 windows; --seed draws others
          note: 73441 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS lpm_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpm_slice-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The runs under the release bars, which compare the figures with the record
and fail on any open item, ended as follows:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lpm_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lpm_slice-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures, layouts of dd7ec3a
   :header-rows: 1

   * - Figure
     - base
     - strip
   * - setup slack, func, SS / TT / FF (ps)
     - +91.3 / +259.9 / +307.4
     - +107.6 / +250.3 / +307.7
   * - hold slack, func, SS / TT / FF (ps)
     - +29.2 / +19.5 / +10.7
     - +29.5 / +19.7 / +10.5
   * - setup / hold slack, shift, SS / FF
     - +4.53 ns / +10.7 ps
     - +4.54 ns / +10.5 ps
   * - clock skew, port register spread from the mean (ps)
     - 32.3, 20.8
     - 30.7, 13.8
   * - clock slew at TT (ps, limit 60)
     - 27.4
     - 31.6
   * - placed cells, cell area (um2)
     - 34,283, 5,188.9
     - 33,415, 5,116.3
   * - die area (um2, goal at most 84,100), utilization
     - 84,016, 44.1%
     - 75,369, 49.1%
   * - power on the workload (mW), of which SRAMs
     - 77.8, 69.5
     - 77.6, 69.6
   * - static IR drop, worst rail
     - 1.06% (7.4 mV)
     - 0.87% (6.1 mV)
   * - router violations, wire length (um)
     - 0, 450,195
     - 0, 442,288
   * - DRC markers judged, stock markers
     - 0, 73,441
     - 0, 68,137
   * - lines and branches covered, mutants killed (all, control)
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%

Own checks
----------

Every own check of ``make signoff`` passed on these layouts, and the make
run ended without an error:

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - strip
   * - scan shift through every chain, both clocks
     - 16 passed, 0 failed
     - 16 passed, 0 failed
   * - scan table against the layout
     - 5,324 flops on chains, 0 misses
     - 5,324 flops on chains, 0 misses
   * - floorplan and scan targets
     - met (5,324 of 5,328 flops on 8 chains)
     - met
   * - port registers beyond 30 ps of the mean (clock report)
     - none; worst -22.7 ps at SS
     - none; worst -14.6 ps at SS
   * - SLVT share (at most 32%)
     - 1.3%
     - 1.1%
   * - clock-tree cells on data nets
     - 0
     - 0
   * - hand-off views against the final DEF
     - 210 LEF pins, 208 Liberty pins at SS, TT and FF, both SDCs clean
     - the same

No control output was unknown after reset in the RTL, the synthesized
netlist or the base's placed netlist (``xcheck: 12354 samples, 0
unknown``), and the fixed edges of the two layouts and of the two abstracts
were compared and the two routed netlists proved equal in functional mode:

::

  ok   52 west, 110 north and 28 east pins keep their shapes and layers
  ok   18 south pins in the same order
  fixed edges and south order kept from build/base/final.def to build/strip/final.def
  fixed edges and south order kept from build/base/views/lpm_slice.lef to build/strip/views/lpm_slice.lef
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held
  at constants: scan_en=0, scan_mode=0; control_rule: off ...; boxes, compared at their pins alone: 13

Not checked
-----------

The DRC deck ran on 176 of the base's 880 windows and 160 of the strip's
800 in these runs; ``r09_drc_draws.rst`` gives the windows that four more
draws reached. The SRAMs are black boxes in DRC and LVS, and their timing
and power rest on typical-only views. The clock gates of the lookup stages'
banks are checked on the RTL only (``make bank-check``, in CI), not in this
run.
