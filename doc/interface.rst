Interface
=========

Advection-TSI takes four ingress ODU4 streams of 128-bit words and drives eight egress streams. Every egress calendar position carries any word of any ingress port from the previous round, or the idle or AIS pattern. This page gives what is seen at the ports and registers of ``tsi_top`` and of the hardened partition ``tsi_slice``, cycle by cycle, to the level a testbench needs.

N is the parameter ``CAL_POSITIONS``, the number of calendar positions in a round (128 to 256, and 256 in this design). All times are in cycles of ``clk`` unless ``axi_clk`` is named.

Clocks and edges
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 943 ps (1.06 GHz)
     - core clock, every core register
   * - ``axi_clk``
     - 1886 ps in function mode, 10 ns in shift mode
     - ``clk`` divided by two, rising edges aligned with every second rising edge of ``clk`` at the pins; in shift mode the clock controller bypasses its divider, so both clocks run at 10 ns

Every register samples on the rising edge. Every input is sampled at a rising edge of its clock and every output changes just after one. No clock is asynchronous to another. The two clock pins must arrive within 30 ps of each other (see the integration notes).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI front-end reset, synchronous, active low
   * - ``ing<p>_data`` (p = 0 to 3)
     - in
     - 128
     - clk
     - ingress word
   * - ``ing<p>_valid``
     - in
     - 1
     - clk
     - the word is present
   * - ``ing<p>_start``
     - in
     - 1
     - clk
     - with ``ing<p>_valid``, the word is word 0 of a round
   * - ``round_start``
     - in
     - 1
     - clk
     - calendar strobe, position 0
   * - ``egr<e>_data`` (e = 0 to 7)
     - out
     - 128
     - clk
     - egress word
   * - ``egr<e>_valid``
     - out
     - 1
     - clk
     - egress stream is live
   * - ``egr<e>_start``
     - out
     - 1
     - clk
     - the word is calendar position 0
   * - ``s_axi_awaddr``
     - in
     - 16
     - axi_clk
     - write address (bytes)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - write address handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - axi_clk
     - write data and byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - axi_clk
     - read address (bytes)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - read address handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - axi_clk
     - read data and response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - read data handshake
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - clk (chains 0 to 7), axi_clk (chain 8)
     - scan chains

Egress stream e comes from slice e/2 (rounded down), calendar e mod 2. The AXI4-Lite slave has no AWPROT or ARPROT ports. Address bits 1:0 are ignored.

Calendar
--------

The calendar counter runs positions 0 to N-1, one a cycle, and toggles the page bit at each wrap. Edge 0 of a position is the clock edge at which the counter takes it.

- After reset the calendar is stopped with the page bit at 0. The first ``round_start`` sampled high starts it: the counter takes position 0 at the same edge that samples the strobe, and the page bit stays 0 for the first round.
- A ``round_start`` sampled at the edge where the counter takes position 0 anyway (it held N-1) changes nothing. A missing strobe changes nothing, and the counter runs on.
- A ``round_start`` sampled at any other edge while the calendar runs is a re-phase. The counter takes position 0 and the page bit toggles, exactly as at a wrap. CAL_ERRORS counts one and IRQ_STATUS.CAL_ERROR is set. Every locked aligner drops lock, counts one loss of lock (ALIGN_STATUS.LOSSES, IRQ_STATUS.LOCK_LOST) and hunts. A hunting aligner counts none. The page that was cut short is never read as good. Two strobes on consecutive edges make one start (or wrap) and one re-phase.

Read latency is 7: the egress word for position j of a calendar leaves its output register at edge 7 of that position. ``egr<e>_start`` is high with the word of position 0. Measured from the ports, an ``egr<e>_start`` follows the edge that samples a ``round_start`` (one that starts or re-phases the calendar) by exactly 7 cycles, and follows every later wrap by 7 cycles.

Ingress and alignment
---------------------

Each ingress stream delivers exactly N words a round, one every cycle, with ``ing<p>_valid`` high on each and ``ing<p>_start`` high on word 0. Word k of a round is delivered on egress in the next calendar round, at the positions whose map entry names it. The stream may lead the calendar by a fixed number of cycles, the lead L. L is counted from the edge that samples ``ing<p>_start`` to edge 0 of the calendar's next position 0.

An aligner is either hunting or locked. After reset, and while the calendar is stopped, it hunts.

- A hunting aligner locks on a sampled start (``ing<p>_start`` and ``ing<p>_valid`` high) when the calendar runs and L is between 4 and 56 inclusive. That word is word 0 of the first round delivered. A start outside the window is ignored, and hunting goes on.
- A locked aligner drops lock on any fault: a cycle with ``ing<p>_valid`` low, a start on any word but word 0 (after exactly N words), or a word 0 without a start. The fault's own cycle is not taken as a new start. The aligner hunts from the next cycle on.
- A re-phase of the calendar drops lock in every locked aligner, and each counts one loss of lock. A hunting aligner counts none.

The round that contains a fault is delivered as AIS at every position that names the port, and so is every round that was not received whole from its word 0 in lock. A complete round received before the fault is delivered as data, even where the fault arrives while that round is still being read out of the buffer. Where a start taken after a fault aims its first round at the same calendar round as the round with the fault, the new round is delivered as data in its place. ALIGN_STATUS counts each drop of lock and sets IRQ_STATUS.LOCK_LOST for the port.

The hardware accepts any lead from 1 to 63 cycles without losing a word. The window of 4 to 56 keeps margin at both ends.

Egress words
------------

Each calendar c of slice s (egress stream e = 2s + c) reads, at position j, the entry of the active map for position j and calendar c, and the grain state of position j and calendar c. It sends the first outcome of this list that applies:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Egress word
   * - 1
     - grain state idle (00 or 11)
     - idle pattern
   * - 2
     - grain state AIS (10)
     - AIS
   * - 3
     - calendar 1 in conflict with calendar 0, or a word index of N or more
     - idle pattern, counted as a conflict
   * - 4
     - the source port's round was not good (see Ingress and alignment), or the page was cut short by a re-phase
     - AIS
   * - 5
     - otherwise
     - word (port, word) of the previous round

The idle pattern is 0x66 in every byte (the OCI pattern). AIS is all ones. ``egr<e>_valid`` is low after reset and rises with the ``egr<e>_start`` of the first round read from a page that the calendar wrote whole after reset. It then stays high at every position until the next core reset. While valid is low, start is low and the data is not defined.

Port banks and conflicts
------------------------

A calendar requests the bank of its entry's port at position j only when its grain state is normal (01) and its word index is below N. An idle or AIS grain, or a blank entry behind one, requests nothing. Both calendars may read one bank in the same position only at the same word, and both then get that word. If both request one port at different words, calendar 0 gets its word and calendar 1 sends the idle pattern. The slice counts one conflict in CONFLICTS and stores j in LAST_CONFLICT. A normal grain whose word index is N or more is counted the same way, and also pulses ``stat_conflict`` and sets IRQ_STATUS.CONFLICT, like a conflict.

Maps and swap
-------------

Each slice holds an active and a standby map of N words. Map word j holds both calendars' entries for position j:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - calendar 0 source word
   * - 9:8
     - calendar 0 source port
   * - 23:16
     - calendar 1 source word
   * - 25:24
     - calendar 1 source port
   * - other
     - reserved, written as 0 and read as 0

The slice stores only the entry fields, so the reserved bits read as 0 in every map word, including words not written since power-up.

Software writes the standby map through the map window, then writes 1 to SWAP.SWAP. While the calendar runs, all four slices make the standby map active at the next round boundary together, so every egress round is read wholly from one map. A re-phase is a round boundary, so a swap that is pending at a re-phase takes effect at the position 0 that the re-phase sets. While the calendar is stopped, the swap is complete by the edge at which its write response is taken. If the first ``round_start`` arrives between the address handshake of the write and the taking of its response, the new map is active either from the first round or from the second. SWAP.SWAP reads 1 until the change and 0 after it, SWAP.ACTIVE then shows the new active map, and IRQ_STATUS.SWAP_DONE is set. Writing 0 to SWAP.SWAP does nothing, and so does writing 1 while a swap is pending. A write of 1 at the edge at which a swap completes is either ignored or starts a new swap (the order is free).

A map access reaches only the standby map. One that arrives while a swap is pending waits until the swap is done and then reaches the new standby map. Its response is delayed by up to one round. Status and other register accesses are not delayed by a pending swap.

Grain state is not swapped. A read of a position whose edge 0 comes before a GRAIN write's address handshake uses the old state, one whose edge 0 comes at or after its response uses the new state, and one in between uses either. Software must enable a grain only after the swap that connects it is done, and set it idle before the swap that disconnects it. If a grain is enabled before its swap is done, the old map's entry for that position is sent as data until the swap.

Register access
---------------

The AXI4-Lite slave runs on ``axi_clk`` and holds one transaction at a time. It accepts a write only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and then raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. It accepts a read by raising ``s_axi_arready`` for one cycle. When the slave is idle and both a write (both valids) and a read are pending, the write is taken first. A new address is accepted only after the response of the last one has been taken. Ready is raised only in answer to a valid that is already high, one or more cycles later. When the slave is idle and out of reset, it raises ready at the first ``axi_clk`` edge that samples the valid high. It is idle from the ``axi_clk`` edge after the one at which the last response was taken.

A write completes with ``s_axi_bvalid`` and a read with ``s_axi_rvalid``, held until taken. For every access that the top answers itself, SLVERR included, the response valid rises at the ``axi_clk`` edge 4 ``clk`` cycles after the edge that completes the address handshake. For a slice access it rises 10 ``clk`` cycles after that edge (8 before the configuration stages of the top were added), unless a map access waits for a pending swap (see Maps and swap). A slice access is any access to a slice window that is answered OKAY, except a write to LAST_CONFLICT, which the top ignores and answers itself. An access cut off by a core reset is answered as given in Resets. Registers are 32-bit words, and address bits 1 and 0 are not decoded, so an address that is not a multiple of 4 reaches the word that contains it. The response is OKAY, or SLVERR for an unmapped address, a map or grain window address of position N or more, a partial write (``s_axi_wstrb`` not 1111) to the map or grain window, or an access cut off by a core reset. A read with SLVERR returns 0. A write with SLVERR changes no register. A map write cut off by a core reset may already have reached its map word, since the maps are never cleared, and software must rewrite the maps after a core reset in any case. Elsewhere a partial write changes only the bytes whose strobe is set, except that every write to a counter clears it (see Registers). Writes to read-only fields are ignored.

Registers
---------

Offsets are byte addresses. Slice s (0 to 3) has its window at 0x4000 + 0x1000 s. Reset values are those after ``rst_n``. Bits that hold no field read as 0, and writes to them are ignored. Counters saturate at their largest value. Every write to the register of a counter clears the counter, whatever its byte strobes. An event at the same edge as the clear is counted after the clear, so the counter then holds that event.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - 31:0
     - RO
     - 0x54534901
     - block identifier
   * - 0x0004
     - CONFIG
     - 8:0, 15:12, 19:16
     - RO
     - N, 4, 4
     - calendar positions, slices, ingress ports
   * - 0x0008
     - SWAP
     - 0 SWAP, 8 ACTIVE
     - RW, RO
     - 0, 0
     - swap request and pending flag, index of the active map
   * - 0x000C
     - IRQ_STATUS
     - 0 SWAP_DONE, 1 CONFLICT, 2 CAL_ERROR, 7:4 LOCK_LOST
     - W1C
     - 0
     - events; LOCK_LOST bit p is ingress port p
   * - 0x0010
     - IRQ_ENABLE
     - as IRQ_STATUS
     - RW
     - 0
     - ``irq`` is high while any enabled status bit is set
   * - 0x0014
     - CAL_STATUS
     - 0 RUNNING, 1 PAGE, 23:16 POSITION
     - RO
     - 0
     - calendar running, page bit, a sample of the position
   * - 0x0018
     - CAL_ERRORS
     - 15:0
     - RO, clear on write
     - 0
     - re-phases counted
   * - 0x0020 + 4p
     - ALIGN_STATUS[p]
     - 0 LOCKED, 13:8 LEAD, 31:16 LOSSES
     - RO, LOSSES clear on write
     - 0
     - aligner p locked, the lead L taken at the last lock, drops of lock counted
   * - window + 0x000 + 4j
     - MAP[j]
     - see Maps and swap
     - RW, full words only
     - not cleared
     - standby map word of position j
   * - window + 0x400 + 4j
     - GRAIN[j]
     - 1:0 calendar 0, 17:16 calendar 1
     - RW, full words only
     - 0 (idle)
     - grain state of position j: 00 idle, 01 normal, 10 AIS, 11 idle
   * - window + 0x800
     - CONFLICTS
     - 15:0
     - RO, clear on write
     - 0
     - conflicts counted
   * - window + 0x804
     - LAST_CONFLICT
     - 7:0 POSITION, 31 SEEN
     - RO, cleared by a write to CONFLICTS
     - 0
     - position of the last conflict, and whether any was seen

IRQ_STATUS.CONFLICT is set by a conflict in any slice. Map contents are not cleared by any reset, so the active map holds arbitrary words after power-up. With every grain idle that causes no conflict.

Each status field follows its event by the number of ``clk`` cycles in the table below, at most 6, counted from the edge named there. A read returns the register as it stood after one ``clk`` edge that comes after its address handshake and before its response (neither end edge). A write takes effect at one ``clk`` edge after its address handshake and before its response. An event at the same edge as a write of 1 that clears its IRQ_STATUS bit leaves the bit set. ``irq`` is registered on ``axi_clk`` from IRQ_STATUS and IRQ_ENABLE, so it follows a change of either within 2 ``clk`` cycles and an event within 8. After a write to IRQ_STATUS or IRQ_ENABLE, ``irq`` shows the new value from the cycle in which ``s_axi_bvalid`` rises.

.. list-table::
   :header-rows: 1

   * - Event
     - Counted from
     - Fields and delay in ``clk`` cycles
   * - calendar start or re-phase
     - the edge that samples ``round_start``
     - CAL_STATUS 0, CAL_ERRORS and IRQ_STATUS.CAL_ERROR 1
   * - lock taken
     - the edge that samples the start
     - ALIGN_STATUS.LOCKED and LEAD 1
   * - drop of lock
     - the edge that samples the faulty ingress word, or the re-phasing ``round_start``
     - ALIGN_STATUS.LOCKED 1, LOSSES and IRQ_STATUS.LOCK_LOST 2
   * - conflict
     - edge 0 of its position
     - CONFLICTS and LAST_CONFLICT 5, IRQ_STATUS.CONFLICT 6
   * - swap while the calendar runs
     - edge 0 of the position 0 at which it takes effect
     - SWAP.SWAP, SWAP.ACTIVE and IRQ_STATUS.SWAP_DONE 2

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held low for at least 16 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles. They may be applied alone or together, in any order and at any time.

``rst_n`` sampled low at edge r clears the core from edge r+3 on: the calendar stops, every aligner hunts, the maps' active select returns to map 0, every grain becomes idle, counters and interrupt state clear, and egress valid falls. Memory contents are kept. The AXI slave accepts no address at any ``axi_clk`` edge after r+2, and accepts none again until the core is out of reset and idle. An access that it had accepted and that the core had not finished is answered with SLVERR by the second ``axi_clk`` edge after r. After ``rst_n`` is sampled high at edge q, the core runs from edge q+3, and ready can rise from the first ``axi_clk`` edge after q+4.

``axi_rst_n`` clears only the AXI front end. Traffic, the calendar, the aligners and every register keep running and keep their values. A core access that had started finishes, its acknowledge is dropped, and no response is driven for it. This includes a write whose handshake completes at the edge that samples ``axi_rst_n`` low. Once ``s_axi_awready`` and ``s_axi_wready`` are high, the slave takes the address, data and strobes at the next ``axi_clk`` edge whatever ``axi_rst_n``, ``s_axi_awvalid`` and ``s_axi_wvalid`` show there, and the core carries the write out. After the reset no response is driven without an outstanding transaction. ``axi_rst_n`` does not change ``irq``, which keeps following IRQ_STATUS and IRQ_ENABLE. After ``axi_rst_n`` is sampled high, ready can rise from the next ``axi_clk`` edge, once the core has finished any access that the reset cut off. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low until both sides are out of reset and idle.

Ingress words are ignored while the core is in reset, since the aligners hunt and the calendar is stopped.

Slice ports
-----------

``tsi_slice`` is placed four times. Edge 0 is the top counter's edge for position j.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, core reset from the top's reset pipeline (registered again inside)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``cal_position``
     - in
     - 8
     - position j, valid from edge 0 to edge 1
   * - ``cal_page``
     - in
     - 1
     - page bit of position j: the page that position j writes
   * - ``cal_run``
     - in
     - 1
     - calendar running
   * - ``cal_swap``
     - in
     - 1
     - make the standby map active from this position (high for one cycle, with position 0 while running, or at any time while stopped)
   * - ``wbus_data``
     - in
     - 512
     - word of position j for port p in bits 128p+127 to 128p, valid from edge 2 to edge 3
   * - ``wbus_health``
     - in
     - 4
     - health bit p goes with the word of port p
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request to this slice
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 10, 32
     - access kind, word address (0x000 to 0x0FF map, 0x100 to 0x1FF grain, 0x200 CONFLICTS, 0x201 LAST_CONFLICT), write data; held from ``cfg_req`` to ``cfg_done``
   * - ``cfg_rdata``, ``cfg_done``
     - out
     - 32, 1
     - read data, valid with the one-cycle ``cfg_done``
   * - ``egr0_data``, ``egr0_valid``, ``egr0_start``
     - out
     - 128, 1, 1
     - calendar 0, changing at edge 7
   * - ``egr1_data``, ``egr1_valid``, ``egr1_start``
     - out
     - 128, 1, 1
     - calendar 1
   * - ``stat_conflict``
     - out
     - 1
     - high from edge 5 to edge 6 of each position with a conflict, however many calendars are counted

The top decodes every address. It sends a slice only valid accesses, one at a time, and never a map access while a swap is pending. A write to CONFLICTS clears it and LAST_CONFLICT. The slice writes map words with the reserved bits zero.
