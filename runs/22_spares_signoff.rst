=========================================================
Run 22: sign-off of the three levels with spares
=========================================================

1. Runs
=======

The layouts of run 21 were signed off by the whole sign-off command with
``--record``, each level in its own folder. A first attempt through
``make signoff SIGNOFF_FLAGS=--record`` stopped in the project's checks,
and two level runs were stopped or failed, as Sections 2 and 3 give. The
runs that count are listed below.

=========  =========================================  =====  ============
Level      Layout                                     Cores  Verdict
=========  =========================================  =====  ============
rta_1200   run 21, commit fd3531c                     5      SIGNOFF PASS
rta        after the slew repair, commit 6a3f38b      6      SIGNOFF PASS
rta_eco    the same base, its GDS merged again        6      SIGNOFF PASS
=========  =========================================  =====  ============

The verdict lines::

   SIGNOFF PASS rta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rta_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rta_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict line of every check is kept in ``runs/22_signoff_excerpts.txt``.
Before the runs, the project's own checks passed on each level: scan shift
through all 12 chains with its planted faults, the four-state runs, the
layout target check with its eight planted faults, the timing views'
corner order, the equivalence proofs of the ECO's and the grade's netlists,
and ``make release-check`` against release 1.2's digests.

2. Scan chain trace
===================

The first ``make signoff`` stopped in the base's scan shift check::

   8           -     830         -  FAIL chain 8 stops after 435 flops at net _03747_

The simulation shifted every chain correctly, but the trace stopped at a
CKINVDCx20 that repair at global route had put on chain 8. The trace took
only INV cells as inverters, where the layout target check already takes
CKINV cells too. It now does the same, and so does the spare list, and the
check passed on every level.

3. Slew on the routed base
==========================

The base's first sign-off run failed its electrical check::

   fail slew/func/SS: 1 pins over; worst hold16060/Y 0.3365 ns (at most 0.32)
   fail slew/shift/SS: 2 pins over; worst hold16060/Y 0.3365 ns (at most 0.32), rebuffer5540/Y 0.3222 ns (at most 0.32)

``hold16060`` is a BUFx2 that hold repair put beside its driver, at the
west end of the middle band, to delay a write data pin of the regfile
``u_rxbuf_h2o.u_bank3`` 136 um east, through 35.5 fF of wire. The flow's
own report of the detailed route stage listed it (328.6 ps), but the stage
repairs only hold. ``rebuffer5540`` is an INVx1 driving the link output
``opt_tx_data[129]``, which the shift mode loads with 10 fF where the
functional constraints give the link ports 4 fF. The flow read it at
313 ps under that load.

The detailed route stage now ends with an electrical repair on the routed
wires, with every output loaded with 10 fF and a slew limit of 300 ps,
20 ps inside the library's, for the difference between the two timers'
readings. It runs only where a pin violates. In the base it found five
pins over 300 ps, three drivers and two of the ports that they drive, and
resized the three and buffered one net. It found none in the grade, whose
layout stayed the same byte for byte, so the grade's run of Section 1
stands. The base then read 0.2736 ns at worst
in the functional mode and 0.3049 ns in the shift mode.

The ECO's first run after this repair failed LVS on the old GDS, since make
had left the ECO's GDS, pin table and spare list behind its database. The
rule that names the files beside the ECO's database now has a recipe, the
GDS was merged again, and the ECO was signed off on it.

4. Figures
==========

The main figures of the three levels are listed below, from the runs of
Section 1 at SS with 5% OCV and uncertainty, hold at FF, power at TT on
the workload, and the cell counts from the flow's finish check (taps and
fillers out, spares and their tie cells in).

===================================  ===============  ===============  ===============
Figure                               ``rta``          ``rta_eco``      ``rta_1200``
===================================  ===============  ===============  ===============
Setup, func                          +47.6 ps         +47.5 ps         +34.8 ps
Setup, shift                         +255.3 ps        +255.1 ps        +161.2 ps
Hold, worst (FF)                     +14.2 ps         +14.8 ps         +16.2 ps
Port registers, ``clk_core``         12.0 ps          12.0 ps          15.5 ps
Static drop, VDD and VSS             2.03%, 1.88%     2.03%, 1.88%     2.30%, 2.15%
Power on the workload                122.47 mW        122.48 mW        139.45 mW
Cells (of which spares and ties)     42,716 (621)     42,716 (621)     47,410 (621)
SLVT share                           6.4%             6.4%             14.6%
Mutants, all and control             29/30, 18/20     (not run)        29/30, 18/20
Line and branch coverage             100%, 100%       (not run)        100%, 100%
Cells added, moved, resized                           0, 0, 0
Nets rerouted                                         109
Reserve rate                                          8.533            8.533
===================================  ===============  ===============  ===============

The worst setup path of every level is a replay macro read into the CRC
share. The worst hold paths are a host link input of the base and the
ECO, and a scan input in the grade. The ECO's ``[frozen]`` items, ports,
base layers, clock tree, pins, pin order, outline and the layers V7, M8,
V8 and M9, all had 0 changes, and its goals of 0 cells added and 0 moved
were met. Its equivalence to the synthesized ECO netlist was proved for all
8,618 registers, and the RTL check proved 8,191 of them, with no difference
in 64 random runs of 20,000 cycles for the rest.

The path classes of the plan's budgets were read from the runs with
``flow/path_classes.tcl``. Those that the reserve and the loop clusters
concern are listed below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Class
     - ``rta``
     - ``rta_eco``
     - ``rta_1200``
     - run 12, ECO
   * - Credit loop, optical side
     - +96.2
     - +96.1
     - +104.8
     - +21.5
   * - Credit loop, host side
     - +140.8
     - +140.8
     - +93.6
     - +182.0
   * - Reserve compare to the grant
     - no reserve
     - +133.8
     - +150.4
     - +21.5
   * - Grant to the beat mux
     - +62.4
     - +62.4
     - +62.8
     - +72.0

In the ECO the reserve compare runs from ``spent_next[7]`` through five SLVT
spares of ``arb_opt`` (161.1 ps) to the grant::

   u_tx_opt.u_arbiter.spent_next[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   168.4   472.6
   spare_arb_opt_13_XNOR2x2/Y (XNOR2x2_ASAP7_75t_SL)                     46.7   519.3
   spare_arb_opt_28_AND4x2/Y (AND4x2_ASAP7_75t_SL)                       20.9   540.2
   spare_arb_opt_18_AO33x2/Y (AO33x2_ASAP7_75t_SL)                       39.0   579.2
   spare_arb_opt_30_AOI21x1/Y (AOI21x1_ASAP7_75t_SL)                     13.8   593.0
   spare_arb_opt_45_INVx1/Y (INVx1_ASAP7_75t_SL)                         40.7   633.7

The launch register's output takes 168.4 ps into 11.7 fF, most of it the
wire over ``u_rxbuf_h2o`` (Design review, S2). The loop is one cycle in
every level.

5. Cost of the spares
=====================

Against release 1.1 (runs 12 and 17), the base's power fell from 122.72 to
122.47 mW and the grade's from 139.67 to 139.45 mW, and the drop stayed at
2.03% and 2.30% on VDD. The spares' own leakage and clock pin power, about
16 uW at TT by the plan's estimate, lie inside the change that repair's
different paths made, so the run does not separate them. The base's setup
slack rose from +44.0 to +47.6 ps and its hold fell from +17.5 to
+14.2 ps; the grade's setup fell from +42.8 to +34.8 ps.

6. Not run here
===============

The ECO's configuration runs no mutants and no coverage, as before. The
whole-die DRC of the ECO is run 23's.
