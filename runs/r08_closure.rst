Closure after the first release candidate
=========================================

The layouts of run r07 were rebuilt with three changes to the flow: repair
no longer uses clock-tree cells on data nets, extraction in the flow counts
the resistance of the vias, and the post-route ECO keeps the flow's hold
margin. The strip's M8 supply straps were also put back on the base's. The
layouts of commit 6b9b612 were judged by ``signoff run --only
slack,electrical`` on each outline; the whole sign-off of the same layouts
is in ``r10_release.rst``.

Corrected limits
----------------

The locked limits now cap the block at 50,000 cells, twice the planned
25,000, and set a goal of at most 84,100 um2 of die area. The copy in
``signoff/`` is the lock unchanged and ``signoff/pending`` is empty. The
netlist still has 25,071 cells at ``TOP_KEYS`` 31, and the base die is
395.388 x 212.490 um (84,016 um2).

Hold margin after routing
-------------------------

Repair on global routes leaves at least 10.1 ps of hold at FF in both
modes, but the routed layouts of r07 kept only +5.6 ps (base) and +4.2 ps
(strip) in the sign-off. Two causes were found.

Routing moves the data, not the clocks. ``scripts/hold_erosion.tcl`` times
the routed database of commit 6b9b612, before the ECO, once on extracted
wires and once on a new global route with the flow's estimates. Of the 20
lowest ends, the data arrived earlier on the extracted wires at 15 (base)
and 18 (strip), by up to 6.0 ps, while the capture clock moved by 2.6 ps at
most. The ends
are short paths padded by hold repair: scan inputs of neighbouring
registers, the write data and address pins of the SRAMs, whose timing views
are typical only, and the AXI input registers. None is on a clock gate.

::

  endpoint                                  estimate  extract  arrival required
  u_axi.write_address[2]$_DFF_P_/D              12.1      5.8     -5.0     +1.3
  u_root_stage.u_table.u_macro/addr_in[4]       10.7      6.8     -3.2     +0.7
  u_root_stage.u_table.u_macro/addr_in[2]       15.3      8.6     -6.0     +0.7
  u_top_stage.u_staging.rdata[26]$_DFF_P_/SI     8.2      6.7     -2.3     -0.8   (strip)

The flow's extraction also read hold higher than the sign-off's. The
platform's ``setRC.tcl`` gives via resistance in kilohms, and extraction
reads a cut layer's resistance in ohms, so after it every via extracted as
a short. Over the first 2,000 nets of the base the flow's extraction gave
53% of the resistance of the same layout extracted with the vias' 17.2,
11.8, 8.2 and 6.3 ohms. A
trial build with the ECO aiming at 12 ps but without the via resistance
reached +12.1 ps in the flow and only +8.6 ps (base) and +9.9 ps (strip)
in the sign-off.

``flow/extract.tcl`` now gives extraction the platform's via resistances in
ohms, in the ECO and the clock report. The ECO repairs hold wherever it is
under 12 ps at any scene (the flow's 10 ps, and 2 ps for the 1.4 ps by
which the sign-off still read the base lower), routes the changed nets
again and repeats. It reports the 20 lowest hold ends at FF in ``func`` and
``shift`` before and after (``routed_hold_*.rpt``, ``final_hold_*.rpt``).

::

  eco: hold slack 5.8 ps at fast, under 12.0 ps                (base)
  eco: round 1 routes 142 nets anew
  eco: hold slack 6.7 ps at fast, under 12.0 ps                (strip)
  eco: round 1 routes 237 nets anew
  eco: hold slack 11.8 ps at fast, under 12.0 ps
  eco: round 2 routes 2 nets anew

Setup at SS in the flow was the same before and after the ECO (+81.5 and
+82.5 ps). The 20 lowest hold ends in the sign-off, at FF, are the same in
both modes, because the scan inputs are timed in ``func`` too:

::

  base                                            strip
  10.7  u_root_stage.u_table.u_macro/wd_in[36]    10.5  u_top_stage.u_sram2.u_macro/wd_in[0]
  11.1  u_root_stage.u_table.u_macro/wd_in[35]    10.7  u_root_stage.u_table.u_macro/wd_in[54]
  11.2  u_middle_stage.u_sram1.u_macro/wd_in[253] 10.7  u_result_stage.decode_pass[23]$_DFF_P_/SI
  11.3  u_update.keys[38]$_DFF_P_/SI              10.8  u_top_stage.u_sram2.u_macro/wd_in[2]
  11.4  u_axi.write_data[17]$_DFF_P_/D            10.9  u_top_stage.u_sram3.u_macro/wd_in[124]
  ...   (20th: 11.7 ps)                           ...   (20th: 11.6 ps)

No end was left under 10 ps, so none is listed as unmendable.

.. list-table:: Hold at FF and setup at SS in the sign-off, worst of ``func`` and ``shift``
   :header-rows: 1

   * - Layouts
     - Flow, hold after ECO
     - Hold, base
     - Hold, strip
     - Setup, base
     - Setup, strip
   * - r07 (4882aac)
     - ECO on misses only
     - +5.6
     - +4.2
     - +105.1
     - +113.8
   * - trial, vias extracted as shorts
     - +12.1, +12.1
     - +8.6
     - +9.9
     - +112.7
     - +99.6
   * - 6b9b612
     - +12.1, +12.1
     - +10.7
     - +10.5
     - +91.3
     - +107.6

The base's worst setup path, from a leaf SRAM's read data to the leaf's
parity error register, lost 23 ps against the trial. The ECO did not change
it. The layouts differ from the trial's from placement on, because the
tree's buffer was then barred from repair.

Clock-tree cells on data nets
-----------------------------

In r07 repair put a ``CKINVDCx20`` on the scan-enable tree. The kit's clock
inverters and clock gates, and ``BUFx12f_ASAP7_75t_L``, of which the tree is
built, are now barred from repair in every stage after synthesis, and only
the tree builder is given the buffer. ``make clock-cells`` checks on a
layout that every output of such a cell lies in the clock network.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock-tree cells on data nets
   * - trial with only the clock inverters and gates barred (base)
     - 2, ``BUFx12f_ASAP7_75t_L`` rebuffers of setup repair (``rebuffer1096``, ``rebuffer2650``)
   * - 6b9b612, base
     - 0 (606 tree buffers and 101 clock gates on clock nets)
   * - 6b9b612, strip
     - 0 (543 tree buffers and 101 clock gates on clock nets)

``make clock-cells-bad`` swaps one data inverter for a ``CKINVDCx5p33`` and
the check fails on it. The scan shift and scan table checks on these
layouts are in ``r10_release.rst``.

Surviving mutant
----------------

Mutant 95 of the sign-off's draw holds ``active`` of ``lpm_top_stage`` at 1,
so the top stage's bank is clocked in every cycle. It changes no port, and
the sign-off's testbench must not look inside the design. ``make
bank-check`` binds a checker into the four lookup stages of the RTL and
repeats every testbench run; on a copy of the RTL with the mutation (``make
bank-check-bad``) it fails at the first clock edge:

::

  ERROR: lpm_slice_tb.dut.u_top_stage.u_bank_check: bank clocked at 0.5 ns with no pass for the stage

The sign-off's mutant figures are unchanged (all 30 of 30, control 19 of
20), because its mutant check runs the testbench alone. The specification's
test plan names the mutant and the test.

Strip supply pins
-----------------

The strip's core starts 21.87 um above the base's, which is no multiple of
the 21.6 um M8 pitch, so its M8 supply straps lay 0.27 um off the base's.
Their offset in the strip is now taken back by that amount. With the strip
abstract placed 21.87 um up, its nine M8 straps of each net lie on the
second to tenth of the base's.
