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
synchronous to their clocks. Each must stay low for at least one cycle of its
own clock, and each can be applied alone, in any order, or together. The
block registers each at its pin, and the timing of each domain's reset is
listed below (Interface specification, Section 6.1).

==============  ============  ==================================  ====================================
Pin             Clock         Domain in reset                     Ports closed
==============  ============  ==================================  ====================================
``rst_cfg_n``   ``clk_cfg``   3rd edge after the pin is low to    AXI4-Lite, while the domain is in
                              3rd edge after it is high           reset
``rst_sb_n``    ``clk_sb``    3rd edge after the pin is low to    sideband, while the domain is in
                              3rd edge after it is high, the      reset and one ``clk_sb`` cycle more
                              sideband FIFOs with it
``rst_core_n``  ``clk_core``  32nd edge after the pin is low to   link ports in the same cycles;
                              31st edge after it is high          inbound sideband and AXI4-Lite
                                                                  before the domain enters reset
==============  ============  ==================================  ====================================

The core domain enters reset 32 edges after its pin so that both sideband
sides and the AXI4-Lite port have closed, and every transfer that they took
has been read or performed, before its logic is reset. No port takes a
transfer while the logic behind it is in reset. The sideband handshake that
makes this so assumes a ``clk_sb`` period of at most 6.1 ns, and 5.4 ns in
the 1.2 GHz grade (Interface specification, Section 6.2). A slower or stopped ``clk_sb`` never delays a
core reset, but a sideband message could then be taken after the core
domain's reset has begun.

At power-on the link transmit ports and the AXI4-Lite ready outputs are
undefined until the core domain first enters reset, 32 ``clk_core`` edges
after ``rst_core_n`` is sampled low.

A reset of ``rst_core_n`` alone loses the flits held in the adapter. On leaving
it, the adapter requests a link initialization on both sides, and both hops
stay down until their link managers answer (Section 5). ``CTRL`` keeps its
value through it. A reset of ``rst_cfg_n`` alone returns ``CTRL`` to its reset
value while the link keeps running. A reset of ``rst_sb_n`` alone loses the
sideband messages in flight, and the adapter sends its state messages again.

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
     - resets both ends of its hop and keeps the far end's receiver in reset
       for at least the channel's delay, so that no beat that the adapter
       sent before its reset reaches the restarted far end; then waits until
       no beat that the far end sent before its reset can still reach the
       adapter, and only then sends ``LINK_INIT_DONE`` with the request's
       number in bits 7:0
   * - ``rst_sb_n`` has been applied
     - sends ``HOP_STATE`` again with the hop's current state, and answers
       only ``LINK_INIT_REQ`` messages received after the reset; the request
       numbers restart at the reset, so an older answer could carry a new
       request's number
   * - 256 later requests received on its side
     - never answers the older request, because the number wraps
   * - a request answered
     - neither restarts the far end nor answers for any request that it
       received before that one
   * - its hop starts or ends a retrain
     - sends ``HOP_STATE`` with bit 0 set at the start and clear at the end
   * - ``PEER_STATE`` received
     - takes note that the other hop is retraining or back up, and sends no
       answer
   * - outbound message waiting
     - takes it from ``sb_*_out`` (a ``PEER_STATE`` that waits for room carries
       the state current when it is written)

An answer whose number is not that of the latest request since the side's
last reset is taken at the port and discarded, so a link manager that
answers a request from before a core reset does no harm. The far end's first
flit after a retrain may arrive before or after the ``HOP_STATE`` that ends
it. Both orders are correct, and the link manager need not order them.

5.2 Sideband latency
--------------------

The sideband outputs ``sb_*_out_valid`` and ``sb_*_out_data`` are driven from
registers on ``clk_sb``, so no path from ``clk_core`` reaches a port and the
chiplet needs no exception for them. The latencies are listed below, in
rising edges of the clock that each row names (Interface specification,
Section 4.7). The later figure applies when a synchronizer's first stage
resolves a cycle late.

=============================================  ==========================================
Path                                           Latency
=============================================  ==========================================
outbound message written on ``clk_core`` to    from the 3rd or 4th ``clk_sb`` edge
``sb_*_out_valid``                             after the write
retrain report taken on one side to            3 or 4 ``clk_sb`` edges
``PEER_STATE`` on the other side's port
inbound message taken to its effect            read in the ``clk_core`` cycle after the
                                               2nd or 3rd ``clk_core`` edge that follows
                                               the transfer
=============================================  ==========================================

Up to five outbound messages wait on each side, four in the FIFO and one in
the output register.

5.3 Far ends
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
Power on the workload, TT       121.2 mW in run 26, about 89 mW of it in the macros
Current                         about 173 mA per net at 0.70 V
Static drop in the block        2.02% on ``VDD``, 1.99% on ``VSS`` (run 26)
Block's static drop budget      3% of the supply per net, 21 mV at 0.70 V
==============================  ==============================================

The block's 3% is measured from its M9 pads to its cells. The drop in the
chiplet's grid and bumps up to those pads adds to it, so the chiplet's own
budget must leave the block its 3%. The bump coordinates come from the
chiplet's bump map and are an input to the block's power-grid script. The
power and drop figures are estimates: the macros have typical-only views, and
the sign-off command adds the specification's per-macro power on top of each
macro's Liberty power, so the macros count about 89 mW where the
requirements put their whole power at 30 mW.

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

8. Hand-off package
===================

Each revision is delivered as one package, which holds the views of the routed block, the RTL of that revision and the reports of its sign-off run. The packages
are built by ``make handoff`` into ``build/handoff/rta/`` for the base and
``build/handoff/rta_eco/`` for the ECO revision. The target rebuilds any view
whose inputs have changed, but it does not run sign-off, which ``make
signoff`` does into ``build/signoff/full/`` and ``build/signoff/eco/``. The
1.2 GHz grade's package is built in the same way (Section 10).

No package is left when the target fails. It fails when a revision's
sign-off run is missing, lacks one of the reports listed in Section 8.4, has
a slack or static drop check that did not pass, or read a file that has
changed since the run. It also fails when the ECO's pin table differs from
the base's.

8.1 Contents
------------

The files of a package are listed below. Paths are relative to the package
folder, and both revisions use the same names.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``layout/rta.odb``
     - the routed database (the ECO's is the patched routed base)
   * - ``layout/rta.gds``
     - the merged layout, with the SRAM macros as empty cells
   * - ``abstract/rta.lef``
     - outline, pins, and M1 to M9 obstructed over the whole block
   * - ``liberty/rta_SS.lib``, ``rta_TT.lib``, ``rta_FF.lib``
     - timing model of the functional mode at one corner each
   * - ``netlist/rta.v``
     - the routed netlist with its scan chains stitched
   * - ``parasitics/rta_SS.spef``, ``rta_TT.spef``, ``rta_FF.spef``
     - parasitics of the routed block under each corner's name (Section 8.3)
   * - ``constraints/rta_func.sdc``
     - functional mode, ``scan_en`` held at 0
   * - ``constraints/rta_shift.sdc``
     - scan shift mode, ``scan_en`` held at 1
   * - ``pin_order.csv``
     - the link pins of the west and east edges from south to north
   * - ``spares.csv``
     - every spare cell with its cell, group, place, clock port, leaf net,
       scan chain and use (Section 11)
   * - ``rtl/``
     - the RTL of the revision and the behavioural models of the macros
   * - ``signoff/``
     - the sign-off reports of Section 8.4
   * - ``NOTES.txt``
     - revision, commit, sign-off run and verdict, and the notes of Sections
       8.2 and 8.3
   * - ``MANIFEST.csv``
     - size and checksum of every other file (Section 8.5)

The ECO package's pin table is read from the ECO's own layout. Below its
first line, which names the DEF that it was read from, it equals the base's.

8.2 Modes and views
-------------------

The block has two modes, which are given below with the files that time each
of them.

=======  =========  =====================================  ==============================  ===============================
Mode     scan_en    Clock periods                          Constraints                     Liberty views
=======  =========  =====================================  ==============================  ===============================
func     0          ``clk_core`` 941.18 ps, ``clk_cfg``    ``constraints/rta_func.sdc``    ``rta_SS.lib``, ``rta_TT.lib``,
                    1882.36 ps, ``clk_sb`` 5 ns                                            ``rta_FF.lib``
shift    1          every clock 10 ns                      ``constraints/rta_shift.sdc``   none
=======  =========  =====================================  ==============================  ===============================

Every Liberty view models the functional mode only and goes with
``rta_func.sdc``. It was made from the functional constraints without their
driving cells, and no path exception of the block ends at a port, so the views hold every arc that the chiplet times.
The shift mode has no Liberty view. It must be timed on ``rta.v`` with a SPEF
file and ``rta_shift.sdc``. Both SDC files were written by the timer behind
the clock tree, and each names the registers that its port budgets count
from (Section 7).

The views of one corner are used together, as listed below.

======  ================  =================  ===================  ==================
Corner  Conditions        Liberty view       Parasitics           Kit cell libraries
======  ================  =================  ===================  ==================
SS      0.63 V, 100 C     ``rta_SS.lib``     ``rta_SS.spef``      ``*_SS_*``
TT      0.70 V, 25 C      ``rta_TT.lib``     ``rta_TT.spef``      ``*_TT_*``
FF      0.77 V, 0 C       ``rta_FF.lib``     ``rta_FF.spef``      ``*_FF_*``
======  ================  =================  ===================  ==================

8.3 Parasitics
--------------

The kit's extraction rules hold one process model, so the block is
extracted once and that extraction serves every corner. The three SPEF files
are copies of it, and they have the same checksum in the manifest. The
sign-off run also uses one set of RC rules for the slow and the fast corner.

8.4 Sign-off reports
--------------------

The package holds the reports of its revision's sign-off run, which are
listed below. The run is named in ``NOTES.txt``.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File in ``signoff/``
     - Contents
   * - ``report.json``
     - verdict, figures, every check's items, and the checksum of every
       file that the run read
   * - ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
     - worst paths of each mode (func, shift) at each corner (SS, TT, FF)
   * - ``timing/MODE/CORNER/min_pulse_width.rpt``, ``min_period.rpt``,
       ``max_skew.rpt``, ``max_slew.rpt``, ``max_capacitance.rpt``,
       ``max_fanout.rpt``
     - the check tables of the same mode and corner
   * - ``ir/VDD.log``, ``ir/VSS.log``
     - static drop of each supply net, worst and average
   * - ``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``
     - the voltage at each instance's supply pin

The target compares the checksums in ``report.json`` with the current files,
so the reports are those of the layout and constraints in the package. Note
that a timer run on the package's netlist, SPEF and SDC can give slacks that
differ from the sign-off run's by some picoseconds, because sign-off extracts
the parasitics afresh and reads the project's own constraints at each corner.

8.5 Manifest
------------

``MANIFEST.csv`` lists every file of the package but itself, one row each,
sorted by path. Its columns are given below.

======  ==============================================
Column  Contents
======  ==============================================
file    path relative to the package folder
bytes   size in bytes
sha256  SHA-256 checksum, 64 lowercase hex digits
======  ==============================================

A received package can be checked against its manifest with::

   tail -n +2 MANIFEST.csv | awk -F, '{print $3 "  " $1}' | sha256sum -c

8.6 How the views are made
--------------------------

The views are built by ``make views`` for the base, ``make eco`` for the
ECO revision and ``make grade`` for the grade, from the final database of
each layout. Each timing view is made in a session with only its own corner
loaded, because with several corners loaded the fast model takes slow-corner
figures: in this project's tools, the slow corner's minimum period of every
clock, and in other versions the slow clock-to-output, which would hide hold
misses at the chiplet's top. ``make handoff`` checks each package's three
views against each other before it packages them: every clock-to-output and
clock tree path table and each minimum period must grow from the fast view
to the slow view (``tests/view_corners.py``; ``make view-corners-fault``
shows it rejecting a fast view written with both corners loaded). The views
are made from the functional constraints without their driving cells, since
the model would otherwise add the clock port's driver to every arc. The
chiplet applies its own drivers.

The constraints are written by the timer, not copied from the project's
``func.sdc``. That file picks each clock's reference register for the port
budgets (Section 7) when it is read, with a procedure of the sign-off tools
that the chiplet's tools do not have. The written files name those
registers and read in any SDC timer against ``rta.v``.

Each edge holds 516 link pins on M6. From the south, the valid and start
pins of receive and then transmit come first, followed by the receive and
transmit data bits interleaved from bit 0 to bit 255. The pin order of the
current routed base is kept in the repository as ``doc/pin_order.csv``, whose
first line names its generator and the DEF it was read from.

9. What was not analysed
========================

The analyses below were not run on either revision. Each is listed with its
reason, so that the chiplet can cover it at its own level.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Analysis
     - Reason
   * - signal integrity (crosstalk delay and noise)
     - No crosstalk analysis was run, and the layout tool's noise repair is
       turned off, because no limit of the kit or of the constraints asks for
       it and the sign-off command does not judge it. The 256-bit transfer
       buses that run the length of the strip in parallel, and the link
       ports' wires on M6, are therefore unchecked for coupling.
   * - electromigration
     - The kit's technology LEF holds no current-density limits, so neither
       the supply straps nor the signal wires can be checked for current.
   * - dynamic IR drop
     - Only static drop was analysed (sign-off, with the workload's average
       activity). No tool on the project's machine runs a dynamic analysis.
   * - antenna rules
     - The kit has no antenna rules: its technology LEF has no antenna
       values and its deck no antenna check, so the flow's antenna check has
       nothing to judge and reports zero.
   * - front-end DRC outside the drawn windows
     - The sign-off command checks ASAP7 layouts on windows of 10 um. The
       die holds 324 of them, and 65 (a fifth) are checked. The flow's deck
       also ran over each whole die on M1 and every layer above it (run 20,
       ``make drc-full``), and over the metal-only ECO of release 1.2
       (run 23), where its one rule outside the windows' and a stock
       block's, M4.W.3, marks only the via plates on the regfiles' M4
       supply pins, as tall as those pins. The front-end layers and V0, which
       lie inside the kit's cells, had no DRC outside the windows.
   * - timing and power through the SRAMs
     - The macros have typical-only abstract views. Paths through them, and
       power and drop, are estimates (Section 6).


10. The 1.2 GHz grade
=====================

The grade ``rta_1200`` takes the same slot, outline, pins, power grid and bump
map as release 1.0 and has the ECO revision's function, ``CTRL.RESERVE``
included. It is a layout of its own, synthesized and placed for 1.2 GHz, so
its netlist, clock tree and routing differ from the revisions', while its link
pin order equals the base's. The items that differ for the chiplet are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0 revisions
     - ``rta_1200``
   * - ``clk_core``
     - 1.0625 GHz, 941.18 ps
     - 1.2 GHz, 833.33 ps
   * - ``clk_cfg``, divided by two with aligned rising edges
     - 531.25 MHz, 1882.36 ps
     - 600 MHz, 1666.66 ps
   * - ``clk_sb``
     - 200 MHz, 6.1 ns at most
     - 200 MHz, 5.4 ns at most
   * - port registers from their mean arrival
     - 47 ps ``clk_core``, 94 ps ``clk_cfg``
     - 41 ps ``clk_core``, 83 ps ``clk_cfg``
   * - link beats, left to the block after 330 ps outside and uncertainty
     - 581 ps
     - 473 ps
   * - AXI4-Lite, left to the block after 940 ps outside and uncertainty
     - 892 ps
     - 677 ps
   * - far end's 112 cycles of the credit loop
     - 105.4 ns
     - 93.3 ns
   * - power on the workload, TT (estimate)
     - 121.2 mW (run 26)
     - 137.8 mW (run 26)
   * - static drop in the block, ``VDD`` and ``VSS`` (estimate)
     - 2.02% and 1.99% (run 26)
     - 2.30% and 2.14% (run 26)
   * - mean clock arrival at the port registers, SS, TT and FF
     - as in the revisions' Liberty views
     - ``clk_core`` 298, 223 and 181 ps, ``clk_cfg`` 307, 226 and 178 ps
       (sign-off's clocks check, run 26)

The sideband outputs' latency in ``clk_sb`` edges, and every latency and rate
in ``clk_core`` cycles, are the same in both grades. The sideband and link
manager obligations of Section 5 hold unchanged.

The grade's package is built by ``make handoff`` into
``build/handoff/rta_1200/`` from its sign-off run in
``build/signoff/grade/``, with the files of Section 8.1 under the same names.
Its Liberty views carry the grade's arcs and insertion delays, and
``constraints/rta_func.sdc`` its periods. The views and constraints of the
two grades must not be mixed. The package's pin table must equal the base's
below its first line, or the target fails.

The power and drop figures rest on the macros' typical-only views and are
estimates. The sign-off command adds the specification's per-macro power for
the grade, 2.26 and 3.95 mW, on top of each macro's Liberty power, as for
the revisions (Section 6).


11. Spare cells and later changes
=================================

Every level of release 1.2 holds 543 spare cells and 47 spare flip-flops
among them, in eight clusters and 27 spread points, with 78 tie cells (Plan,
Section 17). The spares are fixed, their inputs are tied low and their gate
outputs are open. Each spare flip-flop is on a clock leaf of ``clk_core`` or
``clk_cfg`` and in its domain's scan chain, with D tied low. The spares count
apart from the placed cells in the README's targets table.

Each package's ``spares.csv`` lists them, one row each, as given below.

======================  =======================================================
Column                  Contents
======================  =======================================================
``instance``            instance name, ``spare_GROUP_NN_CELL``
``cell``                library cell with its flavour
``group``               cluster name, or ``spread_NN``
``x_um``, ``y_um``      lower-left corner of the cell
``clock``               clock port of a flip-flop's leaf
``leaf_net``            the clock leaf net that reaches its clock pin
``chain``               the scan output that its chain ends at, and the
                        flip-flops between it and that output
``use``                 ``free``, or the net that the spare drives after a
                        change
======================  =======================================================

In the ECO revision's list, the 41 spares that the reserve took carry the
names of the nets that they drive (``eco_*``), and the RESERVE flip-flop is
``spare_regs_03_SDFHx1``.

A later change is made in metal only, as the reserve was. The change is
written as a netlist edit on the routed level, and each new cell is mapped
onto a free spare of the same type and drive nearest the cells that it
joins. A spare flip-flop keeps its clock leaf and chain place, so the change
rewires its D pin and reads its QN pin, and the scan chains and clock tree
stay as they are. The changed nets, and the tie nets that lose loads, are
routed again on M2 to M7, with pin access on M1. Every placed instance, the
fill, the clock tree, the pins and the supply layers M8 and M9 with their
vias stay as in the base, so the base layers and the power grid need no new
masks. The change is then proved equal to its RTL and signed off with a
``[frozen]`` table like that of ``signoff/rta_eco.toml``. That table holds
no wire of a signal or clock net, and the router may move a neighbour's
wires, so ``tests/eco_wires.py`` compares the two routed DEFs net by net: it
lists the neighbours that moved and fails on any changed clock wire or
special net. For the reserve it found one neighbour net with a short detour
on M4 and no clock or supply wire changed (run 24).

``make second-change`` shows such a change end to end: the reserve's
netlist edit applied again on the routed ECO for the host side on ``CTRL``
bit 9, mapped onto 43 of the remaining spares, routed, proved equal to its
RTL and timed (Plan, Section 17.7; a trial, not a level). After the reserve
and that trial, 459 of the 543 spares are free, but the register cluster
has no INVx1 left, so a further register change takes its inverters from
the ``coord`` cluster beside it.

