1.25 GHz grade: closing the root table's window
===============================================

Run r19 left both outlines of the grade with setup met by 2 to 3 ps on the
router's extraction and the strip's hold at FF 4.8 ps, under the flow's 10
ps margin, all on the paths from the key port into the root table. Three
changes followed, each judged on complete layouts of both outlines
through the ECO stage, in folders of their own, before the next was made.
The flow at commit 2354b6f holds all three, and its layouts are those that
the sign-off runs of this record judged.

Clock gates in the tree's threshold
-----------------------------------

The root table's clock pin lay 53 ps before the mean register arrival at
SS and 28 ps after it at FF (r19). The design's 101 clock gates are the
kit's RVT gate, which the RTL instantiates, in a tree of LVT buffers; at SS
the gate takes 38.8 ps and at FF 16.9 ps, against about 29 and 16 ps for a
tree buffer. A tree balanced at SS therefore leaves the gated registers,
which set the mean, early at FF. The clock-tree stage now gives the gates
the LVT master of the same footprint before the tree is built
(``clock_gate_master`` in ``flow/settings/cts.tcl``, the grade only). The
function is unchanged, and the final netlists are proved against the
grade's sources.

After the swap the base's root table clock pin lies 4.4 ps before the mean
at SS and 0.9 ps at FF. The base's setup went from +3.0 to +12.6 ps with
hold at +12.0 ps. The strip's hold rose from 4.8 to 9.9 ps, but its setup
fell to +0.9 ps on a top-stage staging parity path, and the key paths kept
+1.7 ps.

Setup margin and hold buffers
-----------------------------

On each root table address bit the window between setup at SS and hold at
FF was measured as the setup slack plus 2.4 times the hold slack above 12
ps (a BUFx2 in the path costs 28 ps at SS and gives 11.5 at FF). It was 32
to 38 ps on every base bit, and 6 to 38 ps on the strip's, so the strip's
two narrowest bits cannot hold both margins with a whole hold buffer. Two
changes use the window:

- The grade's repair keeps 10 ps of setup in hand (``setup_margin``), and
  the ECO stage treats a setup slack under that margin as a miss, as it
  does a hold slack under its aim.
- On a path under the setup margin, the ECO stage gives each hold buffer
  the next faster threshold, one at a time, and keeps the swap only if the
  hold through the buffer keeps the aim at FF in both modes and the path
  gains (``trade_hold_buffers`` in ``flow/eco.tcl``, ``eco_hold_trade``).
  A swap keeps the footprint, and the nets of the buffer are routed again.

The margin alone took the base to +16.6 ps and left the strip's key path
at +1.8 ps with 19.1 ps of hold on the same bit
(``addr_in[4]``). With the swaps, three hold buffers in the strip and two
in the base changed threshold, and the strip ended at +13.2 ps.

Hold aim of the ECO stage
-------------------------

The sign-off's whole run on r19's base layout read FF hold 2.4 ps lower than
the router at the root table's address pins (9.8 against 12.2 ps), more
than the 1.4 ps that the ECO stage's aim of 12 ps allows for. The grade's
ECO stage aims at 14 ps (``flow/settings/eco.tcl``).

Figures
-------

Router's extraction after the ECO stage, ps, and the standard-cell area
with taps:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Layout
     - base setup
     - base hold
     - base area
     - strip setup
     - strip hold
     - strip area
   * - r19, the 1.0 GHz flow
     - +3.0
     - +12.1
     - 5,672.6
     - +2.3
     - +4.8
     - 5,441.5
   * - clock gates in LVT
     - +12.6
     - +12.0
     - 5,500.8
     - +0.9
     - +9.9
     - 5,592.2
   * - and 10 ps setup margin
     - +16.6
     - +12.1
     - 5,468.6
     - +1.8
     - +12.2
     - 5,609.1
   * - and hold buffer swaps
     - +16.6
     - +12.1
     - 5,468.6
     - +13.2
     - +12.2
     - 5,609.1
   * - and a hold aim of 14 ps (this run)
     - +16.7
     - +14.1
     - 5,481.9
     - +13.2
     - +14.1
     - 5,622.2

Worst setup path of each group after the ECO stage, on the router's
extraction (r19's first, then this run's):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - base r19
     - base r20
     - strip r19
     - strip r20
   * - SRAM read to register
     - +23.5
     - +46.7
     - +34.3
     - +28.5
   * - leaf SRAM read to leaf parity register
     - +28.1
     - +46.7
     - +47.5
     - +28.5
   * - update status
     - +54.5
     - +60.4
     - +50.2
     - +45.4
   * - redirect
     - +135.1
     - +118.2
     - +123.4
     - +117.3
   * - key port to root table
     - +3.0
     - +16.7
     - +2.3
     - +13.2
   * - ``key_ready``
     - +148.8
     - +147.3
     - +106.5
     - +98.5
   * - result ports
     - +46.3
     - +76.8
     - +53.7
     - +44.7
   * - AXI4-Lite in, out
     - +254.8, +293.6
     - +248.3, +268.7
     - +251.3, +280.0
     - +257.2, +255.5

The redirect keeps more than 110 ps in both outlines, far above the 30
and 60 ps that the plan expected from the 1.0 GHz layout, because repair
took its decode into LVT. Utilization is 44.1% (base) and 49.5% (strip),
within the floorplan check's 2 points of 43% and 48%. The threshold mix of
the final netlists is 87.0% RVT, 8.8% LVT and 4.2% SLVT (base) and 86.7%,
8.1% and 5.2% (strip), against 93.9%, 4.8% and 1.3% in release 1.2's base.

Left as it is
-------------

Repair gives every tied input of a spare cell a tie cell of its own, so
the 25 groups hold 250 tie cells beside their own. They sit next to the
inputs that they tie and serve a later change in the same way.

Sign-off in development
-----------------------

``make signoff-runs-1250`` ran a whole sign-off of each outline's layout
of this run, side by side, with ``signoff/lpm_slice_1250.toml``. Each passed
29 checks; ``record`` failed, as it must before the first run with
``--record`` writes the grade's rows, and antenna, rebuilt, levels and
faults were not applicable.

::

  lpm_slice_1250-base   setup_slack_ns=0.0202 hold_slack_ns=0.0116 power_mw=96.557
                        ir_drop_pct=1.0736 clock_slew_ps=29.242 port_skew_ns=0.0122
  lpm_slice_1250-strip  setup_slack_ns=0.0165 hold_slack_ns=0.0118 power_mw=97.051
                        ir_drop_pct=1.071 clock_slew_ps=26.604 port_skew_ns=0.0138
  PASS  drc   the deck ran on 176 of the die's 880 windows (base), 160 of 800 (strip)
  PASS  mutants   survivor 95 (control): u_top_stage.active stuck at 1

The sign-off read FF hold 2.5 ps (base) and 2.3 ps (strip) lower than the
router, and SS setup 3.5 and 3.3 ps higher. Every own check of the grade
(``make own-checks-1250``) passed on both layouts, the abstracts' check
against release 1.2 once it compared the pins by name (the writer lists
the supply pins last in the grade's abstract and first in release 1.2's).
