Core resets during maintenance, parity of unused results
========================================================

Three cases were raised against the plan after the first sign-off (DR-9 to
DR-11 in ``doc/design_review.rst``). Directed tests were written for each from
the settled specification and run first on the RTL of commit f9312cf:

::

  core_reset  BENCH FAIL (122 errors)
    INSERT 60000000 on leaf 7, 2-cycle core reset acting at edge 30308 after its
    last write slot: leaf and result words n=o====== (o old, n new, = both,
    x neither), expected all new, mixed
  parity      BENCH FAIL (30 errors)
    INSERT 00000019 on leaf 300: response SLVERR, expected OKAY
  axi_reset   BENCH PASS

A core reset cleared the write slots of an update that was already writing,
so the leaf was new and its result words old, with good parity. It also
lost window writes whose slot had been taken, and the AXI target answered
SLVERR at once for an access that the core was still performing. An update
checked the parity of all sixteen results of the leaf, so result halves
that had never been written refused a valid INSERT. The AXI reset case
held: the core already took no request while it saw the AXI reset.

The fix gives the maintenance sequencer, the update unit and the
maintenance fields of the pipeline registers a reset that follows the core
reset only after 16 cycles. An update decides at the end of its last write
slot, and a window access when its slot is taken; a core reset before then
abandons the access with code 5, and after it the access finishes and is
answered with its own outcome. The update checks only the result halves in
use. Two faults of the first version were found by the new tests and fixed
before the commit: the reset's answer to an idle core overwrote the code of
an access that had just finished, and the decision fell in the cycle in
which the update reported that it was done. A third was found by the
unknown-output check on the synthesized netlist: with ``aresetn`` released
before the maintenance reset, the completion toggle became unknown. The
mark of an operation that outlives an AXI reset is now set by that reset
alone.

All nine runs pass on 6 seeds and 3 start states, and the unknown-output
check passes on the RTL, the synthesized and the placed netlist. The RTL is
frozen again at 64cc220, and the flow of bd32162, which adds the ECO stage,
was run on both outlines. The strip depth derived from the new netlist is
unchanged at 81 rows (48.01%).

.. list-table:: Layouts before and after; router's extraction, setup at SS, hold at FF
   :header-rows: 1

   * - Figure
     - base, 4abea98
     - base, 64cc220
     - strip, 4abea98
     - strip, 64cc220
   * - standard cells at synthesis
     - 24,972
     - 25,456
     - 24,972
     - 25,456
   * - setup WNS (ps)
     - +20.4
     - +114.0
     - +109.9
     - +97.2
   * - hold WNS (ps)
     - not recorded
     - +7.7
     - +3.8
     - +3.3
   * - global route overflow, router violations
     - none, 0
     - none, 0
     - none, 0
     - none, 0
   * - clk skew at SS, worst port register (ps)
     - not recorded, 17.4
     - 19.7, -10.7
     - 46.2, -31.3
     - 22.0, -9.4
   * - ECO edits
     - not run
     - none
     - not run
     - none

The new clock trees are tighter, so the ECO stage found no port register
beyond its 25 ps aim and no timing miss on either outline, and left both
layouts as routed. On the strip layout of 4abea98 the same stage gave each
of the four early result registers its own clock buffer and moved the worst
port register from -31.3 ps to -19.3 ps at SS, with 6 nets routed again and
no router violation; that layout is no longer built. The figures of
4abea98 are from ``r05_signoff.rst``, the router's reports of that run and
the project's clock report; the router's hold and the clock skew of that
base layout were not kept.
