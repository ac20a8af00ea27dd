First synthesis and the choice of TOP_KEYS
==========================================

The first synthesis of the whole RTL (commit 3890246) at the slow corner,
with the three thresholds offered and registers kept, gave 20,959 standard
cells at the planned ``TOP_KEYS`` of 31. The specification asks for the
value from 15 to 31 that comes nearest 48,000 cells, so the other end of the
range was synthesized from the same commit with ``TOP_KEYS`` set to 15.

.. list-table::
   :header-rows: 1

   * - TOP_KEYS
     - Cells
     - Area (um2)
     - Flops
     - RVT / LVT / SLVT
     - Worst slack (ps)
   * - 31
     - 20,959
     - 3,261.7
     - 4,306
     - 87.4 / 9.5 / 3.1 %
     - -56.8
   * - 15
     - 20,543
     - 3,201.4
     - 4,290
     - 92.6 / 5.7 / 1.7 %
     - -73.1

The top-level comparators are a small part of the block: 16 more keys add
about 400 cells, while the staging registers, the pipeline registers and the
update unit do not depend on ``TOP_KEYS``. Every value in the range stays far
below 48,000, so ``TOP_KEYS`` stays at 31, the value nearest the estimate.
The estimate of 48,000 cells does not hold for this RTL. No logic was added
to reach it.

Slack figures of synthesis come from ideal clocks and wires estimated by
fan-out, before any repair.
