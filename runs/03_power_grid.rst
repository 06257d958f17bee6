=====================================
Run 03: power grid and static drop
=====================================

1. Purpose
==========

The grid is sized before routing from the plan's power estimate: about 30 mW
in the cells, spread here by cell area, 3.5 mW for each replay macro and
2.0 mW for each regfile, 60 mW in all at 0.70 V. Each net is fed from 16 um
bumps on a 50 um grid, VSS offset by 25 um in both directions. The grid origin
(VDD at 12, 10 um) stands in for the chiplet's bump map, which has not been
given. ``flow/ir_estimate.tcl`` runs the layout tool's static analysis on the placed
design, with the extraction rules' resistance for M8 and M9.

2. Feeding the replay macros
============================

The plan keeps M6 straps out of the replay macro columns. Over a macro, M5
meets its M4 supply pins, but M5 and M7 both run north-south, so M6 is the
only layer that can join them. Without it, the M5 straps over the macro reach
the mesh only above the macro's top edge, through 84 um of 0.12 um M5 (about
0.46 ohm a square, so some 320 ohm per strap end to end) for 5 mA a macro.
That would drop far more than the 21 mV budget (calculation, not run).

Each replay macro therefore gets its own M6 straps at a 16.2 um pitch, three
times sparser than the core's 5.4 um. They replace the core's M6 over the
macro, and take 11 straps, 3.2 um of the column's 84 um. At about 5.5 tracks a
strap that is some 60 of the 1,312 M6 tracks, against about 170 for the core's
pitch. Run 02 shows 516 to 581 nets crossing each column.

3. Mesh pitch
=============

With M8 and M9 straps at a 21.6 um pitch, a 16 um pad met at most one M9
strap of its net, and M8 spread the current from there in straps 21.6 um
apart. The worst VSS drop lay on the north rows of the middle, where the
register and sideband logic is densest::

  VSS  worst drop  18.9 mV (2.70%) at PHY_EDGE_ROW_317_3_Left_1804 at 160.1640 86.9400

An earlier netlist revision gave 22.4 mV (3.20%) at the same place. M8 and M9
carry only power, so both now stand at a 10.8 um pitch, which leaves at least
one whole strap of each net under any 16 um pad, wherever the pads fall.

=========================  ==============  ==============
M8 and M9 pitch            VDD worst       VSS worst
=========================  ==============  ==============
21.6 um                    16.2 mV, 2.32%  18.9 mV, 2.70%
10.8 um                    10.2 mV, 1.46%  7.9 mV, 1.13%
=========================  ==============  ==============

The worst VDD drop is now at the east outer replay macro and the worst VSS
drop at a regfile of ``u_rxbuf_h2o``.

4. Not checked
==============

The figures rest on estimated power, an assumed bump origin and the layout
tool's layer resistances; sign-off reads its own. The netlist revision changed
between the two rows (28,236 and 28,215 cells), which moves the placement
a little. The grid has not been through detailed routing or DRC, and the
cut pitches for V6 and V8 follow the closing notes without a DRC run yet.
