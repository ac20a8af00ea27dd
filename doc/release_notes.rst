Release notes
=============

Release 1.0
-----------

Release 1.0 delivers ``lpm_slice`` in its two outlines, ``base`` and
``strip``, from one netlist of the RTL frozen at commit ae2aca3. The release
commit is dd7ec3a. A fresh clone of it was built from synthesis to GDS and
signed off by ``make signoff SIGNOFF_FLAGS=--record``, then by
``signoff run signoff/lpm_slice.toml --release`` on each outline, and the
hand-off views of both outlines were built from the same build. The run is
recorded in run r10, the figures in ``runs/signoff.csv``. Later commits
add records only. A first attempt from commit 270cadf was stopped when the
machine ran out of memory, and is listed in the run record.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``strip``
   * - whole sign-off, with the figures recorded
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - sign-off under the release bars
     - SIGNOFF PASS, 29 checks, figures as recorded
     - SIGNOFF PASS, 29 checks, figures as recorded
   * - setup at SS, hold at FF, worst of ``func`` and ``shift``
     - +91.3 ps, +10.7 ps
     - +107.6 ps, +10.5 ps
   * - the project's own checks
     - all pass
     - all pass

What each view contains, and how the chip places the strip outline, is in
the integration notes.

Estimates
---------

The kit's SRAM views are typical only (0.7 V, 25 C). Timing through the
SRAMs takes them at every corner with a 10% derate, and the sign-off marks
those paths as estimates. The power figure takes the SRAMs from the same
views, and the IR-drop analysis counts each 256x256 and 2048x39 macro at
3 mW and each smaller macro at 1.5 mW. The block's Liberty views carry the
same estimates, and each library says so in its ``comment`` attribute.

The kit ships no layout of its SRAMs. They are empty cells in the GDS, black
boxes in DRC and LVS that are compared at their LEF pins, and must be filled
from the memory's own layout at the chip.

DRC coverage
------------

The sign-off runs the kit's DRC deck on a fifth of the die's 10 um windows,
drawn by a seed. Four more draws were run on each outline besides the
sign-off's own (run r09):

.. list-table::
   :header-rows: 1

   * - Outline
     - Windows
     - Covered by five draws
     - Markers judged
   * - ``base``
     - 880
     - 399 (45.3%)
     - 0
   * - ``strip``
     - 800
     - 356 (44.5%)
     - 0

The markers of the 15 rules that stock blocks break too are counted and not
judged, as the sign-off does. The other windows were not checked.

Skipped, waived and open
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Mutant 95 of the sign-off's draw survives (control mutants 19 of 20
       killed, the bar is met)
     - It holds the top stage's bank enable at 1, which changes no port, and
       the sign-off's testbench must stay outside the design. ``make
       bank-check`` kills it on the RTL. It binds into the RTL's modules, so
       it does not run on the netlists.
   * - Equivalence of the netlists with the RTL, and of the two outlines
     - Both are proved in functional mode only, with ``scan_en`` and
       ``scan_mode`` at 0 and the scan outputs left out, since the chains
       are stitched after synthesis and apart in each layout. The chains
       are checked by the scan shift simulation and the scan table check.
   * - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant,
       ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not read
     - The target answers only OKAY and SLVERR, and decodes aligned 32-bit
       words only. Both are allowed in the sign-off's configuration with
       these reasons.
   * - No hold check from ``rst_n`` and ``aresetn``, and a 1.0 ns path to
       the first synchronizer stage
     - Both pins are asynchronous and enter through two-flop synchronizers
       (``func.sdc``).
   * - No Liberty view of ``shift``
     - Scan shift is timed in the block's own sign-off, at 10 ns.
   * - The LEF abstract blocks M1 to M9 over the whole outline
     - The chip routes no signal over the block and joins its supply on the
       M8 and M9 pins.
   * - No antenna check
     - The kit's LEF has no antenna rules, and the sign-off finds nothing
       to judge.

``signoff/pending`` is empty.
