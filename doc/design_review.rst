Design review
=============

Each row is a fault found by review, with the case that shows it, its fix and the test or run that covers it. DR-1 to DR-10 were found in the plan before design work, DR-11 to DR-13 in a second review of the design, and DR-14 to DR-23 in the sign-off reports of the first full pass and in an independent review of the change that followed, DR-24 to DR-28 in the ECO logs, flat timing and formal comparison of the closure rebuild, DR-29 to DR-34 in the hand-off of release 1.0 as its integrator would read it, DR-35 to DR-39 in a review of the plan for release 1.1, DR-40 in the sign-off of the spares build, DR-41 and DR-42 in the clean builds of release 1.1, and DR-43 in a run of the top built with CAL_POSITIONS = 128. Testbench runs are named by their ``+test`` argument. They were run on the RTL by the sign-off bench check of ``tsi_top``, which passed 13 of 13 items and measured 135.74 Gb/s a port and a read latency of 7 cycles. A status of planned means that the run has not been made yet. Physical figures come from the placement of the trial netlist, or from a trial clock-tree run of the slice outside the flow, and are named with their report.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A bank register drives the data input of the page macro beside it. With the macro clocked 60 ps after the register, hold at FF needs 60 + 50 + 8 = 118 ps against 30 to 60 ps of clock-to-output and wire, so each of the 1,268 macro inputs of a slice needs four to eight hold buffers.
     - serious
     - The SRAM clock pins are taken about 60 ps ahead of the leaves that drive their inputs, and the read cycle gains the 60 ps.
     - slice clock tree and hold repair at FF, with the macro-input hold slack and the count of hold buffers. On the rebuilt slice (run record Rebuilt slice through sign-off, extracted parasitics) the SRAM clock pins lead the registers that drive them by 35 to 76 ps at FF, the worst macro-input hold slack is 20.8 ps, 691 hold buffers were added in all, and sign-off's hold check passes at +2.7 ps.
     - passes on the rebuilt slice
   * - DR-2
     - After a completed write, the request, the acknowledge and their registered copies are all 1. A core reset alone clears only the core's copies, so the core replays the held write after release. An AXI reset alone clears only the AXI ends, so the slave drives BVALID with no transaction outstanding.
     - serious
     - Each side registers the other's reset, and either reset clears both ends of the handshake. An accepted access cut off by a core reset is answered with SLVERR, a core access cut off by ``axi_rst_n`` finishes without an acknowledge, and the ready outputs stay low until both sides are out of reset and idle.
     - testbench runs reset_alone and reset_together
     - covered, passes
   * - DR-3
     - After a core reset and before the first ``round_start``, software sets the swap bit and then writes a map word. The swap waits for a round boundary that never comes, the map write waits for the swap, and the slave, which holds one transaction, hangs on all later accesses.
     - serious
     - While the calendar is stopped, a swap takes effect without waiting for a round boundary and is complete by the time its write response is taken.
     - testbench run swap
     - covered, passes
   * - DR-4
     - Calendar 1 carries port 0 word 33 at position 10, and the calendar 0 half of that map word is blank (port 0 word 0) behind an idle grain. The conflict check gives the bank to calendar 0, so calendar 1 sends idle in each round, and the arbitrary maps after power-up raise about 64 false conflicts a round in each slice.
     - serious
     - Only a normal grain with a word index below N requests its bank.
     - testbench run conflict
     - covered, passes
   * - DR-5
     - Position N-1 reads page P at edge 5, and one cycle later the write of position 0 of the next round restarts the health record of P. The substitution for N-1 at edge 7 sees the new record, so a port that lost lock sends a word of a bad round as data.
     - serious
     - The health bit of the source port is sampled with the read at edge 5 and carried with the data.
     - testbench run align, with AIS checked at each position including N-1
     - covered, passes
   * - DR-6
     - ``round_start`` arrives at position 100 while page P is being written. If the page toggles, P holds words 0 to 100 of one round and the rest of an older round and reads as good. If it does not toggle, egress repeats a round.
     - serious
     - A re-phase toggles the page, the page that was cut short never gets its complete flag, and the aligners hunt again, so egress carries AIS until whole rounds are written.
     - testbench run round_start (early, late, missing and repeated strobes)
     - covered, passes
   * - DR-7
     - The SRAM Liberty of the kit puts 1.345 pJ on each clock edge, about 262 mW for the 80 macros against 110.4 mW by budget, and sign-off adds the budget on top. At about 2.7 W/mm2 the top grid misses its share of the IR drop.
     - serious
     - The run-time copy of the views drops the placeholder power tables, sign-off adds the budget to each instance, and power and IR figures are marked as resting on budgeted SRAM power. The IR drop is split 2.3% to the top and 0.7% to a slice.
     - power and IR drop of both levels at sign-off, with the macro power shown per instance. The rebuilt slice gives 41.0 mW and passes its 0.7% share of IR drop on both rails, after the first routed slice had dropped 1.01% (VDD) and 1.14% (VSS) and the core grid's M5 pitch was halved.
     - passes at both levels: on the clean build (run record Closure pass 2) the top gives 192.4 mW with the slices and drops 2.13% (VDD) and 2.29% (VSS) against its 2.3%
   * - DR-8
     - Over the port banks the macros block M1 to M4 and M5 runs north and south, so M6 alone carries about 765 east-west wires between groups 0 and 1. Stock straps leave about 1,150 tracks, and a global-route reduction of a quarter leaves about 860.
     - minor
     - Sparse M6 straps over the groups, the macro supply pins reached from M5, and a small M6 reduction.
     - slice global route after placement (4_place_congestion.rpt) and after the clock tree (logs/6_groute.log). On the rebuilt slice M6 is 42.5% used after an 11.5% reduction, with no overflow on any layer after the router's extra iterations, and detailed routing ends with no violation.
     - passes on the rebuilt slice
   * - DR-9
     - With ``clk`` at 10 ns in shift, an ``axi_clk`` declared as divided by two is timed at 20 ns, so chain 8 and its ports are timed at half the shift rate.
     - minor
     - The clock controller bypasses its divider in shift, the shift constraints declare ``axi_clk`` divided by one, and the integration notes state it.
     - sign-off timing in shift mode, showing both clocks at 10 ns
     - shift mode timed in the top's whole sign-off at 10 ns: setup passes, and the worst hold misses (signoff/pending) are the register file's, as in func mode
   * - DR-10
     - Software writes the standby map for a new connection, sets the swap bit and then enables the grain. The grain write lands before the swap, and the old map's entry for that position goes out as data until the swap.
     - minor
     - The order is specified (enable a grain after the swap is done, and set it idle before a swap that disconnects it), and so is the outcome of the wrong order.
     - testbench run swap, with both orders
     - covered, passes
   * - DR-11
     - With a lead of 40, a fault at word 3 of ingress round R+1 arrives while the last 40 words of the complete round R are still being read out of the aligner buffer. A single health bit per port marks those words bad, and the page record turns all of round R into AIS.
     - serious
     - Each aligner keeps one health bit per calendar page and tags each round with the page into which it will be written, so a fault clears only the bit of its own round.
     - testbench run align
     - covered, passes
   * - DR-12
     - Block sign-off timed ``clk`` and ``axi_clk`` as if their pins had no skew. On the chip the clock controller and its wiring leave some skew, so hold can fail on paths between the two clocks.
     - serious
     - A pin-skew limit of 30 ps is added to the setup and hold uncertainty between the two clocks in both directions, and the integration notes state the limit.
     - the inter-clock uncertainty in the func and shift constraints of the top (hold 38 ps in both modes, setup 86.6 and 58.3 ps in func and 330 ps in shift), and sign-off timing of the top at FF
     - passes: the top's sign-off times the paths between the clocks with this uncertainty, and its hold check passes at FF (+5.76 ps in release 1.0, run record Closure pass 2); signoff/pending holds no hold miss
   * - DR-13
     - The AXI side sees ``rst_n`` later than the core does, so the slave could accept an address after the core had entered reset.
     - serious
     - A three-stage core reset pipeline. The AXI side takes its first stage and drops its ready outputs before the core enters reset two stages later, and the delay is counted in the minimum reset length.
     - testbench runs reset_alone and reset_together
     - covered, passes
   * - DR-14
     - Every top chain entered on the south edge and went straight to slice 0, about 400 um north. The routed top missed setup at SS by 132 ps from ``scan_in[0]`` to ``u_slice0/scan_in[0]`` against the 470 ps scan budget of function mode.
     - serious
     - Chain k climbs from its south pin through its share of the top's ``clk`` registers, row by row up the west strip, then runs through slices 0 to 3 from north to south and ends beside the south pins, so no hop crosses the die.
     - scan shift simulation of every chain on the routed netlists (tests/scan/run.sh), and the top's setup at SS
     - passes: the top's setup at SS passes at sign-off, and the scan shift simulation passes all nine chains (run record Closure pass: both levels rebuilt); the equivalence checks' view of slice 0's scan inputs is settled by DR-28
   * - DR-15
     - The routed top missed setup at SS by 70.8 ps at ``u_registers/response_rdata`` and by 25.2 ps at the response gate's enable, from ``slice_select[1]`` in the south-west corner. The AND-OR that selects a slice's read data was placed about 230 um north, beside the data, so the select crossed the strip and the result came back in one cycle. The configuration bus itself met timing, with 79.6 ps at slice 0's request as its thinnest margin.
     - serious
     - A register stage for request and read-back beside each slice's west pins (``tsi_config_stage``), and the read data returned as an OR of the stages' outputs, each gated by its own done, so no select crosses the strip. Slice accesses take 2 more ``clk`` cycles (10 instead of 8 from the address handshake to the response).
     - testbench (13 of 13 items), mutants and coverage at sign-off; an independent review of the change, which found the select path from the sign-off report; the top's setup at SS
     - passes: bench, mutants and coverage pass, and the top's setup at SS passes at sign-off
   * - DR-16
     - The first text for the stage blamed the configuration bus for the setup misses, against the slice's port budgets that the specification derives, and its response times left the accesses that the top answers with SLVERR unclassified.
     - minor
     - The specification gives the measured cause, and the interface gives 4 cycles for every access that the top answers itself, SLVERR included, and 10 for a slice access.
     - the independent review of the change, and the response times measured in a short simulation of the RTL (the testbench does not check them)
     - corrected in the documents
   * - DR-17
     - The routed top missed hold by 39.4 ps at FF and 45.6 ps at SS inside the register file, from ``access_address`` to ``hit_map`` and ``slice_select``. Its ``axi_clk`` registers sat 23.9 ps (SS) and 18.7 ps (FF) after the register file's ``clk`` registers, on top of the 38 ps of inter-clock hold uncertainty, and the ECO's clock-gate repeaters were timed without their wires.
     - serious
     - The ``axi_clk`` branch is padded to the mean of the register file's ``clk`` registers rather than to the tree's arrival, hold is repaired with the kit's delay cells, and the ECO times every changed net on estimates where its extracted parasitics are gone.
     - the clock report of the final top (axi_clk against the register file), and hold at FF and SS at sign-off
     - passes: axi_clk sits 15.0 ps (SS) and 6.7 ps (FF) after the register file's clk registers, and the top's hold passes at sign-off in both modes
   * - DR-18
     - The routed top had 4,302 hold buffers against 6,687 placed cells. About 3,935 of them sat on the ingress paths (1,891 ahead of the aligners' input registers and about 2,044 ahead of the input port buffers), 445 ahead of the register file and about 370 in the top's glue logic. An ingress input has no minimum delay from the mean register arrival, and with 5% early and late derates on an insertion delay of about 410 ps at FF each ingress register needed about 50 ps of hold, or four to eight BUFx2 cells of 11 ps.
     - moderate
     - Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67, 28.6 ps at FF for HB4xp67 against 11 ps for BUFx2, at 1.4 times its area), which the platform's dont-use list takes out with the other weak cells and the flow releases for hold repair only. The insertion delay that sets the need stays, since the slice pins must lead the top's registers by the slice's own insertion delay.
     - count of hold buffers on the final top
     - improved: 1,759 delay cells on the final top against 4,302 buffers, and hold passes; the cause stays
   * - DR-19
     - The top's ECO stage ran one round: a second round repaired hold at 607 endpoints with 2,533 buffers, and its incremental global route had not ended after 20 minutes. On the rebuilt slice the router then stopped on register pins without an access point (DRT-1231).
     - moderate
     - A round that improves none of setup, hold and the electrical count ends the stage, nets changed by the repair are timed on estimates, long wires that extraction finds over the slew limit get a repeater halfway, new cells are legalised a site clear of their neighbours, the nets beside them are routed again, and access points are found again after the repair's placement.
     - the ECO stage of the final slice and top (logs/8_eco_*.log)
     - passes: on the clean build the slice's ECO ends clean after two rounds and the top's after two (run record Closure pass 2)
   * - DR-20
     - In the slice, 17 of 848 port registers sat 47.28 ps from the mean at SS against 47.15 ps, because the input strip was clocked 25 ps early for its hold. One register D pin (``u_config.cfg_rdata[17]``) saw 397 ps of slew at the end of a 130 um wire from a 16x buffer that the estimates had within the limit.
     - moderate
     - The input strip is clocked at the mean and its hold is met with delay cells, the ECO delays port registers more than 35 ps ahead of the mean, and wires are repeated beyond 100 um from placement on.
     - port skew and slew at the slice's sign-off
     - passes: slew and port skew pass at the slice's sign-off, and the last setup and hold misses were closed by the ECO changes of DR-24 and DR-25
   * - DR-21
     - Flat timing put the slices' mean register arrival 56.0 to 12.5 ps before the top's at SS (limit 30 ps) while FF was within 30 ps. The slice pins were fed through BUFx12 repeaters over up to 400 um, whose delay grows less from FF to SS than the top's padding of BUFx4 cells and the slices' own trees.
     - serious
     - The slice pins are fed through chains of the same BUFx4 cells that pad the top's branches, each chain is fitted to the mean of its offsets at SS and FF, and the top's branches are balanced at SS, where setup binds.
     - flat timing of the final levels in both modes at SS, FF and TT (make flat-timing)
     - passes since the post-route fit of DR-26: all four slices within 20 ps at SS, FF and TT, and flat timing passes
   * - DR-22
     - ``make signoff`` had never run from a clean checkout, so the sign-off figures came from steps run one at a time.
     - moderate
     - The target rebuilds both levels and runs every step, the hand-off views and their check included.
     - make signoff from a clean checkout
     - run: make signoff from a clean clone, in five invocations with the stages kept by their content stamps (run record Closure pass 2); both levels end SIGNOFF PASS on that build
   * - DR-23
     - The specification's cell counts still came from the trial placement.
     - minor
     - The counts are replaced by the final routed figures, with the run named.
     - specification, section on size
     - corrected
   * - DR-24
     - The slice's ECO left 59 write-bus input registers 4.3 ps short of hold at FF (sign-off) after three rounds. Each is fed through the port buffer and a delay cell on the port net, cells that the ECO holds fixed, and the hold repair printed RSZ-0064 every round without inserting anything on the one net left, between the port buffer and the register.
     - moderate
     - After the hold repair, the ECO gives each register input still short of its 5 ps margin a delay cell right in front of it (HB1xp67 under 12 ps, HB4xp67 above) where the register has 100 ps of setup to spare.
     - the slice's ECO log (FLW-0082, FLW-0083) and hold at FF at the slice's sign-off
     - passes: the ECO gave 146 register inputs a delay cell in round 0 and 13 in round 1, and the slice's hold at FF passes at sign-off (+3.18 ps; -4.28 ps before), run record Closure pass 2
   * - DR-25
     - The slice's ECO left setup 2.7 to 12.5 ps short at SS. Its repair worked on estimates for the nets that it changed and stopped at +2.5 ps where extraction then measured -2.7 ps; the worst paths then ended at clock-gate enables in ``u_grain``, which ``repair_timing`` does not take as endpoints; and with no timing query between the timer's refresh and the repair, a round measured at -12.5 ps printed RSZ-0098 (no setup violations found) and repaired nothing.
     - moderate
     - The repair aims 10 ps past zero, reads the worst slack right before it starts, and is followed by sizing up, on each path still short of the margin, the buffer with the slowest output edge.
     - the slice's ECO log (FLW-0077, FLW-0078, FLW-0090) and setup at SS at the slice's sign-off
     - passes: the slice's ECO ended clean after two rounds (+5.8 ps at SS measured), and its setup passes at sign-off (+5.78 ps; -2.66 ps before), run record Closure pass 2
   * - DR-26
     - The slice-pin chains are fitted at the clock tree on estimated wires. Routed, slice 1's chain came out 41 to 49 ps slower than its estimate at SS, TT and FF, so flat timing put its registers that much after the top's and missed hold at FF by 9.7 ps at its inputs, while the top's sign-off, which times the slice by its Liberty view, passed. A rebuilt top then came out of routing with slice 0's registers 22.6 ps early and slice 1's 43.5 ps late on the slice's clock-report figures.
     - serious
     - The top's ECO measures each slice pin again on the extracted wires against the mean of the top's ``clk`` registers and sizes the chain's repeaters up or down, or adds one at the pin, until it is within 8 ps of a target 10 ps late on the report's figures (flat timing measured the slice's insertion behind the chains 13 to 30 ps shorter at SS and 2 to 10 ps at FF than its clock report).
     - flat timing in both modes at SS, FF and TT (make flat-timing), and the top's ECO log (FLW-0080)
     - passes: on the clean build the slices sit +2.7, -10.1, -3.7 and -19.7 ps from the top's registers at SS and +11.0, -1.3, -6.9 and -14.7 ps at FF, and flat timing passes in both modes at SS, FF and TT (hold at FF +4.6 ps func, +6.0 ps shift), run record Closure pass 2; the stage has no guard of its own on the offsets
   * - DR-27
     - The formal comparison of the top with its RTL failed on 32 registers. Synthesis took the unpacked array ``u_registers.losses`` (four 16-bit counters) for a memory, merged its constant-address write ports into two 32-bit words and named the flip-flops ``losses[0][0]`` to ``losses[1][31]``, so ``losses[1][0..15]`` of the netlist (the RTL's ``losses[2]``) were paired with the RTL's ``losses[1]``.
     - minor
     - The array is packed (``logic [3:0][15:0]``), which synthesis never takes for a memory; its bits are named alike in the netlist and in the RTL. No logic changed.
     - the top's rtl and equiv checks at sign-off; bench and coverage on the changed RTL
     - passes: the top's rtl and equiv checks pass at sign-off of the clean build
   * - DR-28
     - With the chains entering slice 0 from the top's own registers (DR-14), the comparison of the top with its synthesized netlist and its RTL failed on ``u_slice0/scan_in[0..7]``, which the RTL connects to the ``scan_in`` ports.
     - minor
     - The top's ``[[inserted]]`` entry holds ``u_slice0/scan_in`` at 0 with ``scan_en`` in the functional comparison: those inputs reach only the slice's scan data pins, which ``scan_en = 0`` leaves unselected, and the slice's own sign-off compares it with ``scan_en = 0``. The chain order is tested by the shift simulation through every chain.
     - the top's equiv and rtl checks at sign-off; tests/scan/run.sh on the final netlists
     - passes: the top's rtl and equiv checks pass at sign-off of the clean build, and the shift simulation passes all nine top chains
   * - DR-29
     - Neither level held spare cells, so a logic fix found after tape-out would have needed every mask again.
     - serious
     - Spare clusters at both levels (specification, Spare cells): 29 in the slice and 23 at the top, ten spares each, inputs on tie cells, outputs open, gates dont_touch, the flops on ungated ``clk`` leaves and off the scan chains, spread over each level's regions in proportion to its logic.
     - the floorplan check on the final databases, which reports the spares by region and fails on a connected output, an untied input or supply, a flop off an ungated leaf or a region without spares; its spoiled cases in tests/cases/spares (make signoff steps spares_slice and spares_top)
     - passes: 290 spares in the slice and 230 at the top in every region, both final databases pass the check and every spoiled case fails it, run record Spares pass
   * - DR-30
     - Five mutants survived without a better test: slice ``config_request_1`` stuck at 1 and ``run_4`` stuck at 1, top ``port_4[2]`` stuck at 1, the register file's ``abandoned`` flag and ``page_3`` inverted.
     - moderate
     - Runs ``isolation`` (every calendar reads every port while one port at a time loses lock) and ``reset_after_write`` (a grain write is the last access before a core reset) kill the first and third. ``run_4`` and ``page_3`` change no output where the slice is used, and ``abandoned`` only delays a ready that the interface bounds from below; the reasons are in tb/mutants.rst.
     - sign-off mutants of both levels
     - two killed (slice 29 of 30 and 20 of 20, top 29 of 30 and 19 of 20 in the function runs with the new tests); the other three stand, with their reasons
   * - DR-31
     - The testbench did not check the response times that Interface, section AXI4-Lite slave, gives, so a slave that answered a cycle late passed.
     - moderate
     - Every access that no reset cuts off is timed from its address handshake to its response: 4 ``clk`` cycles for the top's own registers, 10 for a slice, up to one calendar round more for a map access behind a pending swap. An access cut off by a reset is checked against Interface, section Resets (DR-37).
     - the bench check of both levels; the check was seen failing on a copy of the slave with one more register stage (tb/mutants.rst)
     - passes
   * - DR-32
     - An ECO round that changed 16 cells routed the whole slice: 73 and 75 minutes a round at 4 threads, with 3,744 markers after the router's first iteration, as many as the slice's first route.
     - serious
     - Cause: ``global_route -end_incremental`` takes the detailed wires of every net when it ends (16,145 wires before it, none after, in a probe of round 0), so the router starts from nothing. Keeping the wires (set aside around the global route) left the router without an access point on a register pin of the input strip (DRT-1231), and holding the routed nets as special wiring crashed the router as it wrote the access points back. The stage keeps the full route for now, at 8 threads and with the router in a session of its own. A fifth look (run record Release 1.1 build, section ECO routing time) found that it is the ECO's own ``pin_access`` ahead of the end of the global route that takes the wires, not the global route alone; with it moved after the global route only the 211 changed nets of a slice round were open, but the router's iterations took as long (825 s for the first at 6 threads, against 786 s at 8 for the full route), its threads setting up every worker region, and the route stopped on DRT-1231 as before.
     - the ECO logs of both levels (round times printed by flow/scripts/eco_rounds.sh)
     - missed after five trials: the three of run record Spares pass, a route from the DEF with every routed net held as special wiring (run record Release 1.1 build), which routed a round of 211 open nets clean in 717 s at 3 threads without crashing but was not taken through sign-off or into the flow, and the wires kept by moving ``pin_access`` after the global route, which saved markers but not time and stopped on DRT-1231. A slice round takes 17 to 21 minutes at 8 threads and a top round 13 to 15 on the machine of the first two clean builds (73 to 75 minutes at 4 threads in release 1.0), and 42 to 47 minutes and 36 minutes on the slower one of the third
   * - DR-33
     - The Makefile built at 4 threads, the release at 8, and the routers' results differ with the thread count: at 4 threads the top's first ECO measure read setup +1.6 ps and hold +0.7 ps, against +34.8 and +2.6 ps in the release build, and a release needed five invocations of ``make signoff``.
     - serious
     - The Makefile's default is 8 threads, the count that the release is built at (``NUM_CORES ?= 8`` in flow/flow.mk and in scripts/signoff.sh).
     - one uninterrupted ``make signoff`` from a clean clone at 8 threads
     - partly: ``make signoff`` ran twice from a fresh clone at 8 threads, uninterrupted; the slice came out the same in both, figure for figure, but neither build completed the top. A third, on a new and slower machine, repeated the second figure for figure as far as it ran (the slice to its abstracts, the top's ECO into round 2) and was stopped by hand after 7 hours, since at that machine's pace a build takes about eight and a half hours (run record Release 1.1 build)
   * - DR-34
     - The top's VSS drop was 2.29% against its 2.3% share, with no margin for the budgeted SRAM power.
     - moderate
     - The worst node of each rail is a slice's supply connection: each slice draws about 60 mA from the M8/M9 mesh through the top's M7 straps over it to its M6 pins. The slices' M7 straps are at 5.4 um (10.8 before) and the M8/M9 mesh at 10.8 um (21.6). In OpenROAD's analysis of the placed top with the slices at 41.4 mW, this took the drop from 2.09% VDD and 2.26% VSS to 1.13% and 1.00%; the slice straps alone gave 1.65% on both rails, the mesh alone 1.45% and 1.57%.
     - sign-off ir of the top
     - passes: sign-off measured 1.68% VDD and 1.54% VSS on the routed top (2.13% and 2.29% before), run record Spares pass
   * - DR-35
     - The top's ECO fitted the slice-pin clock chains on estimated wires with no guard of its own: slice 1 moved 41 ps between rounds, and only flat timing would have caught a last fit that missed. A guard on the fit's own tolerance would fail layouts inside the 30 ps limit (the slices sat about +7, -6, -5 and -17 ps in release 1.0) and leave no final database.
     - serious
     - The top's ECO measures each slice's registers against the top's by flat timing of its own database and extraction with the slice's final netlist and extraction, at SS, FF and TT (flow/scripts/eco_guard.tcl, which runs scripts/flat_timing.sh in function mode), ahead of each repair and after the last round. Ahead of a repair, the difference between the flat figures and the abstract's estimate (the pin's arrival plus the slice's insertion from its clock report) corrects the fit of the slice-pin chains, which aims at the centre of SS and FF. After the last round the figures must lie within 30 ps less a stated margin of 2 ps (the final stage's extraction against the ECO's); on a miss the stage makes one more fit, route and repair round, and if a slice is still outside, the database is kept, the figures are written, and the make signoff step slice_clocks fails while the other steps run.
     - the top's ECO guard report (build/tsi_top/reports/8_eco_guard.rpt, one copy a round in build/tsi_top/logs), the make signoff step slice_clocks, tests/cases/eco_guard, in which the guard fails with 0.1 ps of limit left; flat timing
     - partly: in the second clean build the guard read the slices 7 of 12 figures outside before round 0 and 2 after it, with slice 1 40 ps past the fit's aim (DR-41), and all within 13 ps of the top after round 1; the route of the last round then failed (DR-42), so no final top was made and flat timing was not run on one (run record Release 1.1 build). On the spares build's final top the guard gave flat timing's figures exactly and failed as flat timing had
   * - DR-36
     - A spare flip-flop clocked from the tree fails a check that wants every spare input tied, and the chain check wants every scan flop on a chain, so spare flops would fail one check or the other.
     - serious
     - Spare flops are scan flops off the chains with D and SI tied and SE tied low, clocked from an ungated ``clk`` leaf. The spare check tests that clock connection instead of a tie, and the chain check leaves out the flops that the spare query returns.
     - the floorplan check on both final databases and its spoiled cases (a flop behind a clock gate, on a macro's clock net, on ``axi_clk``, SE tied high)
     - passes: the check takes the spare flops' own leaves, which the tree builder gave twelve read-strip flops of the slice, and each clock case (gate, macro net, chain net, gate branch, ``axi_clk``) fails it, run record Spares pass
   * - DR-37
     - A response-time check on every access fails the reset tests, where ``rst_n`` cuts off a slice read that Interface, section Resets, answers with SLVERR at no stated cycle, and ``axi_rst_n`` leaves no response at all.
     - serious
     - The cycle check covers the accesses that no reset cuts off. An access whose response would come after the core reset clears the core must be answered SLVERR, and one cut off by ``axi_rst_n`` must get no response.
     - testbench runs reset_alone and reset_together with the check in
     - passes
   * - DR-38
     - Closing the spares, the grid and the guard first and changing the ECO's routing afterwards would redo closure, with full builds of four to six hours each.
     - serious
     - The ECO's routing and the thread count were taken first, the top's grid was found on the placed top against fixed slice views, the spares were built by level builds that keep their stamps, and one clean build ends the release.
     - the ECO round times before and after (DR-32)
     - partly: three clean builds were run; the first stopped in the top's ECO on EST-0104, the second on a router short in the top's last ECO round, and the third was stopped by hand after 7 hours in the top's ECO round 2, so release 1.1 has no complete build (run record Release 1.1 build)
   * - DR-39
     - Release runs made before runs/signoff.csv is recorded from the new build fail the record check, since the spares change both levels' cell counts, area and power, as the top's did in release 1.0.
     - minor
     - runs/signoff.csv is recorded from the clean build's sign-off runs and committed by itself, then ``signoff run --release`` runs on the slice and then on the top, one at a time.
     - both release runs
     - open: no clean build completed, so runs/signoff.csv was not recorded from one and the release runs of release 1.1 were not made; the slice's cell area in runs/signoff.csv was renewed from the spares build
   * - DR-40
     - The slice's write-bus inputs missed setup by 16.2 ps at SS in sign-off of the spares build, where the ECO had read +4.9 ps on the same paths. The constraints' ``at_mean_arrival`` chooses the register that its port budgets count from when the constraints are read, and the ECO read them before the extracted parasitics: it chose ``u_bank3/address[10]``, whose extracted arrival at SS is 387.3 ps, where sign-off chose ``u_bank0/write_word[57]`` at 408.4 ps, so the input budget was 21 ps too easy. The same paths each carried two HB4 delay cells, with 70.6 ps of hold slack at FF once timed from the extracted reference.
     - serious
     - The ECO reads the constraints again once the extraction is read, and the extraction again after them (``read_extraction`` in flow/scripts/eco.tcl); the reference is then the register nearest the mean at SS and FF together, 413.1 ps at SS on that build. Ahead of the setup repair, a delay cell on a path short of setup is sized down a step, in up to four passes, where the path keeps 15 ps of hold slack at FF (``trim_hold_cells``), since the setup repair neither removes nor resizes the delay cells; taking the cell out broke the incremental global route (GRT-0703).
     - the slice's ECO logs (FLW-0143 names the reference, FLW-0144 counts the cells sized down) and sign-off slack of the slice
     - passes: the slice's ECO ended clean after two rounds (+0.5 ps setup, +3.1 ps hold), and its sign-off in both clean builds ended SIGNOFF PASS with setup +4.9 ps at SS and hold +3.1 ps at FF (run record Release 1.1 build)
   * - DR-41
     - The top's fit of the slice-pin chains is judged on the extracted wires of the round before, but the ECO's route takes up every net again, the chains' too. In the second clean build the fit sized five of slice 1's seven repeaters up to move it 52 ps earlier on its estimate; the route made the slice pin 107 ps earlier at SS, 36 ps more than the same sizes give on the wires before the route, and the slice landed 40 ps past its aim.
     - serious
     - The guard measures after every round and the next fit corrects it; the fit's remaining error is that of the route, so the stage needs one round more for each large fit. The cause is the ECO's full route (DR-32).
     - the guard's reports of each round (build/tsi_top/logs/8_eco_guard_N.rpt)
     - open: in the second clean build the slices were within 13 ps after the second fit, run record Release 1.1 build
   * - DR-42
     - The top's last ECO round of the second clean build ended its route with one short on M6, which the router kept through its 30 iterations, between the wire of ``net10291`` into ``u_slice0/wbus_data[259]`` and the slice's obstruction at its west edge, so the stage failed and no final top was made. Each round routes the whole top again (DR-32), so any round can end on such a marker.
     - serious
     - While markers remain after the ECO's route, the stage routes again, up to three times, each time with a new seed: the first retry takes down the wires of the nets that the router's report names, the second and third also those of every net with a pin within 5 and then 10 um of a marker (flow/scripts/eco_route.tcl, FLW-0150; commit 18dedf1). One retry was not enough: done by hand on the second build's kept database (8_eco_failed.odb) with the wire of ``net10291`` taken down, one more route at 6 threads left no marker after 850 s, but the single retry of commit 6112063, run on a copy of the same database in the stage at 4 threads, kept the same short through its 30 iterations.
     - the top's ECO route logs of the next clean build
     - open: the retries are in the stage since commit 18dedf1 and were seen to run and fail on markers left on purpose in a small design. The third clean build repeated the second figure for figure and ended round 2's route on the same short; its first retry (the net's wire taken down, seed 43) put the same short back, and so did its second (105 nets within 5 um, seed 44); its third (176 nets within 10 um) was running when the build was stopped. The cause is the slice's west edge, which carries a pin on every M4 track around that point (0.096 um pitch, 656 pins on the edge in all): the short lies 0.48 um south of the net's pin, over a neighbour's pin track, where the router's M6 shape reaches into the slice's obstruction. Fixes at that cause (pins on every second track or on two layers, or an M5/M6 routing blockage along the slices' edges at the top) are not tried (run record Release 1.1 build)
   * - DR-43
     - ``tsi_top`` instantiated its slices without CAL_POSITIONS, so they kept 256 whatever the top's N. Built with N = 128, no page was ever complete, so every egress word was AIS and ``egr<e>_valid`` never rose, and a normal grain with a word index of N or more read a page word that no round writes, uncounted, instead of sending idle and counting a conflict.
     - serious
     - The four slice instances take the top's CAL_POSITIONS (commit 3ed96d1). At N = 256 no logic changes.
     - ``tests/short_round/run.sh`` in ``make test`` (fails on the RTL before the change), ``scripts/check_slice_parameters.py``, sign-off's equivalence of both levels against the changed RTL (run record CAL_POSITIONS at the slices)
     - closed; signoff's slice checks that build the top's bench with a netlist or mutated slice cannot take the override and stand as tool rows in signoff/pending
