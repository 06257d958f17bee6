==========================================================================
Run 30: the four-state run with one-cycle resets
==========================================================================

The four-state run (``tests/four_state/four_state_tb.sv``) now holds each
reset pin low for one cycle of its own clock, the minimum of the Interface
specification, Section 6.1, ``rst_core_n`` included, and checks every
output at each falling edge of ``clk_core`` from the first ``clk_core``
edge at which the core domain is in reset, the 32nd after ``rst_core_n`` is
sampled low (e32), to the end of the run. The checks of each output are
those of release 1.3's run. No RTL, constraint or layout changed.

1. Build
========

``make all`` in an empty build folder, at commit be90e45, built the three
levels in about 7 minutes; the layouts are release 1.3's, which ``make
release-check`` confirmed below.

2. Runs
=======

``make signoff``, without ``--release``, with the new testbench in the work
tree, took 2,209 s. Every four-state run passed, on the RTL and the routed
netlist of each level, with 2,030 ``clk_core`` cycles checked from 31.1 ns
to 1,942.9 ns. The planted reset fault (``axil_bvalid_reset``) was
rejected, now on ``axil_awready``, ``axil_wready`` and ``axil_bvalid``
from 31.1 ns. ``make release-check`` found all eleven results as
released, every other project check and planted fault gave the verdict of
run 29, and the three levels gave SIGNOFF PASS with run 26's figures
(``runs/30_signoff_excerpts.txt``)::

   SIGNOFF PASS rta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rta_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Probe of the first checked edge
==================================

A copy of the testbench that started checking one edge earlier, at e31,
was run once on the base's RTL and not kept. It failed on
``host_tx_start`` and ``opt_tx_start``, unknown from 30.1 ns, and passed
every other output. With one-cycle resets, e32 is therefore the first edge
from which every output is known on the RTL, as the Interface
specification, Section 6.1, gives; the netlists were not probed at e31.

4. CI
=====

``.ci/run`` passed in a fresh clone of commit 0d53529, which holds this
record, with a bare environment, in 377 s with nothing else running, with
every planted fault rejected and the three surviving mutants of run 28.
CI does not run the four-state check; ``make signoff`` does (Section 2).
