============================================
Epidote-RTA adapter: interface specification
============================================

.. contents::
   :depth: 2

1. Overview
===========

The adapter terminates the flit-mode link layer of two hops. Flits from the
host arrive on the west link, are checked, held in the host-to-optical buffer
and sent again on the east link with the adapter's own sequence number,
transmission count, acknowledgement, credit limit and CRC. Flits from the
optical engine take the mirror path. The payload passes unchanged.

This document defines what is seen at the ports and registers, cycle by cycle
where the testbench compares traces. All link, register and counter behaviour
is synchronous to ``clk_core`` unless a section says otherwise.

2. Ports
========

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

============== ====== ==================================================
Port           Dir    Description
============== ====== ==================================================
``clk_core``   in     1.0625 GHz, link and buffer logic
``clk_cfg``    in     531.25 MHz, ``clk_core`` divided by two above the
                      block; every ``clk_cfg`` rising edge is also a
                      ``clk_core`` rising edge
``clk_sb``     in     200 MHz, asynchronous to the other two
``rst_core_n`` in     active low, synchronous to ``clk_core``
``rst_cfg_n``  in     active low, synchronous to ``clk_cfg``
``rst_sb_n``   in     active low, synchronous to ``clk_sb``
============== ====== ==================================================

The 1.2 GHz grade ``rta_1200`` has the ECO revision's ports, registers and
behaviour, with ``clk_core`` at 1.2 GHz and ``clk_cfg`` at 600 MHz, still
``clk_core`` divided by two with aligned edges. ``clk_sb`` stays at 200 MHz.
Every latency and rate in cycles is the same in both grades.

2.2 Link ports
--------------

Each side has one receive and one transmit beat interface. The host side uses
the prefixes ``host_rx_`` and ``host_tx_`` (west edge), the optical side
``opt_rx_`` and ``opt_tx_`` (east edge). There is no back-pressure on either
direction.

=================== ====== ===== ==========================================
Port                Dir    Width Description
=================== ====== ===== ==========================================
``*_rx_valid``      in     1     a beat is present
``*_rx_start``      in     1     the beat is beat 0 of a flit
``*_rx_data``       in     256   beat
``*_tx_valid``      out    1     a beat is present
``*_tx_start``      out    1     the beat is beat 0 of a flit
``*_tx_data``       out    256   beat; all zeros while ``*_tx_valid`` is low
=================== ====== ===== ==========================================

A received flit is eight valid beats, the first with ``start`` high. Valid may
drop between beats of a flit. The transmitter always sends the eight beats of
a flit in consecutive cycles. Every link port is registered inside the block,
with no logic between the pin and its register.

2.3 Sideband ports
------------------

Each side has a 32-bit message port in each direction on ``clk_sb``, with
valid and ready handshakes (a transfer happens at a rising edge of ``clk_sb``
where both are high). ``sb_*_out_valid`` and ``sb_*_out_data`` are driven
straight from registers on ``clk_sb``.

====================== ==== ===== ==================================
Port                   Dir  Width Description
====================== ==== ===== ==================================
``sb_host_in_valid``   in   1     message from the host link manager
``sb_host_in_ready``   out  1
``sb_host_in_data``    in   32
``sb_host_out_valid``  out  1     message to the host link manager
``sb_host_out_ready``  in   1
``sb_host_out_data``   out  32
``sb_opt_*``           .    .     the same for the optical side
====================== ==== ===== ==================================

2.4 AXI4-Lite port
------------------

The register port is an AXI4-Lite slave on ``clk_cfg`` with 12-bit addresses
and 32-bit data. Protection signals are not implemented. The ports are
``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``,
``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``
and ``axil_rresp[1:0]``.

2.5 Scan ports
--------------

``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]`` are declared in the RTL.
The chains are stitched in the layout. In the RTL ``scan_out`` is tied low and
``scan_in`` is unused. In functional operation ``scan_en`` must be low.

3. Flit format
==============

A flit is 2048 bits sent as beats 0 to 7. Beat 0 carries the header and beat 7
the trailer. All other bits are payload, which the adapter forwards unchanged.
Reserved bits are sent as zero and ignored on receipt.

The header fields are listed below.

============ ========= ==================================================
Bits         Field     Meaning
============ ========= ==================================================
beat0[1:0]   type      ``01`` payload flit, ``10`` credit-only flit;
                       other codes are treated as a failed flit
beat0[7:2]   reserved
beat0[15:8]  seq       sequence number (payload flits; zero otherwise)
beat0[23:16] tcount    transmission count (every flit, Section 4.2)
beat0[31:24] limit     credit limit of the sender's receive buffer, from the
                       status when beat 0 is filled (Sections 4.5 and 5.4)
============ ========= ==================================================

The trailer fields are listed below.

============== ========= ================================================
Bits           Field     Meaning
============== ========= ================================================
beat7[199:192] ack       last sequence number received in order
beat7[200]     nak       the receiver asks for a replay after ``ack``
beat7[207:201] reserved
beat7[215:208] limit     credit limit of the sender's receive buffer
beat7[223:216] reserved
beat7[255:224] crc       CRC-32 of the flit
============== ========= ================================================

Payload bits are beat0[255:32], beats 1 to 6, and beat7[191:0]. A credit-only
flit has all payload bits zero.

The CRC uses the polynomial 0x04C11DB7 without reflection or final inversion.
The register starts at 0xFFFFFFFF and takes the 2016 bits that precede the CRC
field one at a time, most significant first within each beat: beat 0 bit 255
down to bit 0, then beats 1 to 6 likewise, then beat 7 bit 223 down to bit 0.
For each bit the register shifts left by one, and the polynomial is added when
the bit that left, exclusive-or the data bit, is one. The final value is the
``crc`` field.

4. Protocol
===========

4.1 Credits
-----------

Credits count receive-buffer slots. Each direction has a 16-slot buffer. A
receiver keeps a cumulative freed count (8 bits, modulo 256, zero after
reset) and advertises ``limit = 16 + freed`` in the header and the trailer of
every flit it sends. Both copies come from the status, whose limit is frozen
during the other hop's retrain (Section 4.6). The trailer's copy is filled
seven beats later, so it is never older than the header's, and a receiver
applies the trailer's copy. A sender keeps a cumulative spent count and may
start a sequenced transmission while ``limit - spent`` (modulo 256) is at
least one. A sender counts the far limit as 16 after reset. Every sequenced
transmission spends one credit, new or replayed. Credit-only flits spend
nothing and are never buffered.

The receiver also keeps the expected transmission count ``T`` (8 bits, zero
after reset). It frees credits as follows:

* one for every sequenced transmission with a good CRC that it discards, at
  once;
* ``tcount - T`` for every good flit, at once, which is the number of
  sequenced transmissions that the sender counted before this flit and the
  receiver never got. After a sequenced transmission ``T`` becomes
  ``tcount + 1``, and after a credit-only flit ``tcount``;
* one for every flit that it keeps, when that flit's last beat is read out of
  the buffer toward the other side's transmitter.

A channel delivers flits in the order in which they were sent. A sequenced
transmission counted before a good flit and not received ahead of it was
therefore lost or failed, and its credit can be freed. A flit that fails its
CRC frees nothing. Outstanding credits never exceed 16, so a gap is at most
16.

A credit-only flit needs no credit. When every outstanding credit of a hop is
lost (16 transmissions failed or lost in a retrain), the sender cannot start
a sequenced transmission, and its credits come back through the next good
credit-only flit. The idle refresh and the end of a retrain send one
(Section 4.5), and the replay then resends the lost flits.

4.2 Sequence numbers and acknowledgement
----------------------------------------

A transmitter numbers new payload flits from 0 upward (modulo 256). Every
flit also carries the transmitter's transmission count, the number of payload
transmissions, new or replayed, that it started before this flit (modulo 256,
zero after reset). A credit-only flit carries sequence number zero and
advances neither count.

The receiver holds the expected sequence number ``E`` (0 after reset). Its
trailers carry ``ack = E - 1`` (so 255 after reset). Ack is cumulative. A
received ack ``A`` is applied by the transmitter only if it lies between the
transmitter's current acknowledged number and its last sent sequence number;
otherwise it is ignored. A new payload flit is granted only while fewer than
32 flits are unacknowledged, so a replay entry is never overwritten.

4.3 Receiver rules
------------------

The receiver judges each flit when its last beat has been checked. The outcome
for each case is listed below. ``awaiting`` means a nak has been raised and the
receiver waits for the replay. It is unconfirmed while the flit that set it
was a failed flit and no good flit has been received since.

============================== ============================================
Received flit                  Outcome
============================== ============================================
CRC fails, or framing error,   counted as an error; if not ``awaiting``,
or type code not 01 or 10      ``awaiting`` is set unconfirmed and
                               ``nak_pending`` is set; nothing is freed;
                               header and trailer ignored
good credit-only flit          trailer applied (ack, nak, limit);
                               transmission-count gap freed; ``T`` set to
                               ``tcount``
good payload, ``seq = E``      trailer applied; transmission-count gap
                               freed; flit kept; ``E`` advances;
                               ``awaiting`` clears
good payload, ``seq - E`` in   trailer applied; gap freed; flit discarded
1 to 127                       and its credit freed; if not ``awaiting``,
                               ``awaiting`` and ``nak_pending`` are set
good payload, ``seq - E`` in   trailer applied; gap freed; flit discarded
128 to 255 (a duplicate)       and its credit freed; ``awaiting`` clears;
                               the receiver's status is sent again
                               (Section 4.5)
============================== ============================================

A failed flit may have been a credit-only flit, which needs no replay, but its
header cannot be trusted. The next good flit settles it. Credit-only flits
advance no transmission count, so a good flit without a transmission-count
gap (``tcount = T``) shows that the sender started no payload transmission
between the previous good flit and this one, and that every flit that failed
in between was a credit-only flit. A good flit that finds ``awaiting``
unconfirmed and shows no gap therefore clears ``awaiting`` before the table
is applied to it, so a payload flit ahead of ``E`` raises a nak of its own. A
gap confirms ``awaiting``, which then holds until a flit is kept or a
duplicate is received. Every good flit ends the unconfirmed state, because the
gap of a later flit counts only from the good flit before it.

A duplicate comes from a replay, and a replay sends in order from a flit at or
below ``E``, so the flits after a duplicate reach ``E`` before any later flit
unless flit ``E`` fails or is lost. Either raises a nak of its own once
``awaiting`` is clear. A failed duplicate therefore never holds back the nak
for a later new flit that fails. ``awaiting`` only decides whether a nak is
raised, and credits are freed without regard to it, so clearing it can cost
the far transmitter a needless replay but cannot lose a flit or a credit.

A nak is raised once for each error event and is carried by exactly one
trailer. It is in the status as ``nak_pending`` from cycle c3 of the flit that
raised it (Section 5.1) until the first trailer filled from then on carries
``nak = 1``, so naks that wait at the same time share that trailer. Clearing an
unconfirmed ``awaiting`` leaves ``nak_pending`` as it is, so a nak that has
not yet been carried still leaves and costs the far transmitter one needless
replay of its unacknowledged flits. If the flit that carries a nak is lost,
the far transmitter's replay timeout recovers the hop. The timeout also
recovers a payload flit that fails while ``awaiting`` is set and that the
replay already under way does not send again.

A framing error is a flit cut short by a beat with ``start`` high before its
eighth beat. The cut flit fails. A beat with ``start`` low while no flit is
open is dropped without effect.

A kept flit that finds all 16 slots occupied can only come from a far end that
exceeds its credits. It is discarded and its credit freed. Such a far end
violates the protocol, and its flits can also be damaged in the buffer. A
beat that reaches the buffer while all 16 slots are occupied is not written,
whatever type its flit's header shows, because the header is not trusted
before the CRC has passed. A damaged flit therefore never overwrites a held
flit.
If a slot has been freed by the time the flit's verdict reaches the buffer,
the flit is kept, and each beat that was not written holds the beat of the
flit that last occupied the slot. The flit is sent on with a new CRC, so the
far receiver accepts it with those beats changed.

4.4 Transmitter rules
---------------------

The transmitter chooses one flit at a time, in this order:

1. a replayed flit, while a replay is active;
2. a new payload flit from the buffer, while no replay is active, at least one
   far-side credit remains and fewer than 32 flits are unacknowledged;
3. a credit-only flit, while the status is dirty (Section 4.5).

A replayed flit also needs one far-side credit. While a replay waits for a
credit, new flits are not sent, but a credit-only flit may be.

A replay starts on any of these events:

* a good received flit carries ``nak = 1``; the replay restarts from
  ``ack + 1`` even if one is active;
* the replay timer expires;
* the hop's retrain ends.

The replay sends again, in order, every unacknowledged flit from its start
point to the newest. Flits acknowledged while the replay runs are skipped. The
replay ends when no unacknowledged flit remains to be sent again.

The replay timer counts ``clk_core`` cycles while flits are unacknowledged, the
hop is up and no replay is active. It restarts from zero when the acknowledged
number advances, when a replay starts and while nothing is unacknowledged.
When it reaches ``(CTRL.TIMEOUT + 1) x 16`` cycles a replay starts from the
oldest unacknowledged flit.

While the hop is held (Section 4.6) the transmitter starts no flit of any kind.
A flit already started is completed.

4.5 Status and credit-only flits
--------------------------------

The status of a side is the ack and nak that its receiver wants sent and the
credit limit of the buffer that the far end sends into. Every trailer carries
the status as it stands in the cycle in which beat 7 passes the beat mux
(Section 5.4), so an ack or a credit that is ready by then leaves in the flit
in progress.

The status is dirty when any of these holds: the ack differs from the last one
sent, the limit differs from the last one sent, ``nak_pending`` is set, or a
refresh has been requested since the last trailer. A refresh is requested when
a received flit carries ``nak = 1``, when a duplicate is discarded, when the
hop's retrain ends, and when the transmitter has started no flit for 256
consecutive cycles while the hop is up. In a cycle in which a trailer is
filled, the status counts as sent and is not dirty.

4.6 Retrain and link initialization
-----------------------------------

Each hop has one of three states in the coordinator: init, up and retrain.

After ``rst_core_n`` both hops are in init. The adapter sends ``LINK_INIT_REQ``
on each side's sideband output. The link manager on that side resets both ends
of the hop, drains the channel, and answers ``LINK_INIT_DONE`` with the number
that the request carried, after which the hop is up. No ``PEER_STATE`` is sent
when a hop leaves init. While a hop is in init its
receiver drops every beat and its transmitter is held. An answer that does not
carry the number of the latest request is discarded (Section 4.7), so an answer
to a request from before a reset never brings the hop up.

Draining means that the link manager answers only once no beat sent by the
far end before its reset can still reach the adapter's receive port, which
is at least the channel's delay after the far end stopped sending. A flit from
before the initialization that arrived later would carry an old transmission
count, and the gap that it shows would free credits that were never spent.
The adapter cannot tell such a flit from a new one, so the rule binds the link
manager.

The same holds toward the far end. The adapter sends no beat from the cycle in
which its core domain enters reset, and ``LINK_INIT_REQ`` leaves later. The
link manager must therefore keep the far end's receiver in reset, or have it
drop every beat, until the channel's delay has passed after it received the
request, so that no beat that the adapter sent before its reset reaches the
restarted far end.

A hop's link manager reports a retrain with ``HOP_STATE`` (argument bit 0 set
at retrain start, clear at retrain end). While hop X retrains:

* the transmitter toward X is held;
* the credit limit carried in the other side's trailers is frozen at its value
  when the retrain started, so the other hop's sender stops once the buffer
  that drains toward X is full;
* ``PEER_STATE`` with bit 0 set is sent on the other side's sideband output.

When the retrain ends, the hold and the freeze are released, the transmitter
toward X starts a replay of every unacknowledged flit and requests a refresh,
and ``PEER_STATE`` with bit 0 clear is sent on the other side. Sequence
numbers and transmission counts survive the retrain, so the first good flit
afterwards, a credit-only flit included, frees the credits of transmissions
lost in it.

The receiver of a hop keeps working during its retrain. The far end's first
flit after a retrain may therefore arrive before or after the sideband report
of the retrain's end; both orders give the same flits in the same order.

``HOP_STATE`` that repeats the current state, or that arrives in init, is
ignored. ``LINK_INIT_DONE`` outside init is ignored.

4.7 Sideband messages
---------------------

A sideband message has the opcode in bits 31:24 and the argument in bits
23:0. The messages are listed below. Unused argument bits are zero, that is
bits 23:1 of the two state messages and bits 23:8 of the two initialization
messages. Unknown opcodes are ignored.

========== ================== ======== ========================================
Opcode     Name               Dir      Argument
========== ================== ======== ========================================
``0x01``   ``HOP_STATE``      in       bit 0: the hop is retraining
``0x02``   ``LINK_INIT_DONE`` in       bits 7:0: number of the request answered
``0x81``   ``PEER_STATE``     out      bit 0: the other hop is retraining
``0x82``   ``LINK_INIT_REQ``  out      bits 7:0: request number
========== ================== ======== ========================================

Retrain reports are state messages. After a sideband reset the adapter sends
``PEER_STATE`` with the other hop's current state on each side, and
``LINK_INIT_REQ`` again on a side whose hop is still in init. The link manager
must send ``HOP_STATE`` again after a sideband reset.

Each direction of each side crosses through a four-entry FIFO. The write
pointer is Gray coded and reaches the read side through two flip-flops of the
read clock. A message written at a rising edge of the write clock can be read
in the cycle after the second rising edge of the read clock that follows it,
or after the third when the first flip-flop resolves late, which a write close
to a read clock edge can cause.
The core side reads an inbound message in the first cycle in which it is
visible, and the message takes effect at the end of that cycle. An outbound
message is written at the end of the cycle in which the coordinator decides to
send it. If ``LINK_INIT_REQ`` and ``PEER_STATE`` wait on one side at once,
``LINK_INIT_REQ`` is sent first. A ``PEER_STATE`` that waits for room carries
the state current when it is written.

The outbound FIFO is read into a one-entry output register on ``clk_sb``,
which drives ``sb_*_out_valid`` and ``sb_*_out_data``. At every rising edge of
``clk_sb`` at which the register is empty or its message is taken, the
register loads the message at the head of the FIFO, and the FIFO's read
pointer advances. If the FIFO shows no message at that edge, the register is
emptied. A message therefore leaves at the rate of one per ``clk_sb`` cycle
while ``sb_*_out_ready`` is high, and up to five outbound messages wait on
each side, four in the FIFO and one in the register. A message written into
an empty outbound FIFO at a rising edge of ``clk_core`` is on the port from
the third rising edge of ``clk_sb`` that follows the write, or from the fourth
when the synchronizer's first stage resolves late, if the register is empty or
its message is taken at that edge. This is one ``clk_sb`` edge later than the
FIFO alone could show it.

``sb_*_in_ready`` is high while the sideband side of the inbound FIFO is out of
reset (Section 6.2) and sees room. For a core reset the sideband side enters
reset before the core domain does, so the port accepts no message while the
core domain is in reset. The output register is emptied at every
rising edge of ``clk_sb`` at which the sideband side is in reset, so
``sb_*_out_valid`` falls at the first such edge. A message that the link
manager takes at that edge has left. ``sb_*_out_data`` is zero while
``sb_*_out_valid`` is low. The read pointer reaches the write side in the same
way as the write pointer reaches the read side, and each side's view of the
other side's pointer reads zero while its own side is in reset and for two
cycles after.

Each side keeps a request number on ``clk_sb``. ``rst_sb_n`` sets it to zero,
and a core reset leaves it unchanged. A ``LINK_INIT_REQ`` is given the number
after the current one, modulo 256, as it enters the output register, and the
request number takes that value at the edge at which the request leaves the
port. The first request after a sideband reset therefore carries 1. A request
is live from the edge at which it leaves, if the sideband side is out of reset
then, until the next reset of the side's FIFOs, whichever reset causes it.

A request taken at the first edge at which the sideband side is in reset has
left but is not live. At that edge ``rst_sb_n`` wins over the request: the
number becomes zero, and the next request carries 1. In a core reset the
number takes the value of the request taken, and the next request carries the
number after it.

A ``LINK_INIT_DONE`` is written into the inbound FIFO only if a request is
live and bits 7:0 equal the request number. Any other ``LINK_INIT_DONE`` is
accepted at the port like any message, under the same ready, and discarded,
so it takes no room and the core side never sees it. The check uses the
request number and live state from before the edge of the transfer. The
cases below follow from these rules.

================================== ===========================================
Case                               Outcome
================================== ===========================================
core reset in init, the answer to  the answer is lost in the FIFO reset, or,
the old request arrives before     after the sideband side has left reset,
the new request leaves             discarded because no request is live
core reset in init, the old        the new request carries the next number, so
answer arrives after the new       the old answer is discarded and the hop
request leaves                     waits for the answer to the new request
sideband reset in init             the number restarts and no request is live;
                                   the coordinator sends ``LINK_INIT_REQ``
                                   again, with number 1
both resets together, power-on     as for a sideband reset; the first request
included                           carries 1
request 256 after a given one      carries the same number, because the number
                                   wraps from 255 to 0
================================== ===========================================

Three rules bind the link manager, because the adapter cannot tell the answers
apart. After a sideband reset it must answer only a ``LINK_INIT_REQ`` that it
receives after ``rst_sb_n`` is released, and drop any answer to an earlier
request that it has not sent. The numbering restarts at that reset, so an
answer to a request from before it can carry the number of the first request
after it. Only the core domain keeps state through a sideband reset, and a
reset of both domains together, as at power-on, clears that as well, so the
adapter keeps no record that could tell such an answer from a new one.
Second, it must not answer a request once it has received 256 later requests
on that side. Answers to requests that precede a core reset need no rule,
because the number survives that reset. Third, it must serve its requests in
order: once it has answered a request, it must neither restart the far end
nor answer for a request that it received before that one. An answer to such
a request would be discarded, but the restart alone would drop the far end's
unacknowledged flits while the hop is up.

``LINK_INIT_REQ`` is sent after ``rst_core_n``. ``PEER_STATE`` is sent after
every reset of the sideband FIFOs, which a core reset includes, so after a
core reset ``LINK_INIT_REQ`` is followed by ``PEER_STATE``. A message decided
while the core side of its FIFO is in reset waits until that side is out of
reset and the FIFO has room. A ``PEER_STATE`` carries the other hop's state as
it stands after the cycle in which it is written.

4.8 Replay credit reserve (ECO revision)
----------------------------------------

The adapter is built in two revisions that differ only in ``CTRL.RESERVE``.
In the base revision the bit reads 0 and has no effect. In the ECO revision
it is a read-write bit, reset by ``rst_cfg_n`` to 0. While it is 0 the two
revisions behave alike at every port.

While ``RESERVE`` is 1, the optical-side transmitter grants a new payload
flit only when at least two far-side credits remain, that is when ``limit -
spent`` modulo 256 is neither 0 nor 1 in the decision cycle. A replayed flit
still needs one credit, so a pending replay may spend the last one. When the
reserve alone holds back a new flit, a credit-only flit is chosen if the
status is dirty, as when no credit remains. The host-side transmitter is not
affected.

The reserve keeps a replay from waiting for a credit that new flits have
spent. It does not return a credit that the far receiver never frees. It
leaves 15 credits for new flits, so with the far end taking its whole
112-cycle share of the 128-cycle loop, the optical-side rate falls to 15
flits a loop, 8.53 cycles per flit, while the bit is set. With traffic in both
directions, a credit-only flit that the transmitter starts while the reserve
holds back a new flit can delay the next grant by part of a flit, so the rate
over a few loops varies around that figure. A far receiver that
frees no credit for a failed flit loses one credit for each such flit, and
after 15 of them the reserve holds back every new flit. The bit is read by the
transmitter through the synchronous ``clk_cfg`` to ``clk_core`` path, so a
write takes effect from the first ``clk_core`` decision after the
``clk_cfg`` edge that performs it.

5. Timing at the link ports
===========================

Cycle numbers below count ``clk_core`` cycles. A beat "at the port in cycle n"
is on the pins during cycle n.

5.1 Receive path
----------------

The receive path is a fixed pipeline. For a flit whose last beat is at the
receive port in cycle ``c0``:

=========== =============================================================
Cycle       Event
=========== =============================================================
c1          beat 7 in the input register
c2          verdict: far ack, nak and limit seen by the same side's
            transmitter; ``E`` and ``awaiting`` updated at the end of the
            cycle; events counted
c3          the receiver's new ack and ``nak_pending`` in the status
c4          beat 7 and the verdict at the buffer; the flit is written and
            committed at the end of c4; immediate frees counted at the end
            of c4
c5          a kept flit can hold the other side's grant
c7          immediate frees seen by the transmitter that carries this
            buffer's limit
=========== =============================================================

A cut flit is judged with ``c0`` the cycle in which the beat that cuts it is at
the port.

Beat k of any flit is written to the buffer at the end of the cycle four after
it was at the port.

5.2 Grant and transmit path
---------------------------

A transmitter decides in cycle ``a`` from the state that cycle shows, and its
grant register holds the chosen flit in cycle ``g = a + 1``.

* A new payload or credit-only flit has beat k at the mux in cycle ``g + k``
  and at the transmit port in cycle ``g + 2 + k``.
* A replayed flit has beat k at the mux in cycle ``g + 1 + k`` and at the port
  in cycle ``g + 3 + k``, because its beats are read from the replay buffer
  after the grant.
* The next grant holds no earlier than ``g + 8``, or ``g + 9`` after a replayed
  flit.
* For a buffered flit granted in cycle ``g``, the buffer read of beat k, for k
  from S to 7, is issued in cycle ``g + k - S``, where S is the number of
  staging entries (``STAGING_ENTRIES``, 2 to 6, and 6 unless stated). Beats
  0 to S-1 were read ahead into the staging entries, so the staging entries
  never delay a grant. The read of beat 7, in cycle ``g + 7 - S``, frees the
  flit's slot (Section 5.5). A setting outside 2 to 6 fails an assertion at
  the start of simulation.

The replay buffer is a pair of single-port macros, each with one address
register. A new payload flit writes beat k at the end of cycle ``g + k``, as
the beat passes the mux, with zeros under the header and trailer fields, which
are filled again when the flit is replayed. A replayed flit reads beat k at
the end of cycle ``g + k``. A credit-only flit does not use the buffer. A flit
therefore uses the macros in the eight cycles ``g`` to ``g + 7`` alone, and the
next grant holds no earlier than ``g + 8``, so a read never meets a write.

Credits in cycle ``a`` are the latest far limit seen (a far limit seen in cycle
``a`` counts) minus every sequenced grant that holds in cycle ``a`` or before.
A buffered flit counts as available in cycle ``a`` if it was committed before
``a`` or its verdict is at the buffer in ``a``. A replay start raised in cycle
``x`` (a nak seen, the timer expiring, or a retrain end) can be decided in
cycle ``x + 1`` at the earliest. A hold or release raised by the coordinator
at the end of cycle ``m`` applies from decision cycle ``m + 1``.

5.3 Cycle of each effect
------------------------

The table below gives, for a flit whose verdict is in cycle ``c2`` and for the
other events, the first cycle in which each effect is seen. A value seen in a
decision cycle can change that cycle's grant.

================================== =========================================
Event                              Effect and first cycle seen
================================== =========================================
beat at the receive port, cycle p  dropped if its hop is in init in cycle p
good flit's far limit              counts in the credits of decision ``c2``
good flit's far ack                applied at the end of ``c2``: window,
                                   timer and ``UNACKED`` see it from ``c3``
good flit's far nak                replay start raised in ``c2``, decided
                                   from ``c3``
receiver state (ack,               in the status from ``c3``, so a changed
``nak_pending``)                   ack or a new nak makes it dirty in ``c3``
refresh request (duplicate, nak    recorded at the end of its cycle, dirty
received, retrain end, idle)       from the next cycle
idle refresh                       raised in the 256th consecutive cycle in
                                   which the hop is up and no grant holds
replay timer                       expires in the cycle in which it holds
                                   ``(TIMEOUT + 1) x 16`` or more; it does
                                   not count while the hop is held
nak naming an ack out of range     replay from the oldest unacknowledged
                                   flit
coordinator reads a sideband       new hop state at the end of cycle m, so
message in cycle m                 hold, release and freeze apply from
                                   ``m + 1``; a retrain end raises its replay
                                   start and refresh in cycle m
limit freeze from cycle ``m + 1``  the trailer carries the limit of cycle m
                                   until the freeze ends
event counters                     kept, errors, discards and naks received
                                   in ``c2``; naks sent in the trailer-fill
                                   cycle; replays in the cycle the start is
                                   raised; timeouts in the expiry cycle;
                                   flits sent in the cycle the grant holds
================================== =========================================

After reset the last status sent counts as ack 255 and limit 16, so a hop
that comes up sends nothing until traffic or the idle refresh makes the status
dirty. A request raised in a trailer-fill cycle is not cleared by that fill.
At least one credit means ``limit - spent``, modulo 256, is not zero. A kept
flit that finds the buffer full (Section 4.3) is counted as kept.

5.4 Header and trailer fill
---------------------------

The header is filled as beat 0 passes the mux: type, sequence number, the
transmission count, which is the number of sequenced grants before this one
for a credit-only flit as for a payload flit, and the limit from the status in
that cycle.
The trailer is filled as beat 7 passes the mux, from the status in that cycle
(Section 4.5). A limit freed in cycle ``r`` of a buffer read (Section 5.5) is
in the status from cycle ``r + 3``.

5.5 Fixed latencies
-------------------

With the returning transmitter idle, a credit freed by reading a flit's last
beat out of the buffer leaves in the header of a credit-only flit, whose beat 0
is at the port six cycles after the read. Idle means that no flit is at the
mux and no replay is pending from the read to the grant. A flit that is
already on its way, such as the credit-only flit that carries the ack of the
flit just forwarded, carries the credit in its trailer instead (below). The latency is counted to the first
beat at the port whose limit field, header or trailer, includes the credit:

=========== =============================================================
Cycle       Event
=========== =============================================================
r           read of beat 7 issued (read-address register holds it)
r + 1       freed count registered
r + 2       first stage along the strip
r + 3       second stage; the status is dirty
r + 4       credit-only grant
r + 5       first beat in the output stage
r + 6       first beat at the port
=========== =============================================================

The transmit credit loop, from a far limit seen to a grant that uses it, is
one cycle. A flit's last beat at a receive port in cycle ``c0``, with the other
side's transmitter idle and holding credits, has its first beat at the other
side's transmit port in cycle ``c0 + 7``. Its credit, once that flit's last
beat has been read in cycle ``c0 + 6``, rides the trailer of the credit-only
flit that carries the flit's ack, whose beat 7 is at the receiving side's
transmit port in cycle ``c0 + 13``. No header carries it, because that flit
was granted in ``c0 + 4``, before the read.

When the returning transmitter is busy, the credit rides in the trailer of the
flit that it grants next, whose beat 7 passes the mux by cycle ``r + 11``, as
beat 7 of the idle case's credit-only flit does. If that flit is a replayed
flit, whose beats leave one cycle later after the grant (Section 5.2), beat 7
passes the mux by ``r + 12``. Replays do not occur in sustained error-free
traffic, so the throughput figure is not affected.

6. Resets
=========

6.1 Reset timing
----------------

Each reset pin is registered. The ``rst_cfg_n`` and ``rst_sb_n`` registers
are followed by two more stages, so the logic of those domains is in reset
from the third rising edge of its clock after the pin is sampled low until
the third rising edge after it is sampled high. The ``rst_core_n`` register is
followed by 31 more stages. The core domain is therefore in reset at every
rising edge of ``clk_core`` from the 32nd after ``rst_core_n`` is sampled low
to the 31st after it is sampled high, and runs again from the 32nd. The longer
delay lets the sideband sides close their ports before the core domain enters
reset (Section 6.2). A domain is in reset at an edge if its logic takes its
reset state at that edge. Each reset pin must stay low for at least one cycle
of its own clock.

What each reset does alone is listed below.

============== ===========================================================
Reset          Effect
============== ===========================================================
``rst_core_n`` clears all link state: buffered and unacknowledged flits are
               lost, sequence numbers, transmission counts, credits and
               counters return to zero, and both hops go to init. Link
               transmit ports send nothing and receive ports drop every
               beat. Both sideband FIFOs of each side are reset, so
               outbound messages in them are lost. The inbound sideband
               ports and the AXI4-Lite port close before the core domain
               enters reset, and every transfer that they accepted has
               been read or performed by then (Sections 6.2 and 7.1). The
               request numbers of the sideband sides are kept. ``CTRL``
               keeps its value. After the reset the adapter requests link
               initialization on both sides (Section 4.6), and each far
               end restarts from zero.
``rst_cfg_n``  resets the AXI4-Lite interface and ``CTRL``. The port accepts
               no transfer while the configuration domain is in reset. The
               link keeps running, using the reset value of ``CTRL``.
               Counters and status are not affected.
``rst_sb_n``   resets both sideband FIFOs of each side and the output
               registers. Messages in them are lost and the sideband ports
               are not ready. The request numbers restart. The link keeps
               running. Afterwards the adapter sends its state messages
               again (Section 4.7).
============== ===========================================================

No port accepts a transfer at an edge at which the logic behind it is in
reset, whether that logic lies in the port's own domain or in a domain that it
feeds.

6.2 Sideband FIFO reset
-----------------------

A sideband FIFO is reset as one unit, whatever the length of the reset. The
core side raises a reset request at the first rising edge of ``clk_core``
after ``rst_core_n`` is sampled low, from the pin register, and keeps it
raised while the pin register or any stage after it holds a reset. The request
reaches the sideband side through a two-stage synchronizer, and the sideband
side's answer comes back through another. The sideband side is in reset while
``rst_sb_n`` is applied or the request is seen, and its answer follows that
state one ``clk_sb`` cycle later. The core side drops the request at the end
of the first cycle in which the answer is seen, counting from the 32nd cycle
in which the core domain is out of reset. The sideband side's ports stay held
while either its reset or its answer is high, so they are released one
``clk_sb`` cycle after its reset ends.

The core side is in reset while the core domain is, while the answer is seen,
and from the core domain's reset until the request drops. Before the core
domain enters reset only the answer holds it, so the core side still reads
every message that the sideband side accepted before it closed its port.

With ``rst_core_n`` sampled low at edge e0, the request rises at e1 and the
core domain enters reset at e32, 31 cycles (29.2 ns) later. The sideband side
sees the request at the second rising edge of ``clk_sb`` after it rises, or at
the third when the synchronizer's first stage resolves late. That edge is the
last at which ``sb_*_in_ready`` is high, and a message can be taken at it. The
answer rises at the next ``clk_sb`` edge and is seen by the core side at the
second or third ``clk_core`` edge after that. The request and the answer each
cross between the clocks within one ``clk_core`` period, which the
constraints bound. The round trip therefore takes at most four ``clk_sb``
periods, three ``clk_core`` cycles and two crossings (24.7 ns), so both sideband
sides have closed their inbound ports, and the core side sees their answers,
before the core domain enters reset. A message taken at the last edge is read
by the core side within four ``clk_core`` cycles (3.8 ns), before the answer,
which rises a ``clk_sb`` period after that edge, can be seen. Every message
accepted on an inbound sideband port before a core reset is therefore read by
the coordinator before the core domain enters reset.

After the core domain leaves reset, the request stays raised for 32 cycles
(30.1 ns) at least, which is again longer than the round trip. The sideband
side therefore sees every request, however short the core reset, and any
answer level from before the request rose has reached the core side before
the request can drop. A second core reset raises the request again from its
own pin register, whether the request of the first is still raised or has
dropped, so every core reset resets both FIFOs of each side and the entry
timing above holds for it too. The request never waits for the answer to
fall, so no overlap of the two resets, including both ending together at
power-on, can hold either side in reset for good.

A side clears its FIFO pointers only while the other side is known to be in
reset: the core side while it sees the answer, and the sideband side one
``clk_sb`` cycle after it raises the answer, which ``clk_core`` has seen by
then. A cleared pointer therefore never reaches a side that is still reading
or writing. After a core reset the sideband side leaves reset first. It sees
the request drop at the second or third ``clk_sb`` edge, its answer falls at
the next edge, and ``sb_*_in_ready`` can be high from that edge. The core side
leaves about two ``clk_core`` cycles after the answer drops. After a sideband
reset alone the core side is in reset while the answer is seen, which every
``clk_sb`` cycle of reset makes at least five ``clk_core`` cycles long.

The timing assumes ``clk_core`` at 1.0625 GHz and a ``clk_sb`` period of
6.1 ns or less, so that four ``clk_sb`` periods, three ``clk_core`` cycles and
the two crossings fit in 31 ``clk_core`` cycles. At 200 MHz the margin is
4.5 ns. In the 1.2 GHz grade the 31 cycles last 25.8 ns, the round trip at
200 MHz 24.2 ns and the request's 32 cycles out of reset 26.7 ns, so the
grade needs a ``clk_sb`` period of 5.4 ns or less and has 1.7 ns of margin at
200 MHz. The reset and sideband tests pass at those limits on every level,
with the RTL synchronizer and with the late-resolving model
(``make bench-sb-limit``). The core domain
enters reset at e32 whether or not the answer has come, so a slow or stopped
``clk_sb`` never delays a core reset. With ``clk_sb`` slower than assumed, or
stopped, the sideband ports still close at the same ``clk_sb`` edges, so they
can close after the core domain has entered reset. An inbound message taken
in that gap is lost in the FIFO reset, whatever its opcode, and a message in
an outbound output register can still be taken until the port closes.

7. Registers
============

7.1 Access
----------

Registers are 32 bits wide at word addresses (``addr[1:0]`` is ignored). All
responses are OKAY (``00``). Reads of unmapped addresses return zero, and
writes to them have no effect.

``axil_awready`` and ``axil_wready`` are high while the respective channel
holds no accepted request, no write response is pending and both the
configuration and core domains count as out of reset (below). When both an
address and data are held, the write is performed at the end of the following
``clk_cfg`` cycle and ``axil_bvalid`` rises in the cycle after that.
``axil_arready`` is high while no read request is held, no read response is
pending and both domains count as out of reset. The read value is sampled at the end of the cycle after the
address was accepted, and ``axil_rvalid`` rises in the next cycle.

A write strobe bit enables its byte lane. ``CTRL.TIMEOUT`` lies in lane 0,
``CTRL.RESERVE`` in lane 1, and ``COUNT_CLEAR`` uses lanes 0 and 1.

The AXI4-Lite outputs change only at ``clk_cfg`` rising edges. The core domain
counts as in reset for a ``clk_cfg`` cycle if it is in reset (Section 6.1) at
the ``clk_core`` edge that ends the cycle or at either of the two ``clk_core``
edges after it. A read or write touches the core domain only at the two
``clk_core`` edges after the edge that accepts its last channel, where a
clear is applied and the read value is taken, so every accepted access is
performed while the core domain runs. The configuration side looks ahead in
the core reset pipeline for this, which it can because ``clk_cfg`` is derived
from ``clk_core``. The configuration domain counts as in reset for a
``clk_cfg`` cycle if it is in reset at the edge that ends the cycle.

With ``rst_core_n`` sampled low at edge e0, the core domain is in reset from
e32 and the port accepts no transfer from e30 until the reset ends. The last
transfer can be accepted at e28 or e29, depending on the phase of
``clk_cfg``. With ``rst_core_n`` sampled high at edge f0, the core domain runs
from f32, and the port accepts again from the first ``clk_cfg`` edge at or
after f32, so an access in the first ``clk_cfg`` cycle after the reset works
as specified. An address or data held when the reset begins stays held, and a
response already pending completes during the reset.

``axil_rdata`` holds the last value read, and is zero after ``rst_cfg_n``.

7.2 Register map
----------------

The registers are listed below.

========== ================ ====== ============ ===========================
Address    Name             Access Reset        Description
========== ================ ====== ============ ===========================
``0x000``  ``ID``           RO     0x52544131   block identifier
``0x004``  ``CTRL``         RW     0x0000001F   control
``0x008``  ``STATUS``       RO     see below    hop states and occupancy
``0x00C``  ``COUNT_CLEAR``  WO     0            clears counters; reads 0
``0x040``  ``COUNTER0``     RO     0            event counters, 16 words
to 0x07C   to 15
========== ================ ====== ============ ===========================

The ``CTRL`` fields are listed below.

======= =========== ===========================================================
Bits    Field       Description
======= =========== ===========================================================
7:0     TIMEOUT     replay timeout, ``(TIMEOUT + 1) x 16`` ``clk_core`` cycles
                    (16 to 4096)
8       RESERVE     replay credit reserve on the optical side (Section
                    4.8); reads 0 and ignores writes in the base revision,
                    resets to 0 in the ECO revision
31:9    reserved    reads 0
======= =========== ===========================================================

The timeout must exceed the round trip from a flit's grant to the verdict on
the far end's ack of it, or every flit that meets an idle far end is replayed
once. Nothing is lost then, but each such replay costs a flit time. The round
trip is the two channels' delay plus about 25 cycles in the two adapters, and
about 117 cycles with the testbench's channels, for which ``TIMEOUT`` must be
8 (144 cycles) or more.

The ``STATUS`` fields are listed below.

======= ============== ======================================================
Bits    Field          Description
======= ============== ======================================================
1:0     HOST_HOP       host hop state: 0 init, 1 up, 2 retrain
3:2     OPT_HOP        optical hop state
8:4     H2O_FLITS      flits held in the host-to-optical buffer (0 to 16)
13:9    O2H_FLITS      flits held in the optical-to-host buffer
19:14   HOST_UNACKED   unacknowledged flits of the host-side transmitter
25:20   OPT_UNACKED    unacknowledged flits of the optical-side transmitter
31:26   reserved
======= ============== ======================================================

A flit counts in ``H2O_FLITS`` or ``O2H_FLITS`` from cycle ``c5`` of its
verdict (Section 5.1) through the cycle in which the read of its beat 7 is
issued (``r``, Section 5.5), and in ``HOST_UNACKED`` or ``OPT_UNACKED`` from
the cycle in which its grant holds (``g``, Section 5.2).

Writing a one to bit i of ``COUNT_CLEAR`` clears ``COUNTER<i>``. The counters
are 32 bits and wrap. Counters 0 to 7 belong to the host side and 8 to 15 to
the optical side, in this order within each side:

===== =================== =================================================
Index Event               Counted when
===== =================== =================================================
0, 8  flits kept          a good payload flit is kept (verdict cycle)
1, 9  errors              a flit fails (CRC, framing or type)
2, 10 discards            a good payload flit is discarded
3, 11 naks received       a good received flit carries ``nak = 1``
4, 12 naks sent           a trailer leaves with ``nak = 1``
5, 13 replays             a replay starts, for any reason
6, 14 timeouts            the replay timer expires
7, 15 flits sent          a new payload flit is granted
===== =================== =================================================

7.3 Collisions
--------------

Where requests meet on one register or resource, the outcome is as follows.

================================ =========================================
Case                             Outcome
================================ =========================================
read and write of one register   the read returns the value before the
at the same edge                 write
counter event and clear          the clear holds the counter at zero for
                                 both ``clk_core`` cycles of the clearing
                                 ``clk_cfg`` cycle; events in them are lost
counter read and its clear       the read returns 0
accepted at the same edge
write address and data in        accepted together; the write is
the same cycle                   performed one cycle later
nak and ack in one trailer       the ack is applied first, then the
                                 replay starts from ``ack + 1``
credit return and a grant in     both apply: the grant spends one credit
one cycle                        and the new limit counts in the same
                                 decision
nak received during a replay     the replay restarts from the nak's
                                 ``ack + 1`` after the flit in progress
retrain reports on both sides    both hops retrain independently; both
at once                          transmitters are held, both limits frozen,
                                 both ``PEER_STATE`` messages sent
retrain end and a nak together   one replay, from the later start point
                                 rule: the nak's ``ack + 1``
status change during beat 7      the trailer carries the status of the
of the flit in progress          fill cycle; a later change makes the
                                 status dirty again
buffer write and read of one     only after a cut flit: a read ahead of
word in one cycle                the open slot can read a word in the
                                 cycle in which beat 0 of the next flit
                                 is written to it; the word read is
                                 discarded with the rest of the read
                                 ahead, and the beat written is kept
================================ =========================================
