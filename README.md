# Advection-TSI

Advection-TSI is the ODU multicast time-slot interchange of an OTN switch chip. One instance takes four ingress ODU4 streams of 128-bit words, aligns them to a common calendar, stores one round of each in slot pages and drives eight egress streams, in which every calendar position carries any word of any ingress port from the previous round. It is built for ASAP7 at 1.06 GHz (943 ps) with the memory release that replaces each 256x128 slot buffer by two 256x64 macros: 80 SRAM macros in all, a top level `tsi_top` and four copies of the hardened slice `tsi_slice`.

![Routed top level: four slices stacked on the east, aligners and register file in the west strip](doc/images/tsi_top_routed.png)

![Routed slice: input strip, four port-bank groups, map macros and read strip, with the write bus crossing the banks on M6](doc/images/tsi_slice_routed.png)

The pictures are drawn by flow/scripts/picture.py from the final databases (`make routed-pictures`; wires on M4 green, M5 orange, M6 blue, M7 purple, macros grey). Placed pictures (`make pictures`) are in doc/images too.

## RTL freeze

The RTL was frozen at commit fc84c7d. The slice outline follows from that netlist's cell area at 56% utilization (specification, Floorplan) and is fixed at 295.2 x 88.56 um. The slice's RTL has not changed since. The top's RTL changed once after the freeze, for a reason from the sign-off setup report: a register stage on the configuration bus beside each slice, and a read-back that no longer routes the slice select across the strip (commits 25255cc and 58edf37, rows DR-15 and DR-16 of the review table, which record the independent review of the change).

## Targets and results

Figures come from the layout runs of this session's flow, main as of the commit that adds runs/signoff-top-rebuilt.rst: the slice from its recorded whole sign-off (run record "Rebuilt slice through sign-off", runs/signoff.csv), the top from its whole sign-off and the flat timing of both builds (run record "Rebuilt top through sign-off and flat timing"), and testbench figures from the sign-off bench check. Timing is at the slow corner (SS) with 5% OCV, the specification's uncertainty, scan flops and clock gates, hold at the fast corner (FF), both on extracted parasitics. SRAM timing rests on typical-only views with a 10% derate, and power and IR drop on budgeted SRAM power, so those figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 943 ps | slice +56.7 ps; top -132 ps (17 endpoints: scan inputs and configuration bus into slice 0); flat -140.5 ps | sign-off slack; make flat-timing |
| hold | no miss | slice +2.7 ps; top -45.6 ps at SS, -39.4 ps at FF (register file, 92 endpoints at FF) | sign-off slack |
| slice and top registers | within 30 ps | FF: -10.8 to +22.9 ps; SS: -56.0 to -12.5 ps (miss) | make flat-timing |
| port throughput | 136 Gb/s a port | 135.74 Gb/s | testbench run workload |
| egress read latency | 8 cycles or fewer | 7 cycles | testbench run workload |
| macros | 80, no 256x128 | 64 x 256x64, 8 x 256x32, 8 x 64x64 two-port, no 256x128 | scripts/check_floorplan.tcl, scripts/check_no_256x128.py |
| slice utilization | 56% | 55.99% at the floorplan, 57.4% routed | floorplan check, sign-off placement |
| slice outline | fixed at RTL freeze | 295.2 x 88.56 um | specification, Floorplan |
| top outline | about 1.2:1, taller than wide | 335.0 x 405.0 um (1.209) | floorplan check |
| channels between slices | 12 um or less | 10.8 um | floorplan check |
| SLVT share | 25% or less | 0% | floorplan check |
| static IR drop | 0.7% slice, 2.3% top | slice 0.51% on each rail; top 2.12% VDD, 2.27% VSS | sign-off ir |
| power | | slice 41.0 mW (28.3 mW of it the SRAMs' budget); top 186.5 mW with the four slices | sign-off power |
| DRC, LVS, routing | clean | pass at both levels | sign-off drc, lvs, routing |
| slew | 320 ps | slice 1 pin at 397 ps; top 29 pins, worst 338 ps | sign-off electrical |
| clock slew, port skew | 60 ps at TT, 5% of the period | top passes; slice port skew 47.28 ps against 47.15 ps | sign-off clocks |
| cells, slice | 44,000 limit (22,000 planned) | 11,718 synthesized, 15,164 routed | sign-off size and placement |
| mutants caught | 26 of 30, 14 of 20 control | top 29 and 19, slice 29 and 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 99.4% branches | sign-off coverage, in CI |
| scan | full scan, 8 chains a slice, 9 at the top | every chain of both levels shifts end to end on the routed netlists (slice 358 and 359 flops, top 1,605 to 1,610 through the slices and 98 on axi_clk) | tests/scan/run.sh |

## Status

Closed: the specification, interface and review table (doc/), the reference model and self-checking testbench (all nine runs pass, both levels' mutant and coverage bars pass), the RTL of both levels (frozen), the memory release and its test, the constraints of both levels in both modes, scan with a shift simulation through every chain, the four-state reset simulation, and the layout of both levels to GDS with their abstracts (`make layout`), an ECO stage on the routed database, flat timing across the hierarchy and `make signoff`.

Not signed off. The slice's whole sign-off ends SIGNOFF OPEN (26 checks passed) with two misses in signoff/pending: one pin's slew after the ECO and a port skew 0.13 ps over its limit at SS. The top's whole sign-off ends SIGNOFF FAIL (26 checks passed, drc, lvs, ir and clocks among them) on setup into slice 0 (scan inputs from the south edge, about 400 um, against the 470 ps budget), hold inside the register file and 29 slew pins after its single ECO round; each stands in signoff/pending with its figure, and the level check is open because the slice is. Flat timing fails on the same paths and on the slice clock offsets at SS, since the top's tree is balanced to the slices at FF only.

Open: a top ECO of more than one round (its second round did not finish in time), a top clock tree whose padding tracks the slices' trees across corners and the scan entry into slice 0. The floorplan check and the scan shift simulation pass on the routed databases of both levels.

## Use

The tools are the installed `signoff` command (the project's sign-off, which the project does not wrap or test), OpenROAD-flow-scripts and OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make test` | landing checks, run by .ci/run: release test, function checks of both levels with mutants and coverage, four-state reset simulation, slice flow through global placement with the floorplan checks, early sign-off of both levels |
| `make layout` | both levels to GDS with their abstracts (`make slice-final`, then `make top-final`) |
| `make signoff` | the layout, then `signoff run` on both levels and the project's own checks of the layout: floorplan targets, scan shift through every chain, the four-state reset simulation and flat timing; it fails unless every step passes and both levels end SIGNOFF PASS |
| `make handoff` | the hand-off views of both levels from their final databases into build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, resolved SDC of each mode, the withdrawal script) with a checksum manifest, held to each other by scripts/check_handoff.py (`make handoff-cases` shows the check failing on spoiled views) |
| `make flat-timing` | flat timing of the routed hierarchy in both modes at SS, FF and TT (`make flat-timing-cases` shows it failing on bad inputs) |
| `make platform` | the memory release: a run-time copy of the ASAP7 platform under build/platform without the 256x128 views and without the placeholder SRAM power |
| `make slice`, `make top` | each level through placement, with its abstract and checks |
| `make pictures`, `make routed-pictures` | layout pictures of the placed and routed levels |

build/ holds every generated file and is not part of the repository. A stage is redone when the content of its inputs changes. Runs pin their thread count (NUM_CORES, 8 for the layout runs recorded in runs/).

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, layout pictures |
| rtl/ | SystemVerilog of both levels and the macro and clock-gate wrappers |
| model/, tb/ | reference model, top-level testbench, behavioural models of the three macros |
| constraints/ | SDC for each level and mode |
| flow/ | synthesis settings and the Tcl stages of the flow, the ECO stage among them |
| scripts/, tests/ | memory release, own checks (floorplan, flat timing, clock report), landing and sign-off drivers, and their test cases |
| signoff/ | sign-off configuration, the locked limits and the pending misses |
| runs/ | table and records of the flow and sign-off runs, and runs/signoff.csv |
