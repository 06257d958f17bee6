==========================================
Run 11: first sign-off of the rebuilt base
==========================================

1. Layout
=========

Run 11 rebuilt the base on the RTL of the review cases L3, L4, L9 and M1 to
M3, with each regfile block back in phase with the M5 tracks (run 10), and
applied the ECO script to it. Detailed routing ended with no violation. The
flow's figures at the finish stage are listed below, against run 08.

==========================  ==============  ==============
Figure                      Run 08          Run 11
==========================  ==============  ==============
Setup, SS (flow)            +30.8 ps        +40.2 ps
Hold, FF (flow)             +16.3 ps        +17.8 ps
Hold buffers, global route  3,324           3,760
Placed cells                42,424          42,951
Synthesized cells           29,941          30,641
SLVT share, routed          9.9%            5.2%
Utilization at floorplan    47.00%          47.36%
ECO cells added             40              41
ECO setup, SS (flow)        +30.8 ps        +16.5 ps
==========================  ==============  ==============

The ECO added one cell more than in run 09 because the replay window now
enters the arbiter through one gate that both decisions share. Its worst path
runs from ``spent_next`` through the new compare into
``u_tx_opt.u_staging.slot_after``. The project's own checks passed on both
layouts: scan shift through all twelve chains with both planted faults
rejected, the four-state runs with their planted fault rejected, the layout
target check, and the equivalence of both ECO netlists with the patched RTL.

The planted scan fault with its scan enable tied low is now rejected by an
unknown scan output rather than by wrong bits, because the flop's functional
input is unknown during the flush behind the longer core reset pipeline. The
check accepts that message as well (commit a93d6f2).

2. Sign-off
===========

The whole sign-off run of the base failed two checks and passed the other 26::

   FAIL  structure    6 of 7 items passed
         fail listed: 14 [[allow]] names that match no finding:
         unread_input sb_host_in_data[1], ...
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 11 exceptions match no path in any mode:
         set_false_path at constraints/func.sdc:155
   SIGNOFF FAIL rta (not signed off): 26 passed; failed: structure, exceptions

``LINK_INIT_DONE`` now reads argument bits 7:0, so the allowed list of unread
sideband inputs was seven bits too long on each side. It now names bits 23:8
only. The exception was the setup false path from ``scan_en`` to ``clk_sb``
of run 10. Both sign-off modes hold ``scan_en`` constant, so it matches no
path there. It moved to ``constraints/flow.sdc``, which only the layout flow
reads. The ECO revision's run was stopped after its first checks, since both
faults lie in files that it shares.

The figures of the run are listed below. They stand for the layout of this
run, whose constraints differ from run 12's only by that move.

============================  ===============
Figure                        Run 11
============================  ===============
Setup, func, SS               +50.9 ps
Setup, shift, SS              +269.4 ps
Hold, worst (FF)              +16.9 ps
Port register skew            11.6 ps
Clock slew                    32.2 ps
Static drop                   2.05%
Power on the workload, TT     122.8 mW
DRC, LVS                      0, pass
Line and branch coverage      646 of 646, 287 of 287
Mutants caught                28 of 30, 18 of 20 in control
============================  ===============

The surviving mutant 25 (the release of ``core_held``) was then caught by a
new test that stops ``clk_sb`` across a core reset. The other three are the
ones that the plan argues cannot reach a port (Plan, Section 15.3).
