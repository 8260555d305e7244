Design review
=============

Each row is a fault found by review, with the case that shows it, its fix and the test or run that covers it. DR-1 to DR-10 were found in the plan before design work, DR-11 to DR-13 in a second review of the design, and DR-14 to DR-23 in the sign-off reports of the first full pass and in an independent review of the change that followed, and DR-24 to DR-28 in the ECO logs, flat timing and formal comparison of the closure rebuild. Testbench runs are named by their ``+test`` argument. They were run on the RTL by the sign-off bench check of ``tsi_top``, which passed 13 of 13 items and measured 135.74 Gb/s a port and a read latency of 7 cycles. A status of planned means that the run has not been made yet. Physical figures come from the placement of the trial netlist, or from a trial clock-tree run of the slice outside the flow, and are named with their report.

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
     - in the constraints; the top's whole sign-off timed them at FF, and its hold misses (signoff/pending) are open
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
