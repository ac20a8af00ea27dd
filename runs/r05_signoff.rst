Sign-off of both outlines
=========================

Both outlines were built from the frozen netlist (commit 0ce16a2) with the
flow of commit 4abea98 and signed off with a whole run each, with
``--record``. Both end in SIGNOFF PASS, 28 checks passed, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels and faults not
applicable.

::

  PASS  slack        36 of 36 items passed, 1912 s
  PASS  clocks       16 of 16 items passed, 2454 s
  PASS  ir           2 of 2 items passed, 2943 s
  PASS  routing      5 of 5 items passed, 3380 s
  PASS  drc          3 of 3 items passed, 4072 s
          note: the deck ran on 176 of the die's 880 windows; --seed draws others
          note: 73186 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF PASS lpm_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  SIGNOFF PASS lpm_slice-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - base
     - strip
   * - setup slack, func, SS / TT / FF (ps)
     - +39.4 / +228.0 / +295.3
     - +112.5 / +281.6 / +334.9
   * - hold slack, func, SS / TT / FF (ps)
     - +20.2 / +12.3 / +5.3
     - +23.7 / +16.1 / +1.4
   * - setup / hold slack, shift, SS / FF (ps)
     - +4,509 / +5.3
     - +4,555 / +2.3
   * - clock skew, port register spread from the mean (ps)
     - 29.0, 16.3
     - 43.5, 29.9
   * - clock slew at TT (ps, limit 60)
     - 32.9
     - 29.2
   * - placed cells, cell area (um2)
     - 33,259, 5,075.8
     - 33,394, 5,074.6
   * - utilization
     - 44.0%
     - 49.1%
   * - core (um)
     - 390.9 x 208.2
     - 390.9 x 186.3
   * - power on the workload (mW), of which SRAMs
     - 77.2, 69.5
     - 77.2, 69.5
   * - static IR drop, worst rail
     - 1.24% (8.7 mV)
     - 0.88% (6.2 mV)
   * - router violations, wire length (um)
     - 0, 444,861
     - 0, 450,897

Utilization is 43.0% and 48.0% for the frozen scan netlist in the two
cores; the clock trees, hold buffers and repair add about 1 point in each.
Hold repair to a 10 ps margin (``hold_margin`` in ``flow/settings/cts.tcl``),
up from the 5 ps of ``r04_first_route.rst``, brought the base outline's hold
at FF from +0.9 ps to +5.3 ps by the sign-off's extraction, and its setup
slack at SS from +104.7 ps to +20.4 ps by the router's own extraction
(+39.4 ps by the sign-off's). The strip outline, which had missed hold by
1.7 ps at FF in the router's timing, now holds.

The project's own checks ran on the same layouts (``make own-checks``):
all 16 scan shifts pass through the eight chains of each outline (730 or
731 flops on each ``clk`` chain, 186 on the ``aclk`` chain), the floorplan
and scan check passes on both final DEFs, SLVT is 1.1% (base) and 2.4%
(strip) of the cells, no control output is unknown after either reset in
the RTL, the synthesized or the placed netlist, the west, north and east
pins of the strip match the base in shape and layer and the south pins keep
their order, and the two routed netlists are proved equal in functional
mode.

One own check misses. The clock report of the strip outline puts
``res_tag[7]`` 31.3 ps before the mean ``clk`` arrival at SS, against the
project's window of 30 ps; the sign-off's bar for a 1 ns clock is 50 ps,
and its own extraction gives 29.9 ps. The strip's tree has 43.5 ps of
register skew against 29.0 ps in the base, because its register band below
the macros is 22 um shallower and the results registers sit at the far end
of it. The item stands in ``signoff/pending``; a clock-pin delay on the
early result registers as an ECO on the routed database is the planned fix,
and it was not run.

The DRC deck covers a fifth of the die's 10 um windows, as the sign-off
draws them, and the SRAMs are black boxes with their LEF pins in DRC and
LVS, since the kit ships no layout for them. All SRAM timing and power
figures rest on typical-only views and are estimates.
