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

Resets and strobes
------------------

``rst_n`` is sampled on ``clk`` and ``axi_rst_n`` on ``axi_clk``, both active low. The block contains no reset synchronizer, so the reset controller of the chip must deliver each reset synchronous to its clock within the input budget. ``rst_n`` must be held for at least 16 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles (Interface, section Resets). Either may be applied alone or with the other, in any order.

``round_start`` is sampled on ``clk`` and must be high for one cycle at calendar position 0 of each round, N cycles apart. The first strobe after a core reset starts the calendar. A strobe at any other position re-phases the calendar, counts in CAL_ERRORS, and sends egress AIS until whole rounds are written again, so the frame timing of the chip should keep the strobe periodic.

Ingress streams
---------------

Each ingress stream must deliver exactly N words a round, one every cycle with ``ing<p>_valid`` high, and mark word 0 with ``ing<p>_start``. Its start must lead calendar position 0 by 4 to 56 cycles, with the lead counted as in Interface, section Ingress and alignment. The lead taken at the last lock is read in ALIGN_STATUS.LEAD. The hardware takes leads of 1 to 63 cycles, so the window leaves margin for drift of the framers.

Ports and power
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``ing0_*`` to ``ing3_*``, beside the framers
   * - east
     - ``egr0_*`` to ``egr7_*``, toward the fabric
   * - south
     - ``s_axi_*``, ``irq``, ``round_start``, ``rst_n``, ``axi_rst_n``, ``clk``, ``axi_clk``, ``scan_en``, ``scan_in``, ``scan_out``

``irq`` is a level on ``axi_clk``.

VDD and VSS are brought out on the M9 power mesh of the block. The static IR drop limit of 3% per rail is counted from these pins, 2.3% in the top mesh and 0.7% inside a slice, so the drop in the chip grid down to the block pins is outside it. The power estimate is given in Specification, section Power, IR drop and threshold voltage. Its SRAM share is a budget, and the power analysis of the chip must add the same budget to each macro instance.

Hand-off views
--------------

The targets below are defined in the Makefile of the repository (through ``flow/flow.mk``) and build every view from a checkout and the installed tools. ``make layout`` runs both levels to GDS, the slice first, since the top is built against the slice's routed abstract. The views land in ``build/tsi_slice`` and ``build/tsi_top``.

.. list-table::
   :header-rows: 1

   * - View
     - ``tsi_top``
     - ``tsi_slice``
     - Use
   * - GDS
     - ``final.gds`` (``make top-final``, with the slice's stream merged)
     - ``final.gds`` (``make slice-final``)
     - chip assembly, DRC and LVS
   * - LEF abstract
     - ``tsi_top.lef`` (``make top-final``)
     - ``tsi_slice.lef`` (``make slice-final``)
     - chip floorplan and routing, and the top's own flow
   * - Liberty
     - ``tsi_top_SS.lib``, ``tsi_top_FF.lib``, ``tsi_top_TT.lib``
     - ``tsi_slice_SS.lib``, ``tsi_slice_FF.lib``, ``tsi_slice_TT.lib``
     - chip timing; each corner is written in a session of its own, without the clock pins' driving cells
   * - netlist
     - ``final.v`` (slices as instances)
     - ``final.v`` (with scan chains)
     - LVS and gate-level simulation
   * - SPEF
     - ``final.spef``
     - ``final.spef``
     - chip timing with the parasitics of the block
   * - SDC, func and shift
     - ``constraints/tsi_top_func.sdc``, ``constraints/tsi_top_shift.sdc``
     - ``constraints/tsi_slice_func.sdc``, ``constraints/tsi_slice_shift.sdc``
     - the clocks, budgets and exceptions that the block was closed with

The SDC files are sources and are handed off as they stand. ``make signoff`` builds the layout and then runs the sign-off command on both levels and the project's own checks of the layout (floorplan targets, scan shift through every chain of the routed netlists, the four-state reset simulation and flat timing), and fails unless every step passes and both levels end with SIGNOFF PASS.

The chip build must run the memory release script on its copy of the ASAP7 kit before it reads any macro view (``scripts/memory_release.py --kit KIT --out FOLDER`` writes the released platform to ``FOLDER/asap7``). The script deletes the ``fakeram_256x128`` views, so an instance of the withdrawn shape fails to map, and drops the placeholder power from the SRAM Liberty of the kit. ``scripts/check_no_256x128.py`` fails on any instance of the withdrawn shape in a netlist and can be run on the chip netlist. Timing through the SRAMs in the slice Liberty rests on typical-only SRAM views with a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make platform``
     - writes the released copy of the kit to ``build/platform/asap7``
   * - ``make test-release``
     - shows that an instance of ``fakeram_256x128`` fails to map against the released copy
   * - ``make check-release``
     - runs ``scripts/check_no_256x128.py`` on the synthesized and placed netlists of both levels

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

Scan test
---------

``scan_en`` must be held at 0 in function mode and at 1 in shift, with both clocks at 10 ns and the divider bypassed. The block has nine chains. Chains 0 to 7 run on ``clk`` from ``scan_in[k]`` to ``scan_out[k]`` through the four slices and then the top, and chain 8 holds the ``axi_clk`` registers alone. The resets are synchronous, so the test controller needs no reset bypass.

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
