RTL changes for placed timing
=============================

Starting from the first placement (``r02_first_placement.rst``), the RTL was
changed in rounds, each from the worst paths of a fresh synthesis and
placement of the base outline. Latency (10 and 19 cycles), the slot rule and
every port-visible behaviour stayed as specified, and all nine bench runs
passed after each round. The rounds ended in commit 0ce16a2.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Worst path before
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Cells
   * - 0
     - none
     - update words into the result macro, -101.6
     - -101.6
     - -226
     - 6
     - 20,959
   * - 1
     - update words and parity registered before the write slots; staging
       read registered beside each stage
     - read-back, -72.4
     - +4.9
     - 0
     - 0
     - 22,923
   * - 2
     - window-write parity registered beside the staging register;
       comparator merged as a tree of four-bit compares
     - top compare bit 25, +4.9
     - -10.5
     - -22.6
     - 4
     - 24,777
   * - 3
     - own address copy for the leaf comparators; registered bank select
     - middle stage to leaf compare, -10.5
     - -10.7
     - -10.7
     - 1
     - 24,722
   * - 4
     - leaf parity checked in each bank before the bank mux
     - bank select to leaf parity, -10.7
     - -45.4
     - -280.5
     - 10
     - 25,333
   * - 5
     - carry select on the middle address
     - top count plus base to the middle address, -45.4
     - +14.2
     - 0
     - 0
     - 24,972

Round 4 shows the noise of placement at this margin: the middle address path
moved from +53 ps to -45 ps between rounds 3 and 4 with no change in its
logic. The remaining worst paths at round 5 are the middle address (+14.2 ps,
ten full-adder cells in the position count), ``key_vrf`` to the root table
address (+16.4 ps, the input budget) and the result half select ahead of its
parity (+25.8 ps). The margin rests on placement estimates alone; no global
route was run in this round.

The cells added by these changes are mostly registers: 772 for the update
words, 160 for the read-back, 32 for the address copy and 32 for parity.
