==================================================
Run 04: clock tree, routing and the first sign-off
==================================================

1. Purpose
==========

These runs take the placed design through the clock tree, global and detailed
routing, fillers and the GDS merge (``flow/8_cts.tcl`` to
``flow/11_finish.tcl``), and then through the whole sign-off command, so that
every class of violation is known. Repair from the clock tree on runs at SS
and FF together, with both corners' Liberty and the macros' typical views.
The figures below are from the last flow run, on the netlist synthesized from
commit e91f6e6 with six staging entries (29,703 cells).

2. Clock tree
=============

``clk_core`` enters a root buffer under its pin and a trunk on the strip's
middle row that halves three times, down to eight taps 39.5 um apart. Every
sink joins the tap nearest to it in x, and the tree builder makes the trees
below the taps with a skew limit of 30 ps. The first trunk had one driver for
each half, whose far taps came well behind the near ones, and the port
registers lay from 91 ps before to 119 ps after the mean. With the trunk
halving evenly but the trees built on the tap nets alone, the gated branches
were not balanced against the others (116 ps). Built from the clock root,
with the trunk's cells held and its nets open to the tree builder, which adds
delay where a branch needs it, the tree brought them within 69 ps, and within
14 ps once the macros hung on it as below.

The regfiles' clock pins and the replay macros' clock gates come off the clock
before the tree. Each regfile then gets a BUFx12f beside its pins, fed from
the net above the nearest leaf, and each replay gate is fed two levels above
the nearest leaf with a BUFx12f after it, because a macro clock pin loads
25 fF. An ICGx1 alone cannot drive that: away from its macro it took 246 ps,
and the replay read path missed setup by 339 ps, and beside the pin its slew
was still 387 ps. ``clk_cfg`` is brought to ``clk_core``'s mean arrival by
BUFx4 cells at its root (three in this run)::

  clk_cfg mean arrival 69.3 ps before clk_core's
  clk_cfg mean arrival -3.1 ps before clk_core's

The sign-off clock figures of the last run are listed below.

==========================================  ==========  ===========
Figure                                      Value       Limit
==========================================  ==========  ===========
``clk_core`` port registers from the mean   12.6 ps     47 ps
``clk_core`` skew                           23.7 ps
Mean arrival at SS, ``clk_core``            279 ps
Mean arrival at SS, ``clk_cfg``             294 ps
Worst clock slew at TT                      33.8 ps     60 ps
==========================================  ==========  ===========

3. Routing
==========

Global routing keeps back 25% of the tracks on M2 to M5 and M7 and 15% on M6,
which has no pins over the replay columns. It ended with 17 gcell edges one
track over the adjusted capacity, each with free tracks, and none over the
real capacity (``tools/excerpts/04_clock_tree_routing.txt``). Detailed routing
went from 2,629 violations in its first pass to none, and the check after the
fillers found no violation and no open wire.

Routing took 12 to 13 ps of hold at FF from the link input registers, whose
ports have a minimum input delay of 0, and one of them missed by 3.2 ps. Hold
is now repaired with 20 ps of margin at global route, against 10 ps after the
tree.

The flow's figures by stage are listed below. Setup is the worst at SS over
every group and, in brackets, of ``clk_core`` alone. The rest of the worst
comes from ``scan_en`` to the ``clk_sb`` registers, a path of the flow's
constraints alone, which sign-off holds by case analysis.

===================  ===============  ========  ==========  ========  ==========  =====
Stage                Setup SS ps      TNS ps    Hold FF ps  Cells     Area um2    SLVT
===================  ===============  ========  ==========  ========  ==========  =====
placement (ideal)    29.4             0.0       6.5         33,685    5,847.8     9.1%
clock tree           -5.3 (4.6)       -20.5     9.1         37,823    6,257.2     7.6%
global route         -10.3 (0.0)      -49.7     19.8        41,476    6,594.0     7.2%
detailed route       13.6 (22.6)      0.0       6.5         41,476    6,594.0     7.2%
===================  ===============  ========  ==========  ========  ==========  =====

Of the 7,397 hold buffers, 4,869 stand on scan-in paths, 1,158 ahead of
macro inputs (50 ps of hold in their views) and 1,124 on data pins, most of
them behind link input ports. The credit loop registers of both transmitters
keep at least 138 ps of setup at SS in the flow's extraction.

The stages took 77 s (clock tree), 37 s (global route), 40 s (detailed route)
and 14 s (fillers and views) on 8 threads, and the GDS merge 23 s.

4. Sign-off
===========

Four whole runs were made, each about 25 minutes. The checkout's RTL and
testbench changed between them, so some failures of the first and third runs
came from edits in progress and not from the layout. The runs are listed
below.

===  ===================  ============================================  ======  ==============================================
Run  Netlist              Layout change                                 Passed  Failed
===  ===================  ============================================  ======  ==============================================
1    4 entries, 694b7f0   first routed layout                           20      coverage, mutants, gatesim, rtl, structure,
                                                                                power, ir, electrical, record
2    4 entries, cdbd9e9   port buffers, ``clk_cfg`` delay               24      gatesim, structure, power, ir, record
3    6 entries, 2c3ba6e   ``scan_out`` gates, 20 ps hold margin         21      bench, coverage, mutants, gatesim, structure,
                                                                                power, ir
4    6 entries, e91f6e6   ``scan_out`` gates on the flops' own enable   26      structure, ir
===  ===================  ============================================  ======  ==============================================

Run 1 failed ``electrical`` on 54 ports that met logic with no buffer (the
AXI4-Lite inputs into AO32 gates, and sideband ready and valid outputs driven
by OA331 and AND gates). Every such port now gets a BUFx4 at its pin. From run
1 to run 3 the workload failed on the final netlist, so ``power`` and ``ir``
could not run::

  MISMATCH scan_out in clk_core cycle 8: adapter ...0fff, model ...0000

The RTL ties ``scan_out`` low, but the stitched chains drive it. An AND with
the scan enable ahead of each ``scan_out`` buffer now holds the port low while
``scan_en`` is low. In run 3 the AND took the net behind the first cell on the
``scan_en`` port, which placement's repair had made an inverter, so it held
the port with the inverted enable. It now takes the net on the SE pin of the
chain's last flop.

Run 4 met timing in both modes at every corner. Its figures are listed below.

===========================  ===========  ===========
Check                        Figure       Limit
===========================  ===========  ===========
Setup, ``func``, SS          33.6 ps      0
Hold, ``func``, FF           4.3 ps       0
Hold, ``shift``, FF          8.3 ps       0
Router and DRC violations    0            0
Power, workload at TT        123.0 mW
Static drop VDD              3.74%        3%
Static drop VSS              4.03%        3%
===========================  ===========  ===========

The static drop misses on both nets at the regfiles (lines kept in
``runs/04_signoff_excerpts.txt``). The macros draw 89.5 mW of the 123.0 mW:
their Liberty views give 5.9 mW for each regfile and 3.0 mW for each replay
macro, and the limits' 2.0 and 3.5 mW come on top, against the plan's 30 mW
for all twelve. The worst standard-cell pins drop 17.1 mV on VDD and 17.4 mV
on VSS, 2.44% and 2.49%. The regfiles meet the grid only through M5 straps on
their M4 pins. Whether the macros' power is to be held to the requirement's
figures alone is for the limits to settle. A denser grid over the regfile
blocks (M5 and M6) has not been tried.

``structure`` fails on four constant outputs (``axil_bresp`` and
``axil_rresp``, always OKAY) and 68 AXI4-Lite address and data bits that the
register map never reads. These need the RTL or ``[[allow]]`` entries with
their reasons.

5. Not checked
==============

The KLayout deck ran on 65 of the die's 324 windows. ASAP7 has no antenna
rules and no LVS deck, so LVS traced metal to the cells' pins only, and the
macros are black boxes. Every figure on a macro path rests on typical-only
views and is an estimate, as are power and drop. Crossings were searched in
``func`` only. The power grid was not changed for the drop.
