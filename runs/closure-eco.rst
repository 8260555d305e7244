Closure pass 2: ECO leftovers, slice clock fit, formal comparison, make signoff from a clean checkout
=====================================================================================================

This pass takes the misses that the closure rebuild (run record "Closure pass: both levels rebuilt") left: the slice's last 2.66 ps of setup and 4.3 ps of hold, slice 1's clock 41 to 49 ps late in flat timing with its inputs short of hold at FF, and three misses of the top's formal comparison. Each class has its cause, its fix and its figures before and after. The figures after come from two builds:

- a trial top, rebuilt from synthesis at commit c5dac7b against the closure rebuild's slice views (``make -f flow/flow.mk LEVEL=tsi_top final abstract``, 6 threads), with flat timing of it and of that slice (scripts/flat_timing.sh). It is not a final build: its slice views are the ones that this pass replaces.
- ``make signoff`` from a clean checkout (section below), whose figures are the ones that the README gives.

Slice: hold left where the repair can change nothing
----------------------------------------------------

Cause: the slice's write-bus input registers are fed through the port buffer and a delay cell that the ECO put on the port net, and ports' cells are held fixed in the ECO (the router fails on a port net whose wire was taken down). After the hold repair, 59 of them stayed 2.7 ps short on the flow's figures (4.3 ps at sign-off); the repair printed RSZ-0064 every round and inserted nothing on them, since the net between the port buffer and the register was the only place left and it did not use it. Fix: after the repair, the ECO (``mend_hold`` in flow/scripts/eco.tcl) gives each register input still short of the hold margin a delay cell right in front of it, HB1xp67 for a miss under 12 ps and HB4xp67 above, where the register has at least 100 ps of setup to spare at SS. On the closure rebuild's final slice, a scratch session of this step alone added 126 delay cells and took hold at FF from -2.7 to +5.1 ps on the flow's figures, with setup unchanged.

Slice: setup left at clock-gate enables
---------------------------------------

Cause: a round's setup repair worked on estimates for the nets that it changed and stopped at +2.5 ps, which extraction then measured at -2.7 ps; and with the delay cells above, the worst paths moved to clock-gate enables in ``u_grain`` (``g_position[255].u_gate.u_icg/ENA``, -10.7 ps at SS), which ``repair_timing`` does not take as endpoints: a round measured at -12.5 ps printed RSZ-0098 (no setup violations found). The path runs from ``u_input/config_address_1[2]`` through a BUFx3 with a fanout of 26 and a BUFx5 with a fanout of 48 (102 ps of slew) to the enable logic. Fix: the repair aims 10 ps past zero (ECO_SETUP_MARGIN), and after it ``mend_setup`` sizes up, on each path still short of that margin, the buffer with the slowest output edge, one step of the ladder BUFx2 to BUFx16f at a time, in up to four passes. On a copy of that round's database, 11 sizings took setup at SS from -10.7 to +10.6 ps, hold unchanged.

A third fault came to light in the clean build below: with no timing query between the repair step's reread of the extracted parasitics and the repair, the steps in between left the timer on figures that put round 1 at +13.8 ps at SS, against the -12.5 ps that its extraction measured, and ``repair_timing`` printed RSZ-0098 and repaired nothing. The same session with a query right after the reread found 62 violating endpoints. The ECO now queries the timing after every reread and reads the worst slack again right before the repair (FLW-0077).

Slice ECO of the clean build (flow/scripts/eco.tcl at commit 12f09c4, 8 threads; logs/8_eco_*.log):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS at SS, measured
     - hold WNS at FF, measured
     - slew and capacitance
     - what the round did
   * - 0
     - -23.2 ps
     - -31.8 ps
     - 28
     - 5 long wires repeated, setup repair on 99 endpoints, 19 delay cells after port-fed registers, 256 hold cells, 146 delay cells at register inputs (FLW-0083); 467 cells added, 943 nets routed again, 0 router violations
   * - 1
     - -12.5 ps
     - +1.1 ps
     - 0
     - setup repair on 62 endpoints (+6.3 ps on its estimates), 1 buffer sized up, 3 hold cells, 13 delay cells at register inputs; 16 cells added, 43 nets routed again, 0 router violations
   * - 2
     - +5.8 ps
     - +4.6 ps
     - 0
     - clean; the stage ends

Sign-off of that slice: SIGNOFF PASS with 28 checks passed, setup +5.78 ps at SS, hold +3.18 ps at FF (``signoff run signoff/tsi_slice.toml``, and again with ``--release``; both SIGNOFF PASS). The closure rebuild's slice ended at -2.66 ps and -4.28 ps. The final slice has 16,351 cells (taps and fill aside), 1,047 of them delay cells, and a mean register clock arrival of 387.9 ps at SS and 233.5 ps at FF (its clock report).

Top: slice clocks after routing
-------------------------------

Cause: the chains of BUFx4 repeaters to the slice pins are fitted at the clock tree on estimated wires. Routed, slice 1's chain came out 41 to 49 ps slower than its estimate at every corner, so its registers sat that much after the top's, and flat timing missed hold at FF by 9.7 ps at its input registers. The sign-off of the top alone passed, since it times the slice by its Liberty view. Fix: the top's ECO measures each slice pin again on the extracted wires (flow/scripts/eco_blocks.tcl, sourced by the ECO through ECO_LEVEL_TCL): the pin's arrival plus the slice's insertion delay from its clock report, against the mean of the top's ``clk`` registers, averaged over SS and FF. A chain more than 8 ps off the target is sized up (slowest edge first) or down (fastest edge first) along BUFx4, BUFx6f, BUFx8 and BUFx12, and gets a BUFx4 at the pin when early with nothing left to shrink. The target is 10 ps late on the report's figures, because behind the chains flat timing of the closure rebuild measured the slice's insertion 13 to 30 ps shorter at SS and 2 to 10 ps shorter at FF than the clock report, which gives it with a BUFx4 driving the port.

On the trial top, the ECO's first round moved the four slices from -22.6, +43.5, +19.5 and +15.7 ps to +18.0, +15.1, +17.5 and +15.7 ps on the report's figures (five repeaters sized or added, one of them a new repeater at slice 0's pin), and the stage ended clean after that round (setup +4.0 ps at SS, hold +3.7 ps at FF on its own figures). Flat timing of the trial top with the closure rebuild's slice:

.. list-table::
   :header-rows: 1

   * - figure
     - closure rebuild
     - trial top, fitted
   * - slice means against the top's, SS (ps)
     - -14.4, +48.5, +15.7, +4.0
     - -10.7, -13.8, -4.6, -8.8
   * - slice means against the top's, FF (ps)
     - +7.3, +41.1, +11.4, +3.8
     - +1.7, +6.6, -2.8, -6.9
   * - func hold at FF (ps)
     - -9.7 at 11 endpoints
     - +3.7
   * - shift hold at FF (ps)
     - -9.7 at 9 endpoints
     - +3.7
   * - func setup at SS (ps)
     - -2.7 (inside the slice)
     - -2.7 (inside the same slice)

The remaining miss is the closure rebuild's slice path of the first section, which the new slice replaces.

Top of the clean build (same ECO, 8 threads; logs/8_eco_*.log, FLW-0080 gives each pin before and after the fit on the report's figures):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS at SS, measured
     - hold WNS at FF, measured
     - slew and capacitance
     - slices 0 to 3 before the fit, measured (ps)
     - after the fit, on estimates (ps)
   * - 0
     - +34.8 ps
     - +2.6 ps
     - 52
     - +0.7, +69.7, +4.0, +5.5
     - +11.2, +14.5, +4.0, +5.5
   * - 1
     - -8.1 ps
     - -3.6 ps
     - 0
     - +11.8, -26.7, +1.6, +2.6
     - +11.8, +7.1, +9.8, +2.6
   * - 2
     - +26.3 ps
     - +5.8 ps
     - 0
     - clean; the stage ends
     -

Round 0 also gave 10 clock gates a repeater, repaired setup at 3 endpoints (-30.0 ps after the fit had moved slice 1 earlier) and added 251 hold cells; round 1 repaired one setup and one hold endpoint. Slice 1's chain moves most between rounds: its repeaters, once resized, are legalised and their long wires routed again, and the fit of round 0, made on estimates for those wires, came out 41 ps early after routing. The fit of round 1 brought it back; no third fit was needed, but the stage has no guard of its own on the offsets, so a build whose last fit misses would show only in flat timing.

Flat timing of that top with that slice (``make flat-timing`` as a step of the same ``make signoff``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - TT
   * - slice means against the top's (ps, limit 30)
     - +2.7, -10.1, -3.7, -19.7
     - +11.0, -1.3, -6.9, -14.7
     - +5.3, -6.5, -7.5, -17.4
   * - func setup / hold (ps)
     - +5.8 / +5.0
     - +234.5 / +4.6
     - +167.9 / +10.4
   * - shift setup / hold (ps)
     - +6219.0 / +20.6
     - +6438.5 / +6.0
     - +6362.1 / +12.8

Every mode and corner passes. The summary of make flat-timing (build/flat_timing/flat_timing.txt):

::

   PASS func  SS  setup      5.8  tns       0.0  failing     0   hold      5.0  tns       0.0  failing     0  (60 s)
   PASS func  FF  setup    234.5  tns       0.0  failing     0   hold      4.6  tns       0.0  failing     0  (59 s)
   PASS func  TT  setup    167.9  tns       0.0  failing     0   hold     10.4  tns       0.0  failing     0  (62 s)
   PASS shift SS  setup   6219.0  tns       0.0  failing     0   hold     20.6  tns       0.0  failing     0  (53 s)
   PASS shift FF  setup   6438.5  tns       0.0  failing     0   hold      6.0  tns       0.0  failing     0  (56 s)
   PASS shift TT  setup   6362.1  tns       0.0  failing     0   hold     12.8  tns       0.0  failing     0  (56 s)
   PASS clock SS  slice means against the top's 2.7 -10.1 -3.7 -19.7 ps (limit 30)
   PASS clock FF  slice means against the top's 11.0 -1.3 -6.9 -14.7 ps (limit 30)
   INFO clock TT  slice means against the top's 5.3 -6.5 -7.5 -17.4 ps (limit 30)
   PASS flat timing

Also, the ``axi_clk`` registers of the slave sit 21.7 ps (SS) and 7.2 ps (FF) after the register file's ``clk`` registers (15.0 and 6.7 ps on the closure rebuild), from the clock report of the final top. The final top has 13,332 cells of its own (taps and fill aside), 1,877 of them delay cells, against 13,194 and 1,759 on the closure rebuild.

Top: formal comparison
----------------------

Three misses of the top's ``equiv`` and ``rtl`` checks.

- ``u_registers.losses`` was an unpacked array of four 16-bit counters. Synthesis took it for a memory, merged its four constant-address write ports into two 32-bit words, and named the flip-flops ``losses[0][0]`` to ``losses[1][31]``, so the comparison paired ``losses[1][0..15]`` of the netlist (the RTL's ``losses[2]``) with the RTL's ``losses[1]`` and left 16 registers unmatched on each side. The array is now packed (``logic [3:0][15:0]``), which is never a memory; the netlist names the bits ``losses[0]`` to ``losses[63]``, as the RTL reads. No logic changed. Bench (13 of 13) and coverage pass on the changed RTL.
- Slice 0's scan inputs: the chains enter slice 0 from the top's last scan register (first section of the closure rebuild's record), where the RTL connects them to the ``scan_in`` ports. Those inputs reach only the slice's scan data pins, which ``scan_en = 0`` leaves unselected, and the slice's own sign-off compares it with ``scan_en = 0``. The top's ``[[inserted]]`` entry now holds ``u_slice0/scan_in`` at 0 as well as ``scan_en``; the chain order is tested by the shift simulation through every chain. ``[[inserted]]`` ``ports`` does not take an instance's pins (the check stopped with "u_slice0/scan_in* matches no port of the final netlist").
- The slice abstract that the top was routed with: the top is now built after the slice's final abstract.

``signoff run signoff/tsi_top.toml --only rtl,equiv`` on the trial top's placed netlist (copied as final.odb to a scratch folder, with its synthesized netlist) passed every item of both checks and failed only on the four pending rows that then stood for these misses; the rows are removed.

make signoff from a clean checkout
----------------------------------

``make signoff`` (NUM_CORES=8) ran in a fresh clone of the repository with an empty build folder of its own. How it went:

.. list-table::
   :header-rows: 1

   * - invocation
     - commit
     - what happened
   * - 1
     - 0c712bf
     - 02:08 to 02:52 UTC: the platform copy and the slice from synthesis through detailed routing (44 minutes), then stopped in the slice's first ECO round, since a fault found in parallel on the trial builds changed the ECO (the top's clock fit and the setup sizing). The slice's routed database had the same via count and the same first ECO measure as the closure rebuild's (-23.2 ps, -31.8 ps, 28), so the stages whose stamps had been set back by hand in that pass rebuild to the same result.
   * - 2
     - e91a09b
     - the stages up to routing kept by their content stamps; stopped in the slice's ECO when its round 1 printed RSZ-0098 on a round measured at -12.5 ps.
   * - 3
     - 73da8ea
     - stopped again in the slice's ECO when the worst-slack query before the repair gave +13.8 ps on the same round; the fault was in the timer's state after the reread (section on the slice's setup).
   * - 4
     - 12f09c4
     - layout of both levels passed (95 minutes: the slice's ECO in two rounds, then the top from synthesis), handoff, floorplan checks, scan shift of every chain (slice 34 s, top 373 s), the four-state simulation and flat timing passed. The slice's sign-off step failed although its run ended SIGNOFF PASS: its transcript's folder did not exist yet in a clean build, so ``tee`` could not open it. Stopped in the top's sign-off.
   * - 5
     - cc69307, then 1c5837a
     - the step makes the folder first (scripts/steps.sh). Layout and hand-off kept by their stamps, the floorplan checks and the scan shift run again and passed. The run was then held between the scan and four-state steps while the top's release run (below) finished, and the clone was moved to 1c5837a, which changes only runs/signoff.csv, before the four-state, flat timing and sign-off steps ran. It ended with every step passed and exit status 0, in 3,780 s of wall time (06:03 to 07:06 UTC, the hold included):

::

   == layout             passed in 1 s
   == handoff            passed in 5 s
   == floorplan_slice    passed in 10 s
   == floorplan_top      passed in 15 s
   == scan_slice         passed in 25 s
   == scan_top           passed in 385 s
   == fourstate          passed in 1291 s   (the hold above included)
   == flat_timing        passed in 62 s
   == signoff_slice      passed in 371 s
   == signoff_top        passed in 1615 s
   10 passed, 0 failed

   SIGNOFF PASS tsi_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, which has no copy of the locked limits beside it; the project's own copies of them are in signoff/ and the limits files include them.

Wall time: the layout took 44 minutes up to the slice's routing in invocation 1 and 95 minutes from the slice's ECO to the top's abstract in invocation 4; the checks and sign-off steps of invocation 5 took 3,780 s with the hold. A build from scratch in one uninterrupted invocation was not made, since each stop was for a fault that the run itself had shown; from the parts above it would take about two hours and a half for the layout and about an hour for the checks and the two sign-off runs, at 8 threads.

Release runs
------------

On the same build, ``signoff run --release`` ended SIGNOFF PASS on the slice (28 checks passed) at commit 12f09c4. On the top it first ended SIGNOFF FAIL with 28 checks passed and one failed: record, since runs/signoff.csv still held the top's power from the closure rebuild (26.61 mW, when its levels check had failed and the slices counted as zero), against 192.41 mW now. The figures that moved were recorded again from the same build (``signoff run --record``: the slice whole, the top's power, slack, size, design, routing, parasitics and placement checks) and committed as 1c5837a, on which both release runs ran again: the slice's ended SIGNOFF PASS (28 checks, record included). The top's ended SIGNOFF FAIL with 27 checks passed and two failed, levels ("no run of its own has judged this GDS") and record (power 26.73 mW against 192.41): it ran beside ``make signoff``, whose slice sign-off and the slice's release run emptied and rewrote their folders while the top's power and levels checks looked for the slice's run, so the slices counted as zero. This is a fault of how the runs were started side by side, not of the design; the plain top run of ``make signoff``, made after its slice run, passed both checks. A third release run of the top, started alone at 07:16 UTC (12 threads), ended SIGNOFF PASS with 29 checks passed, levels and record included. Release 1.0 is therefore commit 1c5837a with this build.

Sign-off figures of the clean build: slice setup +5.78 ps at SS and hold +3.18 ps at FF, 41.42 mW, IR drop 0.50% (VDD) and 0.46% (VSS); top setup +26.25 ps, hold +5.76 ps, 192.4 mW with its slices, IR drop 2.13% (VDD) and 2.29% (VSS) against 2.3%, the DRC deck on 279 of 1,394 windows with no marker in the judged rules, mutants 28 of 30 and 19 of 20, coverage 100% of lines and 99.5% of branches.
