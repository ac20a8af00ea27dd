16k derivative: first whole sign-off and RTL freeze
===================================================

The layout of run r22 (RTL patch of commit f717ec2, final DEF MD5
``df495beb322aacf47d3a797e42e7c374``) was signed off as a whole with the
derivative's bench patch of commit 32412cd in the source copy:

::

  signoff run signoff/lpm_slice_16k.toml -j 8 --record --out build/signoff_16k

It ran 4,678 s and ended ``SIGNOFF PASS lpm_slice_16k: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Nothing is
pending, so ``signoff/pending`` stays empty. The figures went to
``runs/signoff.csv`` (rows ``lpm_slice_16k``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF
     - +107.2 ps, +6.6 ps
   * - size
     - 28,151 of the 57,000 cells planned (synthesis of the frozen RTL 28,162, first synthesis at 4c77098 28,128)
   * - coverage, lines and branches
     - 100% (572 of 572), 100% (278 of 278)
   * - mutants, all and control
     - 30 of 30, 18 of 20
   * - IR drop, VDD and VSS
     - 1.053% (7.37 mV), 0.976% (6.83 mV)
   * - power on the workload at TT
     - 117.5 mW, of which 2.49 mW leakage
   * - clock slew at TT, port registers from the mean
     - 31.3 ps, 17.2 ps (``clk`` at SS)
   * - latency, redirected latency, lost slots
     - 10, 19, 0
   * - die, core
     - 127,623 um2, 124,373 um2

Lines from the report that leave something out:

::

  rtl    note: not a full proof: 34 of 20395 compare points rest on 20000 random cycles
         (u_middle_stage.u_sram1.u_macro/addr_in[0], ...)
  mutants note: survivor 92 (control): lpm_leaf_stage.sv:185: u_leaf_stage.pair stuck at 0 in
         '!pair', in the logic of u_leaf_stage.u_pair0.load
         note: survivor 97 (control): lpm_top_stage.sv:120: u_top_stage.active stuck at 1
  drc    note: the deck ran on 266 of the die's 1326 windows; --seed draws others
  routing note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The 34 compare points that the ``rtl`` check leaves to random cycles are
covered by the proof of the final netlist against the derivative's sources
(``make eq-final-16k``: EQUIVALENT). Both surviving mutants change no port:
they clock a compare register in a cycle with no pass for it. The bank
check kills both on the RTL: mutant 97 is the case of ``make
bank-check-16k-bad`` and mutant 92 that of ``make bank-check-16k-bad-pair``,
in which pair 0's register is loaded for passes to either pair and its
checker fails at 21,919.5 ns. The DRC deck ran on a fifth of the windows,
and the other 1,060 are unchecked.

The sign-off read FF hold 5.5 ps lower than the router (+6.6 against
+12.1 ps), on the path from ``scan_in[4]`` to the first flip-flop of its
chain. The ECO stage aims at 12 ps on the router's extraction, which
assumed a gap of 1.4 to 2.5 ps as on the released layouts, so the
derivative keeps 6.6 ps where the flow meant to keep 10.

Own checks
----------

``make own-checks-16k`` on the same layout, with the bench patch of commit
ad86cb4, which runs each case of ``+test=capacity`` in a process of its own
and changes no expected result. CI at commit 57a5da5 ran the sign-off's
bench, coverage and mutant checks again with that bench patch: 16 of 16
bench items, 100% of lines and branches, 30 of 30 and 18 of 20 mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain, scan table
     - 16 passed, 0 failed; 5,452 flops on chains, 0 misses
   * - floorplan and scan targets
     - met in ``build/16k/final.def``
   * - clock report
     - 0 port registers beyond 30 ps of the mean
   * - threshold mix
     - SLVT 4.9% of 41,915 cells (RVT 87.1%, LVT 7.9%)
   * - clock-tree cells on data nets
     - 0
   * - unknown outputs after reset (RTL, synthesized, placed)
     - 0 unknown of 12,354 samples each; ``ID`` reads 4c504d3f
   * - bank clock-gate check, five checkers
     - every run of the design description, 0 loads outside a pass
   * - final netlist against the derivative's sources
     - EQUIVALENT

RTL freeze
----------

No check of the sign-off or of the own checks called for an RTL change,
so the RTL is frozen at commit f717ec2, the last change of the RTL patch.
The outline that 43% gives the frozen netlist is a die of 502.848 x
253.800 um (127,622.8 um2) and a core of 498.528 x 249.480 um (124,372.8
um2), with 4,724.5 um2 of cells, 402.6 um2 of taps and 48,404.6 um2 of
macros (43.0%).

Released builds
---------------

``make releases-check`` ran from a fresh clone of commit b613b84, whose
flow, make files and sources of the released builds are those of this
record's commit, with ``build/`` at an empty folder. It rebuilt releases
1.0 to 1.3 in 1,238 s and every final DEF matched the sums of its release
run:

::

  build/base/final.def: OK
  build/strip/final.def: OK
  build/release_1.1/base/final.def: OK
  build/release_1.1/strip/final.def: OK
  build/release_1.2/base/final.def: OK
  build/release_1.2/strip/final.def: OK
  outline: die and pins of the rebuilt 1.2 layouts (base strip) equal flow/outline
  build/1250/base/final.def: OK
  build/1250/strip/final.def: OK

CI
--

``.ci/run`` passed from a fresh clone of commit 5c342f5 with an empty
``HOME`` in 1,065 s: release 1.0's checks and the derivative's (its bench,
coverage and mutants, the flow through global placement, the proof of that
netlist, the early sign-off check and the floorplan check). ``make
ci-releases`` then passed in the same clone in 1,100 s: the 1.25 GHz
grade's checks, which left CI in this commit, and the function checks of
the 1.1 and 1.2 RTL.

Not checked
-----------

Nothing checks that only the addressed bank's two leaf macros are enabled
in a lookup: it changes no port, and the bank check looks at the compare
registers' clock gates, not at the SRAM enables. A top-level node has one
chance in 16 of holding a single bad column at power-up, so the capacity
run can leave a top macro without a single-column parity case for a given
start; it prints which one.

Weaknesses of the first pass, for the closure that follows:

- Two 512-bit buses cross the abutting B and C columns (the leaf word into
  the staging register and the update unit, and the update's write word),
  and the results stage has one register bank after a mux of the four
  macros, so its registers stand 100 to 130 um west of the east pins and
  the two results-pair spare groups stand where no results logic is.
- Global routing peaks at 124% of the detailed router's capacity at B1's
  read pins, with 1.9% of the die above 100%, and placement runs differed
  by up to 45 ps at global route.
- The grid generator left out 55 vias between M4 and M5 along the root
  table's pin edge (x = 18.8 um), where its M4 pins meet an M5 strap
  (PDN-0110 in the floorplan log). The sign-off's grid and IR checks pass
  with them missing.
- The floorplan's tap estimate is 15% low, because the macros cut the rows
  into more pieces, and the floorplan check's tolerance of 0.1 on the 2:1
  ratio is the project's own choice, since the requirements give none.
- No congestion picture was drawn; the congestion figures are the global
  router's report.
