=============================================================
Run 27: release bars of release 1.3, whole-die DRC, hand-off
=============================================================

1. Release bars
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in the working copy at commit
2189898, where the specification's lock is compared, with run 26's figures
in ``runs/signoff.csv``. The hold repair change of run 26's Section 3 was
newer than the base's clock tree stage, so make built the base and the ECO
again from that stage. Both came out as run 26's, and ``make
release-check`` then found all eleven results as released. The target ran
the project's own checks on the three levels, among them ``make census``
and ``make grade-census``, and then the sign-off command on each level,
side by side with five cores each, and ``make path-classes`` on the three
runs. It took 80 minutes. All three gave SIGNOFF PASS, with the lock compared
and every recorded figure within its bar::

   SIGNOFF PASS rta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 26's, and the goals on each level's standard cell
area and power held, the grade's at their final bounds of 6,690 um2 and
37.4 mW. ``make path-classes`` then passed on all three runs with run 26's
slacks, and rejected the base's layout read at the grade's period::

   FAIL  credit loop, optical side at 16.4 ps, under 60.0 ps
   FAIL  credit loop, host side at 27.5 ps, under 60.0 ps
   FAIL  every path, clk_core at -53.2 ps, under 20.0 ps
   fault base_at_grade_period: rejected

Before the sign-off runs every check of the project passed: the scan shift
of all twelve chains of each level with both planted scan faults rejected,
the four-state runs with the planted reset fault rejected, the layout
target check of the base and the grade, ``make release-check``, the ECO's
scan shift, four-state run, wire check and both equivalence proofs, the
grade's equivalence proof, the timing views' corner order with both
planted view faults rejected, the reset and sideband runs at the slowest
``clk_sb`` with the planted early clear caught, and the census of both
layouts with their hold buffer goals. The failure lines in the log are
those of the planted faults. The verdict lines of every check are kept in
``runs/27_signoff_excerpts.txt``.

2. Whole-die DRC of the new ECO
===============================

The flow's deck ran over the whole die of release 1.3's ECO on M1 and every
layer above it (``make drc-full``'s rule for the ECO, on four threads,
68 minutes with the stock block's build and run), and ``tests/drc_full.py``
compared its markers with the stock block's and with the ECO's sign-off
windows of run 26::

   rta_eco: 267546 markers in 11 of 148 rules
     M4.W.3               3936            0                 0
   FAIL M4.W.3: 3936 markers that neither the stock block nor the sign-off windows show

The ten other rules with markers are those that the stock block or the
windows show too, as in runs 20, 23 and 24. M4.W.3 is run 20's finding, on
the M4 plates of the vias that join the regfiles' M4 supply pins to their
grid, with the same 3,936 markers as release 1.2's ECO. The recovery and
the change added no rule. The base and the grade of release 1.3 were not
run whole-die.

3. Hand-off
===========

``make handoff`` then built the three packages in 61 s, 93 files and a
manifest each, with each level's ``spares.csv``, from the runs of
Section 1.

4. CI from a fresh clone
========================

``.ci/run`` ran twice in a fresh clone of commit c7b02f4 with a bare
environment and passed both times. The first run took 1,502 s while the
grade's sign-off run of run 26 and the whole-die DRC of Section 2 shared
the machine, and the second 1,531 s while the end of the grade's sign-off
run and then the rebuild and project checks of Section 1 did. Neither measures CI on an idle machine,
where release 1.2's took 1,250 s; the steps of CI are the same as then. The
layout target check
and its eight planted faults, ``make release-check`` of the base's
synthesized netlist and placement against release 1.3's digests with its
planted change rejected, the equivalence proof of the placed netlist
(16 s) and the early sign-off check of the placement all passed.

5. Not run here
================

The whole-die DRC of the base and the grade of release 1.3, and the
front-end layers and V0 outside the sign-off windows, as in run 20.
