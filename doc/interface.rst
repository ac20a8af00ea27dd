Interface
=========

This manual gives what is seen at the ports and registers of ``lpm_slice``:
the port list, the lookup protocol and its timing, the memory word formats,
the AXI4-Lite register map, the maintenance operations, and the behaviour
around each reset. Cycle numbers count rising edges of ``clk``. A transfer
on a valid/ready pair happens at an edge at which both are sampled high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - Port
     - Edge
     - Dir
     - Width
     - Function
   * - ``key_valid``
     - west
     - in
     - 1
     - A key is offered.
   * - ``key_ready``
     - west
     - out
     - 1
     - The root slot of this cycle is free for a key.
   * - ``key_vrf``
     - west
     - in
     - 10
     - VRF of the lookup.
   * - ``key_addr``
     - west
     - in
     - 32
     - IPv4 destination address.
   * - ``key_tag``
     - west
     - in
     - 8
     - Returned unchanged with the result.
   * - ``res_valid``
     - east
     - out
     - 1
     - A result is presented for one cycle. There is no back-pressure.
   * - ``res_tag``
     - east
     - out
     - 8
     - Tag of the key.
   * - ``res_next_hop``
     - east
     - out
     - 16
     - Next hop. Zero for a drop.
   * - ``res_drop``
     - east
     - out
     - 1
     - The packet is to be dropped.
   * - ``res_error``
     - east
     - out
     - 1
     - The drop was caused by a parity error or by a result of kind 3.
   * - ``res_redirected``
     - east
     - out
     - 1
     - The result comes from a second pass in a peer VRF.
   * - ``clk``
     - north
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - north
     - in
     - 1
     - Core reset, active low.
   * - ``aclk``
     - north
     - in
     - 1
     - AXI4-Lite clock, 500 MHz, divided from the source of ``clk`` and
       rising with it.
   * - ``aresetn``
     - north
     - in
     - 1
     - AXI4-Lite reset, active low.
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - north
     - in, in, out
     - 12, 1, 1
     - Write address channel.
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - north
     - in, in, in, out
     - 32, 4, 1, 1
     - Write data channel.
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - north
     - out, out, in
     - 2, 1, 1
     - Write response channel.
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - north
     - in, in, out
     - 12, 1, 1
     - Read address channel.
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - north
     - out, out, out, in
     - 32, 2, 1, 1
     - Read data channel.
   * - ``scan_en``
     - south
     - in
     - 1
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_mode``
     - south
     - in
     - 1
     - Test mode. Drives both internal resets from their pins, bypassing
       the reset synchronizers.
   * - ``scan_in``
     - south
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - south
     - out
     - 8
     - Scan chain outputs.

``scan_en`` and ``scan_mode`` must be low in functional operation.
``aclk`` ports are sampled and driven on ``aclk``, all other ports on
``clk``.

Lookup
------

A key is accepted at edge *n* when ``key_valid`` and ``key_ready`` are
both high there. Its result is presented with ``res_valid`` high in the
cycle that ends at edge *n* + 10, or *n* + 19 when the lookup is
redirected. Every accepted key gets exactly one result, unless a core reset
takes effect before the result is presented. Results leave in the order of
their final passes, so a redirected key can be overtaken by up to eight later
keys.

A lookup reads the root table at row ``key_vrf[9:2]`` and takes the entry
selected by ``key_vrf[1:0]``. An entry that is not valid, or whose level is
3, returns a drop. Otherwise the lookup starts at the entry's level and node
and reads one node at each level from there down to a leaf. At each node the
position *p* is the number of valid keys (the first ``count`` keys) that are
less than or equal to ``key_addr``, compared as unsigned numbers. The child
is ``base + p``, modulo 256 for a middle node and modulo 512 for a leaf. At a
leaf *n*, the result index is ``16n + p``.

.. list-table:: Result kinds
   :header-rows: 1

   * - Kind
     - Name
     - Result
   * - 0
     - drop
     - ``res_drop`` high, ``res_next_hop`` zero.
   * - 1
     - next hop
     - ``res_next_hop`` is the value.
   * - 2
     - leak
     - The lookup is repeated once in the VRF given by ``value[9:0]``, with
       the same address and tag. ``value[15:10]`` is ignored.
   * - 3
     - reserved
     - ``res_drop`` and ``res_error`` high, ``res_next_hop`` zero. Logged as
       a parity error of the result word.

A leak found by a second pass returns a drop. Every result of a second pass
has ``res_redirected`` high. A parity error in any word that a pass reads
(the root entry, a node's columns or the result half) makes the result a drop
with ``res_error`` high, and logs the error. A first pass whose result half
has a leak kind and a parity error is still redirected, and its second pass
returns a drop with ``res_error`` high. A first pass with an earlier parity
error is not redirected. A drop with ``res_error`` high has
``res_next_hop`` zero.

In a lookup, a result half of kind 3 is treated as a result half with a parity
error. Only the half that the pass selects counts, and the other half of the
word is never checked. A first pass that selects kind 3 is not a leak, so it
gives the lookup's result, a drop with ``res_error`` high. A second pass that
selects kind 3 returns a drop with ``res_error`` and ``res_redirected``
high. A half of kind 3 with a parity error as well is one error.

Releases 1.0 and 1.1 take kind 3 as a plain drop, with ``res_error`` low.

Slot rule
~~~~~~~~~

In every cycle the root slot is taken, in this order, by a redirect, by a
maintenance slot, or by a key. Only a window access (one slot) and an update
command (eight) take maintenance slots. ``key_ready`` is high exactly in the
cycles in which neither a redirect nor a maintenance slot takes the slot and
the core is out of reset. A redirect takes the root slot in the cycle that ends
at edge *n* + 9 for a key accepted at edge *n*, so ``key_ready`` is low in
that cycle. No cycle is lost: with ``key_valid`` held high, every root slot
carries a key, a redirect or a maintenance slot.

Memories and words
------------------

Bit 0 is the least significant. Parity is even: the XOR of a protected field
and its parity bit is zero. The parity bits of a word written through the
memory window or by an update are generated as the word is written, and the
staged values at those places are ignored.

.. list-table::
   :header-rows: 1

   * - Memory
     - Window id
     - Words
     - Word width
     - Window address
   * - root table
     - 0
     - 256
     - 64
     - row
   * - top level
     - 1
     - 64
     - 1024
     - node
   * - middle level
     - 2
     - 256
     - 512
     - node
   * - leaves
     - 3
     - 512
     - 512
     - leaf; bit 8 selects bank B
   * - results
     - 4
     - 4096
     - 39
     - word; bit 0 selects the macro, bits 11:1 the row

Root entry
~~~~~~~~~~

Entry *e* of a root row is bits ``16e+15:16e``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - node index (top: bits 5:0, middle: bits 7:0, leaf: bits 8:0)
   * - 11:9
     - unused
   * - 13:12
     - level: 0 top, 1 middle, 2 leaf, 3 taken as not valid
   * - 14
     - valid
   * - 15
     - parity over bits 14:0

Nodes
~~~~~

A node word is the concatenation of its macro columns, column 0 in bits
255:0. Bit 255 of each column is that column's parity bit, over the other
255 bits of the column. The payload fills the remaining bits in order:
payload bit *j* lies at word bit ``j + floor(j / 255)``. Key *i* is payload
bits ``32i+31:32i``, and keys must be sorted in ascending order for the
tree to be a search tree. Keys at or beyond ``count`` are ignored.

.. list-table::
   :header-rows: 1

   * - Level
     - Columns
     - Keys
     - Child base
     - Count
   * - top
     - 4
     - payload 991:0, ``TOP_KEYS`` keys used (planned 31)
     - payload 999:992 (middle node)
     - payload 1004:1000
   * - middle
     - 2
     - payload 479:0, 15 keys
     - payload 488:480 (leaf)
     - payload 492:489
   * - leaf
     - 2
     - payload 479:0, 15 keys
     - none
     - payload 483:480

Payload bits beyond these fields are unused. A count above the number of
keys of the level is taken as that number.

Result words
~~~~~~~~~~~~

Result index *r* lies in word ``r >> 1``, half ``r[0]``. Half 0 is bits
18:0 and half 1 is bits 37:19. Bit 38 is unused. Leaf *n* owns results
``16n`` to ``16n + 15`` and words ``8n`` to ``8n + 7``.

.. list-table::
   :header-rows: 1

   * - Half bits
     - Field
   * - 15:0
     - value (next hop, or the peer VRF of a leak)
   * - 17:16
     - kind
   * - 18
     - parity over bits 17:0

Registers
---------

The AXI4-Lite target has a 12-bit byte address, and only aligned 32-bit
words are decoded (address bits 1:0 are ignored). A read or write of an
address not listed completes with SLVERR and has no effect. Registers marked
*core* are reached through the maintenance sequencer in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - aclk
     - ``0x4C50_4D00`` plus ``TOP_KEYS``.
   * - 0x004
     - ``SCRATCH``
     - RW
     - aclk
     - 32 bits with no effect. Reset to 0.
   * - 0x008
     - ``STATUS``
     - RO
     - aclk
     - Bit 0: the core is in reset. Bits 10:8: code of the last update
       command (reset to 0). Other bits read 0.
   * - 0x00C
     - ``ENDPOINT``
     - RW
     - aclk
     - Endpoint for the next update command. Reset to 0.
   * - 0x010
     - ``RESULT``
     - RW
     - aclk
     - Bits 15:0 value and 17:16 kind of the result that INSERT gives the
       new interval. Other bits read 0. Reset to 0.
   * - 0x014
     - ``UPDATE``
     - WO
     - core
     - Starts an update command: bits 8:0 leaf, bit 16 operation (0 INSERT,
       1 DELETE). Other bits are ignored. Reads return 0.
   * - 0x018
     - ``WINDOW``
     - WO
     - core
     - Starts a window access: bits 2:0 memory id, bit 8 direction (0 read
       into the staging register, 1 write from it), bit 9 inject (a write
       inverts every parity bit of the word), bits 27:16 word address.
       Other bits are ignored, and so is bit 9 in a read. Reads return 0.
   * - 0x020
     - ``ERRLOG``
     - RO
     - core
     - Bit 31 valid, bit 30 more (a further error came after the logged one),
       bits 27:20 tag, bit 19 update, bits 18:16 memory id, bits 11:0 word
       address, of the first error event since the last clear. Other bits
       read 0.
   * - 0x024
     - ``ERRCOUNT``
     - RO
     - core
     - Bits 15:0: error events since the last clear, saturating at
       0xFFFF. Other bits read 0.
   * - 0x028
     - ``ERRCLEAR``
     - WO
     - core
     - Any write clears ``ERRLOG`` and ``ERRCOUNT``. Reads return 0.
   * - 0x400 + 0x80 *m* + 4 *c*
     - ``STAGE`` *m*, *c*
     - RW
     - core
     - Bits ``32c+31:32c`` of the staging register of memory *m*. Chunks:
       root 0-1, top 0-31, middle and leaves 0-15, results 0-1 (chunk 1
       holds bits 38:32 in its bits 6:0, and its other bits read 0).

Writes to ``SCRATCH``, ``ENDPOINT``, ``RESULT`` and ``STAGE`` take the bytes
whose ``wstrb`` bit is set. A write to ``UPDATE`` or ``WINDOW`` with
``wstrb`` other than 0xF, or with a memory id above 4, completes with
SLVERR and has no effect. Writes to read-only registers are ignored and
complete with OKAY. While the core is in reset (``STATUS`` bit 0 high),
every access to a core register completes with SLVERR, these included,
apart from one that the core already holds (Resets). An unlisted chunk of a
``STAGE`` range is an unlisted address. The staging registers are not reset
and hold their data through both resets.

Window access
~~~~~~~~~~~~~

A window read copies one memory word into the memory's staging register
without a parity check. A window write copies the staging register to one
memory word, with generated parity. Each takes one maintenance slot, and its
write response or read data is returned once the access has been made. The
access is ordered with lookups by its slot: a lookup accepted before the
slot sees the old word, and one accepted after it sees the new word.

A window write stores a result half of any kind, 3 included, and a lookup
that later selects a half of kind 3 reports it as an error.

Update commands
~~~~~~~~~~~~~~~

INSERT adds ``ENDPOINT`` to leaf *n*: the keys and results above it move up
by one place, and the new interval that starts at the endpoint gets
``RESULT``. The interval below it keeps its result. DELETE removes
``ENDPOINT`` from leaf *n*: its interval merges into the one below, which
keeps its result, and the keys and results above move down by one place.
Result entries above the new count, keys at or beyond it and the leaf's
unused payload bits are not defined after an update.

The kind of ``RESULT`` is the only kind that an update checks. An INSERT
whose ``RESULT`` bits 17:16 are 3 is refused with code 6. DELETE ignores
``RESULT``. Results of kind 3 already in the leaf, written through the
window, are moved like any other result and are not reported by the update.

A leaf with *c* keys has *c* + 1 results in use, its results 0 to *c*. An
update checks the parity of the leaf word and of the result halves in use,
and ignores the other halves of the eight result words, so software need
not initialize them.

.. list-table:: Update status codes (``STATUS`` bits 10:8)
   :header-rows: 1

   * - Code
     - Meaning
     - Response
   * - 0
     - done
     - OKAY
   * - 1
     - INSERT into a leaf that holds 15 keys
     - SLVERR
   * - 2
     - INSERT of an endpoint that the leaf holds already
     - SLVERR
   * - 3
     - DELETE of an endpoint that the leaf does not hold
     - SLVERR
   * - 4
     - parity error in the leaf or in one of its results in use
     - SLVERR
   * - 5
     - the core was reset before the command ended
     - SLVERR
   * - 6
     - INSERT whose ``RESULT`` kind is 3
     - SLVERR

When more than one condition holds, an INSERT ends with the first code of
the order 4, 6, 1, 2, and a DELETE with 4 before 3. An INSERT of kind 3
that finds a parity error therefore ends with code 4 and is logged, while a
refused kind is reported for a full leaf or a duplicate endpoint. Code 5 replaces
any of them when a core reset abandons the command.

A failed command writes nothing. Every update, a failed one too, takes eight
maintenance slots: four read slots and four consecutive write slots. From
the first read slot to the last no key is accepted. A redirect that falls in
this window takes its slot, and the remaining read slots follow it. The
write slots are placed so that the last write slot comes nine slots after
the last read slot. The write slots never meet a redirect. Every lookup sees
the leaf and its results either all before or all after the update. A parity
error found by an update is logged as one event, with the first bad word in
the order leaf, result words ``8n`` to ``8n + 7``. A result word counts as
bad only when a half in use is bad.

Releases 1.0 and 1.1 have no code 6. An INSERT of kind 3 there ends like any
other INSERT and, with code 0, writes the kind as given.

Error log
~~~~~~~~~

An error event is a result presented with ``res_error`` high, or an update
that ends with code 4. The log holds the first event after a clear: the
memory id and word address of the first bad word in pipeline order (root,
top, middle, leaf, result; the first pass ahead of the second). Later events
set ``more`` and count. When a lookup event and an update event come in one
cycle, the lookup's is logged and both count. Window reads check no parity
and log nothing.

A selected result half of kind 3 makes its result word a bad word, with
memory id 4 and the word's address, in either pass. An update that ends with
code 6 is not an error event and logs nothing.

For a lookup event the tag field holds the value of ``res_tag`` in the cycle
in which the result was presented with ``res_error`` high, and the update
bit is 0. A redirected lookup is logged with its own tag, whichever pass
found the error. For an update event the tag field is 0 and the update bit
is 1. ``ERRCLEAR`` and the core reset clear both fields with the rest of the
log.

A lookup event and an update event cannot in fact come in one cycle. An
update's event is taken 17 cycles after its last read slot, and no result
is presented from 16 to 19 cycles after that slot, because the read window
accepts no key and the write slots carry no lookup. The rule that the
lookup's event wins is kept for completeness. The order of an update's
event and lookup events that reach the port between its last write slot and
its response is free, and so is the order of an event and an ``ERRCLEAR``
that meet: the log then holds the state of one of the two orders, with
``more`` and ``ERRCOUNT`` to match. A result presented in the cycle that
ends at edge *k* + 2 of a core reset is not logged.

Release 1.0 has neither field, and its ``ERRLOG`` bits 29:19 read 0. The
two fields were added in release 1.1, and no other register or port
changed. Releases 1.0 and 1.1 count and log no event for a result of kind 3.
Release 1.2 changes no port and no register layout.

Ordering
~~~~~~~~

The target performs one core access at a time. It accepts at most one
write (its address and data) and one read, and holds each until its response
has been taken. When it holds a write and a read that both wait, also when
both were accepted in one cycle, the write is served first. A new write is
accepted only after the last write's response has been taken, so a read held
during a write is served ahead of any later write. Core accesses are
performed in the order served, one maintenance operation at a time, and a
write's response or a read's data is returned only after the operation
ends.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and update on one leaf
     - The lookup sees the whole old leaf and results, or the whole new ones,
       by its slot.
   * - Redirect and new key in one slot
     - The redirect takes the slot, ``key_ready`` is low.
   * - Redirect and maintenance slot
     - The redirect takes the slot, and the maintenance slot moves to the
       next free slot. A write slot of an update never meets a redirect.
   * - Maintenance slot and key
     - The maintenance slot takes the slot, ``key_ready`` is low.
   * - AXI access during an update
     - A read of an AXI-domain register is answered at once. Any other
       write waits until the update's response has been taken, and a read of
       a core register waits until the update ends.
   * - ``STAGE`` write and window access of one memory
     - In the order served. A window read overwrites the whole staging
       register.

Resets
------

Both clocks run while a reset is asserted. Each reset pin is synchronized by
two flip-flops of its own clock, and acts on the registers of its domain at
the edge after the synchronizer output changes. When ``scan_mode`` is high,
each internal reset follows its pin directly.

.. list-table:: Core reset, ``rst_n`` first sampled low at ``clk`` edge *k*
   :header-rows: 1

   * - Edge
     - Effect
   * - *k* + 1
     - The synchronizer output falls. ``key_ready`` is low from here on.
   * - *k* + 2
     - The lookup registers and the error log (``ERRLOG`` and ``ERRCOUNT``)
       are reset. Lookups in flight are discarded without a result, and
       ``res_valid`` is low from here on. No maintenance operation is
       started at this edge or later, and no maintenance slot is taken in a
       cycle that ends after it.
   * - *k* + 18
     - If ``rst_n`` is still low, the maintenance sequencer, the update
       unit and the maintenance slots in the pipeline are reset.

.. list-table:: Core reset, ``rst_n`` first sampled high at ``clk`` edge *k*
   :header-rows: 1

   * - Edge
     - Effect
   * - *k* + 1
     - The synchronizer output rises. The registers are still reset at this
       edge.
   * - *k* + 2
     - ``key_ready`` rises.
   * - *k* + 3
     - The first key can be accepted.

At power-up both reset pins must be asserted, and ``rst_n`` must be held low
for at least 20 ``clk`` cycles, so that the maintenance side is reset as
well. The two pins may be released in either order.

While the core is in reset, lookups and the pipeline are idle, and a core
access that reaches the core completes with SLVERR and no effect (update
code 5). A core access that the core holds at edge *k* + 2 ends as in the
table below, and its response is returned when it ends, whether or not the
core is still in reset. The core ends every such access by edge *k* + 12,
ahead of the reset of the maintenance side. An update or a window write
therefore takes effect whole or not at all, and memory contents are kept.
The error log is held clear while the core is in reset, so an update that
ends with code 4 in that time logs nothing.

.. list-table:: Core access held at edge *k* + 2
   :header-rows: 1

   * - Access
     - Outcome
   * - Update whose last write slot ends at edge *k* + 2 or earlier
     - It completes with its own code, and its writes are made if that code
       is 0.
   * - Update whose last write slot would end after edge *k* + 2
     - Abandoned. Nothing is written, SLVERR with code 5.
   * - Window access whose slot ends at edge *k* + 2 or earlier
     - Completes as without the reset, OKAY.
   * - Window access whose slot would end after edge *k* + 2
     - Abandoned. Nothing is written or read, SLVERR.
   * - ``STAGE``, ``ERRLOG``, ``ERRCOUNT`` or ``ERRCLEAR`` access
     - Completes as without the reset, OKAY.

``STATUS`` bit 0 is high from edge *k* + 1 of the assertion to edge *k* + 1
of the release.

.. list-table:: AXI reset, ``aresetn`` first sampled low at ``aclk`` edge *k*
   :header-rows: 1

   * - Edge
     - Effect
   * - *k* + 1
     - The synchronizer output falls. Every ready and valid output of the
       target is low from here on.
   * - *k* + 2
     - The ``aclk`` registers are reset, and accesses held by the target
       are dropped without a response.

.. list-table:: AXI reset, ``aresetn`` first sampled high at ``aclk`` edge *k*
   :header-rows: 1

   * - Edge
     - Effect
   * - *k* + 1
     - The synchronizer output rises.
   * - *k* + 2
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise.
   * - *k* + 3
     - The first address or data transfer can be accepted.

While the AXI domain is in reset, lookups continue, and the core finishes
the maintenance operation that it holds but sends no completion. Neither
domain sees a request or a completion that was not issued after its own or
the other domain's reset ended. An AXI reset clears both ends of the request
and completion toggles, and the core starts no request while it sees the
AXI reset, so a toggle left over from before the reset is never taken as a
new request. A core reset answers a request that reaches the core during
the reset with SLVERR and performs nothing for it.

Release 2.0
-----------

The derivative ``lpm_slice_16k`` has the ports, port timing, lookup
protocol, slot rule, register map, status codes, error log rules and reset
behaviour of release 1.2, given above. This section gives what differs. A
word written with 0 in the bits that release 1.2 leaves unused means the
same in both blocks, except a middle node whose children run past leaf 511,
which release 1.2 wraps to leaf 0 and the derivative continues at leaf 512.

Lookup
~~~~~~

A root entry of level 2 names leaf ``node[9:0]``. The child of a middle node
is ``base + p`` modulo 1,024, where ``base`` is the node's 10-bit child
base. At a leaf *n* (0 to 1,023) the result index is ``16n + p``, in word
``8n + p[3:1]``. Results leave in the order of their final passes, as
before.

Memories and words
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Window id
     - Words
     - Word width
     - Window address
   * - root table
     - 0
     - 256
     - 64
     - row
   * - top level
     - 1
     - 64
     - 1024
     - node
   * - middle level
     - 2
     - 256
     - 512
     - node
   * - leaves
     - 3
     - 1,024
     - 512
     - leaf; bits 9:8 select bank A, B, C or D, bits 7:0 the row
   * - results
     - 4
     - 8,192
     - 39
     - word; bits 12 and 0 select macro ``{w[12], w[0]}``, bits 11:1 the
       row

Window address bits above a memory's own are ignored, as in release 1.2.

.. list-table:: Root entry
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - node index (top: bits 5:0, middle: bits 7:0, leaf: bits 9:0)
   * - 11:10
     - unused
   * - 13:12
     - level: 0 top, 1 middle, 2 leaf, 3 taken as not valid
   * - 14
     - valid
   * - 15
     - parity over bits 14:0

.. list-table:: Nodes
   :header-rows: 1

   * - Level
     - Keys
     - Child base
     - Count
   * - top
     - payload 991:0
     - payload 999:992 (middle node)
     - payload 1004:1000
   * - middle
     - payload 479:0
     - payload 488:480 (bits 8:0) and payload 493 (bit 9) (leaf)
     - payload 492:489
   * - leaf
     - payload 479:0
     - none
     - payload 483:480

Payload bits 509:494 of a middle node and the other bits that the table
leaves out are unused. The column parity and the payload's place in the
columns are as in release 1.2. Result words keep their layout, and leaf *n*
owns results ``16n`` to ``16n + 15`` and words ``8n`` to ``8n + 7``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Offset
     - Name
     - Contents that differ from release 1.2
   * - 0x000
     - ``ID``
     - ``0x4C50_4D20`` plus ``TOP_KEYS``: 0x4C50_4D3F. Bits 7:5 hold 1,
       where the released block reads 0.
   * - 0x014
     - ``UPDATE``
     - Bits 9:0 leaf, bit 16 operation. Other bits are ignored.
   * - 0x018
     - ``WINDOW``
     - Bits 28:16 word address. Bits 2:0 memory id, bit 8 direction and
       bit 9 inject as before.
   * - 0x020
     - ``ERRLOG``
     - Bits 12:0 word address: a leaf index for memory id 3, a result word
       for id 4. Bits 15:13 read 0.

A window write to any of the 19 macros, and the error log of a lookup or
an update, name the word by these addresses.

Requests that meet
~~~~~~~~~~~~~~~~~~

Every memory is read and written by slot, as in release 1.2, and each slot
uses the macros of one pair at most in each cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Update in one pair, lookups in the other pair in neighbouring slots
     - The lookups read their own pair's leaf and results, which the update
       does not write, and return results as if no update were running.
       The read window still accepts no key.
   * - Update in one pair, lookups of the same leaf
     - As in release 1.2: the whole old or the whole new leaf and results,
       by slot.
   * - Update of leaf *n* and a lookup of leaf *n* + 512 (same row, other
       pair)
     - Independent. The lookup sees its own leaf and results unchanged.
   * - Window write to a bank, lookup reading that bank in a neighbouring
       slot
     - By slot: a lookup accepted before the window's slot sees the old
       word, one accepted after it sees the new word.
   * - Window write to one bank, lookup reading another bank at the same
       row
     - Independent. The lookup sees its own word.
   * - Parity error in a word of the pair that a lookup does not address
     - Not seen. No drop, no error event.
   * - Lookup in one pair and the second pass of a redirect in the other,
       in neighbouring slots
     - Independent, each by its own slot.
