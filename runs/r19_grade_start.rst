1.25 GHz grade: the starting point
==================================

The grade's sources (the 1.2 RTL, named by ``design_1250.json``) were
synthesized at 0.8 ns with the grade's functional constraints and placed in
both released outlines, with the die, the core and every pin taken from the
release 1.2 layouts (``flow/outline/``) and the spare groups put in at
placement. The flow was that of the 1.0 GHz line at commit 67095aa, with no
setting changed for the grade. Both outlines were then taken on through the
clock tree, routing and the ECO stage, to see where the 1.0 GHz flow ends
at the new period. These layouts are the "before" of run r20.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 sources at 1.0 ns
     - 1.2 sources at 0.8 ns
   * - Cells
     - 25,080
     - 26,594
   * - Cell area (um2)
     - 3,923.2
     - 4,050.3
   * - RVT, LVT, SLVT
     - 96.6%, 2.6%, 0.8%
     - 89.1%, 8.9%, 2.0%
   * - Flip-flops, clock gates
     - 5,345, 101
     - 5,345, 101
   * - Worst slack by fan-out wires (ps)
     - -94.1
     - -88.2

Synthesis chose LVT for 1,700 more cells and grew by 127 um2. Its own
estimate of the layout met 800 ps with 2 ps to spare, and its latest path
runs from the leaf stage's bank register to a comparator register
(``u_leaf_stage.ge_q[6]``).

Placement
---------

With ideal clocks and before any repair of setup, the scan netlist takes
4,439.6 um2 (4,303.2 um2 for the 1.0 netlist), which puts the floorplan at
43.2% (base) and 48.2% (strip). Worst setup path of each group of the
plan's budgets at SS:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Group
     - base (ps)
     - strip (ps)
     - worst path (strip)
   * - SRAM read to register
     - +38.4
     - +0.8
     - root table read to ``u_root_stage.pass_out``
   * - leaf SRAM read to leaf parity register
     - +42.9
     - +34.8
     - ``u_sram_b1`` to ``u_leaf_stage.error_q``
   * - into SRAM
     - -26.9
     - -42.6
     - ``u_top_stage.ge_q`` to the middle SRAM's address
   * - update status (``upd_wen``, ``aack``)
     - +44.0
     - +91.3
     - ``u_maint.command_register`` to ``aack[34]``
   * - redirect
     - +152.2
     - +128.8
     - ``u_leaf_stage.word_out`` to ``key_ready_q``
   * - key port to root table
     - +147.2
     - +150.3
     - ``key_valid`` to the root table's enable
   * - ``key_ready``
     - +77.1
     - -13.8
     - core reset synchronizer to ``key_ready``
   * - result ports
     - +22.0
     - -63.8
     - ``res_tag[3]`` register to its pin
   * - AXI4-Lite in, out
     - +352.2, +275.8
     - +352.6, +280.3
     -
   * - all
     - -54.8
     - -152.8
     - ``u_middle_stage.addr_out[24]`` to ``u_leaf_stage.ge_q[11]``

The worst strip path is the middle stage's key register driving the leaf
comparators through a weak scan flop (235 ps of slew) and three buffers, a
load that repair after the tree sizes away. The plan's estimate of the
leaf parity path (-108.7 ps, from the 1.0 GHz slack less 200 ps) did not
come about: at placement it keeps +42.9 and +34.8 ps, because synthesis at
0.8 ns put its parity tree into LVT.

Global routing of the repaired placement had no overflow on either
outline. The tightest area lies in the leaf channel (base at 250.8, 135.7
um; strip at 230.3, 129.0 um), at 120% of what detailed routing can fill,
and 1.1% of the die is above 100%.

Through the ECO stage
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Router's extraction, ps
     - base setup SS
     - base hold FF
     - strip setup SS
     - strip hold FF
   * - after repair on global routes
     - +2.2
     - +10.1
     - +9.0
     - +1.1
   * - final, after the ECO stage
     - +3.0
     - +12.1
     - +2.3
     - +4.8

In both outlines the worst setup path after routing is the key port to the
root table's address (+3.0 and +2.3 ps), where placement had left +147
ps. The redirect keeps +135.1 and +123.4 ps, the leaf parity path +28.1
and +47.5 ps, and the update status +54.5 and +50.2 ps. The strip's three
lowest hold ends (4.8, 7.7 and 11.3 ps) are the root table's address pins
on the same paths, and three rounds of the ECO stage did not lift them.

The base layout was signed off in a whole run as a check of the flow's
figures: setup +6.7 ps at SS and hold +9.8 ps at FF, the hold again at the
root table's address (``key_vrf[7]``). The sign-off reads FF hold 2.4 ps
lower than the router there, more than the 1.4 ps on which the ECO stage's
12 ps aim rests.

Diagnosis
---------

The key port's budget counts from the mean clock arrival at the registers,
and the root table's inputs need 50 ps of hold. On the base, the root
table's clock pin lies 53 ps before the mean at SS and 28 ps after it at
FF. Most registers sit behind RVT clock gates, which are 2.3 times slower
at SS than at FF, while the LVT buffers of the tree are 1.8 times, so the
tree, balanced at SS, leaves the gated registers early at FF against the
SRAMs. The key paths therefore need about 86 ps of data delay at FF for
hold, and get 267 ps at SS for setup. Hold repair filled the paths with
four or five BUFx2 (about 28 ps at SS and 11 ps at FF each), which took
the 147 ps of placement down to 3 ps. The plan's 370 ps inside the block
is met, but with a window of 20 to 40 ps between setup at SS and hold at
FF on each address bit, narrower in the strip than one hold buffer.
