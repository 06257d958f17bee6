=====================================
Run 06: north pin spacing and routing
=====================================

1. Cause
========

After the regfile grid of run 05, the detailed route ended with three
markers on M6 at the north edge, all between ``sb_host_in_data[26]`` and
``sb_host_in_data[29]``::

  [WARNING DRT-9910] 3 violations are left after 16 rounds
  violation type: Lef58EolKeepOut
    srcs: net:sb_host_in_data[26] net:sb_host_in_data[29]
    bbox = (181.3310, 88.1920) - (181.3650, 88.1920) on Layer M6

Both pins were M7 shapes 128 nm apart, with an M5 pin between them. Each
drops to M6 at the die edge, and the two M6 landings fell into each other's
end-of-line keep-out. The grid change had only moved the placement, and with
it the place where the pin placer packed the north pins.

2. Fix
======

Destroying the two nets' wires and routing them again in a scratch session
left the same three markers after 20 rounds, so the pins themselves had to
move. The floorplan now keeps the north pins four tracks apart instead of
the pin placer's default of two. The link pins on the west and east edges do
not move, and the pin order table is unchanged but for its first line.

3. Figures
==========

The figures below are from the flow's own reports at detailed route.

=========================  ===============  ===============
Figure                     Run 05           Run 06
=========================  ===============  ===============
Router markers             3                0
Setup at SS (ps)           22.8             27.5
Hold at FF (ps)            11.1             3.2
Placed cells               41,518           41,268
=========================  ===============  ===============

The whole sign-off of this layout is run 07.
