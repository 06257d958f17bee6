=====================================================
Run 08: the base after the second review's fixes
=====================================================

1. Cause
========

The second review of the plan found that an idle credit return left in
beat 7, 13 cycles after the read, while the testbench counted to beat 0 and
printed 6 (Design review, R4). It also found that a core reset shorter than a
``clk_sb`` period reset only the core side of the sideband FIFOs (R6), and
the review of the later changes added the case of a cleared pointer crossing
ahead of the reset indication (L2). The testbench printed 13 cycles for the
old RTL once it counted to the first beat that holds the credit, and the
short core resets failed there.

2. Fix
======

The header now carries the status limit in beat0[31:24], filled as beat 0
passes the mux, and the receiver keeps applying the trailer's copy. Each
sideband FIFO's core side holds a reset request until the sideband side
answers, and each side clears its pointers only while the other side is
held. The RTL, the specification and the reference model changed together,
and the base was rebuilt from synthesis.

The rebuilt layout failed sign-off hold at FF by 2 ps on one receive buffer
write-data pin (``u_rxbuf_o2h.u_bank1``), whose macro clock lands later once
the wires are extracted: global routing showed 19.5 ps there, detailed
routing 1.7 ps, sign-off -2.0 ps. A hold margin of 35 ps at global route
instead of 20 buffered 9,470 endpoints, grew the design by about 4,600 cells
and still left that endpoint at -2.1 ps, so it was dropped. The routed design
now gets a hold repair on its extracted wires with an 8 ps margin, after
which only the new buffers are placed and only their nets routed again
(``flow/10_detail_route.tcl``). The tool padded 891 endpoints that met hold
narrowly, with 516 buffers and 220 resized cells, and the second detailed
route ended with no violation (``tools/excerpts/08_review_fixes.txt``).

3. Figures
==========

The figures before and after are listed below. The flow's figures are its own
reports of ``build/flow/11_finish.summary``; the sign-off figures come from the
whole sign-off run of this layout, recorded in ``runs/signoff.csv``.

================================  ================  =================  ==========
Figure                            Run 07            This run           Limit
================================  ================  =================  ==========
Setup, func, SS                   +46.9 ps          +72.6 ps           >= 0
Setup, shift, SS                  +312.3 ps         +274.6 ps          >= 0
Hold, worst (FF, both modes)      +0.7 ps           +16.3 ps           >= 0
Port registers from the mean      10.4 ps           15.8 ps            47 ps
Clock slew at TT                  33.7 ps           37.6 ps            60 ps
Static drop VDD / VSS             2.05% / 1.91%     2.06% / 1.92%      3%
Power on the workload, TT         121.8 mW          122.5 mW
Placed cells (synthesized)        41,268 (29,703)   42,424 (29,941)
Cell area                         6,552.2 um2       6,681.7 um2
DRC markers, LVS                  0, pass           0, pass            0
Credit return, idle               6 (to beat 0)     6 (to the limit)   6 cycles
Cycles per flit, workload         8.0               8.0                8.0
Mutants caught                    29/30, 18/20      29/30, 18/20       26, 14
================================  ================  =================  ==========

The whole run ended as follows::

  PASS  slack        36 of 36 items passed, 294 s
  PASS  drc          3 of 3 items passed, 1377 s
  PASS  clocks       22 of 22 items passed, 1572 s
  SIGNOFF PASS rta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the scan shift through all
twelve chains (822 flops on each of ten ``clk_core`` chains, 87 and 137 on the
others) with both planted scan faults rejected, the four-state run of the RTL
and the final netlist with its planted fault rejected, and the floorplan and
scan target check. That check reads the placed design before the clock tree
(SLVT 7.7% of its cells). The SLVT share of the routed block, from the flow's
own check at the finish stage, is 9.9% of its 42,424 standard cells, with
taps and fillers left out.

No change was aimed at the setup margin, which moved with the rebuilt
netlist. The worst setup path is ``u_tx_host.u_replay_lo`` read data into the
CRC share register, through a typical-only macro view, so the figure is an
estimate.

The timing, clock and drop items of the run are kept in
``runs/08_signoff_excerpts.txt``.

4. Not checked
==============

ASAP7 has no antenna rules and no LVS deck, so LVS traced the GDS's metal and
vias to the cells' pins and took the SRAMs as their LEF pins. DRC ran on 65 of
the die's 324 windows, as the command draws them. The three surviving mutants
are the ones of run 07, each judged unable to change a port. The race of L2
(Design review) needs a synchronizer that resolves a cycle late and is not
simulated. Timing, power and drop on paths through the SRAMs rest on their
typical-only views and are estimates.
