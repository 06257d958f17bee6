=============================================================
Run 26: release 1.3's layouts and their sign-off with record
=============================================================

The changes of run 25's trial F went into the flow (commit 34a2224), and
every level was built again from synthesis and signed off in a whole run
of the sign-off command with ``--record``, each level in its own folder on
5 cores. Two faults were found and fixed on the way, the ECO's reshaped
clock wire (Section 2) and the grade's delay cell on a scan input
(Section 3).

1. Builds
=========

``make finish gds views`` rebuilt the base in 4.5 minutes on 8 threads. Its
synthesized netlist and placement were release 1.2's byte for byte, and its
routed layout was trial F's byte for byte, although the trial had run on 5
threads, so the layout stages do not depend on the thread count. The grade
took 6.7 minutes (``make grade``), and ``make census`` and ``make
grade-census`` counted both::

   rta       cells after routing 37781, PASS  hold buffers 2106, goal 3625 or fewer
   rta_1200  cells after routing 42043, PASS  hold buffers 3032, goal 4204 or fewer

The project's own checks passed on each level before its sign-off run: the
scan shift through all twelve reordered chains with its two planted faults
rejected, the four-state runs with theirs, the layout target check with its
eight planted faults rejected, and the equivalence proofs of the ECO's and
the grade's routed netlists (the ECO in 19 s).

2. The ECO's clock wire
=======================

The ECO of the recovered base first failed ``make eco-checks``::

   nets with the same connections and other wires: 13
   FAIL clock net u_rxbuf_h2o.u_bank0.u_macro_clock_out has other wires than in the base

The router had reshaped two M5 patches of that regfile clock net, at
x 257.2 um beside the regfile's clock pins, where the change's nets and
eleven neighbours were routed again. The shapes had moved, not grown: one
patch lost 19 nm at its top and the other gained 19 nm at its bottom. Three
trials in a copy of the project did not keep the router off the patch:
routing the clock nets first, holding them dont_touch, and a global route
band along each macro's pin edge, which moved three clock nets instead of
one. Putting the base's wiring back into a copy of the ECO's DEF and
checking it with the router's rules found no marker.

``flow/eco_reserve.tcl`` now writes the routed ECO as DEF, and
``flow/eco_clock_wires.py`` lists every clock net whose connections are the
base's and whose wires are not. The script gives each its base wires back
with the database's wire encoder and runs the router's DRC check, which
must find no marker. On a planted clock wire moved out of the die that
check gave two markers. On release 1.3's ECO::

   clock nets with other wires than in the base: 1
   DRC markers with the clock wires restored: 0

``make eco-checks`` then passed, with the 108 nets of the change and 12
signal neighbours routed again, no clock wire or special net changed, and
its planted clock wire fault rejected. The wire and via statements removed
and added were 164 and 202 on M1, 498 and 792 on M2, and 7 and 63 on M7,
with nothing above M7.

3. The grade's scan input
=========================

The grade's first sign-off run gave SIGNOFF PASS with a functional setup
slack of +15.2 ps at SS, under the recovery's goal of +20 ps::

   scan_in[6] (in)                          0.0224   0.7611
   rebuffer6449/Y (HB1xp67_ASAP7_75t_R)     0.1585   0.9196   slew 0.2883
   hold14029/Y (HB2xp67_ASAP7_75t_R)        0.1206   1.0402
   u_xfer_o2h.second_data[176]$_DFF_P_/SI            1.0403
   slack (MET)                                       0.0152

The scan input reaches its chain's first flip-flop through a repair buffer
that drives 12.5 fF of wire. Hold repair after global route had sized that
buffer down from BUFx3 to the delay cell HB1xp67 to slow the path, and the
delay cell could not drive the wire. The flow's timer read the path at
+23.9 ps. Four such cells were in the grade and none in the base.

``repair_hold`` now restores any logic or repair cell that the repair sizes
down to a delay cell, and repairs again with those cells held, so that
their hold is mended with delay cells on their own nets. In the grade it
restored four cells after global route and two after detailed routing. The
base restored none, and its layout stayed the same byte for byte. The grade
was built again, and the flow read its worst setup path at +32.3 ps.

4. Sign-off
===========

The verdict lines::

   SIGNOFF PASS rta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rta_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rta_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict line of every check is kept in ``runs/26_signoff_excerpts.txt``.
The main figures are listed below, setup and hold at the corner named, power
at TT on the workload.

===================================  ===============  ===============  ===============
Figure                               ``rta``          ``rta_eco``      ``rta_1200``
===================================  ===============  ===============  ===============
Setup, func, SS                      +54.6 ps         +54.8 ps         +42.9 ps
Setup, shift, SS                     +241.3 ps        +241.3 ps        +178.1 ps
Hold, FF; SS; TT                     +8.8; +25.0;     +8.8; +25.0;     +8.2; +24.7;
                                     +15.8 ps         +15.8 ps         +14.5 ps
Port registers, ``clk_core``, SS     15.8 ps          15.7 ps          16.0 ps
Static drop, VDD and VSS             2.02%, 1.99%     2.02%, 1.99%     2.30%, 2.14%
Power on the workload                121.19 mW        121.20 mW        137.84 mW
Standard cell power                  31.737 mW        31.744 mW        37.029 mW
Standard cell area                   6,291.1 um2      6,291.1 um2      6,629.9 um2
Cells (of which spares and ties)     37,781 (621)     37,781 (621)     42,043 (621)
Mutants, all and control             29/30, 18/20     (not run)        29/30, 18/20
Line and branch coverage             100%, 100%       (not run)        100%, 100%
===================================  ===============  ===============  ===============

The worst functional path of every level is a replay macro read into the
CRC share. The worst hold of the base and the ECO is a scan hop between
synchronizer flip-flops of the two sideband units at FF, and of the grade
a scan hop from a link input register. The grade's figures are those of its
second run, after the change of Section 3, which replaced the first run's
in ``runs/signoff.csv``. The ECO's ``[frozen]`` items all
had 0 changes, its goals of 0 cells added and 0 moved were met, and its
routed netlist was proved equal to the synthesized ECO netlist for all
8,613 registers, with 8,186 proved equal to the RTL and no difference in 64
random runs of 20,000 cycles for the rest.

``make path-classes`` read the classes of the plan's budgets from the runs
and held them to the margins kept for later changes::

   level     credit loop, optical  credit loop, host  reserve compare  every path, clk_core
   rta       +124.3                +135.4             (no reserve)     +54.6
   rta_eco   +87.3                 +135.4             +87.3            +54.8
   rta_1200  +131.7                +121.7             +195.5           +42.9

5. The second change on the new ECO
===================================

``make second-change`` made the host-side reserve again on release 1.3's
ECO as a trial, in 2.4 minutes. It took 43 spares, 24 from ``arb_host``,
18 from ``regs`` and one INVx1 from ``coord`` 15.7 um away, added and moved
nothing, routed 111 nets with 4 neighbours and no clock wire or special net
changed, and its routed netlist was proved equal to its patched RTL. Its
chains shift whole. The flow's timer read the host loop at +83.6 ps and the
host reserve compare at +118.2 ps (release 1.2's trial: +111.4 and
+133.0 ps).

6. Not checked here
===================

The trial of Section 5 ran no testbench and no sign-off command. The ECO's
mutants and coverage are not run on its configuration, as in earlier
releases. The whole-die DRC of the new ECO is run 27's.
