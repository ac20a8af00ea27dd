DRC draws of release 1.1
========================

The plan asks that every 10 um window that holds a new cell or a wire of a
rerouted net of the ECO be checked by the kit's DRC deck. The sign-off runs
the deck on a fifth of the windows, drawn by a seed that favours windows
with more wires, so further draws were run on both 1.1 layouts of run r11,
whose final DEFs are the files of the release run r13 (same MD5 sums):

::

  make drc-draws VARIANT=<outline> DRC_SEEDS="<seeds>"
  signoff run signoff/lpm_slice_eco.toml -j 4 -D variant=<outline> --only drc --seed <n> --out <folder>

Seeds 1 to 7 and 13 ran on each outline, two to four draws at a time and
never more than memory allowed, from 20 to 35 minutes each. Draws of seeds
8 and 14 were stopped unfinished when the time for them ran out, and are
not counted. scripts/eco_windows.py listed the windows of the ECO from
the 1.0 and 1.1 final DEFs, and scripts/drc_windows.py --needed placed
the windows of each draw and matched them against that list (make
drc-coverage).

::

  base   342 of 880 windows hold 244 new cells (fill aside) or wires of 552 rerouted nets
  strip  291 of 800 windows hold 257 new cells (fill aside) or wires of 565 rerouted nets

No draw judged any marker. The other markers lie in the rules that stock
blocks break too, which the sign-off counts and does not judge.

.. list-table:: Windows of each draw
   :header-rows: 1

   * - Draw
     - base windows, new
     - base stock markers
     - strip windows, new
     - strip stock markers
   * - seed 0 (whole run of r11)
     - 176, 176
     - 73,865
     - 160, 160
     - 68,895
   * - seed 1
     - 176, 67
     - 75,047
     - 160, 63
     - 67,813
   * - seed 2
     - 176, 46
     - 77,061
     - 160, 43
     - 70,377
   * - seed 3
     - 176, 45
     - 76,057
     - 160, 40
     - 70,340
   * - seed 4
     - 176, 41
     - 76,448
     - 160, 31
     - 70,699
   * - seed 5
     - 176, 34
     - 78,605
     - 160, 29
     - 71,065
   * - seed 6
     - 176, 35
     - 76,409
     - 160, 32
     - 69,293
   * - seed 7
     - 176, 24
     - 75,000
     - 160, 21
     - 70,709
   * - seed 13
     - 176, 52
     - 77,911
     - 160, 43
     - 72,259
   * - nine draws
     - 520 of 880 (59.1%)
     -
     - 462 of 800 (57.8%)
     -

The new windows of each draw count those that no draw listed above it had
reached, in the order in which drc_windows.py read the folders (seed 13
after seed 1).

.. list-table:: Windows of the ECO
   :header-rows: 1

   * - Outline
     - ECO windows
     - Covered
     - Not covered
     - Not covered and holding a new cell
   * - base
     - 342
     - 257 (75.1%)
     - 85
     - 2
   * - strip
     - 291
     - 211 (72.5%)
     - 80
     - 2

Nearly all of the windows that no draw reached hold only wires of rerouted
nets, in the sparse channels and over the macros, which the draws favour
least. Four hold new cells: base column 32 in rows 3 and 4, and strip
columns 29 and 30 in row 3. These windows were not checked by the DRC
deck.

Base windows not checked (column, counted from the west die edge in steps
of 9.88 um, and row, counted from the south die edge in steps of 9.66 um):

::

  row  3: columns 8 9 11 13 14 17 18 27 29 30 32 33 35 36
  row  4: columns 3 6 7 11 13 16 22 23 25 32 37
  row  5: columns 12 14 16 18
  row  6: columns 13 16
  row  7: columns 13 14 16 31 32 33 34
  row  8: columns 5
  row  9: columns 5 12 14 15
  row 10: columns 11 12 16 20 21 23 24 25
  row 11: columns 6 12 13 16 21 23 24 25
  row 12: columns 3 4 5 6 11 20
  row 14: columns 14 16 17 23 25
  row 15: columns 13 18 22
  row 17: columns 23 25
  row 18: columns 20 21 23 24 26
  row 19: columns 18 22
  row 20: columns 21 22
  row 21: columns 24

Strip windows not checked (steps of 9.88 um and 9.53 um from the strip
die's south edge, at y = 21.87 um):

::

  row  1: columns 29 30 32
  row  2: columns 8 9 10 13 14 18 31 33 35
  row  3: columns 11 18 22 25 29 30
  row  4: columns 13 22 23 25
  row  5: columns 12 14 16 20 21 22 23 31
  row  6: columns 13 20 23 24 25
  row  7: columns 13 14 16 20
  row  8: columns 4 5 6 7 12 20 21 22 25
  row  9: columns 4 5 7 12 14 15 20 22 23 24 25
  row 10: columns 11 12 16 21
  row 11: columns 6 24
  row 12: columns 3 17 18 25
  row 13: columns 3 5 6 12 15 19 22
  row 14: columns 3 4
  row 15: columns 22
  row 16: columns 19
