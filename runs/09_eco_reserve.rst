=========================================
Run 09: the replay credit reserve ECO
=========================================

1. Change
=========

The ECO revision adds ``CTRL.RESERVE`` (Interface specification, Section 4.8)
to the routed base of run 08. The RTL change is ``eco/rta_reserve_rtl.patch``
and the testbench and model change ``eco/rta_reserve_bench.patch``. ``make
eco`` applies both to a copy of the sources, synthesises the patched RTL for
the proofs, and runs ``flow/eco_reserve.tcl`` on ``build/flow/11_finish.odb``.

No tool computes the patch, so ``flow/eco_reserve_patch.tcl`` builds it by
hand from register outputs and finds its patch points by query:

* the RESERVE flip-flop with its lane-1 write decode, reset and read-back
  (16 cells with the flop), on the clock leaf and in the scan chain right
  after a ``CTRL.TIMEOUT`` flip-flop;
* in ``u_tx_opt``, each candidate far limit compared with ``spent_next``
  straight from the registers (16 XNOR2, 4 AND4), ``far_valid`` selecting the
  result (AO33), and the replay-window signal gated by "not the last credit,
  or no reserve" (AOI21) at the two gates where it enters the new-flit grant
  and the credit-only choice (24 cells, with an inverter for each of
  ``far_valid`` and the window).

The same script edits the routed base (``flow/eco_reserve.tcl``), where only
the 40 new cells are legalised and only their nets and the nets whose pins
changed are routed again, and the base's synthesized netlist
(``flow/eco_reserve_synth.tcl``), which is the ECO's ``files.synth``.

The layout took three tries, each judged on the extracted wires of the
patched routing:

==================================================  ============  =======
Version                                             Setup, SS     TNS
==================================================  ============  =======
muxed limit compared with ``spent_next``, fillers   -222.8 ps     -29,788
kept, x1 cells
compare straight from the registers, fillers out    -15.2 ps      -72.9
for the legalisation, NAND2 and AND2 at the end
as above with AOI21 at the end and x2 comparators   +30.8 ps      0
==================================================  ============  =======

In the first, the legaliser found no free site near the new cells and moved
them up to 121 um, and the chain from ``far_valid`` had six new stages of x1
cells on long wires. The base's worst path, +30.8 ps in the flow, stayed the
worst in the third.

The first whole sign-off run failed one check: ``equiv`` left 292 registers
undecided, mostly the CRC's XOR trees, because ``files.synth`` was then a
fresh synthesis of the patched RTL, which maps them differently from the
base. ``files.synth`` became the base's synthesized netlist with the same
patch, and the equivalence checker proves both it and the routed ECO netlist equal to the
patched RTL (``make eco-equiv``, ``tools/excerpts/09_eco_reserve.txt``).
Against the unpatched RTL the routed ECO netlist was not proved: the equivalence checker
ended inconclusive at its 600 s budget.

2. Figures
==========

The second whole run of ``signoff/rta_eco.toml`` gave SIGNOFF PASS, and its
figures are recorded in ``runs/signoff.csv`` under ``rta_eco``. The figures
are listed below beside the base's run 08.

================================  =================  =================  ==========
Figure                            Base, run 08       ECO, this run      Limit
================================  =================  =================  ==========
Setup, func, SS                   +72.6 ps           +67.4 ps           >= 0
Setup, shift, SS                  +274.6 ps          +274.7 ps          >= 0
Hold, worst (FF, both modes)      +16.3 ps           +16.3 ps           >= 0
Port registers from the mean      15.8 ps            15.8 ps            47 ps
Static drop VDD / VSS             2.06% / 1.92%      2.06% / 1.92%      3%
Power on the workload, TT         122.5 mW           122.5 mW
Cells added, removed, moved                          40, 0, 0           80, 300
Nets routed again                                    111
Clock tree, ports, pins, outline                     unchanged          frozen
Cycles per flit, RESERVE clear    8.0                8.0                8.0
Cycles per flit, RESERVE set                         8.533              8.54
Credit return, idle               6                  6                  6 cycles
Mutants caught                    29/30, 18/20       29/30, 18/20       26, 14
DRC markers, LVS                  0, pass            0, pass            0
================================  =================  =================  ==========

The ECO's worst setup path is now the new check, from
``u_rx_opt.far_limit[3]`` to ``u_tx_opt.u_output.mux_valid``, at +67.4 ps.
The clock tree check counts one more clock pin (8,445), the RESERVE flop on
an existing ``clk_cfg`` leaf, which ``[frozen]`` lists as its one exception.

The run ended as follows::

  PASS  frozen       6 of 6 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 277 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS rta_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the ECO netlist: the scan shift through
all twelve chains, with the ``clk_cfg`` chain one flop longer (88), and the
four-state run of the patched RTL and the ECO netlist.

The timing, clock and drop items of the run are kept in
``runs/09_signoff_excerpts.txt``.

3. Not checked
==============

The reserve's rate is measured with traffic in one direction, and the
reserve is tested at six staging entries only (Plan, Section 15.4). The
ECO's cells were placed by the legaliser alone, with no timing repair, and
the margin above rests on the routed extraction of that placement. DRC ran on
65 of the die's 324 windows, as the command draws them. As in run 08, ASAP7
has no antenna rules or LVS deck, and figures through the SRAMs are estimates.
