======================================
Epidote-RTA adapter: integration notes
======================================

1. The block in the chiplet
===========================

The adapter is a flat hard block, one per link, placed four times on the
optical extension chiplet and stacked north to south. Each copy has the
chiplet's spine channel along its north edge. The host die's PHY abuts the west
edge and the optical engine's PHY the east edge. The south edge has no pins and
abuts the next adapter.

The outline is a 4:1 rectangle with its long axis east-west, 353.160 x
88.290 um, fixed at RTL freeze from the measured cell area (Plan, Section
7.1).

The base and ECO revisions have the same outline, pins and power grid, which
the ECO's sign-off holds frozen against the routed base. They differ only in
bit 8 of ``CTRL`` (Interface specification, Section 4.8). Software can tell
them apart by writing 1 to that bit and reading it back, since the base
revision reads 0.

2. Edges and pin groups
=======================

As in the ISSCC 2018 account of AMD's Zeppelin (Multi-chip routing and
packaging, Section SP3), each link's pins sit on the edge that its package
escape faces. The pin groups are listed below. The ports themselves are
defined in the Interface specification, Section 2.

=====  ===================  ============================================================  ====  =============
Edge   Group                Ports                                                         Pins  Layers
=====  ===================  ============================================================  ====  =============
West   host link            ``host_rx_valid``, ``host_rx_start``, ``host_rx_data``,       516   M6
                            ``host_tx_valid``, ``host_tx_start``, ``host_tx_data``
East   optical link         ``opt_rx_*``, ``opt_tx_*``                                    516   M6
North  AXI4-Lite            ``axil_*``                                                    106   M5, M7
North  sideband             ``sb_host_*``, ``sb_opt_*``                                   136   M5, M7
North  clocks and resets    ``clk_core``, ``clk_cfg``, ``clk_sb``, ``rst_*_n``            6     M5, M7
North  scan                 ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``            25    M5, M7
South  none                                                                               0
=====  ===================  ============================================================  ====  =============

The link pins cross the outer replay macro on M6 to the port registers, so
they are placed on M6 within the 84 um span of that macro. At one pin per two
M6 tracks (128 nm) the 516 pins of an edge take about 66 um. The north pins sit
over the middle of the strip, above the coordinator and registers, with the
clock pins at the centre of the edge.

The order of the pins along the west and east edges is written from the routed
design and delivered to the PHY owners with the hand-off views (Section 8).
From the south, each edge starts with the receive valid and start pins and the
transmit valid and start pins, then the receive and transmit data bits
interleaved from bit 0 to bit 255. The table is ``doc/pin_order.csv``.

3. Clocks
=========

The block takes three clocks, whose frequencies are given in the Interface
specification, Section 2.1. ``clk_cfg`` is ``clk_core`` divided by two above
the block, and each of its rising edges must coincide with a ``clk_core``
rising edge. The block times paths between the two as synchronous paths and
balances their trees together from the pins. The chiplet must therefore
deliver both clocks to the block's pins with aligned edges. ``clk_sb`` is
asynchronous to both and may have any phase.

Port budgets (Section 7) count from the mean arrival of the clock at the
block's port registers, not from the clock pin. The chiplet clocks each PHY in
step with those registers, using the insertion delay given in the block's
Liberty view. The port registers of each clock are held within 47 ps of their
mean arrival on ``clk_core``, 94 ps on ``clk_cfg`` and 250 ps on ``clk_sb``.

In scan shift, ``scan_en`` is 1 and all three clocks run at 100 MHz. In
functional operation ``scan_en`` must be 0.

4. Resets
=========

``rst_core_n``, ``rst_cfg_n`` and ``rst_sb_n`` are active low and must be
synchronous to their clocks. The block registers each at its pin and
distributes it through two more stages, so a domain is in reset from the third
rising edge after the pin is sampled low until the third rising edge after it
is sampled high. Each reset can be applied alone, in any order, and what each
does is given in the Interface specification, Section 6. A port does not
accept a transfer while the logic behind it is in reset.

A reset of ``rst_core_n`` alone loses the flits held in the adapter. On leaving
it, the adapter requests a link initialization on both sides, and both hops
stay down until their link managers answer (Section 5).

5. Link managers and far ends
=============================

5.1 Sideband obligations
------------------------

Each side's link manager talks to the adapter over that side's sideband port
on ``clk_sb``. The messages are defined in the Interface specification,
Sections 4.6 and 4.7. The link manager's duties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Link manager's action
   * - ``LINK_INIT_REQ`` received
     - resets both ends of its hop, then waits until no beat that the far
       end sent before its reset can still reach the adapter, at least the
       channel's delay, and only then sends ``LINK_INIT_DONE``; an answer
       sent earlier lets an old flit free credits that were never spent
   * - its hop starts or ends a retrain
     - sends ``HOP_STATE`` with bit 0 set at the start and clear at the end
   * - ``rst_sb_n`` has been applied
     - sends ``HOP_STATE`` again with the hop's current state
   * - ``PEER_STATE`` received
     - takes note that the other hop is retraining or back up, and sends no
       answer
   * - outbound message waiting
     - takes it from ``sb_*_out`` (a ``PEER_STATE`` that waits for room carries
       the state current when it is written)

The far end's first flit after a retrain may arrive before or after the
``HOP_STATE`` that ends it. Both orders are correct, and the link manager need
not order them.

5.2 Far ends
------------

The dies across each hop must meet the obligations below, which the adapter's
throughput and recovery rest on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Obligation
     - Reason
   * - follow the flit format and protocol of the Interface specification,
       Sections 3 and 4
     - the adapter terminates the link layer of each hop
   * - keep its share of each credit loop within 112 cycles, counted from its
       grant to the flit's last beat at the adapter's receive port, plus from
       the first beat of the returning flit at the adapter's transmit port to
       the grant that uses the credit
     - the adapter's share is 16 cycles of the 128 that the buffer covers
       (Plan, Section 5.1)
   * - free the credit of a failed or nakked transmission, through the gap in
       the transmission count
     - otherwise each error loses a credit and the hop stops after 16 errors
   * - restart sequence numbers, transmission counts, acks and credits from
       zero on a link initialization
     - the adapter restarts from zero after ``rst_core_n``

The optical engine supplier has not confirmed the third obligation for its
receiver. The ECO revision's credit reserve keeps a replay from waiting for
credits, but it does not recover a credit that the far end never frees.

6. Power feed
=============

The block is fed only from micro-bumps on its M9, and its edges carry no
supply pins. M8 and M9 carry the block's power mesh, so the chiplet must
not route over the block. The feed is listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Nets                            ``VDD``, ``VSS``
Bump grid                       50 um per net, ``VSS`` offset 25 um from ``VDD``
Landing                         M9 straps (north-south) under each 16 um pad
Estimated power                 about 60 mW, 30 mW of it in the macros
Estimated current               about 86 mA per net at 0.70 V
Block's static drop budget      3% of the supply per net, 21 mV at 0.70 V
==============================  ==============================================

The block's 3% is measured from its M9 pads to its cells. The drop in the
chiplet's grid and bumps up to those pads adds to it, so the chiplet's own
budget must leave the block its 3%. The bump coordinates come from the
chiplet's bump map and are an input to the block's power-grid script. The
power figures are estimates until the workload's activity gives them on the
routed design.

7. Port budgets
===============

The port budgets are listed below. The outside delay is the share of the cycle
taken outside the block, counted from the mean clock arrival at the port
registers. The maximum applies to setup and the minimum to hold.

=====================  ============  ======  ===============  =======  =========  ======  ==================
Ports                  Clock         Mode    Outside, max     Min      Driver     Load    Left to the block
=====================  ============  ======  ===============  =======  =========  ======  ==================
link beats             ``clk_core``  func    330 ps           0        BUFx4      4 fF    611 ps
``axil_*``             ``clk_cfg``   func    940 ps           0        BUFx2      10 fF   942 ps
``sb_*``               ``clk_sb``    func    2.25 ns          0        BUFx2      10 fF   2.75 ns
other ports            own clock     func    50% of period    0        BUFx2      10 fF   50% of period
all ports              each clock    shift   5 ns             0        as above           5 ns
=====================  ============  ======  ===============  =======  =========  ======  ==================

The setup uncertainty of each clock comes out of the block's part, which
leaves 581 ps on the link ports, 892 ps on AXI4-Lite and 2.60 ns on the
sideband. The link ports are registered with no logic between pin and
register. The AXI4-Lite ports are on the divided clock, so the management spine
must drive them from ``clk_cfg`` or its phase.

8. Hand-off views
=================

The views of the routed block are built by ``make views`` from the final
database of the layout flow. They are written to ``build/flow/views/``, and
the merged layout stays at ``build/flow/rta.gds``. The ECO revision's views
are built by ``make eco`` into ``build/eco/flow/views/``, with its layout at
``build/eco/flow/rta.gds``, and its pin order is the base's. The views are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - File
     - Contents
   * - layout
     - ``rta.gds``
     - the merged layout of the routed block, with the SRAM macros as empty
       cells because the kit has no layout for them
   * - abstract
     - ``rta.lef``
     - outline of 353.16 x 88.29 um, signal pins on M5 to M7, supply pins
       ``VDD`` and ``VSS`` on M9, and M1 to M9 obstructed over the whole block
   * - timing
     - ``rta_SS.lib``, ``rta_TT.lib``, ``rta_FF.lib``
     - functional mode with ``scan_en`` at 0, at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``rta.v``
     - the routed netlist with its scan chains stitched, fillers left out
   * - parasitics
     - ``rta.spef``
     - extracted from the routed database with the kit's extraction rules
   * - constraints
     - ``rta.sdc``
     - functional mode, as written by the timer behind the clock tree
   * - pin order
     - ``pin_order.csv``
     - the link pins of the west and east edges from south to north, with
       layer, centre and direction

Each timing view is made in a session with only its own corner loaded,
because with several corners the model takes the slow clock-to-output at
every corner. The views are made from the functional constraints without
their driving cells, since the model would otherwise add the clock port's
driver to every arc. The chiplet applies its own drivers. The timer leaves out
of the model the path exceptions that name an end point, among them the bound
on ``sb_host_out_data`` and ``sb_opt_out_data`` (Section 7), which the chiplet
must restate at its level.

The kit's extraction rules hold one process model, so the one SPEF file serves
all three corners. Its 1,413 unannotated drivers are unconnected full-adder
carry outputs, which have no wire.

The constraints are written by the timer, not copied from the project's
``func.sdc``. That file picks each clock's reference register for the port
budgets (Section 7) when it is read, with a procedure of the sign-off tools
that the chiplet's tools do not have. The written file names those registers
and reads in any SDC timer against ``rta.v``.

The pin order of the current routed run is kept in the repository as
``doc/pin_order.csv``, whose first line names its generator and the DEF it
was read from. Each edge holds 516 pins on M6. The valid and start pins of
receive and then transmit come first from the south, followed by the receive
and transmit data bits interleaved from bit 0 to bit 255.

Both revisions' views are built by ``make``. The timing and IR-drop reports
are those of the sign-off runs 08 and 09, kept by the sign-off command in its
output folder, and the shift-mode constraints are the project's
``constraints/shift.sdc``.