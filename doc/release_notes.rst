===================================
Epidote-RTA adapter: release notes
===================================

1. Release 1.3
==============

1.1 Contents
------------

Release 1.3 takes the cells and power that the layout stages spent without
need out of every level (Plan, Section 18). The RTL, the synthesized
netlists, the outline, the constraints, the spares and the locked limits are
release 1.2's, and each level's synthesized netlist is release 1.2's byte
for byte. The layouts are new in every layer, so release 1.3 is a new base,
and ``rta_eco`` is made again in metal only on it by the same scripts, with
the same ``[frozen]`` table and goals. The contents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Contents
   * - recovered layouts of ``rta`` and ``rta_1200``
     - scan chains reordered by clock leaf, the kit's delay cells for hold,
       hold margins of 3, 5 and 5 ps, macros clocked one tree level early,
       and power recovery after global route
   * - ``rta_eco`` in metal only on the recovered base
     - ``flow/eco_reserve.tcl``, which now gives a clock net that the
       router reshaped its base wires back and checks the rules after it
   * - cell and power counts
     - ``make census`` and ``make grade-census``: cells by stage and kind,
       hold buffers by class, with a goal of half of release 1.2's hold
       buffers
   * - margins for later changes
     - ``make path-classes`` holds the credit loops to 60 ps, the reserve
       compare to 50 ps and the worst ``clk_core`` path to 20 ps on each
       level's sign-off run
   * - goals
     - each level's sign-off configuration bounds its standard cell area and
       power at the recovered figures
   * - release digests
     - ``make release-check`` holds the three levels' rebuilt netlists and
       layouts to ``tests/cases/release_1.3.sha256``
   * - documents
     - the plan's Section 18, the design review's Section 7, and runs 25
       to 27

Releases 1.0, 1.1 and 1.2 are built from their own commits (README).

1.2 Changes
-----------

The changes of this release are listed below, each with the figure it moved
in the trials of run 25 at global route on the base.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Change
     - Effect
     - Reason
   * - scan chains reordered by clock leaf after the tree
     - leaf changes along the chains from 5,377 to 507, scan shift hold
       buffers from 4,722 to 481
     - Plan, Section 18.2
   * - the kit's delay cells for hold repair
     - hold buffer area a quarter lower at the same count
     - Plan, Section 18.2
   * - hold margins of 3, 5 and 5 ps in place of 10, 20 and 8 ps
     - 424 fewer hold buffers at global route
     - Plan, Section 18.2
   * - macros clocked one tree level early
     - macro input hold buffers from 701 to 194
     - Plan, Section 18.2
   * - power recovery after global route, at a 30 ps margin
     - SLVT share from 8.6% to 7.6%, leakage at SS back under release 1.2's
       in the base
     - run 25
   * - the ECO's clock wires restored where the router reshaped them
     - no clock wire of the ECO differs from the base's
     - run 26

1.3 Known limitations
---------------------

The limitations of releases 1.0 to 1.2 (Sections 2.3, 3.3 and 4.3) stand.
This release adds those below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limitation
     - Reason
   * - hold ends a few ps above the last repair's 5 ps margin, +8.8 ps at
       FF in the base, where release 1.2 kept 14 to 16 ps
     - the margin is the recovery's; it rests on a 3.7 ps difference between
       sign-off and the flow's timer (Design review, P3)
   * - the grade's leakage at SS is above release 1.2's, and leakage has no
       bound of its own
     - the power recovery changed nothing in the grade, where scan enable
       pins fed from ``scan_en``, which the flow times at the functional
       period and no sign-off mode times, lay under its margin (Plan,
       Section 18.6; Design review, P5)
   * - the ECO routes 12 signal neighbours again, against one in release 1.2
     - the router makes room beside the change's nets on M1 to M7, which
       the method allows; clock wires are given back their base wires

2. Release 1.2
==============

2.1 Contents
------------

Release 1.2 adds spare cells to every level and makes the ECO revision a
metal-only change of the base. The base ``rta`` and the grade ``rta_1200``
keep their RTL and synthesized netlists, byte for byte, and carry 543 spares
and 78 tie cells in eight clusters and 27 spread points (Plan, Section 17).
``rta_eco`` is made from the routed base with the same RTL patch, bench
patch and limits as before, by mapping the reserve's 41 cells onto spares
and routing the changed nets on M2 to M7. It adds, moves and resizes no
cell, and every placed instance, the fill, the clock tree, the pins and the
supply layers M8 and M9 with their vias are those of the base. The contents
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Contents
   * - spare cells in ``rta`` and ``rta_1200``
     - made in the scan stitch stage by ``flow/spares.tcl`` from the plan in
       ``flow/settings.tcl``, fixed, tied, and held to the plan by the layout
       target check
   * - ``rta_eco`` in metal only
     - ``flow/eco_reserve.tcl`` on the routed base, with a ``[frozen]`` table
       that holds the base layers, clock tree, pins and supply layers, and
       goals of 0 cells added and 0 moved
   * - spare list in each package
     - ``spares.csv``: instance, cell, group, place, clock leaf, chain and use
       (Integration notes, Section 11)
   * - release digests
     - ``make release-check`` holds the three levels' rebuilt netlists and
       layouts to release 1.2's digests in ``tests/cases/release_1.2.sha256``
   * - documents
     - the plan's Section 17, the integration notes' Section 11, the design
       review's Section 6, and runs 21 to 23

Releases 1.0 and 1.1 are built from their own commits (README). Software
tells the levels apart as before.

2.2 Changes
-----------

The changes of this release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Change
     - Effect
     - Reason
   * - spares in every level
     - a later change can be made in metal only; the ECO revision is one
     - Plan, Section 17
   * - general clusters hold a reserve-sized compare in SLVT
     - a second change of the reserve's size fits at every cluster within
       20 um
     - Design review, S1
   * - the ECO maps each cell onto a spare of its own cluster
     - the loop share stays on SLVT spares beside the optical arbiter
     - Design review, S3
   * - the proof reads the RESERVE spare under its RTL name
     - the routed ECO netlist is proved in under a minute
     - run 21
   * - the detailed route stage repairs slew on the routed wires, with the
       output ports loaded as in the shift mode
     - a hold buffer's 136 um net and a link output driver meet 320 ps
     - run 22
   * - the scan chain trace takes CKINV cells as inverters
     - the trace follows a chain through a repair inverter of that kind
     - run 22

2.3 Known limitations
---------------------

The limitations of releases 1.0 and 1.1 (Sections 3.3 and 4.3) stand. This
release adds those below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limitation
     - Reason
   * - each loop cluster stands beside its band's receive buffer block, and
       the reserve's ``spent_next`` operands cross the block in 44 to 49 um
       of wire
     - the arbiter's registers lie on both sides of the regfiles in the
       floorplan of release 1.0 (Design review, S2)
   * - no second change was made or routed from the spares
     - the layout target check only maps one at every cluster
   * - the spares' leakage and clock pin power are computed from the
       Liberty views
     - the sign-off power figure holds them with the rest of the cells


3. Release 1.1
==============

3.1 Contents
------------

Release 1.1 adds the 1.2 GHz speed grade ``rta_1200`` to the two revisions
of release 1.0, which build exactly as released. The grade has the ECO
revision's function and runs ``clk_core`` at 1.2 GHz and ``clk_cfg`` at
600 MHz in the release outline, with the release pins, macros, power grid and
limits. It was signed off by the sign-off command in a whole run (run 17) and
under the release bars beside both revisions (run 18). The contents are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Contents
   * - 1.2 GHz grade ``rta_1200``
     - the ECO revision's RTL, synthesized and laid out at 833.33 ps by
       ``make grade`` (``flow/grade.mk``), with the release constraints and
       settings and the grade's own settings in ``flow/settings_1200.tcl``
   * - hand-off package of the grade
     - the same files as each revision's package, built by ``make handoff``
       into ``build/handoff/rta_1200/`` (Integration notes, Section 10)
   * - release 1.0's revisions
     - unchanged: ``make release-check`` holds their rebuilt netlists and
       layouts to the release build's digests
   * - documents
     - the plan's Section 16, the Interface specification's clocks and
       sideband reset timing, the integration notes' Section 10, the design
       review's Section 5, and runs 15 to 18

Software tells the grade from the ECO revision only by the clock it is
given. Both read back a 1 written to ``CTRL.RESERVE``.

3.2 Changes
-----------

The changes of this release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Change
     - Effect
     - Reason
   * - constraints and flow settings select the grade by ``SPEED_GRADE``
     - none on release 1.0, whose results are byte for byte those released
     - run 15
   * - the grade synthesizes with SLVT at the higher effort
     - the netlist fits the release core at 47.48%
     - run 15
   * - the clock tree stage finds each scan output's buffer by the port
     - placement's repair may replace that buffer
     - run 15
   * - the grade's sideband crossing tests repeat at a drifting ``clk_sb``
       phase
     - mutant 109 is caught
     - run 16
   * - the sideband reset handshake's ``clk_sb`` limit counts its two
       crossings: 6.1 ns (6.5 ns stated before), and 5.4 ns in the grade
     - none at 200 MHz
     - Design review, G2

3.3 Known limitations
---------------------

The limitations of release 1.0 (Section 4.3) stand for every level, with the
``clk_sb`` limit now 6.1 ns, and 5.4 ns in the grade. The grade adds those
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limitation
     - Reason
   * - the locked testbench keeps ``clk_sb`` at exactly six ``clk_core``
       periods at the grade's clock, so its sideband transfers meet one
       phase
     - three added runs at 0.8363 ns cover a drifting phase, but they count
       only outside the release bars, where mutant 109 survives (17 of 20
       control mutants, against the bar of 14)
   * - the grade's synthesized netlist fills 47.48% of the release core
     - the layout target check's band is 47% +/- 0.5%; growth of the
       grade's RTL will leave it
   * - three mutants survive in the grade, as in each revision
     - the same three, argued unable to reach a port (Plan, Section 15.3)

4. Release 1.0
==============

4.1 Contents
------------

Release 1.0 delivers the adapter block ``rta`` in two revisions, both signed
off by the sign-off command in whole runs (run 12), and again under the
release bars in a clean rebuild from a fresh clone (run 13) and in the
working copy with the specification's lock compared (run 14). The contents
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Contents
   * - base revision ``rta``
     - RTL in ``rtl/``, layout built by ``make`` from the committed flow
   * - ECO revision ``rta_eco``
     - the base's routed database with the replay credit reserve
       (``CTRL.RESERVE``) added by ``flow/eco_reserve.tcl``, and the RTL and
       testbench patches in ``eco/``
   * - hand-off package of each revision
     - routed database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
       for each corner, SDC of each mode, RTL, link pin order, timing and
       static drop reports, and a manifest, built by ``make handoff``
       (Integration notes, Section 8)
   * - documents
     - the plan, the Interface specification, the integration notes, the
       design review, the protocol models and the run records in ``runs/``

Software tells the revisions apart by writing 1 to ``CTRL.RESERVE`` and
reading it back: the base revision reads 0.

4.2 Changes since the first signed-off layout
---------------------------------------------

The first layout to give SIGNOFF PASS was run 07. The changes since then are
listed below, each with the review case or run that led to it.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Change
     - Effect at the ports
     - Reason
   * - credit-only flits carry the transmission count
     - a hop that lost all its credits recovers
     - Design review, E7
   * - the header carries the credit limit
     - idle credit return of 6 cycles to the first beat holding it
     - R4
   * - sideband FIFO reset handshake
     - a core reset of any length resets both sides
     - R6
   * - ``LINK_INIT_REQ`` and ``LINK_INIT_DONE`` carry a request number
     - an answer to an older request is discarded; the link manager must
       echo the number and serve requests in order
     - L3
   * - core reset request held 32 cycles out of reset
     - a second core reset soon after the first reaches the sideband side
     - L4
   * - sideband outputs registered on ``clk_sb``
     - outbound latency one ``clk_sb`` edge longer; no exception reaches a
       port
     - integration
   * - core domain enters reset 32 edges after its pin
     - no sideband or AXI4-Lite transfer is taken while the core logic is
       in reset; every core reset is 29 cycles longer at both ends
     - M1, M2
   * - nak wait ended at a good flit without a gap, or a good duplicate
     - a later error raises its own nak instead of waiting for the timeout
     - L9, M3
   * - outline fixed at RTL freeze in the floorplan settings
     - none; the die stays 353.160 x 88.290 um
     - specification's limits
   * - regfile blocks kept in phase with the M5 tracks
     - none; detailed routing closes
     - run 10
   * - post-route hold repair on the extracted wires
     - none; hold met at sign-off
     - run 08

4.3 Known limitations
---------------------

The limitations below stand in this release. Each is listed with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limitation
     - Reason
   * - timing, power and drop through the SRAMs are estimates
     - the macros have typical-only abstract views
   * - no signal-integrity, electromigration or dynamic drop analysis, no
       antenna rules, DRC on a fifth of the die's windows
     - no rule or tool for them in the kit or on the machine, and the
       sign-off command's window sampling (Integration notes, Section 9)
   * - the link manager carries three rules on link initialization and two
       drain duties that the adapter cannot check
     - the adapter cannot tell an old answer or flit from a new one
       (Interface specification, Sections 4.6 and 4.7)
   * - the sideband reset handshake assumes a ``clk_sb`` period of 6.5 ns or
       less
     - with a slower ``clk_sb`` a sideband message can be taken after the
       core domain has entered reset, and is then lost
   * - a far receiver that frees no credit for a failed flit stops the
       optical hop's new flits after 15 such flits with ``RESERVE`` set
     - the reserve keeps a replay from waiting but recovers no leaked
       credit; the optical engine's receiver is not confirmed to free them
   * - three mutants survive in each revision
     - argued unable to reach a port (Plan, Section 15.3)
   * - the reserve rate is measured with traffic in one direction and at
       six staging entries only
     - the testbench's reserve run
   * - power and drop count the specification's per-macro power on top of
       the macros' Liberty power
     - the sign-off command adds the locked ``macro_mw`` figures, which the
       requirements give as each macro's whole power
