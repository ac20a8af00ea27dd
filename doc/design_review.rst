Design review
=============

The plan was reviewed against the requirements before any design work
started. Every finding was shown with a concrete failing case, worked
through the plan cycle by cycle or figure by figure, and the plan was
changed where the finding held. The runs that cover the findings are
testbench tests (``+test=NAME``), checks in CI and sign-off runs on the
layout.

Rows DR-9 to DR-11 come from a second review of the plan against the
requirements, made after the first RTL freeze. Each case was worked through
the design as it stood with a directed test; DR-9 and DR-10 failed and
changed the RTL, and DR-11 held for the plan but not for the RTL, which
already refused requests during the AXI reset.

Rows DR-12 to DR-16 come from a review of the plan for release 1.1 (the
error log names the lookup, as an ECO), read against the requirements, the
released design and the sign-off's rules for a frozen layout. The error
log's own behaviour held up. The faults lay in the ECO stage and its
sign-off.

A row is closed when the run that covers it passes. The covering runs of
DR-1 to DR-11 pass on the RTL frozen at commit ae2aca3 and the layouts built
from it, and those of DR-12 to DR-16 on release 1.1. DR-15 stays open,
because the DRC draws did not reach every window of the ECO. The run
records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - Keys arrive back to back and the first one leaks. The key accepted in
       cycle 9 was due in root slot 10, which the redirect of the first key
       also took. That key was either lost or, behind nine leaking keys,
       returned after 20 cycles, against the specification's 14. A key accepted
       just before an update's read window waited four cycles inside the
       block, a latency of 15.
     - high
     - A key is accepted in its root slot, with ``key_vrf[9:2]`` driving the
       root table address through the slot mux. ``key_ready`` is low in
       exactly the slots that a redirect or a maintenance slot takes, and
       maintenance slots are decided a cycle ahead. The latencies are 10 and
       19 cycles.
     - ``+test=redirect``, ``+test=update``
     - closed
   * - DR-2
     - The leak decision used the raw result word before its parity was
       checked. A leak result with one flipped value bit sent the lookup to
       a wrong VRF and returned that VRF's next hop with ``res_error`` low.
       Otherwise the first pass returned a drop and the second pass a
       second result for the same tag. An error flag from an earlier stage
       did the same. The 19-bit parity tree (about 220 ps at SS) does not
       fit on the 770 ps redirect path.
     - high
     - The leak decision uses the kind field and the error flag carried
       from the earlier stages. The result half's parity follows the
       redirect, and a second pass that carries an error returns a drop
       with ``res_error`` high, so every key gets one result.
     - ``+test=parity``
     - closed
   * - DR-3
     - The kit's simulation models OR each write into the old word. INSERT
       of 15 into a leaf holding 10, 20 and 30 (count 3) left 10, 31, 30
       and 30 with count 7. Every rewrite in place (leaf update, root
       entry, result) failed in simulation. The plan also stated that the
       64x256 macro ships no Liberty view, which is wrong.
     - medium
     - The project has its own behavioural model of each of the four macro
       types, named in the sign-off configuration. The kit's Liberty views
       are used as shipped.
     - ``+test=window``, ``+test=update``
     - closed
   * - DR-4
     - The request toggle between the domains went out of step when one
       domain was reset alone. After an odd number of operations an AXI
       reset cleared the AXI copy, and the core saw a request that was
       never issued. A write answered with SLVERR during a core reset was
       still performed once the core left reset.
     - high
     - An AXI reset clears both ends of the request and completion
       toggles, and the core drops the completion of the operation that it
       finishes. A core reset answers the outstanding request with SLVERR
       and performs nothing for it. Clearing the toggles on a core reset
       too was tried and dropped, because the aborted access was then read
       as completed.
     - ``+test=core_reset``, ``+test=axi_reset``
     - closed
   * - DR-5
     - The reset was asserted asynchronously while the flip-flops reset
       synchronously. With ``rst_n`` falling just before an edge,
       ``key_ready`` fell inside the upstream setup window and the key
       register was reset while it captured, so a transfer could enter
       logic in reset.
     - medium
     - Assertion and release of each reset are synchronized by two
       flip-flops of its own domain, with the clocks running, and port
       handshakes change only on clock edges. The port behaviour is
       specified by cycle after each reset pin changes.
     - ``+test=core_reset``, ``+test=axi_reset``
     - closed
   * - DR-6
     - A clock-gated bank saw its synchronous reset only while its enable
       was high. The error log kept an error from before a reset, and
       AXI-loaded registers kept their values through ``aresetn``. At power
       up such a bank stayed unknown.
     - medium
     - The enable of each clock gate includes the reset of its domain.
     - ``+test=core_reset``, ``+test=axi_reset``
     - closed
   * - DR-7
     - With a core 205 to 210 um high, the leaf stack (168 um above the
       30 um keep-out) left 7 to 12 um before its halo, and the update unit
       did not fit north of it.
     - medium
     - The update unit sits north of the middle stage with the maintenance
       sequencer. The core height is derived from the leaf stack, and the
       aspect ratio may move toward 1.8:1.
     - Floorplan check in CI for both outlines, placement run
     - closed
   * - DR-8
     - The result port's 500 ps output delay was said to leave no room for
       about 410 ps of clock insertion.
     - medium
     - None, the case does not fail. Port delays count from the mean clock
       arrival at the registers, so insertion cancels. What remains is the
       spread of the port registers around that mean, which the sign-off
       holds to 50 ps (5% of the period) and the project's clock report to
       30 ps.
     - Sign-off timing and clock checks on the routed layout
     - closed
   * - DR-9
     - A core reset during an update. Leaf keys A and B with results r0 to
       r2 get INSERT of X between them. The leaf is written in write slot
       *e* + 6, and the reset cleared the pipeline before the result words
       of slots *e* + 7 to *e* + 9 were written. The leaf then held A, X,
       B with r0, r1, r2 and a stale fourth result, with good parity and
       nothing logged, and the command answered SLVERR with code 5.
       Addresses from X up returned the wrong results until software
       rewrote the leaf, which nothing told it to do.
     - high
     - The update is decided at the end of its last write slot, before its
       first write. A core reset up to that edge abandons it, and after it
       the writes finish. The sequencer, the update unit and the pipeline's
       maintenance fields are reset only once the core reset has lasted 16
       cycles, while ports and lookups stop at once. A window access is
       abandoned only while it waits for its slot. The AXI target waits for
       the core's answer, which carries the real outcome.
     - ``+test=core_reset``
     - closed
   * - DR-10
     - An update checked the parity of all eight result words of the leaf.
       A leaf of 3 keys built after power-up has its 4 results in two words,
       and the other 12 halves hold power-up contents, each with good parity
       half the time. INSERT into that valid leaf failed with code 4 in all
       but about one of 4,096 tries.
     - medium
     - An update checks the leaf and the result halves in use (0 to the
       count) only, and the error log counts a result word as bad only for
       a half in use.
     - ``+test=parity``
     - closed
   * - DR-11
     - After an odd number of requests both ends of the request toggle are
       1. An AXI reset clears the core's end at the next ``clk`` edge and
       the target's end at the next ``aclk`` edge, one ``clk`` period
       later, so the core could see a new request in between and repeat the
       last command with arguments that software had changed.
     - high
     - The core takes no request while it sees the AXI reset, which is
       held for a whole ``aclk`` period and so covers both edges. The RTL
       already did this. The specification now states it.
     - ``+test=axi_reset``
     - closed
   * - DR-12
     - Spare scan flops with every input tied sit on no chain, so the
       floorplan and scan table checks fail on the 1.1 layout, and the
       frozen clock tree check lists each spare as an added sink.
     - high
     - Spare flops are clocked by ``clk`` with D tied and stitched into the
       chains with the new registers, keeping the seven core chains within
       one flop of each other. The ECO writes a new chain table, and the
       frozen clock tree check excepts the new and spare sinks by name.
     - Scan shift simulation and scan table check on both 1.1 layouts, the
       frozen check of the 1.1 sign-off (runs r11 and r13)
     - closed
   * - DR-13
     - Spares placed by area give the base about 32 groups and the strip
       about 26, named in each layout. The proof between the two outlines
       pairs registers by name and fails on the base's extra spare flops.
     - high
     - Both outlines get one spare set, sized from the strip, with the same
       count and names.
     - ``make eq-strip`` on the two 1.1 routed netlists (runs r11 and
       r13)
     - closed
   * - DR-14
     - Stitching after routing and repair leaves the 17 new scan hops and
       the spares' tie nets unrouted or unrepaired. Scan hops were the
       lowest hold ends at FF in release 1.0, and routing alone took up to
       6 ps of hold there.
     - high
     - The ECO places, stitches and ties first, then routes, extracts and
       repairs in ``func`` and ``shift`` in rounds until every scene keeps
       the flow's 10 ps of hold after the last route.
     - Hold at FF in both modes in the 1.1 sign-off, with the 20 lowest
       ends before and after in the ECO's reports (runs r11 and r13)
     - closed
   * - DR-15
     - The sign-off's DRC draw favours dense windows and covers a fifth of
       the die, so most windows with the ECO's new cells and wires can go
       unchecked while the run passes.
     - medium
     - Further draws run on both 1.1 layouts until every window with a new
       cell or a rerouted net is covered, and any that remain are named in
       the release notes.
     - DRC draws of both 1.1 layouts, with the windows covered (run r12),
       and the draws of the 1.2 layouts, which keep that geometry (runs
       r16 and r18)
     - open: 85 base and 80 strip windows unchecked after r12; the 1.2
       draws of seeds 8 to 20 reached 51 and 50 of them with no marker
       judged (r18), and 34 and 30 stay unchecked
   * - DR-16
     - Nothing compares the rebuilt start with release 1.0. After a tool
       update the rebuild is another layout, the ECO patches it, and the
       frozen check, whose start is the rebuild, still passes.
     - high
     - Make compares the rebuilt final DEFs of both outlines with the MD5
       sums of release 1.0's release run and stops before the ECO on any
       difference.
     - ``make release-1.0-check`` in ``make signoff``, and
       ``release-1.0-check-bad`` (run r13)
     - closed

Release 1.2 plan
----------------

Rows DR-17 to DR-20 come from a review of the plan for release 1.2 (a
reserved result kind is an error, as a metal-only ECO), read against the
requirements, the 1.1 design with its spare cells and the sign-off's rules
for a frozen layout. The function held up against the interface: the
selected half, both passes, the log fields, the order of the status codes
and the behaviour of the window agree. The faults lay where the change meets
the layout. Each row stays open until the runs that cover it have passed on
release 1.2; DR-17, DR-18 and DR-20 are closed, DR-19 stays open because
the DRC draws did not reach every window of the change (runs r16 and r18).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-17
     - The plan registered a kind-3 flag beside the result word, which is
       clocked by the result stage's gated clock. Every spare flop runs on
       plain ``clk``, so the spare loads in cycles in which the RTL's
       register holds, and the sign-off's ``equiv`` fails at that register.
       Moving the spare's clock pin to the gated clock breaks the frozen
       clock tree instead.
     - high
     - No register is added. Kind 3 is decoded after the word register, in
       the decode stage, from the selected half that the stage already
       forms.
     - The sign-off's ``equiv`` and ``frozen`` checks on both 1.2 layouts
       (run r15, development, and the release run r17)
     - closed in r17: both checks pass on both layouts in the whole run
       and under the release bars, with no exception in ``frozen``
   * - DR-18
     - The plan took the raw kind of cycle 8, which drives the leak
       decision and its flop beside the root stage over the longest wires
       of the design, and a metal-only change cannot upsize a cell to win
       the delay back. The result stage also owns a single spare group,
       and a half select, an AND with the route and a flop with its
       inverters need more cells than that group holds.
     - high
     - Half bits 17:16 of the decode stage feed a NAND2 and an OR into the
       half's parity error, so the error path gains one gate and the
       redirect path none. The mapped change is counted per unit against
       that unit's spare groups before the first run, and a gate may use a
       neighbouring unit's spare where timing allows.
     - Setup at SS on the redirect endpoints and on ``res_error`` and
       ``lkp_err_event``, before and after the ECO, and the spare count per
       unit (run r15, metal-only ECO)
     - closed in r15: redirect ends within 1.3 ps of the start, the error
       ends at +174 ps or more, the count made before the layout runs
   * - DR-19
     - For windows that no DRC draw reaches, the plan ran the flow's own
       deck on the 1.2 layout and on its start and failed on new markers. A
       judged marker already in the start then passes, and a rerouted wire
       shifts stock markers, which fail unless the sign-off's list of stock
       rules is copied. The check duplicates one of the sign-off's and is
       wrong in both directions.
     - medium
     - Only the sign-off's own draws are used. Each window with a changed
       wire or a used spare that no draw reaches is named as unchecked in
       the run record and the release notes.
     - DRC draws on both 1.2 layouts, with the ECO's windows covered (runs
       r16 and r18)
     - open: 14 draws of each layout reached 34 of 36 base and all 26 strip
       windows, no marker judged; base row 11 columns 23 and 25 are named
       as unchecked in r18 and the release notes
   * - DR-20
     - After release 1.1 the 20 lowest hold ends at FF lay between 12.08
       and 12.43 ps, just above the ECO stage's 12 ps target, and a
       metal-only change can mend hold only by a detour or a spare gate
       threaded into the net. Routing untouched nets again could push
       unchanged ends below the target with nothing left to mend them.
     - medium
     - Only the changed nets are routed again, and every other net keeps
       its route. A hold miss that spares and routing cannot mend is listed
       with its figure rather than chased in an open-ended loop.
     - Hold at FF in ``func`` and ``shift``, with the 20 lowest ends before
       and after (run r15)
     - closed in r15: 44 nets routed again, no other; base ends unchanged,
       four strip ends at 11.43 to 11.98 ps, over the 10 ps margin and
       listed

Release 1.3 plan
----------------

Rows DR-21 to DR-25 come from a review of the plan for release 1.3 (a
1.25 GHz grade of both outlines, from the 1.2 sources), read against the
requirements, the released design's budgets and run records, the grade's
proposed limits and the sign-off's rules for ports and open items. Its
arithmetic held (505, 450, 490 and 370 ps, the scaling of the SRAM powers).
The faults lay in what the grade keeps from the 1.0 GHz line and in which
paths it aimed at. Each row stayed open until the runs that
cover it had passed on the grade's release run; all five were closed in
run r21.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-21
     - The plan scaled the port budgets with the period, to 320, 280 and
       400 ps and 0.8 ns on AXI4-Lite. The header parser still drives keys
       400 ps after the edge, so a key path closed to 450 ps inside has
       800 - 30 - 400 - 450 = -80 ps in the chip, and ``key_ready``, the
       results and AXI4-Lite lose 70, 100 and 200 ps in the same way.
     - high
     - The grade keeps 400, 350 and 500 ps and 1.0 ns outside, which leaves
       370, 420, 270 and 570 ps inside. The locked limits were corrected
       before the work began.
     - The sign-off's ``sdc`` and ``slack`` checks of both outlines, and
       the key port to root table path in runs r19 and r20
     - closed in r21: ``sdc`` and ``slack`` pass on both outlines; the key port to root table keeps +16.7 and +13.2 ps on the router's extraction
   * - DR-22
     - The plan named the redirect as the tightest path and aimed its one
       path-specific lever at it. With 200 ps taken from each 1.0 GHz
       slack, the leaf SRAM read to the leaf parity register goes to
       -108.7 ps, ``upd_wen`` to -63.8 ps and ``aack[32]`` to -38.3 ps,
       while the redirect keeps +30.8 ps (base) and +61.5 ps (strip).
     - medium
     - The paths are ranked by their 1.0 GHz slack less 200 ps, the leaf
       parity, update status and key port paths are named as those to
       close, and no fix may take the redirect's slack.
     - The worst path of each group at placement and after routing (runs
       r19 and r20). In the event the key port into the root table was
       the only path that needed work, and the redirect kept +117 ps or
       more.
     - closed in r21: after routing the redirect keeps +118.2 and +117.3 ps, the leaf parity path +46.7 and +28.5 ps, the update status +60.4 and +45.4 ps
   * - DR-23
     - The plan kept the die but let the netlist grow and the floorplan be
       derived again. The floorplan script derives the core width from the
       cell area at 43%, so any growth widens the core and moves the east
       pins, and the strip, routed at 49.2%, has 0.8 points (about 580
       um2) left within the floorplan check's 2 points.
     - medium
     - Utilization stays a target of the grade, threshold swaps come
       before upsizing, and the floorplan takes the die, the core and the
       pins from the released layouts (``flow/outline/``), never from the
       cell area.
     - The floorplan check and the pin comparison with the released
       layouts on both outlines, and the abstracts' comparison with
       release 1.2's (run r20: 44.1% and 49.5%, every pin kept)
     - closed in r21: the floorplan check passes at 44.1% and 49.5%, every pin is kept, and both abstracts equal release 1.2's
   * - DR-24
     - The plan set the grade's ``design`` at the 1.2 sources while
       allowing an RTL patch as its last lever. A patch that adds
       registers would then never be simulated, covered or mutated, and
       the proof against 1.2 would fail.
     - medium
     - The grade has its own design description (``design_1250.json``),
       which names the 1.2 sources and would name any patch, and every
       bench run, coverage, mutant run and proof is against it. No patch
       was needed.
     - The sign-off's ``bench``, ``gatesim``, ``coverage``, ``mutants``,
       ``rtl`` and ``equiv`` checks of the grade, and the proofs of both
       final netlists against its sources
     - closed in r21: the six checks pass on both outlines against ``design_1250.json``, and both final netlists are proved equal to its sources
   * - DR-25
     - The locked pending list holds one row ``*``, so a bench failure of
       the grade could be listed and land with CI ending SIGNOFF OPEN.
     - medium
     - The row stays, because a target that three attempts miss must stay
       listable. The testbench files are locked, and a bench, gate-level,
       coverage or mutant miss of the grade is never listed but stops the
       change that caused it. A release under ``--release`` holds no open
       item.
     - The grade's ``--release`` runs of both outlines
     - closed in r21: both ``--release`` runs of the grade pass with nothing open

Release 2.0 plan
----------------

Rows DR-26 to DR-29 come from a review of the plan for release 2.0 (the 16k
derivative, with eight leaf and four results macros, from the 1.2 sources),
read against the requirements, the released design's word layouts,
floorplan script and run records, the macro sizes and the derivative's
proposed limits. Lookups, updates, window accesses and redirects held when
worked cycle by cycle through pair 1, at the highest leaf and word, and
with a parity error in the pair that was not addressed. The area, channel,
redirect and IR-power figures were recomputed and held. The faults lay in
one word layout, the outline's shape and two details of identity and size.
Each row stayed open until the runs that cover it had passed on the
derivative; all four were closed in run r23, on the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-26
     - The plan moved the middle node's count up one bit to widen the child
       base, but payload bit 489 is the count's bit 0 in release 1.2. A
       middle node written as for 1.2 with base 0x1F0 and count 15 reads as
       base 0x3F0 (a bank D leaf instead of bank B) and count 7, so every
       count halves, odd counts change the pair, and node writers built for
       1.2 give wrong routes.
     - medium
     - The child base takes payload bit 493, which release 1.2 leaves
       unused, as its bit 9, and the count stays at payload 492:489.
     - The testbench case with middle nodes in the release 1.2 layout and
       odd counts, reading leaves in both pairs, and the word tables of the
       specification and ``interface.rst`` (Release 2.0)
     - closed in r23: the bench's ``+test=capacity`` loads middle nodes in the release 1.2 layout with odd counts 1 to 15 and base 0x1F0, with bit 493 clear and set, and passes on the RTL and the netlists
   * - DR-27
     - The plan set the core height by the leaf stack (about 182 um with
       tap rows) and also gave 565 x 225 um, which disagree. At 182 um and
       43% the core is about 690 um wide (3.8:1), off the required shape of
       about 2:1 and 300 um wider than the released core, which the
       redirect budget did not allow for. A true 2:1 core (about 504 x 252
       um) with the released single row of 364 um of macro columns leaves
       20 um a channel, where the released leaf channel needed 37 um and
       reached 120% of routable capacity in global routing.
     - medium
     - The outline keeps about 2:1. The top level is one column of four
       macros and the middle level one column of two, which brings the
       macro columns to 297.5 um and leaves about 206 um for seven
       channels. The redirect budget is recomputed for a core about 110 um
       wider.
     - The floorplan check (shape, utilization within 2 points of 43%), the
       congestion map and the worst paths by group at placement, and the
       redirect path in the run records
     - closed in r23: the floorplan check passes at 43.0% and a ratio of 2.00, global routing has no overflow (B1's read pins at 124% of the detailed router's capacity), and the redirect keeps +241.3 ps after routing
   * - DR-28
     - ``cells = 57000`` is the planned size given to the sign-off, whose
       size check allows 1.5 times it, so the bar is 85,500 cells, three
       times the estimate of 28,500.
     - low
     - No change. The setting is twice the estimate, because synthesis
       settings alone move the count by half and the estimate comes before
       the first synthesis. The first synthesis' count is recorded and the
       planned size in the specification is corrected to it. Nothing is
       added or cut to meet it.
     - The sign-off's ``size`` check, and the cell count of the first
       synthesis in the run records
     - closed in r23: the first synthesis has 28,128 cells, the specification's planned size is corrected to about 28,100, and the size check counts 28,151 of 57,000
   * - DR-29
     - With the register map kept, both slices read ``ID`` as 0x4C504D1F.
       Software that writes ``UPDATE`` with leaf 600 to a released slice,
       taking it for the derivative, updates leaf 88 (the 1.2 block
       decodes bits 8:0) and gets OKAY, and nothing lets it tell the slices
       apart first.
     - low
     - ``ID`` bits 7:5, which read 0 in the released block, hold 1 in the
       derivative (0x4C504D3F).
     - The testbench case that reads ``ID`` on the derivative, and the
       register table of ``interface.rst`` (Release 2.0)
     - closed in r23: the bench reads 0x4C504D3F in ``+test=capacity``, and the unknown-output check reads the same
