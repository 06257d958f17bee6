==================================================
Run 10: rebuilding the layouts on the reviewed RTL
==================================================

1. Change
=========

The RTL changed for the review cases L3, L4 and L9, the registered sideband
outputs, and then M1 to M3 (Design review, Sections 3 and 4). The outline was
fixed at run 08's figures before the rebuild (Plan, Section 7.1), so only the
bands and the macros inside it could move. Two rebuilds failed before run 11
closed. Both are recorded here.

2. First rebuild: sideband changes only
=======================================

The first rebuild took the RTL after L3, L4, L9 and the registered outputs,
without the delayed core reset (commit f0f05a7). Two faults showed.

The ECO patch script stopped on the new base's synthesized netlist::

   Error: eco_reserve_synth.tcl, 15 the window register reaches no gate
   behind u_tx_opt.u_arbiter.granted_credit

Synthesis now fed the replay window into one gate that both arbiter
decisions share, and the script counted a shared gate for the first decision
only. It now counts such a gate behind each decision (commit e3613b1), and the
patch went in at that gate. Both ECO netlists were proved equal to the
patched RTL. The ECO's flow slack was -21.9 ps on the new reserve logic into
``u_tx_opt.u_staging.slot_after``, because the shared gate lies deeper in the
grant cone than run 09's two gates did. That rebuild was not signed off,
since the RTL changed again.

The base's worst setup path in the flow was ``scan_en`` into the scan enables
of the new ``clk_sb`` output registers, under the one-period bound from
``clk_core`` to ``clk_sb``::

   scan_en (input port clocked by clk_core)   792.2  input external delay
   ... six SLVT rebuffer stages ...
   u_sb_host.sb_out_data[14]$_SDFFE_PP0P_/SE  897.3  arrival
                                              14.6   slack (MET)

Both sign-off modes hold ``scan_en`` constant, so the path is never timed
there, but its repair raised the SLVT share from 9.9% to 13.9%. The bound now
leaves out ``scan_en`` to ``clk_sb`` for setup (commit 7f0841d, with its
reason in the constraints).

3. Second rebuild: detailed routing did not close
=================================================

The second rebuild took the RTL with the delayed core reset (commit 2ca2c35,
with the ``scan_en`` exception). Global routing ended with 12 gcell
edges over the adjusted capacity, all with free tracks, as in run 08. The
detailed router did not converge and stopped itself:

==========  ==========
Iteration   Violations
==========  ==========
0           3,946
1           1,628
4           1,040
6           1,097
last        1,737
==========  ==========

::

   Violations left: 789 Metal Spacing on M4, 237 Lef58SpacingEndOfLine on M4,
   216 Lef58EolKeepOut on M4, 157 Short on M4, 128 Corner Spacing on M4, ...
   [WARNING DRT-9910] 1737 violations are left after 4 rounds; this layout
   does not close.

The extraction of the hand-off views then refused the layout (``RCX-0577``,
188 shorts). Of the violations, 1,128 lay at x = 273.7 um and 530 at 257.0 um,
the pin edges of the east regfile block, on M4 against the macros' own supply
pins. A view of M4 and M5 there showed each pin reached by a via to M5 right
at the edge, where run 08's pins were reached by M4 wires running straight
out.

The macros' positions explain it. Each regfile block's middle follows the
band's cell area and was snapped to two sites (0.108 um). Against run 08, the
west block moved 0.432 um, nine M5 tracks, and routed clean. The east block
moved 0.648 um, 13.5 tracks, so its pins stood half an M5 track off their
earlier phase.

=============  ===========  ===========  ===========
Block          Run 08 x     Run 10 x     Shift
=============  ===========  ===========  ===========
west, bank 2   88.344 um    87.912 um    -9 tracks
east, bank 2   264.708 um   265.356 um   +13.5 tracks
=============  ===========  ===========  ===========

The block's middle now snaps to four pairs of sites at run 08's east phase,
0.036 um past an M5 track (commit 9449b2e), which keeps both sites and tracks.
Run 11 placed the east block at 265.140 um and routed with no violation.

4. Figures
==========

The flow's own figures at the finish stage are listed below. Run 11's sign-off
figures are in its own record.

========================  ===============  ===============  ===============
Figure                    First rebuild    Second rebuild   Run 11
========================  ===============  ===============  ===============
Setup, SS (flow)          +14.6 ps         +34.2 ps         +40.2 ps
Hold, FF (flow)           +16.7 ps         +16.9 ps         +17.8 ps
Detailed route            0 violations     1,737            0
Cells                     43,756           45,195           42,951
SLVT share                13.9%            5.5%             5.2%
Hold buffers, global      not kept         4,508            3,760
route repair
========================  ===============  ===============  ===============

The second rebuild's 4,508 hold buffers, against 3,324 in run 08, were placed
mostly in the east band around the same block. They were not studied further,
since run 11, with the block back in phase, needed 3,760.

The tool log lines that this record cites are kept in
``tools/excerpts/10_12_rebuild.txt``.
