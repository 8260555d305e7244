Rebuilt top through sign-off and flat timing
============================================

The top was rebuilt from synthesis against the routed slice's abstract (``make top-final`` at the level, 8 threads): placement by 16:41, the tree 4 minutes, global routing 2, detailed routing 13, then the ECO stage. Its first ECO round added repeaters behind the register file's two clock gates (443 and 308 ps of clock slew at 51 and 33 registers), delayed 13 leaf branches of early port registers, repaired slew, setup and hold, and routed 1,078 changed nets and 1,668 nets beside new and moved cells again. The second round's repair covered hold at 607 endpoints, and its incremental global route had not ended after 20 minutes, so the run was stopped and the stage set to one round (flow/tsi_top/config.mk); the database on disk is the first round's, which is what the one-round stage gives. Fill, GDS, the clock report and the four abstract sessions followed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Notes
   * - clock tree
     - -174.0 ps
     - +1.9 ps
     - placement estimates
   * - global route
     - -89.6 ps
     - +3.6 ps
     - after repair, buffers kept
   * - detailed route
     - -126.7 ps
     - -1.6 ps
     - extracted, 0 router violations, 381 slew and capacitance misses
   * - ECO round 1
     - -70.8 ps
     - -47.2 ps
     - 29 slew misses; final database, 170 router checker markers after fill, none on fill

Clock report (reports/final_clock.rpt): mean register arrival 700.0 ps at SS and 410.0 ps at FF; the slice clock pins lead the registers that drive them by 206 to 231 ps at FF; the aligner buffers' write clocks lead by 52 to 75 ps, with a worst macro-input hold slack of 25.3 ps; the axi_clk registers sit 23.9 ps (SS) and 18.7 ps (FF) after the clk registers of the register file; 4,302 hold buffers.

Sign-off
--------

``signoff run signoff/tsi_top.toml -j 8 --record`` passed lock, size, structure, design, parasitics, crossings, placement, corners, grid, equiv, exceptions, clocks (port skew and clock slew now within their limits), constrained, bench, sdc, coverage, gatesim, macros, power, routing, mutants, ir, rtl and lvs. It failed:

::

   FAIL  electrical   slew/func/SS: 29 pins over; worst place5122/Y 0.3381 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.13216 ns, scan_in[0] to u_slice0/scan_in[0]; 17 of 5864 endpoints miss
                      hold/func/FF: -0.039398 ns, u_registers/access_address[11]$_DFF_P_/QN to u_registers/slice_select[0]$_SDFF_PP0_/D; 92 of 5864 endpoints miss
                      hold/func/SS: -0.045607 ns, u_registers/access_address[8]$_DFF_P_/QN to u_registers/hit_map$_DFF_P_/D; 44 of 5864 endpoints miss

drc passed too (279 of 1,394 windows, 34 minutes), levels is open because the slice's own run is, and the run wrote the top's rows of runs/signoff.csv. The verdict is SIGNOFF FAIL with 26 checks passed; the misses above stand in signoff/pending with their causes. Figures: power 186.5 mW with each slice at its own 41.04 mW, static IR drop 2.12% (VDD) and 2.27% (VSS) against the top's 2.3%, 348,360 um of wire.

Flat timing
-----------

``make flat-timing`` on the two final builds (138 s, 4 sessions at a time):

::

   FAIL func  SS  setup   -140.5  tns   -1117.7  failing    17   hold    -45.6  tns    -691.7  failing    59
   FAIL func  FF  setup     42.7  tns       0.0  failing     0   hold    -39.4  tns   -1312.9  failing    79
   FAIL func  TT  setup    -27.2  tns     -28.5  failing     2   hold    -42.0  tns    -959.9  failing    53
   FAIL shift SS  setup   6115.8  tns       0.0  failing     0   hold    -10.1  tns     -28.8  failing    12
   FAIL shift FF  setup   6301.9  tns       0.0  failing     0   hold     -2.3  tns      -8.1  failing     6
   FAIL shift TT  setup   6232.0  tns       0.0  failing     0   hold     -0.0  tns      -0.0  failing     1
   FAIL clock SS  slice means against the top's -56.0 -12.5 -38.1 -36.2 ps (limit 30)
   PASS clock FF  slice means against the top's 14.9 22.9 -8.9 -10.8 ps (limit 30)

The top's tree is balanced to the slices at FF, where hold binds, and its padding chains of small buffers scale more from FF to SS than the slices' trees, so at SS three slices' registers sit 36 to 56 ps ahead of the top's. Balancing at one corner cannot hold both within 30 ps for slice 0, whose offset moves by 71 ps between the corners; the clock tree needs padding that tracks the slices' trees. The setup and hold misses are those of block sign-off, larger by the slice clock offsets; in shift mode hold misses at up to 12 endpoints by up to 10.1 ps, which were not analysed further.
