Further DRC draws of release 1.2
================================

Run r16 left 9 windows of the 1.2 change in the base and 2 in the strip
unchecked, and reached none of the 1.1 ECO windows that run r12 had left
unchecked (85 in the base, 80 in the strip), whose geometry the 1.2 layouts
keep (DR-15, DR-19). Further sign-off DRC draws were run on both 1.2
layouts of run r15, whose final DEFs have the same MD5 sums as those of
the release run r17, side by side with the release run and within memory
(four draws at once at most, four threads each):

::

  make drc-draws VARIANT=<outline> DRC_SEEDS="<seeds>"
  signoff run signoff/lpm_slice_1.2.toml -j 4 -D variant=<outline> --only drc --seed <n> --out <folder>

The seeds are 8 (drawn at the end of r16, not counted there), 9 to 12 and
14 to 16 and 18 to 20. Seeds 1 to 7 and 13 were the draws of run r12 on the
1.1 layouts; on the 1.2 layouts they draw nearly the same windows, so they
cannot reach the windows that r12 left. A draw of seed 17 was started and
stopped unfinished at the end of the session; it is not counted.

The windows were counted with ``scripts/drc_windows.py`` against two lists
of needed windows: the windows of the 1.2 change
(``build/release_1.2/<outline>/eco_windows.tsv``, from ``make
eco-windows``), and the windows that run r12 names as unchecked, taken from
its record by ``scripts/unchecked_windows.awk``:

::

  awk -v outline=<outline> -f scripts/unchecked_windows.awk runs/r12_drc_draws_1_1.rst > r12_unchecked.tsv
  python scripts/drc_windows.py --needed <list> <final.def> <draw folders>

No draw judged any marker. Each found only markers of the rules that stock
blocks break too, which the sign-off counts and does not judge.

.. list-table:: Windows of each draw on the 1.2 layouts (new: not reached by an earlier draw of the list)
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
   * - seed 8
     - 176, 46
     - 77,143
     - 160, 41
     - 71,135
   * - seed 9
     - 176, 43
     - 78,177
     - 160, 42
     - 70,410
   * - seed 10
     - 176, 37
     - 75,538
     - 160, 31
     - 69,157
   * - seed 11
     - 176, 32
     - 77,924
     - 160, 28
     - 72,057
   * - seed 12
     - 176, 38
     - 74,907
     - 160, 36
     - 68,942
   * - seed 14
     - 176, 32
     - 75,316
     - 160, 29
     - 68,949
   * - seed 15
     - 176, 34
     - 75,091
     - 160, 26
     - 68,607
   * - seed 16
     - 176, 22
     - 75,114
     - 160, 18
     - 68,373
   * - seed 18
     - 176, 20
     - 78,638
     - 160, 20
     - 71,698
   * - seed 19
     - 176, 26
     - 76,146
     - 160, 25
     - 69,585
   * - seed 20
     - 176, 10
     - 76,501
     - 160, 9
     - 68,662
   * - all of them
     - 639 of 880 (72.6%)
     -
     - 578 of 800 (72.2%)
     -
   * - windows of the 1.2 change reached
     - 34 of 36
     -
     - 26 of 26
     -
   * - windows that r12 left unchecked, reached (seeds 8 to 20)
     - 51 of 85
     -
     - 50 of 80
     -

Windows of the 1.2 change
-------------------------

The strip's last two windows of the change (row 11, columns 23 and 24)
were reached by seeds 9 to 12, so every strip window that
holds a changed wire or a used spare has been checked by the deck. In the
base, seed 8 reached four more windows of the change than r16's draws
(31 of 36), seeds 9 to 12 one more (32), and seeds 14 to 20 two more (34).

Base windows of the 1.2 change not checked (column, counted from the west
die edge in steps of 9.88 um, and row, counted from the south die edge in
steps of 9.66 um):

::

  row 11: columns 23 25

Each holds one wire of a changed net and no cell, over the leaf SRAM
``u_leaf_stage.u_sram_a1`` (column 23 across its west edge, where it meets
the middle-level ``u_middle_stage.u_sram1``). Both were among the windows that the nine draws
of run r12 left unchecked on the 1.1 layout, and 14 draws of the 1.2
layout did not reach them either; the draws favour windows with more
wires. The draws were still reaching new windows of the change when the
session's time for them ran out (two in seeds 14 to 20), so the draws had
not stopped reaching new ones. These two stay unchecked (DR-19).

Windows that run r12 left unchecked
-----------------------------------

Seeds 0 to 2 reached none of the windows that r12 left unchecked (r16).
Matched against seeds 8 to 20, they were reached as follows: in the base,
5 by seed 8, 23 more by seeds 9 to 12 and 23 more by seeds 14 to 20, 51 of
85 in all; in the strip, 7, 25 and 18 more, 50 of 80. No marker was judged
in any of them. Each group of draws still reached new ones, so the draws
had not stopped reaching them when the session's time for them ran out,
and 34 base and 30 strip windows of the 1.1 ECO remain unchecked.

Base windows of the 1.1 ECO still not checked (steps as above):

::

  row  3: columns 9 14 17 27 32
  row  4: columns 3 7 37
  row  5: columns 12 16 18
  row  6: columns 16
  row  7: columns 16 32 34
  row  8: columns 5
  row  9: columns 5 12 15
  row 10: columns 20 23
  row 11: columns 13 23 25
  row 12: columns 3 5
  row 14: columns 16
  row 15: columns 22
  row 17: columns 23
  row 18: columns 20 21 23 26
  row 20: columns 22

Strip windows of the 1.1 ECO still not checked (steps of 9.88 um and
9.53 um from the strip die's south edge, at y = 21.87 um):

::

  row  2: columns 8 10 13 33
  row  4: columns 23
  row  5: columns 12 16 21 22
  row  6: columns 20 23 25
  row  7: columns 16
  row  8: columns 4 5 6 20 21 22
  row  9: columns 5 7 12 15 20 22 24 25
  row 12: columns 3
  row 13: columns 15
  row 14: columns 4

They lie, as in r12, in the sparse channels and over the macros. They stay
unchecked, and DR-15 stays open.
