==========================================================================
Run 31: make signoff alone from a clean checkout
==========================================================================

``make signoff`` depends on ``all``, so it builds everything that ``make``
builds, the base's timing views included, before the project's own checks.
Every line that a planted-fault check of ``make signoff`` or ``make ci``
prints begins with ``fault NAME:``: the planted change, what the check
reported on the faulty copy, and its verdict. No RTL, constraint, flow
script, setting or check's verdict changed, and no limit.

1. Run
======

A fresh clone of commit a40a647 with an empty build folder ran ``make
signoff``, without ``--release`` and without an earlier ``make``, on an
otherwise idle machine. It built the three levels, their GDS and timing
views, ran every project check and planted fault, and the three levels'
sign-off runs, and exited 0 after 2,929 s.

- ``make release-check`` found all eleven results as released (release
  1.3's digests).
- ``make view-corners`` found each level's three timing views growing from
  the fast to the slow corner in all 1,260 tables; both planted view faults
  were rejected.
- Every other project check passed: scan shift on all 12 chains of each
  level, the four-state run with 2,030 ``clk_core`` cycles checked on the
  RTL and each level's netlist, the layout target checks, the ECO's wires
  (108 nets of the change and 12 signal neighbours), the four equivalence
  proofs, the census (2,106 hold buffers in the base, 3,032 in the grade),
  every ``clk_sb`` limit run and every path class margin.
- Every planted fault of the run was rejected or caught: ``si_own_qn`` and
  ``se_tied_low`` on the base's and the grade's netlists,
  ``axil_bvalid_reset``, ``eco_clock_wire``, ``both_corners_loaded``,
  ``fast_copied_from_slow``, ``sb_core_clear_early`` and
  ``base_at_grade_period``.
- The three levels gave SIGNOFF PASS with run 26's figures, and each run's
  ``record`` check, which holds its main figures within 2% of
  ``runs/signoff.csv``, passed::

     SIGNOFF PASS rta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS rta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     SIGNOFF PASS rta_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of make's output, 52 lines are planted-fault lines, each beginning with
``fault NAME:``; no other line holds FAIL. The view, fault and sign-off
lines are in ``runs/31_signoff_excerpts.txt``.

2. Label of the planted lines
=============================

The layout target check's eight planted faults and the release check's
one, which ``make ci`` runs and ``make signoff`` does not, were run once
before the run of Section 1, on a build of commit a0d94ef with the make
files of commit a40a647 in the work tree; each printed its lines with the
label and was rejected. The make function that prints a plant log's
planted lines fails when the log has none; it exited 1 on an empty log.
The locked testbench's planted faults (``make bench-sync-late-fault``,
``make bench-reset-fault``) print their runs as its make file writes them
and were not run here.

3. CI
=====

``.ci/run`` passed in a fresh clone of commit d196691, which holds this
record, with a bare environment, in 457 s with nothing else running. Each
of its nine planted faults printed its lines with the label and was
rejected, no other line of its output holds FAIL, and the mutant check
gave 29 of 30 and 18 of 20 in control, as in run 30.
