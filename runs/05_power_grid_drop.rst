===================================
Run 05: static drop at the regfiles
===================================

1. Purpose
==========

The whole sign-off of run 04 failed the static drop on both nets at the
receive buffers' regfiles, against the limit of 3%. This run finds where the
resistance lies in sign-off's own solution and strengthens the grid there. The
netlist, the constraints, the bumps and the macros' power figures are those of
run 04, and the outline did not move, so the feed points in
``signoff/rta.toml`` still equal those that the finish stage writes.

2. Where the drop was
=====================

Each regfile is 8.36 um wide and 33.6 um tall, with VDD and VSS pins on M4
across its full width every 0.768 um. It draws 7.9 mW in sign-off's power
(5.9 mW from its Liberty view and 2.0 mW from the limits), about 11.3 mA, and
the four of a band about 45 mA in a block of 16.7 by 67.2 um. The core's M5
straps, one per net every 5.4 um, ran straight over the block, so each regfile
met only one or two M5 straps of a net. The worst regfile on each net was one
with a single strap of that net (``u_rxbuf_o2h.u_bank3`` on VDD,
``u_rxbuf_h2o.u_bank0`` on VSS). In sign-off's current file for
``u_rxbuf_o2h.u_bank3`` the largest currents were these:

* 0.55 mA through each M4 to M5 via of the strap,
* 0.79 mA along the 0.12 um M5 strap,
* 1.96 mA through each two-cut M5 to M6 via, where the strap met the core's
  M6 straps every 5.4 um (about 11 mV at sign-off's 11.8 ohm a cut, by
  calculation),
* 1.26 mA along 2 um of M6 to the nearest M7 strap of the net.

With M7 to M9 and the vias from V6 up made ideal in a scratch analysis, the worst
regfile still dropped 13.7 mV on VDD and 16.8 mV on VSS, about half of the
total. The rest lay in the M8 and M9 mesh, which carries the block's current
some 25 um sideways to the bump columns at x = 62 and 112 um (VDD). The
replay macro at the west end came next on VDD with 23.1 mV (3.30%), because
the nearest VDD bump that meets an M9 strap is 35 um away.

3. Change
=========

The regfile grid, which only joined the macro pins to the core's M5, now has
its own straps over each regfile, and the M8 mesh is doubled. M8 carries no
signals, so this costs no routing. The grid settings are listed below.

==============================  ===================  ====================
Layer                           Run 04               Run 05
==============================  ===================  ====================
M5 over each regfile            0.120 um, 5.4 um     0.216 um, 2.16 um
M6 over each regfile            0.288 um, 5.4 um     0.288 um, 2.7 um
M7 over each regfile            0.544 um, 10.8 um    0.544 um, 5.4 um
M8, everywhere                  1.600 um, 10.8 um    2.000 um, 6.0 um
==============================  ===================  ====================

The candidates were ranked by the layout tool's static analysis with
sign-off's instance power and feed points, on run 04's routed database with
the grid rebuilt. It read higher than sign-off (29.2 and 30.9 mV for run 04,
against 26.2 and 28.2 mV), so its figures below served only to compare.

==================================================  ===========  ===========
Candidate (scratch analysis)                        VDD worst    VSS worst
==================================================  ===========  ===========
run 04 grid                                         29.2 mV      30.9 mV
M5 at 2.16 um over the regfiles                     27.5 mV      29.7 mV
M8 at 5.4 um, 2.0 um wide                           23.4 mV      24.6 mV
both of the above                                   19.9 mV      22.3 mV
M5, M6 and M7 over the regfiles, M8 at 5.4 um       20.9 mV      17.8 mV
==================================================  ===========  ===========

Denser M5 alone did little, because its current still had to reach M7
through the core's sparse M6 and M7. Regfile M6 straps at the core's 5.4 um
pitch (with M7 at 5.4 um) read worse than none, 21.4 and 23.6 mV with the
denser M8, since they cut the core's M6, which had carried current sideways
to M7 straps beyond the block. At 2.7 um they gave the lowest worst of the
two nets.

The first flow run, with M8 2.0 um wide at 5.4 um, left 31 spacing markers on
M8 after detailed routing. The power grid generator had warned of it::

  [WARNING PDN-9521] Spacing (0.7000 um) specified for layer M8 is less than the 1.0000 um that wires of 316.2240 um length need.

The pitch is now 6.0 um, which leaves exactly the 1.0 um wanted. The
scratch analysis read 21.5 and 20.7 mV for this grid, on the new routed
database.

4. Results
==========

The second flow run went through sign-off's placement, macros, grid,
routing, power, ir and slack checks (``--only``, 8 threads, 12.5 minutes).
Its lines for the drop were these::

  drop/VDD: 2.0314 % (at most 3), 14.2 mV at u_tx_host.u_replay_lo.u_macro (26.828, 43.008)
  drop/VSS: 2.1317 % (at most 3), 14.9 mV at _47058_ (213.543, 3.78)

The figures before and after are listed below. Run 04's are from its whole
sign-off run, the others from this run's checks.

====================================  ==================  ==================
Figure                                Run 04              Run 05
====================================  ==================  ==================
Static drop VDD                       26.2 mV, 3.74%      14.2 mV, 2.03%
Static drop VSS                       28.2 mV, 4.03%      14.9 mV, 2.13%
Worst regfile VDD                     26.2 mV             10.3 mV
Worst regfile VSS                     28.2 mV             13.5 mV
Worst replay macro VDD                23.1 mV             14.2 mV
Worst standard cell VDD               17.1 mV             10.5 mV
Worst standard cell VSS               17.4 mV             14.9 mV
Setup, ``func``, SS                   33.6 ps             54.2 ps
Hold, ``func``, FF                    4.3 ps              10.2 ps
Hold, ``shift``, FF                   8.3 ps              10.2 ps
Global route edges over capacity      17 (adjusted), 0    21 (adjusted), 0
Router violations                     0                   4
Cells                                 41,476              41,518
Cell area                             6,594.0 um2         6,619.0 um2
====================================  ==================  ==================

Global routing's tightest spot is still on M6 over the ``u_rxbuf_h2o``
regfile block, at 109% of what detailed routing can fill (111% in run 04).
The drop now passes, so sign-off reports the two ``rta:ir:drop`` rows of
``signoff/pending`` as stale; they are to be removed.

5. Open and not checked
=======================

The ``routing`` check fails on four markers on M6 at the north edge, between
the wires of ``sb_host_in_data[26]`` and ``sb_host_in_data[29]``, which the
router left after 16 rounds::

  rules/Lef58EolKeepOut/M6: 3 ... sb_host_in_data[26] and sb_host_in_data[29] at 181.348 88.192 um ...
  rules/Lef58SpacingEndOfLine/M6: 1 ... sb_host_in_data[26] and sb_host_in_data[29] at 181.348 88.208 um

The grid was not changed near them, 31 um east of the nearest replay macro
and far from the regfiles. The placement changed with the grid, and the
router resolved that corner differently. They are not repaired here.

The whole sign-off was not run, so DRC, LVS, clocks, the electrical checks
and the rest have not been run on this layout. The drop figures rest on the
macros' typical-only views and the limits' per-macro power, and are
estimates. Current density was not judged, since ASAP7 gives no limits.
