First routed base outline
=========================

The clock tree, routing and GDS stages were added to the flow and run on the
netlist of commit 0ce16a2 in the base outline. The whole flow from the
floorplan to the GDS takes about 3.5 minutes on 8 threads: placement 15 s,
clock tree and its repair 36 s, routing with its repair and extraction 50 s,
the GDS merge 41 s. Global routing ends without overflow, although 1.2% of the
die lies above what detailed routing can fill, at the A column's pin edge near
the A0/A1 joint. Detailed routing ends with no violation.

.. list-table:: Base outline, ``func``; setup at SS, hold at FF
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - clock tree built, before repair
     - -17.4
     - -48
     - -20.5
     - 29,171
     - 43.5%
   * - clock tree repaired
     - +11.2
     - 0
     - +5.1
     - 31,946
     - 43.8%
   * - global route
     - -1.6
     - -2
     - -2.1
     - 31,946
     - 43.8%
   * - global route repaired
     - +81.4
     - 0
     - +5.2
     - 32,030
     - 43.9%
   * - routed, extracted
     - +104.7
     - 0
     - +2.8
     - 32,030
     - 43.9%

In ``shift`` the routed layout holds by +2.6 ps at FF. On the routed layout
the registers of ``clk`` arrive within 28.3 ps of each other at SS (245 to
273 ps, mean 262.5 ps) and 18.4 ps at FF, and those of ``aclk`` within 6.5
and 7.7 ps. Every port register lies within 17.3 ps of its clock's mean
arrival, and every SRAM clock pin within 12 ps of it.

Clock tree
----------

The first tree took the SRAM clock pins off the clock net and joined each to
the nearest leaf of the register tree once the tree was built. Both results
SRAMs have their clock pin at the north end of a channel that holds almost no
register, and came out 84 to 95 ps late at SS, with a register skew of 66 to
76 ps (on the netlist of ``r02_first_placement.rst``). Left on the net under
the skew bound of 30 ps, each SRAM gets a leaf buffer of its own on a branch
of the register tree, and all 13 lie within -12 to +9 ps of the registers'
mean. This is kept.

``aclk`` has 188 sinks against 5,116 on ``clk``, so its tree ended about
95 ps earlier. Paths from ``aclk`` registers into the core then missed hold
by up to 65 ps on some 160 endpoints. The flow now puts buffers at the
``aclk`` root until the mean arrivals meet (6 buffers, 5 ps apart).

Hold repair after the tree inserted about 4,500 buffers, nearly all on the
SRAM write data, whose hold time is 50 ps. The staging registers that drive it
sit behind clock gates and were clocked ahead of the SRAMs. One more buffer
behind each staging clock gate cut the hold buffers to about 2,950 and the
failing hold TNS at FF before repair from -7.7 ns to -3.5 ns, for 10 ps more
register skew.

Hold repair pads ends that meet the margin narrowly unless told otherwise.
At global route that took 2,069 buffers for one failing endpoint, and 49
once only missed ends were repaired.

Sign-off
--------

The first whole sign-off run on this layout (before the fixes below) failed
four checks:

::

  FAIL  structure    fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
  FAIL  electrical   fail slew/func/SS: 37 pins over; worst load_slew8157/A 0.3749 ns (at most 0.32)
  FAIL  slack        fail output_setup/shift/SS: -0.44497 ns, rst_n to key_ready
                     fail hold/shift/FF: -0.018575 ns, aresetn to u_rst_sync_axi.stage[0]$_DFF_P_/D
  ERROR record       runs/signoff.csv has no row for lpm_slice-base

The slew misses were all on the scan enable tree. Under case analysis its
nets are constant, and the router's repair leaves constant nets alone, while
sign-off holds them to the limits. The flow now leaves ``scan_en`` free in
its own sessions. ``shift`` was not repaired at all, so the flow now adds it
as a second mode for hold repair. The reset paths in ``shift`` are a matter
of constraints: the shift constraints now hold both reset pins inactive. routing, lvs, drc, ir,
clocks and the other layout checks passed, with the stacked macros 72 nm
apart: 24 nm between their M4 obstructions had left 4 router markers.

With these fixes the layout in the table above passed slack, electrical,
clocks and routing in a partial sign-off run:

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      5 of 5 items passed
  figures: setup_slack_ns=0.11239 hold_slack_ns=0.00091 clock_skew_ns=0.0286 port_skew_ns=0.0162 clock_slew_ps=35.3

Hold at FF is met by 0.9 ps in both modes, where the flow's own extraction
reads 2.8 ps against a repair margin of 5 ps. The other checks were not run
again on this layout.

