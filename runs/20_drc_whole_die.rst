=========================================================
Run 20: the flow's DRC deck over the whole die
=========================================================

1. Why
======

The sign-off command checks an ASAP7 layout on a fifth of its 10 um windows,
65 of the die's 324, so four fifths of each layout had had no DRC
(Integration notes, Section 9). This run applied the flow's own ASAP7 deck
to the whole GDS of each level, with the rules of commit aeff7d1, on the
layouts of run 18 (the base and the ECO revision of run 12, the grade of run
16).

2. What ran
===========

The whole deck first ran on the base's GDS as it stands, in its deep
(hierarchical) mode, which runs on one core. Its first 44 of 272 rules, all
front-end rules of the wells, fins, gates and active areas, took 31 minutes,
and the run was stopped when the 45th had not ended 18 minutes later. A copy without the front-end sections
(well, fin, gate, active, select and threshold layers, LISD, LIG) then spent
up to 140 s on single V0 operations, and a copy from M1 up spent 29 minutes
on one V1 enclosure operation in deep mode. Those runs were stopped too and
none of their results is used.

``make drc-full`` now makes a run-time copy of the deck
(``build/drc_full/asap7_interconnect.lydrc``) that keeps the deck's set-up and
layers and its rules from M1 up, 158 outputs in 148 rules, and runs flat in
tiles of 40 um with the deck's 1 um border on 12 threads. It judges every via
and metal layer that the router and the power grid draw, and the cells' M1
pins and rails. The front-end layers and V0 lie inside the kit's cells and
were not run over the whole die.

The stock block is the flow's own gcd design, built by the stock flow with
its own settings (``build/drc_full/stock``), and the copy of the deck ran on
it too. ``tests/drc_full.py`` tables the markers of each rule beside the
stock block's and beside the marker list of the sign-off run's windows
(``build/signoff/*/drc/violations.txt`` of runs 12 and 17), and fails on a
rule that neither shows.

The base's run was started by hand with the make rule's command line and the
same deck copy (the two files compared equal), and its report was put in
place with the digest that the rule keeps; the grade's and the ECO
revision's ran from ``make build/drc_full/rta_1200.lyrdb`` and ``make
build/drc_full/rta_eco.lyrdb``, partly side by side. Each took 31 to 33
minutes. ``make drc-full`` then found all three reports current and printed
the tables below; it exits 1 on the finding.

3. Results
==========

=============  =========  =============  ==============  ========================
Level          Markers    Rules with     Rules that are  Finding
                          markers        findings
=============  =========  =============  ==============  ========================
``rta``        263,208    11 of 148      1               M4.W.3, 3,960 markers
``rta_eco``    263,318    11 of 148      1               M4.W.3, 3,960 markers
``rta_1200``   263,711    11 of 148      1               M4.W.3, 3,936 markers
=============  =========  =============  ==============  ========================

The base's table (``make drc-full``; the counts of the stock block, which ran
flat too, are per placed shape)::

   rule            whole die  stock block  sign-off windows
   M1.S.2               8951            9              4165
   M4.S.3                 42            0                21
   M4.S.4                 20            0                 9
   M4.S.5               3242            0              1398
   M4.W.3               3960            0                 0
   M5.S.5               1030            0               316
   V2.M3.AUX.2         11968           56              3787
   V4.M5.AUX.2         29630          112              7652
   V5.M6.AUX.2         26137           16              7908
   V6.M7.AUX.2         23752            0              5873
   V7.M8.AUX.2        154476            0             33946
   FAIL M4.W.3: 3960 markers that neither the stock block nor the sign-off windows show

Ten of the eleven rules are those of the sign-off windows, whose markers the
sign-off command did not count; their counts over the whole die are about
four to five times the windows', as the area is.

4. The finding
==============

M4.W.3 says that the vertical width of an M4 shape may not be an even
multiple of M4's minimum width of 24 nm. Each of the 3,960 markers on the
base and the ECO revision (3,936 on the grade) is a vertical edge of the M4 plate of one via
array, ``VIA_via4_5_216_96_2_1_250_58``, two markers a via: 216 nm wide and
96 nm tall, four times the minimum. The vias are those of the regfile grid
(``flow/3_pdn.tcl``, ``add_pdn_connect -grid regfile -layers {M4 M5}``),
which join the eight regfiles' M4 supply pins to the grid's M5 straps: the
markers lie only over the two regfile columns of each edge (x 79.7 to 96.4 um
and 257.2 to 273.9 um). Every M4 supply pin of the kit's regfile abstract is
a rectangle 96 nm tall (``RECT 0.048 0.000 8.312 0.096`` and on), and the
router sized the via plates to the pins, so the plates add no M4 width that
the pins do not already have: with the macro's layout in place, the pins
would carry the same markers. The kit's regfile has no layout, so the GDS
holds only the plates.

The plates were not changed. The finding stays open in the README, with
this reason: the rule is broken by the M4 pins of the kit's regfile
abstract, which the grid must land on, and a plate of another height would
leave the merged M4 shape at the pin's 96 nm.

5. Planted fault
================

``make drc-full-fault`` drew one M3 wire 10 nm wide (M3.W.1 asks for 18 nm)
into a copy of the stock block's GDS, ran the deck copy on it and was
rejected::

  planted: M3 wire 10 nm wide at (4.287, 4.287) in gcd
  FAIL M3.W.1: 2 markers that neither the stock block nor the sign-off windows show
  fault m3_narrow: rejected
