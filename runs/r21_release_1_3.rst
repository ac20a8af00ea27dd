Release 1.3
===========

Release 1.3, the 1.25 GHz grade, was built and signed off from a fresh
clone of commit 99d844e, with ``build/`` pointing at an empty folder:
``make signoff SIGNOFF_FLAGS=--record`` (releases 1.0, 1.1 and 1.2 of both
outlines rebuilt, each checked against the MD5 sums of its release run, the
grade's outline checked against the rebuilt 1.2 layouts, both outlines of
the grade from synthesis to GDS, a whole sign-off run of each 1.2 outline
and then of each outline of the grade, side by side, each pair followed by
its own checks and hand-off views), and then ``signoff run --release`` on
each outline of the grade and of release 1.2, each with its own ``--out``.
The commits after 99d844e change documents, CI and make targets that
``make signoff`` does not run.

``make signoff`` ran for 2 h 21 min and ended with exit 0; its largest
process held 17.9 GB.

Rebuild of the 1.0 GHz line
---------------------------

::

  md5sum --check --strict eco/release_1.0.md5
  build/base/final.def: OK
  build/strip/final.def: OK
  md5sum --check --strict eco/release_1.1.md5
  build/release_1.1/base/final.def: OK
  build/release_1.1/strip/final.def: OK
  md5sum --check --strict eco/release_1.2.md5
  build/release_1.2/base/final.def: OK
  build/release_1.2/strip/final.def: OK
  outline: die and pins of the rebuilt 1.2 layouts (base strip) equal flow/outline

The derived 1.2 change equalled ``eco/release_1.2/spare_change.tcl`` and
``spare_binding.tsv``, and its proofs against the 1.2 RTL on both 1.1
starts ended EQUIVALENT.

The grade's final DEFs have the MD5 sums ``e19401cc87b53f06017f6d0f42f19dbc``
(base) and ``8e47e62b081c111ebd4a61d8230e5fd7`` (strip), those of the
layouts of run r20.

Sign-off
--------

The whole runs with ``--record`` ended as follows, each with antenna,
rebuilt, levels and faults not applicable:

::

  SIGNOFF PASS lpm_slice-1.2-base: 29 passed
  SIGNOFF PASS lpm_slice-1.2-strip: 29 passed
  SIGNOFF PASS lpm_slice_1250-base: 29 passed
  SIGNOFF PASS lpm_slice_1250-strip: 29 passed

The release 1.2 figures equal those of run r17, so ``runs/signoff.csv``
kept its 1.2 rows and gained the grade's. The grade's notes are those of
release 1.2 (typical-only SRAM views, black boxes in DRC and LVS, the
non-default rule held to the LEF's spacing), and in addition:

::

  PASS  drc      the deck ran on 176 of the die's 880 windows (base), 160 of 800 (strip)
  PASS  mutants  survivor 95 (control): .../rtl/lpm_top_stage.sv:120: u_top_stage.active stuck at 1
  PASS  rtl      not a full proof: 49 of 18973 compare points rest on 20000 random cycles
                 (each outline)

The runs under the release bars, which compare the figures with the record
and fail on any open item, began when ``make signoff`` had ended. The
grade's two ran side by side, and both ended in SIGNOFF PASS:

::

  PASS  frozen       4 of 4 items passed        (ports, pins, pin_order, outline of release 1.2)
  PASS  goals        4 of 4 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS lpm_slice_1250-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpm_slice_1250-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's two runs under the release bars followed them, with the
configuration whose modes now come from ``signoff/lpm_slice_modes.toml``,
and ended as in run r17:

::

  SIGNOFF PASS lpm_slice-1.2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpm_slice-1.2-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four runs under the release bars ended at 13:45, 4 h 7 min after the
clone's run began.

Own checks
----------

Every own check passed on both outlines of release 1.2 and of the grade.
For the grade:

::

  scan: 6660 shifts, 16 passed, 0 failed                      (each outline)
  floorplan and scan targets met in build/1250/<outline>/final.def
  port registers beyond 30 ps of the mean arrival: 0 clock corners
  vt: SLVT is 4.2 % of 35159 cells / 5.2 % of 37146 cells, within 32 %
  clock cells: PASS                                           (0 on data nets)
  pins kept: die and 210 pins of build/release_1.2/<outline>/final.def unchanged
  Verdict: EQUIVALENT                                         (each final netlist
                                                               against design_1250.json)
  xcheck: 12354 samples, 0 unknown                            (RTL, synthesized, placed)
  fixed edges and south order kept from build/1250/base/final.def to build/1250/strip/final.def
  Verdict: EQUIVALENT                                         (strip against base)
  views in build/1250/<outline>/views match build/1250/<outline>/final.def
  lef kept: size and 210 pins of build/release_1.2/<outline>/views/lpm_slice.lef unchanged
  bank check: 0 outside a pass                                (every run at 0.8 ns)

Before and after
----------------

Release 1.2 figures are from run r17, the grade's from this run. Setup and
hold are the sign-off's, the worst of ``func`` and ``shift``; the groups
are the worst path of each on the router's extraction, at the grade's
period for the grade and at 1.0 ns for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 17 16 17

   * - Figure
     - base 1.2
     - base 1.3
     - strip 1.2
     - strip 1.3
   * - period of ``clk``, ``aclk``
     - 1.0, 2.0 ns
     - 0.8, 1.6 ns
     - 1.0, 2.0 ns
     - 0.8, 1.6 ns
   * - setup at SS, ``func``
     - +52.0 ps
     - +20.2 ps
     - +74.0 ps
     - +16.5 ps
   * - hold at FF, ``func`` and ``shift``
     - +10.7 ps
     - +11.6 ps
     - +10.3 ps
     - +11.8 ps
   * - setup at SS, ``shift``
     - +4.53 ns
     - +4.62 ns
     - +4.54 ns
     - +4.62 ns
   * - SRAM read to register
     - +81.4
     - +46.7
     - +100.6
     - +28.5
   * - leaf SRAM read to leaf parity register
     - +81.4
     - +46.7
     - +100.6
     - +28.5
   * - into SRAM
     - +139.7
     - +16.7
     - +121.4
     - +13.2
   * - update status
     - +38.9
     - +60.4
     - +62.0
     - +45.4
   * - redirect
     - +230.8
     - +118.2
     - +261.5
     - +117.3
   * - key port to root table
     - +148.1
     - +16.7
     - +144.7
     - +13.2
   * - ``key_ready``
     - +140.8
     - +147.3
     - +174.6
     - +98.5
   * - result ports
     - +159.0
     - +76.8
     - +136.6
     - +44.7
   * - AXI4-Lite in, out
     - +616.0, +635.0
     - +248.3, +268.7
     - +631.1, +648.6
     - +257.2, +255.5
   * - static IR drop, VDD
     - 1.07%
     - 1.07%
     - 0.88%
     - 1.07%
   * - power on the workload
     - 77.9 mW
     - 96.6 mW
     - 77.7 mW
     - 97.1 mW
   * - leakage at TT, of it in standard cells
     - 1.69 mW, 0.015 mW
     - 1.70 mW, 0.029 mW
     - 1.69 mW, 0.014 mW
     - 1.71 mW, 0.032 mW
   * - utilization
     - 44.1%
     - 44.1%
     - 49.2%
     - 49.5%
   * - standard-cell area (taps aside)
     - 5,217.1 um2
     - 5,237.8 um2
     - 5,145.7 um2
     - 5,400.5 um2
   * - RVT, LVT, SLVT
     - 93.9%, 4.8%, 1.3%
     - 87.0%, 8.8%, 4.2%
     - 94.0%, 4.9%, 1.1%
     - 86.7%, 8.1%, 5.2%
   * - clock slew at TT
     - 30.4 ps
     - 29.2 ps
     - 49.7 ps
     - 26.6 ps
   * - insertion of ``clk`` at SS, skew over all sinks, port registers
     - 319.6 ps, 36.2 ps, 21.0 ps
     - 257.6 ps, 34.4 ps, 12.2 ps
     - 297.3 ps, 30.5 ps, 13.4 ps
     - 262.0 ps, 26.1 ps, 13.8 ps
   * - placed cells, synthesized cells
     - 34,467, 25,080
     - 35,159, 26,594
     - 33,617, 25,080
     - 37,146, 26,594

The redirect keeps +118 and +117 ps at 0.8 ns, where the plan expected
about 30 and 60 ps from the 1.0 GHz layout (+230.8 and +261.5 ps there):
synthesis and repair at the grade's period took its decode into LVT, and
no change took it back. The update status, the leaf parity path and the
result ports keep at least 28 ps. The two paths into the root table from
the key port are the worst of each outline.

CI
--

``.ci/run`` passed from a fresh clone of commit 678633e with an empty HOME
in 1,092 s, while this run's sign-off of release 1.2 ran beside it, and
again from a fresh clone of commit 999b7ea in 1,130 s, beside the runs of
release 1.2 under the release bars. CI now
runs release 1.0's function checks and flow and the grade's function checks
(the 1.2 RTL at 0.8 ns) and flow on both outlines; the function checks of
the 1.1 and 1.2 RTL at 1.0 ns moved to ``make ci-releases``.

Not done
--------

- DRC beyond the sign-off's own draw: one more draw of each outline's
  layout (``make drc-draws DRC_RELEASE=1250 DRC_SEEDS=1``, on the
  development layouts, whose final DEFs have the same sums) raised the
  windows covered to 240 of 880 (27.3%, base) and 223 of 800 (27.9%,
  strip), with no marker judged. The other windows are unchecked.
- The own checks of both lines ran after the sign-off runs of their line,
  in one make call, and were not timed apart.
