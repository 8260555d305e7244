Specification
=============

Advection-TSI is the ODU multicast time-slot interchange of the OTN switch chip, which switches 2.4 Tb/s through six instances of it. One instance takes four ingress ODU4 streams of 128-bit words, writes one round of each stream into slot pages, and drives eight egress streams. At each calendar position an egress stream carries any word of any ingress port from the previous round, so a tributary can be bridged to a working and a protect path, or dropped and continued. The block is closed on ASAP7 at 1.06 GHz (943 ps) with the memory release that withdraws the 256x128 single-port shape. Each former slot buffer is built from two 256x64 macros that are read with one address in one cycle, so the read latency is unchanged.

The ports, registers and cycle behaviour are specified in Interface. N is the parameter ``CAL_POSITIONS``, the number of calendar positions in a round. The accepted range is 128 to 256. The top passes N to its four slices, and both levels are laid out with 256.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, planned
     - Cells, measured
     - Cells, limit
     - Routing
   * - top
     - ``tsi_top``
     - 1
     - 14,000 of its own
     - 13,710 of its own routed, 230 spares included (run record Spares pass)
     - 28,000
     - M1 to M7, power mesh on M8 and M9
   * - hardened partition
     - ``tsi_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 22,000
     - 11,718 synthesized, 16,761 routed, 290 spares included (run record Spares pass)
     - 44,000
     - M1 to M6, supplies brought out on M6

The top holds the four ingress aligners, the calendar and page counters, the write bus, the AXI4-Lite slave and the register file. A slice holds the slot pages of all four ingress ports, the two connection maps and the per-grain egress state for its two egress calendars, and the read pipeline. Egress stream e is driven by slice e/2 (rounded down), calendar e mod 2.

The plan estimated 102,000 cells (4 x 22,000 + 14,000), and the limit of each level was set at twice its estimate. The first synthesis of the slice at N = 256, the top of the range, gives about 10,900 logic cells, or 11,718 with buffers and ties. The estimate is corrected to this measured size. The design is neither padded to the old estimate nor cut in function, and the limits are kept. The routed counts include the scan flops, clock tree, repeaters, delay cells and tie cells, and exclude taps, fill and macros. In the table they come from the final databases of the spares build (run record "Spares pass"), and in the rest of this paragraph from those of ``make signoff`` run from a clean checkout for release 1.0 (run record "Closure pass 2"), which had no spares. The top's 13,332 routed cells are its own logic without the slices and the aligner buffers, with 1,723 scan flops, 6,027 buffers (most of them repeaters on the wires of up to 400 um along the strip), 1,877 delay cells for hold and 582 tie cells, one for each tied slice pin. A slice has 16,351 routed cells, with 2,865 scan flops and 1,047 delay cells. The block had 4 x 16,351 + 13,332 = 78,736 cells in release 1.0, and has 4 x 16,761 + 13,710 = 80,754 with the spares.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 943 ps
     - 10 ns
     - 28.3 ps in func, 300 ps in shift
     - 8 ps
   * - ``axi_clk``
     - 1886 ps (``clk`` divided by two)
     - 10 ns (divider bypassed)
     - 56.6 ps in func, 300 ps in shift
     - 8 ps

The setup uncertainty is 3% of each period. In func mode ``scan_en`` is 0 and both clocks run at speed. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The clock controller of the chip divides ``axi_clk`` from ``clk`` with rising edges aligned at the pins of the block, and it bypasses the divider in shift, so the shift constraints declare ``axi_clk`` as ``clk`` divided by one.

No clock is asynchronous to another, and the block contains no synchronizer. A path between the two clocks is timed over one ``clk`` period, with the uncertainty for pin skew given in Clocking.

Data flow
---------

::

   ing0..3 -> aligner x 4 (2 x fakeregfile_64x64 each)
           -> write bus (4 x 128 data bits + 4 health bits, every cycle)
           -> slice x 4: port banks 0..3 (4 x fakeram_256x64 each)
                         maps 0 and 1 (fakeram7_256x32), grain state, calendars 0 and 1
           -> egr0..7

   top also: calendar and page counters (clk), AXI4-Lite slave (axi_clk),
             register file and configuration bus (clk)

Each ingress port carries one 128-bit word a cycle, which is 128 bit x 1.0604 GHz = 135.7 Gb/s.

Calendar
~~~~~~~~

The calendar counter in the top runs positions 0 to N-1, one a cycle, with a page bit and a running flag. The page bit is 0 after reset and stays 0 through the first round, because the start does not toggle it. It toggles at every wrap and at every re-phase. ``round_start`` has no input register. The counter takes position 0 at the edge that samples the strobe, and the 380 ps input budget leaves the rest of the cycle for the next-state logic of the counter. The counter registers drive ``cal_position``, ``cal_page``, ``cal_run`` and ``cal_swap`` to the slices directly. Edge 0 of a position is the edge at which the counter takes it.

The calendar also holds the read pointer of the aligner buffers. It is a free-running 6-bit register that advances at every edge, so it changes at edge 0 together with the position and runs on across wraps and re-phases. The pointer cannot be taken from the low bits of the position, because N need not be a multiple of the 64-word buffer. At each position 0 the calendar also registers the pointer value that will be due at the next position 0, which is its value at this position 0 plus N, modulo 64.

Start, wrap and re-phase follow Interface, section Calendar. On a re-phase the counter takes position 0, the page bit toggles, CAL_ERRORS counts one, and a one-cycle re-phase pulse reaches the four aligners. The read pointer is not disturbed. The page that was cut short is left without its complete flag in the slices (see Page health record), so it is read as AIS by every calendar.

Aligners
~~~~~~~~

Each aligner (``u_align0`` to ``u_align3``) registers its ingress port and writes each valid word in lock, one edge after sampling it, into a 64-word circular buffer. The buffer is a pair of ``fakeregfile_64x64`` two-port macros (``u_buffer_low`` for bits 63:0 and ``u_buffer_high`` for bits 127:64). The read address is the read pointer of the calendar, sampled by the macros at edge 1. An aligner that takes lock writes word 0 at the pointer value due at the next position 0, and each later word at the next address, wrapping at 64. Word k of a round therefore lands at the address that the pointer holds at position k of the next calendar round, for any N. The word and its health bit are registered at edge 2 in the write-bus launch register.

A hunting aligner takes a start seen in its input register when 4 <= N - c <= 56, where c is the position that the counter took at the same edge that sampled the start. The lead is then L = N - c, and it is kept in ALIGN_STATUS.LEAD. With the start sampled at edge s, word k is written at edge s + k + 1 and read at edge s + L + k + 1. The write must come before the read, so L >= 1. Word k + 64 overwrites the same address at edge s + k + 65, so L <= 63. The hardware therefore takes leads of 1 to 63 cycles, and the accepted window of 4 to 56 leaves 3 cycles at the short end and 7 at the long end. Lock, loss of lock and the outcome at egress are specified in Interface, section Ingress and alignment.

Each aligner keeps two round-health bits, one for each calendar page. At lock the round is tagged with the inverse of the calendar page bit, which is the page into which the round will be written, since it is read out in the next calendar round. Each later word 0 accepted in lock toggles the tag. The bit of the current tag is set at lock and at each such word 0, and a fault clears the bit of the round in which it falls. The health bit launched with the word of position j is the bit named by the page bit of j, and it is cleared once position N-1 of that page has been launched, so a round that was not received reads bad. A re-phase clears both bits.

The second bit is needed because the rounds overlap in the buffer. With a lead of L, the last L words of round R are still being read out while round R+1 arrives, and a single health bit would let a fault early in round R+1 mark the complete round R bad.

Write bus
~~~~~~~~~

The launch registers drive 512 data bits (port p in bits 128p+127 to 128p) and 4 health bits to all four slices in each cycle. The spine runs north and south in the west strip of the top, up to about 380 um from the launch registers to slice 0. Each bit lands on two page macros (page 0 and page 1 of its port and half) in each slice. A slice registers the bus at its west edge at edge 3, and each port bank registers its 128 bits again beside its macros at edge 4, so the write page macros write word j at edge 5. That is the edge at which the read for position j samples the other page. The alignment comes from the read pointer, which changes at edge 0 like the position that addresses the map, so no delay register is spent on the 512-bit bus.

Port banks
~~~~~~~~~~

Port p of a slice has the bank ``u_bank<p>`` of four ``fakeram_256x64`` macros (``u_page0_low``, ``u_page0_high``, ``u_page1_low``, ``u_page1_high``, where low holds bits 63:0). In each round one page of each port is written at address j for position j, and the other page is read. The write page is the page bit of j and the read page is the other one. The page bit travels with j through the pipeline, so a re-phase changes pages for both sides at the same position.

The registers beside the macros hold, for each page, the address, the enable and the write flag, and the 128-bit write data. The write page is addressed with j and enabled while the calendar runs. The read page is addressed with the granted word (calendar 0 first, calendar 1 when not in conflict) and enabled when the bank is requested. Both halves of a page take the same address in the same cycle.

Maps and grain state
~~~~~~~~~~~~~~~~~~~~

Two ``fakeram7_256x32`` macros hold map 0 and map 1 (``u_map.u_map0`` and ``u_map.u_map1``). The active map is read at edge 2 with address j, and the standby map serves the configuration bus. The map word is laid out as in Interface, section Maps and swap.

The grain state is held in flops, two bits per position and calendar (N x 2 x 2 = 1,024 flops at N = 256), reset to idle and written over the configuration bus. The state of position j is selected by the position registered at edge 2 and registered at edge 3. The four flops of each position are clocked through a ``tsi_clock_gate`` wrapper of their own, so a slice has 256 gates of four flops each. The gate is enabled by a configuration write to the position and by the reset, which clears the state through the gates, and its test enable is ``scan_en``. The other gates in the block are in the top, two in the register file and two in each configuration stage. In the register file one clocks the access registers (write flag, address, write data and strobes) when an access starts, and the other clocks the response registers (read data and error flag) when it finishes. The gates of a configuration stage are given in Register access.

Port conflicts and substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At edge 4 each calendar c forms a request and an out-of-range flag from its registered map entry and grain state:

- req_c = run and grain_c = normal and word_c < N
- range_c = run and grain_c = normal and word_c >= N
- conflict = req_0 and req_1 and (port_0 = port_1) and (word_0 /= word_1)

Calendar 0 is granted in a conflict. An idle or AIS grain requests nothing, so the blank entry behind it claims no bank. At the same edge each calendar gets an outcome code, in this order: idle (grain 00 or 11), AIS (grain 10), conflict idle (calendar 1 in conflict, or range_c), data. At edge 6 a data outcome becomes AIS when the health sample of its source is 0. At edge 7 the outcome selects the idle pattern, all ones or the read word. The order is that of Interface, section Egress words.

CONFLICTS counts the calendars that send conflict idle at a position, saturating at 16 bits, and LAST_CONFLICT keeps the position. Both are updated at edge 5. ``stat_conflict`` pulses for one cycle at each position with a conflict, however many calendars are counted there. At N = 256 an 8-bit word index cannot reach N, so the out-of-range case arises only for smaller N.

Page health record
~~~~~~~~~~~~~~~~~~

Each slice keeps, for each page, one health bit per ingress port and a complete flag, all reset to 0. At edge 5, with the write of position j on write page w:

- record[w][p] takes health_p when j = 0, and record[w][p] and health_p otherwise
- complete[w] takes (j = N-1)

The read for position j samples record[r][port_c] and complete[r] at edge 5, and the sample travels with the data to edge 6. The read cannot look at the record later, because the write of position 0 of the next round restarts the record of that page at edge 5 while positions N-2 and N-1 are still in the pipeline. A page that a re-phase cut short never reaches position N-1, so its complete flag stays 0 and every read of it gives AIS.

The egress valid flag is set at the first position 0 whose read page had its complete flag set at edge 5, so ``egr<e>_valid`` rises with the ``egr<e>_start`` of that round and stays high until the next core reset.

Map swap
~~~~~~~~

A write of 1 to SWAP.SWAP makes a swap pending in the calendar. While the calendar runs, ``cal_swap`` is high for one cycle with the next position 0, which may also be the position 0 of a re-phase. While it is stopped, ``cal_swap`` is raised at the edge after the swap becomes pending, since no map is being read and no round boundary will come. Each slice registers ``cal_swap`` at edge 1 and forms the next active select as the active select xor the swap. The active select takes it at edge 2, the edge at which the map macro samples position 0, so all four slices read the new map from position 0 of the same round.

The swap is taken as done two cycles after ``cal_swap``. SWAP.SWAP then reads 0, SWAP.ACTIVE toggles and IRQ_STATUS.SWAP_DONE is set. A map access is held in the register file while a swap is pending and is sent to the slice once the swap is done. The register file handles one access at a time, so no map access is in flight when SWAP is written. The configuration bus therefore never reaches a map macro in the cycle in which it changes between active and standby. Grain state is not swapped, and software orders its writes around the swap as given in Interface, section Maps and swap.

Register access
~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk`` and holds one transaction at a time. Every AXI output and ``irq`` is driven from an ``axi_clk`` register, which leaves the 850 ps output budget to the chip. The slave hands each access to the register file on ``clk`` with a four-phase level handshake. The request is held with the write flag, address, write data and strobes until the acknowledge is seen, and then dropped. The acknowledge is raised with the read data and an error flag, held until the request falls, and then dropped.

The register file decodes every address (Interface, section Registers), holds the control, status, interrupt, aligner and calendar registers, and reaches the slices over the configuration bus. Each slice has its own one-cycle ``cfg_req``. The write flag, the 10-bit word address and the write data are shared and held until the slice answers with a one-cycle ``cfg_done`` and its read data. One slice access is in flight at a time.

The register file sits at the south end of the west strip, up to about 400 um from the slices. The bus is registered once more in each direction by a configuration stage (``tsi_config_stage``, ``u_config_stage0`` to ``u_config_stage3``) placed beside the west pins of its slice, so that every configuration path is one short hop with margin. The single-cycle bus without the stages met setup in the routed top, but with only 79.6 ps at SS on the request into slice 0 (run record Rebuilt top through sign-off and flat timing), which is thin for a path of up to 400 um. A stage registers ``cfg_req`` and the returning ``cfg_done`` with the core reset. It takes the write flag, the address and the write data through a clock gate enabled by the incoming request and holds them until the next request to its slice, so the slice sees them held from its ``cfg_req`` to its ``cfg_done``. It takes the read data through a clock gate enabled by the slice's ``cfg_done``, so the data is registered at the same edge as the done. The stage drives its read data only in the cycle in which its registered done is high, and 0 in every other cycle. The gates' test enable is ``scan_en``. Only the bits that the slice uses are staged, write data bits 25:16 and 9:0 and read data bits 31 and 25:0. The slice ignores the other write data bits and returns 0 in the other read data bits, so the stage drives them as 0. A stage holds 60 flops and two clock gates.

The slice sees each request one cycle after the register file raises it, and the register file sees each answer one cycle after the slice gives it, so the stages add two ``clk`` cycles to every slice access. The register file takes the done as the OR of the four stages' ``cfg_done`` and the read data as the OR of their read data, with no slice select. Only the selected slice is sent a request, so only its stage answers and the other three drive 0. ``slice_select`` is used on the request side alone. The response times at the AXI ports are given in Interface, section Register access. The core reset clears the registered request and done in the same cycle as the register file and the slices, so neither outlives a core reset.

The read-back was built this way because of the setup misses of the routed top without the stages (run record Rebuilt top through sign-off and flat timing). They started at ``u_registers/slice_select[1]`` in the south-west corner and ended at ``u_registers/response_rdata`` (worst -70.8 ps at SS) and at the enable of the response clock gate (-25.2 ps). The AND-OR that selected the read data of a slice by ``slice_select`` had been placed beside the slice data, about 230 um north of the select registers, so the select and its result crossed the strip twice in one cycle. With the read data gated by each stage's own done, no select crosses the strip, and each read-back path crosses it once from a stage register to the register file.

Read pipeline
-------------

Edges count from edge 0 of position j. The write of position j follows the same edges, on the other page.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read side, both calendars together
     - Write side
   * - 0
     - counter takes position j and drives ``cal_*``
     - read pointer of the aligner buffers advances
   * - 1
     - slice west registers take position, page, run and swap
     - aligner buffer macros sample the read address
   * - 2
     - active map macro samples address j, and the active select takes a swap
     - launch registers take word j and its health bit
   * - 3
     - map entries and grain state of j registered
     - slice west registers take the write bus
   * - 4
     - request, conflict check, bank select, and the bank registers beside the macros take the read address
     - bank registers take the write address and data
   * - 5
     - read page macros sample the address, and the health sample is taken
     - write page macros write word j, and the page health record is updated
   * - 6
     - page select, the two 4:1 port selects, 2 x 128 read data registered
     -
   * - 7
     - substitution, and the egress registers at the east edge drive ``egr<e>_*``
     -

The read latency is 7 cycles, the same as in the former plan with ``fakeram_256x128`` pages, because both halves of a page are read with one address in one cycle. The requirement is 8 or fewer. The testbench measures the latency at the ports as given in Interface, section Calendar.

At edge 5 the write of position j and the read for position j happen together, one on each page. A page is therefore complete before any read of it starts, and it is never written while it is read.

Resets
------

Both resets are synchronous and active low. The block contains no reset synchronizer, so each reset must arrive synchronous to its own clock. What each reset clears, and what is kept, is specified in Interface, section Resets.

``rst_n`` passes a reset pipeline of three ``clk`` stages in the top (A, B and C). Stage C is the reset of the core registers in the top. Stage B drives the ``rst_n`` port of each slice, which registers it once more, so the slices and the core of the top enter and leave reset together. Stage A leads the core reset by two ``clk`` cycles. The AXI side uses stage A directly in the decision to raise its ready outputs, so it raises none from the first ``axi_clk`` edge after stage A falls, before the core enters reset, and no address is taken into a core in reset. The AXI view of the core in reset is (not A) or (not C), registered on ``axi_clk``, so it also covers the end of the core reset.

``axi_rst_n`` is registered once on ``axi_clk``, and that register resets the AXI front end. The core side registers it again on ``clk``.

Either reset clears both ends of the handshake. The request is cleared by the AXI reset or by the AXI view of the core reset. The acknowledge is cleared by the core reset or by the registered AXI reset. An access that the slave had accepted and that a core reset cut off before its acknowledge is answered with SLVERR and read data 0. A map write cut off in this way may already have reached its map word, because the slice writes the macro before its ``cfg_done`` returns and the maps are never cleared. A core access that ``axi_rst_n`` cut off runs to its end, including its slice access, but raises no acknowledge. The core exports an idle flag (no access in flight and the acknowledge low), registered on ``axi_clk``. The ready outputs stay low until the AXI side is out of reset and idle, the core is out of reset, and the core is idle.

The minimum lengths in Interface, section Resets, are the sums of the stages that each reset must pass or clear, counted one after the other with no overlap allowed for.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` must cover
     - ``clk`` cycles
   * - core reset pipeline, stages A, B and C
     - 3
   * - reset register of the slice
     - 1
   * - AXI view of the core reset and the ready registers, two ``axi_clk`` cycles of two ``clk`` cycles each
     - 4
   * - read pipeline, edges 1 to 7, flushed by the stopped calendar, since its data registers carry no reset
     - 7
   * - sum
     - 15
   * - minimum, rounded up to whole ``axi_clk`` cycles
     - 16

Sixteen consecutive ``clk`` cycles contain 8 ``axi_clk`` edges whatever the phase of the reset, where 15 may contain only 7.

.. list-table::
   :header-rows: 1

   * - ``axi_rst_n`` must cover
     - ``axi_clk`` cycles
   * - input register of ``axi_rst_n``
     - 1
   * - AXI front end cleared by that register
     - 1
   * - core register of the AXI reset and the acknowledge it clears, two ``clk`` cycles
     - 1
   * - core idle flag registered back on ``axi_clk``
     - 1
   * - minimum
     - 4

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size
     - Area
     - Per slice
     - Total
     - Power budget
   * - slot pages
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 702.24 um2
     - 16
     - 64
     - 1.5 mW each
   * - maps
     - ``fakeram7_256x32``
     - 8.36 x 42.0 um
     - 351.12 um2
     - 2
     - 8
     - 0.8 mW each
   * - aligner buffers
     - ``fakeregfile_64x64`` (two-port)
     - 8.36 x 28.0 um
     - 234.08 um2
     -
     - 8 (in the top)
     - 1.0 mW each

The block has 80 macros, against 48 in the former plan, whose 32 slot pages were ``fakeram_256x128``. Each macro sits behind a wrapper of the project (``tsi_sram_256x64``, ``tsi_sram_256x32``, ``tsi_regfile_64x64``) with the kit macro inside as ``u_macro``. For simulation the project provides behavioural models of the macros, because the models in the kit OR the written data into the array or have the wrong ports.

Memory release
~~~~~~~~~~~~~~

The build copies the ASAP7 platform of the kit into the build tree and uses only that copy. The release is applied to the copy in two steps:

- Every ``fakeram_256x128`` view (LEF, Liberty, GDS and Verilog) is deleted, so an instance of the withdrawn shape fails to map. A test case that instantiates it must fail to map, and a check confirms that no netlist of either level holds one.
- The internal power tables of ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeregfile_64x64`` are dropped from the copied Liberty, and leakage is kept.

The Liberty of the kit carries placeholder power of 1.345 pJ a clock edge, about 3 mW a clock pin at speed, which is two to six times the budget. The power of the release is the budget in the table above, so the sign-off configuration adds it to each instance. Power and IR drop figures rest on this budgeted SRAM power.

The SRAM Liberty views are typical only (0.7 V). Timing through them carries a 10% cell derate on the macros at every corner, and the figures that rest on them are estimates. Every macro input needs 50 ps of hold at every corner.

Floorplan
---------

Slice
~~~~~

The slice has 16 x 702.24 + 2 x 351.12 = 11,938 um2 of macros. The plan took 22,000 cells at about 0.11 um2 a cell (a scan flop takes 0.36), or about 2,500 um2, and at the utilization of 56% (cells, taps and macros over the core) it needed (11,938 + 2,500) / 0.56 = about 25,800 um2, or about 300 x 86 um. The floorplan script sizes the outline from the measured areas instead. The core height is set by the two page macros of a column, and the read strip takes the width that the utilization leaves.

The outline is fixed at RTL freeze from the frozen netlist. After the scan flops are swapped in, the slice's cells take 1,873.4 um2, and the row ends and taps that the floorplan inserts take 113.8 um2. At 56% the core then needs (1,873.4 + 113.8 + 11,938.1) / 0.56 = 24,866 um2, which at the core height of 84.24 um gives a width of 295.2 um on the site grid. The slice is 295.2 x 88.56 um, with a core of 295.2 x 84.24 um and margins of 2.16 um north and south for the outer rails. The macros take 86% of the used area, so the halved cell count against the plan moves the outline by only a few percent.

From west to east the slice holds an input strip (write bus, calendar and configuration registers), the four port-bank groups for ports 0 to 3, the column of the two map macros, and the read strip at the east edge (map entries, grain state, substitution and egress registers). Inputs are placed on the west edge and the egress outputs on the east edge.

A group is two columns of two macros, page 0 north and page 1 south, flush with the north and south edges. The two 42.0 um macros of a column fill 84.0 of the 84.24 um core height. The low half is mirrored (MY) so that its pins, which are on one edge of the macro in M4, face east. It is followed by a channel of about 20 um and by the high half (R0) with its pins facing west. The channel holds the write and address registers of its port, the page select and the stage of the port selects that serves the port. A group is 2 x 16.72 + 20 = 53.4 um wide, 53.57 um on the 0.432 um placement grid, and neighbouring groups abut on their pinless edges, so the four groups take 214.3 um. The map column takes 8.4 um. In the trial placement the input strip is 24.2 um wide and the read strip 48.4 um.

The macros block M1 to M4 and M5 runs north and south, so the east-west wires cross the groups on M6 and are rebuffered in each channel. The 84.24 um core gives about 1,316 M6 tracks at the 64 nm pitch, and sparse M6 power straps over the groups leave about 1,150. The widest crossing, between groups 0 and 1, carries about 765 wires:

.. list-table::
   :header-rows: 1

   * - Wires between groups 0 and 1
     - Count
   * - write bus and health of ports 1 to 3
     - 387
   * - port-select data of both calendars
     - 256
   * - ``cfg_*``, ``cal_*`` and bank controls
     - about 120

That is about 67% of the tracks. The macros' M4 supply pins are reached from M5, and the M6 reduction of the global router is kept small, because the stock reduction of a quarter would leave about 860 tracks. The global route of the placed trial netlist uses 42.2% of M6 over the whole slice with no overflow on any layer. The slice routes M1 to M6 and brings its supplies out on M6.

Top
~~~

The top is 335.0 x 405.0 um (1.2:1, taller than wide, 0.136 mm2). The four slices are stacked in one column against the east edge, slice 0 at the north, with plain channels of at most 12 um between them, so each slice drives its egress pins straight east. With channels of 10.8 um the column takes 4 x 88.56 + 3 x 10.8 = 386.6 um of the height. A west strip of 34.1 um holds the four aligners beside their ingress pins, the counters and the write-bus spine, which runs north and south and enters each slice at its west edge. Each aligner's two buffer macros are stacked at the west edge beside the band of the slice with the same index. The strip, the 295.2 um slices and a 5.4 um margin at the east edge make up the width. The AXI slave and the register file sit at the south end of the strip, beside the south-edge pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``ing<p>_*``
   * - east
     - ``egr<e>_*``, in front of their slices
   * - south
     - ``s_axi_*``, ``irq``, ``round_start``, ``rst_n``, ``axi_rst_n``, ``clk``, ``axi_clk``, ``scan_*``

The top routes M1 to M7, and M8 and M9 carry the power mesh over the whole block, down to the M6 supply pins of the slices.

Clocking
--------

``clk`` enters on the south edge and climbs the west strip to the registers of the top and to the clock pin of each slice on its west edge. Each slice builds a tree of its own. The top tree feeds each slice pin earlier than the top registers by the insertion delay of the slice, so that slice and top registers are clocked within 30 ps of each other. Flat timing over both levels checks this.

Inside the slice, the SRAM clock pins are taken from the register tree about 60 ps ahead of the leaves that drive the macro inputs. A macro input needs 50 ps of hold, and with the 8 ps hold uncertainty the path from a bank register must take 58 ps. At FF the clock-to-output and wire of the registers beside the macros give about 30 to 60 ps, so with balanced clocks most of the 1,268 macro inputs of a slice (16 x 74 + 2 x 42) would need hold buffers. With the macro clock 60 ps early the hold slack is 30 + 60 - 58 = 32 ps at the least. The macro input paths start beside the macros and have about 600 ps of setup slack, so they give up the 60 ps without harm, and the read cycle gains them.

``axi_clk`` has a small tree of its own, balanced to the arrival of the core tree at the register file. The clock gates use ``ICGx1_ASAP7_75t_L`` behind the ``tsi_clock_gate`` wrapper, with the test enable on ``scan_en``.

At integration the ``clk`` and ``axi_clk`` pins may be skewed by at most 30 ps. The constraints add these 30 ps to the setup and hold uncertainty of all paths between the two clocks in both directions, so the hold uncertainty between the clocks is 38 ps and block sign-off covers the skew that the chip may add.

Timing budgets
--------------

Read cycle
~~~~~~~~~~

The read cycle from edge 5 to edge 6 is the critical path of the slice. It runs from the page macro through the page select and the two 4:1 port selects, which are built as an AND-OR with the share of each bank in its channel, and then about 220 um east to the read data registers. The figures are budgets before placement, and the split between the selects and the wire is an estimate.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
   * - macro clock to output, 218 ps with the 10% derate
     - 240 ps
   * - page select and 4:1 port select
     - 150 ps
   * - about 220 um of M6 wire, rebuffered in each channel
     - 180 ps
   * - register setup
     - 25 ps
   * - setup uncertainty
     - 28 ps
   * - 5% OCV on cells and wires
     - 27 ps
   * - path
     - about 650 ps of 943
   * - early SRAM clock
     - -60 ps
   * - path with the early SRAM clock
     - about 590 ps of 943

Top ports
~~~~~~~~~

Every delay counts from the mean clock arrival at the registers. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Func, input or output delay
     - Shift
   * - ``ing<p>_*``, ``round_start``, ``rst_n``
     - ``clk``
     - input 380 ps
     - 30% of the period
   * - ``egr<e>_*``
     - ``clk``
     - output 470 ps
     - 30% of the period
   * - ``s_axi_*``, ``axi_rst_n``, ``irq``
     - ``axi_clk``
     - input and output 850 ps
     - 30% of the period
   * - ``scan_*``
     - ``clk``, and ``axi_clk`` for chain 8
     - input and output 470 ps
     - 30% of the period

The minimum input and output delays are 0. ``scan_en`` is held at 0 by case analysis in func and at 1 in shift.

Slice ports
~~~~~~~~~~~

The slice budgets are set so that each top path through a slice pin fits in one cycle with flat timing. A budget is the top's share of the path plus the 30 ps allowed between top and slice clocks. What remains of the 943 ps after the budget and the 28.3 ps setup uncertainty is the slice's share. An input comes from a top register up to about 400 um away, so its input delay is large, and the slice keeps its input registers at its west edge.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Func
     - Top's share and clock allowance
     - Slice's share
   * - ``cal_*``, ``wbus_*``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``, ``scan_in``
     - input 620 ps
     - 590 ps for the clock-to-output of the top register and up to 400 um of spine, and 30 ps
     - 295 ps to the west-edge registers, setup included
   * - ``cfg_rdata``, ``cfg_done``, ``stat_conflict``, ``scan_out``
     - output 560 ps
     - 530 ps for up to 400 um of spine and the setup of the capturing register, and 30 ps
     - 355 ps from the slice clock to the west pin
   * - ``egr0_*``, ``egr1_*``
     - output 530 ps
     - the top's 470 ps output delay, 30 ps of top wiring and port buffer, and 30 ps
     - 385 ps from the slice clock to the east pin
   * - ``scan_en``
     - held at 0 by case analysis
     -
     -

Each row adds up to one cycle, for example 590 + 30 + 295 + 28 = 943 ps for the inputs. At the wire rate of the read cycle (180 ps for about 220 um), 400 um of rebuffered spine takes about 330 ps. The input budget then leaves about 260 ps for the clock-to-output of the launch register and the branching of each bit to four slices. On the west outputs the spine and a 25 ps register setup take about 355 ps of the 530 ps that the budget gives the top. The minimum input and output delays are 0. In shift mode every slice port has 30% of the period (3 ns). The configuration bus runs between a slice and its configuration stage beside the west pins (Register access), so its paths use only a small part of the top's share. The single-cycle bus from the register file also fitted these budgets in the routed top without the stages, but with little margin at slice 0.

Power, IR drop and threshold voltage
------------------------------------

The SRAMs take 110.4 mW by budget (64 x 1.5 + 8 x 0.8 + 8 x 1.0 mW), of which a slice holds 25.6 mW and the top 8 mW. The logic is estimated near 100 mW at the typical corner, so the block takes about 210 mW, or about 1.6 W/mm2 over its 0.136 mm2.

Static IR drop is at most 3% per rail in all. The drops of the two levels add, so the limit is shared: 2.3% for the top mesh down to the slice pins and 0.7% inside a slice. The figures rest on the budgeted SRAM power.

LVT is used for most cells, for the flops and for the clock tree. SLVT is allowed for at most 25% of the cells of each level.

Test
----

The block has full scan. The resets are synchronous, so no reset bypass is needed. Each slice has eight chains. Top chain k (0 to 7) runs from ``scan_in[k]`` on the south edge north through its share of the top's ``clk`` registers, taken row by row up the west strip, then through chain k of slices 0, 1, 2 and 3 from north to south, and ends at ``scan_out[k]`` beside slice 3. No hop of a chain crosses the die, which a first order through the slices first did (400 um from the south pins to slice 0, against the 470 ps scan budget of function mode). Chain 8 holds the ``axi_clk`` registers alone, so no chain changes clock. Shift runs at 100 MHz with both clocks at 10 ns, as given in Clocks and modes.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix found after tape-out can be made by changing metal and via masks only. The spares stand in clusters of ten cells with their own tie cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Typical use
   * - ``INVx2``
     - 2
     - inverting a signal or an enable
   * - ``BUFx2``
     - 1
     - a repeater or a small delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - gating a condition
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-input select or a sum of two products
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare or a parity bit
   * - ``SDFHx1``
     - 1
     - a new state bit or a pipeline stage

The slice has 29 clusters (290 spares) and the top 23 (230 spares), about 1.7% of each level's routed cells. The clusters are spread over the standard-cell rows of each region below in proportion to the cells that global placement puts there, with at least two a region, on a regular grid over the rows that the macros leave free, so that they are densest where the logic is.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Extent
   * - slice
     - ``input``
     - the input strip, west of the group of port 0
   * - slice
     - ``group0`` to ``group3``
     - the rows between the macro columns of each port-bank group
   * - slice
     - ``read``
     - the read strip, east of the map column
   * - top
     - ``registers``
     - the south end of the west strip, 60 x 30 um, beside the register file and the AXI slave
   * - top
     - ``strip0`` to ``strip3``
     - the west strip beside each slice, to the middle of the channels above and below it

The spares are inserted after global placement and legalized with the logic. Every input of a spare gate, and the D, SI and SE inputs of a spare flop, are tied low through ``TIELOx1`` cells, at most eight inputs to a tie cell. Outputs are left unconnected. The spare gates, their tie cells and the tie nets are dont_touch, so that no repair resizes or removes them. The spare flops are not dont_touch, because the clock tree builder must connect their clock pins. Their tie nets are dont_touch, and no step of the flow removes a register.

A spare flop's clock pin is on ``clk`` when the tree is built, so the tree takes it as a sink of the branch in which it lies. It ends on an ungated leaf of the ``clk`` register tree, never behind a clock gate, on an SRAM's early branch, on a slice-pin chain or on ``axi_clk``, and a spare flop taken into use is balanced with the registers around it. The spare flops are outside the scan chains. A flop that is taken into use later would otherwise have to keep its place in a chain, and a change of its D input would also have to keep the shift path. The chain lengths given in Test do not count them.

A metal-only change connects a spare's inputs to the new signals in place of its tie net and its output to the new load. Both are done with new wires and vias from M1 up, and the spare and its tie cell stay in place, the tie cell with fewer loads or none. A register made from a spare flop keeps SE and SI tied and is therefore not scanned. The changed netlist is compared with the changed RTL by formal equivalence, and timing is signed off again on the new extraction.

The spares are named ``spare_<region>_<cluster>_<index>`` and their tie cells ``spare_tie_<region>_<cluster>_<index>``. The floorplan check finds them by that name and reports their count and mix in each region of a database. It fails on a spare gate with a connected output, an input that is not on a tie cell or a supply pin off its rail, on a spare flop whose SE is not tied low or whose clock net is not a leaf of a register branch of the ``clk`` tree, and on a region without spares. A clock net fails when it drives a clock buffer, clocks a macro or block, or does not lead back to the ``clk`` port through buffers and inverters alone and through the root of a register branch. The tree builder may give the spare flops of a cluster a leaf of their own, which the branch balances like any other. The scan chain check leaves the spare flops out.
