=====================================================
Run 13: clean rebuild with the release bars
=====================================================

1. Run
======

Commit a4b3b1b was cloned into an empty folder, with a plain ``build/`` and
nothing from earlier runs, and ``make signoff SIGNOFF_FLAGS=--release`` was
run there. It synthesized and laid out both revisions, ran the project's own
checks, and then the sign-off command on both revisions side by side under
the release bars, which compare every recorded figure with
``runs/signoff.csv`` and allow nothing open. It took 2,727 s (45 minutes),
while CI ran in another clone for part of the time. Both runs gave SIGNOFF
PASS::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS rta: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed
   SIGNOFF PASS rta_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone stood outside the folder that holds the specification's lock, so
the lock check had nothing to compare there. Run 14 applied the release bars
again in the working copy, where the lock is compared.

``make handoff`` then built both packages in the clone in 74 s, 92 files and
a manifest each, and every file matched its manifest's checksum.

2. Comparison
=============

The layouts came out the same as run 12's: the flow's finish and ECO
summaries were identical line for line. The figures that the clean run
printed are listed below against the README and ``runs/signoff.csv``.

===================================  ===============  ===============
Figure                               Run 12 record    Run 13
===================================  ===============  ===============
Setup slack, base                    +44.047 ps       +44.047 ps
Setup slack, ECO                     +21.500 ps       +21.500 ps
Hold slack, both                     +17.542 ps       +17.542 ps
Power, base / ECO                    122.72 / 122.73  122.72 / 122.73
Synthesized cells, base / ECO        30,538 / 30,579  30,538 / 30,579
Cell area, base / ECO                6,671.1 /        6,671.1 /
                                     6,676.2 um2      6,676.2 um2
Reserve rate                         8.533            8.533
Throughput, credit return            8, 6             8, 6
===================================  ===============  ===============

No figure differed, so nothing needed fixing.
