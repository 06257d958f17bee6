=====================================
Run 07: whole sign-off of the base
=====================================

1. Result
=========

The whole sign-off command was run on the layout of run 06, built by
``make finish gds views``, from the RTL frozen at commit e91f6e6 and the
flow of commit 7c9254b. It ended with the verdict below, and its figures are
recorded in ``runs/signoff.csv``::

  PASS  ir           2 of 2 items passed, 875 s
  PASS  slack        36 of 36 items passed, 299 s
  PASS  clocks       22 of 22 items passed, 1297 s
  PASS  routing      6 of 6 items passed, 601 s
  SIGNOFF PASS rta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout before it: the scan shift
through all twelve chains, the four-state run of the RTL and the final
netlist, and the floorplan and scan target check.

2. Figures
==========

The main figures are listed below. Timing, power and drop on paths through
the SRAMs rest on their typical-only views and are estimates.

================================  ==================  ===================
Figure                            Result              Limit
================================  ==================  ===================
Setup, func, SS                   +46.9 ps            >= 0
Setup, shift, SS                  +312.3 ps           >= 0
Hold, worst (FF, both modes)      +0.7 ps             >= 0
Port registers from the mean      10.4 ps (clk_core)  47 ps
Clock skew, clk_core              25.5 ps
Clock slew at TT                  33.7 ps             60 ps
Static drop VDD / VSS             2.05% / 1.91%       3%
Power on the workload, TT         121.8 mW
Placed cells                      41,268
Router and DRC markers            0 and 0             0
================================  ==================  ===================

3. Not checked
==============

ASAP7 has no antenna rules and no LVS deck, so LVS traced the GDS's metal and
vias to the cells' pins and took the SRAMs as their LEF pins. Three mutants
survive (29 of 30 and 18 of 20 caught), each judged unable to change a port:
a read-ahead term that the read-ahead count never needs, the reset of the low
replay macro's access register, and one bit of a reset value that every flit
reloads before use. The hold margin at FF is under 1 ps.
