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

The figures below come from the full sign-off run recorded in
`runs/signoff.csv` at commit 5c079e1, on the layout of the frozen RTL
(commit e91f6e6, six staging entries), unless a row names another run.
Figures on paths through the SRAMs, and power and drop, rest on the macros'
typical-only timing and power views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, with uncertainty | >= 0 ps | +33.6 ps (func), +289.9 ps (shift) | sign-off 5c079e1 |
| Hold at SS, TT and FF | >= 0 ps | +4.3 ps worst (FF) | sign-off 5c079e1 |
| Port registers from the mean clock arrival | <= 47 ps | 12.6 ps | sign-off 5c079e1 |
| Throughput, two-way sustained, eight phases | <= 8.0 cycles per flit | 8.0 | testbench `test=workload` |
| Credit return, idle transmitter | <= 6 cycles | 6 | testbench `test=latency` |
| Transmit credit loop | 1 cycle | 1 cycle, 138 ps spare at SS in the flow | run 04 |
| SLVT share | <= 25% of cells | 7.2% | run 04 |
| Static IR drop, VDD and VSS | <= 3% | 3.74% and 4.03% (open) | sign-off 5c079e1 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | sign-off 5c079e1 |
| DRC and LVS (ASAP7: no error beyond a stock block's) | 0 | 0 and pass | sign-off 5c079e1 |
| Outline | 4:1, 47% over the core | 353.160 x 88.290 um die, 47.0% at floorplan | run 04 |
| Placed cells | about 50,000 | 41,476 (29,703 synthesized) | run 04 |
| Line and branch coverage | >= 90% | 100% and 100% | sign-off `integ` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off `integ` |

## Status

Closed at this commit:

- The RTL at full size, one module per file, with six staging entries, the
  setting nearest the planned cell count (no setting from 2 to 6 reaches
  50,000 placed cells, see `runs/01_trial_synthesis.rst`).
- The testbench, written from the specification, with twelve runs that
  compare every port with the cycle-exact reference model (`model/`).
- Murphi models of the messages and of the transmitter pipeline (`make model`).
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing and
  GDS, reproducible with `make`.
- Every sign-off check but the static IR drop.

RTL freeze: the RTL was frozen at commit e91f6e6. From then on an RTL change
needs a reason from a report, a review or a failing test. The outline that
47% gives from the freeze netlist is the pin-escape case of the plan: cell
area 4,932.4 um2 and macro area 7,865.1 um2 give a core of 27,228.6 um2,
which at 4:1 would be under the 86 um that the upright replay macros need.
The core is therefore 316.224 x 86.130 um, the die 353.160 x 88.290 um, with
18.468 um of pin-escape margin on the west and east edges.

Open:

- Static IR drop is over the 3% limit on both nets (`signoff/pending`).
  The SRAMs draw 89.5 of 123 mW in sign-off's power, because sign-off adds
  the specification's per-macro figures (2.0 and 3.5 mW) to the power in the
  macros' own views, where the requirements give the per-macro figures as the
  macros' whole power. The standard cells alone drop 2.44% and 2.49%.
- The placed cell count is below the planned 50,000 (see above); no logic
  was added to reach a size.
- The design review's E7 change (credit-only flits carry the transmission
  count) has not had a review of its own.
- Not yet started: the hand-off views (LEF, Liberty, SPEF, SDC), the pin order
  of both link edges for the PHY owners, and the functional ECO.

The block is flat, so no timing across a hierarchy is needed.

## Use

    make bench          # twelve testbench runs against the reference model
    make model          # protocol model checks (outside CI)
    make finish gds     # synthesis to routed database and GDS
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
