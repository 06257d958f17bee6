# Epidote-RTA retimer adapter

The adapter joins a host die's flit-mode die-to-die link (west edge) to an
optical engine's link (east edge) on the optical extension chiplet. It checks
each 256-byte flit, holds it in a 16-flit receive buffer, and sends it on with
its own sequence number, transmission count, acknowledgement, credit limit
and CRC-32, one 256-bit beat per cycle in each direction at 1.0625 GHz. Each
hop runs its own go-back-N retry and credit flow control, and a coordinator
holds one hop while the other retrains. Registers are reached over AXI4-Lite
and link-state messages over two sideband ports. The block is built flat in
ASAP7 as the level `rta`, with 12 SRAM macros.

![Routed layout](runs/rta_routed.png)

The specification is in `doc/`: the plan with floorplan and clocking
(`doc/plan.rst`), the ports, flit format, protocol, timing and registers
(`doc/interface.rst`), integration notes (`doc/integration.rst`), the review
table (`doc/design_review.rst`) and the protocol model checks
(`doc/protocol_models.rst`).

## Targets and results

The figures below come from the whole sign-off run that gave SIGNOFF PASS
(run 07, `runs/07_signoff_pass.rst`, figures in `runs/signoff.csv`), on the
layout built from commit 7c9254b with the RTL frozen at commit e91f6e6 and
six staging entries, unless a row names another run. Figures on paths
through the SRAMs, and power and drop, rest on the macros' typical-only
views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, with uncertainty | >= 0 ps | +46.9 ps (func), +312.3 ps (shift) | 07 |
| Hold at SS, TT and FF | >= 0 ps | +0.7 ps worst (FF) | 07 |
| Port registers from the mean clock arrival | <= 47 ps | 10.4 ps (clk_core) | 07 |
| Throughput, two-way sustained, eight phases | <= 8.0 cycles per flit | 8.0 | 07, `test=workload` |
| Credit return, idle transmitter | <= 6 cycles | 6 | 07, `test=latency` |
| Transmit credit loop | 1 cycle | 1 cycle, at least 138 ps spare at SS in the flow | 04 |
| SLVT share | <= 25% of cells | 9.5% at placement | 07 (layout check) |
| Static IR drop, VDD and VSS | <= 3% | 2.05% and 1.91% | 07 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | 07 |
| DRC and LVS (ASAP7: no error beyond a stock block's) | 0 | 0 and pass | 07 |
| Outline | 4:1, 47% over the core | 353.160 x 88.290 um die, 47.0% at floorplan | 07 (layout check) |
| Placed cells | about 50,000 | 41,268 (29,703 synthesized) | 07 |
| Line and branch coverage | >= 90% | 100% and 100% | 07 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 07 |

## Status

The base revision is signed off: the whole sign-off command gives SIGNOFF
PASS (run 07), and the project's own checks pass on the same layout (scan
shift through every chain, four-state run, floorplan and scan targets).

Closed at this commit:

- The RTL at full size, one module per file, with six staging entries, the
  setting nearest the planned cell count (no setting from 2 to 6 reaches
  50,000 placed cells, see `runs/01_trial_synthesis.rst`).
- The testbench, written from the specification, with twelve runs that
  compare every port with the cycle-exact reference model (`model/`).
- Murphi models of the messages and of the transmitter pipeline (`make model`).
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS
  and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC,
  and the link pin order in `doc/pin_order.csv`), reproducible with `make`.

RTL freeze: the RTL was frozen at commit e91f6e6. From then on an RTL change
needs a reason from a report, a review or a failing test. The outline that
47% gives from the freeze netlist is the pin-escape case of the plan: cell
area 4,932.4 um2 and macro area 7,865.1 um2 give a core of 27,228.6 um2,
which at 4:1 would be under the 86 um that the upright replay macros need.
The core is therefore 316.224 x 86.130 um, the die 353.160 x 88.290 um, with
18.468 um of pin-escape margin on the west and east edges.

Open:

- The functional ECO (replay credit reserve) and its revision's sign-off,
  views and testbench runs have not been started.
- The placed cell count, 41,268, is below the planned 50,000; no logic was
  added to reach a size.
- The design review's E7 change (credit-only flits carry the transmission
  count) has not had a review of its own.
- Three mutants survive. Each was judged unable to change a port (run 07
  lists the reasons), so no test can catch them; this rests on reasoning,
  not on a proof.
- Hold at FF keeps only 0.7 ps of margin.
- Static drop and power count each macro's Liberty power plus the
  specification's per-macro figure, which sign-off adds on top; the
  requirements give that figure as the macro's whole power, so the drop is
  pessimistic for the macros.

The block is flat, so no timing across a hierarchy is needed.

## Use

    make bench          # twelve testbench runs against the reference model
    make model          # protocol model checks (outside CI)
    make                # synthesis to routed database, GDS and hand-off views
    make signoff        # the project's own checks, then the full sign-off
    make ci             # what CI runs (see below)

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
placement with the layout target check and its planted faults, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off check of the placed design.

## Tools

The project needs the machine's sign-off command, `signoff`, whose verdict
alone signs the design off, and OpenROAD, KLayout, Verilator and Rumur. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in `tools/README.rst`; everything that names
them lives in `tools/`.
