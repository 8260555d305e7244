# Advection-TSI

Advection-TSI is the ODU multicast time-slot interchange of an OTN switch chip. One instance takes four ingress ODU4 streams of 128-bit words, aligns them to a common calendar, stores one round of each in slot pages and drives eight egress streams, in which every calendar position carries any word of any ingress port from the previous round. It is built for ASAP7 at 1.06 GHz (943 ps) with the memory release that replaces each 256x128 slot buffer by two 256x64 macros: 80 SRAM macros in all, a top level `tsi_top` and four copies of the hardened slice `tsi_slice`.

![Routed top level: four slices stacked on the east, aligners and register file in the west strip](doc/images/tsi_top_routed.png)

![Routed slice: input strip, four port-bank groups, map macros and read strip, with the write bus crossing the banks on M6](doc/images/tsi_slice_routed.png)

The pictures are drawn by flow/scripts/picture.py from the final databases of run record "Spares pass" (`make routed-pictures`; wires on M4 green, M5 orange, M6 blue, M7 purple, macros grey). Placed pictures (`make pictures`) are in doc/images too.

## RTL freeze

The RTL was frozen at commit fc84c7d. The slice outline follows from that netlist's cell area at 56% utilization (specification, Floorplan) and is fixed at 295.2 x 88.56 um. The slice's RTL has not changed since. The top's RTL changed three times after the freeze. The first change has its reason in the sign-off setup report: a register stage on the configuration bus beside each slice, and a read-back that no longer routes the slice select across the strip (commits 25255cc and 58edf37, rows DR-15 and DR-16 of the review table, which record the independent review of the change). The second changes no logic: the register file's `losses` counters are a packed array, so that synthesis keeps their bit names and the formal comparison with the RTL pairs them (commit f5874a4, row DR-27). The third passes the top's CAL_POSITIONS to its four slices, which had kept their default of 256 whatever the top's N, so that a top built with N below 256 sent no egress data and took a word index of N or more for data instead of sending idle and counting a conflict (commit 3ed96d1, row DR-43, run record "CAL_POSITIONS at the slices", runs/cal-positions.rst). At N = 256 it changes no logic: the top synthesizes to the same netlist but for the source-line attributes of the slice instances, and sign-off's formal comparisons of both levels with the changed RTL pass (section Status). The slices take no other parameter, and both levels are laid out with N = 256.

## Targets and results

Figures are those of release 1.0. They come from `make signoff` run from a clean checkout (run record "Closure pass 2", runs/closure-eco.rst, which says how that run was started and resumed): its layout of both levels at commit 12f09c4, its checks and sign-off runs at commit 1c5837a, which changes only the sign-off step's driver and runs/signoff.csv; later commits change records and documents only: sign-off figures from its `signoff run` of each level, flow figures from the final databases' clock reports and ECO logs of that build, testbench figures from the sign-off bench check. Both levels also pass `signoff run --release` on the same build (release 1.0, under Status). Timing is at the slow corner (SS) with 5% OCV, the specification's uncertainty, scan flops and clock gates, hold at the fast corner (FF), both on extracted parasitics. SRAM timing rests on typical-only views with a 10% derate, and power and IR drop on budgeted SRAM power, so those figures are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 943 ps | slice +5.78 ps, top +26.25 ps, flat +5.8 ps (SS, func) | sign-off slack; make flat-timing |
| hold | no miss | slice +3.18 ps, top +5.76 ps, flat +4.6 ps (FF, func) and +6.0 ps (FF, shift) | sign-off slack; make flat-timing |
| slice and top registers | within 30 ps | slices +2.7, -10.1, -3.7, -19.7 ps at SS; +11.0, -1.3, -6.9, -14.7 ps at FF; +5.3, -6.5, -7.5, -17.4 ps at TT | make flat-timing |
| axi_clk against clk at the register file | | 21.7 ps (SS), 7.2 ps (FF) | clock report of the final top |
| port throughput | 136 Gb/s a port | 135.74 Gb/s | testbench run workload |
| egress read latency | 8 cycles or fewer | 7 cycles | testbench run workload |
| configuration access | | 10 clk cycles for a slice access, 4 for the top's own registers | interface, register access |
| macros | 80, no 256x128 | 64 x 256x64, 8 x 256x32, 8 x 64x64 two-port, no 256x128 | floorplan check, scripts/check_no_256x128.py |
| slice utilization | 56% | 55.99% at the floorplan | floorplan check |
| slice outline | fixed at RTL freeze, 26,150 um2 at most | 295.2 x 88.56 um, 26,145 um2 | specification, Floorplan; sign-off goals |
| top outline | about 1.2:1, 136,500 um2 at most | 335.0 x 405.0 um (1.209), 135,680 um2 | floorplan check, sign-off goals |
| channels between slices | 12 um or less | 10.8 um | floorplan check |
| SLVT share | 25% or less | 0% | floorplan check |
| static IR drop | 0.7% slice, 2.3% top | slice 0.50% VDD, 0.46% VSS; top 2.13% VDD, 2.29% VSS | sign-off ir |
| power | | slice 41.4 mW; top 192.4 mW with its four slices (each counted with the 41.42 mW of its own run) | sign-off power |
| DRC, LVS, routing | clean | both pass (the deck on 54 of the slice's 270 windows and 279 of the 1,394 of the top's) | sign-off drc, lvs, routing |
| slew | 320 ps | both pass (slice worst 298.5 ps at SS) | sign-off electrical |
| clock slew, port skew | 60 ps at TT, 5% of the period | both pass (slice 46.5 ps at TT; port skew 26.5 ps at SS against 47.15) | sign-off clocks |
| cells | 44,000 a slice, 28,000 top | slice 16,351 routed (11,718 synthesized); top 13,332 of its own | final databases |
| hold cells | | slice 1,047, top 1,877 delay cells | final databases |
| mutants caught | 26 of 30, 14 of 20 control | slice 28 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (one more proved equivalent) | sign-off mutants |
| coverage | 90% lines and branches | slice 100% lines, 98.2% branches; top 100% lines, 99.5% branches | sign-off coverage, in CI |
| scan | full scan, 8 chains a slice, 9 at the top | every chain of both levels shifts end to end on the final netlists (slice 358 and 359 flops, top 1,635 to 1,639 through the slices and 98 on axi_clk) | tests/scan/run.sh in make signoff |

## Status

Closed: the specification, interface and review table (doc/), the reference model and self-checking testbench, the RTL of both levels, the memory release and its test, the constraints of both levels in both modes, scan with a shift simulation through every chain, the four-state reset simulation, the layout of both levels to GDS with their abstracts, the ECO stage, flat timing across the hierarchy, the hand-off views with their check (`make handoff`), the memory release note and the integration notes.

**Release 1.0** is commit 1c5837a with the build of `make signoff` from a clean clone (run record "Closure pass 2"), on which `signoff run --release` ends SIGNOFF PASS on `tsi_slice` (28 checks) and on `tsi_top` (29 checks, levels and record included). The table above gives that build's figures.

**The CAL_POSITIONS change and release 1.0.** The release build was laid out from the RTL before commit 3ed96d1, and the change does not call for a new layout at N = 256. Its databases were not kept on the current machine, so `make signoff` was run again at commit 1c5837a from a fresh clone in one invocation at 8 threads (run record "CAL_POSITIONS at the slices", runs/cal-positions.rst). The slice came out as the release's, figure for figure, and its sign-off run ended SIGNOFF PASS with the release's figures. The top did not: its ECO's first measure read +11.9 ps against the release's +34.8 ps, its last fit left slice 1's registers 64.2 ps ahead of the top's at SS, and flat timing failed (-6.1 ps setup at SS); make signoff failed on that step and on the top's sign-off, whose record check found +5.7 ps of setup against the release's +26.25 ps. The rebuilt top is a layout of its own, and the release build's top is no longer at hand. With the RTL of commit 3c4992f, on this build, sign-off's formal comparisons pass at both levels (`equiv` and `rtl`, 6 of 6 items each) and so do the bench checks (slice 6 of 6, top 15 of 15); the top's synthesis gives the same netlist with and without the change but for source-line attributes. Neither level ends SIGNOFF PASS with the change. signoff tests the slice through the top's bench, and cannot build that bench with the top's parameter override in it, once a netlist or a mutated slice without parameters stands in for the slice's RTL: the slice's run ends SIGNOFF OPEN on six `tool:` rows (design item bench/parameters, gatesim, power, ir, mutants, and the unmeasured power in record), and the top's run, 27 checks passed, is left open by levels and fails record on the slices' power, counted as zero, and on the rebuilt top's setup (+5.7 ps against +26.25 recorded). Each miss stands in signoff/pending with what stands in for it; `scripts/check_slice_parameters.py` in make test holds the override to the top's own CAL_POSITIONS at the default with which the slice is laid out.

**Release 1.1 is not declared.** Its work is in main, but no clean build of it has completed. Three runs of `make signoff` from a fresh clone at 8 threads were made (run record "Release 1.1 build", runs/release-1-1.rst). The first two, at commits 881cc2c and f9858a5, built the slice and signed it off, and both stopped in the top's ECO. The third, at commit 18dedf1 on a new machine that routes about 2.3 to 2.5 times slower, repeated the second figure for figure as far as it ran and was stopped by hand after 7 hours, in the third retry of the route of the top's last ECO round (round 2), since at that pace a clean build takes about eight and a half hours, more than the working session it ran in. None gave a final top, and neither runs/signoff.csv nor the release runs of release 1.1 were made from them.

What release 1.1 changes since 1.0, and where each part stands:

- Spare cells in both layouts (specification, Spare cells): 290 in the slice and 230 at the top in the spares build (run record "Spares pass"), with their check in the floorplan check and spoiled cases that each fail it (tests/cases/spares). In both clean builds the slice's spares passed the check (make signoff step spares_slice); the top's were not checked, having no final top.
- Testbench: the response time of every AXI access and the outcome of every access that a reset cuts off are checked, and around a core reset so are the ready outputs and the deadline of the SLVERR answer (Interface, section Resets); two of the five surviving mutants are killed and the other three written up (tb/mutants.rst; slice and top 29 of 30 in the spares build).
- Top grid: M7 straps at 5.4 um over the slices and an M8/M9 mesh at 10.8 um; sign-off's drop on the spares build's routed top was 1.68% VDD and 1.54% VSS against 2.3% (release 1.0: 2.13% and 2.29%).
- ECO: it reads the constraints again on its extraction, so its port budgets count from the register that the extracted clock puts nearest the mean, and it sizes down delay cells on setup-short paths that keep 15 ps of hold (review row DR-40). This closed the slice's input setup miss of the spares build (-16.2 ps): in both clean builds `tsi_slice` ended **SIGNOFF PASS** in make signoff (28 passed; setup +4.9 ps at SS, hold +3.1 ps at FF, 41.6 mW, IR drop 0.53%, 16,762 standard cells with its spares).
- Slice clocks at the top: the ECO's guard measures the slices by flat timing of its own database ahead of every repair and after the last round, and the fit corrects its estimate by it (DR-35). In the second clean build the guard found the slices within 13 ps of the top's registers at SS, FF and TT after the second round's fit, but the first fit landed slice 1 40 ps past its aim, because the ECO's route takes up the chains' wires again (DR-41).
- The thread count is pinned at 8: the slice came out the same in all three clean builds, and the top's ECO the same in the second and third as far as the third ran, figure for figure, on two different machines. On the current machine the release commit's slice came out as the release's, but its top did not (above), so a build's top is not yet shown to repeat across machines.

Open, said plainly:

- With the CAL_POSITIONS change, neither level has a SIGNOFF PASS: the slice's sign-off cannot build the top's bench with the parameter override (six `tool:` rows in signoff/pending), and the top's is left open by the slice's run. The release build that passed is of the RTL before the change.
- The top rebuilt at the release commit on the current machine fails flat timing and differs from the release build's top (pending row flat_timing); where the two builds part was not looked for.
- The top's ECO: the first clean build stopped in its fit (EST-0104 at an inserted repeater, fixed in f9858a5); the second stopped when the route of its last round kept one short on M6 at `u_slice0/wbus_data[259]` through the router's 30 iterations (DR-42); routed once more by hand with that net's wire taken down, the kept database ended with no marker. The ECO's route stage now routes again up to three times with new seeds and more wires taken down each time (commit 18dedf1). In the third build the last round's route ended on the same short, and the first and second retries put it back (the third was running when the build was stopped): the short is not chance but the slice's west edge, which carries a pin on every M4 track there, and a fix at that cause (sparser edge pins, or a routing blockage on M5 and M6 along the slices' edges) is not tried. No final top exists for release 1.1, so the top's sign-off, flat timing, the hand-off and the top's spare, floorplan and scan steps were not run on one.
- An ECO round does not take minutes (DR-32). Five ways were tried. The wires are taken by the ECO's own access-point search ahead of the end of the global route; kept by moving it, they saved markers but not time, since the router's iterations set up every worker region whatever it holds to route, and the route stopped on DRT-1231. A slice round's route takes 17 to 21 minutes at 8 threads and a top round's 13 to 15 on the machine of the first two builds (73 to 75 minutes at 4 threads in release 1.0), and 42 to 47 and 36 minutes on the third build's machine.
- runs/signoff.csv still holds release 1.0's figures but for the slice's cell area, which was renewed from the spares build; the record check of the slice passed in both clean builds.

## Use

The tools are the installed `signoff` command (the project's sign-off, which the project does not wrap or test), OpenROAD-flow-scripts and OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make test` | landing checks, run by .ci/run: release test, function checks of both levels with mutants and coverage, the testbench's reset runs on a spoiled AXI slave (`make axi-reset-cases`), four-state reset simulation, the top built with CAL_POSITIONS = 128 (`make short-round`), slice flow through global placement with the floorplan checks, early sign-off of both levels |
| `make axi-reset-cases` | the testbench's runs `reset_alone`, `reset_together` and `reset_after_write`, built in Verilator on the RTL, which must pass them, and on a copy of the AXI slave whose view of the core reset takes both reset stages low instead of either, which must fail at least one |
| `make short-round-cases` | the CAL_POSITIONS = 128 run on twelve spoiled copies of the RTL, each of which must fail it |
| `make slice-parameters`, `make slice-parameters-cases` | the check that every slice takes the top's CAL_POSITIONS alone, at a default equal to the slice's (in make test), and its seven spoiled cases |
| `make layout` | both levels to GDS with their abstracts (`make slice-final`, then `make top-final`) |
| `make signoff` | the layout, then `signoff run` on both levels and the project's own checks of the layout: the top ECO's guard on the slices' clocks, floorplan targets with the spare cells and their spoiled cases, scan shift through every chain, the four-state reset simulation and flat timing; it fails unless every step passes and both levels end SIGNOFF PASS |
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
