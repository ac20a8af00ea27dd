Specification
=============

``lpm_slice`` finds the route of a 32-bit IPv4 destination address in one of
1,024 VRFs. It is one of 16 lookup slices of a carrier router ASIC, and the
control plane places each VRF, together with the VRFs that it leaks to, on
one slice. A lookup reads one node at each of three tree levels and one
result, so every lookup takes the same number of cycles. The block accepts
one lookup per cycle and returns its result after 10 cycles, or after 19
when the result sends the lookup to a peer VRF. It is built flat in ASAP7 at
1.0 GHz, from about 25,000 standard cells and 13 SRAM macros, in two
outlines (``base`` and ``strip``) from one netlist.

What is seen at the ports and registers is specified in ``interface.rst``.

Function
--------

A prefix covers a contiguous range of addresses. The control plane expands
the prefixes of each VRF into disjoint half-open intervals and stores each
interval as its left endpoint, with the result of the longest prefix that
covers the interval bound to that endpoint (the B-tree route lookup thesis,
chapter 2, section 2.3). A longest-prefix match then becomes a search for
the largest endpoint that is at most the address.

The endpoints of a VRF are kept sorted in a subtree of one node pool that all
VRFs share. A node holds up to ``TOP_KEYS`` keys at the top level and up to
15 keys at the middle and leaf levels, and the whole node is compared with
the address at once. The position *p* is the number of valid keys that are
at most the address. The children of a node lie next to each other, so a
node holds one child base instead of one pointer per child, and its child is
``base + p``. The thesis lists this shared pointer among its node
optimizations (section 1.4), and the shape of a 31-key top level over 15-key
levels, each node read and compared in one step, follows the lookup front
end that it describes in section 1.3.2.

The root table maps each VRF to the root of its subtree, which may be a top,
middle or leaf node, so a small VRF needs no top or middle node. A leaf
holds up to 15 endpoints, which bound 16 intervals, and leaf *n* owns
results ``16n`` to ``16n + 15``. A result is a next hop, a drop or a leak. A leak repeats the
lookup once, with the same address and tag, in the peer VRF that the result
names. The rules for lookups, results and errors are given in
``interface.rst`` (Lookup).

.. list-table:: Capacity
   :header-rows: 1

   * - Item
     - Number
   * - VRFs (four root entries a row)
     - 1,024
   * - top nodes
     - 64
   * - middle nodes
     - 256
   * - leaves, in two banks of 256
     - 512
   * - endpoints (15 a leaf)
     - 7,680
   * - results (16 a leaf)
     - 8,192

Units
-----

The compare stages share one comparator module, which compares a node's keys
with the address and masks the keys at or beyond the node's count. Every
SRAM, clock gate and reset synchronizer is reached through a wrapper module.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Unit
     - Module
     - Clock
     - Contents
   * - input and root stage
     - ``lpm_root_stage``
     - clk
     - Slot arbiter, ``key_ready`` flip-flop, key registers, root table.
   * - top stage
     - ``lpm_top_stage``
     - clk
     - Four 64x256 macros, ``TOP_KEYS`` comparators, position and middle
       address.
   * - middle stage
     - ``lpm_middle_stage``
     - clk
     - Two 256x256 macros, 15 comparators, leaf address.
   * - leaf stage
     - ``lpm_leaf_stage``
     - clk
     - Four 256x256 macros in banks A and B, bank mux, 15 comparators,
       result address.
   * - result stage
     - ``lpm_result_stage``
     - clk
     - Two 2048x39 macros, leak decision, result decode, output registers.
   * - leaf update unit
     - ``lpm_update``
     - clk
     - INSERT and DELETE, status codes, its own slot requests.
   * - maintenance sequencer
     - ``lpm_maint``
     - clk
     - Memory window, update commands, error log, maintenance bus.
   * - AXI4-Lite target
     - ``lpm_axi_target``
     - aclk
     - AXI-domain registers, request toggle.

Every stage that owns memories also holds their staging register
(``lpm_staging``). The wrappers are ``lpm_sram_256x64``, ``lpm_sram_64x256``,
``lpm_sram_256x256``, ``lpm_sram_2048x39``, ``lpm_clock_gate`` and
``lpm_reset_sync``.

Pipeline
--------

A lookup moves one stage a cycle and never stalls. Cycle 0 is the root slot,
and a key is accepted in that same cycle. ``key_vrf[9:2]`` reaches the root
table address through the slot mux, and the rest of the key is registered
beside the root table. An SRAM takes its address at the end of one cycle and
gives its word in the next.

.. list-table::
   :header-rows: 1
   :widths: 8 16 22 54

   * - Cycle
     - Stage
     - SRAM address
     - Work
   * - 0
     - root slot
     - root table
     - The slot mux takes a redirect, a maintenance slot or the key.
   * - 1
     - root read
     - top level
     - The entry is selected by ``vrf[1:0]`` and checked. Its level and node
       give the top address.
   * - 2
     - top compare
     -
     - The 1,024-bit node meets ``TOP_KEYS`` comparators. The compare vector
       is registered.
   * - 3
     - top index
     - middle level
     - Thermometer to position, plus the child base.
   * - 4
     - middle compare
     -
     - As cycle 2, with 15 comparators.
   * - 5
     - middle index
     - leaves
     - As cycle 3. Both banks are addressed at the same row.
   * - 6
     - leaf compare
     -
     - Bank mux and 15 comparators.
   * - 7
     - leaf index
     - results
     - Result ``16n + p`` selects macro ``p[1]`` and row ``4n + p[3:2]``.
       Only that macro is enabled.
   * - 8
     - result read
     -
     - The word is registered beside the macro. The leak decision is
       registered beside the root stage.
   * - 9
     - result decode
     -
     - Half select, parity and kind into the output registers at the east
       edge. A redirect takes the root slot.

``res_valid`` is high in cycle 10 and the next-hop stage takes the result at
the edge that ends it, so the latency is 10 cycles. A lookup whose root is a
middle node or a leaf passes the earlier stages without enabling their
macros, and its latency is the same.

A redirect is the second pass of a lookup, and it takes the root slot in
cycle 9 of the first pass. Its result therefore leaves 9 + 10 = 19 cycles
after the key was accepted. With *k* further stages the latencies would be
10 + *k* and 19 + 2 *k*, so up to three stages can be added within the
specification's limits of 14 and 25 cycles.

Slot rule
~~~~~~~~~

The root slot goes to a redirect, to a maintenance slot or to a key, in that
order (``interface.rst``, Slot rule). A redirect is never delayed. The
maintenance sequencer asks for a slot one cycle ahead, and the leak decision
is registered in cycle 8, so both are known a cycle before the slot. This
lets ``key_ready`` come straight from a flip-flop beside the west pins. No
slot is lost, so the throughput is one lookup per cycle less one slot for
each redirect and each maintenance slot.

Redirect
~~~~~~~~

The leak decision is taken in cycle 8 from the kind field of the raw result
word and the error flag that the lookup carries from the earlier stages. The
decision is registered beside the root stage and also feeds the
``key_ready`` flip-flop. In cycle 9 the peer VRF (``value[9:0]``), the
address and the tag return from the result registers to the root table
address. Both paths cross the block in one cycle and are its longest wires.
The parity of the result half is not known in time for the decision. It is
checked in cycle 9 and follows the second pass, which then returns a drop
with ``res_error`` high. A second pass never redirects, because a leak found
by a second pass returns a drop.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 16 40

   * - Memory
     - Macro
     - Count
     - Word
     - Arrangement
   * - root table
     - ``fakeram_256x64``
     - 1
     - 64
     - Four 16-bit root entries a row.
   * - top level
     - ``fakeram7_64x256``
     - 4
     - 1,024
     - One 256-bit column in each macro, 64 nodes.
   * - middle level
     - ``fakeram7_256x256``
     - 2
     - 512
     - Two columns, 256 nodes.
   * - leaves
     - ``fakeram7_256x256``
     - 4
     - 512
     - Bank A (A0, A1) and bank B (B0, B1), two columns each, 256 leaves a
       bank.
   * - results
     - ``fakeram7_2048x39``
     - 2
     - 39
     - Two results a word. Word ``w`` lies in macro ``w[0]`` at row
       ``w >> 1``.

The bit layouts of the root entry, the nodes and the result words, and their
parity, are given in ``interface.rst`` (Memories and words). Every column
of a node carries its own parity bit, so each macro checks its own word.
Result words ``8n`` to ``8n + 7`` belong to leaf *n* alone, four in each
results macro, so an update touches rows ``4n`` to ``4n + 3`` of both macros
and nothing else.

The SRAM Liberty views of the kit are typical-only, so every SRAM timing
figure in this document is an estimate. They are used as shipped. The kit's
simulation models of these macros OR each write into the old word, and the
64x256 model is an empty stub, so the project has its own behavioural model
of each of the four macro types. These models give the old word on
``rd_out`` in a write cycle.

Maintenance
-----------

The AXI4-Lite target runs on ``aclk`` and holds the AXI-domain registers.
Every access that needs the core goes to the maintenance sequencer on
``clk``, which owns the memory window, the update commands, the error log and
parity injection. One maintenance operation is outstanding at a time, and
the AXI response waits for it. The registers are listed in
``interface.rst`` (Registers).

A staging register sits beside each memory group (root 64 bits, top 1,024,
middle 512, leaf 512, result 39). The sequencer loads and reads it over a
32-bit maintenance bus, one 32-bit chunk at a time, so no wide bus crosses
the block. The staging registers have no reset and keep their data through
both resets, so their clock gates open only for a bus write or a window
read.

A window access takes one maintenance slot. A window write is made by the
stage of the memory, from its staging register and with generated parity,
in the same cycle of the slot in which a lookup reads that memory (root
cycle 0, top 1, middle 3, leaf 5, result 7). A lookup in an earlier slot
therefore sees the old word and one in a later slot the new word. A window
read reads the memory in the same cycle of its slot and loads the word into
the whole staging register in the next cycle. The sequencer counts an
access as finished 10 cycles after its slot.

Leaf update
-----------

An update command takes eight maintenance slots. In four read slots the
endpoint is passed as the key through the leaf comparators of leaf *n*,
which give the position, and the leaf and its eight result words are read.
In four write slots the new leaf and result words are written. The
operations, their status codes and their ordering are given in
``interface.rst`` (Update commands).

The read slots form the read window. The sequencer holds its request through
the window, so no key is accepted in it. A redirect can still take a slot of
the window, and the read slot then moves to the next slot. Let *e* be the
last read slot. The write slots are *e* + 6 to *e* + 9, the last four slots
that lie one redirect distance (9 slots) after the read window.

.. list-table:: Update timing, for the read window ending at slot *e*
   :header-rows: 1
   :widths: 24 76

   * - Cycle
     - Event
   * - read slot *j*, cycle 5 and 6
     - Leaf *n* is read and compared with the endpoint. Slot 0 returns the
       leaf word and, a cycle later, the position.
   * - read slot *j*, cycle 7 and 8
     - Row ``4n + j`` of both results macros is read (words ``8n + 2j`` and
       ``8n + 2j + 1``).
   * - *e* + 8
     - The last two result words reach the update unit.
   * - *e* + 9, *e* + 10
     - The unit checks the parity of the leaf and of the results in use and
       the command, and forms the new words.
   * - *e* + 11
     - The leaf is written (write slot *e* + 6, cycle 5).
   * - *e* + 13 to *e* + 16
     - Row ``4n + j`` of both results macros is written (write slot
       *e* + 6 + *j*, cycle 7).

Every write is made at the cycle of its slot in which a lookup in the same
slot would read that memory, so a pass sees exactly the writes of the slots
before its own. The four write slots hold no pass. A second pass follows its
first by 9 slots, so a pass in slot *e* + 6 to *e* + 9 would need a first
pass in slot *e* - 3 to *e*, and these slots lie in the read window. A pass
up to slot *e* + 5 therefore sees the whole old leaf and results, and a pass
from slot *e* + 10 the whole new ones. The first and second pass of one
lookup can fall on either side of an update, and each pass is consistent on
its own.

Only results 0 to *c* of a leaf with *c* keys are in use, and the others may
hold whatever the SRAM held at power-up. The unit therefore checks the parity
of the result halves in use only, so that a valid leaf is never refused for
a word that software has not written.

The command is decided at the end of write slot *e* + 9, when every write
slot has been taken and before the first write is made. A core reset that
takes effect before that edge abandons the command, so nothing is written. A
core reset that takes effect at that edge or later lets the writes finish,
because the maintenance sequencer, the update unit and the maintenance
fields of the pipeline registers are reset only once the core reset has
lasted 16 cycles, while the lookup fields are reset at once. A window access
is abandoned in the same way until its slot is taken. The core then answers
the access with its real outcome, and the AXI target waits for that answer
during the reset.

Parity and errors
-----------------

Parity is even and is generated for every word written, by a window write
or by an update. Each stage checks the words that it reads: the root entry
in cycle 1, the node columns in cycles 2, 4 and 6, and the result half in
cycle 9. A lookup carries an
error flag and the memory id and address of its first bad word down the
pipeline. A result with the flag set is a drop with ``res_error`` high, and
it is logged in the error log when it is presented. A first pass with the
flag set is not redirected. The result half's own parity joins the second
pass as described under Redirect. An update that finds a bad word in the
leaf or in a result in use ends with code 4, writes nothing and logs one
event. The log rules are given in
``interface.rst`` (Error log).

A window write with the inject bit set inverts every parity bit of the word
that it writes. The testbench reaches each check through it.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz. ``aclk`` runs at 500 MHz and is divided outside the
block from the source of ``clk``, and it arrives in phase with it, within
the skew between the pins that ``integration.rst`` (Clocking) allows. The
two clocks are timed together, and every path between them has one core
period.
No clock is asynchronous. A signal that crosses between the domains is held
for a whole ``aclk`` period, and each request and completion is passed as a
toggle, so that the core, whose clock rises twice in each ``aclk`` period,
never takes one request twice. Both ends of every toggle are cleared by
either reset. The two ends of the request toggle clear at different ``clk``
edges after an AXI reset, so the core also starts no request while it sees
that reset, to avoid taking a stale toggle for a new request.

Both clocks run while a reset is asserted. Each reset pin is synchronized,
assertion and release alike, by two flip-flops of its own domain. Every other
flip-flop has a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one, and port handshakes change only on clock edges. The effect
of each reset alone, edge by edge, is given in ``interface.rst`` (Resets).

- The core reset alone stops lookups and discards those in flight, and core
  accesses that reach the core complete with SLVERR and no effect. An update
  or window access that has taken its slots finishes first, so every memory
  word is written whole or not at all. The AXI-domain registers keep working,
  and memory contents are kept.
- The AXI reset alone stops the AXI target and drops the accesses that it
  holds. Lookups continue, and the core finishes the maintenance operation it
  holds without sending its completion.

Clock gating and scan
---------------------

Every register bank that has an enable is switched by a clock gate, through
the wrapper around the kit's integrated clock gate. A gate's enable includes
the reset of its domain, so a gated bank is reset like the others. The
staging registers, which have no reset, are the exception. ``scan_en`` opens
every gate.

The block has full scan in eight chains. Chains 0 to 6 hold the ``clk``
flip-flops and chain 7 (``scan_in[7]``, ``scan_out[7]``) the ``aclk``
flip-flops, so each chain has flip-flops of one clock only. The seven
core chains are balanced in length. The reset synchronizers are kept off the
chains. When ``scan_mode`` is high, each internal reset follows its pin
directly, so the tester controls the resets.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - Mode
     - Clocks
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - ``clk`` 1.0 ns, ``aclk`` 2.0 ns
     - 0
     - 0
     - Normal operation.
   * - ``shift``
     - both 10 ns (100 MHz), in phase
     - 1
     - 1
     - Scan shift through all eight chains.

Test plan
---------

The testbench drives and checks the ports alone, against the reference
model, so that its runs serve the RTL and both netlists unchanged. The clock
gate in front of the bank of each lookup stage only saves power, and a gate
that opens in a cycle with no pass for its stage changes no port. These gates
are held by a checker of their own, which ``make bank-check`` binds into the
four lookup stages of the RTL while it repeats every testbench run. A pass is
for the top stage when its root entry is valid with level 0, for the middle
stage with level 0 or 1, and for the leaf and result stages with any level
from 0 to 2. The leaf stage also serves the read slots of an update. For each
stage the checker counts the bank's clock edges, and it fails on an edge in a
cycle with no pass for the stage and on a pass without an edge. It needs the
RTL's module hierarchy, so it does not run on the netlists, and the
sign-off's mutant check, which runs the testbench alone, does not count it.

In release 1.1 the run ``+test=errlog`` checks the tag and update bit of
``ERRLOG`` for a lookup error in each memory, with tags that set and clear
every bit, for an update error before and after a lookup error, and for an
error in the first and in the second pass of a redirected lookup, each among
keys of other tags. It also moves one lookup error across the end of a
failing update, writes ``ERRCLEAR`` while a lookup error arrives in every
cycle, and asserts each reset alone in mid-traffic, including an update that
ends inside a core reset and one that the core holds through an AXI reset.
Every ``ERRLOG`` read of every run is compared with the reference model in
bits 27:19, and bits 29:19 must read 0 while nothing is logged. A lookup
event and an update event in one cycle cannot be made at the ports
(``interface.rst``, Error log), so the rule that the lookup's event wins is
not tested there.

.. list-table:: Mutants answered outside the testbench
   :header-rows: 1
   :widths: 16 30 27 27

   * - Mutant
     - Change
     - Effect at the ports
     - Test
   * - 95 of the sign-off's draw (control logic)
     - ``active`` stuck at 1 in ``lpm_top_stage`` (``rtl/lpm_top_stage.sv``,
       line 120), so the top stage's bank (``ge_q``, ``base_q`` and
       ``error_q``) is clocked in every cycle.
     - None. The bank is used only in the cycle after a top-level pass, and
       it is loaded for every such pass with or without the change.
     - ``make bank-check``. On a copy of the RTL with the change, which
       ``make bank-check-bad`` builds, the checker fails at the first clock
       edge.
   * - 92 of the sign-off's draw of the 16k derivative (control logic)
     - ``pair`` stuck at 0 in ``!pair`` in ``lpm_leaf_stage``, so leaf pair
       0's compare register is loaded for a pass to either pair.
     - None. Pair 0's register is used only for a pass whose leaf lies in
       pair 0, and it is loaded for every such pass.
     - ``make bank-check-16k``. On a copy of the derivative's RTL with the
       change, which ``make bank-check-16k-bad-pair`` builds, pair 0's
       checker fails.

Floorplan
---------

The outline is a rectangle of about 2:1, and the data flow runs from west
to east. Keys and ``key_ready`` are on the west edge and results on the
east edge. AXI4-Lite, the clocks and the resets are on the north edge, and
the scan pins on the south edge. Each
compare stage is a pair of macro columns facing one channel, which holds the
stage's comparators and registers, so that every wide word runs only from a
macro edge into the channel beside it.

.. list-table:: Macros, from west to east
   :header-rows: 1
   :widths: 14 26 26 34

   * - Stage
     - Macros
     - Pins
     - Channel
   * - root
     - root table
     - east
     - Key registers, slot arbiter, ``key_ready`` flip-flop.
   * - top
     - T0 and T1 above T2 and T3
     - west column east, east column west
     - ``TOP_KEYS`` comparators, about eight beside each macro.
   * - middle
     - M0 and M1 side by side
     - facing
     - 15 comparators.
   * - leaves
     - A0 above A1, B0 above B1
     - A east, B west
     - Bank mux and comparators, each between the two words that it
       selects from (A0 faces B0, A1 faces B1).
   * - results
     - R0 and R1
     - toward one channel
     - Result registers, decode, output registers next to the east pins.

The leaf update unit, the maintenance sequencer and the AXI target sit north
of the middle stage, because the leaf stack leaves no room above it, and
close to the AXI pins. Macro pins are on M4 along one edge of the macro, so
a macro is only mirrored or turned by 180 degrees, and its pins face east or
west. Rows narrower than 14 um beside a macro get no
tap cells, so every gap between a macro and the core edge, or between a
macro and the next macro, is either closed or at least 14 um.

.. list-table:: Pins
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``key_*``
     - 52
     - Upper 75% of the edge.
   * - east
     - ``res_*``
     - 28
     - Upper 75% of the edge.
   * - north
     - ``clk``, ``rst_n``, ``aclk``, ``aresetn``, ``s_axi_*``
     - 110
     - Clocks near the middle.
   * - south
     - ``scan_*``
     - 18
     - Order kept in the strip outline.

The west and east pins stay in the upper 75% of their edge because the strip
outline removes the bottom of the block and these pins must keep their
exact positions.

The power grid has rails on M1 and M2, straps on M5 and M6 over the core and
the macros, and straps on M8 and M9 that carry the block's supply pins. The
M5 straps cross the macros' M4 supply pins. Signals use M1 to M7. The clock
enters at the middle of the north edge. The SRAM clock pins join the
register tree, not a tree of their own, so that a macro is clocked with the
registers that it feeds.

Strip outline
~~~~~~~~~~~~~

The strip outline gives a strip along the south edge to the neighbouring
block. The strip's depth is set at RTL freeze as the depth that brings the
netlist to 48% utilization. No west or east pin lies in the strip. The
strip outline is placed and routed from the same synthesized netlist as the
base, with its own scan swap and stitching, and its netlist is proved
equivalent to the base netlist in functional mode.
Placement, routing and macros may move. The west, north and east pins keep
their exact positions and layers, and the south pins keep their order.

Timing budgets
--------------

The core period is 1,000 ps with 30 ps of setup uncertainty (8 ps for hold),
which leaves 970 ps for a path. Sign-off applies 5% derates to cells and
nets, and 10% to instances that have only a typical view, which covers every
SRAM. Port delays count from the mean clock arrival at the registers, so the
clock insertion delay cancels. The port registers must be placed at their
edges and lie within 30 ps of that mean. The estimates below are for the
slow corner (SS, 0.63 V, 100 C), and port paths include the delay outside
the block.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Path
     - Estimate (ps)
     - Margin (ps)
   * - SRAM read (218 ps typical, 10% derate), comparator, register
     - 600
     - 370
   * - compare register, position, add, address to the next SRAM
     - 530
     - 440
   * - raw result word, kind decode, flip-flop beside the root stage
     - 770
     - 200
   * - ``key_vrf`` port (400 ps outside), slot mux, root table address
     - 570
     - 400
   * - result register to root table address
     - 510
     - 460
   * - ``key_ready`` flip-flop to port, 350 ps outside
     - 460
     - 510
   * - result output flip-flop to port, 500 ps outside
     - 610
     - 360

Every margin is more than 5% of its path. The AXI4-Lite ports have 1.0 ns
outside in a 2.0 ns period, which leaves 970 ps inside the block. In
``shift`` every pin has 5.0 ns outside in the 10 ns period. At most 32% of the cells may be SLVT.

Sizes and margins
-----------------

The requirements estimated the block at about 48,000 standard cells. The
synthesized netlist at ``TOP_KEYS`` 31, the largest value, has 25,071, so
the planned size is corrected to about 25,000 standard cells, and the
sign-off's size check allows at most 50,000, twice that. No logic is added
to reach a size and no function is cut. The floorplan below was derived
from the first estimate, and the implemented floorplan gives the measured
figures.

The macro sizes come from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 6
     - 16,758.0
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - 6,224.4
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 2
     - 6,774.0
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 702.2
   * - total
     -
     - 13
     - 30,458.6

Utilization is the area of the cells, tap cells and macros over the core
area. The first estimate of the standard-cell area was 7,500 um2 (the
requirements' 48,000 cells at about 0.16 um2, taps included), so the instance area is
37,958.6 um2.

The leaf stack is 2 x 84.0 = 168 um high and sets the core height. It
reaches the north core edge, so the gap above it is closed, and the core
height is *H* = 168 + *b*, where *b* is the band of rows below the stack.
No macro lies in the south 30 um of the base core, and in the strip outline
the gap between a macro and the new south edge must be closed or at least
14 um, so *b* must be at least the strip depth *d* plus 14 um. For a base
core at 43%, keeping the width, *d* is *H* (1 - 43/48), or 0.104 *H*,
whatever the cell area. This gives *b* of at least 35.2 um and *H* of at
least 203.2 um. The plan allows a strip of up to 26 um, which leaves room
for the measured utilization to differ from 43%. Every macro's south edge
is therefore at least 26 + 14 = 40 um above the south core edge, and the
core is 40 + 168 = 208 um high, 208.17 um in whole rows of 0.27 um.

At 43% the core area is 37,958.6 / 0.43 = 88,276 um2, which at 208.17 um
high is 424.1 um wide, a ratio of 2.04. The height is fixed by the leaf
stack, and the width takes up any change of cell area. At 10,000 um2 of
cells the core would be 452.0 um wide. At 48% the core area is
37,958.6 / 0.48 = 79,080 um2, which at 424.1 um is 186.5 um high, so *d*
is about 21.7 um. The die extends 2.16 um beyond the core on every side.

.. list-table:: Leaf stack against the core height
   :header-rows: 1

   * - Outline
     - Core height (um)
     - Stack (um)
     - Gap below (um)
     - Gap above (um)
   * - base
     - 208.2
     - 40.2 to 208.2
     - 40.2
     - 0
   * - strip
     - 186.5
     - 40.2 to 208.2
     - 18.5
     - 0

Every macro keeps its place in the strip outline, with at least 18.2 um of
rows below it. A macro column taller than 208.2 - 40 - 14 = 154.2 um (the
leaf stack and the results macros) reaches the north core edge, because a
gap above it would be under 14 um. The lower 25% of the west and east edges
is 52.0 um, which keeps their pins at least 30.4 um above the strip. The
macro columns take 256.9 um of the width (root 16.7, top, middle and leaves
66.5 each, results 40.7), which leaves 167.2 um for the channels.

For static IR drop each 256x256 and 2048x39 macro counts 3 mW and each
smaller macro 1.5 mW, 31.5 mW for the 13 macros. The drop on each supply net
must stay within 3% of the supply (21 mV at the typical 0.7 V), measured
from the block's supply pins on M8 and M9.

Sizing parameter
~~~~~~~~~~~~~~~~

``TOP_KEYS`` is the number of keys in a top-level node, from 15 to 31, and
it moves the size of the block most (comparators, the top compare vector and
the position logic). It was to be set at the first synthesis to the value
whose netlist comes nearest to the requirements' estimate of about 48,000
standard cells. At 31, the largest value, the netlist has 25,071 standard
cells, so ``TOP_KEYS`` is 31 and the planned size is about 25,000 standard
cells. It does not change the macros, the word layouts or the register map.
The ``ID`` register reports it.

RTL freeze
----------

The RTL was first frozen at commit 0ce16a2. The cases DR-9 and DR-10 of the
design review changed the maintenance sequencer, the update unit, the AXI
target and the reset of the pipeline's maintenance fields, and the
sign-off's crossing check then made the scan bypass of the reset
synchronizers a net of its own. The RTL is frozen again at commit ae2aca3.
Its synthesized netlist has 25,071 standard cells (4,303.2 um2 after the
scan swap) and the 13 macros (30,458.6 um2). From it, the base core of
391.1 x 208.2 um gives 43.0% utilization, and a strip of 21.87 um (81 rows)
still brings the netlist to 48.0% in a core of 391.1 x 186.3 um. Every west
and east pin lies 73.8 um or more above the south die edge, clear of the
strip, which ends at 24.0 um. Later RTL changes need a reason from a report,
a review or a failing test, and the strip depth is derived again from the
netlist on every floorplan, which stops if it differs from the committed
depth.

Implemented floorplan
---------------------

The estimates of the plan are set against the figures measured from the
synthesis and floorplan of commit ae2aca3, for both outlines. The
standard-cell area is that of the scan netlist, before the clock tree and
timing repair. The measured netlist is less than half the estimate, so the
channels between the macro columns are narrower than planned, and the strip
depth comes out as planned because it depends on the core height alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - ``TOP_KEYS``
     - 31
     - 31
   * - standard cells
     - 48,000
     - 25,071
   * - standard-cell area
     - 7,500 um2
     - 4,303.2 um2, and 244.2 um2 of taps
   * - macro area
     - 30,458.6 um2
     - 30,458.6 um2
   * - base core
     - 424.1 x 208.2 um, 43%
     - 391.1 x 208.2 um, 43.0%
   * - strip depth
     - 21.7 um
     - 21.87 um (81 rows)
   * - strip core
     - 424.1 x 186.5 um, 48%
     - 391.1 x 186.3 um, 48.0%
   * - gap below the leaf stack (base, strip)
     - 40.2 um, 18.5 um
     - 40.0 um, 18.1 um

Release 1.1
-----------

Release 1.1 adds the tag of the lookup, or a mark for an update, to the
error log, so that the chip's fault manager can match a logged parity error
with the dropped result that it received (``interface.rst``, Error log).
Release 1.0 was already signed off, so the change is made as an ECO on the
routed 1.0 layouts of both outlines, and release 1.0 stays buildable.

Change
~~~~~~

The result stage keeps a copy of its output tag register
(``lkp_err_tag``), loaded at the same edge as ``res_tag`` and
``lkp_err_event``, so the output port keeps the load and timing that were
signed off. The copy crosses the block to the maintenance sequencer, about
200 um from the result column to the units north of the middle stage, in
one cycle. The sequencer loads ``log_tag`` and ``log_update`` with the
memory id and address of the logged event, under the same clock gate and
the same rules. The read path of ``ERRLOG`` gains bits 27:19. This adds 17
flip-flops (8 tag copies, 8 logged tag bits and the update bit).

The RTL and testbench of release 1.0 are left as they are. The change is a
pair of patches in ``eco/``, one for the RTL and one for the model,
testbench and design description, which ``make eco-source`` applies to a
copy of the sources. The copy is synthesized with the same script
(``make eco-synth``). ``make signoff`` rebuilds the 1.0 layouts first and
stops before the ECO unless their final DEFs have the MD5 sums of release
1.0's release run (``eco/release_1.0.md5``).

Netlist change
~~~~~~~~~~~~~~

No tool computes a functional patch, so the change is derived by
``eco/derive_netlist_change.py`` for each outline. The 1.1 synthesized
netlist and the routed 1.0 netlist are simulated for one cycle from their
shared leaves (ports, registers by name, macro and clock-gate outputs) with
12,288 patterns, biased bus by bus so that rare words such as a 16-bit zero
occur. A cone of a new or changed register is copied from the 1.1 netlist
up to the first net that equals a 1.0 net, and 1.0 cells that then drive
nothing are removed. A match found by simulation is only a candidate.
``make eco-netlist-eq`` applies the change to a copy of the 1.0 database
and proves the result equal to the 1.1 RTL and, register by register, to
the 1.1 synthesized netlist. ``eco-netlist-eq-bad`` shows both proofs
failing on a change in which two tag bits trade places.

The change adds 17 scan flip-flops and 37 gates in both outlines. It
removes 26 cells of the old ``ERRLOG`` read path, the same in both, and the
repair buffers that fed only them (34 in the base and 29 in the strip).

ECO stage
~~~~~~~~~

``flow/functional_eco.tcl`` starts from each outline's routed 1.0 database
and writes ``build/release_1.1/<outline>/``. The start cells are locked, so
that only new cells are legalized, and the stage fails if any start cell
has moved. In order, it applies the netlist change, adds the spare cells,
places the new cells in free sites (fillers give way), stitches the new and
spare flip-flops into the scan chains, ties the spare inputs, routes the
nets that the change touched, extracts, and repairs setup and hold in
``func`` and ``shift`` in rounds, each routed and extracted again, until
every scene keeps the flow's 10 ps hold margin after the last route. Fill
is put back last.

Each new or spare flip-flop goes into the core chain and the place in it
nearest to it, and the seven core chains stay within one flip-flop of each
other. The ECO writes a new chain table. The AXI chain is not changed.

Spare cells
~~~~~~~~~~~

The spare cells allow metal-only fixes after tapeout. A group holds one of
each of the design's common cells at its usual size and threshold: a scan
flip-flop, NAND2, NOR2, an inverter, AO22 (the kit has no 2:1 mux) and
AOI21, with a tie cell for their inputs. One group stands for each 40 x 40 um
of the strip outline's rows, 24 groups in all. Both outlines get the same
groups with the same names, so that their netlists can still be proved
equal, and the groups are shared out among the units by register count and
placed among each unit's flip-flops. Spare flip-flops are clocked by
``clk``, have D tied low, and sit on the scan chains.

Footprint bounds
~~~~~~~~~~~~~~~~

The sign-off of release 1.1 (``signoff/lpm_slice_eco.toml``) freezes the
routed 1.0 layout and bounds the ECO's footprint. The bounds were set from
the plan before the first ECO run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells moved
     - 0
     - The start cells are locked.
   * - cells added
     - 450
     - 17 flip-flops and at most 80 gates of the change, about 27 spare
       groups of 7 cells, and up to two repair buffers for each of the
       about 52 new scan hops and tag bits.
   * - cells removed
     - 60
     - The old read path of nine ``ERRLOG`` bits, up to four cells a bit,
       and the buffers behind it.
   * - nets routed again
     - 1,000
     - About 450 nets that the change, the spares, the stitching and the
       repair touch, and as many again for neighbours that the router may
       move to clear its own rule violations.

Release 1.2
-----------

Release 1.2 refuses result kind 3, which is reserved, and reports it. The
control plane never writes kind 3, so a half that reads 3 is either a half
with two flipped bits, whose parity still holds, or a table written wrongly
through the window. Releases 1.0 and 1.1 return such a half as a plain drop
with ``res_error`` low, and their INSERT writes it. Release 1.1 is signed
off and its base layers are taken as frozen, so the change is a metal-only
ECO on the routed 1.1 layouts of both outlines, made from the spare cells
that release 1.1 put in. Releases 1.0 and 1.1 stay as they are and stay
buildable, and ``make signoff`` builds all three in order and signs off
1.2. The 1.0 and 1.1 sign-offs keep their own targets.

Behaviour at the ports
~~~~~~~~~~~~~~~~~~~~~~

A pass that selects a result half of kind 3 is handled as if that half had
failed its parity check. The lookup returns a drop with ``res_error`` high,
and the error log takes it as a parity error of the result word (memory id
4, the word address, the lookup's tag and update bit 0), with ``more`` and
``ERRCOUNT`` as for any other event. This holds for the second pass of a
redirected lookup as well. A first pass that selects kind 3 is not a leak,
so it is the lookup's only pass. The half that the lookup does not select
never counts.

An INSERT whose ``RESULT`` bits 17:16 are 3 writes nothing and ends with the
new status code 6 and SLVERR, after its eight slots as before. A parity
error still ends it with code 4 and is logged, and code 6 comes before codes
1 and 2. DELETE, window reads and window writes are unchanged, so the window
can still write kind 3, and a lookup that then selects it reports it. No
port and no other register changes. The rules at the ports are given in the
Interface manual (Lookup, Update commands and Error log).

RTL change
~~~~~~~~~~

The decode stage of the result stage (cycle 9) already forms the selected
half from the registered word, for its parity tree and its next-hop test.
Kind 3 is decoded there from half bits 17:16 and joins the half's parity
error (``half_bad``), so it reaches ``res_error`` and ``lkp_err_event`` on
the path of a parity error, and the log takes the result word's memory id
and address as it does for one. The error path gains an AND of the two kind
bits and an OR beside the 19-input parity tree. The next-hop test is left as
it is, because a half of kind 3 never has kind 1. In the 1.1 netlist the
selected kind bits are already nets of the decode stage, so the change needs
no half select of its own.

No register is added. The registered word (``word_q``) is clocked by the
result stage's gated clock, and every spare flip-flop is clocked by plain
``clk``, so a flag registered beside the word could not be proved equal to
the RTL, and moving a spare's clock pin to the gated clock would change the
frozen clock tree. The raw kind of cycle 8 is not used either. It feeds the
leak decision, whose flip-flop beside the root stage is reached over the
design's longest wires, and a metal-only change cannot upsize a cell to win
time back there. The leak decision, the redirect path and the parity that
follows a redirect (``redirect_error``) are therefore untouched. A
redirected first pass has kind 2 in its selected half, so ``redirect_error``
never has to carry kind 3.

In the update unit, code 6 is one more branch of the status priority, after
the parity check and the DELETE branch and ahead of the full-leaf and
duplicate tests. A nonzero code already suppresses the writes, so nothing
else changes. ``STATUS`` and the completion already carry three bits of
code.

The RTL change is one patch in ``eco/release_1.2/``, and the testbench and
reference model change is a second one there. ``make eco12-source`` applies
both on top of the two 1.1 patches to a copy of the frozen sources
(``build/release_1.2/source``), and ``make eco12-synth`` synthesizes the
copy with the same script.

Metal-only ECO
~~~~~~~~~~~~~~

The start is each outline's 1.1 final database, rebuilt from committed
files. Make rebuilds release 1.0 and checks its final DEFs against the MD5
sums of release 1.0's release run, applies the 1.1 ECO and checks those DEFs
against the sums of release 1.1's release run, and stops before the 1.2 ECO
on any difference.

The netlist change is derived from the 1.2 RTL by a scripted step (``make
eco12-change``). The 1.2 RTL is synthesized, and signature simulation from
the registers finds the registers whose next state changes: ``res_error``
and ``lkp_err_event`` in the result stage, ``upd_wen`` in the update unit
and ``aack[34:32]`` (the completion code) in the maintenance sequencer. Each
keeps its old data net, and the change joins it at the last gate, as
``old | T`` where the register only gains ones and ``old & ~T`` where it
only loses them. T is a product of existing nets, chosen greedily from the
signatures so that it covers every changed state and no unchanged one, and
only from nets that the 1.2 netlist also builds that register's data from.
Registers changed by one event share its product where it fits (the three
code bits of an INSERT of kind 3), since a product fitted to one register's
few changed states can hold nets that only happen to match the patterns. The
late paths of the 1.1 netlist so gain one or two gates instead of a copied
cone. Only nets with the same name and function in both routed 1.1
netlists serve, so both outlines take the same change. The patterns never
make a DELETE find its endpoint (a 32-bit match), so the status registers
are told that the change never acts in a DELETE, which the specification
gives. Random patterns also missed a rare state once (an INSERT of kind 3
into a full leaf whose results all pass parity), so 2,048 batches of
patterns are used, and the proof below is the judge.

The products are mapped by synthesis onto the spare kinds alone (NAND2,
NOR2, the inverter, AO22 and AOI21), for the least area. Each gate is bound
to a spare instance by place, the same instance in both outlines, so that
their netlists can still be proved equal. The cost of a spare is the wire
to the nearest pin of each existing net and to the other ends of each new
net, in both outlines, with long wires and the late nets weighted more.
The mapped change and its binding are written to ``eco/release_1.2/`` and
make compares them with the committed copy. ``make eco12-change-eq`` proves
the change, applied to a copy of each 1.1 database, against the 1.2 RTL
before any layout work, and ``make eco12-change-eq-bad`` shows that a spare
input moved to another net is not passed. The result stage owns one of the
24 groups and the update unit seven, and a gate may take a spare of a
neighbouring unit where timing allows. The spares used per unit are given
in the run record.

No cell is added, removed, moved or resized, and the fill stays. The inputs
of a used spare leave its tie cell. The change as planned needs no
flip-flop. A spare flip-flop that is used all the same keeps its place on
its chain, and only its D and Q are reconnected, so the chain table does not
change. Cells that the change leaves without a load stay in place. Only the
changed nets are routed again, and every other net keeps its route. In the
1.1 ECO the router rerouted about twice as many nets as the stage had
cleared, so the wiring of every other net is held while the changed nets
are routed. An antenna violation on a changed net can only be mended by its
routing, because a diode would be an added cell.

Setup and hold are then repaired with spare cells and routing alone, in
``func`` and ``shift``, until every scene keeps the ECO stage's 12 ps hold
target (the flow's 10 ps margin, and 2 ps for the sign-off's lower reading)
after the last route. After the 1.1 ECO the 20 lowest hold ends at FF lay
between 12.08 and 12.43 ps in both outlines on the router's extraction, so a
small change can already push an end below the target. A miss that spares
and routing cannot mend is listed with its figure and is not chased further.
The run record gives setup at SS on the redirect endpoints and on
``res_error`` and ``lkp_err_event`` before and after the ECO, the 20 lowest
hold ends at FF before and after, the spares used per unit, and the metal
and via layers whose shapes changed.

Sign-off
~~~~~~~~

The sign-off of release 1.2 (``signoff/lpm_slice_1.2.toml``) includes the
locked limits unchanged. Its ``design`` is the 1.2 RTL and its
``files.synth`` the resynthesized 1.2 RTL. Its ``[frozen]`` table has the
1.1 final database as start and keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``base_layers`` and ``clock_tree``, with no exception. The two
1.2 routed netlists are proved equal, and their fixed edges are compared
with each other and with the 1.1 start.

The sign-off's DRC draws favour dense windows, so further draws are run on
both 1.2 layouts until every window with a changed wire or a used spare is
covered. A window that no draw reaches is named as unchecked in the run
record and the release notes. No other check of the DRC results is made.

.. list-table:: Footprint bounds of release 1.2, set before the first ECO run
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells added, removed, moved and resized
     - 0 each
     - A metal-only change.
   * - nets routed again
     - 80
     - The mapped change touches 66 nets: 29 new nets between spare gates
       and registers, 21 existing nets that gain a spare input, the 5
       former data nets of the six rewired registers, and the tie nets of
       the 11 spare groups in use. The other 14 leave room for repair by
       routing. Every other net keeps its route.

Tests
~~~~~

The cases below are added to the testbench of release 1.2 and run on the 1.2
RTL and on both 1.2 netlists. Every result is checked against the reference
model of release 1.2, and ``ERRLOG``, ``ERRCOUNT`` and ``STATUS`` are read
and compared after each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Expected
   * - Kind 3 in a first pass
     - A drop with ``res_error`` high, ``res_redirected`` low and a latency
       of 10 cycles. ``ERRLOG`` holds memory id 4, the word address, the tag
       and update bit 0, and ``ERRCOUNT`` counts one.
   * - Kind 3 in the second pass of a redirected lookup
     - A drop with ``res_error`` and ``res_redirected`` high after 19
       cycles, logged with the lookup's own tag and the second pass's word
       address.
   * - Kind 3 in the half that the lookup does not select
     - The selected half's result, unchanged. Nothing is logged or counted.
   * - Kind 3 with a parity error in the same half
     - One drop with ``res_error`` high, and one event.
   * - Kind 3 in results back to back at full rate, among other keys
     - One result per key. The first event is logged, ``more`` is set, and
       ``ERRCOUNT`` counts every event.
   * - INSERT of kind 3 into a leaf with room
     - Code 6 and SLVERR after eight slots. The leaf and its results read
       back unchanged, and nothing is logged.
   * - INSERT of kind 3 into a full leaf
     - Code 6, not 1.
   * - INSERT of kind 3 of an endpoint that the leaf holds
     - Code 6, not 2.
   * - INSERT of kind 3 into a leaf with a parity error
     - Code 4, logged as an update event.
   * - DELETE with a ``RESULT`` of kind 3
     - As in release 1.1, code 0 or 3.
   * - Window write of kind 3, then a lookup of that result
     - The write completes with OKAY, and the lookup reports the half as in
       the first case.
   * - Core reset during a refused INSERT
     - Code 5 when the reset acts before the command is decided, code 6
       after. Nothing is written in either case, and the log stays clear.

Release 1.3: the 1.25 GHz grade
-------------------------------

The router ASIC gains a grade whose core clock runs at 1.25 GHz. The slice
is built for it from the sources of release 1.2 and replaces the 1.0 GHz
slice in either outline with no change outside the block, so its function,
its ports and its latencies in cycles are those of release 1.2. The
neighbouring blocks keep their port timing, so the block keeps its port
budgets in picoseconds and the time inside it shrinks. Only the
implementation changes. Releases 1.0 to 1.2 stay as they are and stay
buildable, and ``make signoff`` builds and signs off release 1.2 and the
grade.

Clocks
~~~~~~

``clk`` has a period of 0.8 ns and ``aclk`` of 1.6 ns in ``func``.
``aclk`` is still divided by two from the core source outside the block and
rises with ``clk``. Timing is at SS, 0.63 V, 100 C, with 30 ps of setup and
8 ps of hold uncertainty, 5% derates and 10% on the SRAMs' typical-only
views, as in the 1.0 GHz line. Scan shift runs both clocks at 10 ns, with
the constraints of the 1.0 GHz line (``constraints/shift.sdc``). The
grade's functional constraints are ``constraints/func_1250.sdc``. They
differ from the 1.0 GHz line's in the two periods, the bound on the reset
pins (one core period, 800 ps) and the scan chain ends, which are timed
with half of their own clock's period outside (400 and 800 ps).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. The time
inside the block is the period less the delay outside and the 30 ps of
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Port
     - Outside (ps)
     - Inside at 1.0 GHz (ps)
     - Inside at 1.25 GHz (ps)
     - Period (ns)
   * - keys in
     - 400
     - 570
     - 370
     - 0.8
   * - ``key_ready`` out
     - 350
     - 620
     - 420
     - 0.8
   * - results out
     - 500
     - 470
     - 270
     - 0.8
   * - AXI4-Lite in and out
     - 1,000
     - 970
     - 570
     - 1.6

The port registers keep their places at their edges and lie within 30 ps
of the mean arrival, as before.

Path budgets
~~~~~~~~~~~~

Every path loses 200 ps against its 1.0 GHz slack. An SRAM read leaves 800 -
30 - 240 - 25 = 505 ps for logic and wire before a register's setup, where
the worst 1.0 GHz path used about 620 ps, so the SRAM read paths need about
18% less delay. In the kit's SS tables a NAND2 is about 20% faster in LVT
and 33% faster in SLVT, and a change of threshold keeps the footprint. The
table gives the worst path of each group at SS on the router's extraction:
the 1.0 GHz slack less 200 ps, and the grade's first layouts (run r19,
the 1.0 GHz flow unchanged) and its final ones (run r20).

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 12 12 12

   * - Group
     - 1.0 GHz less 200 ps
     - r19 base
     - r19 strip
     - r20 base
     - r20 strip
   * - leaf SRAM read to leaf parity register
     - -108.7
     - +28.1
     - +47.5
     - +46.7
     - +28.5
   * - update status (``upd_wen``, ``aack[32]``)
     - -63.8, -38.3
     - +54.5
     - +50.2
     - +60.4
     - +45.4
   * - key port to root table address
     - (370 ps inside)
     - +3.0
     - +2.3
     - +16.7
     - +13.2
   * - redirect
     - +30.8, +61.5
     - +135.1
     - +123.4
     - +118.2
     - +117.3
   * - result ports
     -
     - +46.3
     - +53.7
     - +76.8
     - +44.7

Synthesis at 0.8 ns moved the leaf parity tree and the redirect decode
into LVT, so neither path came close. The path that decides the grade is
the key port into the root table. The root table's address pins need 50 ps
of hold, and the key port's minimum delay is 0 ps from the mean arrival,
so the data path needs about 86 ps at FF for hold and gets at most 267 ps
at SS for setup, with the root table's clock pin 53 ps before the mean at
SS and 28 ps after it at FF in run r19. One BUFx2 takes about 28 ps at SS
and gives 11.5 ps at FF, and the window between the two checks on each
address bit is 20 to 40 ps, so hold buffers alone close it in steps that
are too coarse.

Implementation
~~~~~~~~~~~~~~

The levers used, in the order in which the flow applies them:

- Synthesis runs at the grade's periods with LVT and SLVT free. Repair
  changes threshold before size. SLVT stays under 32% of the cells
  (4.2% in the base and 5.2% in the strip, run r20).
- The clock-tree stage gives the 101 clock gates the LVT master of the same
  footprint before the tree is built. The RVT gates are 2.3 times slower at
  SS than at FF against 1.8 times for the LVT tree, so a tree balanced at
  SS left the gated registers, most of the design, about 28 ps early at FF
  against the SRAMs. With the swap the root table's clock pin lies within 5
  ps of the mean at both corners.
- Repair keeps 10 ps of setup in hand, and the ECO stage takes a setup slack
  under that margin as a miss.
- On a path under the setup margin, the ECO stage gives single hold buffers
  the next faster threshold while the hold through the buffer keeps its aim
  at FF in both modes.
- The ECO stage aims at 14 ps of hold at FF, 4 ps over the flow's margin,
  because the sign-off read 2.4 ps less than the router at the root table's
  pins on the first layout.

No macro was moved and no RTL was changed. No clock skew is built on
purpose: the tree is balanced under its 30 ps bound, and the ECO stage's
delays for port registers that lie too early were needed in neither
outline.

Outline and area
~~~~~~~~~~~~~~~~

Each outline keeps release 1.2's die, core and every pin exactly, in
position, layer and order. The die and the pins of both released layouts
are committed as ``flow/outline/base.def`` and ``flow/outline/strip.def``
(``make grade-outline`` writes them from the released DEFs), and the
floorplan takes its core width, its strip and its pins from them, never
from the cell area. ``make grade-outline-check`` compares them with the
rebuilt 1.2 layouts in every ``make signoff``. The macros keep the places
that the floorplan script gives them in this die, which are those of the
1.0 GHz line.

The floorplan check allows 2 points over the utilization target, so the
cells and taps may take up to 45% of the base's core (6,175 um2) and 50% of
the strip's (5,969 um2). Release 1.2 routes at 44.1% and 49.2%, which left
about 730 and 580 um2 for growth. The grade routes at 44.1% (5,481.9 um2
with taps) and 49.5% (5,622.2 um2), which leaves 693 and 347 um2.

Spare cells
~~~~~~~~~~~

The grade is a new layout, so its spares are designed in at placement,
before the scan chains are stitched and before detailed placement
(``flow/place_spares.tcl``). The 24 groups of release 1.1 are shared out
by unit in the same way, by the units' register counts, and each is placed
beside the register nearest the centre of a cluster of its unit's
registers. A 25th group of the result stage stands beside the registers
that drive the east ports. A group holds a scan flip-flop, NAND2, NOR2,
inverter, AO22, AOI21 and a tie cell, each the design's most common cell
of its kind. Every input is tied low. Each group's flip-flop is clocked by
the clock of most of its unit's registers at the port, ahead of any clock
gate, so the AXI target's flop is on ``aclk`` and its chain, and every flop
is stitched into a chain of its clock.

Sign-off
~~~~~~~~

The grade's configuration (``signoff/lpm_slice_1250.toml``, names
``lpm_slice_1250-base`` and ``lpm_slice_1250-strip``) includes its locked
limits unchanged. Its ``design`` is the grade's design description
(``design_1250.json``), which names the 1.2 sources (the frozen sources
with the two 1.1 and the two 1.2 patches, copied by ``make grade-source``)
with the grade's clocks. Its ``[frozen]`` table has the released 1.2
layout of the same outline as start and keeps ``ports``, ``pins``,
``pin_order`` and ``outline``. Its timing exceptions are those of the 1.0
GHz line, with the same written reasons. The testbench of releases 1.0 to
1.2 passes unchanged at 0.8 ns, which shows that the grade behaves as
release 1.2 at every port.

Release 2.0: the 16k derivative
-------------------------------

A second router ASIC needs slices that hold twice the routes of the released
block. ``lpm_slice_16k`` is built for it from the sources of release 1.2
with one RTL patch (``derivative/lpm_slice_16k_rtl.patch``), which doubles
the leaf and result levels. Its function, ports, port timing, clocks and
latencies in cycles are those of release 1.2, and only the table capacity
grows. It has one outline of its own, at 43% utilization and about 2:1, and
its own design description (``design_16k.json``), build folder
(``build/16k``, ``make ... DERIVATIVE=16k``) and sign-off configuration.
Releases 1.0 to 1.3 stay as they are and stay buildable.

.. list-table:: Capacity
   :header-rows: 1

   * - Item
     - Released block
     - Derivative
   * - leaves
     - 512, banks A and B
     - 1,024, banks A to D
   * - endpoints (15 a leaf)
     - 7,680
     - 15,360
   * - results (16 a leaf)
     - 8,192
     - 16,384
   * - macros
     - 13
     - 19

The root table, the top and middle levels, the VRF count and ``TOP_KEYS``
(31) are unchanged.

Memories and words
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Memory
     - Macro
     - Count
     - Arrangement
   * - leaves
     - ``fakeram7_256x256``
     - 8
     - Leaf *n* lies in bank ``n[9:8]`` (A, B, C, D) at row ``n[7:0]``. Each
       bank has two macros (A0 and A1 hold columns 0 and 1 of bank A).
   * - results
     - ``fakeram7_2048x39``
     - 4
     - Word *w* lies in macro R\ *k*, *k* = ``{w[12], w[0]}``, at row
       ``w[11:1]``.

Leaf *n* owns result words ``8n`` to ``8n + 7``, and ``w[12]`` of these
words equals ``n[9]``, so a leaf and its results always lie in one pair.
Pair 0 is banks A and B with R0 and R1, the released memory set, and pair 1
is banks C and D with R2 and R3. Within its pair a leaf's words lie in rows
``4n[8:0]`` to ``4n[8:0] + 3`` of both macros, as in the released block.

Every field that holds a leaf index or a result word address grows by one
bit, into bits that release 1.2 leaves unused, so a word written as for
release 1.2, with 0 in those bits, means the same in both blocks. The one
exception is a middle node whose children run past leaf 511: release 1.2
takes ``base + p`` modulo 512 and wraps to leaf 0, where the derivative
goes on to leaf 512. A node writer that uses the wrap must place such a
node's children below leaf 512 for the derivative. The testbench of release
1.2 uses the wrap in one table, which the derivative's testbench loads with
the leaves that the derivative reads.

.. list-table:: Widened fields
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Release 1.2
     - Derivative
   * - root entry, node index of a leaf
     - bits 8:0
     - bits 9:0
   * - middle node, child base (leaf)
     - payload 488:480
     - payload 488:480 as bits 8:0 and payload 493 as bit 9
   * - middle node, count
     - payload 492:489
     - payload 492:489, unchanged
   * - middle child
     - ``base + p`` modulo 512
     - ``base + p`` modulo 1,024
   * - ``UPDATE`` leaf
     - bits 8:0
     - bits 9:0
   * - ``WINDOW`` word address
     - bits 27:16
     - bits 28:16
   * - ``ERRLOG`` word address
     - bits 11:0
     - bits 12:0
   * - ``ID`` bits 7:5
     - 0
     - 1

The count of a middle node keeps its place, because payload bit 489 is the
count's bit 0 in release 1.2. Had the count moved up to make room for the
base, a node written as for release 1.2 with base 0x1F0 and count 15 would
read as base 0x3F0 (a bank D leaf) and count 7 (review case DR-26). ``ID``
tells the two blocks apart before software writes a leaf above 511, which a
released slice would take as leaf ``n[8:0]`` (DR-29). The fields are given
bit by bit in ``interface.rst`` (Release 2.0).

Pipeline
~~~~~~~~

The ten cycles and the slot rule stay. Cycles 0 to 4 are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 16 22 54

   * - Cycle
     - Stage
     - SRAM address
     - Work
   * - 5
     - middle index
     - leaves
     - The position and the 10-bit child base give leaf *n*. Only the two
       macros of bank ``n[9:8]`` are enabled.
   * - 6
     - leaf compare
     -
     - Each pair has its own bank mux and 15 comparators. Only the
       addressed pair's compare register is clocked.
   * - 7
     - leaf index
     - results
     - The pair select takes the addressed pair's compare vector and parity
       flags. Result ``16n + p`` gives word ``8n + p[3:1]``, and only macro
       ``{n[9], p[1]}`` is enabled, at row ``{n[8:0], p[3:2]}``.
   * - 8
     - result read
     -
     - The word of the enabled macro is selected from the four and
       registered. The leak decision takes the kinds of the addressed
       macro's word through a select of its own.
   * - 9
     - result decode
     -
     - The half select, parity and kind, as before.

Each pair's bank mux and comparator wall stand in the pair's own channel, so
no 512-bit word crosses from one pair to the other. The wall of the pair
that is not addressed compares whatever its bank mux shows, its compare
register is not clocked, and its outputs are not used. Only the addressed
bank's parity counts, so a parity error in a word of the other pair is never
a drop and never logged. The clock gate of each pair's compare register is
opened only for a lookup pass or an update read slot whose leaf lies in that
pair, which the bank check holds (``make bank-check DERIVATIVE=16k``).

The update unit passes the endpoint through the comparators of its leaf's
pair and reads and writes the leaf and its eight result words in that
pair's macros, in the same eight slots as before. The slot rule, the
redirect distance of nine slots and the ordering of updates with lookups
are therefore unchanged. A window access reads or writes one word of any of
the 19 macros in the cycle of its slot in which a lookup reads that memory,
as before.

Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~

The data flow runs from west to east, and the macros of each stage face one
channel that holds the stage's logic. The chip gives each slice a slot of
about 2:1, so the derivative keeps the released shape and grows in both
directions.

.. list-table:: Macros, from west to east
   :header-rows: 1
   :widths: 14 28 18 40

   * - Stage
     - Macros
     - Pins
     - Channel
   * - root
     - root table
     - east
     - Key registers, slot arbiter, ``key_ready`` flip-flop.
   * - top
     - T0 to T3 in one column
     - east
     - ``TOP_KEYS`` comparators.
   * - middle
     - M0 above M1
     - east
     - 15 comparators.
   * - leaf pair 0
     - bank A column (A0 above A1), bank B column
     - A east, B west
     - Bank mux and 15 comparators.
   * - leaf pair 1
     - bank C column, bank D column
     - C east, D west
     - Bank mux and 15 comparators. The leaf index stage stands at the
       pair's west side, nearest pair 0.
   * - results
     - R0 and R1, then R2 and R3
     - each pair toward its own channel
     - Result registers. Decode and output registers next to the east pins.

The macros take 48,404.0 um2 (eight leaf and two middle macros of 33.25 x
84.0 um, four top macros of 33.25 x 46.8 um, four results macros of
20.33 x 166.6 um and the root table of 16.72 x 42.0 um). With about
6,000 um2 of cells the core at 43% is about 127,000 um2, near 504 x 252 um.
The released single row of macro columns would take 364 um and leave 20 um
for each of seven channels, where the released leaf channel alone needed
about 37 um (DR-27). The top level therefore stands as one column of four
macros (187.2 um high) and the middle level as one column of two (168 um),
which brings the macro columns to 297.5 um and leaves about 206 um for the
channels, the two leaf channels widest. There is no strip, so the macros
need not stay above a south band, and the rows beside and below them follow
the tap rule of the released block.

The update unit, the maintenance sequencer and the AXI target sit north of
the middle stage, close to the AXI pins. Every port keeps its edge, and
each edge keeps release 1.2's pin order, so the neighbouring blocks' buses
keep their order. The clock enters at the middle of the north edge, the
SRAM clock pins join the register tree, and the power grid is the released
one, sized for 49.5 mW of SRAMs (3 mW for each of the 18 large macros and
1.5 mW for the root table) over the larger core.

The floorplan derives the outline from the synthesized netlist at 43%, in
the same way as the released floorplan counts cells, taps and macros, with a
core height for a ratio of 2:1. At RTL freeze the derived die joins the
limits as a goal on die area.

Budgets
~~~~~~~

The released base routed the redirect decision in 738 ps of the 970 ps that
a path has. The derivative's core is about 110 um wider, and its decode
selects one of four result words, which adds about 40 to 60 ps, so the
redirect keeps about 170 ps. The pair select adds one 2:1 mux on about 20
bits to the leaf index stage, and pair 1 lies about 105 um further east of
the middle index stage and the update unit than pair 0, which adds about
35 ps to the leaf address and update paths. The key port, ``key_ready`` and
result port paths are local to their stages and keep their released
budgets. The SRAM power of the IR-drop analysis grows from 31.5 to 49.5 mW
over a core about 1.5 times larger.

Size
~~~~

The plan estimated about 28,500 standard cells, against 25,080 for the
release 1.2 sources, and the sign-off's planned size is 57,000, twice the
estimate, because synthesis settings alone move the count by half. The
first synthesis (RTL patch of commit 4c77098) has 28,128 standard cells, so
the planned size of the derivative is corrected to about 28,100. The frozen
RTL synthesizes to 28,162, and the sign-off's size check counts 28,151 of
the 57,000 planned. Nothing was added or cut to meet a size (DR-28).

Implemented floorplan
~~~~~~~~~~~~~~~~~~~~~

The floorplan script of each level (``flow/arrangement/``) places the
macros and pins, and the stage script around it is the released one. From
the frozen RTL's scan netlist (28,162 cells, 4,724.5 um2, and 402.6 um2 of
taps) and the macros (48,404.6 um2) the derivative's floorplan takes a core
of 124,372.8 um2 for 43% and a height for a ratio of 2:1.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Plan
     - Derived
   * - core
     - about 504 x 252 um
     - 498.528 x 249.480 um (124,372.8 um2)
   * - die
     -
     - 502.848 x 253.800 um (127,622.8 um2)
   * - utilization of the scan netlist
     - 43%
     - 43.0%
   * - macro columns, channels
     - 297.5 um, about 206 um
     - 297.5 um, 201.0 um

.. list-table:: Channels, from west to east (um)
   :header-rows: 1

   * - root
     - top
     - middle
     - leaf pair 0
     - leaf pair 1
     - results pair 0
     - results pair 1
   * - 23.0
     - 33.0
     - 28.0
     - 38.0
     - 38.2
     - 20.5
     - 20.5

The pins keep release 1.2's edge, layer and order along each edge, at
positions scaled from its base die (1.2718 in x, 1.1944 in y), so ``clk``
stands at the middle of the north edge. The middle column and the results
macros stand on the south edge, and the leaf stacks in the middle of the
core height, with banks B and C back to back, so that each pair faces its
own channel. Three points differ from the plan's table, and each keeps its
timing (run r22):

- The leaf staging register and the update unit take the addressed pair's
  512-bit word through a mux between the two pairs, and the update unit
  writes one 512-bit word to both pairs, so two 512-bit buses cross the
  abutting B and C columns. The compare words never cross.
- The results stage registers its word after a mux of all four macros, so
  its registers stand about 100 to 130 um west of the east pins, not in the
  results channels. The result ports keep +161 ps.
- The update unit, the staging registers and the AXI target stand north and
  south of the B and C columns, and the root stage's registers in the top
  channel.

During global placement each leaf pair's compare registers and the logic of
their inputs (about 2,240 cells a pair) are held in the pair's channel by a
region, which is removed before legalization, and the derivative's
placement repairs setup as well as slew, because the nets between the
pairs, the shared registers and the results run 100 to 400 um.

.. list-table:: Worst path of each group at SS after the ECO stage, router's extraction (run r22)
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Slack (ps)
     - Plan
   * - SRAM read to register
     - +109.6
     - 370 ps of margin in the released block
   * - into SRAM
     - +143.2
     -
   * - leaf pair select
     - +175.0
     - one 2:1 mux more
   * - update status
     - +144.1
     - about 35 ps more for pair 1
   * - redirect
     - +241.3
     - about 170 ps kept
   * - key port to root table
     - +159.2
     - released budget
   * - ``key_ready``
     - +201.5
     - released budget
   * - result ports
     - +161.3
     - released budget
   * - AXI4-Lite in, out
     - +613.2, +658.2
     -

The sign-off of run r23 reads +107.2 ps of setup at SS and +6.6 ps of hold
at FF, 1.05% of IR drop on VDD and 0.98% on VSS with the SRAMs at 49.5 mW,
117.5 mW on the workload at TT, 31.3 ps of clock slew at TT and port
registers within 17.2 ps of the mean arrival. The routed layout has 41,915
cells (6,023.7 um2 of standard cells) at 44.1% utilization, 4.9% of them
SLVT.

Spare cells
~~~~~~~~~~~

The derivative is a new layout, so its spares are designed in at
placement, as in release 1.3: the groups of release 1.3 by unit, and one
group more for each leaf pair and each result pair.

Tests
~~~~~

The derivative's testbench is the testbench and reference model of release
1.2 (the locked files with the 1.1 and 1.2 bench patches) with one patch
for the capacity (``derivative/lpm_slice_16k_bench.patch``), applied by
make to the copy. Every run of the release 1.2 testbench stays, with
tables that use every bank and every results macro, and these cases are
added.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Expected
   * - The first and last leaf of each bank (0, 255, 256, 511, 512, 767,
       768, 1,023), each interval of each
     - The result of the interval, after 10 cycles.
   * - A parity error in a word of each of the 19 macros, by the window's
       inject bit (every column of the word) or in a power-up word with one
       bad column, with lookups of the other pair in the slots just before
       and after the lookup that reads it
     - A drop with ``res_error`` high for the lookup that reads the bad
       word, logged with its memory id and word address. The lookup in the
       other pair returns its own result and nothing else is logged.
   * - A parity error in a word of one pair that a lookup in the other pair
       would read at the same row
     - No drop and no event.
   * - INSERT and DELETE in both pairs, at leaf 1,023 and leaf 511, among
       lookups in both pairs
     - Status codes as in release 1.2. Every lookup sees the whole old or
       the whole new leaf and results, by its slot, and the other pair is
       unchanged.
   * - Window reads and writes at the highest address of every memory
       (leaf 1,023, result word 8,191) and at the first word of each bank
       and results macro
     - The word written reads back. A lookup sees the old or new word by
       its slot.
   * - Window write to a bank that a lookup in a neighbouring slot reads
     - As in release 1.2, by slot.
   * - Redirects between VRFs whose leaves lie in different pairs, both
       ways, back to back at full rate
     - The second pass's result after 19 cycles, no slot lost.
   * - Middle nodes written in the release 1.2 layout (payload bit 493 0)
       with odd counts, leading to leaves in both banks of pair 0, and
       nodes with bit 493 set leading to pair 1 (DR-26)
     - The leaf that release 1.2's layout names, and the one in pair 1
       where bit 493 is set.
   * - ``ID`` read (DR-29)
     - 0x4C50_4D3F.
   * - Each reset alone in mid-traffic across all four banks, and an access
       in the first cycle after it ends
     - As in release 1.2.

The sustained workload spreads its lookups over all four banks and both
results pairs, and gives the throughput, the latency figures and the
activity for power. Mutants and coverage run on the derivative's sources.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit f717ec2, the last change of
``derivative/lpm_slice_16k_rtl.patch``. Its first full pass (runs r22 and
r23) reached GDS and a whole sign-off run with SIGNOFF PASS, and the own
checks of the released block passed on it, so no further RTL change was
called for. Later RTL changes need a reason from a report, a review or a
failing test. The outline that 43% gives the frozen netlist is the one in
the table above: a die of 502.848 x 253.800 um (127,622.8 um2) and a core
of 498.528 x 249.480 um (124,372.8 um2) at 43.0%. The die area is the
figure of the derivative's goal on die area from now on.
