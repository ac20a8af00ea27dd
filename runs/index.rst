Runs
====

One row for each run that decided something. Timing is setup at SS
(0.63 V, 100 C) in ``func``, with 5% derates and 30 ps of uncertainty;
before the clock tree the clocks are ideal. Hold is at FF. Area is the
standard-cell area (taps, fill and macros aside): from synthesis for a
synthesis run, of the scan netlist for a placed one, and of the routed
netlist once routed. A record of each run is linked in the first column.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 9 9 8 9 6 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``r01_first_synthesis.rst``
     - 3890246
     - synthesis
     - -56.8
     - -1,102
     - not timed
     - n/a
     - n/a
     - 3,262
   * - ``r02_first_placement.rst``
     - 306580e
     - detailed placement, trial global route
     - -101.6
     - -226
     - not timed
     - 30 edges (trial)
     - n/a
     - 3,575
   * - ``r03_rtl_timing.rst``
     - 0ce16a2
     - detailed placement
     - +14.2
     - 0
     - not timed
     - not routed
     - n/a
     - 4,289
   * - ``r04_first_route.rst``
     - 0f45b30
     - routed, GDS
     - +104.7
     - 0
     - +2.8
     - none
     - 0
     - 4,998
   * - ``r05_signoff.rst``, base
     - 4abea98
     - signed off
     - +39.4
     - 0
     - +5.3
     - none
     - 0
     - 5,076
   * - ``r05_signoff.rst``, strip
     - 4abea98
     - signed off
     - +112.5
     - 0
     - +1.4
     - none
     - 0
     - 5,075
   * - ``r06_reset_and_parity.rst``, base
     - 64cc220
     - routed, ECO, GDS
     - +114.0
     - 0
     - +7.7
     - none
     - 0
     - 5,311
   * - ``r06_reset_and_parity.rst``, strip
     - 64cc220
     - routed, ECO, GDS
     - +97.2
     - 0
     - +3.3
     - none
     - 0
     - 5,191
   * - ``r07_release.rst``, base
     - 4882aac
     - signed off
     - +105.1
     - 0
     - +5.6
     - none
     - 0
     - 5,183
   * - ``r07_release.rst``, strip
     - 4882aac
     - signed off
     - +113.8
     - 0
     - +4.2
     - none
     - 0
     - 5,080
   * - ``r08_closure.rst``, base
     - 6b9b612
     - routed, ECO, GDS; timing signed
     - +91.3
     - 0
     - +10.7
     - none
     - not run
     - 5,188.9
   * - ``r08_closure.rst``, strip
     - 6b9b612
     - routed, ECO, GDS; timing signed
     - +107.6
     - 0
     - +10.5
     - none
     - not run
     - 5,116.3
   * - ``r09_drc_draws.rst``, base
     - dd7ec3a
     - DRC draws on the r10 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 5,188.9
   * - ``r09_drc_draws.rst``, strip
     - dd7ec3a
     - DRC draws on the r10 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 5,116.3
   * - ``r10_release.rst``, base
     - dd7ec3a
     - signed off, release 1.0
     - +91.3
     - 0
     - +10.7
     - none
     - 0
     - 5,188.9
   * - ``r10_release.rst``, strip
     - dd7ec3a
     - signed off, release 1.0
     - +107.6
     - 0
     - +10.5
     - none
     - 0
     - 5,116.3
   * - ``r11_eco.rst``, base
     - 93741c8
     - release 1.1 ECO, signed off in the working checkout
     - +91.2
     - 0
     - +10.7
     - none
     - 0
     - 5,217.1
   * - ``r11_eco.rst``, strip
     - 93741c8
     - release 1.1 ECO, signed off in the working checkout
     - +109.2
     - 0
     - +10.5
     - none
     - 0
     - 5,145.7
   * - ``r12_drc_draws_1_1.rst``
     - 93741c8
     - DRC draws of both 1.1 layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``r13_release_1_1.rst``, base
     - f2d057a
     - signed off, release 1.1
     - +91.2
     - 0
     - +10.7
     - none
     - 0
     - 5,217.1
   * - ``r13_release_1_1.rst``, strip
     - f2d057a
     - signed off, release 1.1
     - +109.2
     - 0
     - +10.5
     - none
     - 0
     - 5,145.7
   * - ``r14_spare_clock_leaves.rst``
     - 34fda4a
     - clock leaves of the 1.1 new and spare flops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r15_metal_eco.rst``, base
     - b760f52
     - 1.2 metal-only ECO, sign-off in development: all but ``record`` passed
     - +52.0
     - 0
     - +10.7
     - none
     - 0
     - 5,217.1
   * - ``r15_metal_eco.rst``, strip
     - b760f52
     - 1.2 metal-only ECO, sign-off in development: all but ``record`` passed
     - +74.0
     - 0
     - +10.3
     - none
     - 0
     - 5,145.7
   * - ``r16_drc_draws_1_2.rst``
     - b760f52
     - DRC draws of both 1.2 layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``r17_release_1_2.rst``, base
     - c8e67cc
     - signed off, release 1.2
     - +52.0
     - 0
     - +10.7
     - none
     - 0
     - 5,217.1
   * - ``r17_release_1_2.rst``, strip
     - c8e67cc
     - signed off, release 1.2
     - +74.0
     - 0
     - +10.3
     - none
     - 0
     - 5,145.7
   * - ``r18_drc_draws_1_2_more.rst``
     - c8e67cc
     - further DRC draws of both 1.2 layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``r19_grade_start.rst``, base
     - 67095aa
     - 1.25 GHz grade with the 1.0 GHz flow, routed, ECO stage; whole sign-off as a check of the flow (stopped before ``drc`` and ``mutants``)
     - +6.7
     - 0
     - +9.8
     - none
     - not run
     - 5,428.4
   * - ``r19_grade_start.rst``, strip
     - 67095aa
     - 1.25 GHz grade with the 1.0 GHz flow, routed, ECO stage (router's extraction)
     - +2.3
     - 0
     - +4.8
     - none
     - not run
     - 5,219.8
   * - ``r20_grade_closure.rst``, base
     - 2354b6f
     - 1.25 GHz grade, clock gates in LVT, setup margin and hold buffer swaps; whole sign-off in development
     - +20.2
     - 0
     - +11.6
     - none
     - 0
     - 5,237.7
   * - ``r20_grade_closure.rst``, strip
     - 2354b6f
     - 1.25 GHz grade, clock gates in LVT, setup margin and hold buffer swaps; whole sign-off in development
     - +16.5
     - 0
     - +11.8
     - none
     - 0
     - 5,400.5
   * - ``r21_release_1_3.rst``, base
     - 99d844e
     - signed off, release 1.3 (1.25 GHz grade)
     - +20.2
     - 0
     - +11.6
     - none
     - 0
     - 5,237.8
   * - ``r21_release_1_3.rst``, strip
     - 99d844e
     - signed off, release 1.3 (1.25 GHz grade)
     - +16.5
     - 0
     - +11.8
     - none
     - 0
     - 5,400.5
   * - ``r22_derivative_first_pass.rst``
     - cfb565a
     - 16k derivative, routed, ECO stage, GDS
     - +104.2
     - 0
     - +12.1
     - none
     - 0
     - 6,023.7
   * - ``r23_derivative_signoff.rst``
     - f717ec2
     - 16k derivative, signed off (first whole run), RTL freeze
     - +107.2
     - 0
     - +6.6
     - none
     - 0
     - 6,023.7
   * - ``r24_clock_pin_skew.rst``
     - e3d2fa3
     - clock pin skew tolerated by the eight released layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
