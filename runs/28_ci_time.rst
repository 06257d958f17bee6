=============================================
Run 28: CI on an idle machine, and CI in two
=============================================

Run 27 measured CI only while sign-off runs shared the machine (1,502 s
and 1,531 s). Here ``.ci/run`` ran in fresh clones under /var/cache with a
bare environment (``env -i PATH=...``), with nothing else running on the
machine's 15 cores.

1. CI in order, as released
===========================

A clone of commit 3da61df, whose ``make ci`` runs its steps one after the
other, passed in 1,325 s, against 1,250 s in run 23. The times that the
sign-off command printed for its checks::

   base: design 16 s, bench 336 s, coverage 345 s, mutants 678 s (4 threads)
   ECO revision: design 14 s, bench 224 s
   grade: design 13 s
   equivalence proof of the placed netlist: 17 s
   early sign-off check of the placement: 181 s

The base's testbench, coverage and mutant checks take half of CI, and
nothing else in CI reads what they write.

2. The base's checks beside the rest
====================================

``make ci`` now runs two jobs side by side (commit d68456e): the base's
lock, design, testbench, coverage and mutant checks on 4 threads, and the
rest of CI in its former order, the flow through placement on 8 threads
among it, so that at most 12 threads run at once. Each step's output is
printed whole when the step ends. The steps and their verdicts are those of
Section 1.

A clone of 9b2b02f with this change as an uncommitted patch passed in
644 s. The base's checks printed bench 476 s and mutants 638 s, with the
same three surviving mutants as before; the ECO revision's bench took
187 s, the equivalence proof 15 s and the early check 166 s.

``make ci SIGNOFF_CONFIG=signoff/missing.toml`` in that clone was seen to
fail: the base's sign-off run stopped at once, make waited for the ECO
revision's testbench runs that were under way, and ``make ci`` exited with
status 2 after 205 s.

A fresh clone of commit d68456e then passed in 733 s, again on an idle
machine: base bench 527 s, coverage 185 s and mutants 704 s, the ECO
revision's bench 230 s, the equivalence proof 15 s and the early check
198 s, with the same verdicts. The two runs of the same steps differ by
89 s, most of it in the mutant check; no cause was looked for.

3. Not run here
===============

CI on another machine, and CI of release 1.3's own commit (7136b7c), which
runs its steps in order as in Section 1.
