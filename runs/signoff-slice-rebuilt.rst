Rebuilt slice through sign-off
==============================

The slice was rebuilt from its power grid on, with the core grid's M5 straps at 2.7 um instead of 5.4 um, setup repairs that keep buffers, and the new ECO stage on the routed database (``make slice-final``, 8 threads). The stages took 2 minutes for the tree, 3 for global routing, 22 for detailed routing, 62 for the ECO stage (three rounds) and 5 for fill, GDS and the four abstract sessions. Sign-off then ran whole twice at 4 threads, about 14 minutes each, the second time with ``--record``, which wrote runs/signoff.csv.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Notes
   * - clock tree
     - +94.4 ps
     - +4.0 ps
     - placement estimates with the tree's wire setting, 593 hold buffers
   * - global route
     - +42.7 ps
     - -5.3 ps
     - after repair; M6 42.5% used after an 11.5% reduction, no overflow
   * - detailed route
     - +16.0 ps
     - -6.4 ps
     - extracted, 0 router violations, 96 slew and capacitance misses
   * - ECO round 1
     - +56.6 ps
     - +5.1 ps
     - 85 cells added and 182 nets routed again; 2 slew misses left
   * - ECO rounds 2 and 3
     - +56.7 ps
     - +4.6 ps
     - 1 slew miss left, u_config.cfg_rdata[17] D

Clock tree
----------

From the clock report of the final database (reports/final_clock.rpt, extracted): the mean register arrival is 375.8 ps at SS and 232.8 ps at FF, the SRAM clock pins lead the registers that drive their inputs by 35 to 76 ps at FF, and the worst macro-input hold slack is 20.8 ps. 691 hold buffers and 342 clock buffers and inverters were added.

Sign-off
--------

The first whole run ended SIGNOFF FAIL with 23 checks passed: ir and slack failed only because their pending rows (the IR drop and the hold miss of the first routed slice) no longer matched a miss, clocks failed on the port skew, and electrical was open on its row. The rows were brought up to date and the run repeated with ``--record``, which wrote runs/signoff.csv and ended SIGNOFF FAIL with 25 checks passed, clocks and electrical open, and record failing only on its own pending row, which no longer matched once the file existed (the row is removed since). The two open items:

::

   OPEN  electrical   slew/func/SS: 1 pins over; worst u_config.cfg_rdata[17]$_SDFF_PP0_/D 0.3974 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.047277 ns (at most 0.04715), u_input/write_word_3[449]$_DFF_P_/CLK at 0.3286, mean 0.3758; 17 of 848 port registers over

The port skew comes from the input strip, which is clocked 25 ps early for its hold. It passed on the first routed slice and misses by 0.13 ps here, at SS only (33.3 ps at TT, 28.4 ps at FF).

Figures: setup +56.7 ps at SS and hold +2.7 ps at FF (sign-off's extraction), power 41.0 mW at TT on the workload (28.3 mW of it the SRAMs' budget), static IR drop 0.51% on VDD and on VSS (3.54 mV, at a clock buffer beside a bank), clock slew at most 46.8 ps at TT, 344,745 um of wire, 15,164 placed cells with 2,219.6 um2 of cell area, 57.4% utilization. Power and IR rest on budgeted SRAM power, and timing through the SRAMs on typical-only views, so both are estimates.

The scan shift simulation (tests/scan/run.sh tsi_slice final) passes on all eight chains of the routed netlist, and the floorplan check passes on the final database.
