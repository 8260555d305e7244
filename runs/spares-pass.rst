Spares pass
===========

Both levels were built again with spare cells, the ECO's routing was examined, the top's grid was changed at the slices and the top's ECO was given a guard on the slices' clocks. The levels were built by level targets at 8 threads in one build folder on a new machine, starting from an empty folder, with the stages kept by their content stamps where a later edit touched only a later stage. The flow and checks are those of commits a68b001 and e7f3c11 with the top's grid change of this record; the slice was built at a68b001. ``make signoff`` was not run as one invocation: its steps were run one at a time, as named below.

ECO routing time
----------------

Release 1.0's slice ECO took 75 and 73 minutes for its two rounds at 4 threads, and the router's first iteration reported 3,744 markers although a round changed only 16 cells. The first detailed route of this pass's slice reported 3,734 markers after its first iteration, so an ECO round was routing the whole slice again.

Cause: ``global_route -end_incremental`` takes the detailed wires of every net when it ends. A copy of round 0 of the slice's ECO with a wire count after each step showed 16,145 wires before that command (17,902 less the nets that the round had opened) and none after it. The router then starts from global routes alone and routes all 17,968 nets.

Three ways of keeping the wires were tried, none of which could be used:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - wires set aside (``dbWire detach``) around the global route and put back, router in the same session and in a session of its own
     - 4,612 and then 314 markers in the first two iterations, then DRT-1231: ``Pin u_input/write_word_3[228]$_DFF_P_/D does not have access point``, on a register that the round had not touched, in both
   * - every routed net held as special wiring of its own shapes, with its guides set aside, while the router takes the open nets (round 0, 1,823 open nets)
     - 2,584, 561, 352, 24, 5, 5 and 0 markers in 9 minutes, then signal 11 in the router's write-back of the access points (``dbITerm::setAccessPoint``)
   * - the same with the access points of the repair session (``-no_pin_access``)
     - DRT-1231 on the same register pin
   * - a trial of 16 inserted buffers, plain route with the wires kept, 4 threads
     - 76 markers after a first iteration of 7 minutes 23 seconds, which still takes every net

The router's first iteration takes up every net of the block whether its wires are kept or not, so the stage keeps the full route and runs it in a session of its own. Round times of this pass, at 8 threads (round 0 of the slice ran partly beside a CI run at 4 threads), from flow/scripts/eco_rounds.sh:

.. list-table::
   :header-rows: 1

   * - Round
     - Measure
     - Repair
     - Route
     - Changes
   * - release 1.0, slice round 0 (4 threads)
     -
     -
     -
     - 75 minutes in all
   * - release 1.0, slice round 1 (4 threads)
     -
     -
     -
     - 73 minutes in all, 16 cells added, 43 nets
   * - slice round 0
     - 29 s
     - 107 s
     - 1,274 s
     - 66 cells added, 285 nets and 1,538 beside them opened
   * - slice round 1
     - 28 s
     - 99 s
     - 954 s
     - 6 cells added, 11 nets and 109 beside them opened
   * - top round 0
     - 14 s
     - 56 s
     - 587 s
     - 283 cells added, 566 nets and 1,581 beside them opened; the round's measure after it was clean

A round of the slice now takes 18 to 24 minutes at 8 threads and one of the top 11 minutes, nearly all of it in the router. It does not take minutes, and the target stays open.

Spare cells
-----------

The final slice holds 290 spares among its 16,761 standard cells (1.73%), in the regions below; the floorplan check on the final database passes, and each of the ten spoiled cases of tests/cases/spares fails it for its own reason.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells of the region at global placement
   * - input
     - 4
     - 1,825
   * - group0, group1
     - 2 each
     - 995, 1,117
   * - group2, group3
     - 3 each
     - 1,469, 1,211
   * - read
     - 15
     - 7,073

The final top holds 230 spares among its 13,710 standard cells (1.68%): 50 in the region beside the register file and 30, 40, 60 and 50 in the strips beside slices 0 to 3 (the 24 clusters that the configuration asks for come to 23 after each region's share is rounded). Its floorplan check passes, and its eleven spoiled cases each fail it. The case of a flop behind a clock gate first failed to build at the top, where a gate feeds its registers through buffers; the case now follows the clock path up from a register.

The first form of the spare check wanted each spare flop's clock leaf to clock a register of the design as well. On the final slice it failed twelve of the read strip's fifteen spare flops, which the tree builder had clustered onto leaves of their own (``clknet_leaf_47_clk_zone5`` to ``clknet_leaf_50_clk_zone5``). Those leaves belong to the read strip's register branch and are balanced with it, so the check now asks for a leaf of a register branch: a net that drives no clock buffer and no macro, and leads back to the ``clk`` port through buffers and inverters alone by a branch root ``clkroot_zone*``.

A first placement of the spares left the spare gates and tie cells off the supplies, because ``global_connect`` skips dont_touch cells (ODB-0383); the insertion now connects them itself, and the check tests their supply pins.

Top power grid
--------------

The drop was analysed with OpenROAD (``analyze_power_grid``, sources on the M9 straps) on the placed top, each slice drawing 41.4 mW and each register-file macro 1.0 mW, the other cells at the analysis's default activity. It gave 2.09% on VDD and 2.26% on VSS, close to sign-off's 2.13% and 2.29% for release 1.0. The worst four nodes of each rail were the slices' supply connections, each slice drawing about 60 mA from the M8/M9 mesh through the top's M7 straps over it to its M6 pins.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - release 1.0: slice M7 straps 10.8 um, mesh 21.6 um
     - 2.09%
     - 2.26%
   * - the same, M8 and M9 straps 3.2 um further on
     - 2.08%
     - 2.33%
   * - M8 and M9 mesh 10.8 um
     - 1.45%
     - 1.57%
   * - M7 straps 5.4 um, core and slices
     - 1.65%
     - 1.66%
   * - M7 straps 5.4 um over the slices only
     - 1.65%
     - 1.65%
   * - M7 straps 5.4 um over the slices, mesh 10.8 um (now)
     - 1.13%
     - 1.00%

Moving the mesh changed VSS more than VDD, and denser M7 straps over the slices made both rails equal, so the difference between the rails lies in how each rail's M7 straps over a slice meet the mesh above and the slice's pins below. The top routes signals up to M7 but has few wires over the slices, and M8 and M9 carry only the grid, so both changes take no routing space that the top uses. On the routed top, sign-off's ir check measured 1.68% on VDD and 1.54% on VSS against its 2.3% (release 1.0: 2.13% and 2.29%), the worst node now in the west strip beside the aligner buffers (``macro_10_0`` at 12.3, 170.9 um on VDD, ``hold9510`` at 12.4, 170.6 um on VSS).

Slice clocks at the top
-----------------------

The top's first route ended with two markers, a short on M6 between a via down to ``u_slice0/cal_position[0]`` and the end of the slice's VDD strap at its west edge; the slice's pins now lie under its supply straps, since its pins followed the cells that the spares moved. The top's grid keeps M6 clear 0.2 um around every strap end at the slices' edges, and the second route ended clean after 10.5 minutes.

In round 0 of the top's ECO, the fit moved slice 1 from +58.6 ps to +14.9 ps (mean of SS and FF on the clock report's figures), and the round's measure after it was clean (setup +11.1 ps, hold +5.4 ps, no slew or capacitance violation). The guard then read, on the same extraction:

.. list-table::
   :header-rows: 1

   * - Slice
     - SS
     - FF
     - TT
     - Flat timing SS
     - Flat timing FF
     - Flat timing TT
   * - 0
     - -11.6
     - +10.5
     - -0.5
     - -22.2
     - +9.6
     - -3.5
   * - 1
     - -20.6
     - -12.5
     - -18.5
     - -45.3
     - -18.9
     - -30.1
   * - 2
     - +13.7
     - +0.5
     - +2.8
     - -13.8
     - -7.2
     - -10.7
   * - 3
     - +6.1
     - -5.4
     - -2.8
     - -27.1
     - -16.6
     - -20.9

The guard passed (all figures within 25 ps) and the stage made no extra round, but flat timing (``make flat-timing``) failed on slice 1 at SS, 45.3 ps early against the 30 ps limit. Flat timing puts every slice 11 to 27 ps earlier at SS than the guard does, the difference that DR-26 found between the slice's clock report and the slice behind its chain, so the guard's margin of 5 ps is too small at SS. Its own spoiled case (tests/cases/eco_guard, a margin that leaves 0.1 ps) fails as it should. Flat timing otherwise passes setup and hold in both modes at SS, FF and TT: func setup +1.3 ps at SS and hold +2.1 ps at FF, shift hold +2.1 ps at FF.

Testbench
---------

The mutant figures before and after the tests of tb/mutants.rst, from ``signoff run --only mutants``:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - slice
     - all
     - 28 of 30
     - 29 of 30
   * - slice
     - control
     - 20 of 20
     - 20 of 20
   * - top
     - all
     - 28 of 30
     - 29 of 30
   * - top
     - control
     - 19 of 20
     - 19 of 20

Slice ``config_request_1`` stuck at 1 and top ``port_4[2]`` stuck at 1 are killed. Slice ``run_4`` stuck at 1 and top ``page_3`` inverted change no output where the slice is used, and the top's ``abandoned`` flag only delays a ready that the interface bounds from below; their reasons are in tb/mutants.rst. The response-time check was seen failing on a copy of the slave with one more register stage ("response to the read of ID rose 6 cycles after its address handshake, expected 4").

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - tsi_slice
     - tsi_top
   * - verdict
     - SIGNOFF OPEN, 27 passed; open: slack, record
     - SIGNOFF OPEN, 29 passed; open: levels (the slice is open)
   * - setup at SS
     - -16.2 ps, 239 write-bus input registers (signoff/pending)
     - +11.1 ps, ``u_calendar.position[4]`` to ``u_slice0/cal_position[4]``
   * - hold at FF
     - +2.1 ps
     - +5.4 ps
   * - IR drop VDD, VSS
     - 0.52%, 0.52% (limit 0.7%)
     - 1.68%, 1.54% (limit 2.3%)
   * - power
     - 41.6 mW
     - 193.1 mW with its slices
   * - record
     - cell area 2,488.1 against 2,432.4 um2 and setup, open (signoff/pending)
     - within its tolerances

``signoff run`` was made on each level at 5 and 8 threads, the slice's first before its pending rows were written (SIGNOFF FAIL on slack and record) and again after (SIGNOFF OPEN). The other steps of ``make signoff`` were run one at a time on the final databases, with these verdicts:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - slice_clocks (the guard's report), guard_case
     - passed
   * - handoff (``make handoff`` and its check)
     - passed
   * - floorplan_slice, floorplan_top (with the spares)
     - passed
   * - spares_slice, spares_top
     - passed, every spoiled case failing the check (the top's first run failed on the case of a flop behind a clock gate, which did not build there, and passed once the case was fixed)
   * - scan_slice, scan_top
     - passed, every chain
   * - fourstate
     - passed
   * - flat_timing
     - failed on slice 1's clock offset at SS; setup and hold pass everywhere
   * - signoff_slice, signoff_top
     - SIGNOFF OPEN on both, so both steps fail, since they want SIGNOFF PASS

So ``make signoff`` on this build would fail on three steps.

Not run
-------

- ``make signoff`` as one uninterrupted invocation from a fresh clone, and with it the release runs of release 1.1 and a new runs/signoff.csv. runs/signoff.csv still holds release 1.0's figures, so the record checks fail on the figures that the spares moved (listed in signoff/pending).
- The repair of the slice's input setup miss (signoff/pending). Its cause is found: the constraints' ``at_mean_arrival`` takes its reference register when the flow reads them, before the extracted parasitics, so the ECO judged the input paths against a register 21 ps earlier than sign-off's.
- An ECO round that takes minutes.
