Spares pass
===========

Both levels were built again with spare cells, the ECO's routing was examined, the top's grid was changed at the slices and the top's ECO was given a guard on the slices' clocks. The levels were built by level targets at 8 threads in one build folder on a new machine, starting from an empty folder, with the stages kept by their content stamps where a later edit touched only a later stage. RUN_SCOPE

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

The router's first iteration takes up every net of the block whether its wires are kept or not, so the stage keeps the full route and runs it in a session of its own. ECO_ROUND_TIMES

Spare cells
-----------

SPARE_FIGURES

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

Moving the mesh changed VSS more than VDD, and denser M7 straps over the slices made both rails equal, so the difference between the rails lies in how each rail's M7 straps over a slice meet the mesh above and the slice's pins below. The top routes signals up to M7 but has few wires over the slices, and M8 and M9 carry only the grid, so both changes take no routing space that the top uses. IR_SIGNOFF

Slice clocks at the top
-----------------------

GUARD_FIGURES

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

SIGNOFF_FIGURES

Not run
-------

NOT_RUN
