=========================================================
Run 18: release bars on the three levels
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in the working copy at commit
bd85ee5, where the specification's lock is compared. It found every layout up
to date, remade only the ECO revision's GDS merge and picture, whose rule
follows ``flow/flow.mk``, ran the project's own checks on the three levels and
then the sign-off command on each, side by side with five cores each. It took
52 minutes. All three gave SIGNOFF PASS, with the lock compared and every
recorded figure within its bar::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rta_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of every check are kept in ``runs/18_signoff_excerpts.txt``.

2. The project's checks
=======================

Before the sign-off runs, the target ran every check of the project and each
passed: scan shift, four-state and layout target checks of the base with
their planted faults, ``make release-check`` (the rebuilt netlists and layouts
of both revisions as released), the ECO revision's scan shift, four-state run
and both equivalence proofs, and the grade's scan shift with its planted
faults, four-state run, layout target check and equivalence proof.

3. Figures
==========

The figures of the two revisions equal run 12's, and the grade's equal run
17's. The main ones are listed below.

===============================  ============  ============  ============
Figure                           ``rta``       ``rta_eco``   ``rta_1200``
===============================  ============  ============  ============
Setup, func, SS                  +44.0 ps      +21.5 ps      +42.8 ps
Hold, worst (FF)                 +17.5 ps      +17.5 ps      +16.1 ps
Static drop, worst net           2.03%         2.03%         2.30%
Power on the workload, TT        122.7 mW      122.7 mW      139.7 mW
Mutants caught, all / control    29/30, 18/20  29/30, 18/20  29/30, 17/20
===============================  ============  ============  ============

Under the release bars only the design's own testbench counts for coverage
and mutants, so the grade's three runs at 0.8363 ns were left out and mutant
109 survived again (run 16, Section 3). The bar is 14 of 20.

4. Hand-off
===========

``make handoff`` then built the three packages in 27 s, 92 files and a
manifest each. The grade's pin table equals the base's below its first line,
and every file matched its manifest's checksum.

5. Not run
==========

The run was made in the working copy and not from a fresh clone. CI
(``.ci/run``) passed from a fresh clone of commit ea461d7 in 1,098 s, with
only ``PATH`` set in its environment. There ``make release-check`` found the
base's synthesized netlist and placement equal to release 1.0's, so the
digests hold across clones. The analyses that release 1.0 left out were left
out here too (Integration notes, Section 9).
