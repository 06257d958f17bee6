# Epidote-RTA retimer adapter

The adapter joins a host die's flit-mode die-to-die link (west edge) to an
optical engine's link (east edge) on the optical extension chiplet. It checks
each 256-byte flit, holds it in a 16-flit receive buffer, and sends it on with
its own sequence number, transmission count, acknowledgement, credit limit
and CRC-32, one 256-bit beat per cycle in each direction at 1.0625 GHz. Each
hop runs its own go-back-N retry and credit flow control, and a coordinator
holds one hop while the other retrains. Registers are reached over AXI4-Lite
and link-state messages over two sideband ports. The block is built flat in
ASAP7 as the level `rta`, with 12 SRAM macros, in two revisions: the base,
and the ECO revision `rta_eco`, which adds the replay credit reserve
(`CTRL.RESERVE`) to the routed base in metal only, from spare cells that the
base holds. A third level, `rta_1200`, is the 1.2 GHz speed grade: the ECO
revision's function synthesized and laid out for a 1.2 GHz `clk_core` in the
same outline, pins and power grid, with the same spares. Release 1.3 takes
out of every level the hold buffers, area and power that the layout stages
spent without need, with the RTL and synthesized netlists unchanged.

![Units, macros and spare cells of the base layout, run 26](runs/rta_units.png)

The picture shows the base layout of run 26 with each unit's standard cells
in its own colour and the spare cells in cyan; the routed view with every
layer is `runs/rta_routed.png`, `runs/eco_cells.png` shows the spares that
the ECO used, and `runs/rta_1200_units.png` shows the 1.2 GHz grade.

The specification is in `doc/`: the plan with floorplan, clocking and spare
cells (`doc/plan.rst`), the ports, flit format, protocol, timing and
registers of both revisions (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the review tables (`doc/design_review.rst`), the
protocol model checks (`doc/protocol_models.rst`) and the release notes
(`doc/release_notes.rst`). The ECO's RTL and testbench changes are patches in
`eco/`. The grade is planned in the plan's Section 16 and built by
`flow/grade.mk`; the spares and the metal-only ECO are planned in its
Section 17, and the recovery of release 1.3 in its Section 18.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | 5761434 | base and ECO revision, the ECO as a placement change (runs 12 to 14) |
| 1.1 | bce9d33 | adds the 1.2 GHz grade `rta_1200` (runs 15 to 18) |
| 1.2 | 61386aa | spare cells in every level, the ECO in metal only (runs 21 to 23) |
| 1.3 | 7136b7c | hold buffers, area and power recovered in every level, the ECO made again in metal only (runs 25 to 27) |

Each release is built from its own commit: a clone checked out at that
commit runs `make` and `make signoff` as its README says. Main builds
release 1.3, and `make release-check` holds its rebuilt netlists and layouts
to release 1.3's digests (`tests/cases/release_1.3.sha256`). Every level's
synthesized netlist and placement are release 1.2's byte for byte, so the
base's and the ECO's netlists are still release 1.0's and the grade's
release 1.1's (run 26). The routed layouts are new in every layer, so
release 1.3 is a new base, with its ECO drawn on it.

Release 1.3 is signed off. Each level gave SIGNOFF PASS in a whole run of
the sign-off command with `--record` (run 26), and all three gave SIGNOFF
PASS again under the release bars with `make signoff
SIGNOFF_FLAGS=--release` (run 27), after which `make handoff` built the
three packages. CI (`.ci/run`) passed twice from a fresh clone of commit
c7b02f4 with a bare environment, in 1,502 s and 1,531 s, each while
sign-off runs shared the machine (run 27), and in 1,325 s from a clone of
3da61df on an idle machine (run 28). Since commit d68456e, `make ci` runs
the base's testbench, coverage and mutant checks beside the rest, with the
same steps and verdicts, and passed in 733 s from a fresh clone of that
commit on an idle machine (run 28). Commit a0ce11d, built again in an
empty build folder, gave all eleven results as released and all three
levels SIGNOFF PASS under the release bars with run 26's figures (run 29).
Since then main has changed the interface specification, the integration
notes and the four-state run's resets, and no file that a level is built
from; with that run, `make signoff` gave all eleven results as released and
the three levels SIGNOFF PASS with run 26's figures (run 30). In a fresh
clone of commit a40a647 with an empty build folder, `make signoff` alone
built every level and gave all eleven results as released and the three
levels SIGNOFF PASS with run 26's figures, in 2,929 s (run 31).

## Targets and results

Every figure below comes from the sign-off runs of run 26
(`runs/26_recovery_signoff.rst`), recorded in `runs/signoff.csv`, unless the
row names another run. The grade's limits are those of the revisions, with
`clk_core` at 833.33 ps and the port register window at 41 ps. Figures on
paths through the SRAMs, and power and drop, rest on the macros'
typical-only views and are estimates.

| Target | Limit | Base | ECO (metal only) | 1.2 GHz grade |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, with uncertainty | >= 0 ps | +54.6 ps (func, replay macro read), +241.3 ps (shift) | +54.8 ps (func), +241.3 ps (shift) | +42.9 ps (func, replay macro read), +178.1 ps (shift) |
| Hold at SS, TT and FF | >= 0 ps | +8.8 ps worst (FF) | +8.8 ps worst (FF) | +8.2 ps worst (FF) |
| Port registers from the mean clock arrival | <= 47 ps (grade: 41 ps) | 15.8 ps (clk_core) | 15.7 ps (clk_core) | 16.0 ps (clk_core) |
| Throughput, two-way sustained, eight phases | <= 8.0 cycles per flit | 8.0 | 8.0 with `RESERVE` clear | 8.0 with `RESERVE` clear |
| Optical-side rate with `RESERVE` set | 128/15 = 8.53 cycles per flit | | 8.533 | 8.533 |
| Credit return, idle transmitter, to the first beat that holds the credit | <= 6 cycles | 6 | 6 | 6 |
| Transmit credit loop | 1 cycle | 1 cycle, +124.3 ps | 1 cycle, +87.3 ps, also the reserve compare to the grant through SLVT spares | 1 cycle, +131.7 ps (reserve compare +195.5 ps) |
| Nak after a failed flit that follows a failed credit-only flit or duplicate | one round trip | 13 cycles, recovery in 118 | 13 cycles, recovery in 118 | 13 cycles, recovery in 118 |
| SLVT share | <= 25% of cells | 7.6% of 37,781 routed cells, taps and fillers out (flow's finish check) | 7.6% | 17.0% of 42,043 |
| Static IR drop, VDD and VSS | <= 3% | 2.02% and 1.99% | 2.02% and 1.99% | 2.30%, 2.14% |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | same | same |
| DRC and LVS (ASAP7: no error beyond a stock block's) | 0 | 0 and pass | 0 and pass | 0 and pass |
| Die area, fixed at RTL freeze | 31,180 to 31,181 um2 | 353.160 x 88.290 um, 47.29% over the core at floorplan (layout target check) | unchanged (frozen) | release outline, 47.48% at floorplan |
| Placed cells, spares apart | about 42,000 planned at six staging entries (requirements: about 50,000) | 37,160 (30,538 synthesized) | 37,160 | 41,422 (30,893 synthesized) |
| Spare cells, apart from the placed cells | to the plan (Plan, Section 17) | 543 spares (47 flip-flops) and 78 tie cells, 79.0 um2, 0.29% of the core | the same, 41 in use | the same |
| ECO: cells added and moved | <= 80 and <= 300; goals 0 and 0 | | 0 and 0, none resized | |
| ECO: spares used, layers redrawn, nets routed again | metal only | | 41 spares; M1 to M7 and V1 to V6 redrawn, with V7, M8, V8 and M9 unchanged (frozen check); 120 nets: the 108 of the change and 12 signal neighbours, with no clock wire or special net changed (`tests/eco_wires.py`) | |
| ECO: base layers, clock tree, macros, pins, outline | frozen | | 0 changes in each | |
| ECO or grade: equivalence to its RTL | proved | | proved (equivalence checker and sign-off) | proved (equivalence checker and sign-off) |
| Line and branch coverage | >= 90% | 100% and 100% | not run on the ECO's configuration | 100% and 100% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | not run on the ECO's configuration | 29 of 30, 18 of 20 |

The recovery of release 1.3 (Plan, Section 18) is listed below against
release 1.2's figures of run 25. Its goals are project goals, not the
specification's limits: the area and power bounds stand in each level's
sign-off configuration, the hold buffer bound in `make census`, and the
margins in `make path-classes`.

| Recovery figure | Goal | Base, 1.2 and 1.3 | ECO, 1.2 and 1.3 | Grade, 1.2 and 1.3 |
|---|---|---|---|---|
| Cells added by the layout stages | | 12,178 and 7,243 | the base's | 16,517 and 11,150 |
| of them hold buffers | half of 1.2's or fewer | 7,251 and 2,106 | the base's | 8,409 and 3,032 |
| of them setup, slew and fanout repair | | 3,943 and 4,084 | the base's | 6,807 and 6,813 |
| of them clock tree, port buffers, scan, repair ties | | 383, 345, 147, 511 and 383, 345, 171, 511 | the base's | 478, 391, 184, 511 and 478, 391, 133, 511 |
| of them spares and ties | to the plan | 621 and 621 | the base's | 621 and 621 |
| Standard cell area | below 1.2's; 1.3 bound 6,350 um2 (grade 6,690) | 6,722.1 and 6,291.1 um2 | 6,722.1 and 6,291.1 um2 | 7,138.8 and 6,629.9 um2 |
| Standard cell power on the workload, TT | below 1.2's; 1.3 bound 32.1 mW (grade 37.4 mW) | 32.99 and 31.74 mW | 32.99 and 31.74 mW | 38.65 and 37.03 mW |
| Leakage at SS, standard cells (Liberty estimate) | | 234.6 and 229.6 uW | 234.6 and 229.6 uW | 458.6 and 469.0 uW |
| Worst functional setup at SS | >= +20 ps | +47.6 and +54.6 ps | +47.5 and +54.8 ps | +34.8 and +42.9 ps |
| Credit loops and reserve compare at SS | >= +50 ps (base loops 60 ps) | +96.2, +140.8 and +124.3, +135.4 ps | +96.1, +140.8, +133.8 and +87.3, +135.4, +87.3 ps | +104.8, +93.6, +150.4 and +131.7, +121.7, +195.5 ps |
| Hold at SS, TT and FF | >= 0 ps | +14.2 (FF) and +8.8 ps (FF) | +14.8 (FF) and +8.8 ps (FF) | +16.2 (FF) and +8.2 ps (FF) |
| Static drop, VDD and VSS | <= 3% | 2.03%, 1.88% and 2.02%, 1.99% | the same | 2.30%, 2.15% and 2.30%, 2.14% |

## Status

Closed (release 1.3):

- The recovery of hold buffers, area and power in every level, at its
  causes (Plan, Section 18; runs 25 and 26): scan chains reordered by clock
  leaf after the tree, the kit's delay cells for hold, hold margins of 3, 5
  and 5 ps, macros clocked one tree level early, and power recovery after
  global route. The hold buffers fell to 2,106 in the base (7,251 in
  release 1.2) and 3,032 in the grade (8,409), the standard cell area and
  power below release 1.2's in every level, with every margin kept for
  later changes met (`make census`, `make path-classes`, and goals in each
  level's sign-off configuration).
- The ECO revision made again in metal only on the recovered base by the
  scripts in `eco/`, which now give a clock net that the router reshaped its
  base wires back (run 26), and the second change trial made again on it.
- A review of the recovery apart from its design (Design review, Section
  7): two serious cases, both covered by `make path-classes` and the ECO's
  sign-off, and four minor ones, specified or listed below.
- The RTL at full size, one module per file, with six staging entries. The
  planned size is about 42,000 placed cells at that setting, beside the
  requirements' estimate of 50,000 (Plan, Section 2; runs 01 and 08); no
  logic was added to reach a size.
- Three reviews of the plan and its changes, a fourth of the grade's plan
  and a fifth of the spare plan (Design review): every case is
  fixed or specified, each fix with a directed test that failed on the RTL
  before it. The third review's serious cases, a sideband or AXI4-Lite
  transfer taken while the core logic was in reset (M1, M2), were fixed by a
  core reset that enters 32 edges after its pin.
- The link initialization answer is tied to its request by a number (L3),
  every core reset reaches the sideband side (L4), and the race of L2 is shown
  by a synchronizer model that resolves late at random.
- The sideband outputs are registered on `clk_sb`, so no exception reaches a
  port; the outbound latency is one `clk_sb` edge longer.
- The outline is fixed at RTL freeze (353.160 x 88.290 um) in the floorplan
  settings and in the specification's limits, and the layout target check
  fails on any other outline.
- Murphi models of the messages, with sideband and core resets during an
  initialization, and of the transmitter pipeline (`make model`).
- Every level to GDS with hand-off views and a hand-off package, which now
  holds the level's spare list (`make handoff`), reproducible with `make`
  from a fresh clone.
- `make signoff` runs alone from a clean checkout: it builds all that
  `make` builds, timing views included, and each line that its planted
  faults print begins with the fault's name (run 31).
- Spare cells in every level: 543 spares (47 flip-flops on clock leaves and
  in the scan chains) and 78 tie cells in eight clusters and 27 spread
  points, fixed and tied, held to the plan by the layout target check,
  which rejects a missing cluster, a floating spare input and a spare in
  the pin band, and maps a change of the reserve's size at every cluster
  within 20 um (Plan, Section 17; runs 21 and 22).
- The ECO revision in metal only: the reserve's 41 cells on spares, no cell
  added, moved or resized, the base layers, clock tree, pins and supply
  layers frozen, proved equal to the patched RTL by the equivalence checker
  and the sign-off command, and signed off (runs 22 and 26). Its review
  found one serious case, a second change away from the arbiters, now
  covered (Design review, S1).
- The 1.2 GHz grade `rta_1200` to GDS with its hand-off package, signed off
  in the release outline with the release pin order, macros, grid and
  limits, its loop still one cycle and no stage added (Plan, Section 16).
  The review of its plan found seven minor cases and no serious one (Design
  review, Section 5), and each is specified.
- The three levels build byte for byte as released, which `make
  release-check` holds against release 1.3's digests; releases 1.0, 1.1 and
  1.2 build from their own commits.
- CI within 20 minutes on an idle machine: 733 s from a fresh clone of
  d68456e, with the base's testbench, coverage and mutant checks beside the
  rest; 1,325 s with every step in order, as at release 1.3's commit
  (run 28).
- The flow's DRC deck ran over each level's whole die on M1 and every layer
  above it (`make drc-full`): on release 1.1's layouts (run 20), on the
  metal-only ECO (run 23), on the base and the grade with their spares
  (run 24), on release 1.3's ECO (run 27) and on release 1.3's three
  levels (run 29); its one finding is listed below.
- The ECO's wires are compared with the routed base's net by net
  (`tests/eco_wires.py`, in `make eco-checks`), since the sign-off
  command's frozen check holds no signal or clock wire: in release 1.3, 108
  nets of the change and 12 signal neighbours, no clock wire or special net
  changed; a clock wire moved one track is rejected (runs 24 and 26).
- A second change of the reserve's size, the same reserve on the host side
  on `CTRL` bit 9, was made on the routed ECO from the remaining spares as a
  trial (`make second-change`, runs 24 and 26): on release 1.3's ECO, 43
  spares, nothing added or moved, 111 nets routed with 4 signal neighbours
  and no clock wire moved, proved equal to its RTL, scan chains whole, and
  the host loop met by +83.6 ps in the flow's timer (Plan, Section 17.7).
  It is not a level and was not signed off.
- Each level's three timing views grow from the fast to the slow corner in
  every clock-to-output and clock tree path table and minimum period, which
  `make view-corners` checks and `make handoff` requires; a fast view written
  with both corners loaded is rejected (run 19).
- No output is unknown after the minimum resets: the four-state run
  (`make four-state`, and in `make eco-checks` and `make grade-checks`)
  holds each reset pin low for one cycle of its own clock and checks every
  output of the RTL and of each level's routed netlist from the first
  `clk_core` edge at which the core domain is in reset, the 32nd after
  `rst_core_n` is sampled low; a removed reset of `axil_bvalid` is
  rejected (run 30).

Open, each with its reason:

- Three mutants survive in each revision and in the grade (the
  `mux_beat < 6` term, the lost reset of `replay_lo_enable`, the reset value
  of `next_index`). Each is argued unable to reach a port (Plan, Section
  15.3), with a scratch-copy assertion for the first; this rests on
  reasoning, not a proof. Two scratch attempts at a formal proof for the
  third, on the receiver unit alone against its mutant (property-directed
  reachability, and induction strengthened with the equality of every
  register pair, `next_index` only inside a flit), did not finish in 25 and
  20 minutes.
- At the grade's 0.83333 ns the locked testbench's 5 ns `clk_sb` is exactly
  six `clk_core` periods, so sideband transfers meet one phase, and mutant
  109 (a read pointer bit flipped while idle) passed it. Three added runs at
  0.8363 ns catch it, but added runs do not count under the release bars,
  where the grade has 17 of 20 control mutants (run 16).
- The grade's netlist fills 47.48% of the release core at floorplan, 0.02%
  inside the layout target check's band of 47% +/- 0.5% (run 15).
- The reserve rate is measured with traffic in one direction only, and the
  reserve is tested at six staging entries only.
- The reset and sideband tests pass at the slowest `clk_sb` that the
  sideband reset handshake allows (6.1 ns, the grade 5.4 ns) with seeds 1 to
  3 of the late synchronizer, but late seed 6 at 6.1 ns and late seed 3 at
  5.9 ns fail `reset_core` on the test's own precondition that a flit be in
  flight at the reset (run 19).
  Beyond the limit no test reaches the message loss that the Interface
  specification (Section 6.2) describes: with two timing-bound checks of the
  test relaxed in a scratch copy, every run passed up to 8.0 ns.
- The flow's DRC deck over the whole die, on M1 and every via and metal
  layer above it, shows one rule that neither the sign-off windows nor a
  stock block show: M4.W.3, on the M4 plates of the vias that join the
  regfiles' M4 supply pins to the regfile grid. Run 20 found it on the
  layouts of release 1.1 (3,960 markers on the base and the ECO revision,
  3,936 on the grade), run 23 on the metal-only ECO of release 1.2
  (3,936), where the change added no rule, and run 24 on the base and the
  grade with spares (3,936 and 3,960), where the spares added no rule, run
  27 on release 1.3's ECO (3,936 markers) and run 29 on release 1.3's
  base, ECO and grade (3,936, 3,936 and 3,960). The
  plates are 96 nm tall, four times the minimum width, as every M4 supply
  pin of the kit's regfile abstract is, so the pins would carry the same
  markers; the plates were not changed.
- Each loop spare cluster stands beside its band's receive buffer block,
  because the arbiter's registers lie on both sides of it, so the reserve's
  `spent_next` operands cross the block in 44 to 49 um of wire (Design
  review, S2). A second change was made from the spares only as a trial,
  the host-side reserve at the host's loop cluster and the register
  cluster (runs 24 and 26); at the general clusters the layout target check
  only maps one. That trial spent the register cluster's last INVx1 spares
  and took one more from the `coord` cluster, 15.7 um away in release 1.3,
  so a third register change would draw its inverters from there.
- Leakage at SS and the SLVT share have no bound of their own (Design
  review, P5). The power recovery took the base's leakage at SS below
  release 1.2's, but it changed nothing in the grade, and the grade's
  leakage at SS is 469.0 uW against 458.6 uW in release 1.2, with 17.0%
  SLVT against 14.6%. Run 29 found the cause: 21 of the 22 ends under the
  pass's margin were scan enable pins fed from `scan_en`, which the flow
  times at the functional period and no sign-off mode times. A trial with
  `scan_en` bounded in the flow by the shift rate and the placement
  repair held to failing paths took the grade to 200.8 uW at SS, 35.93 mW
  of standard cell power and 7,180 added cells, with the sign-off
  command's timing check passing at +39.0 ps; it was not signed off whole,
  and release 1.3's layouts do not have it (Plan, Section 18.6).
- The hold of release 1.3 ends a few ps above the last repair's 5 ps
  margin (+8.8 ps at FF in the base), where release 1.2 kept 14 to 16 ps.
  The margin rests on the largest difference seen between sign-off and the
  flow's timer, 3.7 ps in run 22; a later change that moves hold paths must
  be signed off again at FF (Design review, P3).
- The metal-only ECO now routes 12 signal neighbours again, against one in
  release 1.2, all on M1 to M7; the method allows it, and no clock wire
  changed after the restore of run 26.
- Not analysed (Integration notes, Section 9): signal integrity on the
  parallel 256-bit buses, electromigration (the kit has no current limits),
  dynamic drop, antenna rules (the kit has none), and the front-end layers
  and V0 outside the 65 of 324 windows that the sign-off command draws.
- The message model keeps the plan's nak wait and leaves out payload in the
  optical-to-host direction and loss together with resets (Protocol models,
  Section 5). The four-entry staging row of the plan's share table is derived,
  not simulated.
- Limit note: the locked `[power] macro_mw` figures are added by the sign-off
  command on top of each macro's Liberty power, while the requirements give
  them as each macro's whole power, so drop and power count about 89 mW of
  macro power against the requirements' 30 mW, and 101 mW against 34 mW in
  the grade. Every level passes anyway, so no item is pending.

The block is flat, so no timing across a hierarchy is needed.

## Use

    make bench          # twelve testbench runs against the reference model, and the late-synchronizer runs
    make model          # protocol model checks (outside CI, about 21 minutes)
    make                # every level: routed databases, GDS and hand-off views
    make eco            # the ECO revision alone, in metal only from the routed base and its spares
    make eco-equiv      # equivalence of both ECO netlists with the patched RTL
    make eco-checks     # the ECO's scan shift, four-state run and wires against the routed base
    make second-change  # trial: the host-side reserve made from the remaining spares on the routed ECO
    make grade          # the 1.2 GHz grade alone, from synthesis
    make grade-checks   # the grade's scan shift, four-state run and layout target check
    make grade-equiv    # equivalence of the grade's routed netlist with its RTL
    make release-check  # the three levels' rebuilt netlists and layouts against release 1.3's digests
    make release-digests # writes those digests from a build of a clean commit
    make view-corners   # corner order of every level's timing views
    make census         # cells by stage and kind, hold buffers by class (CENSUS_POWER=build/signoff/full adds power)
    make grade-census   # the same for the grade
    make path-classes   # loop, reserve and worst clk_core slack of each level's sign-off run, against their margins
    make bench-sb-limit # reset and sideband tests of every level at the slowest clk_sb allowed
    make bench-sb-sweep # the base's reset and sideband tests from clk_sb 5.0 to 8.0 ns, tabled
    make drc-full       # the flow's DRC deck, M1 and up, over each level's whole die (about 31 minutes a level)
    make signoff        # all that make builds, then the project's own checks, the three levels' sign-off side by side and their path classes
    make handoff        # one package per level in build/handoff, after make signoff
    make ci             # what CI runs (see below)

`make signoff SIGNOFF_FLAGS=--release` applies the release bars.

`make signoff` first builds everything that `make` builds, timing views
included, so a clean checkout runs it alone. Every line that a planted-fault
check of `make signoff` or `make ci` prints begins with `fault NAME:`: the
planted change, what the check reported on the faulty copy, where a FAIL is
the check rejecting it as it must, and the verdict, `rejected` or `caught`.
A planted fault that is not rejected stops `make`. The locked testbench's
planted faults (`make bench-sync-late-fault`, `make bench-reset-fault`)
print their runs as its make file writes them.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the base, its
lock, design and bench checks on the ECO revision and its lock and design
checks on the grade, the flow through placement with the layout target check
and its planted faults, the base's synthesized netlist and placement
against release 1.3's digests, the equivalence proof of the placed netlist against
the RTL, and the early sign-off check of the placed design. The base's testbench,
coverage and mutant checks run beside the rest, which runs in order; each
step's output is printed when the step ends. CI leaves to
`make signoff` the grade's testbench runs, synthesis and layout, its own
checks and equivalence proof, and every whole sign-off run.

## Tools

The project needs the machine's sign-off command, `signoff`, whose verdict
alone signs the design off, and OpenROAD, KLayout, Verilator, ImageMagick,
Rumur and `patch`. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`;
everything that names them lives in `tools/`.
