First routed top
================

The top was taken from its placement through the clock tree, global and detailed routing (with two rounds of hold repair on extracted parasitics), fill and GDS at 6 threads: about 3 minutes for the tree, 2 for global routing and 22 for detailed routing. It was built against the slice's views of the first routed slice, except that its database still held the slice's placed abstract, which it had read at the floorplan. The sign-off checks that do not need the bench were then run on it with a copy of those views (``signoff run signoff/tsi_top.toml -D top=... -D slice=... --only ...``, 3 threads, about 9 minutes).

Results
-------

Passed: size, equiv, grid, parasitics, corners, placement, routing, power (22.2 mW without the slices), constrained, sdc, exceptions and ir (the top's mesh, against its 2.3% share). Failed:

::

   FAIL  slack        setup/func/SS: -0.1595 ns, scan_in[5] to u_slice0/scan_in[5]; 15 of 5864 endpoints miss
                      pulse_width/func/SS: -0.021381 ns, u_registers/cfg_wdata[4]$_DFF_P_/CLK; 51 of 1483 endpoints miss
                      hold/func/FF: -0.001354 ns, ing2_data[101] to u_align2/word_data[101]$_DFF_P_/D; 18 of 5864 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk: 0.054034 ns (at most 0.04715), u_align1/word_data[93]$_DFF_P_/CLK at 0.6204, mean 0.6745
                      slew/func/TT: 303.86 ps (at most 60), u_registers/cfg_wdata[4]$_DFF_P_/CLK; 84 of 1483 pins over
   FAIL  electrical   slew/func/SS: 437 pins over; worst place5081/Y 0.4657 ns (at most 0.32)
   FAIL  lvs          shorts: the inside of u_slice3 to wbus_data[203]
   FAIL  macros       lef/tsi_slice: 8 differences from the LEF that the layout was made with
   FAIL  structure    constant s_axi_bresp[0], s_axi_rresp[0]; unread s_axi_araddr[1:0], s_axi_awaddr[1:0]
   FAIL  crossings    20 crossings from u_slice*.cfg_rdata[30:26] (no clock in the slice's view) to u_registers.response_rdata
   FAIL  levels       no run of the slice has judged this GDS

Causes and what followed
------------------------

- The scan inputs enter on the south edge and the chains start in slice 0 at the north end, about 400 um away. Placement had buffered these wires, but the setup repair after the clock tree removed the buffers, since on the placement estimates a bare wire looked faster. Routed, one such net carried 914 ps of slew. The repairs after the tree and after global routing now keep buffers, and a scripted ECO stage on the routed database (flow/scripts/eco.tcl) repairs slew, setup and hold on extracted parasitics.
- The two clock gates of the register file (ICGx1) drive 51 and 33 registers directly. The ECO stage now gives such a gate a repeater at its registers' centre when the clock slew there is over 80 ps at SS (about 60 ps at TT, the sign-off limit).
- Port registers in the aligners' band were clocked up to 54 ps before the mean arrival, against 5% of the period. The ECO stage now adds a repeater to a port register's leaf branch when it is more than 35 ps early at SS.
- Data-net slew (437 pins over at SS) came from long wires routed on the lower layers; the ECO stage's repair_design on extracted parasitics covers it.
- The LVS short and the LEF difference come from the database holding the placed abstract while the GDS merges the routed slice. The rebuilt top reads the routed abstract from synthesis on.
- The constant AXI response bits, the unread byte-offset address bits and the tied slice read bits are now listed in the configuration with their reasons.
