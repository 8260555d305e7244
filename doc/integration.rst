Integration notes
=================

The chip places six instances of ``tsi_top``. Each contains four copies of the hardened ``tsi_slice`` and needs two clocks, two resets, the calendar strobe, four framed ingress streams and power from the chip. Software reaches it over AXI4-Lite. The ports, registers and behaviour are specified in Interface, and the budgets in Specification, section Timing budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Func
     - Shift
   * - ``clk``
     - chip clock controller
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``axi_clk``
     - chip clock controller, ``clk`` divided by two with rising edges aligned to each second rising edge of ``clk``
     - 1886 ps
     - 10 ns, divider bypassed

The clock controller must bypass its divider in shift mode, because the shift constraints of the block declare ``axi_clk`` as ``clk`` divided by one. The skew between the ``clk`` and ``axi_clk`` pins must stay within 30 ps in both directions at all corners. Block sign-off includes these 30 ps in the uncertainty between the two clocks and no more, so a larger skew at the pins is not covered. Both clock pins are on the south edge.

Each clock pin feeds a tree of its own inside the block, and the ``axi_clk`` tree is balanced to the arrival of the ``clk`` tree at the register file. The chip tree must therefore deliver the two pins with their rising edges aligned, and it sees each pin as a sink with the insertion delay below. The figures are the mean clock arrival at the registers, counted from the pin on extracted parasitics, from ``make signoff`` run from a clean checkout (run record "Closure pass 2"): SS and FF from the clock reports of the final databases, TT from ``make handoff`` in the same run, which prints all three corners in the header of each hand-off SDC and agrees with the clock reports at SS and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock pin
     - Registers
     - SS
     - TT
     - FF
   * - ``tsi_top``
     - ``clk``
     - 1,625 of the top's own
     - 711.0 ps
     - 530.1 ps
     - 424.1 ps
   * - ``tsi_top``
     - ``axi_clk``
     - 98 of the AXI slave
     - 726.0 ps
     - 536.4 ps
     - 423.6 ps
   * - ``tsi_slice``
     - ``clk``
     - 2,865
     - 387.9 ps
     - 288.7 ps
     - 233.5 ps

Inside the top each slice clock pin is fed ahead of the top's registers by about the slice's insertion delay, through a chain of repeaters that the clock tree fits on estimated wires and the ECO fits again on the routed ones, so that the slice registers meet the top's within 30 ps. Flat timing checks this. In the same run the four slices' registers sit +2.7, -10.1, -3.7 and -19.7 ps from the top's at SS, +11.0, -1.3, -6.9 and -14.7 ps at FF and +5.3, -6.5, -7.5 and -17.4 ps at TT. The ``clk`` registers of the register file sit 21.7 ps (SS) and 7.2 ps (FF) ahead of the ``axi_clk`` registers of the slave.

The constraints generate ``axi_clk`` from ``clk`` on the block's own ``axi_clk`` port, since the divider is in the chip. OpenSTA reports this as STA-1062 (no path from the master clock to the generated clock's source pin) and times ``axi_clk`` with the declared ratio. The chip's own constraints should generate ``axi_clk`` at the divider's output instead.

Resets and strobes
------------------

``rst_n`` is sampled on ``clk`` and ``axi_rst_n`` on ``axi_clk``, both active low. The block contains no reset synchronizer, so the reset controller of the chip must deliver each reset synchronous to its clock within the input budget. Either may be applied alone or with the other, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - the core (calendar, aligners, map select, grain state, counters, egress valid); the slave takes no address meanwhile
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - the AXI front end only; traffic and registers run on

The lengths and the outcome of accesses that a reset cuts off are given in Interface, section Resets.

``round_start`` is sampled on ``clk`` and must be high for one cycle at calendar position 0 of each round, N cycles apart. The first strobe after a core reset starts the calendar. A strobe at any other position re-phases the calendar, counts in CAL_ERRORS, and sends egress AIS until whole rounds are written again, so the frame timing of the chip should keep the strobe periodic.

Ingress streams
---------------

Each ingress stream must deliver exactly N words a round, one every cycle with ``ing<p>_valid`` high, and mark word 0 with ``ing<p>_start``. Its start must lead calendar position 0 by 4 to 56 cycles, with the lead counted as in Interface, section Ingress and alignment. The lead taken at the last lock is read in ALIGN_STATUS.LEAD. The hardware takes leads of 1 to 63 cycles, so the window leaves margin for drift of the framers.

Pins
----

The top is 335.016 x 405.0 um. Its four slices are stacked against the east edge, slice 0 at the north, and each ingress port and each egress pair sits in the band of the slice that serves it. Signal pins are on M4 on the west and east edges and on M5 on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - west
     - ``ing0_*`` to ``ing3_*``
     - M4
     - port p in the band of slice p, beside its aligner (port 0 at y 314.1 to 326.6 um, port 3 at y 92.1 to 104.5 um)
   * - east
     - ``egr0_*`` to ``egr7_*``
     - M4
     - streams 2s and 2s+1 in the band of slice s, toward the fabric (streams 0 and 1 at y 348.0 to 372.9 um, streams 6 and 7 at y 49.9 to 74.9 um)
   * - south
     - ``s_axi_*``, ``irq``, ``round_start``, ``rst_n``, ``axi_rst_n``, ``clk``, ``axi_clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - x 1.0 to 173.2 um, below the register file and the AXI slave

``irq`` is a level on ``axi_clk``. The slice is 295.218 x 88.56 um and has its inputs and its configuration and scan outputs on the west edge and ``egr0_*`` and ``egr1_*`` on the east edge, all on M4, with ``clk`` at the middle of the west edge (y 44.256 um).

Spare cells
-----------

Both levels carry spare cells for metal-only changes, as given in Specification, section Spare cells: 290 in each slice and 230 at the top, in clusters of ten named ``spare_<region>_<cluster>_<index>`` with their tie cells ``spare_tie_<region>_<cluster>_<index>``. The hand-off netlists contain them with their inputs tied low and their outputs open. A change that uses a spare connects its inputs in place of the tie net and its output to the new load, with new wires and vias from M1 up, and is followed by the level's sign-off and flat timing. The spare flops are outside the scan chains, so the chain lengths under Scan test stay as they are when one is taken into use.

Power
-----

Both levels have one supply pair, VDD and VSS, and no other domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
     - Static IR limit
     - Static IR, sign-off
   * - ``tsi_top``
     - 31 VDD and 31 VSS straps on M9, 1.6 um wide at a 10.8 um pitch, north to south over the whole height
     - M1 and M2 rails, M5 at 5.4 um, M6 at 10.8 um, M7 at 10.8 um in the strip and channels and at 5.4 um over the slices, where they reach the slices' M6 pins, M8 and M9 mesh at 10.8 um; M5 straps reach the aligner buffers' M4 pins
     - 2.3%, from the M9 pins to the slice pins
     - 1.68% VDD, 1.54% VSS on this grid (run record "Spares pass"); 2.13% VDD, 2.29% VSS on release 1.0's grid, with M7 at 10.8 um over the slices and the mesh at 21.6 um (run record "Closure pass 2")
   * - ``tsi_slice``
     - 8 VDD and 8 VSS straps on M6, 0.288 um wide at a 10.8 um pitch, west to east over the whole width
     - M1 and M2 rails, M5 at 2.7 um between the macros and 5.4 um over them, M6 at 10.8 um; the SRAMs' M4 pins are reached from M5
     - 0.7%, inside the slice
     - 0.50% VDD, 0.46% VSS (run record "Closure pass 2")

The static IR drop limit of 3% per rail is counted from the M9 pins of the top and divided between the levels because their drops add, so the drop in the chip grid down to the block pins is outside it. The chip grid must reach every M9 strap of the block. The power estimate is given in Specification, section Power, IR drop and threshold voltage, and sign-off measured 192.4 mW at TT (run record "Closure pass 2") for the top with its four slices, each counted with the 41.4 mW of its own run. Its SRAM share is a budget, and the power analysis of the chip must add the same budget to each macro instance.

Scan test
---------

``scan_en`` must be held at 0 in function mode and at 1 in shift, with both clocks at 10 ns and the divider bypassed. The resets are synchronous, so the test controller needs no reset bypass, and every clock gate takes ``scan_en`` as its test enable, so every register shifts.

The block has nine chains. Chains 0 to 7 run on ``clk``. Chain k enters at ``scan_in[k]`` on the south edge and climbs the west strip through its share of the top's own ``clk`` registers. The registers are taken in rows from south to north, one a row for each chain, so the shares differ by at most one. The chain then runs through chain k of slices 0, 1, 2 and 3, from north to south, and leaves at ``scan_out[k]`` beside the south pins. Chain 8 holds the ``axi_clk`` registers of the AXI slave alone, so no chain changes clock.

Each slice has eight chains, ``scan_in[k]`` to ``scan_out[k]`` on its west edge. Chain k lies in the k-th of eight horizontal bands of the slice's registers, counted from the south, and runs east along the upper half of its band and back west along the lower half.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - top 0 to 7
     - ``clk``
     - the top's share, then 4 x slice chain k
   * - top 8
     - ``axi_clk``
     - 98
   * - slice 0 to 6
     - ``clk``
     - 358 each
   * - slice 7
     - ``clk``
     - 359

On the routed tops of run records Closure pass: both levels rebuilt and Closure pass 2 alike, the 1,625 own ``clk`` registers give 204 to chain 0 and 203 to chains 1 to 7, so top chains 0 to 6 hold 1,635 or 1,636 registers and chain 7 holds 1,639 (each slice chain holds 358 registers, and 359 for chain 7). Chain 8 holds the 98 ``axi_clk`` registers. The lengths of any build are read from its floorplan check, which prints every chain (``INFO chain k: N flops, B blocks``) and which the scan shift simulation (``tests/scan/run.sh``) takes as its expected lengths.

Chains are stitched from each register's QN output to the next scan input, so a chain with an odd number of registers delivers its bits inverted. The shift ports have 30% of the 10 ns period at the block. ``scan_en`` is held constant by case analysis in each mode, so its change between shift and capture is not timed and it must settle for a whole shift cycle before the capture edge.

Hand-off views
--------------

``make layout`` runs both levels to GDS, the slice first, since the top is built against the slice's routed abstract. ``make handoff`` then builds the hand-off of both levels from their final files into ``build/handoff`` (``HANDOFF_DIR=FOLDER`` moves it, and the logs go to the folder's name with ``_logs`` added). It copies the views that the flow writes, writes the netlist with supply pins and the constraints of each mode, adds the memory release script and the netlist check, and writes ``manifest.sha256`` with a SHA-256 checksum of every file, which ``sha256sum -c manifest.sha256`` verifies in the folder. It then runs ``scripts/check_handoff.py`` on the folder and ``scripts/check_no_256x128.py`` on the four netlists. It never starts a layout stage, and a missing final file stops it with a message. ``make handoff`` is also a step of ``make signoff``, right after the layout.

.. list-table::
   :header-rows: 1

   * - File, for each level
     - Made from
     - Use
   * - ``<level>.gds``
     - the level's stream, the top's with the slice's stream merged
     - chip assembly, DRC and LVS
   * - ``<level>.lef``
     - the abstract of the routed level
     - chip floorplan and routing
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing models of the routed level on its SPEF, one session for each corner
     - chip timing
   * - ``<level>.v``
     - the netlist of the final database, without supply pins
     - chip timing and gate-level simulation
   * - ``<level>_power.v``
     - ``write_verilog -include_pwr_gnd`` on the final database (``scripts/handoff_netlist.tcl``)
     - LVS and power-aware checks
   * - ``<level>.spef``
     - the flow's extraction of the final database
     - chip timing with the parasitics of the block
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the committed constraints of each mode, resolved on the final database (``scripts/handoff_sdc.tcl``)
     - timing the block alone on its netlist and SPEF
   * - ``scripts/memory_release.py``, ``scripts/check_no_256x128.py``
     - copies of the project's scripts
     - the memory release of the chip build, see Memory release

Both netlists contain the fill and tap cells, which have no timing view. The GDS holds the layout of every standard cell, but the SRAM macros (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeregfile_64x64``) are empty cells, because the kit has no layout for them. The Liberty views leave out the clock pins' driving cells, list VDD and VSS as plain input pins without timing rather than as ``pg_pin`` groups (as OpenROAD's ``write_timing_model`` writes them), and rest on typical-only SRAM views with a 10% derate, so timing through the SRAMs is an estimate. The top's ``clk`` pin carries clock-tree-path attributes that agree with the register arrival at SS and TT but not at FF. On the hand-off views of the release commit rebuilt in run record "CAL_POSITIONS at the slices" they are 695.8, 519.9 and 181.4 ps on the rising edge at SS, TT and FF, where the registers' mean arrival is 695.5, 517.3 and 412.8 ps. The insertion delays under Clocks should be used instead.

The flow extracts each level once with the kit's rules file, which holds a single process corner, so the one SPEF serves SS, TT and FF alike and the corners differ only in the Liberty read with it. Sign-off extracts again with the same rules.

The committed constraints source the sign-off SDC library ``/opt/signoff/sdc.tcl``, which is not part of the hand-off. Its ``at_mean_arrival`` gives ``-clock CLOCK -reference_pin PIN`` for the register whose clock arrival is nearest the mean of its clock, so that port budgets count from the mean arrival, and once the tree is built it also makes every clock propagated. ``scripts/handoff_sdc.tcl`` reads each mode's constraints on the final database with its SPEF at SS, FF and TT in one session and writes a copy in which each call is replaced by the register it picked (``[list -clock clk -reference_pin [get_pins {...}]]``), ``set_propagated_clock [all_clocks]`` stands before the first delay, and the ``source`` line is gone. The copy's header names each reference register with the mean clock arrival at each corner and the register's distance from it, which is at most 1.8 ps in func and 2.5 ps in shift in the same rebuilt views. Sign-off picks a register for each corner in a session of its own, so its reference may differ by that much. The copy is then read in plain OpenSTA with the hand-off netlist and SPEF, and any warning from the constraints fails the view, except STA-1062 on the top's ``axi_clk``. Read this way, the func constraints give the sign-off setup figures at SS. On the rebuilt views they give +5.8 ps for the slice and +5.7 ps for the top, where sign-off measured +5.78 and +5.71 ps on the same build. The release build signed off at +5.78 ps (slice) and +26.25 ps (top) (run record "Closure pass 2"), and its own hand-off views were not kept. To time a level alone, read the kit's cell Liberty of the corner, including ``asap7sc7p5t_INVBUF_RVT`` for the port driver ``BUFx4_ASAP7_75t_R``, the SRAM Liberty of the released kit and, for the top, the slice's Liberty of the same corner, then the netlist, the SPEF and the SDC.

``scripts/check_handoff.py FOLDER`` holds the views to each other and fails, with a line for each check, when:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - views
     - a view of a level is missing or empty
   * - LEF and netlists
     - the LEF's signal pins and the netlist's ports differ in name or direction, the netlist with supplies lacks a LEF supply pin, or the two netlists differ in instances or masters
   * - Liberty
     - a corner's cell is not named after the level, or its pins differ from the LEF's in name or direction, supplies included by name
   * - SPEF
     - its design is not the level, or its ports differ from the netlist's
   * - SDC
     - a mode's file still needs the sign-off SDC library, a ``get_ports`` pattern matches no netlist port, a ``get_pins`` name is not a pin of a netlist instance, or a clock is used but not created
   * - GDS
     - the stream has another top cell or more than one, its outline differs from the LEF size, a master of the netlist has no cell, or the klayout module is missing
   * - manifest
     - a file differs from its checksum, is listed but absent or present but not listed, or one of the two scripts or a level's GDS is not listed

It reads the GDS with the klayout Python module, so ``make handoff`` runs it with ``$PYTHON_EXE`` where that is set. On the final databases of the run records named under Clocks, every check passes. ``make handoff-cases`` (``tests/cases/handoff/run.sh``) runs it on an unspoiled copy of the slice's views, which must pass, and on thirteen spoiled copies (a missing Liberty corner, a LEF pin removed, a port direction turned, a power netlist without supplies, a renamed Liberty pin, a SPEF of another design, unresolved constraints, a constraint on an unknown port, a reference pin that does not exist, a renamed top cell, no klayout module, a view changed after its checksum and the release script left out), each of which must fail for its own reason. Two more cases hand the build a spoiled copy of the slice's func constraints, one with a constraint on a port that the slice lacks and one without the sign-off SDC library, and the build must stop at the read-back and at the resolution.

Memory release
--------------

The chip build must run the memory release script on its copy of the ASAP7 kit before it reads any macro view. ``python3 scripts/memory_release.py --kit KIT --out FOLDER`` copies the platform at ``KIT`` (by default ``$FLOW_HOME/platforms/asap7``) to ``FOLDER/asap7`` afresh and then:

- deletes every file of the withdrawn ``fakeram_256x128``, which in the installed kit are its LEF, Liberty and Verilog views (the kit has no layout for its SRAMs), so an instance of the withdrawn shape fails to map;
- drops the placeholder ``internal_power`` groups from the Liberty of ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeregfile_64x64`` and keeps their leakage, since the release's SRAM power is the budget in Specification, section Memories;
- fails if the kit holds no view of the withdrawn shape, if a Liberty view has no power group to drop, or if any file of the copy still names the withdrawn shape;
- writes ``FOLDER/asap7.sha256``, a digest of the whole copy.

``make platform`` runs it into ``build/platform``, and ``make test-release`` then shows that a module instantiating ``fakeram_256x128`` fails to map against the copy. To check that no instance of the withdrawn shape remains, run ``python3 scripts/check_no_256x128.py NETLIST...`` on any Verilog netlist, the chip's included. It prints a PASS line with the macros it counted for a clean netlist, and a FAIL line with the count for a netlist that instantiates or names ``fakeram_256x128`` or that is missing or holds no module, and exits 1 if any netlist fails. ``make check-release`` runs it on the synthesized and placed netlists of both levels and ``make handoff`` on the four hand-off netlists, where it finds 16 ``fakeram_256x64`` and 2 ``fakeram7_256x32`` in the slice and 8 ``fakeregfile_64x64`` in the top.

Flat timing
-----------

Block sign-off times the top against the Liberty views of the slice, so a path through a slice pin is timed only up to the pin, and the clock tree inside the slices is not seen. ``make flat-timing`` (``scripts/flat_timing.sh SLICE_DIR TOP_DIR REPORT_DIR``) times the hierarchy flat. It links the routed netlist of the top with the routed netlist of the slice in all four instances, reads the SPEF of the top and then the SPEF of the slice for each instance, and reads the constraints of the top for each mode with all clocks propagated. Each mode and corner (func and shift at SS, FF and TT) is timed in an OpenSTA session of its own with one corner loaded. The typical-only SRAM views inside the slices carry the same 10% derate as in the slice constraints.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - setup and hold
     - any slack is negative, in either mode at SS, FF or TT
   * - slice clock
     - the mean clock arrival at the registers of a slice differs from that of the registers of the top by more than 30 ps at SS or FF
   * - inputs
     - a netlist, SPEF or constraint file is missing, a slice instance is not linked to the slice netlist, a cell other than a tap, fill or decap cell has no timing view, or a driver with a load lacks parasitics

A session that stops, times out or gives no figures also fails the run. The report folder holds a report for each mode and corner with the failing endpoints, the worst path of each kind and the clock arrivals, and ``flat_timing.txt`` with the verdict. The six sessions run four at a time on one thread each and take about two and a half minutes.

The port budgets of the top count from the mean clock arrival at the registers. In a flat run that mean includes the registers of the slices, so port paths move by the offset between slice and top clocks relative to block sign-off, which counts only the registers of the top. ``make flat-timing-cases`` runs the check on a missing and a partial slice SPEF, a wrong slice netlist and impossible clock uncertainty, and passes only if each of those runs fails.

Connecting a grain
------------------

A connection sends word w of ingress port p at position j of egress stream e, which is calendar c = e mod 2 of slice s = e/2. Map and grain words are written whole, so each write keeps the half of the word that belongs to the other calendar as it was. Software reads the word first or keeps a copy of both maps.

#. Check that the other calendar of slice s at position j does not name port p with a word other than w, unless its grain is idle or AIS. Otherwise calendar c would lose the conflict and send idle.
#. Read SWAP until SWAP.SWAP is 0. A map write issued while a swap is pending is held for up to one round, and the slave takes no other access meanwhile.
#. Write MAP[j] in the window of slice s with calendar c's entry set to port p and word w. The write reaches the standby map.
#. Write 1 to SWAP.SWAP. All four slices take the new map at the next round boundary, or, while the calendar is stopped, before the write response is taken.
#. Wait until SWAP.SWAP reads 0, or for IRQ_STATUS.SWAP_DONE when it is enabled in IRQ_ENABLE, and then clear it by writing 1.
#. Write GRAIN[j] of slice s with calendar c's field set to normal (01). The grain carries data from its next read.
#. Write the same MAP[j] word again. It now reaches the new standby map, which was the active map before the swap, so both maps hold the connection for the next change.

Several connections, in any slices, can share one swap, with steps 1, 3, 6 and 7 repeated for each. A multicast is a set of connections that name the same port and word. After power-up the map contents are arbitrary. Before the first grain is enabled, the standby map is written whole, swapped in, and the new standby map is written whole as well.

Disconnecting a grain
---------------------

#. Write GRAIN[j] of slice s with calendar c's field set to idle (00), or to AIS (10) where the egress path expects AIS. The calendar sends that pattern from its next read of position j.
#. Write MAP[j] with calendar c's entry blank, swap as in steps 2 to 5 above, and write the word again into the new standby map.

An idle or AIS grain requests no bank, so the old entry causes no conflict, and step 2 may wait for the next swap that is made for a connection.
