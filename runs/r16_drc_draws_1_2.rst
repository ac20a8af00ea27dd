DRC draws of release 1.2
========================

Every 10 um window that holds a wire of a changed net or a spare that the
1.2 change put to use must be checked by the kit's DRC deck (DR-19). The
sign-off runs the deck on a fifth of the windows, drawn by a seed that
favours windows with more wires, so further draws were run on both 1.2
layouts of run r15, beside the other runs and within memory:

::

  make eco-windows VARIANT=<outline>
  signoff run signoff/lpm_slice_1.2.toml -j 4 -D variant=<outline> --only drc --seed <n> --out <folder>
  python scripts/drc_windows.py --needed <windows.tsv> <final.def> <draw folders>

``scripts/eco_windows.py --used`` listed the windows of the change from the
1.1 and 1.2 final DEFs, counting the used spares (from
``eco/release_1.2/spare_binding.tsv``) as cells of the change:

::

  base   36 of 880 windows hold 20 new or used cells (fill aside) or wires of 44 rerouted nets
  strip  26 of 800 windows hold 20 new or used cells (fill aside) or wires of 44 rerouted nets

The draws counted here are seed 0 (the whole run of r15) and seeds 1 and
2. A draw of seed 3 was started and stopped, because the seeds of run r12 (1 to 7 and
13) draw nearly the same windows on these layouts as on 1.1, so they reach
none of the 1.1 windows that r12 left unchecked. A draw of seed 8, which had
not finished in r12 either, ended (no marker judged) too late for its
windows to be counted here, so it adds nothing to the figures below. No draw judged any marker. The other markers lie in the rules that
stock blocks break too, which the sign-off counts and does not judge.

.. list-table:: Windows of each draw (new: not reached by an earlier draw of the list)
   :header-rows: 1

   * - Draw
     - base windows, new
     - base stock markers
     - strip windows, new
     - strip stock markers
   * - seed 0 (whole run of r15)
     - 176, 176
     - 73,919
     - 160, 160
     - 68,911
   * - seed 1
     - 176, 67
     - 75,098
     - 160, 63
     - 67,819
   * - seed 2
     - 176, 56
     - 77,298
     - 160, 50
     - 70,395
   * - all of them
     - 299 of 880 (34.0%)
     -
     - 273 of 800 (34.1%)
     -
   * - windows of the 1.2 change reached
     - 27 of 36
     -
     - 24 of 26
     -


Windows of the 1.2 change that no draw reached, and so are unchecked
(column counted from the west die edge in steps of 9.88 um, row from the
south die edge in steps of 9.66 um for the base and 9.53 um from y =
21.87 um for the strip):

::

  base   row 11: columns 21 23 24 25
         row 12: columns 20 22 25
         row 15: column 20
         row 16: column 20
  strip  row 11: columns 23 24

These lie in the update unit and maintenance sequencer area, where the
change's spares and wires are densest and the draws reach least.

The 1.1 windows that run r12 left unchecked (85 in the base, 80 in the
strip) hold geometry that the 1.2 layouts keep. Matched against the same
three draws (the lists of r12 as ``--needed``), none of them was reached:
0 of 85 and 0 of 80, since these seeds draw the windows that r12's draws
of the same seeds drew. They stay unchecked, and DR-15 stays open.
