======================================================
Run 14: release bars in the working copy
======================================================

Run 13's clone stood outside the folder that holds the specification's lock,
so its lock check had nothing to compare. Run 14 applied the release bars
(``signoff run --release``) to both revisions again in the working copy, on
run 12's layouts, at commit 8ea2240, side by side with seven cores each. Both
gave SIGNOFF PASS, with the lock compared and every recorded figure equal::

   PASS  lock         2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS rta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS rta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The verdict lines of every check are kept in ``runs/14_signoff_excerpts.txt``.
The inapplicable checks are the same as in run 12: the base freezes nothing,
the kit has no antenna rules, no committed view is compared with a rebuilt
one, the block has no hardened partition, and the project lists no planted
fault of its own for the command.
