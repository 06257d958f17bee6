=========================================================
Run 23: release bars, whole-die DRC of the ECO, hand-off
=========================================================

1. Release bars
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in the working copy at commit
3c19cb7, where the specification's lock is compared, with run 22's figures
in ``runs/signoff.csv``. It found every layout up to date, ran the
project's own checks on the three levels and then the sign-off command on
each, side by side with five cores each, while the whole-die DRC of
Section 2 ran on four more. It took 75 minutes. All three gave SIGNOFF
PASS, with the lock compared and every recorded figure within its bar::

   SIGNOFF PASS rta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 22's. Under the release bars the grade's extra
runs at a drifting ``clk_sb`` phase do not count, and its locked testbench
caught 17 of 20 control mutants, as in release 1.1 (bar 14). The verdict
lines of every check are kept in ``runs/23_signoff_excerpts.txt``.

Before the sign-off runs the target ran every check of the project, and
each passed: the scan shift of all 12 chains of each level with both
planted scan faults rejected, the four-state runs with the planted reset
fault rejected, the layout target check of the base and the grade with
their spares, ``make release-check`` with all eleven results as released,
the ECO's scan shift, four-state
run and both equivalence proofs, the grade's equivalence proof, the timing
views' corner order with both planted view faults rejected, and the reset
and sideband runs at the slowest ``clk_sb`` with the planted early clear
caught. The failure lines in the log are those of the planted faults.

2. Whole-die DRC of the metal-only ECO
======================================

The ECO redraws signal metal that the sign-off command's 65 DRC windows may
miss, so the flow's deck ran over its whole die on M1 and every layer above
it (``make drc-full``'s rule for the ECO, on four threads, 80 minutes).
``tests/drc_full.py`` compared its markers with the stock block's and
with the sign-off run's windows::

   rta_eco: 264525 markers in 11 of 148 rules
     M4.W.3               3936            0                 0
   FAIL M4.W.3: 3936 markers that neither the stock block nor the sign-off windows show

The other ten rules with markers are rules that the stock block or the
windows show too, as in run 20. M4.W.3 is run 20's finding, on the M4
plates of the vias that join the regfiles' M4 supply pins to their grid,
which the metal-only change does not touch. No rule was added by the
change. The base and the grade were not run whole-die again here.

3. Hand-off
===========

``make handoff`` then built the three packages in 37 s, 93 files and a
manifest each, with each level's ``spares.csv``. Each package's three
timing views passed the corner order check, and every file of the base's
package matched its manifest's checksum. In the ECO's spare list, 41 of the
543 spares carry the net that they drive and 502 are free.

4. CI from a fresh clone
========================

``.ci/run`` ran in a fresh clone of commit e603017 with an empty home and a
plain ``build/`` folder, after the sign-off runs had ended, and passed in
1,250 s, against 1,228 s at commit d3c89ad. The layout target check and
its eight planted faults, ``make release-check`` of the base's synthesized
netlist and placement against release 1.2's digests with its planted
change rejected, the equivalence proof of the placed netlist (14 s) and
the early sign-off check of the placement all passed.

5. Not run here
================

The whole-die DRC of the base and the grade with spares, and the front-end
layers and V0 outside the sign-off windows, as in run 20.
