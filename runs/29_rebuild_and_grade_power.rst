==========================================================================
Run 29: release 1.3 rebuilt, whole-die DRC, the grade's power recovery
==========================================================================

The build folder of the earlier runs was gone, so main at commit a0ce11d
was built again from nothing and held to release 1.3. The base and the
grade of release 1.3 had not been run whole-die (run 27, Section 5), and
the grade's leakage at SS had risen against release 1.2 with its cause
given in one line (Plan, Section 18.5). This run did both, and tried the
cause in six trials in a copy of the project. No released level was
changed.

1. Rebuild
==========

``make all`` in an empty build folder (a link to a folder under
/var/cache) built every level, GDS and views in 8.3 minutes, with
synthesis on 4 threads and the layout on 8. ``make release-check`` then
found all eleven results as released::

   PASS  build/flow/1_synth.v as released
   PASS  build/flow/11_finish.def as released
   PASS  build/eco/flow/eco.def as released
   PASS  build/rta_1200/flow/11_finish.def as released

(four of the eleven lines shown).

2. Release bars again
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran on that build, with the
lock compared, in 65 minutes: the project's own checks with their planted
faults rejected, the three levels' sign-off side by side on 5 cores each,
and ``make path-classes``. All three gave SIGNOFF PASS::

   SIGNOFF PASS rta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 26's and run 27's (for example the base's setup
+54.61 ps, hold +8.777 ps and 121.19 mW, the grade's +42.907 ps, +8.232 ps
and 137.84 mW), and the verdict lines are run 27's in another order
(``runs/29_signoff_excerpts.txt``). ``make path-classes`` passed on the
three runs and rejected the base read at the grade's period. ``make
handoff`` then built the three packages, 93 files each, in 34 s.

3. Whole-die DRC of release 1.3
===============================

``make drc-full`` built the stock block and ran the flow's deck, M1 and
up, over the whole die of each level one after the other, on 12 threads,
with the sign-off windows of Section 2::

   rta: 267434 markers in 11 of 148 rules
   FAIL M4.W.3: 3936 markers that neither the stock block nor the sign-off windows show
   rta_eco: 267546 markers in 11 of 148 rules
   FAIL M4.W.3: 3936 markers that neither the stock block nor the sign-off windows show
   rta_1200: 262536 markers in 11 of 148 rules
   FAIL M4.W.3: 3960 markers that neither the stock block nor the sign-off windows show

The whole target took 114 minutes, and ``make drc-full`` exited 1 on
M4.W.3, as in runs 20, 23, 24 and 27. The ten other rules with markers in
each level are rules that the stock block or the sign-off windows show
too. M4.W.3 stays run 20's finding, on the M4 plates of the vias that join
the regfiles' M4 supply pins to their grid: 3,936 markers on the base and
the ECO and 3,960 on the grade, as in release 1.2 (run 24). The ECO's
counts are run 27's in every rule. The recovery added no rule to any
level.

4. The grade's power recovery
=============================

4.1 Cause
---------

The power recovery pass after global route (Plan, Section 18.3, item 5)
first sizes the ends under its 30 ps margin and then gives cells on paths
with more slack a higher threshold or a smaller size. In the grade it
changed no cell, and its log table ended where it began, at +20.7 ps. A
report of the 40 worst ends of each clock, added to a copy of the stage
script before the pass, gave the 22 ends under the margin: 21 scan enable
pins, of 17 clock gates (the worst ``u_xfer_o2h.u_gate_second.u_icg/SE``
at +20.7 ps) and 4 flip-flops, and one functional end,
``u_tx_host.u_output.out_share_full[12]`` at +25.3 ps.

The scan enable pins are fed from the port ``scan_en``, which the
functional constraints give half a ``clk_core`` period of input delay,
and which the flow leaves free so that shift paths get hold repair. Both
sign-off modes hold ``scan_en`` by case analysis, so no sign-off check
times these paths. The Integration notes (Section 3) have every clock at
100 MHz in scan shift and ``scan_en`` at 0 in functional operation; they
do not say at what clock rate ``scan_en`` may change. At the base's
period the same paths lie above the margin, and the base's pass worked
(run 25, trial F).

4.2 Trials
----------

Each trial ran in a clone of commit a0ce11d with a copy of the build
folder, on 3 threads while the DRC of Section 3 ran (trials 1 and 6 on 8).
The figures are the flow's own timer at SS and FF, ``make census`` and
``make grade-census``, and the sign-off command's power check run alone
(``--only power``), with release 1.3's figures of Sections 1 and 2 beside
them.

1. The scan ports' setup paths out of the pass's view alone: a false path
   from ``scan_en`` and ``scan_in`` set before the pass and taken off after
   it, in a copy of the global route script. The pass resized 6,114 cells,
   1,747 of them smaller and 2,804 to another threshold, but it also
   slowed the scan enable tree, whose paths then missed the flow's bound
   by up to 461.4 ps after global route and 374.0 ps at the finish.
2. A flow-only bound for the scan ports in a copy of ``flow.sdc``: setup
   paths from ``scan_en`` and the ``clk_core`` chains' scan inputs get six
   ``clk_core`` periods (5.0 ns, the half of the 100 MHz shift period that
   the shift mode gives a port) and those from ``scan_en`` to ``clk_cfg``
   three of its periods, with hold held at the launching edge. Two first
   forms were dropped: a ``set_max_delay`` stopped the clock tree stage's
   constraint check, which then listed 54 unused inputs as unconstrained,
   and a hold multiplier counted in the launching clock gave -343.4 ps of
   hold toward ``clk_cfg``. The trial was built from the scan swap on.
3. Trial 2's bound on the base, with five ``clk_core`` and two ``clk_cfg``
   periods.
4. Trial 2's bound on ``scan_en`` alone, since the sign-off command's
   functional mode still times the scan inputs to the scan data pins at the
   functional period (its worst setup at TT in trial 2 ran from
   ``scan_in[9]`` to a flip-flop's SI pin, +162.5 ps). Setup repair at
   placement sized 17,686 cells, 10,050 of them to another threshold, for
   four ends, the worst 29.7 ps short, and the flow stopped on its SLVT
   check at 30.6% of the cells (bound 25%). That repair sizes every cell
   together before detailed routing, not only those on failing paths.
5. Trial 4 with the placement stage's setup repair held to the cells of
   failing paths, an option of the layout tool's own, in a copy of the
   placement script. The repair there resized 37 cells, and the flow ran
   to the end.
6. Trial 5 on the base, with five ``clk_core`` and two ``clk_cfg``
   periods.

=====================================  ============  ============  ============  ============
Figure, grade                          Release 1.3   Trial 1       Trial 2       Trial 5
=====================================  ============  ============  ============  ============
Cells after routing                    42,043        41,825        38,423        38,073
Cells added by the layout stages       11,150        10,932        7,530         7,180
Hold buffers                           3,032         2,814         2,088         2,044
Setup, slew and fanout repair cells    6,813         6,813         5,172         4,061
Standard cell area                     6,629.9 um2   6,573.0 um2   6,366.2 um2   6,341.4 um2
SLVT share, flow's finish check        17.0%         8.7%          10.3%         5.7%
Worst setup, SS, flow's timer          +32.3 ps      -374.0 ps     +32.5 ps      +32.3 ps
Worst hold, FF, flow's timer           +8.8 ps       +8.1 ps       +7.4 ps       +8.8 ps
Power on the workload, TT (sign-off)   137.84 mW     137.65 mW     137.10 mW     136.82 mW
Standard cell power                    37.03 mW      36.83 mW      36.25 mW      35.93 mW
Leakage at SS, standard cells          469.0 uW      297.7 uW      287.8 uW      200.8 uW
=====================================  ============  ============  ============  ============

=====================================  ============  ============  ============
Figure, base                           Release 1.3   Trial 3       Trial 6
=====================================  ============  ============  ============
Cells after routing                    37,781        37,103        36,959
Cells added by the layout stages       7,243         6,565         6,421
Hold buffers                           2,106         1,573         1,468
Setup, slew and fanout repair cells    4,084         4,148         4,123
Standard cell area                     6,291.1 um2   6,198.3 um2   6,195.3 um2
SLVT share, flow's finish check        7.6%          8.4%          6.0%
Worst setup, SS, flow's timer          +42.5 ps      +40.2 ps      +40.3 ps
Worst hold, FF, flow's timer           +9.2 ps       +8.6 ps       +9.3 ps
Power on the workload, TT (sign-off)   121.19 mW     121.24 mW     121.01 mW
Standard cell power                    31.74 mW      31.75 mW      31.52 mW
Leakage at SS, standard cells          229.6 uW      210.7 uW      173.7 uW
=====================================  ============  ============  ============

In trial 5 the grade's leakage at SS is 57% under release 1.3's (469.0
uW) and 56% under release 1.2's (458.6 uW), its standard cell power 3.0%
under release 1.3's, with 3,970 fewer cells; the clock tree stage's setup
repair added 297 cells, against 3,179 in release 1.3. In trial 6 the
base's leakage at SS is 24% under release 1.3's and its standard cell
power 0.7% under, with 822 fewer cells, 638 of them hold buffers.

The sign-off command's timing check, run alone (``--only slack``), passed
on trial 2 (setup +34.2 ps at SS on the replay macro read, hold +7.4 ps
at FF), on trial 5 (setup +39.0 ps at SS on a counter of the register
unit, hold +8.7 ps at FF, against release 1.3's +42.9 and +8.2 ps) and on
trial 6 (setup +48.9 ps at SS on the replay macro read, hold +8.2 ps at
FF, against release 1.3's +54.6 and +8.8 ps). The project's path
classes, read from trial 5's timing check, kept every margin: credit
loops +119.3 and +103.9 ps (release 1.3: +131.7 and +121.7 ps), reserve
compare +124.6 ps (+195.5 ps) and every ``clk_core`` path +39.0 ps.
``make grade-checks`` passed on trials 2 and 5: the scan shift of all
twelve chains with both planted faults rejected, the four-state run and
the layout target check. The layout target check passed on trial 6 too.
On trials 2, 5 and 6 that check found the spares to the plan with 613
cells in 8 clusters and 26 spread points, where release 1.3 has 621 in
27; why the spread lost a point with the new placement was not looked
into.

4.3 What follows
----------------

None of the trials was taken into release 1.3, whose levels are
released; each changes every layer of the level. Trial 5 is the candidate
for a later release: ``scan_en`` bounded in the flow by the shift rate,
with the scan inputs still timed at the functional period as the sign-off
command times them, and the placement repair held to failing paths. That
release needs the derivation in the plan, the clock rate at which
``scan_en`` may change written into the Integration notes as a
requirement on the tester, the multicycle paths inside ``clk_core``
covered by a proof or a testbench assertion, the repair option given
through the layout tool's hooks, the spare plan's spread point count
checked again, and every level signed off whole.

5. CI
=====

``.ci/run`` passed in a fresh clone of commit 87e02a3, which holds this
record, with a bare environment, in 791 s with nothing else running, with
every planted fault rejected and the three surviving mutants of run 28.

6. Not run here
===============

No trial ran the whole sign-off command, the testbench or an equivalence
proof; the path classes were read on trial 5 only; trial 4 did not reach
a routed layout; trials 1 and 3 had no sign-off timing check, and trials
3 and 6 no scan shift or four-state run, and trials 1 and 3 no layout
target check. The front-end layers and V0 outside the sign-off windows
stay as in run 20.
