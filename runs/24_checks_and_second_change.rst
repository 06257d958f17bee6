=====================================================================
Run 24: whole-die DRC with spares, the ECO's wires, a second change
=====================================================================

This run checked release 1.2's layouts where run 23 had left them unread,
and made a second change of the reserve's size from the spares as a trial.
No level's netlist or layout changed: ``make`` found every stage current,
and after the ECO scripts were generalized (Section 4), ``make
release-check`` found all eleven results of release 1.2 as released.

1. Whole-die DRC of the base and the grade with spares
======================================================

The base's layers go to the fab first, so the flow's DRC deck ran over the
whole die of the base and of the grade with their spares (``make
build/drc_full/rta.lyrdb``, then the grade's, one after the other on 12
threads, 31 and 32 minutes), as run 23 had for the metal-only ECO.
``make drc-full`` then ran the deck again on the stock block and on the
ECO, whose GDS the rebuild of Section 4 had written anew (36 minutes for
the ECO), tabled all three levels against the stock block and the sign-off
windows of run 23, and exited 1 on its one finding::

   rta: 264449 markers in 11 of 148 rules
   FAIL M4.W.3: 3936 markers that neither the stock block nor the sign-off windows show
   rta_eco: 264525 markers in 11 of 148 rules
   FAIL M4.W.3: 3936 markers that neither the stock block nor the sign-off windows show
   rta_1200: 264407 markers in 11 of 148 rules
   FAIL M4.W.3: 3960 markers that neither the stock block nor the sign-off windows show

The ten other rules with markers are rules that the stock block or the
sign-off windows show too, as in runs 20 and 23. M4.W.3 is run 20's
finding, on the M4 plates of the vias that join the regfiles' M4 supply
pins to their grid, which the spares do not touch: 3,936 markers on the
base and the ECO and 3,960 on the grade, where release 1.1's layouts had
3,960, 3,960 and 3,936. No other rule appeared with the spares, and the
ECO's counts equal run 23's.

2. The ECO's wires against the routed base
==========================================

The sign-off command's frozen check holds cells, places, the clock tree's
cells and sinks, pins and the supply layers, but no wire of a signal or
clock net, and the router may move a neighbour's wires when it routes a
change. ``tests/eco_wires.py`` reads both DEFs' nets, compares each net's
connections and its wire and via statements, and fails on a changed clock
wire, a changed special net or a change above M7. ``make eco-checks`` now
runs it and its planted fault. On release 1.2's ECO against the routed
base::

   nets: 45575 in the base, 45615 after the change
   nets with changed connections: 108 (40 in one DEF only)
   nets with the same connections and other wires: 1
   special nets: 2, changed: 0
   PASS wires outside the change's nets and the clock tree's wires are as in the base

The wire and via statements removed and added, by layer:

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     169      207
V1     169      207
M2     556      803
V2     245      389
M3     241      512
V3     38       167
M4     27       322
V4     2        140
M5     1        228
V5     0        60
M6     0        184
V6     0        102
M7     0        52
=====  =======  =====

The one neighbour, net ``_13585_`` (a gate output with seven loads), had
0.7 um of its M2 wire, at x 181.3 to 182.0 um and y 71.4 um, moved up to M4,
with two more vias. So the sign-off figure of 109 nets routed again is
the 108 nets of the change and this one. The planted fault, the first M4
wire of the first clock net (a clock gate's output) moved one M4 pitch in a
copy of the ECO's DEF, was rejected::

   planted: clock net _09604_, M4 wire at line 700977 moved up
   FAIL clock net _09604_ has other wires than in the base
   fault eco_clock_wire: rejected

3. A second change from the spares
==================================

The review of the spare plan worked a second change of the reserve's size
on paper only (Design review, Section 6). ``make second-change`` made one:
the same reserve on the host side, on ``CTRL`` bit 9
(``tests/second_change/host_reserve_rtl.patch`` on a copy of the ECO
revision's RTL), made on the routed ECO by the ECO's own scripts with the
side, the bit and the start layout as settings, on four threads. It is a
trial: no level, sign-off run or hand-off package holds it.

The netlist edit found two terms of bit 9's read value ahead of the read
data register that reach the read address, so it merged the bit at the
register's D pin, gated by the read's load condition, with three cells more
than the reserve's read merge. The script mapped 42 cells and the register
onto spares, routed 111 nets, and the router ended with no violation
(``tools/excerpts/24_second_change.txt``):

=========================================  ======================================
Item                                       Trial
=========================================  ======================================
Register                                   ``spare_regs_01_SDFHx1``, on a
                                           ``clk_cfg`` leaf and in the
                                           ``clk_cfg`` chain
Spares used                                43: 24 ``arb_host`` (SLVT), 18
                                           ``regs``, 1 INVx1 of ``coord``
Farthest spares from their ideal places    window gate 51.9 um, window
                                           inverter 39.2 um, ``far_valid``
                                           inverter 29.8 um
Cells added, moved                         0, 0
Nets routed again; neighbours moved        111; 0
Clock wires, special nets changed          0, 0 (``tests/eco_wires.py``
                                           against the ECO)
Layers drawn                               M1 to M7, V1 to V6
Equivalence to the patched RTL             proved by the equivalence checker
                                           (16 s), both spare flip-flops read
                                           under their registers' names
Scan chains                                all twelve shift whole
=========================================  ======================================

``tests/second_change/loop_paths.tcl`` read the loops of the ECO and of the
trial with the flow's timer after extraction, at SS for setup and FF for
hold. The sign-off command was not run on the trial. On the ECO it read the
optical loop at +96.1 ps (run 22), where the flow's timer reads +77.5 ps.

=========================================  ==============  ==============
Class (flow's timer)                       ECO             Trial
=========================================  ==============  ==============
Credit loop, host side                     +129.2 ps       +111.4 ps
Reserve compare to the grant, host         (no reserve)    +133.0 ps
Credit loop, optical side                  +77.5 ps        +77.4 ps
Reserve compare to the grant, optical      +115.7 ps       +115.7 ps
Every path, setup (replay macro read)      +39.4 ps        +39.4 ps
Every path, hold (host link input)         +17.6 ps        +17.6 ps
Through the change's nets, setup           +77.5 ps        +111.4 ps
Through the change's nets, hold            +58.2 ps        +61.8 ps
=========================================  ==============  ==============

The host loop's worst path now runs from ``spent_next[0]`` through the
spares to the staging fill index, with 17.8 ps less slack than before the
change and 34.0 ps more than the optical loop. The review had estimated
about +80 ps for this change.

The register cluster's ten INVx1 spares were spent, five by each change, and
the trial's sixth came from ``coord``, 16.2 um away. After the two changes
459 of the 543 spares are free.

4. ECO scripts generalized
==========================

``flow/eco_reserve_patch.tcl`` and ``flow/eco_reserve.tcl`` now take the
side, the ``CTRL`` bit, a name prefix, the start database, its register map
and the output folder as settings, with the reserve as the default, and the
edit merges a bit at the read data register where its read term cannot be
told apart. After each change ``make eco`` rebuilt the ECO and ``make
release-check`` passed on all eleven results, the ECO's DEF and its
synthesized netlist included.

5. CI from a fresh clone
========================

``.ci/run`` ran in a fresh clone of commit 18f9c27 with only ``PATH`` in
its environment and passed in 1,431 s, against 1,250 s in run 23. The
whole-die DRC of the ECO in Section 1 and ``make eco-checks`` ran beside it
for its first 15 minutes. The targets that CI runs did not change in this
run.

6. Not run here
===============

The sign-off command, on any level or on the trial: no level changed, and
the trial is not a level. The testbench on the trial's function, its DRC
beyond the router's own check, and its drop. The front-end layers and V0
outside the sign-off windows, as in run 20.
