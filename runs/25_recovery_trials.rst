======================================================================
Run 25: where release 1.2's layout cells go, and the recovery trials
======================================================================

This run counted the cells that the layout stages of release 1.2 add, split
the workload's power, found why the hold buffers were there, and judged
each change of the plan's Section 18.3 at global route on the base.

1. Release 1.2 rebuilt
======================

``make finish gds views``, ``make eco`` and ``make grade`` at commit
84dc89c, before any change, gave all eleven results of release 1.2 byte for
byte against ``tests/cases/release_1.2.sha256`` (base 4.3 minutes, ECO and
grade 7.9 minutes, on 8 threads). The stage databases of this build were
kept for the counts below.

2. Cells by stage and kind
==========================

``flow/census.tcl`` wrote each stage database's cells and traced each hold
buffer to the pins it delays and to the cell or port ahead of its chain.
``flow/layout_census.py`` tabled them. The base, from its output::

   synthesized cells      30538
   cells after routing    42716
   added by layout stages 12178

   hold class                  8_cts   9_global_route  10_detail_route    total
   link_input                    478              301              140      919
   other_port                     23               33                1       57
   macro_input                   484              584               30     1098
   scan_shift                   2251             2228              243     4722
   functional                     97              317               41      455
   all                          3333             3463              455     7251

The grade had 8,409 hold buffers, 5,230 of them on scan shift paths. The
tables by kind and class for both levels are in the plan's Section 18.1.
Release 1.2's run 10 had given 3,800 to 4,500 hold buffers for each
rebuild; that count was of the layouts of release 1.0, before the spares
and the margins of run 21.

A probe of the routed base then compared each scan hop's two clock pins::

   same-leaf hops 3228 (with hold buffers 65, buffers 67);
   cross-leaf hops 5377 (with hold 3946, buffers 4667)

3. Power split
==============

The sign-off command's power check was run alone on each level's rebuilt
layout (``signoff run ... --only power``, about 8.5 minutes each on 3 to 4
cores). Each run gave release 1.2's figure again: 122.47 mW for the base,
122.48 mW for the ECO and 139.45 mW for the grade. ``layout_census.py
--power`` split its instance table, and the groups agree with the figures
that the check reports (clock 4.25, sequential 12.49 and combinational
16.25 mW in the base)::

   clock tree and clock gates                    4.25
   registers                                    12.49
   combinational logic and buffers              16.25
   standard cells                               32.99
   macros, with the added macro power           89.48

The hold buffers alone drew 2.02 mW in the base and 2.71 mW in the grade.
Leakage at SS, from the Liberty state values at SS, is an estimate: 234.6 uW
of standard cells in the base, 124.0 uW of it in the 6.4% of cells that are
SLVT.

4. Trials at global route
=========================

Each trial was built on the base from the same placement, which stayed
byte for byte release 1.2's, in a copy of the project with a build folder
of its own, on 5 threads. The changes stack from A to D, and F adds power
recovery to D. The figures are the flow's own timer at SS, hold at FF, at
the end of the global route stage.

=====================================  ======  =====  ======  ======  =====  ======
Trial                                  Cells   Hold   Hold    WNS     Hold   SLVT
                                               bufs   um2     ps      ps
=====================================  ======  =====  ======  ======  =====  ======
Release 1.2                            42,260  6,796  n/a     +21.2   +20.0  6.5%
A: chains reordered by leaf            38,376  2,723  217.5   +19.9   +20.0  9.6%
B: A and delay cells                   38,150  2,572  159.9   +30.4   +20.0  9.4%
C: B and margins 3, 5, 5 ps            37,823  2,148  133.0   +26.7   +5.6   14.6%
D: C and macros one level early        37,567  1,892  120.1   +20.9   +7.2   8.6%
F: D and power recovery at 30 ps       37,621  1,946  n/a     +26.8   +7.2   7.6%
=====================================  ======  =====  ======  ======  =====  ======

The reorder took the leaf changes along the chains from 5,377 to 507
(``chain 0 830 flops leaf changes 507 before, 44 after``) and removed 25
buffers that had fed old shift nets only. It left scan shift buffers at 481
and moved the largest classes to the macro inputs (947) and the link inputs
(792). With the macros clocked one level earlier, the macro input buffers
fell from 701 to 194 and the worst setup at the clock tree stage rose from
+27.5 to +35.3 ps, since the replay macro read is the worst path there.

Trial C's SLVT share rose to 14.6% after global route, where setup repair
resized 6,019 cells, 3,701 of them to another threshold, to mend six ends
that were short of its 5 ps margin by 13.4 ps in all. Trial D had no end
short of the margin, and its repair still resized 12,675 cells, 8,518 of
them to another threshold, and ended at 8.6%.

A power recovery pass at a 60 ps margin (trial E, on C) changed nothing,
because 47 ends had less slack than the margin. At 30 ps on D (trial F) it
first sized the eight ends under its margin and then gave 1,305 cells a
higher threshold.

D and F were routed. Both ended with no routing violation and, in the
flow's timer, with these figures:

=====================================  ===========  ===========
Figure                                 D            F
=====================================  ===========  ===========
Cells, routed                          37,731       37,781
Hold buffers                           2,056        2,106
Standard cell area                     6,287.1 um2  6,291.1 um2
Worst setup, SS                        +34.4 ps     +42.5 ps
Worst hold, FF                         +9.2 ps      +9.2 ps
Credit loops, optical and host, SS     +112.2,      +109.3,
                                       +174.6 ps    +122.4 ps
SLVT share                             8.6%         7.6%
Power on the workload, TT (sign-off)   121.24 mW    121.19 mW
Standard cell power                    31.79 mW     31.74 mW
Leakage at SS, standard cells          258.3 uW     229.6 uW
=====================================  ===========  ===========

F was taken for release 1.3: its leakage at SS is below release 1.2's,
where D's was 10% above it. The grade was built once with D's changes
(trial G, without the power recovery): 41,553 cells, 2,541 hold buffers,
6,601.3 um2 and +21.8 ps of setup in the flow's timer, where release 1.2's
grade had 47,410 cells and +29.6 ps. Its worst path there runs from the
scan input of chain 6 to the chain's first flop, which the flow times with
scan_en free, and its worst register path is the replay macro read at
+32.2 ps.

A further trial gave each link input a delay cell in place of its port
buffer. The layout came out as D's, cell for cell, because a later repair
put the kit's buffer back on each of those ports, so it was not pursued.

5. The hold buffer goal
=======================

``make census`` fails when a level has more than half of release 1.2's hold
buffers. On release 1.2's base it failed::

   FAIL  hold buffers 7251, goal 3625 or fewer

and on trial F it passed with 2,106.

6. Not checked here
===================

No trial ran the sign-off command beyond its power check, so every timing
figure above is the flow's own. Trial G had no power run. The trials ran no
testbench, scan shift or equivalence check; run 26 runs them on the layouts
of release 1.3.
