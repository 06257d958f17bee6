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
     - ECO revision's testbench: the workload with the reserve bit clear, a
       run with it set that measures the rate, and a far end that frees
       nothing for failed flits
     - planned, runs not yet defined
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

2. Checked without a fault
==========================

The link, AXI4-Lite and sideband port budgets, the one-cycle credit loop (about
15 gate levels), the macro read paths, the 6-cycle credit return, the pin
counts per edge and the size of the ECO were worked through and found
consistent. The 6-cycle credit return is measured by ``test=latency``, which
passes.

3. Not yet reviewed
===================

The changes listed in the Plan, Section 14, were made after this review. They
alter the transmitter's timing for replayed flits, the place where frees are
computed and the meaning of a credit-only flit's header (E7), and they have
not yet had the same review.
