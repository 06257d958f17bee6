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
(`CTRL.RESERVE`) to the routed base.

![Routed layout](runs/rta_routed.png)

The specification is in `doc/`: the plan with floorplan and clocking
(`doc/plan.rst`), the ports, flit format, protocol, timing and registers of
both revisions (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the review tables (`doc/design_review.rst`) and the
protocol model checks (`doc/protocol_models.rst`). The ECO's RTL and testbench
changes are patches in `eco/`, and `runs/eco_cells.png` shows where its 40
cells went.

## Targets and results

The figures below come from two whole sign-off runs that both gave SIGNOFF
PASS: run 08 on the base (`runs/08_review_fixes.rst`) and run 09 on the ECO
revision (`runs/09_eco_reserve.rst`), both recorded in `runs/signoff.csv`.
`make` rebuilds both layouts from this commit. The base's flow inputs last
changed at commit 5d58df1 and the ECO's at commit cc03459, both with six
staging entries. Figures on paths through the SRAMs, and power and drop, rest
on the macros' typical-only views and are estimates.

| Target | Limit | Base, run 08 | ECO, run 09 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, with uncertainty | >= 0 ps | +72.6 ps (func), +274.6 ps (shift) | +67.4 ps (func, on the new reserve check), +274.7 ps (shift) |
| Hold at SS, TT and FF | >= 0 ps | +16.3 ps worst (FF) | +16.3 ps worst (FF) |
| Port registers from the mean clock arrival | <= 47 ps | 15.8 ps (clk_core) | 15.8 ps (clk_core) |
| Throughput, two-way sustained, eight phases | <= 8.0 cycles per flit | 8.0 | 8.0 with `RESERVE` clear |
| Optical-side rate with `RESERVE` set | 128/15 = 8.53 cycles per flit | | 8.533 |
| Credit return, idle transmitter, to the first beat that holds the credit | <= 6 cycles | 6 | 6 |
| Transmit credit loop | 1 cycle | 1 cycle, not the worst path | 1 cycle, the worst path at +67.4 ps |
| SLVT share | <= 25% of cells | 9.9% after routing (flow report) | 9.9% (no SLVT cell added) |
| Static IR drop, VDD and VSS | <= 3% | 2.06% and 1.92% | 2.06% and 1.92% |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | same |
| DRC and LVS (ASAP7: no error beyond a stock block's) | 0 | 0 and pass | 0 and pass |
| Outline | 4:1, 47% over the core | 353.160 x 88.290 um die, 47.0% at floorplan | unchanged (frozen) |
| Placed cells | about 50,000 | 42,424 (29,941 synthesized) | 42,464 |
| ECO: cells added and moved | <= 80 and <= 300 | | 40 and 0 |
| ECO: clock tree, macros, pins and outline | frozen | | unchanged, one flop added to a clk_cfg leaf |
| ECO: equivalence to the patched RTL | proved | | proved (equivalence checker and sign-off) |
| Line and branch coverage | >= 90% | 100% and 100% | 100% and 100% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |

## Status

Both revisions are signed off: the whole sign-off command gives SIGNOFF PASS
on the base (run 08) and on the ECO revision (run 09), and the project's own
checks pass on both layouts (scan shift through every chain, four-state run,
floorplan and scan targets, equivalence of the ECO with the patched RTL).
`make signoff` was then run in a fresh checkout of commit 98c5334: it rebuilt
both layouts and gave SIGNOFF PASS for both revisions, with every recorded
figure within the command's 2% of `runs/signoff.csv`.

Closed at this commit:

- The RTL at full size, one module per file, with six staging entries, the
  setting nearest the planned cell count (no setting from 2 to 6 reaches
  50,000 placed cells, see `runs/01_trial_synthesis.rst`).
- The second review of the plan (Design review, R1 to R6): R4 (credit limit
  in the header) and R6 (sideband FIFO reset handshake) changed the design,
  and the others were already handled; each has a directed test that passes.
- The testbench, written from the specification, with twelve runs that
  compare every port with the cycle-exact reference model (`model/`), and
  its ECO counterpart with the reserve run.
- Murphi models of the messages and of the transmitter pipeline (`make model`).
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing with
  a hold repair on the extracted wires, GDS and the hand-off views (LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC, and the link pin order in
  `doc/pin_order.csv`, the same for both revisions), reproducible with
  `make`, for the base and the ECO revision.

RTL freeze: the base RTL was frozen at commit e91f6e6 and changed since only
for the review's R4 and R6 and the review case L2. The outline is the
pin-escape case of the plan: the core is 316.548 x 86.130 um and the die
353.160 x 88.290 um, with the remaining width as pin-escape margin on the
west and east edges.

Open:

- The review of the later changes found three cases that are not fixed
  (Design review, L3, L4 and L9): an answer to an older link initialization
  request can bring a hop up after a reset during an initialization, a second
  core reset within about 27 ns of the first can let a sideband message
  through, and a failed credit-only flit on an idle hop delays the nak of the
  next error until the replay timeout. Each has a proposed fix.
- The race of L2 (a cleared FIFO pointer crossing ahead of the reset
  indication) is fixed by construction but not shown by a test, because the
  simulation does not model a synchronizer that resolves a cycle late.
- The placed cell count, 42,424, is below the planned 50,000; no logic was
  added to reach a size.
- Three mutants survive in each revision. Each was judged unable to change a
  port (`doc/plan.rst`, Section 15.3), so no test can catch them; this rests
  on reasoning and on probes in scratch copies, not on a proof.
- The reserve rate is measured with traffic in one direction only, and the
  reserve is tested at six staging entries only.
- Static drop and power count each macro's Liberty power plus the
  specification's per-macro figure, which sign-off adds on top; the
  requirements give that figure as the macro's whole power, so the drop is
  pessimistic for the macros.

The block is flat, so no timing across a hierarchy is needed.

## Use

    make bench          # twelve testbench runs of the base against the reference model
    make model          # protocol model checks (outside CI)
    make                # both revisions: routed databases, GDS and hand-off views
    make eco            # the ECO revision alone, from the routed base
    make eco-equiv      # equivalence of both ECO netlists with the patched RTL
    make signoff        # the project's own checks, then the full sign-off of both revisions
    make ci             # what CI runs (see below)

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the base and its
lock, design and bench checks on the ECO revision, the flow through placement
with the layout target check and its planted faults, the equivalence proof of
the placed netlist against the RTL, and the early sign-off check of the placed
design.

## Tools

The project needs the machine's sign-off command, `signoff`, whose verdict
alone signs the design off, and OpenROAD, KLayout, Verilator, Rumur and
`patch`. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/README.rst`;
everything that names them lives in `tools/`.
