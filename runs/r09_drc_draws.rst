DRC draws
=========

The sign-off runs the kit's DRC deck on a fifth of the die's 10 um windows,
drawn by a seed that favours windows with more wires. On the final layouts
of release 1.0 (the DEFs of ``r10_release.rst``), the DRC check was run
alone on each outline with seeds 1 to 4, each into a folder of its own, as
``make drc-draws`` does:

::

  signoff run signoff/lpm_slice.toml -j 4 -D variant=<outline> --only drc --seed <n> --out <folder>

The draws ran in the working checkout on DEFs identical to those of the
release build, and two or three at a time, after a first launch of seven
side by side had run the machine out of memory (``r10_release.rst``). The
seed-0 draw is that of the whole sign-off run of ``r10_release.rst``.
``scripts/drc_windows.py`` places each window of each run by the shapes of
its cut, and counts the distinct windows over the five draws.

Every run passed, with no marker judged. The deck's other markers lie in
the 15 rules that stock blocks break too, which the sign-off counts and
does not judge.

.. list-table:: Windows of each draw
   :header-rows: 1

   * - Draw
     - base windows
     - base new
     - base stock markers
     - strip windows
     - strip new
     - strip stock markers
   * - seed 0 (r10)
     - 176
     - 176
     - 73,441
     - 160
     - 160
     - 68,137
   * - seed 1
     - 176
     - 67
     - 73,809
     - 160
     - 63
     - 67,395
   * - seed 2
     - 176
     - 57
     - 76,421
     - 160
     - 50
     - 69,905
   * - seed 3
     - 176
     - 52
     - 75,535
     - 160
     - 47
     - 69,896
   * - seed 4
     - 176
     - 47
     - 76,007
     - 160
     - 36
     - 70,612
   * - five draws
     - 399 of 880 (45.3%)
     -
     -
     - 356 of 800 (44.5%)
     -
     -

Each draw favours the windows with more wires, so the new windows fall from
67 to 47 (base) and from 63 to 36 (strip) a draw.

.. list-table:: Markers by rule, not judged, seeds 0 to 4
   :header-rows: 1

   * - Rule
     - base
     - strip
   * - ``V4.M5.AUX.2``
     - 99,171
     - 89,354
   * - ``V5.M6.AUX.2``
     - 78,612
     - 71,346
   * - ``V7.M8.AUX.2``
     - 49,847
     - 48,005
   * - ``V2.M3.AUX.2``
     - 39,909
     - 35,936
   * - ``V6.M7.AUX.2``
     - 39,220
     - 35,073
   * - ``M1.S.2``
     - 25,033
     - 25,263
   * - ``LIG.S.4-5``
     - 23,859
     - 23,763
   * - ``M4.S.5``
     - 14,739
     - 13,127
   * - ``M5.S.5``
     - 3,510
     - 2,934
   * - ``V0.S.1``
     - 479
     - 487
   * - ``GATE.S.1``
     - 462
     - 209
   * - ``M4.S.3``
     - 194
     - 217
   * - ``M4.S.4``
     - 130
     - 167
   * - ``LIG.LISD.S.7``
     - 44
     - 56
   * - ``V1.S.4``
     - 4
     - 8

The counts add the five draws, so a marker in a window drawn twice counts
twice. The other 481 windows of the base and 444 of the strip were not
checked by any draw.
