Design review
=============

Each row is a fault found by review, with the case that shows it, its fix and the test or run that covers it. DR-1 to DR-10 were found in the plan before design work, and DR-11 to DR-13 in a second review of the design. Testbench runs are named by their ``+test`` argument. They were run on the RTL by the sign-off bench check of ``tsi_top``, which passed 13 of 13 items and measured 135.74 Gb/s a port and a read latency of 7 cycles. A status of planned means that the run has not been made yet. Physical figures come from the placement of the trial netlist, or from a trial clock-tree run of the slice outside the flow, and are named with their report.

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
     - passes at both levels: the top's run gives 186.5 mW with the slices and drops 2.12% (VDD) and 2.27% (VSS) against its 2.3%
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
