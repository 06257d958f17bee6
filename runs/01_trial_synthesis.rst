=================================
Run 01: trial synthesis
=================================

1. Purpose
==========

The trial synthesis measures the standard-cell area that sets the outline, and
the cost of one staging entry, so that the staging setting can be chosen. It
was run at the slow corner (SS, LVT and RVT) with every register kept, on the
RTL of commit 85a0fc5, with the functional constraints.

2. Sideband outputs
===================

The first run at four staging entries missed ``clk_sb`` by 1,440 ps on every
bit of ``sb_host_out_data`` and ``sb_opt_out_data``. The worst path started
at ``u_sb_host.u_fifo_out.storage[2][7]`` on ``clk_core`` and had a required
time of -1,309 ps at the port (the synthesis report lines are kept in
``tools/excerpts/01_sideband_outputs.txt``).

The outbound FIFO drives its ``clk_core`` storage through the read mux straight
to the port. The crossing bound of one core period then also counted the
port's 2.25 ns budget, so the required time was negative. The constraints now
bound these ports at one core period plus the port budget, which keeps the one
period inside the block. A register on ``clk_sb`` between the read mux and the
port would remove the exception and make the port a plain register output.
That is an RTL change and was not made.

3. Figures
==========

The runs are listed below. Slack is the synthesis timing with ideal clocks and
wires by fan-out, before any repair. Cell area is the standard cells' (LEF and
Liberty agree), without the macros.

=================  ========  ==========  ===========  ========  ==========
Run                Staging   Cells       Registers    Area um2  Worst ps
=================  ========  ==========  ===========  ========  ==========
first, older RTL   4         29,098      7,197        4,596.9   -1,451.1
final constraints  4         28,342      7,196        4,549.3   -46.3
six entries        6         29,766      8,264        4,923.1   -27.5
=================  ========  ==========  ===========  ========  ==========

The RTL changed between the first run and the second, so their difference is
not the exception's alone. Both later runs are on the same RTL.

The synthesis estimate of the layout met the clock in both later runs, with
1 ps to spare at four entries and 11 ps at six. The latest path at four entries runs
from ``u_rx_host.crc_running`` to ``u_rx_host.expected_seq``; at six entries
from the beat-mux select in ``u_tx_host.u_output`` to its CRC share.

4. Staging setting
==================

Two more entries cost 1,424 cells and 1,068 registers over both transmitters,
so one entry costs about 356 cells per transmitter, not the 600 of the plan.
Placement with scan and repair at four entries gave 31,504 cells (run 02),
1.11 times the synthesized count. At six entries that ratio gives about 33,100
placed cells before the clock tree and hold repair. No setting in the accepted
range of 2 to 6 reaches 50,000 placed cells, and six comes nearest.

5. Outline
==========

At four entries the core is (4,549.3 + 7,865.1) / 0.47 = 26,413.6 um2. A 4:1
core of that area would be about 81 um tall, under the 86 um that the replay
macros need, so the pin-escape case applies. The figures are listed below.

===========================  ===================
Item                         Value
===========================  ===================
Core                         306.720 x 86.130 um
Die                          353.160 x 88.290 um
West and east margins        23.220 um
North and south margins      1.080 um
Utilization over the core    47.0%
===========================  ===================

At six entries the core would be about 27,210 um2, 315.9 um wide, with margins
of about 18.6 um; the case is the same.

6. Not checked
==============

The netlist was not proved against the RTL in this run, and no gate-level
simulation was run.
