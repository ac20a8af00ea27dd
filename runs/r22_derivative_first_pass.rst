16k derivative: floorplan and first full pass
=============================================

The derivative ``lpm_slice_16k`` was taken from its synthesized netlist
through floorplan, placement, clock tree, routing, the ECO stage and GDS
(``make gds DERIVATIVE=16k``), in its one outline. The flow is that of the
released block with the derivative's own arrangement
(``flow/arrangement/lpm_slice_16k.tcl``) and the settings behind
``DERIVATIVE`` named below. The figures are those of the RTL patch of
commit f717ec2 on the flow of commit cfb565a, unless a row says otherwise.
Timing is at SS in ``func`` on the router's estimates and extraction, and
every SRAM figure rests on the kit's typical-only views, so it is an
estimate.

Outline
-------

The floorplan takes the core area for 43% from the scan netlist, the
macros and an estimate of the taps, as the released floorplan counts them,
and sets the height for a ratio of 2:1 (``outline.rpt``):

::

  die        502.848 x  253.800 um
  core       498.528 x  249.480 um  (   2.160    2.160  500.688  251.640), ratio 2.00
  cells        28162      4724.5 um2 (scan netlist)
  taps         13805       402.6 um2
  macros          19     48404.6 um2
  utilization 43.0 % of 124372.8 um2
  columns   297.540 um of macros, 200.988 um of channels

.. list-table:: Channels, west to east
   :header-rows: 1

   * - Channel
     - Width (um)
   * - root
     - 22.950
   * - top
     - 32.994
   * - middle
     - 27.972
   * - leaf pair 0
     - 37.962
   * - leaf pair 1
     - 38.178
   * - results pair 0, pair 1
     - 20.466 each

The tap estimate (11,985) falls short of the 13,805 taps that the rows get,
because the macros cut the rows into more pieces with end caps, so the
outline comes out at 43.04%. The pins keep release 1.2's edge, layer and
order along each edge, at positions scaled from its base die by 1.2718 in x
and 1.1944 in y, so ``clk`` stands at the middle of the north edge. The
middle column stands on the south edge, the leaf stacks in the middle of
the core height, and the results macros on the south edge with their
address pins south. The released floorplans (1.0 base and strip, 1.25 GHz
base) were built again after each change to a shared script and their
DEFs are unchanged byte for byte, as are the 1.25 GHz base's global and
detailed placement.

Placement
---------

The first placement, with the leaf stacks against the north edge and the
results macros against the north edge, missed setup by 964 ps in global
placement. The worst path ran from pair 1's bank select register
(``u_leaf_stage.u_pair1.bank``) through a chain of about 100 inverters that
the slew repair strung along its 512 loads, to pair 1's compare register,
which the placer had drawn into pair 0's channel beside the index stage.
Every pair register and the whole pipeline of passes gathered in the
middle of the die.

.. list-table:: Placement runs, worst setup at SS after placement
   :header-rows: 1
   :widths: 60 20

   * - Change
     - WNS (ps)
   * - first placement (global placement's own estimate)
     - -964
   * - each pair's 18 compare registers held in its channel by a region
     - -534
   * - leaf stacks in the middle of the core height
     - -575
   * - the region takes the logic of the registers' inputs too
     - -984
   * - results macros on the south edge, setup repaired at placement
     - -927
   * - regions removed after global placement
     - +79

A region in global placement is a fence: with the 18 registers alone in it
the bank muxes and comparators left the channel entirely (77 cells stayed in
it), so the region takes the registers' input cone back to registers,
macros and ports (about 2,240 cells a pair). Buffers that repairs add join
no region, and legalization moved those that fell in one by up to 117 um,
so the regions guide the global placement alone and are removed after it.
With the comparators in their channels the worst path became the pair
select ``u_leaf_stage.pair`` into the leaf staging register, over the
512-bit mux between the two pairs (-984 ps), buffered for slew alone. The
nets between the pairs, the shared staging and update registers and the
results macros run 100 to 400 um, so the derivative's placement also
repairs setup (``place_repair_setup``). A repair on the same placement
took it from -984 to +82.5 ps before the setting went in.

Global routing
--------------

Global routing of the tree's layout ends without overflow on every layer.
The tightest area lies at B1's read pins (244.0, 44.5 um), at 124% of what
detailed routing can fill, and 1.9% of the die is above 100%. Setup at SS
reads -6.7 ps on the global routes with the tree built, and +72.4 ps after
the repair on them; hold at FF -8.4 ps before and +10.0 ps after. The group
figures at global route below come from a repeat of the route stage's
global routing and repair on the same tree, which read +72.7 ps.

Full pass
---------

The first full pass (commit 5e97d39, RTL of 4c77098) ended at +117.9 ps
setup and +12.0 ps hold, with two nets of about 95 um across the band north
of the leaf stacks at 377 and 334 ps of slew against 320 ps, although the
repair on the global routes had them within the limit. The repair on the
global routes now keeps 20% of the slew limit in hand for the derivative
(``route_slew_margin``), and no data net is over its limit since. The spare
groups of the two results pairs first stood side by side above R0, beside
the results stage's only registers, and now stand in the middle of each
channel.

Detailed routing and the ECO stage left no router violation and no
antenna violation. The ECO stage gave ``res_valid`` and a results pair's
spare flip-flop (``scan_out[6]``), both 25 ps early at SS, a clock delay
each, which brought them within 2.5 and 5.8 ps of the mean.

.. list-table:: Worst setup path of each group at SS (ps)
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Group
     - placed
     - global route, repaired
     - final
     - worst path, final
   * - SRAM read to register
     - +57.6
     - +88.7
     - +109.6
     - A0 read to ``u_pair0.error_q``
   * - into SRAM
     - +94.7
     - +129.9
     - +143.2
     - middle ``ge_q`` to A1's enable
   * - leaf pair select
     - +140.6
     - +134.7
     - +175.0
     - ``u_pair0.ge_q`` to R3's address
   * - update status
     - +76.2
     - +112.6
     - +144.1
     - ``u_update.position`` to ``aack[33]``
   * - redirect
     - +142.3
     - +190.5
     - +241.3
     - R3 read to ``key_ready_q``
   * - key port to root table
     - +141.6
     - +129.9
     - +159.2
     - ``key_valid`` to the root table's enable
   * - ``key_ready``
     - +108.6
     - +178.4
     - +201.5
     - ``key_ready_q`` to its pin
   * - result ports
     - +60.2
     - +87.6
     - +161.3
     - ``res_tag[7]`` register to its pin
   * - AXI4-Lite in, out
     - +723.7, +676.5
     - +607.5, +627.1
     - +613.2, +658.2
     -
   * - all
     - +57.6
     - +72.7
     - +104.2
     - pair 1 bank select to ``u_pair1.ge_q[13]``

Hold at FF is +12.1 ps after the ECO stage, in ``func`` and ``shift``. The
routed netlist has 41,915 cells and 6,023.7 um2 of standard cells (402.6
um2 of taps aside), 44.1% with taps and macros, and the floorplan check
(``make check-floorplan DERIVATIVE=16k``) passes on the final DEF.

Pictures: ``runs/16k_placed.png``, ``runs/16k_routed.png`` and
``runs/16k_spares.png``.

Where the layout differs from the plan
---------------------------------------

- The RTL muxes the two pairs' 512-bit words into one word for the leaf
  staging register and the update unit in the SRAM read cycle, and writes
  one 512-bit word to both pairs, so two 512-bit buses cross between the
  pairs. Those registers stand north and south of the abutting B and C
  columns, not north of the middle stage.
- The results stage registers its word after a mux of all four macros, so
  no result register stands in a results channel, and the results, decode
  and output registers gather about 100 to 130 um west of the east pins.
  The result ports keep +161 ps.
- The root stage's registers stand in the top channel, not beside the root
  table. The key port keeps +159 ps.

Sign-off in part
----------------

``signoff run signoff/lpm_slice_16k.toml --only slack,electrical,clocks,ir``
ran on the final DEF of this record (MD5 ``df495beb322aacf47d3a797e42e7c374``):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  ERROR ir           the bench does not build: %Error-PINNOTFOUND:
                     build/16k/source/rtl/lpm_slice.sv:350:6: Pin not found: 'addr_out'
  figures: setup_slack_ns=0.107173 hold_slack_ns=0.006643 clock_skew_ns=0.042767
           port_skew_ns=0.0172 clock_slew_ps=31.304 clock_latency_ns=0.3738

The sign-off read FF hold 5.5 ps lower than the router (6.6 against 12.1
ps), on the path from ``scan_in[4]`` to the first flip-flop of its chain,
more than the 1.4 to 2.5 ps of the released layouts on which the ECO
stage's aim of 12 ps rests.

Not run or not checked
----------------------

The static IR drop of the grid, with 49.5 mW of SRAMs, is unchecked: the
sign-off's ir check takes its power from the workload, and the bench of the
derivative's source copy does not build at RTL f717ec2. DRC, LVS, the
function checks, power on the workload and the derivative's own checks
other than the floorplan check were not run in this record; run r23 runs
them on the same layout. A synthesis of a newer RTL patch during this work
rebuilt the layout from the floorplan on, so the figures above are those of
RTL f717ec2.
