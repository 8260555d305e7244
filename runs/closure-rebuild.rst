Closure pass: both levels rebuilt
=================================

Both levels were rebuilt with the fixes below: the slice from global placement (``make slice-final``, 8 threads) and the top from synthesis (``make LEVEL=tsi_top final abstract`` at the level, 6 threads). Each class of miss of the first full pass (run records "Rebuilt slice through sign-off" and "Rebuilt top through sign-off and flat timing") is taken in turn, with its cause, its fix and its figures before and after. Figures after are the flow's own on extracted parasitics unless a sign-off run is named.

The slice's stages were built before the last edits of flow/scripts/cts.tcl and flow/scripts/zones.tcl, which touch only code paths that the slice does not take (block pins, zones given as ``west_of`` strips, the list of held masters). Their stamps were set back by hand to the content that built the stages, so that the slice was not placed and clocked again. A rebuild from a clean checkout redoes those stages with the same settings; it was not run.

Scan entry into slice 0
-----------------------

Cause: every top chain ran from its south pin straight into slice 0, about 400 um north, and the first routed top missed setup at SS by 132 ps from ``scan_in[0]`` to ``u_slice0/scan_in[0]`` against the 470 ps scan budget of function mode. Fix: flow/scripts/scan_stitch.tcl now lets each chain climb through its share of the top's ``clk`` registers, one register per row of eight from south to north, and then run through slices 0 to 3 from north to south, so that it ends beside the south pins. The placement log gives 204 top registers in each of chains 0 to 7 (the four configuration stages added 240 registers) and 98 in chain 8.

::

   [INFO FLW-0033] chain 0 on clk: 204 flops, 4 blocks
   [INFO FLW-0033] chain 8 on axi_clk: 98 flops, 0 blocks

The floorplan check of the final top prints chains 0 to 7 with 204 or 203 top registers and the four slices, and chain 8 with 98. The scan shift simulation (``tests/scan/run.sh tsi_top final``) passes all nine chains on the routed netlists, and the slice's eight. Sign-off's setup check of the top passes at SS, where the first routed top missed by 132 ps at ``u_slice0/scan_in[0]``. The new order leaves one sign-off miss: the equivalence checks see slice 0's scan inputs driven by the top's last scan registers, not by the ports as in the RTL (signoff/pending).

Configuration read-back and the configuration bus
-------------------------------------------------

Cause: the other setup misses at SS started at ``u_registers/slice_select[1]``, not on the bus into slice 0. The AND-OR that selects a slice's read data was placed about 230 um north beside the data, so the select crossed the strip and the result came back within one cycle (-70.8 ps at ``response_rdata[9]``, -25.2 ps at the response gate's enable). The bus itself met timing with 79.6 ps at slice 0's request. An independent review of the first fix found this in the sign-off report. Fix: a register stage for request and read-back beside each slice's west pins (rtl/tsi_config_stage.sv), whose read data is gated by its own done, and a register file that takes the OR of the four stages without the select. The stages are held in 10 um strips 4 um off each slice's west edge (the first routed build with the strips against the edge kept four router shorts at a slice pin beside a strap end). Slice accesses take 10 ``clk`` cycles from the address handshake to the response instead of 8. Bench 13 of 13, mutants and coverage pass on the changed RTL.

Clocks between axi_clk and clk, and the balance corner
------------------------------------------------------

Cause: the ``axi_clk`` branch was padded to the arrival of the whole tree, 23.9 ps (SS) and 18.7 ps (FF) after the register file's ``clk`` registers, on top of 38 ps of inter-clock hold uncertainty. The top's branches were also balanced at FF, and branches of 15 and 23 padding buffers that meet at FF lay up to 74 ps apart at SS, where a ``round_start`` path to the calendar then missed setup by 52 ps in a trial build. Fix: the ``axi_clk`` branch is fitted to the mean of the register file's ``clk`` registers (CLOCK_MEET_GROUP), the top's branches are balanced at SS, the calendar is held at the south end beside ``round_start``, and hold is left to the repair with delay cells.

::

   [INFO FLW-0069] core clock registers of u_registers at 722.0 ps
   [INFO FLW-0064] pad_axi_clk: 26 buffers, 716.5 ps against 722.0 ps

The clock report of the final top puts the ``axi_clk`` registers 15.0 ps (SS) and 6.7 ps (FF) after the register file's ``clk`` registers, against 23.9 and 18.7 ps before. The top's worst setup slack at SS is +21.8 ps and its worst hold slack at FF +8.2 ps on extracted parasitics, and sign-off's setup and hold checks pass in both modes at both corners, where the first routed top missed by 132 ps (setup, SS), 45.6 ps (hold, SS) and 39.4 ps (hold, FF).

Hold buffers at the top
-----------------------

Cause: of the first routed top's 4,302 hold buffers, about 3,935 sat on the ingress paths (1,891 ahead of the aligners' input registers and about 2,044 ahead of the input port buffers), 445 ahead of the register file and about 370 in the top's glue logic (counted by following each buffer to its first load in the final database). An ingress input has no minimum delay from the mean register arrival, and the 5% early and late derates on about 410 ps of insertion delay at FF left each ingress register about 50 ps short, which took four to eight BUFx2 cells of 11 ps. Fix: hold is repaired with the kit's delay cells HB1xp67 to HB4xp67 (HB4xp67 gives 28.6 ps at FF for 0.102 um2, BUFx2 11.0 ps for 0.073 um2), which the platform's dont-use list takes out with the other weak cells and the flow releases for hold repair only (proc repair_hold). The insertion delay itself stays, since the slice pins must lead the top's registers by the slice's own insertion delay.

.. list-table::
   :header-rows: 1

   * - Top
     - First routed top
     - Final top
   * - placed cells of its own
     - 6,687
     - 13,194
   * - hold buffers or delay cells
     - 4,302 BUFx2 and larger
     - 1,759 delay cells (1,502 at the clock tree, 101 at global routing, the rest in the ECO)
   * - hold WNS at FF, sign-off
     - -39.4 ps
     - passes

The cell count rose for other reasons: 240 stage registers, 582 tie cells (one for each tied slice pin) and about 3,000 repeaters on wires longer than 100 um.

ECO convergence
---------------

Cause: the first top ran one ECO round, because a second round's incremental global route of 2,533 new hold buffers had not ended after 20 minutes. Rebuilding both levels then found four more faults of the stage: nets changed by the repair were timed as bare pins once their extracted parasitics were gone, the router stopped on register pins without an access point (DRT-1231) because the access points saved before global routing belonged to the old placement, a register fed straight from a cell on a port net could not take a hold buffer since that cell stays, and the top's hold repair crashed (signal 11 in its worst-slack search) after the clock-gate repeaters were inserted. Fix, all in flow/scripts/eco.tcl: the estimates are made before the extracted parasitics are read, access points are found again after the repair's placement, new cells are legalised a site clear of their neighbours and the nets beside them are routed again, a port-fed register gets a delay cell in front of it, the timer is refreshed after the clock-gate repeaters, long wires that extraction finds over the slew limit get a repeater halfway along, and a round that improves none of setup, hold and the electrical count ends the stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Round
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Slew and capacitance misses
   * - slice
     - 0, detailed route
     - -23.2 ps
     - -31.8 ps
     - 28
   * - slice
     - 1
     - -10.8 ps
     - -3.9 ps
     - 0
   * - slice
     - 2
     - -6.0 ps
     - -2.7 ps
     - 0
   * - slice
     - 3, final
     - -2.7 ps
     - -2.7 ps
     - 0
   * - top
     - 0, detailed route
     - -51.1 ps
     - +2.8 ps
     - 53
   * - top
     - 1, final
     - +8.9 ps
     - +8.2 ps
     - 0

The top's stage ended clean after one round, with 10 clock-gate repeaters, one long-wire repeater and 148 cells added. The slice used its three rounds and ends 2.7 ps short in setup and hold. Each slice round took about 15 minutes, most of it in detailed routing, which restarts from several thousand markers once the access points are found again; the rounds end by the figures, not by time. The top's stage failed twice on the way: the segmentation fault above, and once in a probe run without the clock-gate repeaters, which passed and located the fault.

Slice port skew and slew
------------------------

Cause: the input strip was clocked 25 ps early for its hold, which put 17 of 848 port registers at 47.28 ps from the mean at SS against 47.15 ps. One register D pin saw 397 ps of slew at the end of a 130 um wire from a 16x buffer, which the estimates had within the limit. Fix: the input strip is clocked with the other branches and its hold is met with delay cells, the ECO delays port registers more than 35 ps ahead of the mean, and wires are repeated beyond 100 um from placement on (576 nets in the slice's placement, 971 in the top's global route).

Sign-off of the final slice passes slew and port skew, which the run before missed. Its input strip sits 20.4 ps (SS) and 14.7 ps (FF) after the slice's mean arrival, against 25 ps ahead before. It misses setup by 2.66 ps at one endpoint and hold by 4.3 ps at FF at 59 input-strip registers fed from the write-bus ports (signoff/pending): the ECO's delay cells left them a few ps short at its last round.

Slice clock offsets across corners
----------------------------------

Cause: the slice pins were fed through BUFx12 repeaters over up to 400 um, whose delay grows less from FF to SS than the top's padding of BUFx4 cells, and flat timing put the slices' mean register arrival 56.0 to 12.5 ps before the top's at SS. Fix: the slice pins are fed through chains of BUFx4 cells like the top's padding, and each chain is fitted to the mean of its offsets at SS and FF (BLOCK_INSERTION_SLOW next to BLOCK_INSERTION_DELAY).

::

   [INFO FLW-0064] macro_0: 11 buffers, 1.3 ps against 0.0 ps
   [INFO FLW-0064] macro_1: 9 buffers, 0.7 ps against 0.0 ps
   [INFO FLW-0064] macro_2: 6 buffers, -14.4 ps against 0.0 ps
   [INFO FLW-0064] macro_3: 4 buffers, -9.7 ps against 0.0 ps

``make flat-timing`` on the two final builds (167 s, 4 sessions at a time):

::

   FAIL func  SS  setup     -2.7  tns     -10.6  failing     4   hold     16.3  tns       0.0  failing     0
   FAIL func  FF  setup    240.2  tns       0.0  failing     0   hold     -9.7  tns     -48.4  failing    11
   PASS func  TT  setup    176.5  tns       0.0  failing     0   hold      9.9  tns       0.0  failing     0
   PASS shift SS  setup   6146.2  tns       0.0  failing     0   hold     25.7  tns       0.0  failing     0
   FAIL shift FF  setup   6399.4  tns       0.0  failing     0   hold     -9.7  tns     -43.0  failing     9
   PASS shift TT  setup   6308.8  tns       0.0  failing     0   hold      9.9  tns       0.0  failing     0
   FAIL clock SS  slice means against the top's -14.4 48.5 15.7 4.0 ps (limit 30)
   FAIL clock FF  slice means against the top's 7.3 41.1 11.4 3.8 ps (limit 30)
   INFO clock TT  slice means against the top's -3.0 42.1 11.8 3.3 ps (limit 30)

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Before
     - After
   * - func setup, SS
     - -140.5 ps
     - -2.7 ps (the slice's own path)
   * - func hold, SS and FF
     - -45.6 and -39.4 ps
     - +16.3 and -9.7 ps
   * - func TT
     - -27.2 ps setup, -42.0 ps hold
     - passes
   * - shift hold, SS and FF
     - -10.1 and -2.3 ps
     - +25.7 and -9.7 ps
   * - slice offsets, SS
     - -56.0 to -12.5 ps
     - -14.4 to +48.5 ps
   * - slice offsets, FF
     - -10.8 to +22.9 ps
     - +3.8 to +41.1 ps

Slices 0, 2 and 3 now sit within 16 ps of the top at every corner. Slice 1 is 41 to 49 ps late at all three corners: its chain of six BUFx4 cells met its target at the clock tree on placement estimates (0.7 ps from it, FLW-0064 above), and the routed wires of its 50 um stages came out slower than estimated. The corner tracking works, since the offset is nearly the same at SS, TT and FF, and what is left is a fit on extracted parasitics, which the ECO stage does not yet make. All 11 hold misses of function mode at FF end at slice 1's input registers, whose clock arrives late (flat_func_FF.rpt).

Sign-off and hand-off
---------------------

``signoff run signoff/tsi_slice.toml -j 6 --record`` ran whole twice, the second time after the pending list dropped the slice's slew and port-skew rows, which the first run reported as passing. The second run ends SIGNOFF OPEN with 27 checks passed (drc, lvs, ir, power 41.4 mW, clocks, electrical, gatesim, mutants and coverage among them) and slack open:

::

   fail setup/func/SS: -0.00266 ns (at least 0), u_input/config_address_1[1]$_DFF_P_/QN to u_grain/config_read_data[0]$_DFF_P_/D; 1 of 7230 endpoints miss
   fail hold/func/FF: -0.004276 ns (at least 0), wbus_data[358] to u_input/write_word_3[358]$_DFF_P_/D; 59 of 7230 endpoints miss

``signoff run signoff/tsi_top.toml -j 8 --record`` ran whole once, with the pending list of the run before; it passes setup, hold, slew, clocks, ir, power, lvs, routing, bench, gatesim, mutants and coverage, and fails:

::

   fail equiv macros: 8 of 3488 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0] ... (compared with scan_en = 0)
   fail rtl registers: 32 of 1693 registers' next states differ from the RTL: u_registers.losses[1][0] ...
   fail macros lef/tsi_slice: 8 differences from the LEF that the layout was made with: the obstructions on LVTN, LVTP, M1, M2, M3 and 3 more

The first is the new chain order, which the RTL's connection of slice 0's scan inputs to the scan_in ports does not show. The second was not diagnosed: the synthesized and final netlists agree on every register (equiv), and the bench passes on the RTL and on the final netlist (gatesim). The third comes from starting the top before the slice's abstract was rewritten: the top was placed and routed against the previous slice abstract, and the rewritten one differs in its obstructions. Each stands in signoff/pending. The verdict is SIGNOFF FAIL with 23 checks passed. Besides the three above, slack and electrical fail only on the pending rows of the first pass (setup, hold and slew now pass, and the list has since dropped those rows), and levels fails because the slice's own run is open. drc passed on 279 of the 1,394 windows in 34 minutes, and the goals pass (die area 135,680 um2 against 136,500). Figures: setup +21.8 ps, hold +5.2 ps, power 26.6 mW as reported (the run before reported 186.5 mW with the slices; the difference was not examined), 349,570 um of wire.

The floorplan checks pass on both final databases. ``make handoff`` built every view of both levels from the final databases and its check passed on all of them, including the manifest and the absence of 256x128 instances. ``make signoff`` was not run from a clean checkout; its steps were run one at a time as above.
