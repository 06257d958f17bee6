==========================================
Run 02: first placement, regfile placement
==========================================

1. Purpose
==========

The first placement decides how the four regfiles of each receive buffer sit
in their band, a row along the south edge or a 2 x 2 block, from the global
route over the replay macros. All three runs below used the same netlist
(run 01, four staging entries) and the same flow through placement with scan
chains, ``repair_design`` and ``repair_timing`` at the slow corner with the
constraints' derates and uncertainty. Clocks are still ideal.

2. Cause
========

With the block flush against the south edge, the global route fitted only
after four extra rounds. Its tightest area lay over the inner east replay
macro near the south edge, at 121% of what detailed routing can fill, and
6.7% of the die was above 100% (the router's lines are kept in
``tools/excerpts/02_global_route.txt``).

Nets that cross a replay macro east-west can only use M6. Counting the nets
with M6 guides over each inner macro in 10.8 um strips (168 tracks each) gave
188 and 172 nets in the two lowest strips and 20 to 60 in the upper ones. The
regfile pins, the staging entries that they feed and the transfer registers
were all drawn to the south, so both buses crossed the inner macro in its
lowest quarter. A row of regfiles on the south edge pulled them further south
(186 to 216 nets in the lowest three strips).

3. Fix
======

The block now stands centred in the band's height, its two columns back to
back with the west pins facing west and the east pins facing east. The buses
then cross the inner macros over their whole height, with a highest strip of
160 nets, and the tightest area moved off the macro columns to the west side
of the block.

=================  =========  ========  ==============  ===========  ===========
Arrangement        WNS ps     TNS ps    Die over 100%   Tightest     Cells
=================  =========  ========  ==============  ===========  ===========
block, south edge  26.0       0.0       6.7%            121%         31,718
row, south edge    31.4       0.0       8.7%            122%         32,152
block, centred     35.6       0.0       5.1%            122%         31,504
=================  =========  ========  ==============  ===========  ===========

Over each macro column the crossing nets and M6 tracks are listed below for
the centred block.

==============================  ========  =======  ======  =====
Column                          Crossing  Guided   Tracks  Share
==============================  ========  =======  ======  =====
``u_tx_host`` inner (R0)        580       530      1,312   44%
``u_tx_host`` outer (MY)        516       511      1,312   39%
``u_tx_opt`` inner (MY)         581       526      1,312   44%
``u_tx_opt`` outer (R0)         516       512      1,312   39%
==============================  ========  =======  ======  =====

Crossing counts nets with pins on both sides of the column; guided counts
those whose global route has M6 over it, the rest pass above the macro.

4. Timing at placement
======================

The worst ``clk_core`` path, 35.6 ps of slack, runs from a staging entry of
``u_tx_host`` through the beat mux and the CRC share of the beat to
``u_output.out_full``. The replay macros' read data take the same way with
240 ps of derated clock-to-output (26 ps of slack with the block on the south
edge). ``clk_cfg`` has 192 ps and ``clk_sb`` 2,063 ps. SLVT is 8.5% of the
cells.

5. Not checked
==============

Clocks are ideal, so hold and the macros' clock arrival are not judged yet.
Detailed routing was not run, so there is no DRC count. The global route is the
layout tool's own; no picture of its congestion map was made, and the strip counts
above come from its guides.
