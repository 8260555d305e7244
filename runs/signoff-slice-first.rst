First whole sign-off of the slice
=================================

The slice was taken from the trial placement through the clock tree, global and detailed routing, fill and GDS (flow/scripts/cts.tcl, route.tcl, finish.tcl and gds.py, 6 threads, about 32 minutes), and then through a whole ``signoff run`` of signoff/tsi_slice.toml with ``-D routed=`` pointing at that build. The placement came from before the scan stitch removed the buffers of the RTL's tied scan outputs, so the routed netlist still had two drivers on each ``scan_out`` bit. Sign-off took about 7 minutes at 6 threads.

Clock tree
----------

The SRAM clock pins were hung on the register tree ahead of the registers that drive their inputs (the specification's answer to the macro's 50 ps input hold). The clock report of the routed, extracted database gives, at the fast corner, the SRAM clock 39 to 79 ps ahead of those registers and a worst macro-input hold slack of 33.4 ps; 2,070 hold buffers and 353 clock buffers and inverters were added.

::

   worst hold slack at macro inputs, fast corner: 33.4 ps
   setup WNS 121.8 ps at slow, hold WNS -36.8 ps at fast
   hold buffers 2070, clock buffers and inverters 353

Sign-off
--------

21 checks passed, among them drc, lvs, routing, placement, grid, gatesim, bench, coverage, clocks, sdc, constrained, exceptions and power. These failed:

::

   FAIL  structure    fail drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...
   FAIL  equiv        fail registers: 2865 of 2865 registers' next states differ from the synthesised netlist
   FAIL  electrical   fail slew/func/SS: 36 pins over; worst u_bank0/_770_/A2 0.3779 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.002313 ns (at least 0), u_input/write_word_3[124]$_DFF_P_/QN to u_bank0/write_word[124]$_DFF_P_/D
   FAIL  ir           fail drop/VDD: 1.0089 % (at most 0.7), 7.06 mV at clkbuf_1_0_0_clk (113.022, 51.03)
                      fail drop/VSS: 1.14 % (at most 0.7), 7.98 mV at clkbuf_1_0_0_clk (113.022, 50.76)

Causes and what followed:

- structure (drivers): the stitch left the synthesized buffer of each tied scan output on a net of the port's name. The stitch now removes such buffers, and the scan shift simulation passes on the new placement.
- equiv and rtl: the configuration had no ``[[inserted]]`` entry for the chains, so every scan flop's next state differed in function mode comparisons. The entry now holds ``scan_en`` at 0 and lists the scan ports. The reserved bits of the configuration bus now stand under ``[[allow]]`` with their reason.
- electrical: 36 pins in port bank 0 see a slew of 378 ps against the 320 ps limit after routing. The repair after routing is still to be added.
- slack: one write-data register of port bank 0 misses hold at FF by 2.3 ps after extraction, inside the flow's margin.
- ir: the slice grid is fed from 24 M6 pin shapes and drops 1.01% (VDD) and 1.14% (VSS) against its 0.7% share, with the worst point at a clock buffer in the middle of the slice. The plan keeps M6 sparse over the port banks (DR-8), so the fix is denser straps in the channels and the strips, not over the banks.

Figures: setup slack +62 ps at SS, hold -2.3 ps at FF, power 41.3 mW (28.3 mW of it the SRAMs by their budget), 343,166 um of wire, 57.8% utilization, clock latency 352 ps and skew 76 ps. Power and IR rest on budgeted SRAM power, and timing through the SRAMs on typical-only views, so both are estimates.
