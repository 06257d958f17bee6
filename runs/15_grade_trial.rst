=========================================================
Run 15: trial of the 1.2 GHz grade and release 1.0 rebuilt
=========================================================

1. Release 1.0 rebuilt
======================

The grade shares release 1.0's constraints and flow scripts. They now read
``SPEED_GRADE``, which selects the grade's periods and settings, and keep
release 1.0's values where it is unset. ``flow/8_cts.tcl`` and the synthesis
script changed as well (Section 3). Each change altered the inputs of every
stage of both revisions, so ``make all`` rebuilt them from synthesis, twice:
at commit 3c13709 and again at eb96910. Both rebuilds gave the same files,
byte for byte, as the build of release 1.0, which ``make release-check``
compares with the digests in ``tests/cases/release_1.0.sha256``::

   PASS  build/flow/1_synth.v as released
   PASS  build/flow/7_place.def as released
   PASS  build/flow/11_finish.def as released
   PASS  build/flow/11_finish.v as released
   PASS  build/eco/1_synth.v as released
   PASS  build/eco/rtl_synth/1_synth.v as released
   PASS  build/eco/flow/eco.def as released

The check was seen to reject a copy of the base netlist with one added line
(``make release-check-fault``). A rebuild of both revisions takes about
5 minutes on 8 threads.

2. First layout of the grade
============================

The ECO revision's sources were synthesized at 833.33 ps with LVT and RVT,
as release 1.0 is, and laid out on the release floorplan with the release
settings. The figures of each stage are listed below, in the flow's own
timer at SS with OCV, uncertainty, scan flip-flops and clock gates in.

==================  ========  =======  =======  ========  ==========  =====
Stage               WNS ps    TNS ps   Hold ps  Cells     Area um2    SLVT
==================  ========  =======  =======  ========  ==========  =====
synthesis           met, 4    0                 31,445
placement           +5.3      0        +4.6     36,221    6,139.6     10.9%
clock tree          +22.1     0        +9.9     41,951    6,659.5     14.0%
global route        +19.8     0        +19.6    45,653    6,955.5     11.9%
detailed route      +35.2     0        +16.2    46,256    7,006.2     11.7%
==================  ========  =======  =======  ========  ==========  =====

Placement met the clock with 5.3 ps to spare on its first try, so the layout
was routed without a change, and it routed with no violation. The sign-off command
was started on it and stopped after its lock, design, size, structure,
placement, LVS, equivalence and grid checks had passed, because the
netlist was then changed for the reason below. ``flow/path_classes.tcl`` on
that run's extraction put the worst setup path at +38.5 ps, from
``u_tx_opt``'s upper replay macro to the CRC share.

The layout target check failed one target::

   FAIL  utilization at floorplan 47%     47.68% (cells 5134.8 + macros 7865.1 um2 over 27264.3 um2), settings 0.47

Synthesized for 833.33 ps from LVT and RVT alone, the netlist took 74 um2
more than the ECO revision's RTL at 941.18 ps. Synthesis had rebuilt the CRC
shares with 1,473 more XOR2 cells and 643 fewer full adders, and upsized
more of the netlist.

3. Synthesis of the grade
=========================

Synthesis of the same RTL was tried with the settings below. Area is
synthesis's own figure, macros included.

===================================  ========  ============  ===========
Synthesis                            Cells     Area um2      At floorplan
===================================  ========  ============  ===========
LVT and RVT, medium effort           31,445    12,840.1      47.68%
LVT and RVT, high effort             31,048    12,820.2
LVT, RVT and SLVT, medium effort     31,112    12,796.1
LVT, RVT and SLVT, high effort       30,905    12,785.3      47.48%
===================================  ========  ============  ===========

With SLVT, synthesis meets the clock on the CRC and grant paths with faster
cells in place of larger logic, at 948 SLVT cells. The higher effort saves a
little more and takes 40 s in place of 10. The grade's settings
(``flow/settings_1200.tcl``) now take both, and release 1.0's synthesis
keeps LVT, RVT and the medium effort. 47.48% is inside the check's band of
47% +/- 0.5% by 0.02%, a thin margin that any growth of the grade's RTL will
use up.

The new netlist stopped the flow at the clock tree::

   Error: 8_cts.tcl, 67 invalid command name "NULL": a call before this one found nothing

Placement's repair had replaced the buffer that the scan stitch puts ahead
of ``scan_out[2]`` with one of its own, and the clock tree stage found the
buffer by its name. It now takes the port's driver and requires a buffer
there. The grade's second layout is run 16.

The tool log lines are kept in ``tools/excerpts/15_16_grade.txt``.
