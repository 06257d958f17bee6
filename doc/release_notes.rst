=========================================
Epidote-RTA adapter: release notes, 1.0
=========================================

1. Contents
===========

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

2. Changes since the first signed-off layout
============================================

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

3. Known limitations
====================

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
