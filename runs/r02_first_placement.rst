First placement of the base outline
===================================

The first pass of the flow (commit 306580e) placed the netlist of commit
3890246 in a core of 382.9 x 208.2 um at 43.0% utilization, with the 13
macros in the planned west-to-east order and the scan chains stitched.
Detailed placement ended at WNS -101.6 ps, TNS -226 ps, with 6 failing
endpoints.

::

  Startpoint: u_update.position[0]
  Endpoint: u_result_stage.u_sram1.u_macro
                               -101.63   slack (VIOLATED)
  Startpoint: u_maint.mbus_chunk[3]
  Endpoint: u_maint.aack[11]
                                -72.40   slack (VIOLATED)

Both paths come from the RTL. The update unit drove the new result and
leaf words straight from its working registers through the stages' parity
trees into the macros' write data, and a staging read went from the
sequencer through every stage's chunk mux and back in one cycle. Both were
moved into registers (``r03_rtl_timing.rst``).

Two floorplan changes were judged at this stage, each on one netlist with
everything else unchanged:

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Result macro R1 flush with the east core edge, east pins on M6 over
       it, the freed width given to the leaf channel
     - placed WNS -106 ps
     - placed WNS -64 ps
   * - Right top column mirrored so that its read buses meet in the middle
       of the stack
     - 73 overflowing edges at a trial global route, WNS -221 ps after it
     - 38 edges, WNS -195 ps

A trial global route of the final placement of this run (not part of the
flow) left 30 overflowing edges, nearly all on M6, at the pin edge of the A
column near the A0/A1 joint and in the top channel. No area was above 100%.
Timing after that trial route was WNS -254 ps, of which the read-back path
took 29 endpoints. A placement density of 0.5 instead of 0.6 did not help and
was not kept.
