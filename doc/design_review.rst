=====================================
Epidote-RTA adapter: design review
=====================================

1. Findings
===========

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it and recomputing its budgets. Each finding
below was shown with its failing case, and the plan was fixed as stated. The
findings are grouped as ordinary operation (O), limits, errors and mode changes
(E), and budgets (B). A cover is planned until its test or run exists and
passes. Finding E7 was found later, by the testbench, and changed the
architecture after this review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 26 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - O1
     - With both directions at full rate and two staging entries, a credit
       ready in c14 waited up to 7 cycles for the next beat-0 header, and one
       of the eight phases gave a 131-cycle loop (8.19 cycles per flit).
     - serious
     - Ack, nak and limit moved to a trailer in beat 7, filled as beat 7 passes
       the mux (Plan, Section 5.5).
     - ``test=workload``, both directions sustained, phase swept over eight
       values, and the transmitter pipeline model (``make model``)
     - bench passes, model recorded as passing (Protocol models, Section 2)
   * - O2
     - At two staging entries a grant in c5 sends beats 0 and 1 in c5 and c6,
       but a read of beat 2 issued from the grant register lands in c8, giving
       9 cycles per flit and a 17-cycle share.
     - serious
     - The buffer's read-address and read-enable registers are copies of the
       grant inside the one-cycle loop (Plan, Section 5.2).
     - ``make bench-staging``, the workload at ``STAGING_ENTRIES`` 2 and 6
     - passes
   * - O3
     - A one-cycle ``clk_core`` event is missed by a counter clocked on
       ``clk_cfg``.
     - minor
     - Counters run on ``clk_core`` and are read from ``clk_cfg`` as
       synchronous paths.
     - ``test=registers``
     - passes
   * - E1
     - With the host at zero credits and the buffer full, freeing a failed
       credit-only flit overflows the buffer, and not freeing failed payload
       flits loses a credit per error until traffic stops after 16 errors.
     - serious
     - An 8-bit transmission count in each sequenced header. A failed flit
       frees nothing, and the gap that the next good transmission reveals
       frees it.
     - ``test=crc`` on payload and credit-only flits at zero credits, and
       the message model with loss and corruption (``make model``)
     - bench passes, model recorded as passing (Protocol models, Section 2)
   * - E2
     - With a sideband FIFO's pointers at 5, ``rst_sb_n`` alone clears the
       write pointer, the core side counts 3 old entries and reads a stale
       retrain start, and optical-to-host traffic stops for good.
     - serious
     - Each FIFO is reset as one unit through synchronized cross-resets, ready
       stays low until both sides are out of reset, and retrain reports are
       state messages sent again after a sideband reset.
     - ``test=reset_sb`` and ``test=reset_core`` (each reset alone during
       sideband traffic and during a retrain) and ``test=sideband``
     - passes
   * - E3
     - After ``rst_core_n`` alone, with the host having spent 200 credits and
       sent up to sequence 136, the adapter advertises a limit of 16 and
       expects sequence 0, and the hop does not recover.
     - serious
     - A link initialization of both hops over the sideband after the reset,
       with both ends restarting from zero. The Interface specification,
       Section 6, states what is lost.
     - ``test=reset_core`` (``rst_core_n`` alone in mid-traffic, with an
       access in the first cycle after the reset)
     - passes
   * - E4
     - The far end's first flit after a retrain and the sideband report of its
       end arrive in either order, so a one-off resynchronization header could
       be read as an ordinary limit or be lost.
     - serious
     - No separate resynchronization. The cumulative limit and the
       transmission-count gaps restore credits, and the retrain end only
       starts a replay.
     - ``test=retrain`` on each hop and on both, with the first flit before
       and after the sideband report, and the message model (``make model``)
     - bench passes, model recorded as passing (Protocol models, Section 2)
   * - E5
     - A far receiver that frees nothing for a failed flit loses a credit per
       error, so after 15 errors the reserve blocks all new flits, and with no
       errors the reserve leaves 15 credits and 8.53 cycles per flit at the far
       end's full 112-cycle share.
     - serious
     - None beyond the requirement's definition, which the reserve follows.
       The plan states both limits (Plan, Section 3, item 8).
     - ECO revision's testbench: ``test=workload`` with the reserve bit
       clear, and ``test=reserve``, which measures the rate with the bit set
       and drives a far end that frees nothing for failed flits
     - passes: 8.0 cycles per flit with the bit clear, 8.533 with it set,
       new flits held back after 15 errors while replays still get the last
       credit, and the stall shown with the bit clear
   * - E6
     - After a lost nak, discarded flits return credits at once and the sender
       keeps sending, so its 33rd new flit overwrites the failed flit's replay
       entry.
     - minor
     - A new flit is granted only while fewer than 32 are unacknowledged.
     - ``test=lost`` with the longest replay timeout (``TIMEOUT`` 255, 4096
       cycles)
     - passes
   * - E7
     - When every outstanding credit of a hop is lost in the channel (16
       transmissions corrupted, or lost in a retrain), the credits come back
       only through the gap that the next good sequenced transmission
       reveals, and the sender has no credit left to send one, so the hop
       stalls for good. Found by the testbench's random runs.
     - serious
     - Credit-only flits carry the sender's transmission count, and a good
       one frees the gap up to it at once. The idle refresh and the retrain
       end send one without a credit, and the replay timer resends the lost
       flits (Interface specification, Section 4.1). This changes the
       architecture plan's protocol decisions, and the Murphi message model
       had to be rerun with it (Protocol models, Section 3.1).
     - ``test=lost`` (an outage longer than the credit window in each
       direction of each hop), ``test=retrain`` (a hop that loses every flit
       in flight before its retrain), the loss windows of ``test=mixed``, and
       the message model (``make model``)
     - bench passes, message model recorded as passing (Protocol models,
       Section 2)
   * - B1
     - About 35,000 cells on 4,800 to 5,600 um2 give a 47% core of 26,900 to
       28,600 um2, whose 4:1 height of 82 to 85 um is under the 86 um that the
       84 um replay macro needs.
     - serious
     - The core keeps at least 86 um, the 4:1 die's remaining width becomes
       pin-escape margin, and utilization over the core stays 47% (Plan,
       Section 7.1).
     - floorplan check in CI (utilization, core height, macros inside the
       core), ``make check-layout``
     - passes (46.99% at the floorplan, core 86.13 um tall)
   * - B2
     - With both replay macros of a band at R0, the far macro's 820 or so nets
       cross the near macro on M6 against about 980 usable tracks.
     - serious
     - The replay pair flanks its band with pins facing it, the regfiles sit
       in the band, 520 to 560 nets cross each column, and M6 has no straps
       over the columns (Plan, Section 7.3).
     - global-route congestion of the trial placement, with M6 use over the
       macro columns recorded in ``runs/`` (runs 02 and 04)
     - no overflow; 516 to 592 of 1,312 M6 tracks used over the columns
   * - B3
     - About 58 mW (1.8 to 2.1 W/mm2) fed from bumps 100 um apart per rail
       gives an estimated static drop of 3.1 to 3.6%, over the 3% limit.
     - serious (estimate)
     - Each rail's bumps on a 50 um grid with ``VSS`` offset 25 um, M6 straps
       outside the macro columns and an M8 and M9 mesh (Plan, Section 8).
     - static IR drop on the trial floorplan and at sign-off
     - passes at sign-off (2.05% on ``VDD``, 1.91% on ``VSS``, run 07),
       after run 04 failed at 3.74% and 4.03% and run 05 gave each regfile
       its own straps
   * - B4
     - With ``scan_en`` held at 1, the flow sees no clock through the clock
       gates and leaves the shift paths of about 3,600 registers without hold
       repair.
     - minor
     - The flow's constraints leave ``scan_en`` free, and the sign-off modes
       set it by case analysis.
     - hold in ``shift`` mode at sign-off
     - passes (0.7 ps at FF, run 07)
   * - B5
     - About 7,300 ``clk_core`` flip-flops at six staging entries need six
       chains of about 1,200 when only eight scan ports exist.
     - minor
     - Twelve scan ports, ten of their chains on ``clk_core`` (Plan,
       Section 10).
     - scan shift simulation through every chain, ``make scan-shift``
     - passes (12 chains of 821, 822, 87 and 135 flip-flops)

2. Second review of the plan
============================

A second review read the plan against the requirements and worked the cases
below through it, without running anything. Each case held for the plan as
written. Each is now covered by a directed test on the design as it stands,
and the table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 26 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - R1
     - An idle optical hop spends all 16 credits on flits lost before a
       retrain starts. The far receiver frees nothing, and every replay needs
       a credit, so the hop waits for good.
     - serious
     - Already handled by the change of E7: credit-only flits carry the
       transmission count and free the gap, and the retrain end and the idle
       refresh send one without a credit.
     - ``test=retrain``: an idle hop with 16 credits loses exactly 16
       transmissions, then retrains, on each hop; all 32 flits arrive once
       and in order
     - passes
   * - R2
     - With the receive buffer full, a credit-only flit whose type is damaged
       to payload is written over the oldest held flit before its CRC fails,
       and the damaged flit is forwarded with a new CRC.
     - serious
     - Already handled: no beat is written while all 16 slots are held,
       whatever the unchecked header shows (Interface specification,
       Section 4.3).
     - ``test=crc``: with 16 flits held (read from ``STATUS``), a credit-only
       flit's type is rewritten to payload, on each side
     - passes
   * - R3
     - Every credit-only flit that returns the host's 16 credits is lost
       while the host hop fails. Neither end has anything left to send after
       the retrain, so both wait for good.
     - serious
     - Already handled: the retrain end and the idle refresh each send the
       current ack and limit in a credit-only flit (Interface specification,
       Section 4.5).
     - ``test=lost``: every credit return toward a far end with no credits
       is lost for 700 cycles, idle refreshes included, then the hop
       retrains; credits and acks must be back within 62 cycles of the
       retrain end
     - passes (61 cycles on each side)
   * - R4
     - The credit limit rode only in the trailer, so an idle credit return
       left in beat 7, 13 cycles after the read, while the measurement
       stopped at beat 0 and printed 6.
     - serious
     - The header carries the limit too, filled as beat 0 passes the mux,
       and the measurement counts to the first beat whose limit field holds
       the credit (Interface specification, Sections 3 and 5.5).
     - ``test=latency``, eight idle returns on each side; the run printed 13
       cycles on the revision before the change
     - passes (6 cycles)
   * - R5
     - After a core reset, a flit sent before the far end's restart arrives
       after ``LINK_INIT_DONE`` and frees credits for a transmission-count gap
       that was never spent, so the host can overrun the buffer.
     - serious
     - The link manager answers only once the channel holds no flit from
       before the far end's reset (Interface specification, Section 4.6). The
       adapter cannot tell such a flit from a new one, so the rule binds the
       link manager, and the testbench checks every applied limit against
       the sender's spent count.
     - ``test=reset_core`` with a 45-cycle channel and flits in flight, and
       the far ends' standing check that no applied limit exceeds 16
       credits
     - passes; a link manager planted to answer before the drain made the
       check fire
   * - R6
     - A core reset shorter than a ``clk_sb`` period cleared the core side of
       a sideband FIFO only, so ``LINK_INIT_REQ`` could be lost or old
       messages sent again. The specification had asked for a reset of four
       ``clk_sb`` periods at least.
     - serious
     - The core side holds a reset request until the sideband side answers
       from reset, so a reset of any length resets both sides (Interface
       specification, Section 6). The minimum width is dropped.
     - ``test=reset_core``: six three-cycle resets at successive phases of
       ``clk_sb`` and two one-cycle resets, each followed by exactly one
       ``LINK_INIT_REQ`` and one ``PEER_STATE`` per side; the FIFO of the
       revision before the change failed it
     - passes

3. Review of the later changes
==============================

The changes of E7, R4 and R6 were reviewed in the same way, from the
requirements, the plan and the Interface specification alone, without
running anything. The table gives each case that was shown and what became of
it. Cases L2, L3, L4 and L9 were then fixed or shown by tests, each test seen
to fail on the RTL before its change (the record of these tests is
``tests/faults/sideband_cases.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 26 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - L1
     - A ``LINK_INIT_REQ`` decided while the core side of its FIFO is still
       in reset could be written into a side that drops it, leaving both
       hops in init.
     - serious
     - None needed in the design: the FIFO shows no room while its core side
       is in reset, and the request stays pending. The specification now says
       so (Section 4.7).
     - ``test=reset_core``, one-cycle and three-cycle resets, exactly one
       request per side
     - passes
   * - L2
     - A pointer cleared by a reset and the reset indication cross through
       separate synchronizers. If the pointer arrives a cycle first, the
       other side reads an old message.
     - serious
     - Each side clears its pointers only while the other side is known to
       be held (Interface specification, Section 6).
     - the bench's synchronizer model resolves a changed bit one edge late
       at random (``+sync_late``); ``make bench-sync-late`` runs every reset
       test and the sideband test with it, and ``make
       bench-sync-late-fault`` shows that it catches a side that clears its
       pointers early, which the plain model does not
     - passes
   * - L3
     - ``LINK_INIT_DONE`` is not tied to a request. A sideband or core reset
       during an initialization can let an answer to an older request bring
       the hop up before the link manager restarts the far end for the newer
       one, and the far end's restart then loses flits and frees credits
       never spent.
     - serious
     - ``LINK_INIT_REQ`` carries a request number, kept on ``clk_sb`` so
       that a core reset does not restart it, which ``LINK_INIT_DONE`` must
       echo; any other answer is discarded at the port. After a sideband
       reset the link manager answers only later requests (Interface
       specification, Section 4.7). The message model checks both resets
       during an initialization (Protocol models).
     - ``test=reset_core``: old answers before and after the new request
       leaves, and long resets with answers waiting; ``test=reset_sb``:
       sideband reset during an initialization
     - passes
   * - L4
     - A second core reset that comes while the answer to the first is still
       seen does not reach the sideband side again, so a message accepted
       between the two resets is delivered rather than lost.
     - minor
     - The core side holds its request for at least 32 cycles out of reset
       and drops it on the answer, which by then reflects the new request
       (Section 6.2). The plain version, which deadlocks at power-on, is
       kept as a planted fault.
     - ``test=reset_core``: double core resets with a message taken between
       them; ``test=reset_sb``: power-on with the pins 0 to 15 ns apart
       both ways; ``make bench-reset-fault``
     - passes
   * - L5
     - The sideband ports stay ready for two to three ``clk_sb`` edges into a
       core reset, and a message accepted then is lost.
     - minor
     - The specification stated the gap at first. The third review showed
       it breaks the requirement, and M1 closes it.
     - ``test=reset_core`` compares the ports with the reference model
     - closed by M1
   * - L6
     - After a core reset during the other hop's retrain, the link manager
       kept the last ``PEER_STATE`` it had, which still said retraining.
     - minor
     - ``PEER_STATE`` follows every sideband FIFO reset, a core reset
       included (Section 4.7).
     - ``test=reset_core``
     - passes
   * - L7
     - The header's limit during the other hop's retrain was not specified,
       so the trailer's copy could read older than the header's.
     - minor
     - Both copies come from the status limit, which is frozen (Section 4.1).
     - every run: each far end checks that the header's limit is never ahead
       of the trailer's
     - passes
   * - L8
     - At six staging entries, a single flit's credit leaves at r + 7,
       because its own ack flit is already on its way.
     - minor
     - The idle case is defined (Section 5.5), and the plan's share table is
       corrected to 13 cycles and a margin of 3 at six entries (Plan,
       Section 5.4).
     - ``test=latency`` counts only returns with the transmitter idle from
       the read on
     - passes
   * - L9
     - A failed credit-only flit on an idle hop sets ``awaiting``, so a
       payload flit that fails next raises no nak, and recovery waits for the
       replay timeout (512 cycles after reset).
     - minor
     - ``awaiting`` set by a failed flit is unconfirmed until the next good
       flit, which clears it when it shows no transmission-count gap
       (Section 4.3).
     - ``test=crc``: a failed credit-only flit, then a failed payload flit,
       on each idle hop; nak after 13 cycles, recovery after 118 (512
       before)
     - passes

4. Review of the closure changes
================================

The items of the Plan, Section 14, not reviewed before (the frees computed
at the receiver's verdict, the later replay timing, the idle credit-only
flit, the ``CTRL`` layout and the credit-limit stages), the ECO revision's
reserve, and the changes of L3, L4, L9 and the registered sideband outputs
were reviewed in the same way, from the requirements, the plan and the
Interface specification alone, without running anything. The review found
two serious and six minor cases, listed below. It found no lost,
duplicated, leaked or invented flit or credit and no stall in the items
reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 26 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - M1
     - The inbound sideband ports stayed ready for two or three ``clk_sb``
       edges after the core domain entered reset, and again between two
       core resets, so a message taken then was lost while the logic behind
       the port was in reset.
     - serious
     - The core domain enters reset 32 edges after its pin is sampled low,
       and the sideband reset request rises from the pin register, so both
       sideband sides are held before the core logic is reset (Interface
       specification, Section 6). This replaces the stated gap of L5.
     - a standing check of every core reset in every run;
       ``test=reset_core`` holds messages on both inbound ports across 64
       core resets
     - passes
   * - M2
     - The AXI4-Lite port took a transfer one ``clk_cfg`` cycle before the
       core domain entered reset, performed on counters in reset.
     - serious
     - A ``clk_cfg`` cycle counts as in reset when the core domain is in
       reset at its end or at either of the next two ``clk_core`` edges
       (Section 7.1).
     - ``test=registers``: reads and writes held across six core resets at
       both ``clk_cfg`` phases, and the first access after each reset
     - passes
   * - M3
     - A failed replayed duplicate confirmed ``awaiting``, so a later failed
       new flit raised no nak and waited for the replay timeout.
     - minor
     - A good duplicate also clears ``awaiting`` (Section 4.3); at worst one
       needless replay follows.
     - ``test=crc``: two acks lost, the first duplicate damaged, then the
       next new flit; nak after 13 cycles, recovery after 118 (512 before)
     - passes
   * - M4
     - The idle credit return was said to leave in a header by ``c0 + 16``,
       but at six staging entries it rides the ack's credit-only flit's
       trailer at ``c0 + 13``; the plan's four-entry row was one cycle
       late.
     - minor
     - Specification Section 5.5 and the plan's share table corrected.
     - ``test=latency`` at six entries
     - passes
   * - M5
     - The outbound sideband latency was stated as exact, but a
       late-resolving synchronizer adds an edge.
     - minor
     - The third or fourth ``clk_sb`` edge (Section 4.7).
     - ``sideband_report_edges``: 3, and 4 with late synchronizers
     - passes
   * - M6
     - The request number after a request taken at a reset's first edge was
       ambiguous.
     - minor
     - Stated as built: the request has left but is not live (Section 4.7).
     - none: both readings bring no hop up on a stale answer
     - specified
   * - M7
     - The replay buffer's write cycle was unstated, so a replay read
       meeting a write could not be ruled out (suspected, not shown).
     - minor
     - Beat k is written at the end of ``g + k`` and the next grant holds
       no earlier than ``g + 8``, so a read never meets a write (Section
       5.2).
     - an assertion in every run, seen to fire on a planted grant two
       cycles early
     - passes
   * - M8
     - A ``TIMEOUT`` below the ack round trip replays every isolated flit.
     - minor
     - The lower bound is stated beside ``CTRL`` (Section 7.2).
     - none: nothing is lost
     - specified

The review did not read the RTL, the testbench or the models, and did not
work the retrain rules, the counter and clear collisions, scan, clocks, the
power grid or the floorplan case by case. It noted one hazard without
showing it: after a core reset, the far end's drain in the adapter-to-far-end
direction rested on the first request leaving late enough, which holds for
the testbench's channel. The specification now states the link manager's
duty for that direction (Section 4.6).

5. Review of the 1.2 GHz grade
==============================

The plan of the grade ``rta_1200`` (Plan, Section 16) and its sentences in
the Interface specification, Sections 2.1 and 6.2, were reviewed against the
requirements, the plan and the specification alone, at ``clk_core``
833.33 ps, ``clk_cfg`` 1666.66 ps and ``clk_sb`` 5 ns, without reading the
RTL, scripts or run records. The grade changes no architecture: no stage, no
restructured loop and no new floorplan. The review found no serious case and
the seven minor cases below. None changes what a port does at 200 MHz on
``clk_sb``.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - G1
     - The plan gave every reset a pin register and two stages, so the
       core domain would be in reset from e3, and a sideband message taken
       15 ns after the request rose would reach logic 13.3 ns into its
       reset. The specification and the RTL have 31 stages (e32).
     - minor
     - Plan, Section 4.2 and the unit table, corrected to 31 stages for
       ``clk_core``.
     - ``test=reset_core`` (M1) at both grades
     - specified
   * - G2
     - The handshake's round trip counted clock edges but not the two
       crossings of request and answer, each bounded to one ``clk_core``
       period. With them the longest ``clk_sb`` period is 6.1 ns in release
       1.0 (6.5 stated) and 5.4 ns in the grade (5.8 stated), and the margin
       at 200 MHz 4.5 and 1.7 ns.
     - minor
     - Specification, Section 6.2, the plan's Section 16.1 and the
       integration notes restated with the crossings.
     - none: the testbench runs ``clk_sb`` at 200 MHz only
     - specified
   * - G3
     - The plan said the grade's flip-flops stay LVT as in release 1.0,
       while run 12's loop starts at an RVT flip-flop.
     - minor
     - Plan, Section 16.4: synthesis maps most flip-flops to RVT and repair
       may swap them.
     - the flow's flavour count at each stage
     - specified
   * - G4
     - The budget table was said to be read with 30 ps of uncertainty,
       which would leave the ``clk_cfg`` row 20 ps optimistic.
     - minor
     - The table was read with the sign-off constraints, 50 ps on
       ``clk_cfg``; Section 16.3 now says so.
     - ``flow/path_classes.tcl`` on run 12
     - specified
   * - G5
     - The replay read's budget left out the capture setup and the
       reconvergence credit, so its terms did not give run 12's slack.
     - minor
     - Section 16.3 lists them (19.0 and 15.6 ps); the logic must give up
       64 ps, as stated.
     - ``flow/path_classes.tcl`` on run 12
     - specified
   * - G6
     - The plan's shift time was for a chain of 750, while the chains hold
       821 to 827 flip-flops.
     - minor
     - Section 10 corrected to 822 flip-flops and 8.22 us.
     - ``make scan-shift``
     - specified
   * - G7
     - The grade's port register skew limit and staging read budget were
       not given.
     - minor
     - Section 16.3 gives 41.7 and 83.3 ps, and 563.5 ps.
     - sign-off's clocks check; ``flow/path_classes.tcl``
     - specified

The review worked through and found consistent at the grade: the budget
table and the loop's budget of 743.7 ps, the port budgets, 307.2 Gb/s at
8 cycles per flit, the credit loop of 128 cycles, the 6-cycle credit return,
the reserve rate of 128 / 15 cycles, the register port's window around a
core reset, the pointer crossings, the power and drop estimates, and the
32-cycle request hold against the round trip. It noted for the integration
notes that the far end's 112 cycles of the credit loop are 93.3 ns at 1.2 GHz
against 105.4 ns in release 1.0. It left out the synchronous paths between
``clk_cfg`` and ``clk_core``, the macro write paths and the clock-gating
checks, which the plan gives no figures for, and synchronizer MTBF.

6. Review of the spare cells and the metal-only ECO
===================================================

The spare plan and the metal-only method (Plan, Section 17) were reviewed
against the requirements, the plan and the Interface specification, apart
from their design, and the spare placement and the first metal-only ECO of
run 21 were read to work the cases with numbers. The cases
were the reserve's cells on the nearest spares with the loop budget at
941.18 ps, the RESERVE flip-flop's clock, reset and scan in metal only, hold
at FF on the rewired nets, a second change of the same size in another unit,
and a cluster against the local routing congestion. The review found one
serious case and four minor ones, listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - S1
     - A second change shaped like the reserve's loop share (16 XNOR2x2,
       4 AND4x2, AO33x2, AOI21x1, INVx2, 2 INVx1) at a receiver, the
       coordinator or a limit stage. A general cluster held 2 XNOR2x2 and
       1 AND4x2, so the change took spares from five other clusters, up to
       130.6 um away at ``u_rx_opt``. A 27 fF operand net at a launch
       register costs about 200 ps, against +34.6 ps on the receiver's
       worst path.
     - serious
     - Each general cluster holds the loop share's compare in SLVT (16
       XNOR2x2, 4 AND4x2, 1 AO33x2), 2.7 um2 a cluster.
     - layout target check, a reserve-sized change at every cluster within
       20 um: failed on the first plan (83.4 um at ``coord``), passes at
       16.2 um
     - fixed
   * - S2
     - The loop clusters' register centres fall inside the receive buffer
       blocks, since each arbiter's registers lie on both sides of its
       band's regfiles. The spares stand west of ``u_rxbuf_h2o``, and the
       eight ``spent_next`` operand nets grew from about 6 um to 44 to
       49 um over the block, 179.4 ps from clock to output. The loop still
       met 941.18 ps by +63.3 ps, and the plan's "a few micrometres" was
       wrong.
     - minor
     - None in the base, whose arbiter registers straddle the regfiles by
       the floorplan of release 1.0. The plan now gives the distances and
       the loop's slack.
     - ``flow/path_classes.tcl`` on the ECO's sign-off run
     - specified
   * - S3
     - The nearest-spare mapping ignored clusters and flavours. The window
       gate and two inverters went to the receiver's LVT cluster, 31.2 um
       from their place, and the worst ECO path ran through them. The
       ``reserve`` net from the register cluster to the arbiter is driven by
       an RVT INVx1 over about 51 um (+151.0 ps at 941.18 ps).
     - minor
     - The edit names a home cluster for each cell, and the mapping takes
       spares there first. The long net keeps its INVx1, with 113 ps of
       slack in the flow's timing.
     - ``eco_spares.csv`` of each ECO build; the ECO's sign-off slack
     - fixed
   * - S4
     - Section 10 counted 41 ``clk_core`` spare flip-flops against 43,
       Section 17.4 pointed to a Section 17.7 that did not exist, the
       plan gave no timing of the metal-only ECO, and the ECO's scan shift
       and four-state runs were older than the spares.
     - minor
     - Counts corrected, Section 17.7 added with the sign-off figures, and
       the ECO's own checks rerun by ``make signoff``.
     - ``make signoff`` (run 22)
     - fixed
   * - S5
     - The keep-out along the core's edges was applied to the north, west
       and east edges only, in the placement and in the check. No spare
       stood in the south band.
     - minor
     - Both apply it to all four edges.
     - planted fault ``spare_in_pin_band``
     - fixed

The review worked through and found consistent: the counts of each mix
(453 spares, 47 flip-flops and 63 tie cells on the first plan), the area,
leakage and clock pin power, the RESERVE flip-flop on a ``clk_cfg`` leaf and
in the ``clk_cfg`` chain after a ``CTRL.TIMEOUT`` flip-flop with its reset
through a spare AND2x2 (hold +53.8 ps on D and +21.0 ps on the scan input at
FF), hold of at least +38.0 ps at FF on every rewired path, a host-side
reserve on the ``arb_host`` and register clusters within 12.6 um (about
+80 ps at 941.18 ps and +62 ps at 833.33 ps, estimates), and the clusters
against the global route's congestion report, where none of its 34
markers falls in a cluster. It did not check timing with the sign-off
command's extraction, drop and power with the spares, DRC and LVS of the
ECO, or the grade's layout target check with spares. No second change was
routed or timed.

After the review, run 24 made the host-side reserve that the review worked
on paper as a trial on the routed ECO, in metal only, and routed and timed
it (Plan, Section 17.7). It took 43 spares from ``arb_host``, ``regs`` and,
for one INVx1 that ``regs`` no longer had, ``coord``. The host loop met by
+111.4 ps in the flow's timer at 941.18 ps, against the review's estimate of
about +80 ps. No change was made at a general cluster, which the layout
target check's mapping alone still covers (S1).

7. Review of the area and power recovery
========================================

The recovery of release 1.3 (Plan, Section 18) was reviewed against the
requirements and the plan, apart from its design. The cases were the
recovery's goals in every level, hold at SS, TT and FF with the lower repair
margins and the macros clocked early, the scan reorder against the chains'
rules and the spare flip-flops, the power recovery pass against the margins
kept for later changes, and the metal-only ECO made again on the recovered
base. The review found two serious cases and four minor ones, listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - P1
     - The power recovery pass after global route may give the cells of a
       credit loop a higher threshold until the loop has 30 ps left in the
       flow. The grade's optical loop, +104.8 ps in release 1.2, would then
       sign off at about +35 to +49 ps, under the 50 ps kept for later
       changes, and the base's loops under the 60 ps of the plan's
       Section 12.
     - serious
     - ``make path-classes`` now fails on any level whose credit loops sign
       off under 60 ps, reserve compare under 50 ps or worst ``clk_core``
       path under 20 ps, and it rejects the base's layout read at the
       grade's period. In the grade the pass changed nothing, since its
       worst path was under the pass's margin.
     - ``make path-classes`` on run 26: credit loops +124.3 and +135.4 ps in the base, +87.3 and +135.4 ps in the ECO, +131.7, +121.7 ps in the grade
     - fixed
   * - P2
     - The pass runs on the base, which holds none of the ECO's gates, and
       may slow the window and ``spent_next`` logic that the ECO's reserve
       compare later runs through. With one more spare stage of about
       32 ps the compare could end under 20 ps.
     - serious
     - The ECO was made again on the recovered base before its sign-off,
       and the reserve compare is one of the classes that
       ``make path-classes`` holds.
     - the ECO's sign-off and ``make path-classes`` on run 26: reserve compare +87.3 ps in the ECO and +195.5 ps in the grade, at sign-off
     - fixed
   * - P3
     - The last hold repair keeps 5 ps, set from one path that sign-off read
       3.7 ps worse than the flow. A path whose offset is 5 ps or more signs
       off at 0 or below, and release 1.2's 14 to 16 ps of hold hid the
       spread of these offsets.
     - minor
     - None before sign-off. Sign-off reads hold at SS, TT and FF on every
       level, and a miss would raise the margin.
     - sign-off hold on run 26: hold +8.8 ps at FF, +25.0 at SS and +15.8 ps at TT in the base and the ECO, +8.2 at FF in the grade
     - specified
   * - P4
     - From trial C to trial D the macro input buffers fell by 507 but all
       hold buffers by 256 only, so the early macro clock moved other leaves
       (link input buffers rose from 681 to 826). The port registers'
       offset from the mean arrival was not measured on the trials.
     - minor
     - The plan gives the classes of trial D. The port register window is
       read by sign-off's clock check and by the flow's port report.
     - sign-off clock check on run 26: port registers 15.8 ps from the mean in the base (12.0 ps in release 1.2) and 16.0 ps in the grade (15.5 ps)
     - specified
   * - P5
     - Leakage at SS and the SLVT share have no bound. Trial D raised the
       base's leakage at SS by 10%, and the TT power bound cannot see it.
     - minor
     - The census gives leakage at SS for every level, and the plan and
       README list it beside release 1.2's. No bound was added, because the
       grade's layout exceeds its release 1.2 figure (469.0 uW against 458.6 uW at SS).
       The cause in the grade, scan enable paths that only the flow times,
       and trials on it are in the plan's Section 18.6 (run 29).
     - ``layout_census.py`` on runs 26 and 29
     - open
   * - P6
     - Once release 1.3 lands, main no longer rebuilds release 1.2's base,
       so an ECO of release 1.2 cannot be drawn from main on a base at the
       fab.
     - minor
     - Release 1.3 is a new base for every layer, as the plan's Section 18
       states. Releases 1.0 to 1.2 build from their own commits (README),
       and ``make release-check`` holds main to release 1.3's digests.
     - ``make release-check`` on a rebuild of release 1.3
     - specified

8. Checked without a fault
==========================

The link, AXI4-Lite and sideband port budgets, the one-cycle credit loop (about
15 gate levels), the macro read paths, the 6-cycle credit return, the pin
counts per edge and the size of the ECO were worked through and found
consistent. The 6-cycle credit return was found wrong by the second review
(R4), because it was counted to a beat that did not hold the credit.

The third review worked through and found consistent: each sequenced
transmission freed exactly once, by keeping, discarding or the gap, failed
credit-only flits included; the far limit never decreasing and the header's
copy never newer than the trailer's; the busy-transmitter return by r + 11
(r + 12 with a replay pending); the replayed flit's beats consecutive with
the next grant at g + 9; the idle refresh's recovery of lost credit-only
flits, limits and all 16 credits; buffer occupancy within the outstanding
credits across a retrain freeze; the ``CTRL`` fields and the reserve's
limits and rate; the 32-cycle request hold against the 22.8 ns round trip;
and the rejection of stale ``LINK_INIT_DONE`` answers after a core reset.

The review of the recovery checked and found consistent: the cell and hold
buffer tables of the plan's Sections 17 and 18, which add up to the routed
counts; the scan reorder, which keeps each chain's flip-flops, head and tail,
so that the chain lengths, the scan ports, the synchronizer rule, the spare
flip-flops and the RESERVE spare's leaf and chain stay as stitched; and the
static drop, which falls with the lower power.
