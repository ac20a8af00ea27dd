Skew between the clock pins that the released layouts tolerate
==============================================================

The paths between ``clk`` and ``aclk`` are timed as synchronous, with a
hold check at the same edge, and the block's Liberty views hold none of
them. This run measures, on every released layout, how far the two clock
pins may drift apart before one of those paths fails, for the integration
notes (Clocking).

What was run
------------

In a checkout of commit eda45c2 with ``build/`` at an empty folder, ``make
releases-check`` rebuilt both outlines of releases 1.0 to 1.3, and each
final DEF matched the MD5 sums of its release run (``eco/release_1.0.md5``
to ``eco/release_1.3.md5``: eight times ``OK``; the 1.2 change's proofs
ended EQUIVALENT). The sources and flow of the released builds did not
change after it.

Then, with the scripts of commit e3d2fa3, each of the eight layouts got:

- ``signoff run <release's configuration> -j 4 -D variant=<outline>
  --only slack`` into ``<layout>/crossing_signoff`` (``make
  crossing-parasitics``, two to four side by side). Each ended ``SIGNOFF PARTIAL`` with the slack check passed (36 of 36
  items) and the setup and hold figures of the release's own sign-off in
  ``runs/signoff.csv``.
- ``scripts/crossing_slack.tcl`` in OpenROAD, once for each of ``func`` and
  ``shift`` at SS and FF, on the database and parasitics that the sign-off
  run exported and extracted (``layout/final.odb``, ``parasitics/SS.spef``
  and ``FF.spef``), with the release's own constraints (``func.sdc``, or
  ``func_1250.sdc`` for 1.3, and ``shift.sdc``) read as the sign-off reads
  them, clocks propagated and the pins in phase.

``make crossing-slack-releases`` then kept the eight sign-off runs, since
each final DEF had its sum, and made the 32 sessions and the table
``build/crossing_releases.tsv`` in 8 min 45 s. Each sign-off run took
about 7 min. The same target, run again with the scripts of commit c60cd4d,
whose changes are comments and form, gave the same reports byte for byte.

The script reads a run-time copy of each sequential library without the
condition on the clock gates' falling CLK to GCLK arc (ten arcs a library),
because with it the timer leaves the registers behind a gate whose SE or
ENA is held untimed, as in shift. The sign-off times those registers too.

Reading the layout as the sign-off does
---------------------------------------

In the same sessions the script reports the whole layout's worst setup and
hold. On all eight layouts they equal the sign-off's figures to 0.1 ps:

.. list-table:: Whole layout, this run against the sign-off (ps)
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Sign-off
     - Hold, FF
     - Sign-off
   * - 1.0 base
     - +91.3
     - +91.3
     - +10.7
     - +10.7
   * - 1.0 strip
     - +107.6
     - +107.6
     - +10.5
     - +10.5
   * - 1.1 base
     - +91.2
     - +91.2
     - +10.7
     - +10.7
   * - 1.1 strip
     - +109.2
     - +109.2
     - +10.5
     - +10.5
   * - 1.2 base
     - +52.0
     - +52.0
     - +10.7
     - +10.7
   * - 1.2 strip
     - +74.0
     - +74.0
     - +10.3
     - +10.3
   * - 1.3 base
     - +20.2
     - +20.2
     - +11.6
     - +11.6
   * - 1.3 strip
     - +16.5
     - +16.5
     - +11.8
     - +11.8

A first version ran in the router, on the router's own final database with
the sign-off's parasitics. It read the worst setup at SS 3.4 ps (1.0 base)
and 13.0 ps (1.0 strip) lower than the sign-off, and the strip's worst hold
at FF 0.4 ps lower: the router's timer gave one AO32x1 on the strip's path
12.7 ps more than OpenROAD's, the rest of the path within 0.3 ps. Its
tolerated skews, on the four 1.0 and 1.1 layouts that it ran on, were
within 0.1 ps of the final ones, but the measurement moved to OpenROAD so that it reads the layout as the sign-off does
(``tools/README.rst`` has the figures).

Paths between the clocks
------------------------

In ``func`` every layout has 55 ``aclk`` endpoints (flip-flop data pins and
clock-gate enables) that take data from ``clk`` registers, and 144 ``clk``
endpoints that take data from ``aclk`` registers; in ``shift`` 42 and 107.
The worst setup slack of a crossing path at SS is +105.6 ps (1.3 base,
from the AXI reset's synchronizer into ``u_maint``) and at least +142.8 ps
in the 1.0 GHz layouts, so hold binds every figure. The worst hold paths
at FF:

.. list-table:: Worst hold at FF, ``func`` (ps)
   :header-rows: 1

   * - Layout
     - ``clk`` to ``aclk``
     - ``aclk`` to ``clk``
   * - 1.0 base
     - +12.5, ``u_maint.aack[34]`` to ``u_axi.status_code[2]``
     - +26.0, ``u_axi`` endpoint byte 0 to ``u_update.endpoint[7]``
   * - 1.0 strip
     - +17.5, ``u_maint.aack[34]`` to ``u_axi.status_code[2]``
     - +30.4, ``u_axi`` result byte 0 to ``u_update.result_value[6]``
   * - 1.1 base
     - +12.8, as 1.0
     - +25.7, as 1.0
   * - 1.1 strip
     - +17.6, as 1.0
     - +30.2, as 1.0
   * - 1.2 base
     - +12.8, as 1.0
     - +25.7, as 1.0
   * - 1.2 strip
     - +17.9, as 1.0
     - +29.8, as 1.0
   * - 1.3 base
     - +22.7, ``u_maint.aack[34]`` to ``u_axi.status_code[2]``
     - +20.8, ``u_axi`` endpoint byte 0 to ``u_update.endpoint[0]``
   * - 1.3 strip
     - +35.0, ``u_maint.aack[1]`` to ``u_axi.s_axi_rdata[1]``
     - +26.3, ``u_axi`` result byte 2 to ``u_update.result_value[17]``

Skew tolerated at the pins
--------------------------

``aclk`` early by *s* takes *s* from the setup of the ``clk`` to ``aclk``
paths and from the hold of the ``aclk`` to ``clk`` paths; ``aclk`` late
takes it from the other two. Each figure is the least of its two slacks:

::

  release  outline  mode   corner  aclk_early_ps  aclk_late_ps
  1.0      base     func   ss      61.2           56.6
  1.0      base     func   ff      26.0           12.5
  1.0      strip    func   ss      81.1           57.2
  1.0      strip    func   ff      30.4           17.5
  1.1      base     func   ss      60.7           57.2
  1.1      base     func   ff      25.7           12.8
  1.1      strip    func   ss      80.9           57.5
  1.1      strip    func   ff      30.2           17.6
  1.2      base     func   ss      60.7           57.2
  1.2      base     func   ff      25.7           12.8
  1.2      strip    func   ss      79.6           58.5
  1.2      strip    func   ff      29.8           17.9
  1.3      base     func   ss      56.0           70.4
  1.3      base     func   ff      20.8           22.7
  1.3      strip    func   ss      79.8           78.5
  1.3      strip    func   ff      26.3           35.0

The ``shift`` rows of the table equal the ``func`` rows of the same layout
and corner. The integration notes give these figures as the chip's
requirement. Every one lies above the layout's least setup and hold slack
of its sign-off (10.3 to 11.8 ps), which would have been the bound without
this measurement; the tightest is ``aclk`` late by 12.5 ps at FF in the
1.0 base.

Bad case
--------

``make crossing-slack-bad`` declares the two clocks asynchronous in a copy
of ``func.sdc`` and runs the script on the 1.0 base at SS. It stopped with
``crossing: no setup path from clk to aclk in func at ss`` and wrote no
report.

CI
--

``.ci/run`` passed from a fresh clone of commit 046ea43 with an empty
``HOME`` and ``build/`` at an empty folder, in 706 s from the clone to its
end. The later commits change documents, comments and the form of two lines
of the crossing script, which CI does not run.

Not done
--------

- TT was not measured, and no simulation was run with the clocks apart.
- The derivative is not released and was not measured; its layout can
  still change in its closure.
- The figures are for a skew that is the same at every edge. They keep the
  block's own uncertainty and derates, and nothing for the chip's.
