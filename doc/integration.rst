Integration notes
=================

``lpm_slice`` is a flat hard block with 13 SRAM macros inside. It is
delivered in two outlines, ``base`` and ``strip``, which have the same logic
and the same west, north and east pins. The ports, registers and memory
words are specified in ``interface.rst``, and the design, floorplan and
budgets in ``spec.rst``.

Clocking
--------

``clk`` runs at 1.0 GHz. ``aclk`` runs at 500 MHz and must be divided from
the same source as ``clk``, so that it rises with every second rising edge
of ``clk``. The block has no synchronizer between the two domains. Every
path between them is timed as synchronous, with one core period for setup
and a hold check at the same edge, and the Liberty views hold none of these
paths, so the chip's timing of the block cannot check them. A skew between
the two pins counts against them in full: ``aclk`` early takes from the
setup of the paths into ``aclk`` registers and from the hold of the paths
out of them, ``aclk`` late from the other two. The chip's clock tree must
therefore deliver ``aclk`` to its pin no earlier and no later, against
``clk`` at its pin, than the table allows for the layout, at each corner.
Both clock pins are near the middle of the north edge.

.. list-table:: Skew between the clock pins that each layout tolerates (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - ``aclk`` early, SS
     - ``aclk`` early, FF
     - ``aclk`` late, SS
     - ``aclk`` late, FF
   * - 1.0 ``base``
     - 61.2
     - 26.0
     - 56.6
     - 12.5
   * - 1.0 ``strip``
     - 81.1
     - 30.4
     - 57.2
     - 17.5
   * - 1.1 ``base``
     - 60.7
     - 25.7
     - 57.2
     - 12.8
   * - 1.1 ``strip``
     - 80.9
     - 30.2
     - 57.5
     - 17.6
   * - 1.2 ``base``
     - 60.7
     - 25.7
     - 57.2
     - 12.8
   * - 1.2 ``strip``
     - 79.6
     - 29.8
     - 58.5
     - 17.9
   * - 1.3 ``base`` (1.25 GHz)
     - 56.0
     - 20.8
     - 70.4
     - 22.7
   * - 1.3 ``strip`` (1.25 GHz)
     - 79.8
     - 26.3
     - 78.5
     - 35.0

Each figure is the least slack of the paths between the two clocks in that
layout and corner, with the pins in phase, on the sign-off's extraction and
with the block's own margins kept (30 ps of setup and 8 ps of hold
uncertainty, 5% derates), in ``func`` (run r24, ``make
crossing-slack-releases``). Scan shift tolerates the same. A hold check
binds every figure, and the FF figures are the smaller. TT was not
measured.

The clock insertion delay of each pin, from the pin to the registers, is in
the Liberty views (``min_clock_tree_path`` and ``max_clock_tree_path``). It
differs between the two outlines, so the chip's clock tree must be balanced
again when it changes outline.

In scan shift both clock pins are driven at 100 MHz, in phase within the
same skew.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite target. Both are
active low and can be driven from any source, because each is synchronized
inside the block, on assertion and on release, by two flip-flops of its own
clock. Both clocks must run while a reset is asserted, and a reset must be
held low for at least two cycles of its own clock so that the synchronizer
samples it. At power-up both pins must be asserted, and ``rst_n`` must stay
low for at least 20 ``clk`` cycles.

Either reset can be asserted alone. A core reset drops the lookups in flight
without a result and leaves the memory contents in place. An update or
window access that has already taken its slots finishes and is answered
with its own outcome, and one that has not is answered with SLVERR and has
no effect, so software never finds a leaf half updated. An AXI reset leaves
lookups running. The edge at which each port stops and the first
edge at which it accepts a transfer again are given in ``interface.rst``
(Resets).

``scan_mode`` drives each internal reset straight from its pin. It must be
low in functional operation, as must ``scan_en``.

Port timing
-----------

The budgets below are the delays outside the block. They count from the
mean clock arrival at the block's port registers, so the block's own clock
insertion delay does not reduce them. In the delivered SDC each budget
names one register clock pin near that mean (``-reference_pin``). The chip
times the block from its Liberty views, which carry that insertion. The
minimum outside delay is 0, so an input must not change before the clock
edge at the block's port registers. Every port is budgeted with a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``key_valid``, ``key_vrf``, ``key_addr``, ``key_tag``
     - clk
     - 400 ps
     -
     - ``func``
   * - ``key_ready``
     - clk
     -
     - 350 ps
     - ``func``
   * - ``res_*``
     - clk
     -
     - 500 ps
     - ``func``
   * - ``s_axi_*``
     - aclk
     - 1.0 ns
     - 1.0 ns
     - ``func``
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk
     - 500 ps
     - 500 ps
     - ``func``
   * - ``scan_in[7]``, ``scan_out[7]``
     - aclk
     - 1.0 ns
     - 1.0 ns
     - ``func``
   * - every port but the clocks, resets and test pins
     - both, 10 ns
     - 5.0 ns
     - 5.0 ns
     - ``shift``

The reset pins are asynchronous. In ``func`` a path from ``rst_n`` or
``aresetn`` to the first flip-flop of its synchronizer may take at most
1.0 ns inside the block, and it has no hold check. ``scan_en`` and
``scan_mode`` are held by case analysis, at 0 in ``func`` and at 1 in
``shift``, where both reset pins are also held at 1 (inactive).

Pins and outlines
-----------------

The keys and ``key_ready`` are on the west edge, the results on the east
edge, the clocks, resets and AXI4-Lite on the north edge and the scan pins
on the south edge. The west and east pins lie in the upper 75% of their
edge. The pin counts of each edge are listed in ``spec.rst`` (Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 12 58 10

   * - Edge
     - Ports
     - Layer
   * - west
     - ``key_valid``, ``key_vrf``, ``key_addr``, ``key_tag``, ``key_ready``
     - M4
   * - north
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``s_axi_*``
     - M5
   * - east
     - ``res_*``
     - M6
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - M5

The ``strip`` outline gives up a strip along the south edge to the block
below. Its depth is fixed at RTL freeze at 21.870 um (at most 26 um, see
``spec.rst``, Sizes and margins). The west, north and east pins keep their
exact positions and layers in both outlines, and no west or east pin lies
in the strip. The south pins keep their order and move with the south
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Outline
     - Size
     - Origin of the LEF and GDS views
   * - ``base``
     - 395.388 x 212.490 um
     - Lower-left corner of the base outline.
   * - ``strip``
     - 395.388 x 190.620 um
     - Lower-left corner of the strip outline, 21.870 um above the base's.

Each abstract counts from its own lower-left corner, so a pin of the fixed
edges lies 21.870 um lower in the strip abstract than in the base abstract.
A chip that has placed the base at (*x*, *y*) in orientation N or FN places
the strip at (*x*, *y* + 21.870 um). In orientation S or FS the south edge
faces up, and the strip is placed at (*x*, *y*). The west, north and east
pins then lie exactly where the base had them, and the freed strip lies
along the block's south edge. ``make compare-pins-views`` compares the pins
of the two abstracts with the strip placed in this way, and ``make
compare-pins STRIP_STAGE=final`` compares the two layouts.

Loading tables
--------------

Tables are written through the AXI4-Lite registers (``interface.rst``,
Registers). Parity is generated by the block, and the parity places of the
staged data are ignored.

- Window write of memory *m*, word *a*: write every chunk of ``STAGE`` *m*,
  then write ``WINDOW`` with *m* in bits 2:0, bit 8 set and *a* in bits
  27:16. The write response comes once the word is written.
- Window read: write ``WINDOW`` with bit 8 clear, then read the chunks of
  ``STAGE`` *m*. A window read checks no parity.
- Parity injection: a window write with bit 9 set inverts every parity bit
  of the word, so that a lookup or update that reads it takes the error
  path.
- Update command: write ``ENDPOINT``, and ``RESULT`` for an INSERT, then
  write ``UPDATE`` with the leaf in bits 8:0 and bit 16 clear for INSERT or
  set for DELETE. The response is OKAY or SLVERR, and ``STATUS`` bits 10:8
  give the code. Only the results in use (0 to the leaf's count) need to
  have been written, since an update checks no other result's parity.
- Errors: read ``ERRLOG`` and ``ERRCOUNT``, and write ``ERRCLEAR`` to clear
  both.

From release 1.2 the register map is that of release 1.1 with two
meanings added. An INSERT whose ``RESULT`` bits 17:16 are 3 (the reserved
kind) writes nothing and ends with SLVERR and code 6 in ``STATUS`` bits
10:8, after its eight slots; a parity error still gives code 4 ahead of it.
A lookup that selects a result half of kind 3 returns a drop with
``res_error`` high and is logged in ``ERRLOG`` and ``ERRCOUNT`` as a parity
error of that result word (memory 4). No register, field or port is added.
Software must therefore write result kinds 0 to 2 only, through ``RESULT``
and through the window alike. Releases 1.0 and 1.1 take kind 3 as a plain
drop and write it.

Each window write changes one whole word in one slot, and lookups see the
old or the new word by their slot. To bring in a new subtree without a mixed
state, write its results and leaves first, then its middle and top nodes,
and the root entry last. A root row holds the entries of four VRFs, so read
the row into ``STAGE`` 0 first and rewrite only the chunk that holds the
entry. A change inside one leaf in use should be made by an update command,
which changes the leaf and its results together for every lookup. Writing
them through the window, word by word, lets lookups see a mix.

The staging registers keep their data through both resets.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` selects shift and opens every clock gate.
``scan_mode`` bypasses the reset synchronizers, which are not on the
chains. During shift ``scan_en``, ``scan_mode`` and both reset pins are
held high, and both clocks run at 100 MHz in phase, within the skew of
Clocking.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Chains
     - Clock
     - Flip-flops
     - ``scan_out``
   * - 0
     - ``clk``
     - 739
     - The bit shifted in 739 cycles earlier, inverted.
   * - 1 to 6
     - ``clk``
     - 740 each
     - The bit shifted in 740 cycles earlier, true.
   * - 7
     - ``aclk``
     - 186
     - The bit shifted in 186 cycles earlier, true.

These are the chains of release 1.1, which adds the 17 flip-flops of the
change and 24 spare flip-flops to the core chains. In release 1.0 chains 0
to 6 hold 734 flip-flops each, and every chain output is true. The lengths
are the same in both outlines, but each layout is stitched by
placement, so the order of the flip-flops along a chain differs between
them. The ASAP7 scan flip-flop has only an inverted output, so each
flip-flop inverts the bit that it passes on, and the flip-flop at position
*k* from ``scan_in`` (counting from 1) captures the bit inverted *k* - 1
times. The patterns must take the position of each flip-flop from the
chain order of the delivered netlist of the outline under test.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's straps on M8 and M9,
1.6 um wide. The table gives their centre lines, counted from the origin of
each outline's views.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - ``VSS``
     - ``VDD``
     - Extent
   * - M9, both outlines
     - *x* = 6.16 um + *k* x 21.6 um, 18 straps
     - *x* = 9.36 um + *k* x 21.6 um, 18 straps
     - 2.151 um inside the north and south edges
   * - M8, ``base``
     - *y* = 6.16 um + *k* x 21.6 um, 10 straps
     - *y* = 9.36 um + *k* x 21.6 um, 10 straps
     - *x* from 2.16 um to 393.23 um
   * - M8, ``strip``
     - *y* = 5.89 um + *k* x 21.6 um, 9 straps
     - *y* = 9.09 um + *k* x 21.6 um, 9 straps
     - *x* from 2.16 um to 393.23 um

The M9 straps keep their *x* positions in both outlines. Placed as above,
21.870 um higher, the strip's M8 straps lie on the second to tenth M8
straps of the base, so a chip grid laid for the base meets either outline.
Signals inside the block use M1 to M7, and the LEF abstract blocks every
layer from M1 to M9 over the whole outline, apart from the pins, so the chip
routes no signal over the block and joins its supply on the M8 and M9 pins.

The block's own static IR drop is held within 3% of the supply on each
rail, measured from these pins, with each 256x256 and 2048x39 macro
counted at 3 mW and each smaller macro at 1.5 mW. The chip's drop up to the
pins comes on top of it, so the chip's grid must keep its own drop at the
block's pins within the chip's total budget less the block's 3%.

Spare cells
-----------

Release 1.1 adds 24 groups of spare cells for metal-only fixes, the same
groups with the same names in both outlines. Each group ``spare_<unit>_<n>``
holds one scan flip-flop (``_flop``, SDFHx1), a NAND2 (``_nand``), a NOR2
(``_nor``), an inverter (``_inverter``), an AO22 (``_mux``), an AOI21
(``_aoi``) and a tie-low cell (``_tie``) that holds every input of the
group. The flip-flops are clocked by ``clk`` and sit on the core scan
chains. A fix reconnects the cells in metal, and must take a spare
flip-flop off its chain with the chain table updated, or leave it there.

Spare cells by clock domain and unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are shared among the units in proportion to their flip-flops and
placed among each unit's registers. Every group holds the same seven cells
(SDFHx1, NAND2x1, NOR2x1, INVx1, AO22x1, AOI21x1 and TIELOx1), and every
spare flip-flop is clocked by ``clk`` through a leaf of the clock tree with
no clock gate on the way. All 24 spare flip-flops therefore serve the
ungated ``clk`` domain. No spare flip-flop is clocked by ``aclk`` or by a
gated clock, so a metal-only fix can add a register only to ungated ``clk``
logic. A fix in the AXI4-Lite target can use the gates of a group, but a
register in the ``aclk`` domain needs a new cell or a clock pin moved onto
an ``aclk`` leaf, and either changes the frozen layout.

.. list-table:: Spare groups of each unit
   :header-rows: 1
   :widths: 40 16 44

   * - Unit
     - Clock of its flip-flops
     - Groups
   * - AXI4-Lite target (``u_axi``)
     - ``aclk``
     - ``spare_axi_0``
   * - Input and root stage (``u_root_stage``)
     - ``clk``
     - ``spare_root_stage_0``
   * - Top compare stage (``u_top_stage``)
     - ``clk``
     - ``spare_top_stage_0`` to ``_5``
   * - Middle compare stage (``u_middle_stage``)
     - ``clk``
     - ``spare_middle_stage_0`` to ``_3``
   * - Leaf compare stage (``u_leaf_stage``)
     - ``clk``
     - ``spare_leaf_stage_0`` to ``_2``
   * - Result stage (``u_result_stage``)
     - ``clk``
     - ``spare_result_stage_0``
   * - Leaf update unit (``u_update``)
     - ``clk``
     - ``spare_update_0`` to ``_6``
   * - Maintenance sequencer (``u_maint``)
     - ``clk``
     - ``spare_maint_0``

The table below gives each group's place, as the centre of its cells in
the coordinates of the layout (the strip keeps the base's coordinates, and
its die starts at *y* = 21.87 um), the clock leaf of its flip-flop and the
number of ``aclk`` flip-flops among all flip-flops within 20 um of that
centre, counted as the sum of the distances in *x* and *y*. The groups were
placed and numbered on each layout by itself, so a group keeps its unit in
both outlines but not always its place. Five groups lie 52 to 75 um apart
in the two outlines (``spare_leaf_stage_1``, ``spare_leaf_stage_2``,
``spare_middle_stage_3``, ``spare_top_stage_2`` and ``spare_top_stage_3``),
and the others within 24 um.

.. list-table:: Spare groups of release 1.1
   :header-rows: 1
   :widths: 22 13 13 30 22

   * - Group
     - ``base`` (um)
     - ``strip`` (um)
     - Flip-flop's ``clk`` leaf, ``base`` and ``strip``
     - ``aclk`` flip-flops within 20 um, ``base`` and ``strip``
   * - ``spare_axi_0``
     - 200.9, 159.7
     - 200.1, 151.6
     - ``clknet_leaf_75_clk``, ``clknet_leaf_63_clk``
     - 19 of 37, 46 of 74
   * - ``spare_root_stage_0``
     - 138.8, 129.9
     - 141.1, 129.2
     - ``clknet_leaf_36_clk``, ``clknet_leaf_26_clk``
     - 0, 0
   * - ``spare_top_stage_0``
     - 82.3, 144.7
     - 83.6, 132.4
     - ``clknet_leaf_30_clk``, ``clknet_leaf_26_clk``
     - 0, 0
   * - ``spare_top_stage_1``
     - 87.1, 91.0
     - 87.3, 88.2
     - ``clknet_leaf_25_clk``, ``clknet_leaf_32_clk``
     - 0, 0
   * - ``spare_top_stage_2``
     - 86.8, 124.1
     - 88.2, 72.4
     - ``clknet_leaf_29_clk``, ``clknet_leaf_32_clk``
     - 0, 0
   * - ``spare_top_stage_3``
     - 87.4, 70.5
     - 90.2, 119.3
     - ``clknet_leaf_26_clk``, ``clknet_leaf_26_clk``
     - 0, 0
   * - ``spare_top_stage_4``
     - 93.6, 139.5
     - 92.4, 145.0
     - ``clknet_leaf_30_clk``, ``clknet_leaf_33_clk``
     - 0, 0
   * - ``spare_top_stage_5``
     - 177.2, 119.1
     - 181.8, 120.6
     - ``clknet_leaf_50_clk``, ``clknet_leaf_63_clk``
     - 0, 0
   * - ``spare_middle_stage_0``
     - 179.6, 104.8
     - 181.9, 88.6
     - ``clknet_leaf_42_clk``, ``clknet_leaf_36_clk``
     - 0, 0
   * - ``spare_middle_stage_1``
     - 183.2, 85.3
     - 182.7, 106.4
     - ``clknet_leaf_64_clk``, ``clknet_leaf_36_clk``
     - 0, 0
   * - ``spare_middle_stage_2``
     - 185.0, 125.7
     - 191.0, 126.2
     - ``clknet_leaf_58_clk``, ``clknet_leaf_63_clk``
     - 0, 6 of 560
   * - ``spare_middle_stage_3``
     - 265.5, 128.8
     - 287.6, 75.9
     - ``clknet_leaf_86_clk``, ``clknet_leaf_92_clk``
     - 0, 0
   * - ``spare_leaf_stage_0``
     - 186.8, 130.7
     - 185.8, 127.6
     - ``clknet_leaf_69_clk``, ``clknet_leaf_36_clk``
     - 1 of 611, 0
   * - ``spare_leaf_stage_1``
     - 275.6, 147.3
     - 273.4, 88.3
     - ``clknet_leaf_91_clk``, ``clknet_leaf_92_clk``
     - 0, 0
   * - ``spare_leaf_stage_2``
     - 276.2, 96.0
     - 276.9, 148.2
     - ``clknet_leaf_98_clk``, ``clknet_leaf_95_clk``
     - 0, 0
   * - ``spare_result_stage_0``
     - 221.3, 129.2
     - 224.9, 130.5
     - ``clknet_leaf_84_clk``, ``clknet_leaf_63_clk``
     - 26 of 183, 26 of 200
   * - ``spare_update_0``
     - 209.3, 133.5
     - 213.4, 134.3
     - ``clknet_leaf_81_clk``, ``clknet_leaf_63_clk``
     - 85 of 382, 90 of 352
   * - ``spare_update_1``
     - 270.0, 103.3
     - 274.0, 84.0
     - ``clknet_leaf_97_clk``, ``clknet_leaf_92_clk``
     - 0, 0
   * - ``spare_update_2``
     - 273.6, 85.0
     - 274.5, 105.8
     - ``clknet_leaf_97_clk``, ``clknet_leaf_85_clk``
     - 0, 0
   * - ``spare_update_3``
     - 276.5, 154.6
     - 277.7, 160.5
     - ``clknet_leaf_90_clk``, ``clknet_leaf_95_clk``
     - 0, 0
   * - ``spare_update_4``
     - 285.3, 134.6
     - 280.8, 139.6
     - ``clknet_leaf_89_clk``, ``clknet_leaf_95_clk``
     - 0, 0
   * - ``spare_update_5``
     - 287.3, 112.3
     - 287.5, 119.9
     - ``clknet_leaf_95_clk``, ``clknet_leaf_82_clk``
     - 0, 0
   * - ``spare_update_6``
     - 289.4, 93.0
     - 289.3, 96.8
     - ``clknet_leaf_98_clk``, ``clknet_leaf_85_clk``
     - 0, 0
   * - ``spare_maint_0``
     - 192.4, 133.1
     - 195.0, 133.5
     - ``clknet_leaf_72_clk``, ``clknet_leaf_36_clk``
     - 56 of 576, 62 of 486

Only ``spare_axi_0`` lies in an area where ``aclk`` flip-flops are about
half of the registers or more, and its flip-flop is clocked by ``clk``.
Between 26 and 90 of the AXI target's flip-flops also lie within 20 um of
``spare_update_0``, ``spare_maint_0`` and ``spare_result_stage_0``, whose
flip-flops are clocked by ``clk`` as well.

The leaf names are those of the final layouts of release 1.1, whose clock
trees release 1.2 keeps.

Release 1.2 uses 20 spare gates and no spare flip-flop. Its change and the
spare that each gate takes, with its place in both outlines, are in
``eco/release_1.2/spare_binding.tsv``, and run r15 gives the reasons. The
spares left for a later metal-only fix are:

.. list-table:: Spares left after release 1.2, by unit
   :header-rows: 1

   * - Unit
     - Groups
     - Flip-flops
     - NAND2
     - NOR2
     - Inverters
     - AO22
     - AOI21
   * - AXI4-Lite target
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
   * - Root stage
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - Top stage
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - Middle stage
     - 4
     - 4
     - 4
     - 3
     - 3
     - 4
     - 4
   * - Leaf stage
     - 3
     - 3
     - 2
     - 2
     - 2
     - 3
     - 3
   * - Result stage
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
   * - Update unit
     - 7
     - 7
     - 6
     - 5
     - 4
     - 7
     - 6
   * - Maintenance sequencer
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1

Hand-off views
--------------

``make views-1.1`` builds the views of both outlines of release 1.1 into
``build/release_1.1/<outline>/views`` from the ECO's final database of each
outline, and checks them. ``make views VARIANT=base`` and ``make views
VARIANT=strip`` still build release 1.0's views into
``build/<outline>/views``. They are not kept in the repository. The ports,
pins and outline of release 1.1 are those of release 1.0 (``make
pins-kept-1.1``).

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - View
     - File
     - Contents
   * - GDS
     - ``lpm_slice.gds``
     - Layout of the final database, with the kit's standard-cell layouts
       merged in. The kit has no SRAM layout, so each SRAM is an empty cell
       named after its macro, to be filled from the memory's own layout.
   * - LEF
     - ``lpm_slice.lef``
     - Abstract with the outline, every pin on its layer and an
       obstruction over the whole outline on M1 to M9 and the implant
       layers.
   * - Liberty
     - ``lpm_slice_ss.lib``, ``lpm_slice_tt.lib``, ``lpm_slice_ff.lib``
     - Timing model of the ``func`` mode at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C), in libraries named ``lpm_slice_ss``,
       ``lpm_slice_tt`` and ``lpm_slice_ff``.
   * - netlist
     - ``lpm_slice.v``
     - Routed netlist with the scan chains stitched, without tap and fill
       cells.
   * - SPEF
     - ``lpm_slice.spef``
     - Parasitics extracted from the routed layout with the kit's rules.
   * - SDC
     - ``lpm_slice_func.sdc``, ``lpm_slice_shift.sdc``
     - Constraints of each mode as applied to the final layout, with
       propagated clocks. They name register pins of the delivered netlist
       and read with it.

Each Liberty view is written in a session that has only its own corner
loaded, from the ``func`` constraints without the driving cell, with the
extracted parasitics. The arcs include the block's 5% on-chip variation and
the 10% derate on the SRAMs, so the chip must not derate the block's cell
again. The kit's SRAM views are typical only (0.7 V, 25 C) and serve at
every corner. The setup and hold arcs of ``key_valid`` and
``key_vrf[9:2]`` end at pins of the root table, and the minimum period of
``clk`` counts the SRAM paths, so these figures are estimates at every
corner. Each library says so in its ``comment`` attribute. ``scan_en`` and
``scan_mode`` have no arcs because ``func`` holds them low, and neither
have ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which the block does
not read, or ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which are always
0. Scan shift has no timing view. It is timed in the block's own sign-off.

The SDC files keep the driving cell and the loads of the budgets. The port
budgets are taken at the register nearest the mean clock arrival at SS and
FF together.

The layout of the strip outline keeps the base's coordinates, so its die
starts at *y* = 21.870 um. Its LEF and GDS views are moved down by that
much to count from the strip's own lower-left corner, and the LEF's
``FOREIGN`` offset is 0 in both outlines. The netlist and SPEF carry no
coordinates.

``make views-check`` compares the views with the final DEF of the outline:
the LEF's size, pin layers and positions, the pins of each Liberty view
against the block's ports, the corner and the estimate note of each
library, and each SDC read back into the design without a warning.

The pin comparison and the equivalence proof between the two outlines'
routed netlists are made by ``make`` and delivered with the views:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Report
   * - ``make compare-pins STRIP_STAGE=final``
     - ``build/strip/compare_pins_final.rpt``, the two layouts
   * - ``make compare-pins-views``
     - ``build/strip/views/compare_pins.rpt``, the two abstracts
   * - ``make eq-strip STRIP_STAGE=final``
     - ``build/strip/eq_base/run.log``, functional mode with the scan
       outputs taken off both netlists

The 1.25 GHz grade
------------------

Release 1.3 is a grade of the slice whose core clock runs at 1.25 GHz. It
replaces the 1.0 GHz slice in either outline with no change outside the
block: the die, every pin (position, layer and order), the supply pins and
the function at the ports are those of release 1.2. ``make
views-1250`` builds its views into ``build/1250/<outline>/views`` and
checks them as above, compares the two abstracts' fixed edges, and
compares each abstract's size and pins with release 1.2's (``make
lef-kept-1250``).

Port timing
~~~~~~~~~~~

The delays outside the block are those of the 1.0 GHz line. Only the
periods, the scan chain ends and the reset pins' bound change.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``key_valid``, ``key_vrf``, ``key_addr``, ``key_tag``
     - clk, 0.8 ns
     - 400 ps
     -
     - ``func``
   * - ``key_ready``
     - clk, 0.8 ns
     -
     - 350 ps
     - ``func``
   * - ``res_*``
     - clk, 0.8 ns
     -
     - 500 ps
     - ``func``
   * - ``s_axi_*``
     - aclk, 1.6 ns
     - 1.0 ns
     - 1.0 ns
     - ``func``
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk, 0.8 ns
     - 400 ps
     - 400 ps
     - ``func``
   * - ``scan_in[7]``, ``scan_out[7]``
     - aclk, 1.6 ns
     - 800 ps
     - 800 ps
     - ``func``
   * - every port but the clocks, resets and test pins
     - both, 10 ns
     - 5.0 ns
     - 5.0 ns
     - ``shift``

``aclk`` is divided by two from the core clock's source and rises with
``clk``, within the skew that Clocking gives for the grade's layouts. In
``func`` a path from ``rst_n`` or ``aresetn`` to the first
flip-flop of its synchronizer may take at most 800 ps inside the block.

Liberty views
~~~~~~~~~~~~~

The views are written as for the 1.0 GHz line, one corner a session, from
``constraints/func_1250.sdc`` without the driving cell, and carry the same
estimate note for their SRAM arcs. They are libraries ``lpm_slice_ss``,
``lpm_slice_tt`` and ``lpm_slice_ff`` in the files ``lpm_slice_ss.lib``,
``lpm_slice_tt.lib`` and ``lpm_slice_ff.lib``, so a chip that takes the
grade reads them in place of release 1.2's. The block's clock gates are
the kit's LVT gate in the grade's netlists, where release 1.2 has the RVT
gate. Supplies, power pins and the GDS's cell names are unchanged.

Spare cells by clock domain and unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's spare cells are placed with the design, 25 groups of a scan
flip-flop, NAND2, NOR2, inverter, AO22, AOI21 and a tie cell (the design's
most common cell of each kind: ``SDFHx1``, ``NAND2x1``, ``NOR2x1``,
``INVx1``, ``AO22x1`` and ``AOI21x1`` in RVT, ``TIELOx1`` in LVT). Every
input is tied low, most of them to a tie cell of their own that repair put
beside them. The same groups, with the same names, stand in both
outlines.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Unit
     - Groups
     - Flip-flop's clock
     - Names
   * - AXI4-Lite target
     - 1
     - ``aclk``, chain 7
     - ``spare_axi_0_*``
   * - Root stage
     - 1
     - ``clk``
     - ``spare_root_stage_0_*``
   * - Top stage
     - 6
     - ``clk``
     - ``spare_top_stage_0_*`` to ``_5_*``
   * - Middle stage
     - 4
     - ``clk``
     - ``spare_middle_stage_0_*`` to ``_3_*``
   * - Leaf stage
     - 3
     - ``clk``
     - ``spare_leaf_stage_0_*`` to ``_2_*``
   * - Result stage
     - 2
     - ``clk``
     - ``spare_result_stage_0_*``, and ``spare_result_stage_east_*``
       beside the east port registers
   * - Maintenance sequencer
     - 1
     - ``clk``
     - ``spare_maint_0_*``
   * - Update unit
     - 7
     - ``clk``
     - ``spare_update_0_*`` to ``_6_*``

Each spare flip-flop is clocked ahead of its unit's clock gates and loads
in every cycle, so a change that uses it in place of a gated register must
hold its data through a feedback mux. Every spare flip-flop is on a scan chain of its clock, and the
grade's chain tables are ``build/1250/<outline>/scan_chains.tsv``.
