Clock leaves of the new and spare flip-flops
============================================

The sign-off of release 1.1 read the strip's clock slew at TT as 49.7 ps,
against 31.6 ps in release 1.0 and a limit of 60 ps, and the base's as
30.4 ps against 27.4 ps. The figure is the worst clock pin of the design,
and the release run of each 1.1 outline names it:

::

  strip  slew/func/TT  49.697 ps (at most 60), spare_root_stage_0_flop/CLK; 0 of 5369 pins over
  base   slew/func/TT  30.417 ps (at most 60), u_update.leaf_error$_DFF_P_/CLK; 0 of 5369 pins over

This run finds the clock nets that took the 17 new registers
(``u_result_stage.lkp_err_tag[*]``, ``u_maint.log_tag[*]``,
``u_maint.log_update``) and the 24 spare flip-flops, and their slews before
and after the ECO. Release 1.2 keeps the clock tree as it is, so nothing was
changed.

Run
---

::

  make spare-clock-leaves VARIANT=base
  make spare-clock-leaves VARIANT=strip

``scripts/report_spare_clock_leaves.tcl`` reads one layout in the router
with the Liberty views of one corner, the functional constraints with
propagated clocks and the layout's own SPEF, and reports the worst clock
pins of the flip-flops, every leaf net that drives a new or spare sink (its
driver, sinks, new sinks and worst slew) and, for each new or spare sink,
the leaves of the same clock origin (the same clock gate, or ``clk`` with
no gate) within 60 um. A leaf is counted as having had room when its sinks
other than the new ones were under the fanout limit of 24. The ECO chose by
that limit, counting also the new sinks that it had already given the leaf.
Distances are the sum of the *x* and *y*
distances between cell centres. Each corner runs in a session of its own,
because slews read from a session with several corners mix their values.
The 1.1 layouts are read first, and the 1.0 layouts are then given the
nets that the 1.1 reports name, since they have no new sinks. The reports
are in ``build/clock_leaves/<outline>/``, with ``summary.rpt`` joining the
four sessions. The target and script ran from the working checkout on top
of commit 34fda4a, before they were committed, and the eight sessions took
about 10 s in all.

The figures are the router's timer on the layouts' SPEF (the router's own
extraction, one set of RC values for both corners) with the TT and SS
Liberty views, and the slew is the larger of rise and fall. Apart from the
script, the constraints and the kit's views, they rest only on the layouts
of releases 1.0 and 1.1, which no later commit changes. Their MD5 sums are
in ``inputs.md5``:

::

  77c6613a780bf3df6539cf8ccc8a1ac8  build/base/final.def                 release 1.0
  8ed9bccdc6ba811a0c0a1daf90fd23ea  build/base/final.spef
  04ffe08c7254a00bad74200d61102b2f  build/strip/final.def                release 1.0
  acac694c0a636dddd67164f2339600b1  build/strip/final.spef
  1c7bea49000badd7ba5687fa18de1650  build/release_1.1/base/final.def     release 1.1
  a0325ebf3f7ad2ac4402efc777c1e7fe  build/release_1.1/base/final.spef
  01f5113fc50e1f728ccb178b860a8e8c  build/release_1.1/strip/final.def    release 1.1
  463727e0d98eeee1671c2eb9d38725c0  build/release_1.1/strip/final.spef

The 1.0 DEFs passed the check against release 1.0's sums, which the target
runs first. The 1.1 DEFs have the sums of run r13, and their SHA-256 sums
are those that the 1.1 release sign-off recorded for its inputs. The
strip's 1.1 layout was also read once at TT with no SPEF, so that the
script extracted it in the session, and the report came out the same as
with ``final.spef``.

In release 1.1 the router puts the same pins worst as the sign-off, 1.9 ps
(strip) and 3.9 ps (base) lower, since the sign-off extracts the layout
itself:

::

  strip 1.1 TT  spare_root_stage_0_flop/CLK       47.8  clknet_leaf_26_clk
  strip 1.0 TT  u_maint.mbus_wdata[16]$_DFF_P_/CLK  30.0  clknet_leaf_3__08053_
  base  1.1 TT  u_update.leaf_error$_DFF_P_/CLK     26.5  clknet_0__08131_
  base  1.0 TT  u_update.leaf_error$_DFF_P_/CLK     24.2  clknet_0__08131_

Strip
-----

The 49.7 ps comes from ``clknet_leaf_26_clk``, an ungated ``clk`` leaf
driven by ``clkbuf_leaf_26_clk`` at (88, 115) um. The ECO gave it three
spare flip-flops, and ``spare_root_stage_0_flop`` among them lies at (139,
129) um, 45.0 um from the nearest register of the leaf and 65.8 um from its
buffer. The leaf spanned 31.1 um before. Its slew doubled at TT and nearly
doubled at SS, where it reaches 59.0 ps, just under the 60 ps to which the
tree was built at the slow corner. SS has no sign-off limit.

.. list-table:: Strip: leaves with new sinks, slew in ps
   :header-rows: 1

   * - Net
     - Sinks 1.0, 1.1
     - New sinks
     - TT 1.0
     - TT 1.1
     - SS 1.0
     - SS 1.1
   * - ``clknet_leaf_26_clk``
     - 16, 19
     - ``spare_root_stage_0``, ``spare_top_stage_0``, ``_3``
     - 23.9
     - 47.8
     - 31.8
     - 59.0
   * - ``clknet_leaf_63_clk``
     - 16, 21
     - ``spare_axi_0``, ``spare_middle_stage_2``, ``spare_result_stage_0``,
       ``spare_top_stage_5``, ``spare_update_0``
     - 22.1
     - 38.6
     - 28.4
     - 50.0
   * - ``clknet_leaf_36_clk``
     - 20, 24
     - ``spare_leaf_stage_0``, ``spare_maint_0``, ``spare_middle_stage_0``,
       ``_1``
     - 22.7
     - 29.4
     - 30.6
     - 39.5
   * - ``clknet_leaf_32_clk``
     - 14, 16
     - ``spare_top_stage_1``, ``_2``
     - 20.7
     - 24.8
     - 27.0
     - 32.1
   * - ``clknet_0__08078_`` (gate ``u_maint.u_gate_log``)
     - 15, 24
     - ``log_tag[0]`` to ``[7]``, ``log_update``
     - 13.4
     - 24.5
     - 18.6
     - 33.1
   * - ``clknet_leaf_93_clk``
     - 2, 9
     - ``lkp_err_tag[1]`` to ``[7]``
     - 14.2
     - 22.1
     - 17.7
     - 25.9
   * - ``clknet_leaf_92_clk``
     - 18, 21
     - ``spare_leaf_stage_1``, ``spare_middle_stage_3``, ``spare_update_1``
     - 16.6
     - 20.4
     - 21.9
     - 26.7
   * - ``clknet_leaf_33_clk``
     - 6, 7
     - ``spare_top_stage_4``
     - 16.3
     - 17.5
     - 21.1
     - 22.9
   * - ``clknet_leaf_85_clk``
     - 9, 11
     - ``spare_update_2``, ``_6``
     - 10.1
     - 14.0
     - 13.9
     - 19.1
   * - ``clknet_leaf_82_clk``
     - 7, 9
     - ``spare_update_5``, ``lkp_err_tag[0]``
     - 9.0
     - 10.7
     - 12.4
     - 14.7
   * - ``clknet_leaf_95_clk``
     - 2, 5
     - ``spare_leaf_stage_2``, ``spare_update_3``, ``_4``
     - 5.4
     - 9.5
     - 7.7
     - 12.9

Spare flip-flops are named by their group here (``_flop`` left off), and
the new registers without their unit. Every leaf but the log's is an
ungated ``clk`` leaf.

Base
----

The base's worst pin did not take a new sink. ``clknet_0__08131_``, behind
the update unit's clock gate ``u_update.u_gate_position``, kept its pins and
its route, which is the same in both DEFs, but its extracted wire
capacitance rose from 13.6 to 15.0 fF, most likely by coupling to new wires
beside it. Of the leaves that took new sinks, two rose by more than 6 ps at
TT. Five of the eight tag copies (``lkp_err_tag[2]`` and ``[4]`` to ``[7]``)
sit at about (225, 207) um near the north edge, 75 um from the nearest
register of ``clknet_leaf_85_clk``, and the log's gate leaf took nine
flip-flops as in the strip.

.. list-table:: Base: leaves with new sinks, slew in ps
   :header-rows: 1

   * - Net
     - Sinks 1.0, 1.1
     - New sinks
     - TT 1.0
     - TT 1.1
     - SS 1.0
     - SS 1.1
   * - ``clknet_0__08078_`` (gate ``u_maint.u_gate_log``)
     - 15, 24
     - ``log_tag[0]`` to ``[7]``, ``log_update``
     - 12.7
     - 25.9
     - 17.7
     - 34.7
   * - ``clknet_leaf_85_clk``
     - 6, 12
     - ``lkp_err_tag[2]`` to ``[7]``
     - 7.2
     - 25.9
     - 10.0
     - 30.7
   * - ``clknet_leaf_64_clk``
     - 20, 21
     - ``spare_middle_stage_1``
     - 19.5
     - 20.0
     - 25.9
     - 26.6
   * - ``clknet_leaf_97_clk``
     - 12, 14
     - ``spare_update_1``, ``_2``
     - 14.1
     - 19.8
     - 18.9
     - 26.0
   * - ``clknet_leaf_98_clk``
     - 4, 7
     - ``spare_leaf_stage_2``, ``spare_update_6``, ``lkp_err_tag[1]``
     - 13.5
     - 18.9
     - 18.4
     - 24.8
   * - ``clknet_leaf_95_clk``
     - 14, 15
     - ``spare_update_5``
     - 15.7
     - 16.9
     - 20.9
     - 22.6
   * - ``clknet_leaf_29_clk``
     - 10, 11
     - ``spare_top_stage_2``
     - 15.6
     - 16.6
     - 20.1
     - 21.8
   * - ``clknet_leaf_81_clk``
     - 21, 22
     - ``spare_update_0``
     - 14.8
     - 15.8
     - 20.2
     - 21.5
   * - ``clknet_leaf_26_clk``
     - 6, 7
     - ``spare_top_stage_3``
     - 13.7
     - 15.5
     - 18.1
     - 20.6
   * - ``clknet_leaf_25_clk``
     - 9, 10
     - ``spare_top_stage_1``
     - 14.3
     - 15.4
     - 19.2
     - 20.6
   * - ``clknet_leaf_90_clk``
     - 3, 4
     - ``spare_update_3``
     - 13.5
     - 14.9
     - 17.9
     - 19.7
   * - ``clknet_leaf_30_clk``
     - 5, 7
     - ``spare_top_stage_0``, ``_4``
     - 13.6
     - 14.8
     - 18.4
     - 20.2
   * - ``clknet_leaf_50_clk``
     - 21, 22
     - ``spare_top_stage_5``
     - 14.3
     - 14.8
     - 19.4
     - 20.2
   * - ``clknet_leaf_84_clk``
     - 21, 22
     - ``spare_result_stage_0``
     - 14.5
     - 14.7
     - 19.7
     - 20.1
   * - ``clknet_leaf_72_clk``
     - 20, 21
     - ``spare_maint_0``
     - 13.6
     - 14.5
     - 18.5
     - 19.6
   * - ``clknet_leaf_69_clk``
     - 20, 21
     - ``spare_leaf_stage_0``
     - 13.9
     - 14.3
     - 19.0
     - 19.5
   * - ``clknet_leaf_58_clk``
     - 19, 20
     - ``spare_middle_stage_2``
     - 13.9
     - 14.2
     - 18.9
     - 19.2
   * - ``clknet_leaf_75_clk``
     - 18, 19
     - ``spare_axi_0``
     - 13.4
     - 14.1
     - 18.2
     - 19.2
   * - ``clknet_leaf_36_clk``
     - 14, 15
     - ``spare_root_stage_0``
     - 13.4
     - 14.0
     - 17.7
     - 18.5
   * - ``clknet_leaf_42_clk``
     - 15, 16
     - ``spare_middle_stage_0``
     - 13.3
     - 13.7
     - 17.7
     - 18.5
   * - ``clknet_leaf_86_clk``
     - 10, 11
     - ``spare_middle_stage_3``
     - 10.5
     - 11.2
     - 14.4
     - 15.3
   * - ``clknet_leaf_91_clk``
     - 2, 3
     - ``spare_leaf_stage_1``
     - 6.8
     - 8.5
     - 9.6
     - 11.6
   * - ``clknet_leaf_103_clk``
     - 3, 4
     - ``lkp_err_tag[0]``
     - 7.3
     - 7.8
     - 10.1
     - 10.8

A less loaded leaf in reach
---------------------------

The ECO gave each new sink the nearest leaf of its origin that had room,
never the least loaded one. For the sinks that set the high slews, no less
loaded leaf was in reach:

* ``spare_root_stage_0_flop`` (strip, the 49.7 ps pin). Within 60 um lie
  29 ungated ``clk`` leaves, and 27 of them already had 24 sinks. The one
  other leaf with room at the start, ``clknet_leaf_36_clk``, had 20 sinks,
  lay 59.5 um away, farther than ``clknet_leaf_26_clk`` (16 sinks,
  45.0 um), and was full by the time the ECO reached this flip-flop.
* ``spare_axi_0_flop``, ``spare_middle_stage_2_flop`` and
  ``spare_top_stage_5_flop`` (strip, ``clknet_leaf_63_clk``, 37 to 51 um
  from its registers). Of the 33 to 37 ungated leaves within 60 um of each,
  31 to 35 were full at the start. The only other one with room,
  ``clknet_leaf_36_clk`` (20 sinks), lay farther from ``spare_axi_0_flop``
  (52.8 um against 43.5 um), and had been filled to 24 by four spare
  flip-flops before the ECO reached the other two, which lie 18 and 12 um
  from it. The spare flip-flops in the middle of the strip therefore had
  only these two leaves to take.
* ``u_maint.log_tag[*]`` and ``u_maint.log_update`` (both outlines).
  ``clknet_0__08078_`` is the only leaf behind their clock gate, and it now
  has 24 sinks, the fanout limit.
* ``lkp_err_tag[2]`` and ``[4]`` to ``[7]`` (base). No ungated leaf has a
  register within 60 um of them, so none at all was in reach, and the
  nearest with room lay 75 um away.

Less loaded leaves were in reach of several other sinks, but those sinks
lie close to the leaf that they took, so their own wires are short. In the
strip ``spare_top_stage_0_flop`` and ``spare_top_stage_3_flop`` lie 2 to
4 um from ``clknet_leaf_26_clk``, and ``clknet_leaf_29_clk`` (13 sinks,
19.2 ps at TT) lay 13 to 17 um away. ``spare_result_stage_0_flop`` had
leaves of 4 to 11 sinks at 47 to 60 um, against 1.5 um to
``clknet_leaf_63_clk``. In the base ``spare_update_2_flop`` took
``clknet_leaf_97_clk`` (12 sinks at the start, 21.2 um), with
``clknet_leaf_99_clk`` (5 sinks) at 24.2 um. For each sink the reports list
every leaf with room in reach and count the full ones.

Not checked
-----------

* The slew that a sink would give on another leaf was not computed: no
  sink was moved in a trial, because release 1.2 keeps the tree.
* The router's figures were not made to match the sign-off's extraction.
  They lie 1.9 and 3.9 ps under its TT figures at the same pins, and the SS
  figures have no sign-off counterpart. FF was not run.
* ``shift`` was not timed on its own. It has the same tree and pins, and
  the sign-off reads the same figure in both modes.
* The cause of the higher capacitance of ``clknet_0__08131_`` in the base
  was not traced beyond its unchanged route.
* The 60 um reach is a chosen radius, and distances are between cell
  centres, not along the routed wires.
