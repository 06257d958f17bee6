====================================
Epidote-RTA adapter: protocol models
====================================

1. Models
=========

The link protocol of the Interface specification, Sections 3 to 5, is checked
with two Murphi models under Rumur before the protocol RTL is written. The
message model holds both hops and every message that crosses them. The
pipeline model steps one transmitter cycle by cycle. Both run at the smallest
sizes at which requests still collide, and each run sets a few constants of
its model file.

``make model`` runs every configuration of Section 2 and fails on any error, or
on a run that is still going after 300 s. ``make model-faults`` runs the
configurations of Sections 3.3 and 3.4, each of which must end on its known
error. The targets are in ``model/model.mk``. Rumur generates each checker
with four threads, the C is compiled with ``cc -O2 -mcx16``, and the logs stay
in ``build/model``. Neither target runs in CI.

1.1 Message model
-----------------

The message model (``model/murphi/messages.m``) holds the host far end, the
adapter and the optical far end. Payload flows from host to optical. The
optical-to-host direction is the mirror image of it and carries only
credit-only flits in the model, which return acks, naks and credit limits.

Its parts are listed below.

==================== ==========================================================
Part                 State
==================== ==========================================================
Host far end         oldest unacknowledged sequence number, unacknowledged
                     count, replay flag and pointer, spent count (equal to the
                     transmission count), last far limit, status dirty
``u_rx_host`` and    expected sequence number, expected transmission count,
``u_rxbuf_h2o``      freed count, ``awaiting``, ``nak_pending``, buffered flits,
                     frozen limit
``u_tx_opt``         the same sender state as the host far end
``u_tx_host``        status dirty
``u_coord``          state of each hop (init, up, retrain), two-entry inbound
                     sideband FIFO per side, and a ``LINK_INIT_REQ`` waiting in
                     the outbound FIFO or output register of each side
Sideband sides       request number and live flag, per side
Optical far end      receiver state as for ``u_rx_host``, flits held, status
                     dirty
Channels             four in-order channels, two flits deep toward the far
                     ends and one flit deep back
Link managers        PHY up or retraining, and up to two requests held in the
                     order received, each with its number and whether it may
                     still be answered, for each hop
==================== ==========================================================

Senders follow Section 4.4 (replay before new before credit-only, the window,
one credit for each sequenced transmission), receivers the table of Section
4.3, status and refresh Section 4.5, and retrain and initialization Section
4.6.

The faults are these:

* Any flit can be lost, at the head of its channel or when sent into a full
  channel. Any flit toward a far end can fail its CRC at the receiver.
* A retrain drops both channels of the hop and every flit sent until the PHY
  is back. The far end holds and replays at once on its own link manager's
  word, while the adapter learns of both events from ``HOP_STATE`` through its
  sideband FIFO. The far end's first flit after the retrain can therefore
  reach the adapter before or after the report of the retrain's end.
* A core reset can come in any state. Both hops go to init, both FIFOs of
  each side lose what they hold, and the coordinator sends a new
  ``LINK_INIT_REQ`` on each side. The link managers do not see the reset. A
  link manager takes each request from the port, restarts its far end and
  drains both channels, and answers, each in a step of its own, so that a
  reset can fall between any two of them. The far end can send before the
  adapter has read the answer.
* A sideband reset can come in any state. It empties both FIFOs of each side
  and the output registers, the request numbers restart at 0, and the
  coordinator sends ``LINK_INIT_REQ`` again on a side whose hop is in init. A
  link manager keeps the requests it holds and may still restart its far end
  for them, but answers none of them.

The sideband side follows the Interface specification, Section 4.7. A request
takes the next number as it leaves the port, and is live from then until the
next reset of its side's FIFOs. An answer that comes while no request is live,
or that carries another number, is discarded at the port and never reaches
the coordinator. A link manager works on the oldest request it holds, and
may drop it whenever a later one waits. It answers no request received before
a sideband reset, and none that has ``REQUEST_SPAN`` later requests behind it.
Either side's link manager can be set to work in one step, which leaves out
the interleavings on that side and gives exactly the state count of the
earlier model, in which the initialization was a single step.

The sizes are listed below.

================= ====== ======= ===============================================
Constant          Model  Design  Reason
================= ====== ======= ===============================================
``SLOTS``         2      16      two flits in a buffer can be held while a third
                                 is in flight
``WINDOW``        2      32      a replay and a new flit can both be pending
``SEQ_SPAN``      4      256     twice the window, see below
``COUNT_SPAN``    4      256     above ``SLOTS`` + 1, see below
``CHANNEL_DEPTH`` 2      none    1 in the run with both hops retraining
``STATUS_DEPTH``  1      none    limits and acks are cumulative
``REQUEST_SPAN``  2      256     see below
``MANAGER_DEPTH`` 2      none    3 in the run for the link manager's limit of
                                 later requests
================= ====== ======= ===============================================

A receiver takes ``seq - E`` from 1 to half the span as ahead and the rest as
a duplicate. A good flit is at most ``WINDOW`` - 1 ahead of ``E``, because its
sender holds at most ``WINDOW`` unacknowledged flits and ``E`` is past the last
acknowledged one. It is at most ``WINDOW`` behind, because the channel keeps
order and ``E`` moves only past flits sent before it. A span of twice the
window is therefore enough, and the design's 256 against 32 meets it. Credit
and transmission counts are compared modulo their span, and a span above
``SLOTS`` + 1 keeps one credit too many apart from none.

A request number is only compared for equality with the live one. After a
sideband reset the numbers count up again from 1 with every request that
leaves, and the link manager answers none from before it. An answer to a
request that has from 1 to ``REQUEST_SPAN`` - 1 later requests behind it
therefore carries another number and is discarded, and the link manager
drops the answer to a request with ``REQUEST_SPAN`` later ones. A discarded
answer and a dropped one have the same effect, which is none, so while the
link manager keeps its rules the span does not change what the adapter sees,
and a span of 2 stands for the design's 256. At a span of 2 the limit of later
requests comes into play only with three requests held, which one run covers.

1.2 Message model checks
------------------------

A message that a state does not expect stops the run. These are an ack
outside the unacknowledged range, a limit that moves backward, more credits
than slots, a sequence number outside the window, a transmission-count gap
above the buffer size, a kept flit with the buffer full, a payload flit on the
credit direction, ``LINK_INIT_DONE`` outside init and a repeated retrain
report. The Interface specification gives an outcome for the first and the
last two (Sections 4.6 and 5.3), and the model shows that they never occur
while both ends follow the protocol. Under the earlier, unnumbered rule of
Section 3.4 an answer does reach the coordinator outside init, and the model
then ignores it, as the specification says.

The invariants are these, for each hop between consistent ends:

* The spent count minus the freed count is at most ``SLOTS``, and the
  expected transmission count minus the freed count equals the flits held.
  Credits are therefore never negative and never more than the buffer.
* The flit that the receiver expects is inside its sender's unacknowledged
  range, so a nakked flit is still in the replay buffer.
* A hop comes up only after the far end has restarted for the latest
  request that the coordinator sent, and a far end restarts only while its
  hop is in init. Otherwise flits and counts from before the far end's
  restart meet an adapter that has been reset since, or a restart meets an
  adapter that has not, and flits are lost and credits freed that were never
  spent. Setting ``INIT_CHECKS`` false leaves this to the credit and delivery
  checks, which find the same cases (Section 3.4).

Delivery is checked with data tags. Each payload flit carries the number of
flits due before it at the optical end. The optical end must keep tag 0, after
which every tag drops by one and a copy at 0 becomes a duplicate. A tag above
0 at delivery is a lost or reordered flit, and a duplicate delivered is a flit
delivered twice. Flits in flight at a core reset, and those the host still
holds for replay, are marked stale. The adapter must never keep one, and the
optical end does not check their order.

Deadlock is checked with a Rumur liveness property. From every reachable state
there must be a path to a state in which a flit has just been delivered at the
optical end, or in which both hops are up, every flit is delivered and
acknowledged, and both senders hold all their credits. No fairness is assumed.
A credit leak that does not stop traffic passes this check, but with two slots
a leak that can happen once can happen twice, and then traffic stops.

Every rule ends by shifting each hop's sequence numbers so that the sender's
oldest unacknowledged flit is 0, and its counts so that the receiver's freed
count is 0. The protocol compares only differences within a hop, so this is
exact and folds 16 rotations of each hop into one state.

1.3 Pipeline model
------------------

The pipeline model (``model/murphi/tx_pipeline.m``) is one transmitter with the
receive buffer it reads, one rule for each ``clk_core`` cycle. In each cycle
the environment chooses a far limit that raises the credits by one, a beat
written into the buffer by the far end, keep or fail with beat 7, an ack of the
oldest flit, a replay start (nak or timeout), and a read of a flit's last beat
by the other side's transmitter, at most once in 8 cycles, whose credit this
transmitter returns.

Its elements are listed below.

================= ==============================================================
Element           Model
================= ==============================================================
Credit counter    a far limit seen in cycle ``a`` counts in the decision of
                  ``a``, and a sequenced grant is subtracted from the cycle in
                  which it holds
Arbiter           decides in the cycle in which the flit in progress has its
                  last beat at the mux, or in any cycle when idle, with replay
                  before new before credit-only
Grant and mux     new and credit-only beat ``k`` at the mux in ``g + k``,
                  replayed beat ``k`` in ``g + 1 + k``
Buffer read       the address of beat S is loaded with the grant and beat ``k``
                  is read in ``g + k - S``. The data lands in a staging entry
                  at the end of the next cycle, and the read of beat 7 frees
                  the slot
Staging entries   S entries in order. Head beats are read ahead as soon as they
                  are written, before the verdict if need be, when an entry
                  will be free as the read lands
Replay buffer     written as each new beat passes the mux, at entry
                  ``seq mod WINDOW``, read in ``g + k`` with the data at the
                  mux in ``g + 1 + k``
Trailer           filled as beat 7 passes the mux, from the status of that
                  cycle
Credit return     freed count in ``r + 1``, limit stages in ``r + 2`` and
                  ``r + 3``, status dirty from ``r + 3``
================= ==============================================================

The sizes are ``SLOTS`` = 2, ``WINDOW`` = 2, two far credits, eight beats, and
S = 2, 4 and 6. The two output stages after the mux are a fixed delay of two
cycles and are left out.

The checks are these:

* The beat at the mux is the right beat of the right occupant of the right
  slot, and a replayed beat is the right beat of the right sequence number.
* No staging entry is written while it holds a beat, and the entries hold
  only beats of the flit in progress or of the head flit.
* No buffer word is read and written in one cycle.
* Slots are freed in order and once, and every free slot has its credit at
  the far end.
* A flit is granted only with its head beats already read.
* A credit freed by a read in cycle ``r`` passes the mux in beat 7 of a flit
  by ``r + 11``, the cycle in which beat 7 of the idle case's credit-only flit
  (granted in ``r + 4``) passes it, or by ``r + 12`` in a replayed flit
  (Section 3.2).
* In the data path runs a liveness property holds: from every state a grant,
  or an idle transmitter with an empty buffer, can be reached.

2. Results
==========

Every run of ``make model`` passes at commit 2c45835, and every run of ``make
model-faults`` ends on its error. The runs are listed below, with wall-clock
times on four threads while the machine carried other work. The whole target
takes about 21 minutes.

=========================== ======================================= ========== ============ ======
Run                         Faults or settings                      States     Rules fired  Time
=========================== ======================================= ========== ============ ======
messages_loss_host          loss and CRC failure on the host hop    1,345,142  8,939,853    41 s
messages_loss_opt           loss and CRC failure on the optical hop 1,213,607  7,925,281    39 s
messages_retrain_host       retrains of the host hop                600,954    3,269,667    14 s
messages_retrain_opt        retrains of the optical hop             1,131,501  5,986,082    35 s
messages_retrain_both       retrains of both hops, channels 1 deep  7,020,110  40,027,236   209 s
messages_reset_host         core resets and host hop retrains,      1,580,770  10,490,401   43 s
                            initialization in one step
messages_reset_opt          core resets and optical hop retrains,   2,382,322  15,954,458   73 s
                            initialization in one step
messages_init_sb            sideband resets from power-on, both     300,134    1,743,187    8 s
                            sides in steps
messages_init_sb_unnumbered as messages_init_sb, without request    82,693     483,821      2 s
                            numbers
messages_init_host          core and sideband resets, host side in  4,080,161  33,831,758   116 s
                            steps
messages_init_opt           core and sideband resets, optical side  4,947,425  40,748,235   144 s
                            in steps
messages_init_wrap          core resets, host side in steps, three  3,057,364  22,175,218   88 s
                            requests held
pipeline_datapath           S = 2, liveness                         218,964    2,008,596    17 s
pipeline_datapath_4         S = 4, liveness                         274,556    2,507,252    24 s
pipeline_datapath_6         S = 6, liveness                         336,484    3,087,106    31 s
pipeline_credit             S = 2, credit return                    2,877,060  31,972,760   58 s
pipeline_credit_4           S = 4, credit return                    3,640,532  40,279,856   81 s
=========================== ======================================= ========== ============ ======

The message runs follow the current Interface specification, in which a
credit-only flit carries the transmission count (Section 3.1) and
``LINK_INIT_DONE`` echoes the request number (Section 3.4). The pipeline runs
allow the extra cycle of Section 3.2. Without these, the runs fail, as
Sections 3.3 and 3.4 show. The seven message runs that were there before the
link initialization was modelled in steps give the same states and rules as
before, so the one-step initialization is the earlier model exactly.

3. Counterexamples and changes
==============================

3.1 Credits stranded by lost transmissions
------------------------------------------

The first version of the message model followed the earlier rule, in which a
credit-only flit carried zero in ``tcount`` and only a good sequenced
transmission freed a gap. A sender can then spend its last credit on
transmissions that never arrive. The receiver frees those credits only when a
good sequenced transmission shows the gap, but every sequenced transmission
needs a credit, so the replay waits for a credit forever. Credit-only flits
keep flowing, so no state is stuck, and the liveness property fails.

With loss on the host hop the run ends as follows:

1. The host spends both credits on flits 0 and 1, and both are lost.
2. The host's replay timer expires. The replay needs a credit and the host
   has none.
3. The adapter's trailers and refreshes carry limit ``2 + 0``, because it has
   freed nothing, and the host's credit-only flits carry no count.

With retrains of the optical hop, and no loss, ``u_tx_opt`` sends flit 0, its
replay timer expires and it replays flit 0, which spends the second credit.
The optical hop then retrains before the adapter has read the report, and both
transmissions are lost with the channel. After the retrain the far end
advertises limit ``2 + 0`` and the replay waits for a credit. At full size the
same would follow from a burst of 16 new flits that the adapter sends after
the hop goes down and before ``HOP_STATE`` reaches it.

The smallest change is that a credit-only flit carries the transmitter's
transmission count without advancing it, and that a good credit-only flit
frees the gap ``tcount - T`` and sets ``T`` to ``tcount``. The Interface
specification now has this rule (Sections 3, 4.1, 4.2, 4.3 and 4.6), and the
model checks it by default. The first credit-only flit after the loss frees
the lost credits. That flit is sent at once when a nak or a retrain end has
made the status dirty, and otherwise by the idle refresh within 256 cycles.
With the rule all message runs pass. Setting ``CREDIT_FLIT_COUNT`` false
restores the earlier rule.

3.2 A credit carried by a replayed flit
---------------------------------------

The plan, Section 5.5, states that a credit with the returning transmitter
busy leaves no later than beat 7 of the idle case's credit-only flit, in cycle
``r + 11``. The pipeline model finds a case one cycle later. The transmitter
is idle in ``r + 3``, when the credit enters the status, and a replay is
pending, either started in ``r + 2`` or waiting for a credit that arrives in
``r + 3``. The replay wins the arbitration and is granted in ``r + 4``, and its
beat 7 passes the mux in ``r + 12``.

The case needs a replay, so it cannot occur in the sustained workload and the
throughput target is not touched. The smallest change is to the claim, not the
design: a credit leaves by ``r + 11``, or by ``r + 12`` when the flit that
carries it is replayed. The Interface specification, Section 5.5, should state
both bounds for a busy transmitter, because the testbench measures against
them, and the plan's Section 5.5 should give the extra cycle for a replayed
flit in place of "with no cycle to spare". With the change the credit runs
pass. Setting ``REPLAY_SLACK`` false checks the plan's bound as it stands.

3.3 Faults of the plan before its review
----------------------------------------

Two findings of the design review are also reproduced, as a check that the
pipeline model fails on a bad design. With the status in the header at beat 0
(finding O1) the credit bound fails, and with the read of beat S issued from
the grant register (finding O2) beat 2 is missing at the mux at S = 2.

The runs of ``make model-faults`` for Sections 3.1 to 3.3 are listed below.
Each passes only when its error is found.

======================== ======================================= ======================================== ======
Run                      Setting                                 Error found                              Time
======================== ======================================= ======================================== ======
zero_count_loss_host     zero count, loss on the host hop        liveness property violated               25 s
zero_count_retrain_opt   zero count, retrains of optical hop     liveness property violated               21 s
plan_replay_credit       plan's bound, credit return             credit not sent in time                  2 s
plan_header_status       status in the header                    credit not sent in time                  1 s
plan_late_read           read issued from the grant register     beat missing from the staging entries    1 s
======================== ======================================= ======================================== ======

Each counterexample needs a directed test in the testbench: two lost flits
with the sender at its last credits on each hop, a retrain that starts while
the adapter is sending with its last credits, and a read of beat 7 in cycle
``r`` while the returning transmitter is idle with a replay that is granted in
``r + 4``.

3.4 Answers to an older link initialization request
---------------------------------------------------

Under the earlier rule ``LINK_INIT_DONE`` carried no number, and any answer
that reached the coordinator in init brought the hop up (Design review, L3).
With the initialization in steps and a reset between them, the model finds
the case within a thousand states, with either reset.

With core resets on the host side the run ends as follows:

1. A core reset puts both hops in init, and the coordinator sends request A.
2. The host's link manager takes A.
3. A second core reset empties both FIFOs and resets the adapter again, and
   the coordinator sends request B, which waits at the port.
4. The link manager restarts the host for A and drains the hop, then answers
   A.
5. The coordinator takes the answer as one to B and brings the hop up, while
   the host has not restarted for B.

Left to run, the link manager then takes B and restarts the host with the
hop up. If the restart for A comes before the second core reset instead, the
host can send a flit between the two, and the adapter keeps that flit once
the hop is up, although it was sent before the adapter's reset.

Sideband resets alone need no core reset. From power-on the run ends as
follows:

1. The coordinator sends request A on the host side, and the link manager
   takes it.
2. A sideband reset empties the FIFOs, and the coordinator sends request B,
   which the link manager also takes.
3. The link manager restarts the host for A. The host sends flit 0, with
   transmission count 0.
4. The answer to A brings the hop up, and the adapter keeps flit 0 and sets
   ``T`` to 1.
5. The link manager restarts the host for B with the hop up. The host drops
   flit 0 from its replay buffer and starts its counts again from 0.

The host's next flit carries count 0 against ``T`` = 1. In the design that is
a gap of 255 where at most 16 can occur, and freeing it frees credits that
were never spent. In the model the credit invariant fails at step 5.

The Interface specification now numbers the requests (Sections 4.6, 4.7 and
6). The port discards an answer that comes while no request is live or that
carries another number. The number is kept on ``clk_sb``, so a core reset
does not restart it, and a sideband reset, which does, binds the link
manager to answer no request from before it. A second rule keeps an answer
from coming round to the live number after 256 later requests. Every run of
Section 2 passes with these rules. Each rule is needed. Without the first,
an answer to A carries 1, the number that B also gets after the sideband
reset, and it brings the hop up. Without the second, a link manager holding
three requests at a span of 2 answers the first with the number of the third.
With the first rule alone and no numbers, sideband resets alone are harmless
(``messages_init_sb_unnumbered``), and the numbers are needed for the core
reset, which the link manager does not see.

The numbers do not cover a link manager that leaves the order of its
requests. With ``IN_ORDER`` set false it can turn to a later request before it
has restarted the far end for the first, and the run ends as follows:

1. A core reset puts both hops in init, and the host's link manager takes
   request A.
2. A second core reset follows, and the link manager also takes request B,
   which is now the live one.
3. The link manager restarts the host for B and answers it, and the hop
   comes up.
4. The link manager restarts the host for A with the hop up.

The answer to A would be discarded at the port, but the restart alone drops
the host's unacknowledged flits and starts its counts again, as in the
sideband case above. The Interface specification, Section 4.7, therefore
binds the link manager with a third rule: once it has answered a request, it
must neither restart the far end nor answer for a request received before
that one.

The runs of ``make model-faults`` for this section are listed below. Each
passes only when its error is found.

======================== ======================================= ======================================== ======
Run                      Setting                                 Error found                              Time
======================== ======================================= ======================================== ======
init_old_core            no numbers, core resets                 hop up before the far end restarted      0 s
init_old_sb              no numbers, sideband resets             hop up before the far end restarted      0 s
init_old_core_harm       as init_old_core, ``INIT_CHECKS`` false flit from before a reset kept            0 s
init_old_sb_harm         as init_old_sb, ``INIT_CHECKS`` false   host hop credits within the buffer       0 s
init_answer_before_sb    answers from before a sideband reset    hop up before the far end restarted      0 s
init_answer_after_wrap   answers after two later requests        hop up before the far end restarted      0 s
init_out_of_order        a later request served first            far end restarted with its hop out of    0 s
                                                                 init
======================== ======================================= ======================================== ======

The first two counterexamples are directed tests of the testbench: in
``test=reset_core`` a core reset comes after the link manager has taken the
request, with the old answer sent once before and once after the new request
leaves, and in ``test=reset_sb`` a sideband reset comes between the link
manager taking the request and answering it. In both the old answer must not
bring the hop up, and on the RTL before the numbers both failed (Design
review, L3). The third is an obligation of the link manager, which the
adapter cannot check. Apart from the stale answers that those tests send on
purpose, the testbench's link managers keep all three rules: a new request
ends the work on any earlier one, and no restart follows an answer.

4. Decisions
============

The models had to settle points that the specification leaves open. Each is
listed with the choice made, and the ones marked as a gap should be written
into the Interface specification.

1. A failed credit-only flit toward a far end is modelled as a lost one.
   Its only other effect is a nak in a direction without payload, which
   replays nothing and requests a refresh that the idle refresh also gives.
2. The far end discards its unacknowledged flits at a link initialization, so
   a core reset loses them too. Gap: Section 6 states what the adapter loses
   but not what the far end must do with its own unacknowledged flits.
3. A beat read ahead into the staging entries from a flit that then fails its
   CRC is dropped, and the slot's next occupant is read again. Gap: the
   specification allows the read ahead before the verdict but does not say
   what happens on a failed verdict.
4. The idle refresh is modelled only with both channels of the hop empty,
   because 256 cycles without a flit outlast a round trip.
5. The replay timer can expire in any state in which it counts, which covers
   every value of ``CTRL.TIMEOUT``.
6. A new retrain starts only after the adapter has read the report of the
   last one, that is, retrains are further apart than the sideband latency.
7. A full channel loses the flit on a hop that may lose flits and holds the
   sender back on the other hop.
8. In the pipeline model a far limit raises the credits by at most one in a
   cycle, acks arrive in order for flits whose last beat has passed the mux,
   and a replay always starts from the oldest unacknowledged flit.
9. A link manager serves its requests in the order received. It restarts the
   far end for the oldest and answers it or drops it before it turns to the
   next. Gap: Section 4.7 binds the link manager with two rules, but not
   with this one, and a link manager that leaves the order restarts the far
   end with the hop up (Section 3.4).
10. A link manager does not see a core reset and goes on with what it holds.
    At a sideband reset it keeps its requests and may still restart the far
    end for them, but answers none, because Section 4.7 forbids only the
    answer.
11. The far end's restart and the drain are one step. A request that the link
    manager takes at the edge at which a reset begins has left but is not
    live, which the model reaches as the take followed by the reset.
12. The coordinator's new request after a reset is sent in the same step as
    the reset. An answer read before the request leaves would have to pass
    the port while no request is live, and is discarded there.

5. What the models leave out
============================

The message model leaves out payload from the optical to the host side, which
is the mirror image of the direction modelled, and the ECO credit reserve.
Loss is checked on one hop at a time and never together with retrains or
resets, because a run with loss on both hops did not finish in 300 s. Retrains
of both hops at once run with channels one flit deep for the same reason.

Sideband resets are checked only without retrains, because the repeat of
``HOP_STATE`` after a sideband reset is not modelled, and ``PEER_STATE``
messages are left out. The runs with core resets and retrains keep the
initialization in one step. In each run with both resets, only one side's
link manager works in steps, because the run with core resets alone and both
sides in steps did not finish in 300 s. Both sides work in steps only in the
run with sideband resets from power-on. A link manager holds at most two
requests, or three in one run, and it never takes them out of order
(Section 4, item 9). Resets are single steps, so the model says nothing about
the 32-cycle hold of the core side's reset request, the length of a reset, or
the edge at which a message meets one, beyond the order of steps.

The model has no time, so it says nothing about latencies or the replay
timeout. Its receiver keeps the nak wait of the plan, which holds until a
flit is kept. The changes of Design review L9 and M3 end the wait sooner and
can only raise more naks, which the model does not check.

The pipeline model has one transmitter and no hold, so a retrain's effect on
the pipeline is not checked. It leaves out the header and CRC contents, the
header's copy of the limit (Design review, R4), which the receiver does not
apply, so the loop that the model checks still runs on the trailer's copy, the
two output stages, and status changes other than credits (a new ack or a nak
makes the status dirty in the same way). It does not check the receive side's
cycle timing, only that the buffer writes follow the beats in order with any
gaps.

Both models check the protocol at two slots and a window of two. Cases that
need more flits in flight than that are not covered.
