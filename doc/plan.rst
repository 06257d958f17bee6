=========================
Epidote-RTA adapter: plan
=========================

1. Design
=========

The adapter sits on the optical extension chiplet between the host die's
flit-mode die-to-die link, on its west edge, and the optical engine's link, on
its east edge. The chiplet carries four adapters stacked north to south, one
per link, each with a spine channel along its north edge. This block is one
adapter, built flat in ASAP7 as the level ``rta``.

Both hops use the same flit-mode adapter protocol, in which a 256-byte flit is
sent as eight 256-bit beats. The adapter terminates the link layer of each hop.
It checks each flit, keeps it in a receive buffer and sends it on with a new
sequence number, transmission count, acknowledgement, credit limit and CRC. The
payload passes unchanged. Forwarding is store-and-forward. A flit is offered to
the far transmitter only after its CRC has passed.

The block carries one beat per ``clk_core`` cycle in each direction, which is
one flit every 8 cycles. At 1.0625 GHz this gives 256 bit x 1.0625 GHz =
272 Gb/s each way. A flit holds 1952 payload bits beside its 32-bit header and
64-bit trailer, and the payload rate is therefore 272 x 1952 / 2048 =
259.25 Gb/s each way.

2. Units and data flow
======================

The units are listed below with their instances in ``rta`` and their planned
size in synthesized cells before scan and repair, at four staging entries.

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 18 10

   * - Instances
     - Module
     - Function
     - Macros
     - Cells
   * - ``u_rx_host`` (west), ``u_rx_opt`` (east)
     - ``rta_rx``
     - input registers, framing, CRC-32 check, sequence and transmission-count
       tracking, frees at the verdict, ack and nak to send, received ack, nak
       and limit
     - none
     - 4,500 each
   * - ``u_xfer_h2o``, ``u_xfer_o2h``
     - ``rta_xfer``
     - two register stages carrying beat, beat index and verdict along the
       strip
     - none
     - 700 each
   * - ``u_rxbuf_h2o`` (east band), ``u_rxbuf_o2h`` (west band)
     - ``rta_rxbuf``
     - 16-flit buffer, slot pointers, freed count and credit limit
     - 4 x fakeregfile_128x64 each
     - 600 each
   * - ``u_limit_h2o``, ``u_limit_o2h``
     - ``rta_limit_pipe``
     - two stages carrying a buffer's credit limit to the transmitter that
       advertises it
     - none
     - 50 each
   * - ``u_tx_host`` (west), ``u_tx_opt`` (east)
     - ``rta_tx``
     - far-side credit counter, arbiter over replayed, buffered and
       credit-only flits, staging entries, beat mux, header and trailer fill,
       CRC-32 generation, replay control and timer
     - 2 x fakeram_256x128 each
     - 9,000 each
   * - ``u_coord``
     - ``rta_coord``
     - hop states, credit freeze and hold, retrain reports, link
       initialization requests
     - none
     - 400
   * - ``u_sb_host``, ``u_sb_opt``
     - ``rta_sb``
     - sideband FIFOs both ways, their reset request and answer, message
       decode and encode
     - none
     - 700 each
   * - ``u_regs``
     - ``rta_regs``
     - AXI4-Lite registers and the 16 event counters
     - none
     - 3,500
   * - ``u_reset_core``, ``u_reset_cfg``, ``u_reset_sb``
     - ``rta_reset``
     - pin register and distribution stages, 31 for ``clk_core`` and two
       for the others
     - none
     - 32, 3 and 3

The sum is about 35,000 cells. Inverters for the QN-only flip-flops, scan, clock
gates, and hold and repair buffers are expected to bring this to 45,000 to
50,000 placed cells. Each staging entry costs about 600 cells per transmitter.
The trial synthesis counts the cells, and ``STAGING_ENTRIES`` (2 to 6) is then
set to come nearest 50,000 placed cells. Throughput holds over that whole
range (Section 5.4). The trial synthesis found about 356 cells per entry and
transmitter, and no setting from 2 to 6 reaches 50,000 placed cells. Six
entries come nearest, at about 33,000, so ``STAGING_ENTRIES`` is 6.

The planned size is therefore about 42,000 placed cells at six staging
entries, beside the requirements' estimate of 50,000. Run 01 set the entry
count, and runs 07 and 08 placed 41,268 and 42,424 cells (29,703 and 29,941
synthesized). No logic is added to reach a size.

Host to optical, a flit passes the west pins, ``u_rx_host``, ``u_xfer_h2o``
(west to east), ``u_rxbuf_h2o`` in the east band, ``u_tx_opt`` and the east
pins. Optical to host mirrors this through ``u_rx_opt``, ``u_xfer_o2h``,
``u_rxbuf_o2h`` and ``u_tx_host``. Each buffer sits in the band of the
transmitter that reads it, because a buffer read must reach the staging entries
in two cycles. The write side is pipelined along the strip instead.

Acks, naks and limits received by ``u_rx_host`` go to ``u_tx_host`` on the same
side. Credits freed by ``u_rxbuf_h2o`` at the east end go back to the host
through ``u_limit_h2o`` and ``u_tx_host`` at the west end, so credit returns
run the length of the strip against the beats.

SRAMs, clock gates and synchronizers sit behind wrappers
(``rta_regfile_128x64``, ``rta_sram_256x128``, ``rta_clock_gate``,
``rta_sync``). The kit's fakeregfile model has the wrong ports. The project
therefore carries behavioural models of both macros.

3. Protocol decisions
=====================

The rules seen at the ports are in the Interface specification, Sections 3 and
4. The decisions behind them are listed below with the case that each one
settles.

1. The header is in beat 0 and the trailer in beat 7. The trailer carries ack,
   nak and credit limit and is filled as beat 7 passes the beat mux, so a
   credit that is ready by then leaves in the flit in progress. A busy
   transmitter therefore returns a credit no later than an idle one
   (Section 5.5). The header carries the credit limit too, filled as beat 0
   passes the mux, so an idle transmitter's credit leaves in beat 0 of the
   credit-only flit that it starts, six cycles after the read.
2. Each sequenced transmission, new or replayed, spends one far-side credit.
   Every flit carries an 8-bit transmission count, the number of sequenced
   transmissions before it, credit-only flits included. A flit that fails its
   CRC frees nothing, because its type cannot be trusted. A channel keeps
   order, so the gap in the count that the next good flit of either kind
   reveals frees the lost and failed ones. A credit-only flit spends no
   credit, which lets a hop recover when every one of its 16 credits was
   lost. Outstanding credits cannot exceed 16, which keeps a gap below 256.
3. Each header and trailer carries the limit, 16 plus the cumulative freed
   count modulo 256. A lost trailer therefore loses no credit. The receiver
   applies the trailer's copy, which is never older than the header's. A received header or
   trailer takes effect only after its flit's CRC has passed.
4. Retry is go-back-N with a cumulative ack. A nak names the last good sequence
   number. A new flit is granted only while fewer than 32 flits are
   unacknowledged, which is the depth of the replay buffer. A replay timer
   recovers a lost ack or nak. Its length is (``CTRL.TIMEOUT`` + 1) x 16
   cycles, from 16 to 4096, and 512 after reset.
5. A transmitter that has started no flit for 256 cycles requests a status
   refresh, which it sends as a credit-only flit. A received nak, a discarded
   duplicate and the end of a retrain request one too. A lost credit-only flit
   therefore cannot stall a hop, and neither can the loss of every
   outstanding credit.
6. During a retrain of one hop the coordinator holds the transmitter toward it,
   freezes the limit advertised to the other hop's sender and reports the
   retrain on the other side's sideband. When the retrain ends the transmitter
   replays all unacknowledged flits. Sequence numbers and transmission counts
   survive the retrain, so no separate credit resynchronization is needed and
   no flit is lost or duplicated.
7. A reset of ``clk_core`` alone loses the flits held. The adapter then asks
   both link managers for a link initialization, and both ends of each hop
   restart from zero before any flit is sent.
8. Bit 8 of ``CTRL`` is kept for the replay credit reserve. In the base
   revision it reads 0 and ignores writes. In the ECO revision, with the bit
   set, ``u_tx_opt`` grants a new flit only when at least two far-side credits
   remain, and a pending replay may spend the last one. This leaves 15 credits
   for new flits, so with the far end's full 112-cycle share the optical-side
   rate falls to 16/15 x 8 = 8.53 cycles per flit while the bit is set. The
   reserve does not return a credit that a far receiver does not free.

The protocol is model-checked in Murphi before its RTL is written, at the
smallest sizes at which requests collide. One model covers the messages of a
hop, with loss and corruption, and treats a message that a state does not
expect as an error. The other follows the transmitter pipeline cycle by cycle.
Both are in ``model/murphi`` and run with ``make model`` outside CI. What
they find, and what a model leaves out if it has to be cut down, goes into the
Interface specification, and the Protocol models document records the runs.
The message model checks the transmission count of credit-only flits
(Section 14, item 6).

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are listed below with their uncertainties.

============  ==========  ==========  ===========  ===========  =====================  ========================================
Clock         Frequency   Period      Setup        Hold         Relation               Logic
                                      uncertainty  uncertainty
============  ==========  ==========  ===========  ===========  =====================  ========================================
``clk_core``  1.0625 GHz  941.18 ps   30 ps        8 ps         reference              receivers, buffers, transmitters,
                                                                                       coordinator, counters, core side of the
                                                                                       sideband FIFOs
``clk_cfg``   531.25 MHz  1882.35 ps  50 ps        8 ps         ``clk_core`` divided   AXI4-Lite slave and ``CTRL``
                                                                by two above the
                                                                block, edges aligned
``clk_sb``    200 MHz     5000 ps     150 ps       8 ps         asynchronous           sideband side of the FIFOs
============  ==========  ==========  ===========  ===========  =====================  ========================================

Setup is met at SS (0.63 V, 100 C) and hold at SS and at FF (0.77 V, 0 C),
with 5% on-chip variation on cells and nets.

Paths between ``clk_core`` and ``clk_cfg`` are timed as synchronous paths. The
event counters run on ``clk_core``, because a one-cycle event would be missed
by a ``clk_cfg`` counter, and they are read from ``clk_cfg`` over these paths.

Sideband messages cross through four-entry FIFOs with Gray-coded pointers and
two-stage synchronizers (``rta_sync``). Each pointer crossing is bounded by a
maximum delay of one ``clk_core`` period with its hold check removed, because
the synchronizer, not the clock relation, sets what is captured.

Clock gates are ICGx1 cells behind ``rta_clock_gate``. They gate the transfer
stages, the staging entries and the replay read path, and their SE pin is on
``scan_en``.

4.2 Resets
----------

``rst_core_n``, ``rst_cfg_n`` and ``rst_sb_n`` are active low and synchronous
to their clocks. Each is registered at its pin and passed through more
stages (``u_reset_core``, ``u_reset_cfg``, ``u_reset_sb``). The ``clk_cfg``
and ``clk_sb`` domains are in reset from the third rising edge after the pin
is sampled low, and the core domain from the 32nd (Section 14, item 12). A domain in
reset accepts no transfer on any port whose logic lies behind it, whether that
logic is in the domain itself or is fed by it. A sideband FIFO is reset as one
unit. The core side holds a reset request through ``rta_sync`` until the
sideband side's answer comes back through another, so even a one-cycle core
reset reaches the sideband side, and each side clears its pointers only while
the other side is known to be held.
What each reset does alone is given in the Interface specification, Section 6.

4.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and all
three clocks run at 100 MHz. Port budgets in both modes are given in the
Integration notes, Section 7.

5. Pipeline and cycle budgets
=============================

5.1 The credit loop
-------------------

A receive buffer holds 16 flits. A sender at full rate grants a flit every 8
cycles, so the credit that one grant spends must be usable again by the grant
16 flits later, 16 x 8 = 128 cycles on. A credit loop runs from a grant that
spends a credit to the first grant that can use it again, and it must stay
within these 128 cycles.

The adapter owns the part of the loop from a flit's last beat at its receive
port to the first beat of the flit that returns its credit at the transmit
port on the same side, with that transmitter idle. This share is at most 16
cycles. The sending die owns the other 112 cycles, which include its own
serialization, the channel both ways and its check of the returning flit. The
testbench's far ends are adapters of the same protocol and pipeline, with a
channel delay that makes their share 112 cycles.

5.2 Transmit credit loop
------------------------

The far-side credit counter, its update from the limit registered by the
receiver on the same side, the arbiter and the registered grant close in one
cycle inside the band. The loop is about 15 gate levels deep. A second cycle
would spend credits that the 128-cycle loop does not have.

The grant register is replicated. One copy closes the loop, others drive the
select groups of the beat mux, and others are the buffer's read-address and
read-enable registers. The mux therefore does not see a combinational grant,
and the read of beat S is issued in the cycle in which the grant register
holds.

5.3 Grant to port and staging entries
-------------------------------------

A new or credit-only flit has its first beat at the transmit port two cycles
after its grant, and a replayed flit three, because its beats are read from the
replay buffer after the grant (Interface specification, Section 5.2). After a
replayed flit the next grant can hold no earlier than 9 cycles on, and a replay
therefore runs at 9 cycles per flit.

Each staging entry is a 256-bit register ahead of the beat mux. The entries
prefetch beats 0 to S-1 of the next buffered flit, before its verdict if need
be, and the reads of beats S to 7 follow the grant one per cycle. A read whose
address register holds in cycle n lands in a staging entry at the end of cycle
n+1, so two entries are the fewest that sustain one beat per cycle.

5.4 The adapter's share, cycle by cycle
---------------------------------------

The steps of the adapter's share for a host-to-optical flit are listed below,
at S = 2, the slowest setting accepted. Cycles c10 to c16 are the 6-cycle
credit return of the Interface specification, Section 5.5, with r = c10.

======== =============================================================== ====================
Cycle    Event                                                           Unit
======== =============================================================== ====================
c0       beat 7 at the west receive port
c1       beat 7 in the input register                                    ``u_rx_host``
c2       CRC verdict, frees and receiver state                           ``u_rx_host``
c3       first stage along the strip                                     ``u_xfer_h2o``
c4       second stage, flit written and committed at the end of c4       ``u_xfer_h2o``
c5       grant register holds the flit, read of beat 2 issued            ``u_tx_opt``
c7       first beat at the east transmit port                            ``u_tx_opt``
c10      read of beat 7 issued, which frees the slot (r)                 ``u_rxbuf_h2o``
c11      freed count registered (r+1)                                    ``u_rxbuf_h2o``
c12      first limit stage (r+2)                                         ``u_limit_h2o``
c13      second limit stage, status dirty (r+3)                          ``u_limit_h2o``
c14      credit-only grant (r+4)                                         ``u_tx_host``
c15      first beat in the output stage (r+5)                            ``u_tx_host``
c16      first beat at the west transmit port (r+6)                      ``u_tx_host``
======== =============================================================== ====================

The read of beat 7 is issued in cycle c5 + 7 - S, which makes the share
18 - S cycles. The share and the loop's margin are listed below for the
accepted staging settings, with the far end at its full 112 cycles.

=====  ===============  ================  =====  ==========  ======
S      Read of beat 7   Credit at port    Share  Loop        Margin
=====  ===============  ================  =====  ==========  ======
2      c10              c16               16     128 cycles  0
4      c8               c13               13     125 cycles  3
6      c6               c13               13     125 cycles  3
=====  ===============  ================  =====  ==========  ======

At S = 4 and S = 6 the read of beat 7 falls in c8 or c6, after the flit's own
ack has made the status dirty and started a credit-only flit in c4. That
flit's beat 7 passes the mux in c11, when a limit freed in c8 or earlier is in
the status (from r + 3), so the credit rides its trailer and reaches the port
in c13. The rule of 18 - S cycles therefore holds for S = 2 and 3 only. The
credit-return cycle is simulated at S = 6 only (``test=latency``). The S = 2
and S = 4 rows are derived from these cycle rules, and at S = 2 the workload's
throughput was also run. Throughput therefore holds at one flit every 8 cycles for
all settings from 2 to 6.

5.5 Credit return with a busy transmitter
-----------------------------------------

When the returning transmitter is busy, the credit rides in the trailer of the
flit in progress. The limit enters the status in cycle r+3. In the idle case
the credit-only flit's beat 7 passes the mux in r+11. A transmitter sending
new flits passes a beat 7 through the mux at least once in 8 cycles, so the
first trailer filled at or after r+3 passes the mux by r+11 at the latest. The
loop is therefore no longer in the busy case than in the idle case, whatever
the phase between the two directions.

A replay can take one cycle more. The pipeline model found the case (Protocol
models, Section 3.2): the transmitter is idle in r+3 with a replay pending,
the replay is granted in r+4, and its beat 7 passes the mux in r+12. The case
needs a replay, so the sustained workload never meets it.

5.6 Port registers
------------------

Each link port is registered in its band, with no logic between the pin and
the register.

6. Memories
===========

The memories are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 20 34 28

   * - Memory
     - Macros
     - Organization
     - Access
   * - Receive buffer, one per direction
     - 4 x fakeregfile_128x64, 8.36 x 33.6 um
     - word = slot x 8 + beat, each macro holds 64 bits of each beat, write
       mask tied to ones
     - one write and one read per cycle, both ports on ``clk_core``
   * - Replay buffer, one per transmitter
     - 2 x fakeram_256x128, 16.72 x 84.0 um
     - word = (sequence mod 32) x 8 + beat, each macro holds 128 bits of each
       beat
     - single port, one write for each beat of a new flit sent, reads only
       during a replay

A buffer word is not read in the cycle in which it is written, because a slot
is read only after its flit was committed. The replay buffer's writes and reads
cannot meet, because a replay starts after the flit in progress and no new flit
is sent while it runs.

The macros' Liberty views are single views used at all corners. They give
218 ps from clock to output and 50 ps of setup and of hold. All figures on macro
paths are therefore estimates. Sign-off derates such instances by 10%. A read
that lands in a staging entry then has 941.18 - 1.1 x 218 - 30 = 671 ps for
the wire from the macro and the register's setup (estimate).

7. Floorplan
============

7.1 Outline
-----------

The outline is a 4:1 die with its long axis east-west, at a starting
utilization of 47%, counting standard cells and macros over the core area of
the netlist at RTL freeze. The twelve macros cover

  8 x 8.36 x 33.6 + 4 x 16.72 x 84.0 = 2,247.2 + 5,617.9 = 7,865.1 um2,

so the core area is

  A_core = (A_cells + 7,865.1) / 0.47.

The replay macros can only stand upright (R0 or MY), because their pins are M4
shapes on one vertical edge and M4 runs east-west. They sit flush with the
south core edge, which has no pins, and the core must be at least 86 um tall to
hold the 84 um macro with 2 um above it.

With 1 um core margins on a 4:1 die, the core height H follows from
H x (4H + 6) = A_core. Where H is at least 86 um, that outline is used. Where
it is shorter, the core keeps 86 um and is A_core / 86 wide, the die is
88 x 352 um, and the remaining width becomes pin-escape margin on the west and
east edges. The die stays 4:1 and the utilization over the core stays 47% in
both cases. The two cases meet at A_core = 86 x 350 = 30,100 um2, which is
A_cells = 6,282 um2. Core heights are rounded up to whole 0.27 um rows
(86 um becomes 319 rows, 86.13 um).

The standard-cell area at RTL freeze is estimated at 4,800 to 7,000 um2 for
about 35,000 synthesized cells. The outline over that range is listed below.

============  ==========  ===========  ================  ===============  =================
A_cells um2   A_core um2  4:1 height   Core W x H um     Die W x H um     West, east margin
============  ==========  ===========  ================  ===============  =================
4,800         26,947      81.3 um      313.3 x 86.0      352.0 x 88.0     19.3 um
5,600         28,649      83.9 um      333.1 x 86.0      352.0 x 88.0     9.4 um
6,282         30,100      86.0 um      350.0 x 86.0      352.0 x 88.0     1.0 um
7,000         31,628      88.2 um      358.7 x 88.2      360.7 x 90.2     1.0 um
============  ==========  ===========  ================  ===============  =================

Most of the estimated range falls under 6,282 um2, where the 86 um case
applies. The outline was fixed at RTL freeze from run 08's synthesis, whose
4,948.5 um2 of standard cells give A_core = 27,263 um2. That is the 86 um case
with the width rounded up to whole pairs of sites, which is listed below.

======  =========  ==========  ==========  =================================
Item    Width um   Height um   Area um2    Note
======  =========  ==========  ==========  =================================
Core    316.548    86.130      27,264.3    319 rows, 47.00% utilization
Die     353.160    88.290      31,180.5    18.306 um margin west and east
======  =========  ==========  ==========  =================================

The die area is one of the specification's limits. The floorplan settings
hold these figures rather than the derivation, so later changes of cell area
move the utilization and never the outline. The layout target check prints
the utilization over the core against the 47% that set it.

7.2 Macro placement
-------------------

Each macro's pins face logic and not the back of another macro. The order from
west to east is listed below.

====  ==================================================================  ===========
Step  Contents                                                            Orientation
====  ==================================================================  ===========
1     ``u_tx_host`` outer replay macro, pins east                         MY
2     west band: ``u_rx_host``, ``u_tx_host``, ``u_rxbuf_o2h`` regfiles
3     ``u_tx_host`` inner replay macro, pins west                         R0
4     middle: ``u_xfer_*``, ``u_limit_*``, ``u_coord``, ``u_sb_*`` and
      ``u_regs`` under the north pins
5     ``u_tx_opt`` inner replay macro, pins east                          MY
6     east band: ``u_rx_opt``, ``u_tx_opt``, ``u_rxbuf_h2o`` regfiles
7     ``u_tx_opt`` outer replay macro, pins west                          R0
====  ==================================================================  ===========

The bands also hold the macros' hold buffers. Inside a band the four regfiles
form either a row along the south edge or a 2 x 2 block, and the first
placement's congestion map decides which. The pin groups of each edge are given
in the Integration notes, Section 2.

7.3 Routing over the replay macros
----------------------------------

The macros block M1 to M4, and M5 and M7 run north-south, so all nets that
cross a replay macro column east-west use M6. At a 64 nm pitch M6 has
84 / 0.064 = 1,312 tracks over the macro, and 984 after the router's 25%
adjustment. The crossings are listed below.

=================  ==========================================================  =====  ===========
Macro column       Nets crossing                                               Nets   M6 use
=================  ==========================================================  =====  ===========
outer (each end)   link pins to the band's port registers                      ~520   53% of 984
inner (each end)   both 256-bit buses with index and verdict, limits, control  ~560   57% of 984
=================  ==========================================================  =====  ===========

This leaves about 420 tracks over each column. M6 carries no power straps over
the macro columns. Had both replay macros of a band faced the same way, the far
macro's 820 or so nets would have crossed the near one, 84% of the usable
tracks.

8. Power grid and IR drop
=========================

M1 and M2 followpin rails, M5 straps (which also meet the macros' M4 pins), M6
straps outside the macro columns and M7 straps feed a mesh on M8 and M9. M8 and
M9 carry only power, and signals use M1 to M7. The chiplet feeds the block from
micro-bumps. Each rail's bumps stand on a 50 um grid, the VSS grid offset by
25 um from the VDD grid, and each bump feeds the M9 straps under its 16 um pad.

The power estimate is listed below.

========================  =====  ========  ========
Source                    Count  Each      Total
========================  =====  ========  ========
fakeregfile_128x64        8      2.0 mW    16.0 mW
fakeram_256x128           4      3.5 mW    14.0 mW
standard cells                             ~30 mW
total                                      ~60 mW
========================  =====  ========  ========

At 0.70 V this is about 86 mA on each rail, and over a 352 x 88 um die it is
about 1.9 W/mm2. The static drop limit is 3% of the supply on each net, 21 mV
at 0.70 V. With each rail's bumps 100 um apart the drop was estimated at 3.1
to 3.6% (Design review, B3). The spreading drop in a uniformly loaded mesh grows
roughly with the square of the feed pitch, so the 50 um grid is expected to
leave a wide margin (estimate). The drop is checked with these figures on the
trial floorplan to size the mesh before routing, and again at sign-off.
The 3% is the block's share from its M9 pads to the cells. The chiplet's own
drop up to the pads adds to it (Integration notes, Section 6).

9. Clock tree
=============

The clock pins sit at the middle of the north edge. The ``clk_core`` and
``clk_cfg`` trees are balanced together, because paths between them are timed
as synchronous. The macros' clock pins hang on the register tree.

The port registers sit at both ends of the strip, up to about 350 um apart.
On ASAP7 they must be clocked within the larger of 5% of the period and 30 ps
of the mean arrival, which is 0.05 x 941.18 = 47 ps on ``clk_core``. The tree
therefore runs as a trunk along the strip with taps into each band. The same
rule gives 94 ps on ``clk_cfg`` and 250 ps on ``clk_sb``.

As built, a root buffer under the clock pin drives a trunk on the strip's
middle row, which halves three times down to eight taps about 40 um apart.
The trees below the taps are built from the clock root with a skew limit of
30 ps. The regfiles' clock pins and the replay macros' clock gates are taken
off the clock before the tree and hung on the register tree after it, each
behind a BUFx12f, because a macro clock pin loads 25 fF. From release 1.3
each macro is hung one tree level higher than the registers around it, so
that it is clocked about one buffer's delay early (Section 18.3). A few BUFx4 cells at
the root of ``clk_cfg`` bring its mean arrival to that of ``clk_core``, since
the tree builder did not balance the two reliably. Run 04 gives the figures
(port registers 12.6 ps from the mean, skew 23.7 ps).

Every port that meets logic gets a buffer in the layout, as sign-off's
electrical check asks.

10. Scan
========

Scan is full scan with SDFH flip-flops, which have only a QN output. The
chains therefore invert. ``scan_en``, ``scan_in[11:0]`` and
``scan_out[11:0]`` are declared in the RTL, and the chains are stitched by
location after a first global placement. Chains follow clock domains and are balanced within each. No
chain ends on a synchronizer's first stage. From release 1.3 the clock tree
stage reorders each chain's inner flip-flops leaf by leaf once the tree is
built, keeping its members, head and tail (Section 18.3). The chains are listed below.

==========  ==============  ===================  ========================
Chains      Clock           Flip-flops           Length per chain
==========  ==============  ===================  ========================
0 to 9      ``clk_core``    8,305 at S = 6       830 or 831
10          ``clk_cfg``     91                   91
11          ``clk_sb``      221                  221
==========  ==============  ===================  ========================

The counts are those of the base layout of release 1.2, spare flip-flops
included (43 on ``clk_core`` and 4 on ``clk_cfg``, Section 17), traced by the
scan shift check (``make scan-shift``). Each ``scan_out`` passes through an AND
gate with its chain's scan enable, added in the layout, so that the port is
low in functional mode as in the RTL. Each staging entry adds 512 flip-flops over the
two transmitters, about 51 per ``clk_core`` chain. At 100 MHz a chain of 831
flip-flops shifts in 8.31 us.

The flow's constraints leave ``scan_en`` free, so that shift paths through
gated registers get hold repair. The sign-off modes hold it by case analysis,
0 in ``func`` and 1 in ``shift``.

11. Threshold voltages
======================

LVT is the primary threshold voltage, with RVT. SLVT is used only where timing
repair needs it, and for the spares of the two loop clusters (Section 17.1),
and stays at or below 25% of cells for the chiplet's leakage budget. A
project script counts it at each stage.

12. ECO readiness
=================

This section describes the reserve ECO as releases 1.0 and 1.1 made it, as a
placement change. From release 1.2 the same edit is made in metal only from
spare cells, as Section 17 describes. The ECO adds the ``CTRL.RESERVE`` flip-flop on ``clk_cfg`` and a condition in
the grant of ``u_tx_opt``. It must fit within 80 added cells and 300 moved
ones, with the clock tree and macros frozen. The new flip-flop joins an
existing ``clk_cfg`` leaf and the ``clk_cfg`` scan chain.

The base revision keeps at least 60 ps of setup slack at SS on the credit loop
after routing, for the two gate levels or so that the condition adds, and
leaves whitespace beside the arbiter of ``u_tx_opt`` and ``u_regs``. With the
reserve check, the loop is the ECO revision's worst setup path: +67.4 ps in
run 09, and +21.5 ps in run 12, where the rebuilt synthesis feeds the window
into one gate that both decisions share, one level deeper in the grant.

The ECO is a patch in ``eco/`` applied to a copy of the RTL, a script on the
routed base database (``flow/eco_reserve.tcl``) and an equivalence proof
against the patched RTL. The script finds the patch points by query and stops
if the base differs from what it expects. It compares each candidate far
limit with ``spent_next`` straight from the registers, selects the result with
``far_valid``, and ANDs the reserve check into the replay-window signal where
that signal enters the new-flit grant and the credit-only choice, which the
window reaches nowhere else in the arbiter. A gate that both decisions share
counts for each of them. The RESERVE flip-flop joins the scan chain
right after a ``CTRL.TIMEOUT`` flip-flop, on the clock leaf of the flip-flop
that follows it there. Only the new cells are legalised, and only their nets and the nets
whose pins changed are routed again. The revision is signed off as
``rta_eco`` with the base revision's limits, a ``[frozen]`` table against the
routed base and goals on the added and moved cells.

13. Names fixed for sign-off
============================

The level is ``rta`` and the ECO revision is ``rta_eco``. The modes are
``func`` and ``shift``, the clocks ``clk_core``, ``clk_cfg`` and ``clk_sb``,
and the port prefixes ``host_rx_``, ``host_tx_``, ``opt_rx_``, ``opt_tx_``,
``axil_``, ``sb_``, ``scan_`` and ``rst_``. The figures that the testbench
prints are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 18 10 40

   * - Printed line
     - Run
     - Limit
     - Meaning
   * - ``FIGURE cycles_per_flit``
     - ``test=workload``
     - 8.0
     - the larger of the two directions
   * - ``FIGURE credit_return_cycles``
     - ``test=latency``
     - 6
     - cycles from the read of beat 7 to the first beat at the port whose
       limit field, header or trailer, includes the freed credit, with the
       returning transmitter idle

14. Changes against the architecture plan
=========================================

The project departs from the architecture plan in the points below.

1. The receiver, not the buffer, tracks the expected transmission count. It
   computes the frees at the verdict and passes them to the buffer with the
   verdict. A good out-of-sequence flit is discarded and freed whether or not a
   replay is awaited, and so is a kept flit that finds the buffer full.
2. A replayed flit leaves one cycle later after its grant than a new one,
   because its beats are read from the replay buffer after the grant
   (Interface specification, Section 5.2). The next grant after it holds 9
   cycles on.
3. An idle transmitter sends a credit-only flit after 256 cycles without a
   flit, and one is also requested on a received nak, so a lost credit-only
   flit cannot stall a hop.
4. ``CTRL`` holds ``TIMEOUT`` in bits 7 to 0 and the reserve bit at bit 8.
5. The credit-limit stages along the strip are the instances
   ``u_limit_h2o`` and ``u_limit_o2h``.
6. Credit-only flits carry the sender's transmission count, and a receiver
   frees the gap that a good credit-only flit reveals at once, setting its
   expected count to the flit's count. In the architecture plan only a
   sequenced transmission revealed a gap, so a hop that lost all 16
   outstanding credits in the channel or in a retrain had no credit left to
   send one and stalled for good. The testbench's random runs found the
   stall (Design review, E7).
7. The header carries the credit limit as well as the trailer. With the limit
   in the trailer alone, an idle credit return reached the port in beat 7,
   13 cycles after the read, against the 6 that the requirements allow
   (Design review, R4).
8. A sideband FIFO's core side holds a reset request until the sideband side
   answers, and each side clears its pointers only while the other side is
   held. With the two resets crossing through plain synchronizers, a core
   reset shorter than a ``clk_sb`` period cleared one side only (Design
   review, R6).
9. ``LINK_INIT_REQ`` carries a request number on ``clk_sb`` that
   ``LINK_INIT_DONE`` must echo, and the link manager serves its requests in
   order. Without it an answer to a request from before a reset brought a
   hop up early (Design review, L3).
10. The core side holds its sideband reset request for 32 cycles out of
    reset, so that a second core reset soon after the first still reaches
    the sideband side (Design review, L4).
11. The sideband outputs are registered on ``clk_sb``, which adds one
    ``clk_sb`` edge to the outbound latency and removes the only path from
    ``clk_core`` to a port.
12. The core domain enters reset 32 edges after its pin, and the sideband
    reset request and the AXI4-Lite port's view of the core reset come from
    the earlier stages, so that no port takes a transfer while the logic
    behind it is in reset (Design review, M1 and M2).
13. A failed flit's nak wait ends at the next good flit that shows no
    transmission-count gap, or at a good duplicate, so that a later error
    raises its own nak (Design review, L9 and M3).

15. Verification
================

15.1 Testbench
--------------

The testbench (``tb/``) drives both link ports from far ends that are adapters
of the same protocol and pipeline. Each far end reaches the adapter through a
channel of 47 cycles and is reached through one of 46, which makes the far
end's share of each credit loop 112 cycles (Section 5.1). A link manager on
each sideband port answers the adapter's messages and resets its far end. The
channels lose, damage, cut and retype flits on request, and the tests hold,
drain and release the far ends' buffers.

Every output of the adapter is compared in every cycle of its own clock with
the cycle-exact reference model (``model/rta_ref.sv``), written from the
Interface specification. The testbench also checks the following on its own:

* each far end accepts every flit from the adapter that the channel left
  intact, with reserved bits clear and the header's limit never ahead of the
  trailer's;
* a limit that a far end applies never leaves it more than 16 credits, which
  a flit from before a link initialization would break;
* each far end receives every payload flit of the other once, in order and
  unchanged, apart from flits that a test loses on purpose;
* the counters, ``STATUS`` and the sideband messages agree with what the far
  ends and link managers saw.

A link manager answers ``LINK_INIT_REQ`` only after its far end's last beat
can have crossed the channel, as the Interface specification, Section 4.6,
requires. Flits that are in flight at a core reset therefore reach the
adapter while its hop is in init.

15.2 Runs
---------

The twelve runs and what each covers are listed below. Together they take
about 4 seconds of simulation in the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Cases covered
   * - ``test=workload``
     - Full traffic both ways with the phase between the directions swept over
       all eight values. Prints ``FIGURE cycles_per_flit``.
   * - ``test=latency``
     - Forward latency of 7 cycles each way. Credit return with the returning
       transmitter idle, counted to the first header or trailer at the port
       that carries the credit, eight times on each side. Prints
       ``FIGURE credit_return_cycles``.
   * - ``test=crc``
     - Damaged payload and credit-only flits, a bad type code, a cut flit and
       stray beats, each sent into a full buffer by a far end at zero credits.
       A credit-only flit whose type the channel turns into payload at a
       buffer that holds 16 flits, after which every held flit must arrive
       unchanged. Damaged flits from the adapter, a flit sent past the
       credits, damaged flits of both kinds in all four channels under full
       traffic, and the error, kept and sent counters. On each idle hop a
       failed credit-only flit, and a failed replayed duplicate, each followed
       by a failed payload flit whose nak must come within 13 cycles
       (Design review, L9 and M3).
   * - ``test=lost``
     - Lost naks with the longest replay timeout, so that 31 flits follow the
       lost one, and lost acks on each side. Outages longer than the credit
       window in each direction of each hop. Every credit return toward an
       idle far end that has spent its 16 credits lost for 700 cycles, then a
       retrain of the hop, after which the far end must hold 16 credits with
       nothing unacknowledged within 62 cycles of the retrain end's report.
   * - ``test=retrain``
     - Retrains of each hop and of both, with the far end's first flit before
       and after the report, a retrain during a replay, and retrains after a
       loss of every flit toward a hop under traffic and toward the adapter.
       From an idle hop whose transmitter holds 16 credits, exactly 16
       transmissions lost while the buffer behind them fills, then a retrain
       that must deliver all 32 flits once and in order, on each hop.
   * - ``test=reset_core``
     - Six resets of three ``clk_core`` cycles, started one cycle later
       against ``clk_sb`` each time, of which two or three fall between two
       ``clk_sb`` rising edges, and two resets of one cycle. Then
       ``rst_core_n`` alone for 27 cycles in mid-traffic and during a
       retrain, with register, sideband and link accesses in the first cycle
       after, and far-end flits in flight that only the drain keeps out of
       the new link. After every core reset one ``LINK_INIT_REQ`` and one
       ``PEER_STATE`` leave each side, the hops stay in init until the link
       managers answer, and the link carries traffic again. Messages held
       on both inbound sideband ports across 64 core resets, 25 of them
       double, none of which may be taken after the core domain's reset has
       begun (M1). Stale ``LINK_INIT_DONE`` answers before and after the new
       request leaves (L3), and ``clk_sb`` stopped across a core reset in
       init and under traffic.
   * - ``test=reset_cfg``
     - ``rst_cfg_n`` alone in traffic, with a read and a write in the first
       cycle after.
   * - ``test=reset_sb``
     - ``rst_sb_n`` alone during sideband traffic and a retrain, and with the
       sideband idle. ``PEER_STATE`` is sent again with the hop states. A
       sideband reset during an initialization with the old answer sent after
       it (L3), and power-on with the two reset pins 0 to 15 ns apart either
       way (L4).
   * - ``test=registers``
     - Every register after reset, strobes, address and data order, byte
       addresses, read-only and unmapped words, a read and a write at one
       edge, slow responses, counters against the far ends' counts, and
       counter events against clears. Reads and writes held across six core
       resets at both ``clk_cfg`` phases, none taken once the port must close
       (M2), and the first access after each reset.
   * - ``test=sideband``
     - Bursts into both inbound FIFOs, both outbound FIFOs held full through
       six retrains, and both sides' reports at once.
   * - ``test=mixed``, seeds 1 and 2
     - Sixty random events under full traffic: damage, loss, cuts, stray
       beats, lost naks, held buffers, retrains, counter clears, sideband
       bursts and loss windows that can outlast every credit of a hop.

``make bench-staging`` runs the workload again with ``STAGING_ENTRIES`` at 2
and at 6. ``make bench`` also builds the testbench with a synchronizer model
that resolves a changed bit one edge late at random, and runs the reset and
sideband tests with it (Design review, L2). Each check above was seen to fail once on a bad input (Planted
layout faults, Section 4).

15.3 Results
------------

The results of the function checks in the base's sign-off run 12 are listed
below.

============================  ==================  ===============
Figure                        Result              Limit
============================  ==================  ===============
Runs passing                  12 of 12            12
``cycles_per_flit``           8.000               8.0 at most
``credit_return_cycles``      6                   6 at most
Line coverage                 100% (646 of 646)   90% at least
Branch coverage               100% (287 of 287)   90% at least
Mutants caught, all           29 of 30            26 of 30
Mutants caught, control       18 of 20            14 of 20
============================  ==================  ===============

The three surviving mutants change nothing that reaches the ports, for the
reasons below, so no test at the ports can catch them. In ``u_tx_opt`` a beat
of a new flit two cycles ahead of the mux (``mux_new_after``) never decides
the room for a read, because at most ``STAGING_ENTRIES`` + 1 beats are held
while a new flit is at the mux, and the room holds without that beat. An
assertion in a scratch copy of the RTL, that the room is the same without
that beat, held through all twelve runs and at both staging settings.
``replay_lo_enable`` only clocks and enables the replay macro, and the one access that its missing reset leaves after a core
reset either reads a word that nothing selects or writes an entry that every
later flit writes again before a replay can read it. The reset value of
``next_index`` in ``u_rx_opt`` is replaced at the start beat of every flit,
and between flits it only moves the write address of a buffer whose write
enable is low.

15.4 ECO revision
-----------------

The ECO revision's testbench and model changes are ``eco/rta_reserve_bench.patch``,
applied with the RTL patch to a copy of the sources. The model adds
``CTRL.RESERVE`` and the optical-side grant rule. The run list stays at twelve:
``test=reset_cfg`` and ``test=reset_sb`` share one run, a new ``test=reserve``
run is added, and the second ``test=mixed`` run sets ``RESERVE`` and rewrites
it at random. ``test=reserve`` measures the optical side's rate with the bit
set and the far end at its full share (``FIGURE reserve_cycles_per_flit``),
times a write of the bit against the first grant that it governs, and drives
a far end that frees no credit for a failed flit, with the bit set and then
clear. The register run checks the bit's reset value, its write lane, its
read-back and its clear by ``rst_cfg_n``.

The results of the function checks in the ECO revision's sign-off run 12 are
listed below.

=============================  ==================  ===============
Figure                         Result              Limit
=============================  ==================  ===============
Runs passing                   12 of 12            12
``cycles_per_flit``            8.000               8.0 at most
``credit_return_cycles``       6                   6 at most
``reserve_cycles_per_flit``    8.533               8.54 at most
Line coverage                  100% (652 of 652)   90% at least
Branch coverage                100% (290 of 290)   90% at least
Mutants caught, all            29 of 30            26 of 30
Mutants caught, control        18 of 20            14 of 20
=============================  ==================  ===============

The rate is measured with traffic in one direction. With traffic both ways it
was seen to vary around 8.53 in a scratch run that is not part of the
testbench. The reserve is tested at six staging entries only.

16. The 1.2 GHz grade
=====================

16.1 Scope
----------

The level ``rta_1200`` is a faster speed grade of the adapter for the same
chiplet slot. It has the ECO revision's function, ``CTRL.RESERVE`` included,
and runs ``clk_core`` at 1.2 GHz, which carries 1.2 x 256 = 307.2 Gb/s each
way. ``clk_cfg`` is ``clk_core`` divided by two (600 MHz) and ``clk_sb`` stays
at 200 MHz. Everything else is that of release 1.0: the outline of
Section 7.1, the pin sides and link pin order, the twelve macros and their
places, the layers, the power grid and bump map, the 3% drop limit, the 25%
SLVT ceiling, the port budgets, the uncertainties, scan, and every latency in
cycles. The grade is built from synthesis, and its limits are the
specification's for ``rta_1200``.

The clocks of the grade are listed below.

============  ==========  ==========  ===========  ===========
Clock         Frequency   Period      Setup        Hold
                                      uncertainty  uncertainty
============  ==========  ==========  ===========  ===========
``clk_core``  1.2 GHz     833.33 ps   30 ps        8 ps
``clk_cfg``   600 MHz     1666.66 ps  50 ps        8 ps
``clk_sb``    200 MHz     5000 ps     150 ps       8 ps
============  ==========  ==========  ===========  ===========

The sideband reset handshake of the Interface specification, Section 6.2,
must fit its round trip of four ``clk_sb`` periods, three ``clk_core`` cycles
and two crossings, each bounded to one ``clk_core`` period, into 31
``clk_core`` cycles. At 1.2 GHz these are 25.8 ns, so the grade needs a
``clk_sb`` period of 5.4 ns or less, and 200 MHz leaves 1.7 ns.

16.2 Sources and build
----------------------

Release 1.0 must still build exactly as released, so the grade changes none of
its sources. Its RTL is the ECO revision's patched copy of the base RTL
(Section 12), with any patch of the grade's own in ``grade/`` applied on top.
None was needed. The constraints and flow settings are those of release 1.0.
The variable ``SPEED_GRADE``, set to 1200 by the grade's make rules and by its
sign-off modes, selects the grade's periods in the constraints and reads
``flow/settings_1200.tcl`` after the flow settings. Without it every value is
release 1.0's. ``make release-check`` holds a rebuild of release 1.0's
netlists and layouts to their digests from the release build, and the rebuild
after these changes matched them (run 15).

16.3 Cycle budgets at 833.33 ps
-------------------------------

The budgets start from run 12's routed layouts, read at SS by
``flow/path_classes.tcl`` with the sign-off constraints: 5% OCV, the macros'
own 10% derate, and 30 ps of setup uncertainty on ``clk_core`` and 50 ps on
``clk_cfg``.
Each path keeps its delay at the faster clock, so its slack falls by the
change of period, 941.18 - 833.33 = 107.85 ps. The worst path of each class
and its slack in run 12 and at 833.33 ps, in ps, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Class
     - Worst path in run 12
     - Run 12
     - At 833.33
   * - Transmit credit loop, optical side, with the reserve compare
     - ``u_arbiter.spent_next`` through the reserve compare to ``u_output.select_entry`` (ECO)
     - +21.5
     - -86.3
   * - Transmit credit loop, host side
     - ``u_arbiter.header_seq`` to the CRC share
     - +182.0
     - +74.2
   * - Replay macro read
     - ``u_replay_hi`` read data to the CRC share
     - +44.0
     - -63.8
   * - Buffer macro read
     - receive buffer read data to a staging entry
     - +557.2
     - +449.4
   * - Grant to the beat mux
     - ``u_output.select_entry`` to the CRC share
     - +72.0
     - -35.8
   * - Credit-limit stages
     - ``u_limit_h2o.out`` to the CRC share
     - +117.9
     - +10.1
   * - Link inputs
     - ``opt_rx_data`` to its port register
     - +228.2
     - +120.4
   * - Link outputs
     - ``opt_tx_data`` port register to its pin
     - +139.9
     - +32.1
   * - AXI4-Lite on ``clk_cfg``
     - ``axil_wvalid`` to ``u_regs.w_data``
     - +551.3
     - +335.6

``clk_cfg`` halves with ``clk_core``, so the AXI4-Lite paths lose twice the
change, 215.7 ps. The port paths keep their outside delays of 330 ps and
940 ps, which the grade does not change.

Three classes miss at the new clock, all in the transmitters.

1. The loop of run 12 starts at a scan flip-flop of the RVT flavour driving
   four loads, whose output takes 162.6 ps with a slew of 177 ps, and runs
   through 13 cells. Five of them (243.5 ps) are the ECO's own gates, which
   were placed by hand beside a frozen netlist. Its budget for clock to
   output and logic is the period, less the uncertainty (30 ps), the capture
   flip-flop's setup (36.4 ps) and the capture clock's lead of 38.8 ps on the
   launch clock, plus 15.6 ps of reconvergence credit. That is 851.6 ps at
   941.18 ps and 743.7 ps at 833.33 ps, against the 830.1 ps that run 12's
   loop takes. The grade synthesizes the reserve compare with the rest of the
   arbiter from the RTL, so the compare is timed and sized with the loop, and
   LVT or SLVT cells take the launch register's load.
2. The replay macro read gives 239.8 ps from clock to output (218 ps on the
   typical view, derated by 10%) and reaches the CRC share through 13 cells
   (577.1 ps), mostly the XOR tree. The macro's clock pin is fed through its
   clock gate and a BUFx12f and arrives 46.8 ps after the capture
   register's, which the path pays. With the uncertainty, 15.6 ps of
   reconvergence credit and the capture flip-flop's setup of 19.0 ps, the
   budget for clock to output and logic is 861.0 ps at 941.18 ps and
   753.2 ps at 833.33 ps, against 816.9 ps in run 12. The tree stays as
   built, so the logic must give up 64 ps.
3. The grant to the beat mux reaches the same CRC share from the select
   registers through 14 cells, two of them full adders of the XOR tree.

Each is a matter of cell choice and logic structure at a given depth, and no
class needs another cycle or a different floorplan.

Two budgets of release 1.0 scale with the period. The port registers must lie
within 5% of the period of their mean clock arrival, 41.7 ps on ``clk_core``
and 83.3 ps on ``clk_cfg`` (250 ps on ``clk_sb``, unchanged). A receive buffer
read that lands in a staging entry has 833.33 - 1.1 x 218 - 30 = 563.5 ps for
the wire from the macro and the register's setup (estimate), against 671 ps
at 941.18 ps. The grade is therefore
synthesized at the new clock with SLVT allowed, so that synthesis builds the
CRC share and the loop for 833.33 ps, and placement repair finishes the rest.
The loop keeps one cycle, and no path gets a new stage.

16.4 Threshold voltages
-----------------------

Run 12's base used SLVT for 7.3% of its cells, all from repair. The grade
lets synthesis choose SLVT as well, for the three classes above, and leaves
the rest of the netlist in LVT and RVT. Its share is expected near 15% after
routing, inside the 25% ceiling, and the flow stops at any stage whose share
exceeds it. Synthesis maps most flip-flops to RVT, as in release 1.0, and
repair may swap any of them, the loop's launch registers among them, to LVT
or SLVT. The clock buffers stay LVT.

16.5 Power and drop
-------------------

Run 12 drew 122.7 mW on the workload at TT, of which 89.5 mW is in the
macros. The specification's limits add 2.0 and 3.5 mW per macro on top of the
macros' Liberty power (30 mW in all), and for the grade 2.26 and 3.95 mW
(33.9 mW), scaled by 1.2 / 1.0625. The switching power of the cells and of
the macros' Liberty views scales with the clock, so the grade is expected to
draw about

  (122.7 - 30.0) x 1.2 / 1.0625 + 33.9 = 138.6 mW

with more for the added cells and SLVT leakage (estimate). The static drop
scales with the current, which puts run 12's 2.03% on ``VDD`` and 1.91% on
``VSS`` at about 2.29% and 2.16% (estimate), under the 3% limit with the
same grid and bumps.

16.6 Results
------------

The grade's layout met the clock at placement with synthesis from LVT and
RVT alone (run 15), but its netlist filled 47.68% of the release core. With
SLVT in synthesis and the higher effort it fills 47.48%, and the layout of
run 16 passed every check of the sign-off command and of the project (runs 16
and 17). Its figures are listed below.

==============================  ==================  ==============
Figure                          Run 17              Limit
==============================  ==================  ==============
Setup, func, SS                 +42.8 ps            >= 0
Hold, worst (FF)                +16.1 ps            >= 0
Credit loop, optical side       +114.3 ps           >= 0
Reserve compare to the grant    +175.0 ps           >= 0
Replay macro read               +42.8 ps            >= 0
Grant to the beat mux           +75.3 ps            >= 0
SLVT share                      17.2%               25%
Static drop, VDD and VSS        2.30%, 2.17%        3%
Power on the workload, TT       139.7 mW
Placed cells (synthesized)      45,919 (30,893)
==============================  ==================  ==============

The loop and the macro read needed no change of the RTL, the floorplan or
the clock tree. Synthesized for 833.33 ps with the arbiter, the reserve
compare and grant take 465.4 ps from the launch register's output, against
667.4 ps for the ECO's hand-placed gates, and the launch register drives a
third of the load. The replay read's CRC share takes 452.0 ps, against
577.1 ps, with SLVT at the macro's output and an XOR tree rebuilt for the new
clock. Power and drop came within 1% of the estimates of Section 16.5.

17. Spare cells and the metal-only ECO
======================================

From release 1.2 every level carries spare cells, and the ECO revision is made
from them in metal only. The base layers of a production block go to the fab
first, so a late change must then be drawn in signal metal from cells that
the base already holds. The reserve of Section 12 is the one such change
known, and it sets the mix, the count and the places.

17.1 Mix and count
------------------

The reserve takes 41 cells, listed below by where they go. The
register share decodes the write and read of ``CTRL`` bit 8 and holds the bit.
The loop share compares both candidate far limits with ``spent_next`` and
gates the replay window into the grant.

==========================  =============  ====================================
Cell                        Count          Use
==========================  =============  ====================================
SDFHx1 (RVT), ``clk_cfg``   1              the RESERVE bit, in the chain
AND2x2 (RVT)                1              its synchronous reset
AND5x1, AND4x1 (RVT)        2, 3           write and read address decode
OR4x1, AND3x1 (RVT)         1, 1           write strobe and hold flags
AO22x1, OR2x2 (RVT)         1, 1           next value, read merge
INVx1 (RVT)                 5              polarities
XNOR2x2 (LVT)               16             two 8-bit equality compares
AND4x2 (LVT)                4              the compares' AND trees
AO33x2, AOI21x1 (LVT)       1, 1           last-credit select, window gate
INVx2, INVx1 (LVT)          1, 2           ``far_valid`` and window polarities
==========================  =============  ====================================

The likeliest second change of the same size is the same condition on the
host side, or a control bit that gates another unit. So each transmitter's
arbiter gets a loop cluster that holds the loop share with room to spare,
the register unit gets a cluster that holds the register share twice, and
the other units where a late change can land get a general cluster that
holds the loop share's compare and the usual gates (Design review, S1). A
sparse spread covers the rest of the core.

A metal-only change cannot resize a cell or swap its flavour, so the spares
come in the flavours and drives that their paths need. The reserve compare of
release 1.1 met 941.18 ps by +21.5 ps in LVT with its cells placed where the
router wanted them. A spare stands up to about 20 um from that place, and at
833.33 ps the grade's loop has 107.85 ps less. The loop clusters, and the
compare of each general cluster, are therefore SLVT at the reserve's own
drives. The register cluster is RVT, as the register unit is, since its
paths on ``clk_cfg`` have over a nanosecond of slack. The one net of the
register share that enters the loop, ``reserve``, has 113 ps in the flow's
timing at 941.18 ps. The rest of the general clusters and the spread are LVT. Every cluster has BUFx4
cells for long new nets and RVT BUFx2 cells as hold delay, and every spare
flip-flop is an SDFHx1 like the design's own, with an AND2x2 for its
synchronous reset. The mixes are listed below (``flow/settings.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 14 62 12 12

   * - Mix
     - Cells
     - Spares
     - Flops
   * - loop
     - 16 XNOR2x2, 4 AND4x2, 2 AO33x2, 2 AOI21x1, 2 OAI21x1, 2 AO22x2,
       2 NAND2x2, 2 NOR2x2, 4 INVx2, 4 INVx1, 2 BUFx4 (SLVT); 2 BUFx2,
       2 AND2x2 (RVT)
     - 48
     - 2 ``clk_core``
   * - registers
     - 4 AND5x1, 6 AND4x1, 2 OR4x1, 2 AND3x1, 2 AO22x1, 2 OR2x2, 2 NAND2x2,
       2 NOR2x2, 10 INVx1, 2 BUFx4, 2 BUFx2, 6 AND2x2 (RVT)
     - 48
     - 4 ``clk_cfg``, 2 ``clk_core``
   * - general
     - 16 XNOR2x2, 4 AND4x2, 1 AO33x2 (SLVT); 1 AO22x2, 2 AOI21x1,
       1 OAI21x1, 2 NAND2x2, 2 NOR2x2, 1 OR2x2, 2 INVx2, 4 INVx1, 1 BUFx4
       (LVT); 1 BUFx2, 2 AND2x2 (RVT)
     - 42
     - 2 ``clk_core``
   * - spread
     - 1 NAND2x2, 1 NOR2x2, 1 AOI22x1, 1 INVx2, 1 BUFx4 (LVT); 1 AND2x2 (RVT)
     - 7
     - 1 ``clk_core``

The spare counts include the flip-flops. Each group's inputs are tied low by
TIELOx1 cells, 16 pins to a tie cell. The clusters and the spread are listed
below with their counts.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Groups
     - Mix
     - Spares
     - Flops
     - Ties
   * - ``arb_opt``, ``arb_host``
     - loop
     - 96
     - 4
     - 14
   * - ``regs``
     - registers
     - 48
     - 6
     - 7
   * - ``limit_h2o``, ``limit_o2h``, ``coord``, ``rx_host``, ``rx_opt``
     - general
     - 210
     - 10
     - 30
   * - 27 spread points
     - spread
     - 189
     - 27
     - 27
   * - Total
     -
     - 543
     - 47
     - 78

The reserve uses 41 of the 543 spares. The loop cluster beside ``u_tx_opt``
holds its 25 loop cells with 23 to spare, and the one beside ``u_tx_host``
and each general cluster hold a second change of that kind whole. The
register cluster holds its 16 register cells twice over. The layout target
check maps such a change onto the free spares at every cluster and requires
each of its cells to stand within 20 um of the cluster's registers, the
distance at which the metal-only reserve closed its loop (Section 17.7).

17.2 Places
-----------

Each cluster is centred on the registers of its unit, found by query on the
first global placement. Its spares take the free sites nearest that centre,
by the sum of the distances along and across the rows. No spare stands
within 5 um of a macro, which keeps them out of the macro channels and the
hold-buffer zones beside the macro pins, or within 4 um of the core's edges,
where the pins and their buffers are.

Each arbiter's registers lie on both sides of its band's regfiles, so the
loop clusters' centres fall inside the receive buffer blocks, and their
spares stand at the block's edge nearer the grant. For the reserve this is
the west edge of ``u_rxbuf_h2o``, where the far-limit operands and the grant
are, and the ``spent_next`` operands reach the compare over the block in
44 to 49 um of wire (Design review, S2). The clusters are listed below, with
the centres of their registers at the first global placement in the base
(``rta``) and in the grade (``rta_1200``) of run 21.

=============  ============================================  ==============  ==============
Cluster        Registers that centre it                      ``rta``, um     ``rta_1200``
=============  ============================================  ==============  ==============
``arb_opt``    ``u_tx_opt.u_arbiter``, ``u_rx_opt`` far       261.4, 53.9     263.5, 68.2
               limit and valid
``arb_host``   ``u_tx_host.u_arbiter``, ``u_rx_host`` far     91.3, 61.8      93.3, 64.4
               limit and valid
``regs``       ``u_regs.ctrl_*``                              181.2, 72.4     174.7, 82.1
``limit_h2o``  ``u_limit_h2o``                                123.6, 65.9     123.8, 65.1
``limit_o2h``  ``u_limit_o2h``                                241.6, 58.8     233.7, 62.8
``coord``      ``u_coord``                                    174.6, 74.8     170.3, 71.3
``rx_host``    ``u_rx_host`` ack, nak and far ack and nak     128.1, 62.2     127.2, 65.2
``rx_opt``     ``u_rx_opt`` ack, nak and far ack and nak      231.8, 61.6     226.0, 61.6
=============  ============================================  ==============  ==============

The spread runs along three rows at 17%, 50% and 83% of the core height. Each
row is cut into ten 31.7 um spans, and each span takes the point nearest its
middle that stands 7 um clear of every macro, 6 um clear of the core's edges
and 15 um clear of every cluster. The macro columns take the rest, which leaves
27 points in both levels.

17.3 How the spares are held
----------------------------

The spares are made in the scan stitch stage, after the first global
placement and ahead of the stitch, and are fixed there. Placement, repair,
the clock tree and the fillers then work around them. Gates and tie cells
are dont_touch, and so are the tie nets, so that no repair resizes a spare or
buffers a tie net, and no hold fix lands on one. Gate outputs are left open.

A spare flip-flop has its clock pin on the ``clk_core`` or ``clk_cfg`` port
before the tree is built, so the trunk or the tree builder puts it on a leaf
with the registers around it. Its scan enable is on ``scan_en`` and the stitch
puts it into its domain's chain by place, with D on a tie cell. A change
therefore rewires D and reads QN, and adds no clock sink and no chain edit.
The flip-flops are fixed but not dont_touch, because the tree builder stops
on a dont_touch sink.

The 47 spare flip-flops add 47 x 0.48 fF = 22 fF of clock pin to the leaves.
At 0.70 V and 1.0625 GHz that pin load alone takes
22 fF x 0.49 V2 x 1.0625 GHz = 11.7 uW, with the flip-flops' internal
clock power on top (estimate). The layout target check holds each level's
spares to the plan: every group's mix, each cluster within 12 um of its
registers, at least 24 spread points 15 um apart, no spare in a keep-out,
every spare fixed, every input on a tie cell but a flip-flop's clock, scan
enable and scan input, and every gate output open. It rejects a missing
cluster and a floating spare input (planted faults).

17.4 Cost
---------

The costs of the spares are listed below, from the Liberty views and the
placed base of run 21. Spares are not part of the planned size. The README
lists them apart from the placed cells.

==========================================  ============================
Item                                        Spares
==========================================  ============================
Cells                                       543 spares and 78 tie cells
Area                                        79.0 um2, 0.29% of the core
Utilization at floorplan                    unchanged (spares come later)
Leakage, TT and SS                          4.1 and 26.5 uW (estimate)
Leakage share of the 189 SLVT spares        91% at TT
Clock pin load                              22 fF, about 12 uW at TT
==========================================  ============================

The drop and power that sign-off reads with the spares in place are given in
Section 17.7.

17.5 The metal-only ECO
-----------------------

``rta_eco`` is made from the routed base by ``flow/eco_reserve.tcl``, with the
same RTL patch, the same bench patch and the same limits as before. The
change may draw signal wiring on M1 to M7 and the vias between them. Every
front-end layer, every placed instance with fill, taps and spares, the clock
tree, the pins, and the supply layers M8 and M9 with the vias V7 and V8 stay
as in the base. The ``[frozen]`` table of ``signoff/rta_eco.toml`` holds all of
these, and its goals are 0 cells added and 0 moved, inside the
requirements' 80 and 300.

The netlist edit is that of release 1.0 (``flow/eco_reserve_patch.tcl``),
which finds its patch points by query on the base. In the layout it records
each new cell with the cluster that it belongs to, ``regs`` for the
register share and ``arb_opt`` for the loop share. Each cell is then mapped
onto the free spare of the same type and drive, in any flavour, in that
cluster, nearest the mean place of the base cells on its nets or of the
cells mapped before it. Only a cluster without such a spare would send a
cell elsewhere. The RESERVE flip-flop is the
``clk_cfg`` spare flip-flop nearest the ``CTRL.TIMEOUT`` flip-flops. Its clock
leaf and chain place are the base's, so the scan shift check reads the base's
chains. The tie nets that lose loads and every net whose pins changed lose
their wires, and incremental global routing and detailed routing route them
again on M2 to M7, with pin access on M1. The router may move wires of
neighbouring signal nets on those layers, which the method allows, but no
clock or supply wire. The sign-off command's frozen check holds cells,
places, the clock tree's cells and sinks, pins and the supply layers, and no
wire of a signal or clock net, so ``tests/eco_wires.py`` compares every
net's connections and wires with the base's and fails on a changed clock
wire, a changed special net or a change above M7 (``make eco-checks``).

Setup on the loop is closed by the SLVT loop cluster and hold by the wires
and cells as they stand, since no cell can be added. The proof reads the
RESERVE flip-flop, which keeps its spare's name in the layout, under its
RTL name from a map that the ECO script writes. Where a path of the ECO
could not close from the spares, the spare plan would be at fault, and the
spares would be moved or added in the base and the base rebuilt. The routed
ECO netlist is proved equal to the patched RTL by the project's equivalence
proof and by the sign-off command.

17.6 Release 1.0's placement ECO
--------------------------------

Releases 1.0 and 1.1 made the reserve as a placement ECO. Its 41 cells were
new instances legalised into the routed base after its fillers were taken
out, which changes the front-end layers and needs new base masks. Release
1.2 keeps the netlist edit, the patches, the limits and the function, and
draws the same change in metal from spares. The cells have the same types
and drives, and the loop share is SLVT where release 1.0 used LVT. The
placement ECO is not part of release 1.2. Releases 1.0 and 1.1 rebuild it
from their own commits (README).

17.7 Results
------------

The spares were placed in the base and the grade and the ECO was made from
them in run 21, and the three levels were signed off in run 22. The figures
that the spares and the method concern are listed below, from the sign-off
runs, with the loop classes read by ``flow/path_classes.tcl``.

====================================  ==============  ==============  ==============
Figure                                ``rta``         ``rta_eco``     ``rta_1200``
====================================  ==============  ==============  ==============
Setup, func, SS                       +47.6 ps        +47.5 ps        +34.8 ps
Hold, worst (FF)                      +14.2 ps        +14.8 ps        +16.2 ps
Credit loop, optical side             +96.2 ps        +96.1 ps        +104.8 ps
Reserve compare to the grant                          +133.8 ps       +150.4 ps
SLVT share                            6.4%            6.4%            14.6%
Static drop, VDD and VSS              2.03%, 1.88%    2.03%, 1.88%    2.30%, 2.15%
Power on the workload, TT             122.47 mW       122.48 mW       139.45 mW
Cells, spares and ties included       42,716          42,716          47,410
Cells added, moved, resized                           0, 0, 0
Spares used, nets routed again                        41, 109
====================================  ==============  ==============  ==============

The reserve's compare cells stood up to 17.4 um from their ideal places and
its window gate 52.0 um, since that gate's ideal place lies between the
register cluster and the grant. The reserve compare reaches the grant at
+133.8 ps through five SLVT spares (161.1 ps), where the placement ECO of
release 1.1 had +21.5 ps, and the ``spent_next`` launch register takes
168.4 ps into the wire over the receive buffer block. Every rewired path
holds at FF, and the ECO's router left no violation. The 109 nets routed
again are the 108 whose connections changed, 40 of them new, and one
neighbour net that the router gave a short detour over M4. No clock wire
and no special net changed, and the change drew on M1 to M7 and V1 to V6
(run 24). The spares' cost lies
inside the change that repair's different paths made between releases: the
base's power fell from 122.72 to 122.47 mW and its drop stayed at 2.03%.

A second change of the same size was then made as a trial in run 24, on the
routed ECO and from the spares that the reserve left: the same reserve on
the host side, on ``CTRL`` bit 9 (``make second-change``, with the RTL patch
in ``tests/second_change/``). It is the likeliest second change of Section
17.1, and it is not part of any level. The ECO's own scripts made it, with
the side, the bit and the start layout as settings. Bit 9's read term
ahead of the read data register could not be told apart, as two terms there
reach the read address, so the bit was merged at the register's D pin,
gated by the read's load condition. That takes three cells more than the
reserve's read merge. The results are listed below, from the trial made
again on release 1.3's ECO in run 26, with the ECO before the trial beside
it. Its timing is the flow's own timer after extraction, not the sign-off
command's, which read release 1.3's ECO optical loop 19.8 ps better than
the flow's timer does (+87.3 against +67.5 ps).

========================================  ========================  ==========================
Figure                                    ECO (run 26 layout)       Trial on the ECO
========================================  ========================  ==========================
Spares used, by cluster                   41: 25 ``arb_opt``,       43: 24 ``arb_host``,
                                          16 ``regs``               18 ``regs``, 1 ``coord``
Cells added, moved; routing violations    0, 0; 0                   0, 0; 0
Nets routed again, neighbours moved       120, 12                   111, 4
Clock wires or special nets changed       0                         0
Credit loop, host side, SS                +122.4 ps                 +83.6 ps
Reserve compare to the grant, host        (no reserve)              +118.2 ps
Credit loop, optical side, SS             +67.5 ps                  +67.4 ps
Worst setup, SS; worst hold, FF           +42.6 ps; +9.2 ps         +42.6 ps; +9.2 ps
Hold through the change's nets, FF        +59.3 ps                  +64.4 ps
========================================  ========================  ==========================

The routed trial netlist was proved equal to its patched RTL by the
equivalence checker, and its twelve scan chains shift whole, with the new
register on the spare flip-flop ``spare_regs_01_SDFHx1`` in the ``clk_cfg``
chain. The farthest cells stood as in the reserve: the window gate 51.9 um
from its ideal place and the window inverter 39.2 um, in release 1.2 and
in release 1.3. The register cluster's
ten INVx1 spares were spent by the two changes with one more wanted, so one
INVx1 came from the ``coord`` cluster, 16.2 um away (15.7 um in release
1.3); a third change of the
register share would draw its inverters from ``coord``. The trial ran no
testbench, no sign-off command, and no DRC beyond the router's own.

18. Area and power recovery
===========================

Release 1.3 takes out of every level the cells and power that the layout
stages spent without need. The RTL, the synthesized netlists, the outline,
the constraints and the locked limits stay as in release 1.2, so each
level's synthesized netlist is release 1.2's byte for byte. The recovery is
made in the clock tree, scan and repair stages, and the ECO is made again in
metal only on the recovered base. Release 1.3 is therefore a new base for
every layer, with its ECO drawn on it. Releases 1.0 to 1.2 build from their
own commits, and ``make release-check`` holds main to release 1.3's
digests.

18.1 Where the cells and power go
---------------------------------

Release 1.2 was rebuilt from its own scripts at the start of this work, and
every netlist and layout matched its release digest (run 25). The cells
that each layout stage adds were counted by kind from the stage databases
with ``make census`` (``flow/census.tcl`` and ``flow/layout_census.py``). The
cells of the routed layouts that synthesis did not make are listed below.
Repair also takes some cells out, synthesized ones among them, and resizes
others in place. The ECO revision adds no cell to the base, so its counts
are the base's.

==============================  ==================  ==================
Kind                            ``rta``             ``rta_1200``
==============================  ==================  ==================
Synthesized cells               30,538              30,893
Spares and tie cells            621                 621
Scan enable tree and outputs    147                 184
Port buffers                    345                 391
Clock tree                      383                 478
Hold buffers                    7,251 (587 um2)     8,409 (683 um2)
Setup, slew and fanout repair   3,943 (259 um2)     6,807 (450 um2)
Tie cells of repair             511                 511
Synthesized cells removed       -1,023              -884
Routed cells                    42,716              47,410
Resizes by repair, all stages   16,773              22,391
==============================  ==================  ==================

The layout stages add no clock gate: the 20 clock gates come from
synthesis. A resize is counted once in each stage that changes a cell's
master, the scan swap's flip-flops apart.

Hold repair runs in three stages, each with a margin on top of the
constraints' 8 ps hold uncertainty: 10 ps after the clock tree, 20 ps after
global route and 8 ps after detailed route. Each hold buffer was traced to
the pins it delays and back to the cell or port that drives its chain, and
was put in the first class of the list below that fits. The counts are
listed by class and by the stage that added the buffer.

=====================================  =========  =========  =========  =====  ============
Class (``rta``)                        Tree       Global     Detailed   Total  ``rta_1200``
                                       (10 ps)    route      route             total
                                                  (20 ps)    (8 ps)
=====================================  =========  =========  =========  =====  ============
Macro inputs (50 ps hold)              484        584        30         1,098  1,268
Link input ports                       478        301        140        919    1,093
Other ports                            23         33         1          57     73
Scan shift (Q to SI)                   2,251      2,228      243        4,722  5,230
Functional, register to register       97         317        41         455    745
All                                    3,333      3,463      455        7,251  8,409
=====================================  =========  =========  =========  =====  ============

The power on the sign-off workload at TT was split by group from the
sign-off power check's instance table (run 25). Clock gates are counted
with the clock tree. Macro power includes the 30 mW that the sign-off
command adds on top of the macros' Liberty power. Leakage at SS is the mean
of each cell's Liberty state values at SS, summed over the placed cells, and
is an estimate.

===================================  ===========  ===========  ===========
Figure                               ``rta``      ``rta_eco``  ``rta_1200``
===================================  ===========  ===========  ===========
Power on the workload, TT            122.47 mW    122.48 mW    139.45 mW
Macros                               89.48 mW     89.48 mW     100.80 mW
Standard cells                       32.99 mW     32.99 mW     38.65 mW
Clock tree and clock gates           4.25 mW      4.25 mW      5.04 mW
Registers                            12.49 mW     12.49 mW     14.33 mW
Combinational logic and buffers      16.25 mW     16.26 mW     19.28 mW
Hold buffers alone                   2.02 mW      2.02 mW      2.71 mW
Leakage at TT, LVT, RVT, SLVT        8.8, 4.3,    8.8, 4.3,    13.1, 4.0,
                                     32.4 uW      32.3 uW      87.9 uW
Leakage at SS, LVT, RVT, SLVT        71.5, 39.1,  71.5, 39.1,  106.5, 35.5,
                                     124.0 uW     124.0 uW     316.6 uW
===================================  ===========  ===========  ===========

The macros take three quarters of the power, and the standard cells'
share is mostly the registers' clock pins and the logic. The hold buffers
are 17% of the base's cells but 6% of its standard cell power, since most
of them delay scan shift paths whose nets switch with the functional data
ahead of them.

18.2 Causes
-----------

Scan shift paths hold most of the buffers. The chains are stitched by
location after the first global placement, before the clock tree exists,
and the tree builder then clusters its leaves by location of its own. In
the base 5,377 of the 8,605 flip-flop to flip-flop hops joined flops on
different leaves. Such a hop meets the skew of the two leaves and the 5%
derate of their separate branches, against a clock-to-QN of about 35 ps at
FF and an SI hold time near 0. 3,946 of these hops carried 4,667 hold
buffers, where the 3,228 hops inside one leaf carried 67.

The margins add up. A hop or port path that meets hold by 8 ps at the clock
tree must meet it by 28 ps after global route, where each miss costs a
buffer of about 13 ps at FF, and the worst hold of every level still ended
14 to 16 ps above zero at sign-off. The 20 ps at global route served the
link input paths, which lost up to 13 ps in detailed routing, but the stage
after detailed routing repairs hold on extracted wires in any case.

Hold repair used BUFx2 and BUFx4 cells (13 ps at FF for 0.073 um2 in
BUFx2) because the dont-use list bars every xp cell, the kit's delay cells
HB1xp67 to HB4xp67 among them. HB4xp67 gives 34 ps at FF for 0.102 um2.

Each macro input needs 50 ps of hold in the macros' single timing view with
its 10% derate. The macros' clock pins hang on the register tree at leaf
level (Section 9), so a macro is clocked with the registers that launch its
address and data, and nearly every input pin took a buffer (1,098 buffers
for about 1,200 pins in the base).

The link inputs have a minimum input delay of 0 from the registers' mean
clock arrival, as the specification's port budget gives. The reference
register's clock branch and the input register's are timed with opposite
derates, so each input path must be delayed by the hold uncertainty and the
derate of the unshared part of the two branches. This class is argued in
Section 18.4.

Setup repair after global route resized 6,000 to 12,000 cells in the
trials, most of them on paths that met, where a few endpoints fell short of
its margin. This costs area and SLVT share, not cells.

18.3 Changes
------------

Each change below was judged at global route on the base, one on top of the
other, in the trials of run 25. The figures are the flow's own timer at SS
with hold at FF, and the hold buffers are those of the routed layout at
that stage.

==========================================  =========  =========  ========  ========  =====
Trial at global route (``rta``)             Cells      Hold       Hold um2  WNS, ps   SLVT
                                                       buffers
==========================================  =========  =========  ========  ========  =====
Release 1.2                                 42,260     6,796                +21.2     6.5%
A: scan chains reordered by clock leaf      38,376     2,723      217.5     +19.9     9.6%
B: A and delay cells for hold               38,150     2,572      159.9     +30.4     9.4%
C: B and margins of 3, 5 and 5 ps           37,823     2,148      133.0     +26.7     14.6%
D: C and macros clocked one level earlier   37,567     1,892      120.1     +20.9     8.6%
==========================================  =========  =========  ========  ========  =====

1. Scan chain order by clock leaf. After the tree is built and the macros
   are hung on it, the clock tree stage reorders each chain's inner flops
   leaf by leaf, each leaf's flops by nearest neighbour and the next leaf
   nearest the last flop. Each chain keeps its flops, its head and its tail,
   so its length, its scan input and output, and the rule that no chain ends
   on a synchronizer's first stage stay as stitched. Buffers that fed only
   the old shift nets are removed. Leaf changes along the chains fell from
   5,377 to 507 and scan shift buffers from 4,722 to 481 at global route.
2. Delay cells for hold. ``repair_hold`` in ``flow/corners.tcl`` frees
   HB1xp67 to HB4xp67 in RVT for each hold repair alone. Hold cell area fell
   by a quarter at the same count.
3. Margins. The repair after detailed routing works on extracted wires with
   5 ps, which covers the 3.7 ps by which sign-off read such a path worse
   than the flow (run 22). The stages before it need only a small margin,
   since what they leave is repaired later: 3 ps after the tree and 5 ps
   after global route. Trial C left 174 buffers to the last stage, which
   routed them with no violation, and ended at +8.2 ps of hold at FF.
4. Macros clocked one level earlier. Each regfile's clock buffer is fed two
   levels above the nearest register leaf instead of one, and each replay
   macro's clock gate three instead of two (``macro_clock_lead``). The
   macros' write side has over 200 ps of setup slack (replay macros
   211 ps, regfiles 337 ps in release 1.2), while their read side holds the
   worst path of every level, which gains what the write side gives. Macro
   input buffers fell from 701 to 194 at global route.
5. Power recovery at global route. After the setup repair, a power
   recovery pass with a margin of 30 ps gives cells on paths with more
   slack back a higher threshold or a smaller size, and first sizes the few
   ends under its margin. On top of trial D it took SLVT from 8.6% to 7.6%
   of the cells and the leakage at SS from 258 to 230 uW, and the
   standard cell power on the workload from 31.79 to 31.74 mW (trial F).
   The margin stays well below the credit loops' slack, which ended at
   +109 and +122 ps in the flow's timer.
6. No logic or repair cell is sized down to a delay cell. Hold repair may
   slow a path by giving its driver a delay cell, which then drives the
   driver's whole net. ``repair_hold`` gives such a cell its own cell back
   and repairs again with it held, so that the hold is mended by delay
   cells on their own short nets. This was added in run 26 (Section 18.5).

Two other changes were examined and left out. A delay cell in place of the
port buffer of each link input was put back to a buffer by the repairs that
follow, and clocking the link input registers a tree level early would take
them to about 40 ps from the mean arrival at SS, inside the 47 ps window but
with little left for a later change of the tree.

18.4 Goals
----------

The goals of the recovery are listed below with the prediction for each
level, made from the trials of run 25 before the layouts of release 1.3 were
built: D and F for the base and G, the grade built with D's changes. The ECO
revision has the base's cells. A figure of sign-off is predicted from the
flow's timer with the offsets of release 1.2 (sign-off read setup 5 to 8 ps
better and hold about 3 ps worse than the flow).

=====================================  ===============  ===============  ===============  ===============
Goal                                   Bound            ``rta``          ``rta_eco``      ``rta_1200``
=====================================  ===============  ===============  ===============  ===============
Hold buffers                           half of 1.2's    about 2,100      as the base      about 2,550
                                       or fewer         of 7,251                          of 8,409
Standard cell area                     below 1.2's      about 6,290 um2  as the base      about 6,600 um2
                                                        of 6,722.1                        of 7,138.8
Standard cell power, TT                below 1.2's      about 31.7 mW    about 31.7 mW    about 37 mW
                                                        of 32.99                          of 38.65
Worst functional setup, SS             +20 ps or more   about +48 ps     about +48 ps     about +27 ps
Credit loops and reserve compare, SS   +50 ps or more   over +100 ps     over +100 ps     over +90 ps
Hold at SS, TT and FF                  0 or more        about +5 ps      about +5 ps      about +5 ps
Port registers from the mean arrival   47 ps (41 ps)    about 12 ps      about 12 ps      about 16 ps
Static drop, VDD and VSS               3% or less       about 2%         about 2%         about 2.3%
=====================================  ===============  ===============  ===============  ===============

The hold buffers that stay are argued by class. The link inputs keep one
or two delay cells each, because their minimum input delay of 0 is the
specification's and the derate of the separate clock branches, about 20 ps
at FF, with the 8 ps uncertainty, exceeds a buffer's delay. Register to
register paths keep theirs where two leaves of the tree differ by more than
the launching path's delay. The shift hops that still change leaf, about
500, keep one cell where the two leaves are far apart in the tree. Macro
inputs keep theirs where the launching register sits on a leaf that is
itself early.

The standard cell area and power of each level are held by goals in its
sign-off configuration, as bounds a little above the figure that release
1.3 reaches, so that a later rebuild cannot lose them. The hold buffers are
held by ``make census``, which fails where a level has more than half of
release 1.2's.

18.5 Results
------------

The three levels were built again with the changes of Section 18.3 and
signed off in whole runs of the sign-off command in run 26, and under the
release bars in run 27. The figures of the recovery are listed below against
release 1.2's (run 25), from run 26's sign-off runs, ``make census`` and
``make path-classes``. Cells count spares and ties. The ECO revision adds
no cell to the base.

=====================================  =====================  =====================  =====================
Figure, release 1.2 and 1.3            ``rta``                ``rta_eco``            ``rta_1200``
=====================================  =====================  =====================  =====================
Cells added by the layout stages       12,178 and 7,243       12,178 and 7,243       16,517 and 11,150
Hold buffers                           7,251 and 2,106        7,251 and 2,106        8,409 and 3,032
Setup, slew and fanout repair cells    3,943 and 4,084        3,943 and 4,084        6,807 and 6,813
Standard cell area                     6,722.1 and 6,291.1    6,722.1 and 6,291.1    7,138.8 and 6,629.9
                                       um2                    um2                    um2
Standard cell power, TT                32.99 and 31.74 mW     32.99 and 31.74 mW     38.65 and 37.03 mW
Leakage at SS, standard cells          234.6 and 229.6 uW     234.6 and 229.6 uW     458.6 and 469.0 uW
SLVT share                             6.4% and 7.6%          6.4% and 7.6%          14.6% and 17.0%
Worst functional setup, SS             +47.6 and +54.6 ps     +47.5 and +54.8 ps     +34.8 and +42.9 ps
Worst hold, FF                         +14.2 and +8.8 ps      +14.8 and +8.8 ps      +16.2 and +8.2 ps
Worst hold, SS and TT (1.3)            +25.0 and +15.8 ps     +25.0 and +15.8 ps     +24.7 and +14.5 ps
Credit loops, optical and host         +96.2, +140.8 and      +96.1, +140.8 and      +104.8, +93.6 and
                                       +124.3, +135.4 ps      +87.3, +135.4 ps       +131.7, +121.7 ps
Reserve compare to the grant                                  +133.8 and +87.3 ps    +150.4 and +195.5 ps
Port registers from the mean, SS       12.0 and 15.8 ps       12.0 and 15.7 ps       15.5 and 16.0 ps
Static drop, VDD and VSS               2.03%, 1.88% and       2.03%, 1.88% and       2.30%, 2.15% and
                                       2.02%, 1.99%           2.02%, 1.99%           2.30%, 2.14%
Power on the workload, TT              122.47 and 121.19 mW   122.48 and 121.20 mW   139.45 and 137.84 mW
=====================================  =====================  =====================  =====================

The standard cell power of release 1.3 splits as listed below, with release
1.2's figure before each, from the instance tables of run 26's power checks.

=====================================  ======================  ======================  ======================
Group, TT, mW                          ``rta``                 ``rta_eco``             ``rta_1200``
=====================================  ======================  ======================  ======================
Clock tree and clock gates             4.25 and 4.24           4.25 and 4.24           5.04 and 4.98
Registers                              12.49 and 12.64         12.49 and 12.64         14.33 and 14.41
Combinational logic and buffers        16.25 and 14.86         16.26 and 14.86         19.28 and 17.64
=====================================  ======================  ======================  ======================

Every goal of Section 18.4 is met in every level. The hold buffers fell to
29% of release 1.2's in the base, and the standard cell power by 3.8%,
within 0.1 mW of the prediction. Most of the saving is the hold buffers'
own power. The registers, the clock tree and the logic that synthesis made
draw about what they drew before, and the macros hold three quarters of the
power, so the total fell by 1.0%. The grade kept 3,032 hold buffers, about
500 more than predicted, after the change to ``repair_hold`` below. Its
leakage at SS rose by 2.3%, with its SLVT share from 14.6% to 17.0%,
because the power recovery pass changed nothing in the grade: 21 of the
22 ends under its margin at global route were scan enable pins fed from
``scan_en``, which no sign-off mode times (Section 18.6, run 29). Leakage
has no goal of its own (Design review, P5).

The worst hold moved toward the 5 ps margin of the last repair, as planned:
sign-off read +8.8 ps at FF in the base, 3.8 ps more than the margin, on a
scan hop between two synchronizers of the sideband FIFOs. The port
registers moved 3.8 ps further from the mean arrival with the macros hung
higher, and stay inside the 47 ps window with 31 ps to spare.

The grade first came out at +15.2 ps of functional setup at sign-off, under
the goal of +20 ps. Its worst path ran from ``scan_in[6]`` to its chain's
first flip-flop through a repair buffer that hold repair had sized down to
HB1xp67, which then drove 12.5 fF of wire with a 288 ps slew. ``repair_hold``
now gives such a cell its own cell back and mends its hold with buffers
(Section 18.3). The base had no such cell, and its layout stayed the same
byte for byte.

The ECO was made again on the recovered base with 41 spares, adding,
moving and resizing no cell. The router reshaped the M5 patches of one
regfile clock net beside the change's wires. The ECO script now gives every
such clock net its base wires back and stops if the rules then find a
marker, and it found none. 120 nets were routed again: the 108 of the change
and 12 neighbours. The second change of Section 17.7 was made again on the
new ECO as a trial (run 26).

18.6 The scan enable paths in the flow
--------------------------------------

This was found after release 1.3 was signed off, and none of it is in
release 1.3's layouts (run 29). The flow leaves ``scan_en`` free (Section
10), so its paths to the scan enable pins of the clock gates and
flip-flops are timed at the functional period from half a period of
input delay, while both sign-off modes hold ``scan_en`` by case analysis
and time none of them. At the grade's period these paths were the 21
scan enable pins among the 22 ends under the power recovery pass's
margin, and the pass changed no cell.

Trials on a copy of the project gave the scan ports' setup paths a
flow-only bound of 5.0 ns, half the 100 MHz shift period. Bounding the
``clk_core`` chains' scan inputs too (trial 2) is not sound, because the
sign-off command's functional mode times them at the functional period.
With ``scan_en`` alone bounded (trial 4), setup repair at placement
resized 17,686 cells and the flow stopped on its SLVT bound at 30.6%; that
repair sizes every cell together before detailed routing. With that
repair held to the cells of failing paths as well (trial 5), the grade
came out with 7,180 cells added by the layout stages against 11,150,
2,044 hold buffers against 3,032, 6,341.4 um2 of standard cells against
6,629.9, 35.93 mW of standard cell power against 37.03, and 200.8 uW of
leakage at SS against 469.0, with 5.7% SLVT. The sign-off command's
timing check, run alone, passed at +39.0 ps of setup and +8.7 ps of hold,
and the credit loops kept +119.3 and +103.9 ps. The base, built the same
way (trial 6), moved less: 1,468 hold buffers against 2,106, 31.52 mW of
standard cell power against 31.74 and 173.7 uW of leakage at SS against
229.6, with the timing check at +48.9 ps of setup and +8.2 ps of hold.

A later release that takes this up needs the clock rate at which
``scan_en`` may change in the Integration notes, the multicycle paths
inside ``clk_core`` covered by a proof or a testbench assertion, the
placement repair's option given through the layout tool's hooks, the
spare plan's spread checked again (trials 2, 5 and 6 placed 26 spread
points, where release 1.3 has 27), and every level signed off whole.
