Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone: both
outlines from synthesis to GDS, a whole ``signoff`` run of each outline
side by side, then the project's own checks.

First run, commit 64cc220
-------------------------

Both outlines passed 26 checks and failed one, the same in each:

::

  FAIL  crossings    3 of 4 items passed, 350 s
          fail reset/rst_n: rst_n reaches u_axi.g_byte[0].u_gate_endpoint.u_cell.ENA,
          which is no flip-flop, rst_n reaches u_axi.g_byte[0].u_gate_scratch.u_cell.ENA,
          which is no flip-flop, ... and 190 more
  PASS  drc          3 of 3 items passed, 4471 s
  SIGNOFF FAIL lpm_slice-base (not signed off): 26 passed; failed: crossings

Synthesis had merged the scan bypass of the core reset synchronizer
(``rst = scan_mode ? !rst_n : stage[1]``) into the gates of the reset's
loads. One of them was

::

  OA222x2 _29886_ (.A1(_08133_), .A2(rst_n), .B1(scan_mode), .B2(_05235_),
                   .C1(rst_n), .C2(_05235_))

where ``scan_mode`` held low no longer makes any input constant, so ``rst_n``
still reached 193 registers and clock-gate enables, and an asynchronous edge
of the pin could glitch them. The netlist of 0ce16a2 had the bypass in an
AO22 whose ``scan_mode`` term the constant removes, which is why the check
passed in ``r05_signoff.rst``. The fix (commit ae2aca3) keeps the bypass term
``scan_mode & !reset_n`` as a net of its own, which ``scan_mode`` held low
makes constant. The crossing check passed on the new base netlist in a run
of that check alone, and the run was repeated.

Second run, commit ae2aca3
--------------------------

The crossing check passed on both outlines, and so did every other check
that had ended when the run was stopped, except one:

::

  FAIL  gatesim      9 of 18 items passed, 1683 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
          BENCH FAIL (28060 errors), after: ERROR at edge 41: read data with
          no read outstanding

Every run failed on the synthesized netlist and passed on the routed one.
A trace of the synthesized netlist in the same simulator showed the design
answering the bench's reads correctly, one cycle apart from the RTL: the
bench set ``s_axi_rready`` with a nonblocking assignment at the ``aclk``
edge, and the netlist's flops, whose clock passes through one more
continuous assignment than the bench's, sampled the new value at that edge.
The RTL and the routed netlist, whose clock passes through the tree's
buffers, sampled the old one. This is a race of the bench, not of the
design; the netlist of 64cc220 happened to fall on the other side of it.
The bench now drives the key and AXI inputs through copies delayed by a
quarter period (commit 4882aac), as it already drove the reset pins. All
nine runs then passed on the synthesized netlist of ae2aca3, and on the RTL
for 6 seeds and 3 start states. The run was stopped before its DRC and
mutant checks ended, and repeated on 4882aac; the layouts are the same,
since the RTL and flow did not change.

Third run, commit 4882aac
-------------------------

Both outlines end in SIGNOFF PASS, with 28 checks passed each, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels and faults not
applicable. The lock was compared and passed. The figures are in
``runs/signoff.csv``.

::

  PASS  gatesim      18 of 18 items passed
  PASS  crossings    4 of 4 items passed
  PASS  drc          3 of 3 items passed, 4783 s
          note: the deck ran on 176 of the die's 880 windows; --seed draws others
          note: 73225 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF PASS lpm_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpm_slice-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, layouts of ae2aca3
   :header-rows: 1

   * - Figure
     - base
     - strip
   * - setup slack, func, SS / TT / FF (ps)
     - +105.1 / +258.0 / +320.8
     - +113.8 / +265.1 / +324.8
   * - hold slack, func, SS / TT / FF (ps)
     - +29.3 / +17.4 / +5.6
     - +24.7 / +17.7 / +4.2
   * - setup / hold slack, shift, SS / FF
     - +4.55 ns / +5.6 ps
     - +4.56 ns / +4.2 ps
   * - clock skew, port register spread from the mean (ps)
     - 21.8, 11.2
     - 25.3, 10.6
   * - clock slew at TT (ps, limit 60)
     - 30.5
     - 25.9
   * - placed cells, cell area (um2)
     - 34,166, 5,183.0
     - 33,203, 5,079.6
   * - utilization
     - 44.1%
     - 49.1%
   * - power on the workload (mW), of which SRAMs
     - 77.5, 69.5
     - 77.8, 69.5
   * - static IR drop, worst rail
     - 0.86% (6.0 mV)
     - 0.86% (6.0 mV)
   * - router violations, wire length (um)
     - 0, 453,166
     - 0, 454,464
   * - lines and branches covered, mutants killed (all, control)
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%

The project's own checks that ``make signoff`` runs after the two sign-off
runs use the scripts of the commit under test. On these layouts the
floorplan and scan check of 4882aac missed 54 (base) and 20 (strip) scan
enables and the scan table check two chain heads, because repair had put a
``CKINVDCx20`` on the ``scan_en`` tree and inverter pairs ahead of two
chain heads, which the scripts did not follow. The scripts were corrected
in commit 70f48b2, and the own checks were run again on the same layouts
(built from ae2aca3 in the working checkout, as the flow repeats exactly):
all 16 scan shifts of each outline pass, the scan table has no miss, the
floorplan check passes (utilization 44.1% and 49.1% routed), no port
register lies beyond 30 ps of the mean in the clock report, SLVT is 1.4%
(base) and 2.9% (strip) of the cells, no control output is unknown after
reset in the RTL, synthesized or placed netlist, the fixed pins and south
order are kept, and the two routed netlists are proved equal in functional
mode. The bad inputs of floorplan-case and scan-shift-bad still fail. The
own-check part of the clean-checkout run itself was not waited for.

The hold slack at FF is the tightest figure, +5.6 ps (base) and +4.2 ps
(strip) by the sign-off's extraction, where the router's own extraction
reads +6.3 ps and +4.0 ps. All SRAM timing and power figures rest on
typical-only views and are estimates.
