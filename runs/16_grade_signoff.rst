=========================================================
Runs 16 and 17: sign-off of the 1.2 GHz grade
=========================================================

1. Layout
=========

The grade was synthesized with LVT, RVT and SLVT at the higher effort (run
15, Section 3) and laid out by ``make grade`` at commit c97cc3c with the clock
tree fix of eb96910, in 3.4 minutes on 8 threads. Its stages are listed below,
in the flow's own timer at SS.

==================  ========  =======  =======  ========  ==========  =====
Stage               WNS ps    TNS ps   Hold ps  Cells     Area um2    SLVT
==================  ========  =======  =======  ========  ==========  =====
synthesis           met, 1    0                 30,905
placement           +22.2     0        +5.2     35,386    6,064.6     11.7%
clock tree          +26.0     0        +9.7     41,383    6,623.6     13.6%
global route        +21.7     0        +20.0    45,589    7,013.3     17.4%
detailed route      +32.8     0        +16.8    45,919    7,042.2     17.2%
==================  ========  =======  =======  ========  ==========  =====

Global route left no edge short of tracks (10 edges over the adjusted
capacity, all with free tracks), and detailed routing ended with no
violation. Hold repair at global route added 3,989 buffers and after
detailed routing 330. Timing repair at global route swapped cells to SLVT
on the transmitters' paths, which took the share from 13.6% to 17.4%.

2. The project's checks
=======================

Each check of the project passed on this layout:

* ``make grade-checks``: the scan shift through all 12 chains, with both
  planted scan faults rejected; the four-state run on the grade's RTL and
  on its routed netlist; the layout target check, with the utilization at
  floorplan 47.48%, the release outline, pin sides, macro orientation,
  chains of 826 or 827, 88 and 221 flip-flops, and SLVT at placement 11.7%;
* ``make grade-equiv``: the routed netlist is equivalent to the grade's RTL,
  proved in 14 s;
* the SLVT share after routing is 17.2% of the 45,919 cells, taps and
  fillers left out, in the flow's finish check.

3. Sign-off, run 16
===================

The whole sign-off command ran on the layout at commit c7220a4 with
``--record``, on 7 cores in about 36 minutes, and gave::

   SIGNOFF PASS rta_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check passed its bars at 29 of 30 and 17 of 20, but one control
mutant survived that both revisions' runs catch::

   rta_sb_fifo.sv:103: bit 0 of the value after 'end else if (read) begin' inverted, in the logic of u_sb_host.u_fifo_in.rd_binary

The mutant flips bit 0 of the inbound FIFO's read pointer in every
``clk_core`` cycle without a read, so a read picks an entry by the cycle's
parity. The testbench keeps ``clk_sb`` at 5 ns, which at the grade's
0.83333 ns is exactly six ``clk_core`` periods, so every sideband write meets
``clk_core`` at one phase and the parity always lands on the entry written.
At 0.94118 ns (5.3125 periods) or at 0.8363 ns the phase drifts and the
sideband test fails at the first wrong read. On the chip the two clocks are
asynchronous, so this is a gap of the testbench at the grade's period, not
of the design. The locked testbench cannot change, so the grade's
configuration now adds three runs of the same testbench at 0.8363 ns:
``test=sideband``, ``test=reset_core`` and ``test=reset_cfg`` then
``test=reset_sb``. The first catches the mutant. They count for coverage
and mutants, but not under the release bars, where the mutant survives
again (17 of 20).

4. Sign-off, run 17
===================

The whole command ran again at commit d4b272a, with the added runs and
``--record``, on 14 cores in 29 minutes. The layout was run 16's, and every
timing, power, drop and size figure came out the same; only the control
mutants rose to 18 of 20. The verdict lines are kept in
``runs/16_signoff_excerpts.txt``::

   PASS  mutants      2 of 2 items passed, 1207 s
   PASS  ir           2 of 2 items passed, 1341 s
   SIGNOFF PASS rta_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below against the limits. Timing through the
SRAMs, power and drop rest on the macros' typical-only views and are
estimates.

==================================  ======================  =================
Figure                              Run 17                  Limit
==================================  ======================  =================
Setup, func, SS                     +42.8 ps                >= 0
Setup, shift, SS                    +169.8 ps               >= 0
Hold, worst (FF)                    +16.1 ps                >= 0
Port registers from the mean        10.2 ps                 41 ps
Clock skew, clk_core                19.5 ps
Clock slew                          32.3 ps                 60 ps
Static drop VDD / VSS               2.30% / 2.17%           3%
Power on the workload, TT           139.7 mW
Placed cells (synthesized)          45,919 (30,893)
SLVT share                          17.2%                   25%
DRC, LVS                            0, pass                 0
Cycles per flit, credit return      8.0, 6                  8.0, 6
Reserve rate                        8.533 cycles            8.54
Line, branch coverage               100%, 100%              90%
Mutants caught, all / control       29/30, 18/20            26/30, 14/20
                                    (17/20 bench alone)
==================================  ======================  =================

5. Path classes
===============

``flow/path_classes.tcl`` read the worst path of each class of the plan's
budgets (Plan, Section 16.3) from run 17's extraction. They are listed below
against the ECO revision of run 12 at 941.18 ps, in ps.

==============================  ===============  ==================
Class                           Run 12, ECO      Run 17, 833.33 ps
==============================  ===============  ==================
Credit loop, optical side       +21.5            +114.3
Reserve compare to the grant    +21.5            +175.0
Credit loop, host side          +182.0           +108.2
Replay macro read               +44.1            +42.8
Buffer macro read               +557.2           +445.3
Grant to the beat mux           +72.0            +75.3
Credit-limit stages             +117.9           +132.7
Link inputs                     +228.2           +162.1
Link outputs                    +139.9           +173.1
AXI4-Lite ports                 +551.3           +361.6
==============================  ===============  ==================

The reserve compare needed no change of the loop. Synthesized with the
arbiter, its launch register drives 3.3 fF in place of 11.0 fF, which takes
its clock to output from 162.6 to 109.5 ps, and the compare and grant logic
run through 13 cells, most of them SLVT, in 465.4 ps against the ECO's
667.4 ps. The replay macro read keeps its 239.8 ps from clock to output and
its late macro clock (52.6 ps after the capture register's), and gained its
margin in the CRC share: SLVT cells at the macro's output and an XOR tree
rebuilt for the new clock take 452.0 ps against 577.1 ps. The worst path of
the grade is that read, at +42.8 ps, where release 1.0's was +44.0 ps.

6. Not run
==========

Signal integrity, electromigration, dynamic drop and antenna rules were not
analysed, and the DRC deck ran on the windows that the sign-off command
draws, as for release 1.0 (Integration notes, Section 9). No run drives
``clk_sb`` slower than 200 MHz at the grade.

The tool log lines that this record cites are kept in
``tools/excerpts/15_16_grade.txt``.
