=========================================================
Run 21: spare cells in the base and grade, metal-only ECO
=========================================================

1. Release 1.1 as the start
===========================

``make finish gds`` at commit 5c783e2, before any change, gave the base of
release 1.0 again: 42,584 cells, +40.9 ps of setup and +15.7 ps of hold at
finish in the flow's timer, as in run 15. A clone of release 1.1's commit
bce9d33 synthesized the base and the grade again, and both netlists equal
those that main synthesizes now, byte for byte (sha256 d3bd09ae... for the
base, 0eb8e60b... for the grade). The spares come after synthesis, so no
synthesized netlist of any level changed.

2. First spare plan
===================

The spares are made in the scan stitch stage (``flow/spares.tcl``). The
first plan had 453 spares and 63 tie cells: two loop clusters of 48 SLVT
and RVT spares, a register cluster of 48, five general clusters of 24
with two XNOR2x2 each, and 27 spread points of 7. The base closed at
+34.6 ps setup and +17.9 ps hold at finish with 43,033 cells, and the grade
at +24.8 ps and +14.5 ps with 45,237 cells.

The metal-only ECO mapped the reserve's 41 cells onto spares nearest their
ideal places and routed in 19 s with no violation. The reserve check
reached the grant at +50.8 ps at SS in the flow's timer, against +21.5 ps
for release 1.1's placement ECO. The window gate and two inverters went to
the receiver's LVT cluster, 31.2 um from their place. The sign-off
command's structure, equiv and frozen checks passed on the result
(frozen: 10 of 10 items, with ``base_layers`` and the supply layers held).

The project's equivalence proof of the routed ECO netlist ended with no
answer (exit 2) after 593 s, where release 1.1's took under a minute. The
RESERVE flip-flop now keeps its spare's name (``spare_regs_00_SDFHx1``),
so the proof found no register to pair with ``u_regs.ctrl_reserve``. With
the copy of the netlist that the proof reads taking the register's RTL name
from a map that the ECO script writes (``tools/equiv_names.tcl``), it was
proved in 43 s. A map entry that the netlist lacks stops the proof's
inputs (exit 1, seen on a copy).

3. Review and the revised plan
==============================

The review of the plan (Design review, Section 6) found one serious case:
a change of the reserve's size at a general cluster took spares from five
other clusters, up to 130.6 um away. A new item of the layout target check
maps such a change at every cluster and requires 20 um at most. On the
first plan's placed base it failed::

   FAIL  reserve-sized change at every cluster farthest spare 83.4 um from its
         cluster's registers, reach 20.0 um: limit_h2o: a spare 25.7 um ...;
         coord: a spare 83.4 um ...; rx_host: a spare 30.8 um ...;
         rx_opt: a spare 23.4 um ...

Each general cluster then got the loop share's compare in SLVT (16 XNOR2x2,
4 AND4x2, 1 AO33x2), the keep-out was applied along all four core edges,
and the ECO script maps each cell within the cluster that the edit names
for it. The revised plan has 543 spares and 78 tie cells. The check passes
at 16.2 um on the base and 11.2 um on the grade, and rejects the three
planted spare faults (a missing cluster, a floating input, a spare in the
pin band).

4. Layouts of the revised plan
==============================

Both levels were laid out again from the scan stitch, the base by
``make finish gds`` in 4.6 minutes and the grade by ``make grade``, on
8 threads. The stages are listed below in the flow's own timer at SS, with
the worst hold at either corner.

==============================  ========  =======  =======  ========  ==========  =====
Stage                           WNS ps    TNS ps   Hold ps  Cells     Area um2    SLVT
==============================  ========  =======  =======  ========  ==========  =====
base, placement                 +40.6     0        +6.0     35,046    5,997.1     9.3%
base, clock tree                +4.3      0        +9.5     38,803    6,383.6     8.8%
base, global route              +21.2     0        +20.0    42,260    6,681.9     6.5%
base, detailed route            +39.7     0        +17.6    42,715    6,722.0     6.4%
grade, placement                +2.5      0        +6.0     36,162    6,170.7     12.3%
grade, clock tree               +18.6     0        +9.7     42,678    6,716.3     16.2%
grade, global route             +20.1     0        +20.0    46,676    7,078.8     14.8%
grade, detailed route           +29.6     0        +17.2    47,410    7,138.8     14.6%
ECO, metal only                 +39.4     0        +17.6    42,715    6,722.0     6.4%
==============================  ========  =======  =======  ========  ==========  =====

The cell counts hold the 621 spare and tie cells. Global routing left no
edge short of tracks in either level, and detailed routing and the ECO's
routing ended with no violation. Release 1.1's base had 42,584 cells with
7.3% SLVT and its grade 45,919 with 17.2%. Repair took different paths
around the fixed spares, and both shares fell.

The ECO took 41 spares (``build/eco/flow/eco_spares.csv``), the register
share from ``regs`` and the loop share from ``arb_opt``, up to 17.4 um from
their ideal places for the compare and 52.0 um for the window gate, whose
ideal place lies between the register cluster and the grant. In the flow's
timer at SS the reserve check reaches the grant at +77.5 ps through SLVT
spares alone, and the RESERVE flip-flop's path to the grant has +113.1 ps.
At FF the rewired paths have +58.2 ps of hold or more. The ECO added,
moved and resized no cell and left the fillers in place.

The netlists and layouts of this run are release 1.2's, whose digests
``make release-digests`` wrote into ``tests/cases/release_1.2.sha256`` from
the build of commit dbe9258. The base's and the ECO's synthesized netlists
keep release 1.0's digests.

5. Not checked here
===================

The flow's timer is not the sign-off timer: the figures above are the
flow's, and run 22 gives the sign-off command's. No second change was made
or routed. The spare leakage and clock pin figures of the plan's
Section 17.4 are computed from the Liberty views, not measured.
