=======================================================
Run 12: sign-off of both revisions on the reviewed RTL
=======================================================

1. Result
=========

The layouts of run 12 were built by ``make`` at commit 52ab518, after run
11's two configuration faults were fixed. The flow's inputs have not changed
since. The project's own checks passed on both layouts, and the whole
sign-off command was then run on each revision side by side, seven cores each,
with ``--record`` at commit 25a8a3c. Both gave SIGNOFF PASS::

   SIGNOFF PASS rta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rta_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The verdict lines of every check are kept in ``runs/12_signoff_excerpts.txt``
and the figures in ``runs/signoff.csv``. The command cannot apply the release
bars and write the record in one run, so the release bars were applied in
run 13, against this record. The runs took 36 minutes side by side, most of
it in the exception and drop checks.

2. Figures
==========

The main figures of both revisions are listed below. Timing, power and drop
on paths through the SRAMs rest on their typical-only views and are
estimates.

================================  ==================  ==================  ===============
Figure                            Base                ECO revision        Limit
================================  ==================  ==================  ===============
Setup, func, SS                   +44.0 ps            +21.5 ps            >= 0
Setup, shift, SS                  +228.9 ps           +228.9 ps           >= 0
Hold, worst (FF)                  +17.5 ps            +17.5 ps            >= 0
Port registers from the mean      10.4 ps             10.5 ps             47 ps
Clock skew, clk_core              22.8 ps             22.9 ps
Clock slew                        37.9 ps             37.9 ps             60 ps
Static drop VDD / VSS             2.03% / 1.91%       2.03% / 1.91%       3%
Power on the workload, TT         122.7 mW            122.7 mW
Placed cells (synthesized)        42,584 (30,538)     42,625 (30,579)
DRC, LVS                          0, pass             0, pass             0
Line, branch coverage             646/646, 287/287    652/652, 290/290    90%
Mutants caught, all / control     29/30, 18/20        29/30, 18/20        26/30, 14/20
Cells added / moved                                   41 / 0              80 / 300
Reserve rate                                          8.533 cycles        8.54
================================  ==================  ==================  ===============

The base's worst setup path runs from the read data of ``u_tx_opt``'s upper
replay macro into ``u_output.out_share_full``, an estimate on the macro's
typical view. The ECO revision's worst path runs from
``u_tx_opt.u_arbiter.spent_next`` through the reserve compare and the shared
window gate into ``u_output.select_entry``, at +21.5 ps against run 09's
+67.4 ps, because the window now enters the grant one gate deeper. The
``[frozen]`` check found no change to the ports, pins, pin order, outline or
clock tree other than the allowed ``RESERVE`` flip-flop.

Against run 11 the synthesized netlist changed with the constraints (30,641
to 30,538 cells), although only the flow's ``scan_en`` exception moved out of
``func.sdc``. The SLVT share of the routed base is 7.3% of its 42,584
standard cells, taps and fillers left out, in the flow's finish check.

3. Sideband outputs
===================

The sideband data outputs were driven from ``clk_core`` FIFO storage through
the read mux, under a ``set_max_delay`` of one ``clk_core`` period from
``clk_core`` to the ports. They are now registered on ``clk_sb``. The slacks
below were read in the flow's own timer at SS on the routed bases of run 08
and run 12.

=========================================  ==================  ==================
Path                                       Run 08              Run 12
=========================================  ==================  ==================
``clk_core`` storage to ``sb_*_out_data``  +686.4 ps (bound)   none
``clk_sb`` register to ``sb_*_out_data``   +1,981.4 ps         +2,414.3 ps
``clk_core`` storage to the output         none                +460.5 ps (bound)
register
Outbound latency, ``clk_sb`` edges         2 (3 late)          3 (4 late)
=========================================  ==================  ==================

The latency counts from a message's write on ``clk_core`` to the first
``clk_sb`` edge from which it is on the port. The larger figure applies when
a synchronizer's first stage resolves a cycle late. The block's timing views
no longer carry a ``clk_core`` arc on a sideband port.

4. Not run
==========

Signal integrity, electromigration, dynamic drop and antenna rules were not
analysed, and the DRC deck ran on 65 of the die's 324 windows (Integration
notes, Section 9).

The tool log lines that this record cites are kept in
``tools/excerpts/10_12_rebuild.txt``.
